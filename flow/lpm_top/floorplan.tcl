# lpm_top floorplan: west column, the row of partitions, port strips, pins, taps and power grid
source $::env(FLOW_DIR)/lib.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design lpm_top
read_sdc $::env(CONSTRAINTS)/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
# West column for the AXI4-Lite slave, command buffer, shadows, chunk tables and engine; east of it, from
# north to south, the cluster port buffers, the four partitions with their channels, and the update bus.
set partition [$db findMaster lpm_pipe]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set column_width [snap 45.0 $site_width]
set channel [snap 6.0 $site_width]
set north_strip [snap 4.0 $row_height]
# The partitions block M1 to M6, so every east-west wire of the update bus, the read-back bus and the
# partitions' scan and control pins runs in the south strip, about 430 of them past pipe 0. At 12 um the
# strip's horizontal tracks fell short by half, so it is 20 um tall.
set south_strip [snap 20.0 $row_height]
set margin 0.54
# A channel also parts the column from pipe 0, where the column's wires turn south into the strip; with
# pipe 0 abutting the column they all crowded its south-west corner.
# East of pipe 3 the core runs on by one keep-out, since the partition's origin is floored to the M5
# pitch and its east edge would otherwise stop a fraction of a um short of the core's edge, with its
# keep-out outside the core.
set keepout 1.08
set core_width [snap [expr {$column_width + 4 * $partition_width + 4 * $channel + $keepout}] $site_width]
set core_height [expr {$south_strip + $partition_height + $north_strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions, west to east, all in R0
# Each origin lies on the M5 track pitch, which both levels start alike, so that the partitions' M5 pins
# fall on the top's tracks.
set partition_y [expr {$margin + $south_strip}]
set partition_x {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$margin + $column_width + $channel + $index * ($partition_width + $channel)}]
  set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name u_pipe$index -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst u_pipe$index] setPlacementStatus FIRM
  lappend partition_x $x
}

# SRAMs along the column's east side, pins to the west where its logic lies: the command buffer north,
# next to the AXI4-Lite slave, and the two shadows below it, nearer the engine at the south-east corner.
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
set y [expr {$margin + $core_height - $keepout}]
foreach name [concat $buffers [lsort $shadows]] {
  set inst [$block findInst $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($y - $height) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list [expr {$column_east - $width}] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - 2 * $keepout}]
}

# The south strip east of the column, as a region that placement fills to a share only, so that the
# engine's logic stays in the column and the strip keeps its tracks for the buses and their stages.
set bus_strip [odb::dbRegion_create $block bus_strip]
odb::dbBox_create $bus_strip [expr {round(($margin + $column_width + $channel) * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round($partition_y * $dbu)}]

# taps; the 6 um channels are too narrow for rows of their own and stay free for routing
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

# packet fabric: a third of the M7 tracks over the whole outline, 30 of every 90
set m7 [[ord::get_db_tech] findLayer M7]
set period 5.76
set fabric 1.92
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(min($x + $fabric, $die_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# pins
# Each cluster's pins stand above its partition's, in the same order; the top's address bits 63 to 32,
# which no partition reads, take the free slots that the partition leaves for them.
source $::env(FLOW_DIR)/pin_order.tcl
proc partition_pin_x {master name} {
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set low [partition_pin_x $partition {req_addr[31]}]
set high [partition_pin_x $partition {req_addr[32]}]
set slot [expr {($high - $low) / 33}]
for {set index 0} {$index < 4} {incr index} {
  set origin [lindex $partition_x $index]
  foreach name [concat [request_pins] [response_pins]] {
    if {$name eq ""} {
      continue
    }
    set top_name "c${index}_$name"
    if {[regexp {^req_addr\[(\d+)\]$} $name -> bit] && $bit >= 32} {
      set top_name "c${index}_req_addr\[[expr {$bit + 32}]\]"
    }
    place_pin -pin_name $top_name -layer M5 -force_to_die_boundary \
      -location [list [expr {$origin + [partition_pin_x $partition $name]}] $die_height]
  }
  for {set bit 32} {$bit < 64} {incr bit} {
    place_pin -pin_name "c${index}_req_addr\[$bit\]" -layer M5 -force_to_die_boundary \
      -location [list [expr {$origin + $low + ($bit - 31) * $slot}] $die_height]
  }
}

# West edge from north to south: AXI4-Lite beside the slave, then resets and test, then scan.
set west {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match s_axi_* $name]} {
    lappend west $name
  }
}
set west [concat [lsort -dictionary $west] axi_clk axi_rst_n rst_n test_mode scan_en [scan_pins 32]]
set west_pitch [expr {floor(($core_height - 20.0) / [llength $west] / 0.048) * 0.048}]
set y [expr {$die_height - 10.0}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# power grid
# Rails and M5/M6 straps in the top's own rows, M7 straps across the whole die between the fabric's
# tracks. The M7 straps are the top's supply pins and join the partitions' M6 pins where they cross.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# A VDD and a VSS strap in every gap between the fabric's tracks: with one of each in every other gap the
# drop at the partitions' pins came to 0.97% (VDD) and 0.99% (VSS) of the 1.0% allowed.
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
