# ------------------------------------------------------------------
# eco1.mk    ECO 1, member admission enable, on release 1.0
# ------------------------------------------------------------------

ECO1          = $(DESIGN)_eco1
ECO1_BUILD    = build/$(ECO1)
ECO1_SOURCE   = $(ECO1_BUILD)/source
ECO1_DESIGN   = $(ECO1_BUILD)/design.json
ECO1_SIGNOFF  = signoff/$(ECO1).toml
ECO1_PATCHES  = eco/member_enable_rtl.patch $(wildcard eco/member_enable_tb.patch)

# Release 1.0's database, which the ECO starts from
RELEASE_FINAL = $(BUILD)/final

ECO1_SYNTH_DIR = $(ECO1_BUILD)/synth
ECO1_CONES_DIR = $(ECO1_BUILD)/cones
ECO1_FINAL_DIR = $(ECO1_BUILD)/final
ECO1_VIEWS_DIR = $(ECO1_BUILD)/views

# Files that the patched copy is made from
ECO1_FROZEN = $(wildcard rtl/*.sv tb/* tests/cases/* models/*.v models/cells/*.v) design.json

.PHONY: eco1-source eco1-synth eco1-bench

# ==================================================================
# Patched sources and their synthesis
# ==================================================================

eco1-source:
	@$(stage) $(ECO1_BUILD) source $(ECO1_DESIGN) "" \
	  "$(ECO1_FROZEN) $(ECO1_PATCHES) scripts/eco_source.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/eco_source.sh $(ECO1_SOURCE) $(ECO1_PATCHES) && \
	         python3 scripts/eco_design.py --design $(ECO1_SOURCE)/design.json --source $(ECO1_SOURCE) --out $(ECO1_DESIGN)'

# The release's synthesis settings on the patched RTL
eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))"

# Lock, design, bench, coverage and mutants on the patched copy
eco1-bench: eco1-source
	signoff run $(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants
