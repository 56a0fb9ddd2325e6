# one mode's constraints of a routed level, written out with the port delays resolved for the chip
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)
