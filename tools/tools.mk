# ------------------------------------------------------------------
# tools.mk    How each step of the flow is run
# ------------------------------------------------------------------

# ==================================================================
# Programs
# ==================================================================

SYNTHESIS   = gatesyn
LAYOUT      = laypnr
EQUIVALENCE = eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1; $(LAYOUT) -version 2>&1 | tail -1; \
                  $(EQUIVALENCE) --version 2>&1)

# Every program that the flow and the checks call
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) poppy signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# ==================================================================
# Steps
# ==================================================================

# Synthesis reads its settings from the environment
run_synthesis = $(SYNTHESIS) tools/synth.tcl

# One session for each layout stage
run_layout = $(LAYOUT) -exit

# Equivalence of the stitched netlist, or of EQUIVALENCE_NETLIST, and the
# RTL, with scan held off.
# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
EQUIVALENCE_NETLIST ?= $(STITCH_DIR)/stitched.v

define run_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN) -D MEMBERS=$(MEMBERS) --threads $(THREADS) \
	  $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/stitched.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml
endef

# ==================================================================
# Log rules
# ==================================================================

# Messages of a constraint that names nothing, in synthesis and layout
unmatched_constraint = 'Warning: \[SDC-002\].*(nothing is named|names nothing|matches nothing)|\[WARNING STA-[0-9]+\].*(not found|does nothing)'
