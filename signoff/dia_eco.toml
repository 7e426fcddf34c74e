include = ["signoff/dia_eco.limits.toml", "signoff/dia_bumps.toml", "signoff/dia_common.toml"]
design = "eco/design.json"

# Release 1.2 is release 1.1's routed block with the broadcast override
# added by a change order: the patched sources under build/eco, synthesized
# with release 1.1's settings, and the layout of the change order's stage.
[files]
synth = "build/eco/syn/dia.synth.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

# FROZEN
# The start is release 1.1's final routed layout as make builds it.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a change order on release 1.1's routed block"

# CHANGE ORDER
# Goals on the frozen figures. The removed cells are the gates that the
# change left without a load.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 9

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
