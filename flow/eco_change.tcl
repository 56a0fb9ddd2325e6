# functional ECO in metal only: a patch script reconnects the routed design onto free spares, and only the
# nets that it changed are routed again. No placed cell moves or changes size, and the fill stays.
# The level's own script sets signal_layers, the layers of the changed nets, and sources this file; START is
# the routed database, PATCH the patch script and SYNTH_NETLIST the changed RTL's synthesized netlist.
source $::env(FLOW_DIR)/lib.tcl

# The other nets are held as special wires below, which the router can do only in a design read from DEF
# (from the database it crashes), so the session starts from the DEF that was written beside START.
read_def [file rootname $::env(START)].def
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 4
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spares' dont_touch, which DEF does not carry
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# registers by their RTL names: without the escapes that the database keeps and the cell suffix of synthesis
proc register_name {name} {
  regsub {\$_\w+$} [string map {\\ {}} $name] {} name
  return $name
}

proc register_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDF* $master] || [string match DFF* $master]) && ![string match spare_* [$inst getName]]} {
      lappend names [register_name [$inst getName]]
    }
  }
  return [lsort $names]
}

proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[register_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "eco: no register $name"
}

# the net on a register's output; the scan flip-flops have QN alone
proc register_output {name} {
  set net [[[find_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare is free while every input sits on a spare tie net and its output is open
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# The nearest free spare whose cell starts with FUNCTION takes the given input nets, by pin, and drives a new
# net; nearest is to the centre of every pin on those nets.
set spares_used {}
set touched_nets {}
proc spare_gate {function connections output_name} {
  global spares_used touched_nets
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach {pin net} $connections {
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  set x [expr {$x / max(1, $count)}]
  set y [expr {$y / max(1, $count)}]

  set best ""
  set best_distance 0
  set offered 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${function}x* [[$inst getMaster] getName]]} {
      continue
    }
    incr offered
    if {![free_spare $inst]} {
      continue
    }
    lassign [pin_centre [lindex [$inst getITerms] 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: the patch asks for $function, and no free spare offers it ($offered spares of it, all in use)"
  }

  $best setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    lappend touched_nets $tie $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $output
    }
  }
  $best setDoNotTouch 1
  lappend touched_nets $output
  set dbu [$block getDbUnitsPerMicron]
  lappend spares_used [format "%s %s at %.2f um from its nets' centre" [$best getName] [[$best getMaster] getName] \
    [expr {double($best_distance) / $dbu}]]
  return $output
}

# Every load of FROM moves onto TO but the scan data inputs, which keep the chains as stitched, and the
# pins of the gate that drives TO.
proc move_loads {from to} {
  global touched_nets moved_pins
  set keep [[$to getFirstOutput] getInst]
  foreach iterm [$from getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getName] eq "SI" || [$iterm getInst] eq $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    lappend moved_pins "[[$iterm getInst] getName]/[$mterm getName]"
  }
  lappend touched_nets $from $to
}

# a via shape's via, from the library or the design
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# a via as its cut layer, name and corner
proc via_item {via x y} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return "[[$box getTechLayer] getName] [$via getName] $x $y"
    }
  }
  error "eco: via [$via getName] has no cut"
}

# Each net's wire as a sorted list of layer and shape, and each layer's shapes, special wires included,
# for what the route changed.
proc wire_signatures {} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set nets [dict create]
  set layers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set items {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          lappend items [via_item [shape_via $shape] [$shape xMin] [$shape yMin]]
        } else {
          lappend items "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
      dict set nets [$net getName] [lsort $items]
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend items [via_item $via [$box xMin] [$box yMin]]
        } else {
          lappend items "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach item $items {
      dict lappend layers [lindex $item 0] [lrange $item 1 end]
    }
  }
  dict for {layer items} $layers {
    dict set layers $layer [lsort $items]
  }
  return [list $nets $layers]
}

# worst slack of the member select's paths, to the member registers and from the hash registers, in ps
proc member_select_slack {} {
  set members [get_pins -quiet {u_group_result.s8_member*/D}]
  set hash [get_pins -quiet {s7_hash*/CLK}]
  if {![llength $members] || ![llength $hash]} {
    error "eco: no member or hash registers to time"
  }
  set text ""
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set to_member [find_timing_paths -to $members -path_delay $delay -corner $corner]
      set from_hash [find_timing_paths -from $hash -to $members -path_delay $delay -corner $corner]
      append text [format "%s %s to member %.1f from hash %.1f\n" $corner $check \
        [get_property $to_member slack] [get_property $from_hash slack]]
    }
  }
  return $text
}

read_spef $::env(START_SPEF)
set before_slack [member_select_slack]
lassign [wire_signatures] nets_before layers_before
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# The changed RTL must keep every register name, so that the patch can name them and the proofs pair them.
set synthesized {}
set netlist [open $::env(SYNTH_NETLIST)]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*(?:DFF|SDF)\S+\s+(\S+)\s*\(} $line -> name]} {
    lappend synthesized [register_name $name]
  }
}
close $netlist
set placed [register_names]
set missing {}
foreach name [lsort $synthesized] {
  if {[lsearch -exact -sorted $placed $name] < 0} {
    lappend missing $name
  }
}
if {[llength $synthesized] != [llength $placed] || [llength $missing]} {
  error "eco: the changed RTL has [llength $synthesized] registers and the database [llength $placed];\
    not in the database: [lrange $missing 0 9]"
}
puts "eco: [llength $placed] registers, the same names in the changed RTL's netlist"

# the patch
set moved_pins {}
source $::env(PATCH)
set touched_nets [lsort -unique $touched_nets]
set touched_names [lsort [lmap net $touched_nets {$net getName}]]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every other net is held while the changed nets are routed: its wire is taken off, and its shapes stand
# in as special wire, which the router leaves in place. Left free, it moved the wires of 562 nets for a
# patch of 27.
set held {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched_names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [shape_via $shape]
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held, [llength $touched_nets] routed"

# the changed nets alone
global_route
detailed_route -output_drc $reports/6_final.route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1

# the held nets back as they were
foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# the whole design checked as it now stands, held wires included
detailed_route -check_only -output_drc $reports/6_final.drc.rpt -verbose 1
set file [open $reports/6_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set faults [check_wiring]
if {$violations || $faults} {
  error "eco: the routed change leaves $violations violations ($reports/6_final.drc.rpt) and $faults wiring faults"
}
puts "eco: 0 routing violations, 0 wiring faults"
check_placement -verbose

# Nothing placed may have moved or changed, and nothing may be new.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: the change is not metal only: [lrange $changed 0 9]"
}

# what the route changed: the nets whose wires differ, and the layers whose shapes differ
lassign [wire_signatures] nets_after layers_after
set rerouted {}
foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
  set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
  set after [expr {[dict exists $nets_after $name] ? [dict get $nets_after $name] : {}}]
  if {$before ne $after} {
    lappend rerouted $name
  }
}
set layers_changed {}
foreach layer [lsort -unique [concat [dict keys $layers_before] [dict keys $layers_after]]] {
  set before [expr {[dict exists $layers_before $layer] ? [dict get $layers_before $layer] : {}}]
  set after [expr {[dict exists $layers_after $layer] ? [dict get $layers_after $layer] : {}}]
  if {$before ne $after} {
    lappend layers_changed $layer
  }
}
set others {}
foreach name $rerouted {
  if {[lsearch -exact -sorted $touched_names $name] < 0} {
    lappend others $name
  }
}
if {[llength $others]} {
  error "eco: [llength $others] nets outside the patch changed: [lrange $others 0 9]"
}
set antenna_violations [check_antennas -report_file $reports/6_final.antenna.rpt]

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

read_extracted_parasitics 6_final
set after_slack [member_select_slack]
report_timing_by_corner 6_final
report_clock_arrivals 6_final

set out [open $reports/6_final.eco.rpt w]
puts $out "spares used"
foreach line $spares_used {
  puts $out "  $line"
}
puts $out "pins moved onto the spares' outputs"
foreach pin $moved_pins {
  puts $out "  $pin"
}
puts $out "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $out "  $name"
}
puts $out "layers changed: $layers_changed"
puts $out "member select slack before, ps\n$before_slack"
puts $out "member select slack after, ps\n$after_slack"
close $out

# the rerouted nets, and the nets that the patch changed with the area around them, for the picture
set names [open $reports/6_final.rerouted.txt w]
puts $names [join $rerouted \n]
close $names
set names [open $reports/6_final.changed_nets.txt w]
set area {}
foreach net $touched_nets {
  puts $names [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![llength $area]} {
    set area $corners
  }
  set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
    [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
}
close $names
set margin [expr {5 * $dbu}]
set out [open $reports/6_final.eco_area.txt w]
puts $out [format "%.2f %.2f %.2f %.2f" [expr {double([lindex $area 0] - $margin) / $dbu}] \
  [expr {double([lindex $area 1] - $margin) / $dbu}] [expr {double([lindex $area 2] + $margin) / $dbu}] \
  [expr {double([lindex $area 3] + $margin) / $dbu}]]
close $out

puts "eco: [llength $spares_used] spares used: [join [lmap line $spares_used {lindex $line 0}] {, }]"
puts "eco: [llength $moved_pins] loads moved onto the spares' outputs, [llength $touched_nets] nets changed by the patch"
puts "eco: [llength $rerouted] nets rerouted: [join [lrange $rerouted 0 39] {, }]"
puts "eco: layers changed: [join $layers_changed {, }]"
puts "eco: $antenna_violations antenna violations"
foreach {label text} [list before $before_slack after $after_slack] {
  foreach line [split [string trim $text] \n] {
    puts "eco: member select $label: $line ps"
  }
}
