# spare cells for metal-only changes, after placement and before the clock tree
# The level's own script sets spare_mix, dense_mix, spare_pitch, spare_fill, spare_anchor and spare_clock,
# and sources this file.
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(CONSTRAINTS)/func.sdc
set_thread_count 4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm $spare_clock] getNet]

# logic area: windows of the pitch whose rows, cut around the macros, cover at least spare_fill of them;
# the floorplan alone decides, so both revisions get the same clusters
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_offset [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2}]
set y_offset [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $rows * $pitch) / 2}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {$x_offset + $column * $pitch}]
    set y1 [expr {$y_offset + $row * $pitch}]
    set x2 [expr {$x1 + $pitch}]
    set y2 [expr {$y1 + $pitch}]
    set area 0.0
    set x 0.0
    set y 0.0
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      set left [expr {max($x1, [$box xMin])}]
      set right [expr {min($x2, [$box xMax])}]
      set bottom [expr {max($y1, [$box yMin])}]
      set top [expr {min($y2, [$box yMax])}]
      if {$left < $right && $bottom < $top} {
        set part [expr {double($right - $left) * ($top - $bottom)}]
        set area [expr {$area + $part}]
        set x [expr {$x + $part * ($left + $right) / 2.0}]
        set y [expr {$y + $part * ($bottom + $top) / 2.0}]
      }
    }
    if {$area >= $spare_fill * $pitch * $pitch} {
      lappend clusters [list [format c%02d [llength $clusters]] [expr {round($x / $area)}] [expr {round($y / $area)}] \
        $spare_mix]
    }
  }
}

# the dense cluster at the anchor registers' centre; the first pattern that names registers is taken
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach patterns $spare_anchor {
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set anchor_x [expr {$anchor_x + [$box xCenter]}]
        set anchor_y [expr {$anchor_y + [$box yCenter]}]
        incr anchors
        break
      }
    }
  }
  if {$anchors} {
    break
  }
}
if {!$anchors} {
  error "spares: no register matches the anchor patterns $spare_anchor"
}
lappend clusters [list d00 [expr {round($anchor_x / $anchors)}] [expr {round($anchor_y / $anchors)}] $dense_mix]

# Each spare starts at its cluster's centre, four cells to a row, and legalization moves it to the nearest
# free sites. Gates and ties are dont_touch so that repair neither sizes nor removes them; the flip-flops
# are not, because the tree builder skips a dont_touch sink, and they take the clock before the tree.
set spare_count 0
set spare_area 0.0
set out [open $::env(REPORTS)/3_spares.clusters.rpt w]
foreach cluster $clusters {
  lassign $cluster name x y mix
  set inputs {}
  set index 0
  foreach {cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set kind [string tolower [lindex [split $cell _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$copy]
      $inst setLocation [expr {$x + ($index % 4) * $dbu}] [expr {$y + ($index / 4) * $row_height}]
      $inst setPlacementStatus PLACED
      incr index
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # a tie cell for every spare_tie_loads inputs
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$ties]
    $tie setLocation $x [expr {$y - $row_height}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${name}_tie_${ties}_low]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr ties
    set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  }
  puts $out [format "%s %.2f %.2f %d cells %d ties" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $index $ties]
}
close $out
global_connect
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

# legal rows; cells already placed move only where a spare took their sites
set before {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set before [$inst getName] [$inst getOrigin]
  }
}
detailed_placement
check_placement -verbose
set moved 0
set displacement 0.0
set farthest 0.0
dict for {name origin} $before {
  lassign $origin x0 y0
  lassign [[$block findInst $name] getOrigin] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set displacement [expr {$displacement + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "spares: %d cells in %d clusters, %.1f um2 with their ties; legalization moved %d placed cells by\
  %.2f um on average, %.2f um at most" $spare_count [llength $clusters] $spare_area $moved \
  [expr {$moved ? $displacement / $moved : 0.0}] $farthest]

# reports
set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max > $reports/3_spares.slack.rpt
report_worst_slack -min >> $reports/3_spares.slack.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/3_spares.check_setup.rpt
report_design_area > $reports/3_spares.area.rpt

write_db $::env(RESULTS)/3_spares.odb
write_def $::env(RESULTS)/3_spares.def
write_verilog $::env(RESULTS)/3_spares.v
