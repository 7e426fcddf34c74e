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
# Exceptions:
# - u_apb._1365_ to u_ingress._1705_: the nine gates of the old cones of
#   response_error, response_rdata[0] and the two lookup bits of the
#   invalidation skid buffer, left without a load by the new cones and
#   removed
# - u_apb.force_broadcast$_SDFFE_PP0P_: the CONFIG register, a new sink on
#   an ungated leaf of the clk tree (clknet_leaf_133_clk)
# The output buffer of scan chain 9 (_3494_) is swapped in place for an
# inverter, because the new flop's inverted output changes that chain's
# parity. It keeps its place, so no kept item names it, and the frozen
# check counts it among cells_resized.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb._1365_", "u_apb._1478_", "u_apb._1617_", "u_apb._1618_", "u_apb._2018_", "u_apb._2020_", "u_apb._2066_", "u_ingress._1547_", "u_ingress._1705_", "u_apb.force_broadcast$_SDFFE_PP0P_"]
reason = "release 1.2 is a change order on release 1.1's routed block: the swept gates of the replaced cones, and the new CONFIG flop on the clk tree, each named above"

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
