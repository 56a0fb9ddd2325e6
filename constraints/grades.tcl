# Speed grades: the core clock's period and the port budgets outside each level (ps). The budgets are derived
# for each grade in the specification's budget table. axi_clk is clk divided by two at every grade.
# The low-power revision (lp) runs at 1.0 GHz with the nominal budgets, except the partition's update-bus and
# read-back budgets, which follow the top's measured share of them (specification, Low-power revision).
set speed_grades {
  nominal {
    clk_period 1000
    cluster 450
    axi 1000
    partition_cluster 550
    partition_update_in 200
    partition_readback_out 250
    partition_scan 700
  }
  fast {
    clk_period 909
    cluster 450
    axi 1000
    partition_cluster 550
    partition_update_in 200
    partition_readback_out 250
    partition_scan 700
  }
  lp {
    clk_period 1000
    cluster 450
    axi 1000
    partition_cluster 550
    partition_update_in 420
    partition_readback_out 640
    partition_scan 700
  }
}
