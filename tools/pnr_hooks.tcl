# Options of the layout tool's own, read by the stages from the clock tree on. Without this file the stages run
# on OpenROAD's plain commands.

# Without a bound the tree builder spends skew on timing, and it picks inverters unless told not to.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters]
