# Power intent of lex_engine: VDD always on, VDD_SW switched on the board
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# Power domains
# PD_SW is the engine (u_core) in its fence: its cells, its five SRAMs, the clock tree below
# its clock gate and the buffers that the flow placed in the fence. Synthesis flattens the
# design, so the engine is no instance of the netlist. Its elements are the netlist's cells
# whose power pin is on VDD_SW, by name, which make handoff writes from the final database
# into the delivered copies of this file, after the command below: one for each delivered
# netlist, naming only that netlist's instances. Every other cell is in
# PD_AON: the registers, the memory port with the script and log SRAMs, the power sequencer,
# the clamps and the clock gate of the engine (u_core_icg). The gate stays on VDD so that it
# can hold the engine's clock low while VDD_SW is off.
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -supply {primary SS_SW}

# Power switch
# None in the block. The switch is on the board, driving the VDD_SW bumps, and pwr_good
# reports its state to the power sequencer.

# Isolation
# Every output of PD_SW already passes a plain AND2 clamp instantiated in the RTL of the
# parent: u_iso/u_clamp_tx for phy_tx_data and phy_tx_sof in the south strip, and
# u_iso/u_clamp_ao for the rest along the west edge of the always-on column. This strategy
# describes those cells, and implementation must not insert any more. The clamps force 0
# while clamp_open is low.
set_isolation ISO_SW_OUT -domain PD_SW -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal clamp_open -isolation_sense low -location parent

# Inputs of PD_SW are driven from PD_AON and need no isolation
set_isolation ISO_SW_IN -domain PD_SW -applies_to inputs -no_isolation

# Level shifting
# Both supplies have the same voltage
set_level_shifter LS_SW -domain PD_SW -applies_to both -no_shift

# Retention
# None. The engine keeps no state across power-off and always starts with link training.

# Power states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst PST_LEX -supplies {VDD VDD_SW VSS}
add_pst_state ON -pst PST_LEX -state {ON ON GND}
add_pst_state OFF -pst PST_LEX -state {ON OFF GND}
