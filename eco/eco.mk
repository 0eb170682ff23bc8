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
# flow.mk's lex_env holds release 1.0's folder, so the ECO's stages name their own
eco_env := QT_QPA_PLATFORM=offscreen LEX_BUILD=$(eco_layout) LEX_RELEASE=$(eco_release) LEX_ECO=1

.PHONY: eco-src eco-synth eco-patch eco-round eco-final eco-bench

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
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench -j 8

# Synthesis of the patched copy with release 1.0's script and settings
eco-synth: private LEX_BUILD = $(eco_layout)
eco-synth: private LEX_RTL = $(eco_rtl)
eco-synth: eco-src
	$(call lex_stage,synth,$(eco_rtl) $(lex_dir)/synth.tcl $(lex_settings),$(eco_layout)/synth.v,\
	  TMPDIR=/tmp $(eco_env) LEX_RTL="$(eco_rtl)" $(LEX_YOSYS) -c $(lex_dir)/synth.tcl)
