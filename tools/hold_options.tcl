# Hold repair options of the router

# Pad only the ends that miss the hold margin. By default the repair also
# keeps slack in hand at ends that already meet it: at the top, with a 3 ps
# margin on global routes, that took 1,875 buffers for 42 failing ends and
# 10.4% of the cell area in hold buffers.
set hold_repair_tool_options [list -hold_missed_only]
