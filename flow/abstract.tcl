# the placed partition as a block for the top: LEF once, Liberty for one corner a session
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/3_place.odb
# This copy of the functional SDC has no set_driving_cell, which the model would count into every arc.
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement
write_timing_model -library_name lpm_pipe_$corner $::env(VIEWS)/lpm_pipe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/lpm_pipe.lef
}
