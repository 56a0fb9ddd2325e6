# scan: every flip-flop becomes a scan flip-flop, with its enable on scan_en; chains are stitched after placement
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(RESULTS)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx1 to 3 have SDFHx1 to 3 as twins with the same inverted output, so the function stays. The
# netlist has no asynchronous set or reset, since no scan flip-flop has one.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      error "[$inst getName]: no scan twin for $master"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
      }
      $test_enable connect $scan_enable
      incr gates
    }
  }
}
puts "scan: $gates clock gates moved onto scan_en"

global_connect
write_db $::env(RESULTS)/2_2_scan.odb
write_def $::env(RESULTS)/2_2_scan.def
