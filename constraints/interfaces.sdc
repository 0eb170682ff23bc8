# Ports of lex_engine by interface, and the crossings between the clocks
# Sourced by each mode file after its clocks and case analysis.

set phy_inputs [get_ports {phy_rx_data[*] phy_rx_sof}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_sof}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq iso_ack}]
set async_inputs [get_ports {link_rst_n presetn pwr_good iso_req}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_load 5 [concat $phy_inputs $phy_outputs]

source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival clk_link]
set apb_clock [at_mean_arrival pclk]

# PHY: the PHY abuts, 350 ps each way
set_input_delay {*}$link_clock -max 350 $phy_inputs
set_input_delay {*}$link_clock -min 0 $phy_inputs
set_output_delay {*}$link_clock -max 350 $phy_outputs
set_output_delay {*}$link_clock -min 0 $phy_outputs

# APB, interrupt and isolation acknowledge
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan data, on the clock of each chain
source [file join [file dirname [info script]] scan_chains.tcl]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set clock [expr {$chain in $scan_chains_pclk ? "pclk" : "clk_link"}]
  set budget [expr {$scan_shift ? 4000 : 0.4 * [get_property [get_clocks $clock] period]}]
  set reference [expr {$clock eq "pclk" ? $apb_clock : $link_clock}]
  set_input_delay {*}$reference -max $budget [get_ports scan_in\[$chain\]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$reference -max $budget [get_ports scan_out\[$chain\]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out\[$chain\]]
}

# Asynchronous inputs, each counted from the clock of its synchronizer
set_input_delay {*}$link_clock 0 [get_ports link_rst_n]
set_input_delay {*}$apb_clock 0 [get_ports {presetn pwr_good iso_req}]

# link_rst_n and presetn reset asynchronously and are released through reset
# synchronizers; pwr_good and iso_req pass synchronizers, and pwr_good also
# sets the forced clamp flop. Each path is bounded to one link period, so
# that a pin reaches every flop within a cycle.
set_max_delay -ignore_clock_latency $link_period -from $async_inputs
# These pins change at any time, so they have no hold check.
set_false_path -hold -from $async_inputs

# Crossings between clk_link and pclk
# The clocks are asynchronous. Each crossing ends in a synchronizer or in a
# request and acknowledge handshake whose data is held stable, so its delay
# is bounded to one link period, which keeps it short against the settling
# time of the synchronizer.
set_max_delay -ignore_clock_latency $link_period -from [get_clocks clk_link] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $link_period -from [get_clocks pclk] -to [get_clocks clk_link]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_link]
