# lex_engine settings from the clock tree on

set layout_threads 6

# Repair sees the slow and the fast corner; the macros have one view for both
set repair_corners {slow SS fast FF}

# Clock tree
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5,
# which has 19.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
# Clusters of 30 um: at 40 the engine's tree spread by 72 ps at SS (run 07)
set clock_cluster_diameter 30
# A leaf whose sinks spread further than this is halved after the tree
set clock_leaf_span 40
set macro_clock_pins {clk rclk wclk}

# Clamp enable tree
set clamp_buffer BUFx4_ASAP7_75t_R
set clamp_group_size 24

# Repair
# The SRAM inputs get more hold margin than the flops: the macros have a
# typical view only and their pins sit at the end of long channels.
set hold_margin_ps 10
set sram_hold_margin_ps 25
set setup_margin_ps 5

# Routing
set route_adjustment 0.25
set fill_prefix FILLER
