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

# The patched copy is made from release 1.0's own copy
ECO1_FROZEN = $(RELEASE_DESIGN) $(RELEASE_FILES)

.PHONY: eco1-source eco1-synth eco1-bench

# ==================================================================
# Patched sources and their synthesis
# ==================================================================

eco1-source:
	@$(stage) $(ECO1_BUILD) source $(ECO1_DESIGN) "" \
	  "$(ECO1_FROZEN) $(ECO1_PATCHES) scripts/eco_source.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/eco_source.sh $(ECO1_SOURCE) $(RELEASE_TREE) $(ECO1_PATCHES) && \
	         python3 scripts/eco_design.py --design $(ECO1_SOURCE)/design.json --source $(ECO1_SOURCE) --out $(ECO1_DESIGN)'

# The release's synthesis settings on the patched RTL
eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) DESIGN_FILE=$(ECO1_DESIGN)

# Lock, design, bench, coverage and mutants on the patched copy, with the
# copy as the project's root (bench-1.1 in mk/release.mk)
eco1-bench: bench-1.1

# ==================================================================
# Cones and the ECO layout
# ==================================================================

# With every member enabled the patched design admits as release 1.0
# does, so the enable registers' neutral value is one
ECO1_NEUTRAL = 'u_registers.member_enable*=1'

.PHONY: eco1-cones eco1-layout eco1-handoff eco1-checks eco1-equivalence eco1-readback eco1-lef-pins eco1-figures eco1-signoff

eco1-cones: eco1-synth finish
	@$(stage) $(ECO1_CONES_DIR) cones $(ECO1_CONES_DIR)/edits.tcl "$(SLOW_LIBS) $(MACRO_LIBS) $(ECO1_NEUTRAL)" \
	  "$(ECO1_SYNTH_DIR)/synth.v $(RELEASE_FINAL)/final.v scripts/eco_cones.py" -- \
	  env PYTHONHASHSEED=0 python3 scripts/eco_cones.py --new $(ECO1_SYNTH_DIR)/synth.v --start $(RELEASE_FINAL)/final.v \
	    --lib $(SLOW_LIBS) $(MACRO_LIBS) --neutral $(ECO1_NEUTRAL) --hold scan_en=0 --exclude-output 'scan_out*' \
	    --edits $(ECO1_CONES_DIR)/edits.tcl --record $(ECO1_CONES_DIR)/record.txt --work $(ECO1_CONES_DIR)

eco1-layout: eco1-cones views
	@$(stage) $(ECO1_FINAL_DIR) eco $(ECO1_FINAL_DIR)/final.odb "$(BACKEND_SETTINGS)" \
	  "$(RELEASE_FINAL)/final.odb $(RELEASE_FINAL)/scan_chains.txt $(VIEWS_DIR)/$(DESIGN).spef \
	   $(ECO1_CONES_DIR)/edits.tcl $(SDC_FILES) $(LAYOUT_FILES) flow/functional_eco.tcl" -- \
	  env ECO_LAYOUT_DIR=$(ECO1_FINAL_DIR) ECO_START_DB=$(RELEASE_FINAL)/final.odb \
	    ECO_START_SPEF=$(VIEWS_DIR)/$(DESIGN).spef ECO_START_CHAINS=$(RELEASE_FINAL)/scan_chains.txt \
	    ECO_EDITS=$(ECO1_CONES_DIR)/edits.tcl $(run_layout) flow/functional_eco.tcl

# The release's view, GDS and picture rules on the ECO database
ECO1_DIRS = FINAL_DIR=$(ECO1_FINAL_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) CHECKS_DIR=$(ECO1_BUILD)/checks \
            FINAL_STAGE= READBACK_STITCHED=$(ECO1_FINAL_DIR)/scan_chains.txt TB_DIR=$(ECO1_SOURCE)/tb

eco1-handoff: eco1-layout
	@$(MAKE) --no-print-directory handoff $(ECO1_DIRS)

# ==================================================================
# Own checks, read-back and figures on the ECO database
# ==================================================================

eco1-checks:
	@$(MAKE) --no-print-directory checks $(ECO1_DIRS)

eco1-readback:
	@$(MAKE) --no-print-directory handoff-readback $(ECO1_DIRS)

eco1-figures:
	@$(MAKE) --no-print-directory -k clock-figures port-figures $(ECO1_DIRS)

# The abstract view keeps release 1.0's pins, pin order and outline
eco1-lef-pins:
	python3 scripts/compare_lef_pins.py --before $(VIEWS_DIR)/$(DESIGN).lef --after $(ECO1_VIEWS_DIR)/$(DESIGN).lef

# Release 1.0's database, ECO 1 on it, then the sign-off command on the
# ECO configuration and the project's own checks on the ECO database
ECO1_SIGNOFF_DIR = $(ECO1_BUILD)/signoff

eco1-signoff: eco1-handoff
	@status=0; \
	signoff run $(ECO1_SIGNOFF) --out $(ECO1_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	$(MAKE) --no-print-directory -k eco1-readback eco1-lef-pins eco1-figures || status=1; \
	exit $$status

# The ECO's final netlist against the patched RTL
eco1-equivalence: eco1-synth
	@$(MAKE) --no-print-directory equivalence BUILD=$(ECO1_BUILD) EQUIVALENCE_NETLIST=$(ECO1_FINAL_DIR)/final.v \
	  DESIGN_FILE=$(ECO1_DESIGN)
