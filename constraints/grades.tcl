# Speed grades: the core clock's period and the port budgets outside each level (ps). The budgets are derived
# for each grade in the specification's budget table. axi_clk is clk divided by two at every grade.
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
}
