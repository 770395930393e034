# ------------------------------------------------------------------
# eco2.mk    ECO 2, class flow-control enable, in metal on release 2.0
# ------------------------------------------------------------------

ECO2          = $(DESIGN)_eco2
ECO2_BUILD    = build/$(ECO2)
ECO2_SOURCE   = $(ECO2_BUILD)/source
ECO2_DESIGN   = $(ECO2_BUILD)/design.json
ECO2_SIGNOFF  = signoff/$(ECO2).toml
ECO2_PATCHES  = eco/bp_class_enable_rtl.patch $(wildcard eco/bp_class_enable_tb.patch)

# Release 2.0's final database, which this make builds
ECO2_START = $(BUILD)

ECO2_SYNTH_DIR  = $(ECO2_BUILD)/synth
ECO2_SPARES_DIR = $(ECO2_BUILD)/spares
ECO2_FINAL_DIR  = $(ECO2_BUILD)/final
ECO2_VIEWS_DIR  = $(ECO2_BUILD)/views

# The patched copy is made from release 2.0's own copy
ECO2_FROZEN = $(RELEASE2_DESIGN) $(RELEASE2_FILES)

.PHONY: eco2-source eco2-synth bench-2.1

# ==================================================================
# Patched sources and their synthesis
# ==================================================================

eco2-source:
	@$(stage) $(ECO2_BUILD) source $(ECO2_DESIGN) "" \
	  "$(ECO2_FROZEN) $(ECO2_PATCHES) scripts/eco_source.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/eco_source.sh $(ECO2_SOURCE) $(RELEASE2_TREE) $(ECO2_PATCHES) && \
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

# ==================================================================
# Mapping onto the spares
# ==================================================================

ECO2_POINTS = eco/bp_class_enable_points.txt

.PHONY: eco2-spares

# The patched synthesis against release 2.0's final netlist, mapped onto
# its spares and proved, before any layout run
eco2-spares: eco2-synth views
	@$(stage) $(ECO2_SPARES_DIR) spares $(ECO2_SPARES_DIR)/edits.tcl "$(SYNTH_LIBS) $(SLOW_LIBS) $(MACRO_LIBS)" \
	  "$(ECO2_SYNTH_DIR)/synth.v $(ECO2_START)/final/final.v $(ECO2_START)/final/final.def $(SPARE_VIEW) \
	   $(CHAIN_VIEW) $(ECO2_POINTS) scripts/eco_spares.py scripts/eco_cones.py tools/map_spares.sh" -- \
	  env PYTHONHASHSEED=0 python3 scripts/eco_spares.py --points $(ECO2_POINTS) \
	    --new $(ECO2_SYNTH_DIR)/synth.v --start $(ECO2_START)/final/final.v --def $(ECO2_START)/final/final.def \
	    --spares $(SPARE_VIEW) --chains $(CHAIN_VIEW) --lib $(SLOW_LIBS) $(MACRO_LIBS) --mapper tools/map_spares.sh \
	    --hold scan_en=0 --exclude-output 'scan_out*' --work $(ECO2_SPARES_DIR)/work \
	    --edits $(ECO2_SPARES_DIR)/edits.tcl --record $(ECO2_SPARES_DIR)/record.txt --taken $(ECO2_SPARES_DIR)/taken.txt \
	    --chains-out $(ECO2_SPARES_DIR)/scan_chains.txt

# ==================================================================
# Layout on release 2.0's routed database
# ==================================================================

.PHONY: eco2-layout eco2-handoff eco2-checks eco2-equivalence eco2-readback eco2-lef-pins eco2-figures eco2-signoff

# The mapping's chain order is the order that the layout must trace
eco2-layout: eco2-spares
	@$(stage) $(ECO2_FINAL_DIR) eco $(ECO2_FINAL_DIR)/final.odb "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(ECO2_SPARES_DIR)/edits.tcl $(ECO2_SPARES_DIR)/taken.txt \
	   $(ECO2_SPARES_DIR)/scan_chains.txt $(SDC_FILES) $(LAYOUT_FILES) flow/metal_eco.tcl" -- \
	  sh -c 'cp $(ECO2_SPARES_DIR)/scan_chains.txt $(ECO2_FINAL_DIR)/scan_chains.txt && \
	         env ECO_LAYOUT_DIR=$(ECO2_FINAL_DIR) ECO_START_DB=$(FINAL_DIR)/final.odb \
	         ECO_START_SPEF=$(VIEWS_DIR)/$(DESIGN).spef ECO_EDITS=$(ECO2_SPARES_DIR)/edits.tcl \
	         ECO_TAKEN=$(ECO2_SPARES_DIR)/taken.txt $(run_layout) flow/metal_eco.tcl'

# The release's view, GDS and picture rules on the ECO database, with
# the ECO's taken spares
ECO2_DIRS = FINAL_DIR=$(ECO2_FINAL_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) CHECKS_DIR=$(ECO2_BUILD)/checks \
            FINAL_STAGE= READBACK_STITCHED=$(ECO2_FINAL_DIR)/scan_chains.txt TB_DIR=$(ECO2_SOURCE)/tb \
            TAKEN_SPARES=$(ECO2_FINAL_DIR)/taken_spares.txt

eco2-handoff: eco2-layout
	@$(MAKE) --no-print-directory handoff $(ECO2_DIRS)

# ==================================================================
# Own checks, read-back and figures on the ECO database
# ==================================================================

eco2-checks:
	@$(MAKE) --no-print-directory checks $(ECO2_DIRS)

eco2-readback:
	@$(MAKE) --no-print-directory handoff-readback $(ECO2_DIRS)

eco2-figures:
	@$(MAKE) --no-print-directory -k clock-figures port-figures path-figures $(ECO2_DIRS)

# The abstract view keeps release 2.0's pins, pin order and outline
eco2-lef-pins:
	python3 scripts/compare_lef_pins.py --before $(VIEWS_DIR)/$(DESIGN).lef --after $(ECO2_VIEWS_DIR)/$(DESIGN).lef

# The ECO's final netlist against the patched RTL. The checker pairs
# registers by name or by the synthesis stages, so its copy gives each
# taken spare flip-flop its register's name from the ECO record.
eco2-equivalence: eco2-synth
	python3 scripts/rename_spares.py --netlist $(ECO2_FINAL_DIR)/final.v --taken $(ECO2_FINAL_DIR)/taken_spares.txt \
	  --synth $(ECO2_SYNTH_DIR)/synth.v --out $(ECO2_FINAL_DIR)/final_named.v
	@$(MAKE) --no-print-directory equivalence BUILD=$(ECO2_BUILD) EQUIVALENCE_NETLIST=$(ECO2_FINAL_DIR)/final_named.v \
	  DESIGN_FILE=$(ECO2_DESIGN)

# Release 2.0's database, ECO 2 on it, then the sign-off command on the
# ECO configuration and the project's own checks on the ECO database
ECO2_SIGNOFF_DIR = $(ECO2_BUILD)/signoff

eco2-signoff: eco2-handoff
	@status=0; \
	signoff run $(ECO2_SIGNOFF) --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-equivalence || status=1; \
	$(MAKE) --no-print-directory -k eco2-readback eco2-lef-pins eco2-figures || status=1; \
	exit $$status

# The mapping must fail on wrong edit points: the class gate on the
# enable alone differs from the patched synthesis at the select
# registers, and the proof has to say so
ECO2_WRONG_POINTS = tests/cases/eco2_points_enable_only.txt
ECO2_FAULT_DIR    = $(ECO2_BUILD)/mapping_fault

.PHONY: eco2-mapping-fault

eco2-mapping-fault: eco2-synth views
	@rm -rf $(ECO2_FAULT_DIR)
	@mkdir -p $(ECO2_FAULT_DIR)
	@if env PYTHONHASHSEED=0 python3 scripts/eco_spares.py --points $(ECO2_WRONG_POINTS) \
	    --new $(ECO2_SYNTH_DIR)/synth.v --start $(ECO2_START)/final/final.v --def $(ECO2_START)/final/final.def \
	    --spares $(SPARE_VIEW) --chains $(CHAIN_VIEW) --lib $(SLOW_LIBS) $(MACRO_LIBS) --mapper tools/map_spares.sh \
	    --hold scan_en=0 --exclude-output 'scan_out*' --work $(ECO2_FAULT_DIR)/work \
	    --edits $(ECO2_FAULT_DIR)/edits.tcl --record $(ECO2_FAULT_DIR)/record.txt --taken $(ECO2_FAULT_DIR)/taken.txt \
	    --chains-out $(ECO2_FAULT_DIR)/scan_chains.txt > $(ECO2_FAULT_DIR)/mapping.log 2>&1; then \
	  echo "eco2-mapping-fault: the wrong mapping passed"; exit 1; fi
	@grep -E 'differs from the patched synthesis at .*message_select' $(ECO2_FAULT_DIR)/mapping.log || \
	  { echo "eco2-mapping-fault: failed for another reason, log in $(ECO2_FAULT_DIR)/mapping.log"; exit 1; }
	@echo "eco2-mapping-fault: the wrong mapping failed its proof, as it must"

# The README's picture of release 2.1, with the taken spares marked
.PHONY: eco2-layout-picture

eco2-layout-picture:
	@$(MAKE) --no-print-directory picture $(ECO2_DIRS)
	python3 scripts/mark_picture.py --png $(ECO2_FINAL_DIR)/$(DESIGN).png --def $(ECO2_FINAL_DIR)/final.def \
	  --taken $(ECO2_FINAL_DIR)/taken_spares.txt --out doc/images/eco2_layout.png
