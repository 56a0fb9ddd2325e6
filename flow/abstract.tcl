# a routed level as a block for the level above: LEF once, Liberty for one corner a session
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/6_final.odb
set level [[ord::get_db_block] getName]

# This copy of the functional SDC has no set_driving_cell, which the model would count into every arc. The
# tree is built, so the clock is propagated and the ports count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef
write_timing_model -library_name ${level}_$corner $::env(VIEWS)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
