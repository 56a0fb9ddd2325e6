# final revision: the new netlist in the base's outline, rows, tracks, pins, macro places and blockages
source $::env(FLOW_DIR)/lib.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(LEVEL)

# The base's floorplan without its own cells and nets, which the new netlist does not share: the macros and
# partitions keep their places, and the taps and the power grid come in the next step.
source $::env(FLOW_DIR)/final/def_text.tcl
set base [read_lines $::env(BASE_RESULTS)/2_1_floorplan.def]
set macros [entries [section $base COMPONENTS] {\+ FIXED}]
set macros [lsearch -all -inline -not -regexp $macros { TAPCELL_}]
set outline {}
set skip 0
foreach line $base {
  if {[regexp {^COMPONENTS \d+ ;} $line]} {
    lappend outline "COMPONENTS [count_entries $macros] ;" {*}$macros "END COMPONENTS"
    set skip 1
  } elseif {[regexp {^(SPECIALNETS|NETS) \d+ ;} $line]} {
    set skip 1
  } elseif {$skip} {
    if {[regexp {^END (COMPONENTS|SPECIALNETS|NETS)$} $line]} {
      set skip 0
    }
  } else {
    lappend outline $line
  }
}
write_lines $::env(RESULTS)/2_0_base_outline.def $outline
read_def -floorplan_initialize $::env(RESULTS)/2_0_base_outline.def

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
