# Tree options of laypnr's own. Its tree builder spends skew on timing unless
# -max_skew bounds it, and the port registers must stay within 30 ps of the
# mean arrival. -no_timing has it balance the registers and SRAMs alone: with
# the data paths in view it clocked the SRAMs of banks 0 and 1 up to 14.7 ps
# early at the tree stage, and the routed ones up to 19.2 ps (run H4).
lappend clock_tree_options -max_skew $clock_max_skew -no_timing
