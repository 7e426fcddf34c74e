source [file join [file dirname [info script]] handoff.tcl]

set mode [env_or HANDOFF_MODE func_on]
set corner [env_or HANDOFF_CORNER ss]
read_final_layout $corner

# CONSTRAINTS
# The copy of the mode's constraints has no set_driving_cell lines, since
# the model would count the clock port's driver into every arc. The top
# gives its own drivers.
set sdc [env_or HANDOFF_SDC $handoff_work/sdc/dia_$mode.sdc]
require_file $sdc "constraints of mode $mode"
set ::clock_tree_built 1
read_sdc $sdc

set spef $handoff_dir/dia_$corner.spef
require_file $spef "parasitics of corner $corner"
read_spef $spef

# MODEL
# The model's delays, the clock tree's among them, are written without the
# mode's derates, which the top applies to the model as to any cell. Its
# setup and hold times carry them. The bound step of make handoff reads it.
write_timing_model -library_name dia_${mode}_$corner -cell_name dia $handoff_work/dia_${mode}_$corner.written.lib
