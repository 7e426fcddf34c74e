include = ["signoff/dia_eco.limits.toml", "signoff/dia_bumps.toml", "signoff/dia_common.toml"]
design = "eco/apb_reset/design.json"

# The delivered layout is release 1.2's routed block with a second change
# order on the APB bridge: the sources of release 1.2 patched again under
# build/eco_apb, synthesized with release 1.1's settings, and the layout of
# that change order's stage on release 1.2's final database.
[files]
synth = "build/eco_apb/syn/dia.synth.v"
def = "build/eco_apb/pnr/6_final.def"
gds = "build/eco_apb/pnr/6_final.gds"

# FROZEN
# The start is release 1.2's final routed layout as make builds it.
# Exceptions:
# - the 32 inverters that drove apb_prdata and the gate of apb_pslverr,
#   replaced by the gates that qualify them with the clk side's reset
# - the two flops of u_apb.u_clk_side_sync, new sinks on an ungated leaf of
#   the apb_pclk tree
[frozen]
start = "build/eco/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb._1408_", "u_apb._1409_", "u_apb._1410_", "u_apb._1411_", "u_apb._1412_", "u_apb._1413_", "u_apb._1414_", "u_apb._1415_", "u_apb._1721_", "u_apb._1722_", "u_apb._1723_", "u_apb._1724_", "u_apb._1725_", "u_apb._1726_", "u_apb._1727_", "u_apb._1728_", "u_apb._1729_", "u_apb._1730_", "u_apb._1731_", "u_apb._1732_", "u_apb._1733_", "u_apb._1734_", "u_apb._1735_", "u_apb._1736_", "u_apb._1416_", "u_apb._1417_", "u_apb._1418_", "u_apb._1419_", "u_apb._1420_", "u_apb._1421_", "u_apb._1422_", "u_apb._1423_", "u_apb._1448_", "u_apb.u_clk_side_sync.first_stage$_SDFF_PP1_", "u_apb.u_clk_side_sync.q$_SDFF_PP1_"]
reason = "a change order on release 1.2's routed block: the replaced output gates of the APB bridge and the two new synchronizer flops on the apb_pclk tree, each named above"

# CHANGE ORDER
# Goals on the frozen figures. The removed cells are the replaced gates.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 33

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
