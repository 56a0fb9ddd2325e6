# the top's routed database as it stands, timed with a changed partition's views; nothing in it changes, and
# its SPEF is the start's
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(START_SPEF)

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

report_timing_by_corner 6_final
report_clock_arrivals 6_final
report_macro_clocks 6_final
foreach scene [sta::scenes] {
  puts [format "eco: top %s setup %.1f ps, hold %.1f ps" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
