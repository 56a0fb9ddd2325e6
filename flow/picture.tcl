# layout picture of a saved stage, from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/lpm_pipe.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the grid's straps, without the rails
set commands [list "gui::fit" "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false"]

# spares (PICTURE_CELLS, a pattern) and the nets of a change (PICTURE_NETS, a file of names) stand out, over
# the cells alone where the signal routes would hide them
if {[info exists ::env(PICTURE_CELLS)]} {
  lappend commands "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Shape Types/Routing/*} visible false" "select -type Inst -name $::env(PICTURE_CELLS) -highlight 0"
}
if {[info exists ::env(PICTURE_NETS)]} {
  set names [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $names]] \n] {
    lappend commands "select -type Net -name [list [string trim $name]] -highlight 1"
  }
  close $names
}
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
lappend commands "save_image -resolution $::env(PICTURE_RESOLUTION) $area $::env(PICTURE_PNG)"
gui::show [join $commands "; "] false
