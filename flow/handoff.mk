# Hand-off views of lex_engine from the final database, and their read-back,
# included by the top Makefile
# The views are built from $(LEX_BUILD)'s final database, parasitics and GDS
# (make final) into HANDOFF_OUT. The small text views that integration takes
# from the repository are kept in handoff/; make handoff-update copies the
# built ones there, and signoff's rebuilt check compares the two.

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
handoff_corners := SS TT FF
handoff_modes := func domain_off scan_shift
handoff_libs := $(foreach corner,$(handoff_corners),lex_engine_$(corner).lib lex_engine_$(corner)_early.lib)
handoff_text := lex_engine.lef $(handoff_libs) lex_engine_bumps.csv lex_engine_pins.csv
handoff_final := $(LEX_BUILD)/final.odb $(LEX_BUILD)/final.spef $(LEX_BUILD)/final.gds
handoff_tcl := flow/lib/platform.tcl flow/lib/db.tcl $(lex_dir)/setup.tcl
handoff_env = QT_QPA_PLATFORM=offscreen LEX_BUILD=$(LEX_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT)
handoff_openroad = $(LEX_OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit

# $(call handoff_run,COMMAND,LOG): runs COMMAND into LOG, and shows the log's end if it fails
handoff_run = @mkdir -p $(HANDOFF_OUT)/logs; \
  echo "handoff: $(notdir $(2:.log=))"; \
  ( $(1) ) > $(2) 2>&1 || { grep -v STA-1212 $(2) | tail -20; echo "handoff: FAILED, log in $(2)"; exit 1; }

.PHONY: handoff handoff-update handoff-check

# The final database comes from make final; the views never start that flow themselves
$(handoff_final):
	@echo "handoff: no $@, run make final first"; exit 1

# Netlists, UPF, abstract, pin order and bump map
# Each netlist has its UPF: upf/lex_engine.upf with the elements of PD_SW from
# the database that are instances of that netlist (lex_engine.upf for
# lex_engine.v, lex_engine_pg.upf for lex_engine_pg.v).
$(HANDOFF_OUT)/lex_engine.lef $(HANDOFF_OUT)/lex_engine.v $(HANDOFF_OUT)/lex_engine_pg.v \
$(HANDOFF_OUT)/lex_engine.upf $(HANDOFF_OUT)/lex_engine_pg.upf \
$(HANDOFF_OUT)/lex_engine_pins.csv $(HANDOFF_OUT)/lex_engine_bumps.csv &: \
    $(LEX_BUILD)/final.odb $(handoff_tcl) $(lex_dir)/handoff_views.tcl $(lex_dir)/lane_map.csv $(lex_dir)/bumps.csv \
    upf/lex_engine.upf
	$(call handoff_run,$(handoff_env) $(handoff_openroad) $(lex_dir)/handoff_views.tcl,$(HANDOFF_OUT)/logs/views.log)

# Liberty, one session for each corner, which writes the late view and the
# early one
define handoff_liberty
$(HANDOFF_OUT)/lex_engine_$(1).lib $(HANDOFF_OUT)/lex_engine_$(1)_early.lib &: $(LEX_BUILD)/final.odb $(LEX_BUILD)/final.spef \
    $(handoff_tcl) $(lex_dir)/handoff_liberty.tcl constraints/clocks.sdc
	$$(call handoff_run,$$(handoff_env) HANDOFF_CORNER=$(1) $$(handoff_openroad) $$(lex_dir)/handoff_liberty.tcl,$$(HANDOFF_OUT)/logs/liberty_$(1).log)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_liberty,$(corner))))

# Constraints of each mode, written flat
$(HANDOFF_OUT)/lex_engine_%.sdc: $(LEX_BUILD)/final.odb $(LEX_BUILD)/final.spef $(handoff_tcl) \
    $(lex_dir)/handoff_sdc.tcl $(lex_sdc)
	$(call handoff_run,$(handoff_env) HANDOFF_MODE=$* $(handoff_openroad) $(lex_dir)/handoff_sdc.tcl,$(HANDOFF_OUT)/logs/sdc_$*.log)

# Parasitics: the kit has one extraction rule set, so one SPEF serves every corner
$(HANDOFF_OUT)/lex_engine.spef.gz: $(LEX_BUILD)/final.spef
	@mkdir -p $(HANDOFF_OUT)
	gzip -c $< > $@
	for corner in $(handoff_corners); do ln -f $@ $(HANDOFF_OUT)/lex_engine_$$corner.spef.gz; done

$(HANDOFF_OUT)/lex_engine.gds: $(LEX_BUILD)/final.gds
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

handoff: $(addprefix $(HANDOFF_OUT)/,lex_engine.lef lex_engine.v lex_engine_pg.v lex_engine_pins.csv lex_engine_bumps.csv \
    $(handoff_libs) $(foreach mode,$(handoff_modes),lex_engine_$(mode).sdc) \
    lex_engine.spef.gz lex_engine.gds lex_engine.upf lex_engine_pg.upf)
	@echo "handoff: views of $(LEX_BUILD)/final.odb in $(HANDOFF_OUT)"

handoff-update: handoff
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF_OUT)/,$(handoff_text)) handoff/

# Read-back of every view in the tool that takes it, with its results beside
# the views' folder. Every part runs, and the target fails at the end if any
# part failed. HANDOFF_FAULT=1 reads back a damaged copy of the views instead,
# where every part must fail, and HANDOFF_FAULT=early a copy without the
# early arc of one output, where the model timing must fail at every corner
# (tests/handoff/damage.sh).
HANDOFF_CHECK_OUT ?= $(HANDOFF_OUT)-check
handoff_fault_name = $(if $(HANDOFF_FAULT),_fault$(if $(filter early,$(HANDOFF_FAULT)),_early))
handoff_check_views = $(if $(HANDOFF_FAULT),$(HANDOFF_CHECK_OUT)/damaged$(handoff_fault_name),$(HANDOFF_OUT))
handoff_results = $(HANDOFF_CHECK_OUT)/results$(handoff_fault_name)
handoff_check_env = $(handoff_env) HANDOFF_OUT=$(handoff_check_views) HANDOFF_RESULTS=$(handoff_results)
handoff_step = echo "handoff-check: $(1)"; ( $(2) ) > $(handoff_results)/$(1).log 2>&1 \
  && grep -h "^Check\|^Port timing\|^Hand-off" $(handoff_results)/$(1).log \
  || { status=1; grep -v STA-1212 $(handoff_results)/$(1).log | tail -12; echo "handoff-check: $(1) FAILED"; }

handoff-check: handoff
	@mkdir -p $(handoff_results)
	$(if $(HANDOFF_FAULT),bash tests/handoff/damage.sh $(HANDOFF_OUT) $(handoff_check_views) $(HANDOFF_FAULT))
	@status=0; \
	for corner in $(handoff_corners); do \
	  $(call handoff_step,flat_$$corner,$(handoff_check_env) HANDOFF_SIDE=flat HANDOFF_CORNER=$$corner $(handoff_openroad) tests/handoff/port_timing.tcl); \
	  $(call handoff_step,model_$$corner,$(handoff_check_env) HANDOFF_SIDE=model HANDOFF_CORNER=$$corner $(handoff_openroad) tests/handoff/port_timing.tcl); \
	done; \
	$(call handoff_step,abstract,$(handoff_check_env) $(handoff_openroad) tests/handoff/abstract.tcl); \
	$(call handoff_step,supplies,$(handoff_check_env) $(handoff_openroad) tests/handoff/supplies.tcl); \
	$(call handoff_step,netlist,$(handoff_check_env) TMPDIR=/tmp $(LEX_YOSYS) -q -c tests/handoff/netlist.tcl); \
	for mode in $(handoff_modes); do \
	  $(call handoff_step,sdc_$$mode,$(handoff_check_env) HANDOFF_MODE=$$mode $(handoff_openroad) tests/handoff/constraints.tcl); \
	done; \
	$(call handoff_step,gds,$(handoff_check_env) $(PYTHON_EXE) tests/handoff/gds.py); \
	rm -f $(handoff_results)/upf_pg_power.dict; \
	$(call handoff_step,upf_pg,$(handoff_check_env) HANDOFF_NETLIST=pg $(handoff_openroad) tests/handoff/upf.tcl); \
	$(call handoff_step,upf_plain,$(handoff_check_env) HANDOFF_NETLIST=plain $(handoff_openroad) tests/handoff/upf.tcl); \
	exit $$status

# Worst slack of each port interface in func at SS and FF, for the integration notes
.PHONY: port-slack
port-slack: handoff
	@mkdir -p $(HANDOFF_CHECK_OUT)
	for corner in SS FF; do \
	  $(handoff_env) HANDOFF_CORNER=$$corner $(handoff_openroad) $(lex_dir)/port_slack.tcl > $(HANDOFF_CHECK_OUT)/port_slack_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK_OUT)/port_slack_$$corner.log; exit 1; }; \
	  cat $(HANDOFF_CHECK_OUT)/port_slack_$$corner.rpt; \
	done
