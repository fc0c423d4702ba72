# Clock tree options of the placer

# Bound the tree's skew, since the builder otherwise spends skew on timing
lappend tree_options -max_skew $clock_skew_limit
