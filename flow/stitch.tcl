# scan chains stitched by location after global placement

# port of the clock that reaches a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] in {CLK A}} {
        set input $term
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the port's tie cell gives way to the chain's last output; a buffer at the port stays
proc attach_scan_out {block port net} {
  set bterm [$block findBTerm $port]
  set load $bterm
  set tie_net [$bterm getNet]
  set driver [$tie_net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
    set driver [$tie_net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$port is not tied off in the netlist"
  }
  $load disconnect
  $load connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
}

# the net on a flip-flop's output, made if nothing reads it yet
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# chains: {clock {index ..} ..}; scan flip-flops of each clock share its chains, cut from one path that
# runs down and up vertical bands of band_width um; no chain ends on a flip-flop named by avoid_last
proc stitch_chains {chains band_width avoid_last report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [clock_source [$inst findITerm CLK]]
      if {![dict exists $chains $clock]} {
        error "scan flip-flop [$inst getName] is clocked by '$clock', which has no chain"
      }
      lassign [$inst getLocation] x y
      set band [expr {int($x / ($band_width * $dbu))}]
      set rank [expr {$band % 2 ? -$y : $y}]
      dict lappend flops $clock [list $band $rank [$inst getName] $inst]
    }
  }
  set out [open $report w]
  dict for {clock indexes} $chains {
    set path [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
    set count [llength $indexes]
    set total [llength $path]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      set members [lrange $path $start [expr {$end - 1}]]
      set start $end
      # The path through the chain's members closes on itself; it is opened where its two ends lie nearest the
      # chain's pins, so that the long step back lies inside the chain and not on a port's path.
      set index [lindex $indexes $chain]
      lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found in_x in_y
      lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found out_x out_y
      set cut 1
      set least inf
      for {set position 1} {$position < [llength $members]} {incr position} {
        lassign [[lindex $members $position 3] getLocation] x y
        lassign [[lindex $members [expr {$position - 1}] 3] getLocation] last_x last_y
        set distance [expr {abs($x - $in_x) + abs($y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
        if {$distance < $least} {
          set least $distance
          set cut $position
        }
      }
      set members [concat [lrange $members $cut end] [lrange $members 0 [expr {$cut - 1}]]]
      set last [lindex $members end 2]
      foreach pattern $avoid_last {
        if {[string match $pattern $last]} {
          set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
        }
      }
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set position 0
      foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $net
        puts $out "$index $position [$inst getName]"
        set net [output_net $block $inst]
        incr position
      }
      attach_scan_out $block "scan_out\[$index\]" $net
      puts "scan: chain $index on $clock, $position flip-flops, from [lindex $members 0 2] to [lindex $members end 2]"
    }
  }
  close $out
}
