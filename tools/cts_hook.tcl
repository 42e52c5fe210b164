# The tree builder may spend skew on data paths, and repair may reshape the
# tree afterwards. A bound on skew keeps the balance between the core and
# divided trees that the clock report judges.
lappend cts_options -max_skew $cts_max_skew
