# checks of a loaded design for the make target: macros, supplies, threshold voltages and the scan_en tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set out [open $::env(REPORTS)/$stage.macros.rpt w]
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  set place [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $faults]} {
    puts $out "illegal $place: [join $faults {, }]"
  } else {
    puts $out "legal $place"
  }
}
close $out

# supplies: every supply pin of every instance on VDD or VSS, and both nets joined up
set out [open $::env(REPORTS)/$stage.supply.rpt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS)/$stage.grid_$net.rpt} message]} {
    puts $out "grid $net: $message"
  }
}
close $out

# cells by threshold voltage, without taps and macros
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set cells 0
dict for {vt count} $counts {
  incr cells $count
}
set out [open $::env(REPORTS)/$stage.counts.rpt w]
puts $out "cells $cells"
dict for {vt count} $counts {
  puts $out [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $out

# scan_en tree: its sinks, depth and the largest fan-out of any of its nets
set out [open $::env(REPORTS)/$stage.scan_en.rpt w]
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set sinks 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts $out "scan_en sinks $sinks levels $depth largest_fanout $widest"
close $out
