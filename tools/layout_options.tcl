# Options of laypnr's own, by command, which the layout scripts add to the
# OpenROAD commands of the same name

# The skew is bounded, so the tree does not trade it for data slack: the hops
# to the next tile rely on the edge registers arriving with the rest.
dict set tool_options clock_tree_synthesis {-max_skew 50}

# Hold repair pads only the ends that miss the margin. By default it also pads
# every end that meets it narrowly, for coupling and variation, which took 458
# buffers at global routing where no end missed the 5 ps margin.
dict set tool_options {repair_timing -hold} {-hold_missed_only}
