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

# A grade's settings may state the symmetry with which a chip may place the level (SYMMETRY after SIZE).
if {$corner eq "slow" && [info exists grade_abstract_symmetry]} {
  set file [open $::env(VIEWS)/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -regexp $lines {^  SIZE [0-9.]+ BY [0-9.]+ ;$}]
  if {$at < 0 || [lsearch -regexp $lines {^  SYMMETRY }] >= 0} {
    error "abstract: the LEF has no single SIZE line to add SYMMETRY $grade_abstract_symmetry after"
  }
  set lines [linsert $lines $at+1 "  SYMMETRY $grade_abstract_symmetry ;"]
  set file [open $::env(VIEWS)/$level.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "abstract: SYMMETRY $grade_abstract_symmetry"
}

# The chip's fabric may route on the M7 tracks that the level keeps free over its full height, so the
# abstract obstructs M7 only between them, and not over the whole outline as a bloated layer would be.
set block [ord::get_db_block]
set die [$block getDieArea]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
if {$corner eq "slow" && [llength $reserved]} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set height [expr {[$die yMax] / $units}]
  set rectangles {}
  set x [$die xMin]
  foreach strip [lsort -integer -index 0 $reserved] {
    lassign $strip low high
    if {$low > $x} {
      lappend rectangles [format "     RECT  %g 0 %g %g ;" [expr {$x / $units}] [expr {$low / $units}] $height]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend rectangles [format "     RECT  %g 0 %g %g ;" [expr {$x / $units}] [expr {[$die xMax] / $units}] $height]
  }
  set file [open $::env(VIEWS)/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -exact $lines "    LAYER M7 ;"]
  if {$at < 0 || ![regexp {^     RECT  0 0 } [lindex $lines $at+1]] || [regexp {RECT} [lindex $lines $at+2]]} {
    error "abstract: the LEF has no single M7 obstruction over the outline to open the reserved tracks in"
  }
  set lines [lreplace $lines $at+1 $at+1 {*}$rectangles]
  set file [open $::env(VIEWS)/$level.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "abstract: M7 obstructed in [llength $rectangles] strips between [llength $reserved] reserved ones"
}
