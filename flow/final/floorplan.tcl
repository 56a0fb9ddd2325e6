# final revision floorplan: the base's taps, regions, supply pins and power grid spliced into the netlist's DEF
source $::env(FLOW_DIR)/lib.tcl

source $::env(FLOW_DIR)/final/def_text.tcl

set base [read_lines $::env(BASE_RESULTS)/2_1_floorplan.def]
set netlist [read_lines $::env(RESULTS)/2_0_netlist.def]

set taps [entries [section $base COMPONENTS] { TAPCELL_ASAP7_75t_R }]
set supply_pins [entries [section $base PINS] {^    - (VDD|VSS) }]
set vias [section $base VIAS]
set grid [section $base SPECIALNETS]
set regions [section $base REGIONS]
if {[llength $taps] == 0 || [llength $supply_pins] == 0 || [llength $grid] == 0} {
  error "the base floorplan lacks taps, supply pins or a power grid"
}
if {[llength [section $netlist SPECIALNETS]] > 0 || [llength [section $netlist REGIONS]] > 0} {
  error "the netlist DEF already has a power grid or regions"
}

# The base's DEF, read for the outline, brings its generated vias along; they must be the base's own.
set own_vias [section $netlist VIAS]
if {[llength $own_vias] > 0 && $own_vias ne $vias} {
  error "the netlist DEF has vias of its own"
}

# splice
set components [section $netlist COMPONENTS]
set pins [section $netlist PINS]
set spliced {}
set skip 0
foreach line $netlist {
  if {[regexp {^COMPONENTS \d+ ;} $line]} {
    if {[llength $own_vias] == 0} {
      lappend spliced "VIAS [count_entries $vias] ;" {*}$vias "END VIAS"
    }
    if {[llength $regions] > 0} {
      lappend spliced "REGIONS [count_entries $regions] ;" {*}$regions "END REGIONS"
    }
    lappend spliced "COMPONENTS [expr {[count_entries $components] + [count_entries $taps]}] ;" {*}$components {*}$taps
    set skip 1
  } elseif {[regexp {^PINS \d+ ;} $line]} {
    lappend spliced "PINS [expr {[count_entries $pins] + [count_entries $supply_pins]}] ;" {*}$pins {*}$supply_pins
    set skip 1
  } elseif {[regexp {^NETS \d+ ;} $line]} {
    lappend spliced "SPECIALNETS [count_entries $grid] ;" {*}$grid "END SPECIALNETS" $line
  } elseif {$skip} {
    if {$line eq "END COMPONENTS" || $line eq "END PINS"} {
      lappend spliced $line
      set skip 0
    }
  } else {
    lappend spliced $line
  }
}
write_lines $::env(RESULTS)/2_1_spliced.def $spliced

read_def $::env(RESULTS)/2_1_spliced.def
read_sdc $::env(CONSTRAINTS)/func.sdc
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "final floorplan: [count_entries $taps] taps, [count_entries $supply_pins] supply pins and [count_entries $grid] supply nets from the base"

write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
report_design_area
