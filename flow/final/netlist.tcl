# final revision: the new netlist in the base's outline, rows, tracks, pins, macro places and blockages
source $::env(FLOW_DIR)/lib.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(LEVEL)
read_def -floorplan_initialize $::env(BASE_RESULTS)/2_1_floorplan.def

# Every pin and macro must have found its place in the base, or the revisions would differ.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$port getName] has no place in the base floorplan"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the base floorplan"
  }
}

write_def $::env(RESULTS)/2_0_netlist.def
