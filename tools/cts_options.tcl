# Clock tree options of the router

# Bound the skew, because the router's tree builder otherwise spends skew
# on timing. The bound itself is a flow setting (clock_max_skew).
set clock_tree_tool_options [list -max_skew $clock_max_skew]
