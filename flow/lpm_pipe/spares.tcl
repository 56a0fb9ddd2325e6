# lpm_pipe spares: a cluster in every 20 um square that is half rows, and a dense one at the member select
# (final revision) or at the response registers, beside which the final revision places it (base)
set spare_mix {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set dense_mix {XOR2x1_ASAP7_75t_R 8 XNOR2x1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6
  AND2x2_ASAP7_75t_R 4 OR2x2_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 6 AOI21x1_ASAP7_75t_R 3 OAI21x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 4 SDFHx1_ASAP7_75t_R 4}
set spare_anchor {{u_group_result.s8_member* s7_hash*} {u_result_select.rsp_*}}
set spare_pitch 20.0
set spare_fill 0.5
set spare_tie_loads 12
set spare_clock clk
source $::env(FLOW_DIR)/spares.tcl
