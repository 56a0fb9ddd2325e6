# lpm_top clock trees: clk from the middle of the south edge, axi_clk from the west edge, routing up to M7
set signal_layers M2-M7
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set leaf_size 20
set leaf_diameter 30
set max_skew 20
# axi_clk reaches its few registers far sooner than clk reaches the top's, which wait for the partitions'
# own insertion delay; the chip aligns the two at the pins, so axi_clk is delayed to match.
set balanced_clocks {axi_clk clk}
set delay_buffer BUFx4_ASAP7_75t_SL
# One such buffer at a partition's clock pin moved its registers by 20 to 23 ps at the slow corner.
set partition_step 20.0
set setup_margin 20
# Hold is repaired to zero; a margin at or above zero would also pad every endpoint that meets it narrowly,
# which the routed database's own round judges on extracted wires instead.
set hold_margin -0.5
source $::env(FLOW_DIR)/cts.tcl
