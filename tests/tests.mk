# Own checks on the netlist and database that the flow builds, included by the top Makefile
# TESTS_NETLIST and TESTS_ODB select the design under test (the final one at sign-off).
# TESTS_FAULT=1 runs each check on a damaged copy instead, and the check must then fail:
#   scan-sim     one chain loses a flop and two chains swap exits
#   xreset-sim   one flop loads its own output, so no reset reaches it: RESET_FAULT_FLOP, by
#                default the flop behind irq
#   iso-sim      one clamp passes its input: ISO_FAULT_CLAMP, by default that of phy_tx_data[5]
#   slvt-share   half of the RVT and LVT cells become SLVT, in memory only
#   util-check   every second standard cell is removed, in memory only

LEX_BUILD ?= build/lex_engine
LEX_OPENROAD ?= openroad
TESTS_NETLIST ?= $(LEX_BUILD)/place.v
TESTS_ODB ?= $(LEX_BUILD)/place.odb
TESTS_STITCH_LOG ?= $(LEX_BUILD)/place.log
TESTS_BUILD ?= build/scripts
TESTS_FAULT ?=
TESTS_THREADS ?= 4
ISO_FAULT_CLAMP ?= u_iso.u_clamp_tx.g_bit[5].u_and
RESET_FAULT_FLOP ?=

# From the requirements: SLVT at most 32% of cells, utilization 53% at RTL freeze. The
# utilization check allows one point under the target and, since the clock tree and repair add
# cells after placement, the flow's growth allowance over it (setup.tcl, utilization_growth).
SLVT_LIMIT := 32
UTIL_TARGET := 53
UTIL_GROWTH := 7

tests_kit = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
tests_cells = $(TESTS_BUILD)/cells/asap7_cells.v
tests_models = $(tests_cells) $(sort $(wildcard rtl/sram_models/*.v))
tests_tag = $(if $(TESTS_FAULT),_fault)
tests_python = PYTHONDONTWRITEBYTECODE=1 python3
tests_compile = rm -f $(1); iverilog -g2012 -o $(1) $(2) 2>&1 | { grep -v "sorry: ifnone" || true; }

scan_dir = $(TESTS_BUILD)/scan
scan_netlist = $(if $(TESTS_FAULT),$(scan_dir)/broken_chains.v,$(TESTS_NETLIST))
reset_dir = $(TESTS_BUILD)/reset
reset_netlist = $(if $(TESTS_FAULT),$(reset_dir)/lost_reset.v,$(TESTS_NETLIST))
iso_dir = $(TESTS_BUILD)/isolation
iso_netlist = $(if $(TESTS_FAULT),$(iso_dir)/open_clamp.v,$(TESTS_NETLIST))

.PHONY: scan-sim xreset-sim iso-sim slvt-share util-check tests-netlist tests-odb

# The kit has RVT models only. LVT and SLVT cells have the same function, so every model is
# copied under their suffixes too; the UDPs are guarded against a second definition.
$(tests_cells): $(wildcard $(tests_kit)/*.v)
	@test -d "$(tests_kit)" || { echo "tests: no cell models in '$(tests_kit)', is FLOW_HOME set?"; exit 1; }
	@mkdir -p $(dir $@)
	for suffix in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(tests_kit)/asap7sc7p5t_*.v $(tests_kit)/empty.v; \
	done > $@

tests-netlist:
	@test -f $(TESTS_NETLIST) || { echo "tests: no netlist $(TESTS_NETLIST), run make place first"; exit 1; }

tests-odb:
	@test -f $(TESTS_ODB) || { echo "tests: no database $(TESTS_ODB), run make place first"; exit 1; }

# Scan shift through every chain
scan-sim: $(tests_cells) tests-netlist
	@mkdir -p $(scan_dir)
	$(if $(TESTS_FAULT),$(tests_python) tests/scan/break_chains.py $(TESTS_NETLIST) --models $(tests_models) --out $(scan_netlist))
	$(tests_python) tests/scan/scan_chains.py $(scan_netlist) --models $(tests_models) \
	  --report $(TESTS_STITCH_LOG) --out $(scan_dir)/chains.svh
	$(call tests_compile,$(scan_dir)/scan$(tests_tag).vvp,-I $(scan_dir) tests/scan/scan_shift_tb.sv $(tests_models) $(scan_netlist))
	vvp -n $(scan_dir)/scan$(tests_tag).vvp | tee $(scan_dir)/scan$(tests_tag).log
	@grep -q "^SCAN SHIFT PASS" $(scan_dir)/scan$(tests_tag).log

# Control outputs after both resets from an unknown start, and after each reset alone
xreset-sim: $(tests_cells) tests-netlist
	@mkdir -p $(reset_dir)
	$(if $(TESTS_FAULT),$(tests_python) tests/xprop/lose_reset.py $(TESTS_NETLIST) --models $(tests_models) \
	  $(if $(RESET_FAULT_FLOP),--flop '$(RESET_FAULT_FLOP)') --out $(reset_netlist))
	$(call tests_compile,$(reset_dir)/reset$(tests_tag).vvp,tests/xprop/reset_tb.sv $(tests_models) $(reset_netlist))
	vvp -n $(reset_dir)/reset$(tests_tag).vvp | tee $(reset_dir)/reset$(tests_tag).log
	@grep -q "^RESET X PASS" $(reset_dir)/reset$(tests_tag).log

# VDD_SW unknown through power-off and power-on. The force list is generated on every run
# from the netlist and from the fence as the database places it.
iso-sim: $(tests_cells) tests-netlist tests-odb
	@mkdir -p $(iso_dir)
	$(if $(TESTS_FAULT),$(tests_python) tests/xprop/open_clamp.py $(TESTS_NETLIST) --clamp '$(ISO_FAULT_CLAMP)' --out $(iso_netlist))
	FENCE_ODB=$(TESTS_ODB) FENCE_LIST=$(iso_dir)/fence_cells.txt \
	  $(LEX_OPENROAD) -no_init -exit -threads $(TESTS_THREADS) tests/xprop/fence_cells.tcl > $(iso_dir)/fence_cells.log 2>&1 \
	  || { tail -5 $(iso_dir)/fence_cells.log; exit 1; }
	$(tests_python) tests/xprop/domain_lists.py $(iso_netlist) --models $(tests_models) \
	  --fence $(iso_dir)/fence_cells.txt --out $(iso_dir)/domain.svh
	$(call tests_compile,$(iso_dir)/isolation$(tests_tag).vvp,-I $(iso_dir) tests/xprop/isolation_tb.sv $(tests_models) $(iso_netlist))
	vvp -n $(iso_dir)/isolation$(tests_tag).vvp | tee $(iso_dir)/isolation$(tests_tag).log
	@grep -q "^ISOLATION X PASS" $(iso_dir)/isolation$(tests_tag).log

# SLVT share of the standard cells
slvt-share: tests-odb
	@mkdir -p $(TESTS_BUILD)/slvt
	SLVT_ODB=$(TESTS_ODB) SLVT_LIMIT=$(SLVT_LIMIT) SLVT_FAULT=$(TESTS_FAULT) \
	  $(LEX_OPENROAD) -no_init -exit -threads $(TESTS_THREADS) tests/slvt/slvt_share.tcl > $(TESTS_BUILD)/slvt/slvt_share$(tests_tag).log 2>&1 || true
	@grep -v "^OpenROAD\|^Features\|license\|^\[INFO ORD" $(TESTS_BUILD)/slvt/slvt_share$(tests_tag).log
	@grep -q "^SLVT SHARE PASS" $(TESTS_BUILD)/slvt/slvt_share$(tests_tag).log

# Utilization of the core from cells, taps and macros
util-check: tests-odb
	@mkdir -p $(TESTS_BUILD)/util
	UTIL_ODB=$(TESTS_ODB) UTIL_TARGET=$(UTIL_TARGET) UTIL_GROWTH=$(UTIL_GROWTH) UTIL_FAULT=$(TESTS_FAULT) \
	  $(LEX_OPENROAD) -no_init -exit -threads $(TESTS_THREADS) tests/util/utilization.tcl > $(TESTS_BUILD)/util/utilization$(tests_tag).log 2>&1 || true
	@grep "^utilization\|^UTILIZATION\|^Error" $(TESTS_BUILD)/util/utilization$(tests_tag).log || true
	@grep -q "^UTILIZATION PASS" $(TESTS_BUILD)/util/utilization$(tests_tag).log
