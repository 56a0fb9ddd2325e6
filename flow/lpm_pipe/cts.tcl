# lpm_pipe clock tree: one clock from the south edge, SLVT buffers, routing up to M6
set signal_layers M2-M6
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set leaf_size 20
set leaf_diameter 30
set max_skew 20
set balanced_clocks {}
set setup_margin 20
# Hold is repaired to zero; a margin at or above zero would also pad every endpoint that meets it narrowly,
# which the routed database's own round judges on extracted wires instead.
set hold_margin -0.5
source $::env(FLOW_DIR)/cts.tcl
