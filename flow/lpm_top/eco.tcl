# lpm_top ECO: M1 to M7
set signal_layers M2-M7
set setup_margin 0
# The sign-off extraction reads the AXI ports' hold paths at FF about 2 ps worse than the flow's own, and
# those paths end 27 ps behind the mean on the write-data clock gate, so the round keeps 5 ps in hand.
set hold_margin 5
# The reset synchronizers' test bypasses are timed for hold with test_mode at 1 as well.
set test_mode_hold 1
source $::env(FLOW_DIR)/eco.tcl
