include = ["signoff/dia_eco.limits.toml", "signoff/dia_bumps.toml", "signoff/dia_common.toml"]
design = "eco/apb_outputs/design.json"

# The delivered layout is release 1.2's routed block with two change orders
# on the APB bridge: the sources of release 1.2 patched twice more under
# build/eco_outputs, synthesized with release 1.1's settings, and the layout
# of the second change order's stage on the first one's final database.
[files]
synth = "build/eco_outputs/syn/dia.synth.v"
def = "build/eco_outputs/pnr/6_final.def"
gds = "build/eco_outputs/pnr/6_final.gds"

# FROZEN
# The start is release 1.2's final routed layout as make builds it.
# Exceptions:
# - u_apb._1448_: the AND gate of apb_pslverr, replaced by the gate that
#   also raises it while the clk side is down and no longer takes the APB
#   reset
# - the two flops of u_apb.u_clk_side_sync, new sinks on an ungated leaf of
#   the apb_pclk tree
[frozen]
start = "build/eco/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb._1448_", "u_apb.u_clk_side_sync.first_stage$_SDFF_PP1_", "u_apb.u_clk_side_sync.q$_SDFF_PP1_"]
reason = "two change orders on release 1.2's routed block: the replaced gate of apb_pslverr and the two new synchronizer flops on the apb_pclk tree, each named above"

# CHANGE ORDER
# Goals on the frozen figures. The removed cell is the replaced gate.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"

# HAND-OFF VIEWS
# The committed LEF abstract and Liberty models equal those that
# 'make handoff' builds from the change order's routed block.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"
