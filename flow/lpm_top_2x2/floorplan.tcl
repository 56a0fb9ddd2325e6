# lpm_top floorplan of the two-row derivative: west column, the partitions in two rows of two with the bus
# channel between the rows, port strips at the north and south edges, pins, taps and power grid
source $::env(FLOW_DIR)/lib.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design lpm_top
read_sdc $::env(CONSTRAINTS)/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set m5_pitch 0.048
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc floor_to {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline
# From south to north: the south port strip (c2_*, c3_* buffers), the south row (pipes 2 and 3, mirrored
# about their horizontal axis so that their cluster pins face the south edge), the bus channel, the north
# row (pipes 0 and 1, R0) and the north port strip (c0_*, c1_* buffers). The west column holds the AXI4-Lite
# slave, command buffer, shadows, chunk tables and engine over the full height; the update bus leaves it
# at the channel's mouth.
set partition [$db findMaster lpm_pipe]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set margin 0.54
set keepout 1.08
set port_strip [snap 4.0 $row_height]
# Every east-west top net east of the column runs in the channel: over a partition the top has only M7,
# which is vertical. The bus stages feed the pipes in the order 0, 1, 2, 3, so at least 714 bus nets cross
# from the west pair of partitions to the east pair, besides the stages' own cells and wiring. At the 12 um
# limit global routing overflowed by 46,000 tracks, at 17.8 um by 4,300, and at 18.9 um it routes. The
# channel is a whole number of rows.
set channel [floor_to 19.0 $row_height]
# Between the two partitions of a row the channel is 12 um at most. It has no rows (less than the taps'
# 14 um once the keep-outs are taken off) and carries the clock and the bus nets that detour around the
# row's partitions.
set gap 12.0
set column_width [snap 32.94 $site_width]
set core_height [expr {2 * $port_strip + 2 * $partition_height + $channel}]
set south_row_y [expr {$margin + $port_strip}]
set north_row_y [expr {$south_row_y + $partition_height + $channel}]
# partition origins on the M5 pitch, which both levels start alike, so that the partitions' M5 pins fall on
# the top's tracks; the gaps are floored, never rounded up past their limit
set west_x [floor_to [expr {$margin + $column_width}] $m5_pitch]
set east_x [floor_to [expr {$west_x + $partition_width + $gap}] $m5_pitch]
# East of the east pair the core runs on by one keep-out, so that the keep-out stays inside the core.
set core_width [snap [expr {$east_x + $partition_width + $keepout - $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, %.1f um2; channel %.3f um between the rows, %.3f um within them" \
  $die_width $die_height [expr {$die_width * $die_height}] $channel [expr {$east_x - $west_x - $partition_width}]]

# partitions: pipes 0 and 1 west and east in the north row, pipes 2 and 3 west and east in the south row
set places [list \
  u_pipe0 $west_x $north_row_y R0 \
  u_pipe1 $east_x $north_row_y R0 \
  u_pipe2 $west_x $south_row_y MX \
  u_pipe3 $east_x $south_row_y MX]
set partition_x {}
foreach {name x y orientation} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y] || [$inst getOrient] ne $orientation} {
    error "floorplan: $name stands at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient], not $x $y $orientation"
  }
  lappend partition_x $x
}

# SRAMs along the column's east side, pins to the west where its logic lies: the command buffer and the
# level-24 shadow at the north end, beside the AXI4-Lite slave, and the level-32 shadow at the south end.
# The middle of the column, around the channel's mouth, is left to the engine, whose bus leaves there.
set shadows {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    lappend buffers [$inst getName]
  } elseif {$master eq "fakeram_256x64"} {
    lappend shadows [$inst getName]
  } elseif {[[$inst getMaster] isBlock] && $master ne "lpm_pipe"} {
    error "macro [$inst getName] ($master) has no place in the column"
  }
}
if {[llength $buffers] != 1 || [llength $shadows] != 2} {
  error "the column needs one command buffer and two shadows"
}
set column_east [expr {$margin + $column_width - $keepout}]
set channel_low [expr {$south_row_y + $partition_height}]
set channel_high [expr {$channel_low + $channel}]
set shadow_north [lsearch -inline $shadows *shadow24*]
set shadow_south [lsearch -inline $shadows *shadow32*]
if {$shadow_north eq "" || $shadow_south eq ""} {
  error "the column's shadows are not the level-24 and level-32 ones: $shadows"
}
set y [expr {$margin + $core_height - $keepout}]
foreach name [list [lindex $buffers 0] $shadow_north] {
  set inst [$block findInst $name]
  set y [floor_to [expr {$y - [microns [[$inst getMaster] getHeight]]}] $m5_pitch]
  place_macro -macro_name $name -location [list [expr {$column_east - [microns [[$inst getMaster] getWidth]]}] $y] \
    -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - 2 * $keepout}]
}
set inst [$block findInst $shadow_south]
place_macro -macro_name $shadow_south -orientation R0 \
  -location [list [expr {$column_east - [microns [[$inst getMaster] getWidth]]}] [snap [expr {$margin + $keepout}] $m5_pitch]]
$inst setPlacementStatus FIRM

# The channel east of the column, as a region that placement fills to a share only, so that the engine's
# logic stays in the column and the channel keeps its tracks for the buses and their stages.
set bus_strip [odb::dbRegion_create $block bus_strip]
odb::dbBox_create $bus_strip [dbu [expr {$west_x - $keepout}]] [dbu $channel_low] [dbu [expr {$margin + $core_width}]] \
  [dbu $channel_high]

# taps; the channel between the partitions of a row is too narrow for rows of its own and stays free for routing
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

# packet fabric: a third of the M7 tracks over the whole outline, 30 of every 90
set m7 [[ord::get_db_tech] findLayer M7]
set period 5.76
set fabric 1.92
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $m7 [dbu $x] 0 [dbu [expr {min($x + $fabric, $die_width)}]] [dbu $die_height]
}

# pins
# Each cluster's pins stand beside its partition's cluster pins, in the same order: c0_* and c1_* on the north
# edge above pipes 0 and 1, c2_* and c3_* on the south edge below the mirrored pipes 2 and 3, whose pins keep
# their x. The top's address bits 63 to 32, which no partition reads, take the free slots that the partition
# leaves for them.
source $::env(FLOW_DIR)/pin_order.tcl
proc partition_pin_x {master name} {
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set low [partition_pin_x $partition {req_addr[31]}]
set high [partition_pin_x $partition {req_addr[32]}]
set slot [expr {($high - $low) / 33}]
foreach {index origin edge_y} [list 0 $west_x $die_height 1 $east_x $die_height 2 $west_x 0 3 $east_x 0] {
  foreach name [concat [request_pins] [response_pins]] {
    if {$name eq ""} {
      continue
    }
    set top_name "c${index}_$name"
    if {[regexp {^req_addr\[(\d+)\]$} $name -> bit] && $bit >= 32} {
      set top_name "c${index}_req_addr\[[expr {$bit + 32}]\]"
    }
    place_pin -pin_name $top_name -layer M5 -force_to_die_boundary \
      -location [list [expr {$origin + [partition_pin_x $partition $name]}] $edge_y]
  }
  for {set bit 32} {$bit < 64} {incr bit} {
    place_pin -pin_name "c${index}_req_addr\[$bit\]" -layer M5 -force_to_die_boundary \
      -location [list [expr {$origin + $low + ($bit - 31) * $slot}] $edge_y]
  }
}

# West edge: AXI4-Lite in the north half beside the slave and the command buffer, clk at the channel's
# height, where its trunk turns east along the channel to the four partitions' clock pins, then resets,
# test and scan in the south half.
set axi {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match s_axi_* $name]} {
    lappend axi $name
  }
}
set axi [concat [lsort -dictionary $axi] axi_clk axi_rst_n]
set test [concat rst_n test_mode scan_en [scan_pins 32]]
set channel_mid [expr {($channel_low + $channel_high) / 2}]
set clear 10.0
set mouth 12.0
set pitch [floor_to [expr {($die_height - $channel_high - $mouth - $clear) / [llength $axi]}] $m5_pitch]
set y [expr {$die_height - $clear}]
foreach name $axi {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
place_pin -pin_name clk -layer M4 -location [list 0 $channel_mid] -force_to_die_boundary
set pitch [floor_to [expr {($channel_low - $mouth - $clear) / [llength $test]}] $m5_pitch]
set y [expr {$channel_low - $mouth}]
foreach name $test {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# power grid
# Rails and M5/M6 straps in the top's own rows, M7 straps across the whole die between the fabric's
# tracks. The M7 straps are the top's supply pins and join the partitions' M6 pins where they cross, in
# either orientation.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_pair [expr {2 * 0.544 + 1.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $period \
  -offset [expr {$fabric + ($period - $fabric - $strap_pair) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them, more than the default array gives.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lpm_pipe}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo [list $keepout $keepout $keepout $keepout]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
report_design_area
