# laypnr's tree builder spends skew on data paths unless a limit bounds it; the port registers must stay
# within 30 ps of the mean, so the tree keeps to the level's max_skew.
lappend tree_options -max_skew $max_skew
