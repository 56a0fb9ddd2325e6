# worst path of each class of a routed level, one mode at one corner (CORNER), setup or hold (CHECK)
source $::env(FLOW_DIR)/lib.tcl
set_thread_count 4

# design and parasitics
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} elseif {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} elseif {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_db $::env(RESULTS)/6_final.odb
}
set level [[ord::get_db_block] getName]
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef $::env(RESULTS)/6_final.spef
}
read_spef $spef

# constraints of the mode, with the tree built
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

set check setup
if {[info exists ::env(CHECK)]} {
  set check $::env(CHECK)
}
set side [dict get {setup max hold min} $check]
set revision final
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}

# Classes by level, in order: a path belongs to the first class that one of its parts matches. A part is
# a pair of ends, each "any" or a kind (inputs, outputs, cells, pins, clocks) with glob patterns on the
# names as the netlist has them. Patterns carry no brackets, so that Tcl and the timer read them alike.
# Scan is timed in every mode, so its paths come first and never stand in for another class's worst.
set row_registers {tenant_row* bucket_row* u_level24.*_row* u_level32.*_row*}
set macros {*.u_ram}
if {$level eq "lpm_pipe"} {
  set classes [list \
    scan [list \
      in [list inputs {scan_in*}] any \
      out any [list outputs {scan_out*}] \
      chain any [list pins {*/SI}]] \
    gate_enable [list enable any [list pins {*u_icg/ENA}]] \
    macro_to_row [list read [list cells $macros] [list cells $row_registers]] \
    row_to_macro [list address [list cells $row_registers] [list cells $macros]] \
    member_select [list \
      hash [list cells {s7_hash*}] [list cells {u_group_result.s8_member*}] \
      group [list cells {u_result_select.choice_* u_group_table.g_group*.base* u_group_table.g_group*.size*}] \
        [list cells {u_group_result.s8_*}]] \
    cluster [list \
      request [list inputs {req_*}] any \
      response any [list outputs {rsp_* req_ready}]] \
    update [list \
      bus [list inputs {upd_*}] any \
      readback any [list outputs {rbk_*}]]]

  # The base revision has no group stage, so its class is left out there by name, never by a missed match.
  if {$revision eq "base"} {
    dict unset classes member_select
  }
} elseif {$level eq "lpm_top"} {
  set classes [list \
    scan [list \
      in [list inputs {scan_in*}] any \
      out any [list outputs {scan_out*}] \
      chain any [list pins {*/SI u_pipe?/scan_in*}]] \
    gate_enable [list enable any [list pins {*u_icg/ENA}]] \
    cluster [list \
      request [list inputs {c*_req_*}] any \
      response any [list outputs {c*_rsp_* c*_req_ready}]] \
    update_bus [list \
      stages any [list cells {u_bus.*}] \
      partitions any [list pins {u_pipe?/upd_*}]] \
    axi [list \
      launch [list clocks axi_clk] any \
      capture any [list clocks axi_clk]] \
    engine [list registers any [list cells {u_engine.*}]] \
    partition [list \
      out [list cells {u_pipe?}] any \
      in any [list cells {u_pipe?}]]]
} else {
  error "path_classes: no classes for level $level"
}

# objects of one end of a part; a pattern that finds nothing is an error
proc end_objects {end} {
  if {$end eq "any"} {
    return {}
  }
  lassign $end kind patterns
  set found {}
  foreach pattern $patterns {
    switch $kind {
      inputs { set objects [get_ports -quiet $pattern -filter "direction == input"] }
      outputs { set objects [get_ports -quiet $pattern -filter "direction == output"] }
      cells { set objects [get_cells -quiet $pattern] }
      pins { set objects [get_pins -quiet $pattern] }
      clocks { set objects [get_clocks -quiet $pattern] }
    }
    if {![llength $objects]} {
      error "path_classes: $kind pattern $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# whether a pin, or the clock at that end of a path, falls under one end of a part
proc end_matches {end pin clock} {
  if {$end eq "any"} {
    return 1
  }
  lassign $end kind patterns
  set name [get_full_name $pin]
  set port [$pin is_top_level_port]
  if {$kind eq "clocks"} {
    set name [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
  } elseif {$kind eq "cells"} {
    if {$port} {
      return 0
    }
    set name [get_full_name [$pin instance]]
  } elseif {$kind in {inputs outputs} && !$port} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  foreach {class parts} $::classes {
    foreach {part from to} $parts {
      if {[end_matches $from $start $start_clock] && [end_matches $to $end $end_clock]} {
        return $class
      }
    }
  }
  return other
}

# worst paths of a query, several to each endpoint, so that a path of a later class behind one of an
# earlier class at the same endpoint is still seen
set path_count 100000
if {[info exists ::env(PATH_COUNT)]} {
  set path_count $::env(PATH_COUNT)
}
proc worst_paths {arguments} {
  find_timing_paths -path_delay $::side {*}$arguments -group_path_count $::path_count \
    -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack
}

# What the report needs of a path, read at once, since the timer drops its paths at the next search
proc path_record {path} {
  set start [get_property $path startpoint]
  set port [$start is_top_level_port]
  dict create class [path_class $path] slack [sta::time_sta_ui [$path slack]] \
    start [get_full_name $start] end [get_full_name [get_property $path endpoint]] port $port \
    from [get_full_name [expr {$port ? $start : [$start instance]}]] \
    clock [get_name [get_property $path startpoint_clock]] \
    arrival [sta::time_sta_ui [$path data_arrival_time]] capture [sta::time_sta_ui [$path target_clk_delay]] \
    start_arrival [sta::time_sta_ui [[[$path path] start_path] arrival]]
}

# Launch clock arrival at a path's start, in ps: late for setup, early for hold. A port counts from the
# register that the constraints reference for its budget, as at_mean_arrival gives it.
proc launch_arrival {record} {
  set clock [dict get $record clock]
  if {[dict get $record port]} {
    set clock_pin [get_full_name [lindex [at_mean_arrival $clock] end]]
  } else {
    set clock_pin [get_full_name [lindex [get_pins -of_objects [get_cells [dict get $record from]] -filter "is_clock == 1"] 0]]
  }
  with_output_to_variable text {report_arrival -digits 3 $clock_pin}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "path_classes: no rising arrival of $clock at $clock_pin"
  }
  return [expr {$::side eq "max" ? $late : $early}]
}

# Data path from the launch clock pin, or from a port, and skew as capture less launch arrival. The launch
# edge is the last rise of the launch clock before the start's arrival, every clock here rising at 0.
proc path_summary {class record} {
  set launch [launch_arrival $record]
  set start_arrival [dict get $record start_arrival]
  if {[dict get $record port]} {
    set data [expr {[dict get $record arrival] - $start_arrival}]
  } else {
    set period [sta::time_sta_ui [[lindex [get_clocks [dict get $record clock]] 0] period]]
    set edge [expr {$period * floor(($start_arrival - $launch) / $period)}]
    set data [expr {[dict get $record arrival] - $edge - $launch}]
  }
  format "%-14s %8.1f %8.1f %8.1f  %s -> %s" $class [dict get $record slack] $data \
    [expr {[dict get $record capture] - $launch}] [dict get $record start] [dict get $record end]
}

# report heading: inputs and every class with its patterns
set out [open $::env(REPORTS)/path_classes.$check.rpt w]
set paths_out [open $::env(REPORTS)/path_classes.$check.paths.rpt w]
puts $out "level $level revision $revision mode $mode corner $corner check $check"
puts $out "parasitics $spef"
foreach {class parts} $classes {
  foreach {part from to} $parts {
    puts $out "class $class part $part from {$from} to {$to}"
  }
}
puts $out [format "worst %.1f" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts $out "slack, data path from the launch clock pin or input port, skew as capture less launch clock arrival, in ps"
puts $out [format "%-14s %8s %8s %8s  %s" class slack data skew "start -> end"]

# each class: its parts' worst paths, of which the worst that no earlier class claims
set failures {}
set class_worst {}
foreach {class parts} $classes {
  set candidates {}
  foreach {part from to} $parts {
    set arguments {}
    if {$from ne "any"} {
      lappend arguments -from [end_objects $from]
    }
    if {$to ne "any"} {
      lappend arguments -to [end_objects $to]
    }
    set found [worst_paths $arguments]
    if {![llength $found]} {
      lappend failures "class $class part $part matches no path"
    }
    foreach path $found {
      lappend candidates [path_record $path]
    }
  }
  set worst ""
  foreach record $candidates {
    if {[dict get $record class] eq $class && ($worst eq "" || [dict get $record slack] < [dict get $worst slack])} {
      set worst $record
    }
  }
  if {$worst eq ""} {
    lappend failures "class $class has no path of its own among [llength $candidates] found"
    continue
  }
  dict set class_worst $class $worst
}

# other: the worst path of the whole level that no class claims
set worst ""
foreach path [worst_paths {}] {
  if {[path_class $path] eq "other"} {
    set worst [path_record $path]
    break
  }
}
if {$worst eq ""} {
  lappend failures "class other has no path"
} else {
  dict set class_worst other $worst
}

# summary line and full path of each class
foreach class [concat [dict keys $classes] other] {
  if {![dict exists $class_worst $class]} {
    puts $out [format "%-14s %8s" $class none]
    continue
  }
  set record [dict get $class_worst $class]
  puts $out [path_summary $class $record]
  if {[dict get $record port]} {
    set from [get_ports [dict get $record from]]
  } else {
    set from [get_cells [dict get $record from]]
  }
  set to [get_pins -quiet [dict get $record end]]
  if {![llength $to]} {
    set to [get_ports [dict get $record end]]
  }
  puts $paths_out "class $class"
  with_output_to_variable text {report_checks -path_delay $side -from $from -to $to \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  puts $paths_out $text
}
foreach failure $failures {
  puts $out "error $failure"
}
close $out
close $paths_out
if {[llength $failures]} {
  error "path_classes: [join $failures {; }]"
}
