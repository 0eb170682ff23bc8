# Release 1.1: the ECO for review finding R1b on release 1.0's final database, included by
# the top Makefile. Release 1.0 is built by flow/flow.mk into build/lex_engine and stays as it
# is. The RTL and bench patches in eco/ are applied to a copy of the checkout, the copy is
# synthesized, and the changed registers' cones are copied into release 1.0's final database,
# which then goes through extraction, a repair round where a path needs it, fill and the GDS.

ECO_BUILD ?= build/eco
eco_src := $(ECO_BUILD)/src
eco_layout := $(ECO_BUILD)/lex_engine
eco_patches := $(sort $(wildcard eco/*.patch))
eco_rtl := $(eco_src)/rtl/lex_pkg.sv $(addprefix $(eco_src)/,$(filter-out rtl/lex_pkg.sv,$(sort $(wildcard rtl/*.sv))))
eco_release := build/lex_engine
# Instances of the modules that eco/rtl.patch changes
eco_blocks := u_csr
# flow.mk's lex_env holds release 1.0's folder, so the ECO's stages name their own
eco_env := QT_QPA_PLATFORM=offscreen LEX_BUILD=$(eco_layout) LEX_RELEASE=$(eco_release) LEX_ECO=1

.PHONY: eco-src eco-synth eco-netlist eco-patch eco-round eco-final eco-bench eco-patch-wires eco-erratum eco-full-check

# The patched copy: RTL, bench and design.json
eco-src: private LEX_BUILD = $(eco_layout)
eco-src:
	$(call lex_stage,src,$(eco_patches) eco/design_json.py $(lex_rtl) $(sort $(wildcard tb/*.sv)) design.json,\
	  $(eco_src)/design.json,\
	  rm -rf $(eco_src) && mkdir -p $(eco_src) && cp -r rtl tb design.json $(eco_src)/ && \
	  for patch in $(eco_patches); do patch -d $(eco_src) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	  python3 eco/design_json.py $(eco_src)/design.json $(eco_src)/design.json $(eco_src))

# The bench of the patched copy, through signoff
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench -j $(SIGNOFF_JOBS)

# Synthesis of the patched copy with release 1.0's script and settings
eco-synth: private LEX_BUILD = $(eco_layout)
eco-synth: private LEX_RTL = $(eco_rtl)
eco-synth: eco-src
	$(call lex_stage,synth,$(eco_rtl) $(lex_dir)/synth.tcl $(lex_settings),$(eco_layout)/synth.v,\
	  TMPDIR=/tmp $(eco_env) LEX_RTL="$(eco_rtl)" $(LEX_YOSYS) -c $(lex_dir)/synth.tcl)

# The ECO's synthesized netlist for signoff: release 1.0's, with the patched
# blocks' cells from the patched synthesis (eco/synth_netlist.py says why)
eco-netlist: private LEX_BUILD = $(eco_layout)
eco-netlist: final eco-synth
	$(call lex_stage,netlist,$(eco_release)/synth.v $(eco_layout)/synth.v eco/synth_netlist.py,$(eco_layout)/synth_eco.v,\
	  python3 eco/synth_netlist.py --release $(eco_release)/synth.v --patched $(eco_layout)/synth.v \
	    --blocks $(eco_blocks) --out $(eco_layout)/synth_eco.v)

# The patch: the changed registers and their cones from the patched netlist
# (eco/cones.py), copied into release 1.0's final database by register name,
# placed with every other cell locked (eco/patch.tcl), then routed in rounds
# with every other wire held (eco/route_patch.tcl). A round that leaves
# markers ends with status 3 and hands the nets named in them to the next.
eco_patch_inputs := $(eco_release)/final.odb $(eco_release)/final.v $(eco_release)/synth.v eco/cones.py eco/patch.tcl \
  eco/route_patch.tcl eco/held_route.tcl flow/lib/wires.tcl $(lex_layout_lib) $(lex_settings) \
  constraints/scan_chains.tcl $(lex_dir)/scan_trace.tcl
eco-patch: private LEX_BUILD = $(eco_layout)
eco-patch: final eco-synth
	$(call lex_stage,patch,$(eco_patch_inputs) $(eco_layout)/synth.v $(eco_layout)/scan_exclude.txt,$(eco_layout)/route.odb,\
	  python3 eco/cones.py --release $(eco_release)/synth.v --patched $(eco_layout)/synth.v \
	    --database $(eco_release)/final.v --out $(eco_layout)/cones && \
	  $(eco_env) ECO_PLAN=$(eco_layout)/cones/plan.txt ECO_SCAN_EXCLUDE=$(eco_layout)/scan_exclude.txt \
	    $(LEX_OPENROAD) -no_init -exit eco/patch.tcl && \
	  for round in 0 1 2 3 4 5; do \
	    status=0; $(eco_env) ECO_ROUND=$$round $(LEX_OPENROAD) -no_init -exit eco/route_patch.tcl || status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done)

# Extraction in a session of its own, then a repair round where a path needs
# it, with the same held-wire route
eco-round: private LEX_BUILD = $(eco_layout)
eco-round: eco-patch
	$(call lex_stage,eco,$(eco_layout)/route.odb $(lex_layout_lib) $(lex_extract) flow/lib/wires.tcl eco/held_route.tcl \
	  $(lex_settings) $(lex_sdc) $(lex_dir)/route_spef.tcl eco/round.tcl,$(eco_layout)/eco.odb,\
	  $(eco_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/route_spef.tcl && \
	  $(eco_env) $(LEX_OPENROAD) -no_init -exit eco/round.tcl)

# Fill and the GDS, with release 1.0's scripts
eco-final: private LEX_BUILD = $(eco_layout)
eco-final: eco-round eco-netlist
	$(call lex_stage,final,$(eco_layout)/eco.odb $(lex_layout_lib) $(lex_extract) $(lex_settings) $(lex_sdc) \
	  $(lex_dir)/final.tcl $(lex_dir)/stream.sh,$(eco_layout)/final.gds,\
	  $(eco_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/final.tcl && $(eco_env) $(lex_dir)/stream.sh)

# Wires of the nets that the patch's routing rounds did not route are
# release 1.0's; the repair round's own count is make eco-wires
eco-patch-wires:
	@report=$(eco_layout)/reports/eco_patch_wires.rpt; \
	  count=$$(awk '$$1 == "untouched_nets_changed" { print $$2 }' $$report) || exit 1; \
	  grep -v '^changed ' $$report; \
	  if [ -z "$$count" ]; then echo "eco-patch-wires: no count in $$report"; exit 1; fi; \
	  if [ "$$count" != "0" ]; then echo "eco-patch-wires: $$count untouched nets changed, listed in $$report"; exit 1; fi

# Release 1.0's RTL with the patched bench: the counter snapshot cases must
# fail there, since they test the fix. The target fails if they pass.
eco_erratum := $(ECO_BUILD)/erratum
eco-erratum:
	rm -rf $(eco_erratum) && mkdir -p $(eco_erratum) && cp -r rtl tb design.json $(eco_erratum)/
	patch -d $(eco_erratum) -p1 --no-backup-if-mismatch < eco/tb.patch
	python3 eco/design_json.py $(eco_erratum)/design.json $(eco_erratum)/design.json $(eco_erratum)
	signoff run signoff/lex_engine_erratum.toml --only bench --out build/signoff/erratum -j 8 \
	  > $(eco_erratum)/signoff.out 2>&1 || true
	@log=build/signoff/erratum/bench/run.test=reset_edges.log; \
	  test -f $$log || { echo "eco-erratum: no bench log $$log"; exit 1; }; \
	  awk '/^FAIL counter snapshot/ && shown++ < 8' $$log; \
	  count=$$(grep -c "^FAIL counter snapshot" $$log || true); \
	  if [ "$$count" -eq 0 ]; then echo "eco-erratum: the snapshot cases pass on release 1.0"; exit 1; fi; \
	  echo "eco-erratum: $$count counter snapshot cases fail on release 1.0, as the erratum says"

# The router's full check of one database as the held route runs it, in
# two tilings (eco/held_route.tcl says why); fails on any marker that both
# find. LEX_CHECK_ODB names the database.
LEX_CHECK_ODB ?= $(eco_layout)/route.odb
LEX_CHECK_REPORT ?= $(ECO_BUILD)/full_check/$(notdir $(basename $(LEX_CHECK_ODB))).rpt
eco-full-check:
	@mkdir -p $(dir $(LEX_CHECK_REPORT))
	@status=0; LEX_CHECK_ODB=$(LEX_CHECK_ODB) LEX_CHECK_REPORT=$(LEX_CHECK_REPORT) \
	  $(LEX_OPENROAD) -no_init -exit eco/full_check.tcl > $(LEX_CHECK_REPORT).session.log 2>&1 || status=$$?; \
	  grep "^Full check\|^Error\|full check" $(LEX_CHECK_REPORT).session.log; \
	  if [ $$status -ne 0 ]; then echo "eco-full-check: markers or a failed check, see $(LEX_CHECK_REPORT)"; fi; \
	  exit $$status
