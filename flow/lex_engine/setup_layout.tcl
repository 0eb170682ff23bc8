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
# Clusters of 20 um, and a buffer at least every 60 um of tree wire: with
# clusters of 30 and no repeaters the engine's branch spread 61.5 ps at SS
# at the tree stage on run 09's netlist with the synthesis buffers removed,
# where one level-5 buffer fed seven leaves over 50 x 95 um; with both it
# spread 35.0 ps (run 13)
set clock_cluster_diameter 20
set clock_buffer_distance 60
# A leaf whose sinks spread further than this is halved after the tree
set clock_leaf_span 40
# The engine's clock gate
set core_gate_master ICGx4_ASAP7_75t_R
# Clock buffers whose loads see more than this at the slow corner's
# placement estimate take the next size; the limit is 60 ps at typical on
# routed wires, and routing added about a quarter to the estimate (run 08)
set clock_slew_scene slow
set clock_slew_estimate_ps 55
set clock_buffer_sizes {BUFx4 BUFx8 BUFx12f BUFx16f}
set macro_clock_pins {clk rclk wclk}

# Clamp enable tree
set clamp_buffer BUFx4_ASAP7_75t_R
set clamp_group_size 24

# Repair
# The SRAM inputs get more hold margin than the flops: the macros have a
# typical view only and their pins sit at the end of long channels.
set hold_margin_ps 10
set sram_hold_margin_ps 25
# On the refitted wire RC, the global-route estimate of run 09 was up to
# 26 ps optimistic on its worst 50 endpoints and 33% low on its worst slew
# (run 10), from bus and broadcast wires that extract above any layer figure
set setup_margin_ps 30
set slew_margin_pct 35

# Routing
set route_adjustment 0.25
set fill_prefix FILLER

# ECO round on the routed database: repair margins on extracted wires
set eco_slew_margin 20
set eco_setup_margin_ps 10
