# lex_engine settings by stage

set design lex_engine
set project_dir [file normalize [file dirname [info script]]/../..]
set build_dir [expr {[info exists ::env(LEX_BUILD)] ? [file normalize $::env(LEX_BUILD)] : "$project_dir/build/lex_engine"}]

# Synthesis
# The package goes first. The SRAM models are for simulation only: the
# macros come in as black boxes from their Liberty. LEX_RTL names other
# sources for a side run.
if {[info exists ::env(LEX_RTL)]} {
  set rtl_files $::env(LEX_RTL)
} else {
  set rtl_files [list $project_dir/rtl/lex_pkg.sv]
  foreach file [lsort [glob $project_dir/rtl/*.sv]] {
    if {$file ni $rtl_files} { lappend rtl_files $file }
  }
}
set synth_vts {LVT RVT}
set synth_flop_vt LVT
set synth_period_ps 1000
set synth_corner SS

# Cell instances that synthesis must keep: the isolation clamps, the clock
# gates and every SRAM macro, even one whose read data goes unused
set kept_masters {AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R fakeram_256x128 fakeregfile_128x64 fakeram_256x64}

# Timing
# SLVT is loaded for repair only; its share is checked against 32%.
set timing_vts {LVT RVT SLVT}
set timing_corner SS
set timing_mode func
# Insertion delay of the future tree, for the ideal clocks until it is built:
# a BUFx12 tree on M5 gave about 260 to 300 ps at this size on this kit.
set clock_latency_estimate_ps 250

# Floorplan
set utilization 0.53
# Repair may add this much by placement before the check objects
set utilization_growth 0.07
set aspect_ratio 1.6
set core_margin 1.08
# Outline frozen at RTL freeze (commit 1451fb6), so that later netlist changes
# move neither the die nor the pins and bumps. floorplan.tcl keeps the
# derivation from the netlist and stops if the frozen core no longer holds
# the payload within these bounds.
set frozen_die {221.184 138.240}
set frozen_fence_width 168.102
set frozen_fill_bounds {0.52 0.60}
set strip_height 6.48
# The column's logic band holds about 1,500 um2 of always-on cells (the
# registers, their read multiplexer, the clamps and the memory port): 28 um
# puts them near 45% of the band, where global routing has room
set column_logic_min 28.0
# Height of the slabs in which placement spreads the column's cells
set column_slab 2.16
set domain_gap 2.16
set macro_halo 2.0
set channel_width 12.0
# Signals route on M2 to M7; M1 holds the cell pins
set min_layer M2
set max_layer M7
set pin_layer_south M5
set pin_layer_north M5

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set top_width 1.6
set m8_pitch 7.2
set m9_pitch 7.2
# Register files: extra M5 and M7 straps over them
set regfile_masters {fakeregfile_128x64}
set regfile_m5_width 0.312
set regfile_m5_pitch 2.7
set regfile_m7_pitch 3.6

# Placement
set place_density 0.62
# Timing-driven global placement is off: in a trial on this design it took
# 11.5 minutes against 7 for the stage and ended at -45 ps against -7, since
# its inner repair starts from the unbuffered clamp enable (fanout 719,
# -1.9 ns). repair_design and repair_timing after it reach the goal.
set place_timing_driven 0
set density_margin 0.08
# The fence cells that the pins and the always-on logic pull to its edge
# hold the overflow near 0.15, and the placer diverges if asked for less;
# detailed placement takes them the last few microns.
set place_overflow 0.17
set max_slvt_share 0.32
