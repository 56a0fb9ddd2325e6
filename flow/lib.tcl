# technology, cells and timing views shared by every stage
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# the partition's abstract and timing views, at the top
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/lpm_pipe.lef
}

# corners: slow (SS) alone unless CORNER names fast (FF) or typical (TT), or CORNERS lists several
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $view]
  }
  set kit_corner [dict get {slow SS fast FF typical TT} $view]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty {*}$scope $::env(PARTITION_VIEWS)/lpm_pipe_$view.lib
  }
}

# wires and the cells that repair may not choose, as in synthesis
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* XNOR2x2_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# a speed grade's own settings (GRADE), read after the 1.0 GHz ones
if {[info exists ::env(GRADE)]} {
  source $::env(FLOW_DIR)/grade_$::env(GRADE).tcl
}

# Steps that only the team's own router takes stand in the make include's hook folder (HOOKS); a hook
# that the folder lacks is an error, so that no step is left out unnoticed.
proc hook {step} {
  if {![info exists ::env(HOOKS)]} {
    return
  }
  set file $::env(HOOKS)/$step.tcl
  if {![file exists $file]} {
    error "hook $step: no $file"
  }
  uplevel 1 [list source $file]
}

# setup and hold by corner, in ps, and the worst paths of each
proc report_timing_by_corner {stage} {
  set reports $::env(REPORTS)
  set out [open $reports/$stage.slack.rpt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side check} {max setup min hold} {
      puts $out [format "%s %s wns %.1f tns %.1f" $name $check \
        [sta::time_sta_ui [expr {min(0.0, [sta::worst_slack_scene $scene $side])}]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $out [format "%s %s worst %.1f" $name $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$stage.hold_paths.rpt
  lift_test_controls
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  hold_test_controls
  report_design_area > $reports/$stage.area.rpt
}

# Rising-edge clock arrival at a pin, midway between early and late, in ps; empty if no rise of the clock
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# registers' clock arrivals by clock and corner: mean, spread and the count beyond 30 ps of the mean
proc report_clock_arrivals {stage} {
  set out [open $::env(REPORTS)/$stage.arrivals.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene [sta::scenes] {
      set times {}
      foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set time [clock_arrival [get_full_name $pin] $name [$scene name]]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        puts $out "$name [$scene name] no registers"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set beyond 0
      foreach time $times {
        if {abs($time - $mean) > 30.0} {
          incr beyond
        }
      }
      puts $out [format "%s %s registers %d mean %.1f min %.1f max %.1f beyond_30ps %d" $name [$scene name] \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $beyond]
    }
  }
  close $out
}

# A partition's own insertion delay from its timing view: the rising min and max clock tree paths of its
# clk pin at the given slew, in ps.
proc view_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set clock [string range $text [string first {pin("clk")} $text] end]
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $clock]
    if {$at < 0} {
      error "view_insertion: no ${side}_clock_tree_path on clk in $view"
    }
    regexp {cell_rise\((\w+)\)[^v]*values\("([^"]*)"} [string range $clock $at end] -> template values
    set declared [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"} [string range $text $declared end] -> index
    set index [split $index ,]
    set values [split $values ,]
    set point [expr {[llength $index] - 2}]
    for {set next 1} {$next < [llength $index]} {incr next} {
      if {$slew <= [lindex $index $next]} {
        set point [expr {$next - 1}]
        break
      }
    }
    set x0 [lindex $index $point]
    set x1 [lindex $index $point+1]
    set y0 [lindex $values $point]
    set y1 [lindex $values $point+1]
    lappend found [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $found
}

# Each macro's clock pins against the mean arrival of its clock's registers. A partition's registers come
# later than its pin by the insertion delay that its view gives, so their arrival is reported as well.
proc report_macro_clocks {stage} {
  set out [open $::env(REPORTS)/$stage.macro_clocks.rpt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        foreach scene [sta::scenes] {
          set time [clock_arrival [get_full_name $pin] $name [$scene name]]
          if {$time eq ""} {
            continue
          }
          set mean [mean_clock_arrival $name [$scene name]]
          set line [format "%s %s %s arrival %.1f mean %.1f offset %.1f" [get_full_name $pin] $name [$scene name] \
            $time $mean [expr {$time - $mean}]]
          if {[info exists ::env(PARTITION_VIEWS)] && $master eq "lpm_pipe"} {
            set slew [get_property $pin slew_max_rise]
            lassign [view_insertion $::env(PARTITION_VIEWS)/lpm_pipe_[$scene name].lib $slew] early late
            set registers [expr {$time + ($early + $late) / 2}]
            append line [format " insertion %.1f to %.1f registers %.1f offset %.1f" $early $late $registers \
              [expr {$registers - $mean}]]
          }
          puts $out $line
        }
      }
    }
  }
  close $out
}

# The platform bars every cell of fractional drive, its hold buffers too. Hold repair alone may use these,
# since they give the SRAM inputs and the ports their delay in far fewer cells than BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# fillers in every threshold voltage, so that each gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extracted parasitics reach the timer only through a SPEF, which is kept beside the stage's database.
proc read_extracted_parasitics {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(RESULTS)/$stage.spef
  read_spef $::env(RESULTS)/$stage.spef
}

# The timer gives no slew on a net that case analysis holds constant, so scan_en's and test_mode's trees
# would go unrepaired and unreported; slews and loads are repaired and reported with the two lifted.
proc lift_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc repair_limits {} {
  lift_test_controls
  repair_design
  hold_test_controls
}

# Worst hold slack, in ps, at the loads of scan_en's tree with scan_en free, over every scene: the SE pins of
# the scan flip-flops and clock gates, and at the top each partition's scan_en pin.
proc scan_enable_hold {} {
  set loads [get_pins -hierarchical */SE]
  foreach partition [get_cells -quiet -filter "ref_name == lpm_pipe" *] {
    lappend loads [get_pins [get_name $partition]/scan_en]
  }
  unset_case_analysis [get_ports scan_en]
  set worst 1e30
  foreach pin $loads {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$worst >= 1e29} {
    error "scan_enable_hold: none of the [llength $loads] loads of scan_en has a hold check"
  }
  return $worst
}

# Shift mode lets scan_en change as early as the registers' mean clock arrival, so the loads that hang near
# its port would see it ahead of their own clock edge. The port therefore drives a chain of hold buffers
# ahead of the tree, one more each round, until every load meets hold by the margin at both corners. A
# BUFx4 drives the tree's first loads, which a hold buffer would reach with a slew near the limit.
# ESTIMATE 0 keeps the routed database's extracted parasitics, and the short nets at the port go without.
proc delay_scan_enable {margin estimate} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  lassign [$port getFirstPinLocation] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set index [llength [get_cells -quiet scan_en_delay_*]]
  set count 0
  set worst [scan_enable_hold]
  puts [format "scan enable: worst hold %.1f ps before, margin %.1f" $worst $margin]
  if {$worst < $margin && ![llength [get_cells -quiet scan_en_drive*]]} {
    insert_buffer -net [$port getNet] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name scan_en_drive -net_name scan_en_drive
    if {$estimate} {
      estimate_parasitics -placement
    }
    set worst [scan_enable_hold]
  }
  unset_dont_use HB3xp67_ASAP7_75t_R
  while {$worst < $margin && $count < 12} {
    insert_buffer -net [$port getNet] -buffer_cell HB3xp67_ASAP7_75t_R -location $location \
      -buffer_name scan_en_delay_$index -net_name scan_en_delay_$index
    incr index
    incr count
    if {$estimate} {
      estimate_parasitics -placement
    }
    set worst [scan_enable_hold]
  }
  set_dont_use HB3xp67_ASAP7_75t_R
  puts [format "scan enable: %d hold buffers at the port, worst hold %.1f ps" $count $worst]
  return $count
}
