# ---------------------------------------------------------------
# clock_tree.tcl  laypnr options of the clock tree step
# ---------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
lappend clock_tree_options -max_skew $clock_max_skew
