# low-power revision of the final revision, at 1.0 GHz in the final revision's floorplan

# Both settings are the partition's, whose RESULTS folder is named for it. The top keeps the final revision's
# RVT clock gates, and its abstract states no symmetry: mirrored, it would put the cluster ports on the south
# edge, where requirement 4 wants them on the north.
if {[file tail $::env(RESULTS)] eq "lpm_pipe"} {
  # The clock gates are LVT. The eight SRAM gates take the macros' own chip enables, which had 108 ps of setup
  # at the macros in the final revision against a 50 ps macro setup, while an RVT gate needs some 85 ps and
  # sits up the tree by its own delay.
  set grade_clock_gate_vt L

  # The abstract states that a chip may place the partition mirrored about the x axis (MX), as the two-row
  # derivative's south row does.
  set grade_abstract_symmetry X
}
