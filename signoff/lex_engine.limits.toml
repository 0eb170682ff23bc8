# Dojran-LEX engine: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the 48,000-cell estimate
cells = 96000

# 3% at 1.25 times the workload's power is 2.4% at the workload's power
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis (estimates)
[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_128x64 = 4.0
fakeram_256x64 = 3.0

# Link clock
[[timing.clock]]
name = ["clk_link"]
modes = ["func", "domain_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock in every mode, and both clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["func", "domain_off", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PHY data and frame markers (the PHY abuts)
[[timing.port]]
name = ["phy_tx_data*", "phy_tx_sof", "phy_rx_data*", "phy_rx_sof"]
modes = ["func", "domain_off", "scan_shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB, interrupt and isolation acknowledge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq", "iso_ack"]
modes = ["func", "domain_off", "scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan data while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan data in the functional modes, where the SDC times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "domain_off"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Drivers and loads of every other port: clocks, resets, power control, test controls
[[timing.port]]
name = ["*"]
modes = ["func", "domain_off", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput in the workload's fault-free window: one frame every two cycles each way
[[goal]]
figure = "bench_tx_rate_pct"
min = 99.9

[[goal]]
figure = "bench_rx_rate_pct"
min = 99.9

# Outline at RTL freeze: cells, taps and macros of the frozen netlist at 53% of the core, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 30900

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
