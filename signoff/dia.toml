include = ["signoff/dia.limits.toml", "signoff/dia_bumps.toml", "signoff/dia_common.toml"]
design = "design.json"

[files]
synth = "build/syn/dia.synth.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"
