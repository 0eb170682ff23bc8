# Sign-off configuration of lex_engine; the specification's limits are in the included file
include = "signoff/lex_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lex_engine/synth.v"
odb = "build/lex_engine/final.odb"
gds = "build/lex_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "domain_off"
sdc = ["constraints/domain_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros: the kit's views, our behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]

# Power from the workload's fault window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Scan is stitched into the netlist after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers sit at word addresses, and the completer answers every transfer in the cycle after psel rises, which APB makes the access phase, so penable adds nothing"

# Crossings: outside pins
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good", "iso_req"]
to = ["u_pwr.u_pwr_good_sync.sync_first_reg", "u_pwr.u_iso_req_sync.sync_first_reg"]
reason = "power control pins, asynchronous to both clocks"

[[crossing]]
scheme = "other"
from = ["pwr_good"]
to = ["u_pwr.clamp_forced_reg"]
reason = "a supply loss sets the forced clamp flop asynchronously so that the clamps close at once; the flop's output is then synchronized wherever it is used as data"

[[crossing]]
scheme = "other"
modes = ["func", "domain_off"]
from = ["link_rst_n"]
to = ["u_pwr.closed_ordered_reg", "u_pwr.sw_reset_flop_reg", "u_pwr.link_down_reg", "u_pwr.link_reset_reg"]
reason = "the link reset pin sets the ordered clamp, VDD_SW reset and link state flops asynchronously, so they hold with no link clock; their release waits for the synchronized reset, which holds their inputs at the set value for four more edges"

[[crossing]]
scheme = "reset"
modes = ["func", "domain_off"]
from = ["presetn", "link_rst_n"]
reason = "reset pins, asserted asynchronously and released through the reset synchronizers"

# Crossings: the counter snapshot, ahead of the level signals that share its source
[[crossing]]
scheme = "qualified"
from = ["u_core.counters*", "u_pwr.closed_ordered_reg"]
to = ["u_csr.count*"]
reason = "the counter snapshot is held while the snapshot acknowledge is high and taken after the synchronized acknowledge; the clamps on it change only with the engine idle"

# Crossings: level signals and handshake requests between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.run_reg", "u_csr.snap_req_reg", "u_csr.win_req_reg", "u_csr.log_clear_req_reg", "u_csr.log_event_ack_reg", "u_pwr.u_want_sync.d_reg", "u_aomem.win_ack_reg", "u_aomem.log_event_reg", "u_aomem.log_clear_ack_reg", "u_pwr.link_activity_reg", "u_pwr.link_down_reg", "u_pwr.link_reset_reg", "u_pwr.closed_ordered_reg", "u_core.snap_ack_reg", "u_core.link_up_reg", "u_core.done_reg"]
gated_by = ["u_pwr.closed_ordered_reg", "u_pwr.clamp_forced_reg"]
reason = "run level, four-phase request and acknowledge of the windows, the counter snapshot and the log clear, log event flag, power state levels; the engine's outputs pass the clamps, whose enable changes only while they are idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pwr.clamp_forced_reg"]
to = ["u_pwr.u_forced_link_sync.sync_first_reg", "u_core.reset_stage_reg"]
reason = "the forced clamp flop into clk_link: its own synchronizer, and the VDD_SW reset, which the engine passes through two flops before use"

# Crossings: data held stable while a synchronized request or acknowledge qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_csr.cfg*", "u_csr.ctrl_role_reg", "u_csr.replay_timeout*", "u_csr.fault_drop_reg"]
to = ["u_core.cfg*"]
reason = "configuration is frozen while CTRL.run is 1 and copied into clk_link registers when the synchronized run rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.win_target*", "u_csr.win_word*", "u_csr.win_wdata*", "u_csr.win_write_reg", "u_csr.win_half_reg"]
reason = "window address, data and direction are held while the window request is high and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_aomem.win_rdata*"]
to = ["u_csr.prdata*"]
reason = "window read data is held while the acknowledge is high and taken after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_csr.ctrl_bank_reg"]
to = ["u_aomem.fetch_bank_reg"]
reason = "the active bank is configuration, frozen while CTRL.run is 1, and the engine fetches only while it runs"

[[crossing]]
scheme = "other"
from = ["u_pwr.clamp_forced_reg"]
reason = "a forced closure clamps the engine's outputs asynchronously, by design: a frame on the PHY pins can be cut on a supply loss, and error records and fetches caught by it are held and committed only after the synchronized forced signal shows no overlap"
