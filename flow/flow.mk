# lex_engine implementation flow, included by the top Makefile
# Every stage keeps a key, a hash of its input files and settings, in its
# build folder, and runs again only when that hash changes, so that a new
# date on an unchanged file costs nothing. LEX_BUILD moves the build folder,
# which lets runs go side by side.

LEX_BUILD ?= build/lex_engine
LEX_OPENROAD ?= openroad
LEX_YOSYS ?= yosys
LEX_ECO ?= 1

lex_dir := flow/lex_engine
lex_lib := flow/lib/platform.tcl flow/lib/wire_rc.tcl flow/lib/db.tcl flow/lib/supply.tcl flow/lib/reports.tcl flow/lib/checks.tcl
lex_settings := $(lex_dir)/setup.tcl flow/lib/platform.tcl
lex_rtl := $(if $(LEX_RTL),$(LEX_RTL),rtl/lex_pkg.sv $(filter-out rtl/lex_pkg.sv,$(sort $(wildcard rtl/*.sv))))
lex_sdc := $(sort $(wildcard constraints/*.sdc)) constraints/scan_chains.tcl
lex_env := QT_QPA_PLATFORM=offscreen LEX_BUILD=$(LEX_BUILD) LEX_ECO=$(LEX_ECO) $(if $(LEX_RTL),LEX_RTL="$(LEX_RTL)")

# $(call lex_stage,NAME,INPUTS,OUTPUT,COMMAND): runs COMMAND unless OUTPUT
# exists and the key of INPUTS (contents, not dates) is the one stored
lex_stage = @mkdir -p $(LEX_BUILD); \
  key=$$( (cat $(2); echo '$(LEX_RTL)') | sha256sum | cut -d' ' -f1); \
  if [ -f $(3) ] && [ "$$key" = "$$(cat $(LEX_BUILD)/$(1).key 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged, $(3) kept"; \
  else \
    rm -f $(LEX_BUILD)/$(1).key; \
    echo "$(1): running, log in $(LEX_BUILD)/$(1).log"; \
    start=$$(date +%s); \
    ( $(4) ) > $(LEX_BUILD)/$(1).log 2>&1 || { grep -v STA-1212 $(LEX_BUILD)/$(1).log | tail -40; echo "$(1): FAILED"; exit 1; }; \
    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
    echo "runtime_s $$(( $$(date +%s) - start ))" >> $(LEX_BUILD)/$(1).log; \
    echo $$key > $(LEX_BUILD)/$(1).key; \
  fi

.PHONY: synth floorplan place flow-check ir-activity ir-estimate lane-map bump-map cts grt route eco eco-wires final clock-report rc-correlation

synth:
	$(call lex_stage,synth,$(lex_rtl) $(lex_dir)/synth.tcl $(lex_settings),$(LEX_BUILD)/synth.v,\
	  TMPDIR=/tmp $(lex_env) $(LEX_YOSYS) -c $(lex_dir)/synth.tcl)

floorplan: synth
	$(call lex_stage,floorplan,$(LEX_BUILD)/synth.v $(LEX_BUILD)/scan_exclude.txt $(lex_lib) $(lex_settings) \
	  $(lex_dir)/floorplan.tcl $(lex_dir)/scan_swap.tcl $(lex_dir)/pdn.tcl $(lex_dir)/lane_map.csv,\
	  $(LEX_BUILD)/floorplan.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/floorplan.tcl)

place: floorplan
	$(call lex_stage,place,$(LEX_BUILD)/floorplan.odb $(lex_lib) $(lex_settings) $(lex_sdc) \
	  $(lex_dir)/place.tcl $(lex_dir)/scan_stitch.tcl $(lex_dir)/scan_trace.tcl,\
	  $(LEX_BUILD)/place.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/place.tcl)

# Clock tree and repair, routing, then fill and the GDS
lex_layout_lib := $(lex_lib) flow/lib/tree.tcl $(lex_dir)/setup_layout.tcl
lex_extract := flow/lib/extract.tcl

cts: place
	$(call lex_stage,cts,$(LEX_BUILD)/place.odb $(lex_layout_lib) $(lex_settings) $(lex_sdc) $(lex_dir)/clock.tcl,\
	  $(LEX_BUILD)/cts.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/clock.tcl)

# Detailed routing starts only from a global route without overflow and
# with timing near its goal, which global_route.tcl checks
grt: cts
	$(call lex_stage,grt,$(LEX_BUILD)/cts.odb $(lex_layout_lib) $(lex_settings) $(lex_sdc) $(lex_dir)/global_route.tcl,\
	  $(LEX_BUILD)/grt.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/global_route.tcl)

route: grt
	$(call lex_stage,route,$(LEX_BUILD)/grt.odb $(lex_layout_lib) $(lex_settings) $(lex_dir)/detail_route.tcl,\
	  $(LEX_BUILD)/route.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/detail_route.tcl)

# An ECO round on the routed database: repair on the extracted wires, then
# routing of the changed nets only. The extraction has a session of its own,
# since it rewrites the wires that the round must keep. A routed database
# that is clean on its extracted wires goes on unchanged.
eco: route
	$(call lex_stage,eco,$(LEX_BUILD)/route.odb $(lex_layout_lib) $(lex_extract) flow/lib/wires.tcl $(lex_settings) $(lex_sdc) \
	  $(lex_dir)/route_spef.tcl $(lex_dir)/eco.tcl,\
	  $(LEX_BUILD)/eco.odb,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/route_spef.tcl && \
	  $(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/eco.tcl)

# Wires of the nets that the ECO round left alone must be exactly as routed.
# The round counts the changed ones, and a missing count fails.
eco-wires:
	@report=$(LEX_BUILD)/reports/eco_wires.rpt; \
	  count=$$(awk '$$1 == "untouched_nets_changed" { print $$2 }' $$report) || exit 1; \
	  grep -v '^changed ' $$report; \
	  if [ -z "$$count" ]; then echo "eco-wires: no count in $$report"; exit 1; fi; \
	  if [ "$$count" != "0" ]; then echo "eco-wires: $$count untouched nets changed, listed in $$report"; exit 1; fi

# The final views come from the ECO round; LEX_ECO=0 takes the routed database
lex_final_from := $(if $(filter 0,$(LEX_ECO)),route,eco)
final: $(lex_final_from)
	$(call lex_stage,final,$(LEX_BUILD)/$(lex_final_from).odb $(lex_layout_lib) $(lex_extract) $(lex_settings) $(lex_sdc) $(lex_dir)/final.tcl $(lex_dir)/stream.sh,\
	  $(LEX_BUILD)/final.gds,$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/final.tcl && $(lex_env) $(lex_dir)/stream.sh)

# Skew, insertion delay and clock-pin slew by domain and branch, on the
# database of LEX_CLOCK_STAGE (final by default); it stops on a failed limit
clock-report:
	@status=0; $(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/clock_report.tcl > $(LEX_BUILD)/clock_report.log 2>&1 || status=$$?; \
	  cat $(LEX_BUILD)/reports/$${LEX_CLOCK_STAGE:-final}_clocks.rpt 2>/dev/null || true; \
	  grep -E -- "-0010\]|^Error" $(LEX_BUILD)/clock_report.log || true; exit $$status

# Global-route estimate against the extraction, on the routed database as
# it stands; it fails where the estimate misses the bounds in the script
LEX_RC_OUT ?= $(LEX_BUILD)/rc_correlation
rc-correlation:
	@mkdir -p $(LEX_RC_OUT); status=0; \
	  $(lex_env) LEX_RC_OUT=$(LEX_RC_OUT) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/rc_correlation.tcl \
	  > $(LEX_RC_OUT)/session.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E "^Error|ERROR" $(LEX_RC_OUT)/session.log; exit 1; fi
	python3 $(lex_dir)/rc_correlation.py $(LEX_RC_OUT)

# Static IR at placement with the workload's activity, from a SAIF of the
# bench's power window on the RTL; LEX_IR_ODB names another database
lex_bench := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard rtl/sram_models/*.v)) $(sort $(wildcard tests/cases/*)) design.json

ir-activity:
	$(call lex_stage,ir_activity,$(lex_rtl) $(lex_bench) $(lex_dir)/ir_activity.sh $(lex_dir)/ir_activity.sv $(lex_dir)/ir_activity.py,\
	  $(LEX_BUILD)/ir_activity.txt,$(lex_env) $(lex_dir)/ir_activity.sh)

ir-estimate: $(if $(LEX_IR_ODB),,place) ir-activity
	$(call lex_stage,ir_estimate,$(if $(LEX_IR_ODB),$(LEX_IR_ODB),$(LEX_BUILD)/place.odb) $(LEX_BUILD)/ir_activity.txt \
	  $(lex_lib) $(lex_settings) $(lex_sdc) $(lex_dir)/ir_estimate.tcl $(lex_dir)/bumps.csv signoff/lex_engine.limits.toml,\
	  $(LEX_BUILD)/reports/ir_estimate.rpt,$(lex_env) $(if $(LEX_IR_ODB),LEX_IR_ODB=$(LEX_IR_ODB)) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/ir_estimate.tcl)
	@cat $(LEX_BUILD)/reports/ir_estimate.rpt

# The check runs every time: it is cheap and it judges the database as it is
flow-check: place
	@status=0; $(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/check_floorplan.tcl > $(LEX_BUILD)/flow_check.log 2>&1 || status=$$?; \
	  grep -E "^(check|flow check|  )" $(LEX_BUILD)/flow_check.log || true; \
	  if [ $$status -ne 0 ]; then grep -E "^Error" $(LEX_BUILD)/flow_check.log || true; exit 1; fi

# Generated tables: the south pin order from the lane rule, the bumps from the floorplan
lane-map:
	tclsh $(lex_dir)/lane_map.tcl

bump-map: floorplan
	$(lex_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/bump_map.tcl > $(LEX_BUILD)/bump_map.log 2>&1 || { tail -20 $(LEX_BUILD)/bump_map.log; exit 1; }
