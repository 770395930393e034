# ------------------------------------------------------------------
# eco2.mk    ECO 2, class flow-control enable, in metal on release 2.0
# ------------------------------------------------------------------

ECO2          = $(DESIGN)_eco2
ECO2_BUILD    = build/$(ECO2)
ECO2_TREE     = $(ECO2_BUILD)/tree
ECO2_SOURCE   = $(ECO2_BUILD)/source
ECO2_DESIGN   = $(ECO2_BUILD)/design.json
ECO2_SIGNOFF  = signoff/$(ECO2).toml
ECO2_PATCHES  = eco/bp_class_enable_rtl.patch $(wildcard eco/bp_class_enable_tb.patch)

# Release 2.0 is the main line's final database
ECO2_START = build/$(DESIGN)_m16

ECO2_SYNTH_DIR  = $(ECO2_BUILD)/synth
ECO2_SPARES_DIR = $(ECO2_BUILD)/spares
ECO2_FINAL_DIR  = $(ECO2_BUILD)/final
ECO2_VIEWS_DIR  = $(ECO2_BUILD)/views

.PHONY: eco2-source eco2-synth bench-2.1

# ==================================================================
# Patched sources and their synthesis
# ==================================================================

# Release 2.0's sources as the main line holds them, copied alone and
# patched
ECO2_FROZEN = $(wildcard rtl/* tb/* tests/cases/* models/*.v models/cells/*.v constraints/*) \
              design.json doc/spec.rst model/voq_reference.py flow/settings.tcl

eco2-source:
	@$(stage) $(ECO2_BUILD) source $(ECO2_DESIGN) "" \
	  "$(ECO2_FROZEN) $(ECO2_PATCHES) scripts/eco_source.sh scripts/eco_design.py" -- \
	  sh -c 'rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)/tests $(ECO2_TREE)/doc $(ECO2_TREE)/model $(ECO2_TREE)/flow && \
	         cp -r rtl tb design.json models constraints $(ECO2_TREE)/ && cp -r tests/cases $(ECO2_TREE)/tests/ && \
	         cp doc/spec.rst $(ECO2_TREE)/doc/ && cp model/voq_reference.py $(ECO2_TREE)/model/ && \
	         cp flow/settings.tcl $(ECO2_TREE)/flow/ && \
	         scripts/eco_source.sh $(ECO2_SOURCE) $(ECO2_TREE) $(ECO2_PATCHES) && \
	         python3 scripts/eco_design.py --design $(ECO2_SOURCE)/design.json --source $(ECO2_SOURCE) --out $(ECO2_DESIGN)'

# Release 2.0's synthesis settings on the patched RTL
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2_BUILD) DESIGN_FILE=$(ECO2_DESIGN)

# Lock, design and bench on the patched copy, with the copy as the
# project's root; coverage and mutants run in the ECO's sign-off
ECO2_BENCH_CHECKS ?= design,bench

bench-2.1: eco2-source
	signoff run $(ECO2_SIGNOFF) --only lock --out $(ECO2_BUILD)/lock
	@mkdir -p $(ECO2_SOURCE)/signoff
	@cp signoff/$(ECO2).limits.toml $(ECO2_SOURCE)/signoff/
	@sed 's|^design *=.*|design  = "design.json"|' $(ECO2_SIGNOFF) > $(ECO2_SOURCE)/signoff/$(ECO2).toml
	cd $(ECO2_SOURCE) && signoff run signoff/$(ECO2).toml --only $(ECO2_BENCH_CHECKS) --out $(abspath $(ECO2_BUILD)/bench)
