# Release 1.2: the ECO for design review S16 and its class, on release 1.1's final database,
# included by the top Makefile. Releases 1.0 and 1.1 are built by flow/flow.mk and eco/eco.mk
# and stay as they are. Release 1.1's patches and then this folder's are applied to a copy of
# the checkout, the copy is synthesized, and the changed registers' cones are copied into
# release 1.1's final database with release 1.1's ECO scripts.

R12_BUILD ?= build/release-1.2
r12_src := $(R12_BUILD)/src
r12_layout := $(R12_BUILD)/lex_engine
r12_patches := eco/rtl.patch eco/tb.patch $(sort $(wildcard eco/1.2/*.patch))
r12_rtl := $(r12_src)/rtl/lex_pkg.sv $(addprefix $(r12_src)/,$(filter-out rtl/lex_pkg.sv,$(sort $(wildcard rtl/*.sv))))
r12_release := $(eco_layout)
# Instances of the modules that the two RTL patches change
r12_blocks := u_csr,u_pwr
r12_env := QT_QPA_PLATFORM=offscreen LEX_BUILD=$(r12_layout) LEX_RELEASE=$(r12_release) LEX_ECO=1 ECO_FULL_CHECK_TILINGS=2
R12_CONFIG := signoff/lex_engine_1.2.toml

.PHONY: r12-src r12-bench r12-synth r12-netlist r12-patch r12-round r12-final r12-patch-wires r12-erratum eco-misses

# The patched copy: RTL, bench and design.json
r12-src: private LEX_BUILD = $(r12_layout)
r12-src:
	$(call lex_stage,src,$(r12_patches) eco/design_json.py $(lex_rtl) $(sort $(wildcard tb/*.sv)) design.json,\
	  $(r12_src)/design.json,\
	  rm -rf $(r12_src) && mkdir -p $(r12_src) && cp -r rtl tb design.json $(r12_src)/ && \
	  for patch in $(r12_patches); do patch -d $(r12_src) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	  python3 eco/design_json.py $(r12_src)/design.json $(r12_src)/design.json $(r12_src))

r12-bench: r12-src
	signoff run $(R12_CONFIG) --only lock,design,bench --out build/signoff/r12-bench -j $(SIGNOFF_JOBS)

# Synthesis of the patched copy with release 1.0's script and settings
r12-synth: private LEX_BUILD = $(r12_layout)
r12-synth: private LEX_RTL = $(r12_rtl)
r12-synth: r12-src
	$(call lex_stage,synth,$(r12_rtl) $(lex_dir)/synth.tcl $(lex_settings),$(r12_layout)/synth.v,\
	  TMPDIR=/tmp $(r12_env) LEX_RTL="$(r12_rtl)" $(LEX_YOSYS) -c $(lex_dir)/synth.tcl)

# The signoff netlist: release 1.1's, with the blocks that this patch changes taken from the
# patched synthesis, for the reason that eco/synth_netlist.py gives
r12-netlist: private LEX_BUILD = $(r12_layout)
r12-netlist: eco-netlist r12-synth
	$(call lex_stage,netlist,$(eco_layout)/synth_eco.v $(r12_layout)/synth.v eco/synth_netlist.py,$(r12_layout)/synth_eco.v,\
	  python3 eco/synth_netlist.py --release $(eco_layout)/synth_eco.v --patched $(r12_layout)/synth.v \
	    --blocks $(r12_blocks) --out $(r12_layout)/synth_eco.v)

# The patch and its routing rounds, with release 1.1's scripts, on release 1.1's final
# database. The cones come from comparing release 1.1's synthesized RTL with this one's.
r12_patch_inputs := $(r12_release)/final.odb $(r12_release)/final.v $(eco_layout)/synth.v eco/cones.py eco/patch.tcl \
  eco/route_patch.tcl eco/held_route.tcl flow/lib/wires.tcl $(lex_layout_lib) $(lex_settings) \
  constraints/scan_chains.tcl $(lex_dir)/scan_trace.tcl
r12-patch: private LEX_BUILD = $(r12_layout)
r12-patch: eco-final r12-synth
	$(call lex_stage,patch,$(r12_patch_inputs) $(r12_layout)/synth.v $(r12_layout)/scan_exclude.txt,$(r12_layout)/route.odb,\
	  python3 eco/cones.py --release $(eco_layout)/synth.v --patched $(r12_layout)/synth.v \
	    --database $(r12_release)/final.v --out $(r12_layout)/cones && \
	  $(r12_env) ECO_PLAN=$(r12_layout)/cones/plan.txt ECO_SCAN_EXCLUDE=$(r12_layout)/scan_exclude.txt \
	    $(LEX_OPENROAD) -no_init -exit eco/patch.tcl && \
	  for round in 0 1 2 3 4 5; do \
	    status=0; $(r12_env) ECO_ROUND=$$round $(LEX_OPENROAD) -no_init -exit eco/route_patch.tcl || status=$$?; \
	    [ $$status -eq 3 ] || exit $$status; \
	  done)

# Extraction, then a repair round where a path needs it
r12-round: private LEX_BUILD = $(r12_layout)
r12-round: r12-patch
	$(call lex_stage,eco,$(r12_layout)/route.odb $(lex_layout_lib) $(lex_extract) flow/lib/wires.tcl eco/held_route.tcl \
	  $(lex_settings) $(lex_sdc) $(lex_dir)/route_spef.tcl eco/round.tcl,$(r12_layout)/eco.odb,\
	  $(r12_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/route_spef.tcl && \
	  $(r12_env) $(LEX_OPENROAD) -no_init -exit eco/round.tcl)

# Fill and the GDS
r12-final: private LEX_BUILD = $(r12_layout)
r12-final: r12-round r12-netlist
	$(call lex_stage,final,$(r12_layout)/eco.odb $(lex_layout_lib) $(lex_extract) $(lex_settings) $(lex_sdc) \
	  $(lex_dir)/final.tcl $(lex_dir)/stream.sh,$(r12_layout)/final.gds,\
	  $(r12_env) $(LEX_OPENROAD) -no_init -exit $(lex_dir)/final.tcl && $(r12_env) $(lex_dir)/stream.sh)

# Wires of the nets that the patch's routing rounds did not route are release 1.1's
r12-patch-wires:
	@report=$(r12_layout)/reports/eco_patch_wires.rpt; \
	  count=$$(awk '$$1 == "untouched_nets_changed" { print $$2 }' $$report) || exit 1; \
	  grep -v '^changed ' $$report; \
	  if [ -z "$$count" ]; then echo "r12-patch-wires: no count in $$report"; exit 1; fi; \
	  if [ "$$count" != "0" ]; then echo "r12-patch-wires: $$count untouched nets changed, listed in $$report"; exit 1; fi

# Listed misses: bench runs that fail on the newest release, kept out of the bench that
# signoff judges and run here instead, each with its open item in the README. The target fails
# while any of them fails. None is open on release 1.2.
r12_misses := $(R12_BUILD)/misses
r12_miss_runs :=
eco-misses: r12-src
	@if [ -z "$(strip $(r12_miss_runs))" ]; then echo "eco-misses: no listed misses on release 1.2"; exit 0; fi; \
	  rm -rf $(r12_misses) build/signoff/misses && mkdir -p $(r12_misses) && \
	  python3 eco/design_json.py design.json $(r12_misses)/design.json $(r12_src) $(r12_miss_runs) && \
	  status=0; \
	  signoff run signoff/lex_engine_misses.toml --only bench --out build/signoff/misses -j 4 \
	    > $(r12_misses)/signoff.out 2>&1 || status=1; \
	  for run in $(r12_miss_runs); do \
	    log=build/signoff/misses/bench/run.test=$$run.log; \
	    test -f $$log || { echo "eco-misses: no bench log $$log"; exit 1; }; \
	    grep "^PASS\|^FAIL\|^BENCH" $$log; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "eco-misses: listed misses still fail on release 1.2"; fi; \
	  exit $$status
