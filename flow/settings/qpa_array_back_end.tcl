# Element array back end

# Clock tree
set clock_max_skew 40
set clock_sink_cluster_size 32
set clock_sink_cluster_diameter 20

# Early branches
# The SRAMs lead the registers by at most 60 ps at the fast corner and 60 ps
# at the slow one. The slow bound comes from the SRAM view's fixed 218 ps
# clock-to-output, which leaves the read data registers short of hold once
# the lead passes about 150 ps there.
set sram_clock_pin clk
set sram_clock_driver BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_clock_lead 60
set sram_clock_slow_lead 60
set sram_clock_gate {}
set sram_gate_clock_pin CLK
set early_branch_buffer BUFx4_ASAP7_75t_SL
set half_stage 6
set divider_pattern {*cfg_divided*}
set bypass_mux_pattern {*u_cfg_clock_mux.u_mux}
set bypass_clock_pin A1
set divided_clock_pin B1
set bypass_clock_lead 20

# Repair after the tree
set post_tree_setup_margin 5
# The ends that need hold padding are the input ports' registers and short
# scan links (runs/11-hold-diagnosis.rst), so the margin is the tile's.
set hold_margin 5

# Global routing
set layer_adjustment 0.2
set routed_setup_margin 5

# Detailed routing
set post_route_hold 1
