# 1.1 GHz speed grade
# Repair may resize the scan flip-flops and take them in LVT and SLVT. Scan insertion gives every flip-flop
# the drive and threshold voltage that synthesis chose, RVT at 1x nearly everywhere, and at 909 ps the scan
# ports' paths in functional mode begin and end at those flip-flops.
unset_dont_use {SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}

# The clock gates are LVT. Their enables come from the reset port, whose budget counts from the registers'
# mean clock arrival, while a gate's clock pin sits some 130 ps higher in the tree; an RVT gate's setup then
# missed by 5 ps at SS.
set grade_clock_gate_vt L

# Repair on global routes keeps the tree stage's 20 ps of setup margin. With 10 ps its last step sized the
# base top's update-engine cone down to that margin, which cost 43 ps at sign-off.
set grade_route_setup_margin 20

# The routed round mends hold to 8 ps, since sign-off's extraction left a scan input's hold at FF 1.5 ps
# below the flow's own figure of 5 ps.
set grade_eco_hold_margin 8
