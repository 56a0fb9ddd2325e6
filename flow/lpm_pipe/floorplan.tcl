# lpm_pipe floorplan: outline, macro columns, pins, taps and power grid
source $::env(FLOW_DIR)/lib.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design lpm_pipe
read_sdc $::env(CONSTRAINTS)/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# macro columns, north to south, each with the orientation that turns its pins to a logic strip
# West column mirrored so that its pins face the left strip, middle column with its pins to the left
# strip but the level-24 bitmap's to the right one, east column facing the right strip.
set columns [list \
  west   {*u_level16* MY *u_level32*entries_low* MY} \
  middle {*u_tenant_dir* R0 *u_level32*bitmap* R0 *u_level24*bitmap* MY *u_level32*entries_high* R0} \
  east   {*u_level24*entries_low* R0 *u_level24*entries_high* R0}]
# Stacked SRAMs keep ten M4 tracks between them, since their end pins' wires ran too close to the next
# macro's M4 obstruction where they abutted.
set macro_gap 0.48
set placed {}
set column_height 0.0
set macro_width 0.0
foreach {column members} $columns {
  set height 0.0
  foreach {pattern orientation} $members {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $pattern: found [llength $found] instances"
    }
    set master [[lindex $found 0] getMaster]
    set height [expr {$height + double([$master getHeight]) / $dbu}]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
    dict lappend column_macros $column [lindex $found 0] $orientation
    lappend placed [lindex $found 0]
  }
  set height [expr {$height + ([llength $members] / 2 - 1) * $macro_gap}]
  set column_height [expr {max($column_height, $height)}]
  dict set column_heights $column $height
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] has no place in the columns"
  }
}

# outline
# The tallest column (the middle one, 42.0 + 21.6 + 21.6 + 84.0 = 169.2 um and three gaps) sets the core
# height with its keep-outs. The synthesis with 32 short-prefix entries gave 1,940 um2 of standard cells,
# which the two strips hold at 50%.
set keepout_x 1.08
set keepout_y 0.54
set cell_area 1940.4
set margin 0.54
# The update and read-back pins span the south edge under all three columns, whose SRAMs block M2 and M4.
# A channel of eight rows under the columns gives their wires horizontal tracks to the strips.
set south_channel [expr {8 * $row_height}]
set core_height [snap [expr {$column_height + 2 * $keepout_y + $south_channel}] $row_height]
set strips_width [expr {$cell_area / 0.5 / $core_height}]

# The first placement filled the left strip to 69% and the right one to 61% at equal widths, so the left
# strip takes 53% of the width.
set left_strip [snap [expr {0.53 * $strips_width}] $site_width]
set right_strip [snap [expr {$strips_width - $left_strip}] $site_width]
set core_width [expr {3 * $macro_width + 4 * $keepout_x + $left_strip + $right_strip}]
set core_width [snap $core_width $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# The outer columns flank the core's edges. Each column is stacked from the top down, on the M4 track pitch
# so that the pins lie on tracks, and a shorter column leaves its spare height to the channel below it.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set column_top [expr {floor(($margin + $core_height - $keepout_y) / 0.048) * 0.048}]
set column_x [dict create \
  west $core_left \
  middle [expr {$core_left + $macro_width + 2 * $keepout_x + $left_strip}] \
  east [expr {$core_right - $macro_width}]]
dict for {column members} $column_macros {
  set y $column_top
  foreach {inst orientation} $members {
    set y [expr {$y - double([[$inst getMaster] getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] $y] \
      -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set column_bottom $column $y
    set y [expr {$y - $macro_gap}]
  }
}

# keep-outs: each column with its halo is blocked for placement from its lowest macro up to the core's top
set core_top_dbu [expr {round(($margin + $core_height) * $dbu)}]
dict for {column x} $column_x {
  set x1 [expr {round(max($core_left, $x - $keepout_x) * $dbu)}]
  set x2 [expr {round(min($core_right, $x + $macro_width + $keepout_x) * $dbu)}]
  set y1 [expr {round(([dict get $column_bottom $column] - $keepout_y) * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $core_top_dbu
}

# taps and end caps; rows are cut around the macros and their keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# pins
# Requests over the west half and responses over the right strip on the north edge, in the order of the
# top's die pins. Everything else on the south edge, with clk in the middle.
source $::env(FLOW_DIR)/pin_order.tcl
proc place_edge_pins {names x_start pitch y} {
  set x $x_start
  foreach name $names {
    if {$name ne ""} {
      place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    }
    set x [expr {$x + $pitch}]
  }
}
set north_pitch 0.192
set south_pitch 0.144
set request [request_pins]
set response [response_pins]
set request_x [expr {($die_width / 2 - [llength $request] * $north_pitch) / 2}]
set right_strip_middle [expr {[dict get $column_x middle] + $macro_width + $keepout_x + $right_strip / 2}]
set response_x [expr {$right_strip_middle - [llength $response] * $north_pitch / 2}]
place_edge_pins $request $request_x $north_pitch $die_height
place_edge_pins $response $response_x $north_pitch $die_height
set update [update_pins]
set readback [readback_pins]
set clock_x [expr {$die_width / 2}]
place_edge_pins $update [expr {$clock_x - ([llength $update] + 1) * $south_pitch}] $south_pitch 0
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_edge_pins $readback [expr {$clock_x + 2 * $south_pitch}] $south_pitch 0

# power grid
# M1 and M2 rails, M5 and M6 straps across macros and strips; the M6 straps are the partition's supply pins.
# The SRAMs' M4 supply bars join the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $keepout_x $keepout_y $keepout_x $keepout_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

set_routing_layers -signal M2-M6 -clock M4-M6

write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
report_design_area
