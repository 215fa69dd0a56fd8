# Tree options of laypnr's own. Its tree builder spends skew on timing unless
# -max_skew bounds it, and the port registers must stay within 30 ps of the
# mean arrival.
lappend clock_tree_options -max_skew $clock_max_skew
