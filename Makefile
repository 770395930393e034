# ------------------------------------------------------------------
# Makefile    Implementation flow and checks of Boarfish-VOQ
# ------------------------------------------------------------------

# The top module, and the configuration that make builds. The main line
# is release 3.0, the 1 GHz part; mk/release.mk builds releases 1.0, 1.1,
# 2.0 and 2.1 from their own copies under releases/.
DESIGN      := boarfish_voq
NAME        ?= boarfish_voq_1g
DESIGN_FILE ?= design.json
THREADS     ?= 4
BUILD       ?= build/$(NAME)
SIGNOFF     ?= signoff/$(NAME).toml
TB_DIR      ?= tb

# Constraints and layout settings of the configuration. The base
# settings are read first and the overlay over them; a release's make
# names its own released copies.
CONSTRAINTS    ?= constraints
LAYOUT_BASE    ?= flow/settings.tcl
LAYOUT_OVERLAY ?= flow/m16.tcl flow/1g.tcl

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk
-include model/model.mk
-include mk/backend.mk
-include mk/checks.mk
-include mk/bench.mk
-include mk/release.mk
ifeq ($(IN_RELEASE),1)
-include mk/eco1.mk
endif
ifeq ($(IN_RELEASE),2)
-include mk/eco2.mk
endif

.DEFAULT_GOAL := place

# ==================================================================
# Sources
# ==================================================================

# The design description gives the RTL files and the member count, which
# synthesis, the benches and sign-off all read from there
design_key = $(shell python3 scripts/design_key.py $(DESIGN_FILE) $(1))
RTL_FILES := $(call design_key,files)
MEMBERS   := $(call design_key,defines.MEMBERS)
FLOW_SDC   = $(CONSTRAINTS)/flow.sdc

# ==================================================================
# Libraries
# ==================================================================

LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR  = $(PLATFORM_DIR)/lef
MACROS   = fakeram7_2048x39 fakeregfile_128x64

cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# LVT is the primary threshold voltage. SYNTH_VTS names the flavours
# that synthesis may map to; the releases keep LVT alone, so that SLVT
# came only from repair. The RVT buffers are read for the port drivers
# of the constraints alone.
SYNTH_VTS  ?= LVT
port_libs   = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
SYNTH_LIBS  = $(foreach vt,$(SYNTH_VTS),$(call cell_libs,$(vt),SS)) $(call port_libs,SS)
SLOW_LIBS   = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call port_libs,SS)
FAST_LIBS   = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call port_libs,FF)
MACRO_LIBS  = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF    = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS  = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
LEF_FILES   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Cells that the platform bars for routability, and RVT
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

export DESIGN MEMBERS THREADS RTL_FILES FLOW_SDC SYNTH_LIBS SLOW_LIBS FAST_LIBS \
       MACRO_LIBS LEF_FILES DONT_USE_CELLS LAYOUT_BASE LAYOUT_OVERLAY

# ==================================================================
# Stages
# ==================================================================

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
SCAN_DIR      = $(BUILD)/scan
PDN_DIR       = $(BUILD)/pdn
PLACE_DIR     = $(BUILD)/place
export SYNTH_DIR FLOORPLAN_DIR SCAN_DIR PDN_DIR PLACE_DIR

stage = scripts/stage.sh

LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(MEMBERS) $(THREADS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(LEF_FILES)
LAYOUT_FILES    = $(LAYOUT_BASE) $(LAYOUT_OVERLAY)
SETTINGS_ARGS   = $(foreach file,$(LAYOUT_FILES),--settings $(file))

.PHONY: synth floorplan scan pdn place ci-flow equivalence early check bench port-cycles enqueue-ready-fault link-buffer link-buffer-fault test signoff clean

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_FILE) lists no RTL files"; exit 1; }
	@test -n "$(MEMBERS)" || { echo "synth: $(DESIGN_FILE) defines no MEMBERS"; exit 1; }
	@$(stage) $(SYNTH_DIR) synth $(SYNTH_DIR)/synth.v \
	  "$(TOOL_VERSIONS) $(MEMBERS) $(THREADS) $(SYNTH_LIBS) $(MACRO_LIBS) $(LEF_FILES) $(DONT_USE_CELLS)" \
	  "$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl" -- \
	  $(run_synthesis)

floorplan: synth
	@$(stage) $(FLOORPLAN_DIR) floorplan $(FLOORPLAN_DIR)/floorplan.odb "$(LAYOUT_SETTINGS)" \
	  "$(SYNTH_DIR)/synth.v $(FLOW_SDC) $(LAYOUT_FILES) $(PIN_FILE) flow/floorplan.tcl flow/spare_cells.tcl" -- \
	  $(run_layout) flow/floorplan.tcl

# Release 3.0 takes release 2.0's place in the chip and keeps its pins.
# Their shapes are written from release 2.0's floorplan into a committed
# list, which the 1 GHz settings name; the released parts place their
# pins as before.
PIN_FILE = $(if $(IN_RELEASE),,flow/release2_pins.txt)

.PHONY: pin-list
pin-list:
	@$(MAKE) --no-print-directory release2-floorplan
	env PIN_DEF=build/$(DESIGN)_m16/floorplan/floorplan.def PIN_LIST=$(PIN_FILE) PIN_SOURCE="release 2.0's floorplan" \
	  $(run_layout) scripts/pin_list.tcl

scan: floorplan
	@$(stage) $(SCAN_DIR) scan $(SCAN_DIR)/scan.odb "$(LAYOUT_SETTINGS)" \
	  "$(FLOORPLAN_DIR)/floorplan.odb $(LAYOUT_FILES) flow/scan_swap.tcl" -- \
	  $(run_layout) flow/scan_swap.tcl

pdn: scan
	@$(stage) $(PDN_DIR) pdn $(PDN_DIR)/pdn.odb "$(LAYOUT_SETTINGS)" \
	  "$(SCAN_DIR)/scan.odb $(LAYOUT_FILES) flow/pdn.tcl" -- \
	  $(run_layout) flow/pdn.tcl

place: pdn
	@$(stage) $(PLACE_DIR) place $(PLACE_DIR)/placed.odb "$(LAYOUT_SETTINGS)" \
	  "$(PDN_DIR)/pdn.odb $(FLOW_SDC) $(LAYOUT_FILES) flow/place.tcl" -- \
	  $(run_layout) flow/place.tcl

# Synthesis, floorplan, grid, scan swap, placement and stitching. The
# stages fail on an unconstrained endpoint, an illegal macro and an
# unconnected supply; the logs show a constraint that names nothing.
ci-flow: stitch
	@if grep -E $(unmatched_constraint) $(SYNTH_DIR)/synth.log $(PLACE_DIR)/place.log $(STITCH_DIR)/stitch.log; then \
	  echo "ci-flow: a constraint names nothing"; exit 1; fi
	@echo "ci-flow: passed"

early: stitch
	signoff run $(SIGNOFF) --early $(STITCH_DIR)/stitched.def

check:
	python3 -m unittest tests/test_check_floorplan.py
	python3 scripts/check_floorplan.py --def $(STITCH_DIR)/stitched.def $(SETTINGS_ARGS) \
	  --lef $(LEF_FILES)

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench

# The main line's bench, with its throughput and latency goals, at other
# member counts
BENCH_MEMBERS = 8 13

.PHONY: bench-members
bench-members: $(foreach members,$(BENCH_MEMBERS),bench-m$(members))

bench-m%:
	@mkdir -p build/bench_m$*
	python3 scripts/design_members.py --design $(DESIGN_FILE) --members $* --out build/bench_m$*/design.json
	signoff run signoff/$(DESIGN)_members.toml -D members=$* --only design,bench,goals --out build/bench_m$*/signoff

# Cycle bounds at the ports at a fixed phase: refusal reports and the
# empty-queue latency behind a burst of enqueues, and the latency of each
# refill. PORT_RTL_DIR lets the planted fault below run it on a copy.
PORT_CYCLES_DIR ?= $(BUILD)/port_cycles
PORT_RTL_DIR    ?= .
IDCODE           = $(call design_key,defines.IDCODE)

port-cycles:
	@mkdir -p $(PORT_CYCLES_DIR)
	@cd $(PORT_RTL_DIR) && $(run_rtl_sim) -DMEMBERS=$(MEMBERS) "-DIDCODE=$(IDCODE)" \
	  $(addprefix $(CURDIR)/,$(wildcard models/cells/*.v) $(MACRO_MODELS)) $(RTL_FILES) \
	  $(CURDIR)/tests/unit/port_cycles_tb.sv --top port_cycles_tb > $(abspath $(PORT_CYCLES_DIR))/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|PASS|FAIL)|after its handshake|refill latencies' $(abspath $(PORT_CYCLES_DIR))/sim.log; \
	  test $$status -eq 0 && grep -q '^PASS port_cycles_tb' $(abspath $(PORT_CYCLES_DIR))/sim.log

# The enqueue port before its mend must fail the port cycle bounds
PORT_FAULT_PATCH = tests/faults/enqueue_ready_late.patch
PORT_FAULT_DIR   = $(BUILD)/faults/enqueue_ready_late

enqueue-ready-fault:
	@rm -rf $(PORT_FAULT_DIR)
	@mkdir -p $(PORT_FAULT_DIR)/tree
	@cp -r rtl $(PORT_FAULT_DIR)/tree/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(PORT_FAULT_DIR)/tree -i $(abspath $(PORT_FAULT_PATCH))
	@if $(MAKE) --no-print-directory port-cycles PORT_RTL_DIR=$(PORT_FAULT_DIR)/tree \
	    PORT_CYCLES_DIR=$(PORT_FAULT_DIR)/sim > $(PORT_FAULT_DIR)/port_cycles.log 2>&1; then \
	  echo "enqueue-ready-fault: the port bounds passed on the bad copy"; exit 1; fi
	@grep -m 1 -E 'refusal .* reported 6 cycles after its handshake' $(PORT_FAULT_DIR)/sim/sim.log && \
	  grep -m 1 -E 'output 12 cycles after its handshake behind a burst' $(PORT_FAULT_DIR)/sim/sim.log || \
	  { echo "enqueue-ready-fault: failed for another reason, log in $(PORT_FAULT_DIR)/sim/sim.log"; exit 1; }
	@echo "enqueue-ready-fault: the bad copy reported in the sixth cycle and took 12 cycles, as it must"

# Link memory writes that meet reads of their word, often in consecutive
# cycles, against a model of every link. A read and a write of one word
# in one cycle at a macro fails it too. LINK_RTL_DIR lets the planted
# fault below run it on a copy.
LINK_BUFFER_DIR ?= $(BUILD)/link_buffer
LINK_RTL_DIR    ?= .

link-buffer:
	@mkdir -p $(LINK_BUFFER_DIR)
	@cd $(LINK_RTL_DIR) && $(run_rtl_sim) -DMEMBERS=$(MEMBERS) "-DIDCODE=$(IDCODE)" \
	  $(addprefix $(CURDIR)/,$(wildcard models/cells/*.v) $(MACRO_MODELS)) $(RTL_FILES) \
	  $(CURDIR)/tests/unit/link_buffer_tb.sv --top link_buffer_tb > $(abspath $(LINK_BUFFER_DIR))/sim.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|PASS|FAIL)|reads checked' $(abspath $(LINK_BUFFER_DIR))/sim.log | head -n 12; \
	  test $$status -eq 0 && grep -q '^PASS link_buffer_tb' $(abspath $(LINK_BUFFER_DIR))/sim.log && \
	  ! grep -q 'read and write of word' $(abspath $(LINK_BUFFER_DIR))/sim.log

# A write that meets the buffered word in bank 6 taken as a miss must fail
# the link memory bench
LINK_FAULT_PATCH = tests/faults/link_buffer_hit_lost.patch
LINK_FAULT_DIR   = $(BUILD)/faults/link_buffer_hit_lost

link-buffer-fault:
	@rm -rf $(LINK_FAULT_DIR)
	@mkdir -p $(LINK_FAULT_DIR)/tree
	@cp -r rtl $(LINK_FAULT_DIR)/tree/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(LINK_FAULT_DIR)/tree -i $(abspath $(LINK_FAULT_PATCH))
	@if $(MAKE) --no-print-directory link-buffer LINK_RTL_DIR=$(LINK_FAULT_DIR)/tree \
	    LINK_BUFFER_DIR=$(LINK_FAULT_DIR)/sim > $(LINK_FAULT_DIR)/link_buffer.log 2>&1; then \
	  echo "link-buffer-fault: the link memory bench passed on the bad copy"; exit 1; fi
	@grep -m 1 -E '^ERROR: read of link [0-9]+ ' $(LINK_FAULT_DIR)/sim/sim.log || \
	  { echo "link-buffer-fault: failed for another reason, log in $(LINK_FAULT_DIR)/sim/sim.log"; exit 1; }
	@echo "link-buffer-fault: the bad copy returned a wrong link, as it must"

# What CI runs, in two lanes side by side: the benches, and the flow with
# its checks. Each step writes its log under build/test; the logs follow
# in order, then one closing line. The benches of the released parts are
# held by the lock and run with make bench-1.0, bench-1.1, bench-2.0 and
# bench-2.1.
TEST_BENCHES = bench bench-members port-cycles link-buffer
TEST_FLOW    = ci-flow equivalence early check
TEST_DIR     = build/test

test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	@run_lane() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step > $(TEST_DIR)/$$step.log 2>&1; then echo passed > $(TEST_DIR)/$$step.status; \
	    else echo failed > $(TEST_DIR)/$$step.status; fi; \
	  done; \
	}; \
	run_lane $(TEST_BENCHES) & \
	run_lane $(TEST_FLOW) & \
	wait; \
	passed=0; failed=0; \
	for step in $(TEST_BENCHES) $(TEST_FLOW); do \
	  echo "=== $$step"; \
	  cat $(TEST_DIR)/$$step.log; \
	  if [ "$$(cat $(TEST_DIR)/$$step.status 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

EQUIVALENCE_DIR = $(BUILD)/equivalence

equivalence:
	@test -f $(EQUIVALENCE_NETLIST) || { echo "equivalence: no netlist $(EQUIVALENCE_NETLIST), run make stitch first"; exit 1; }
	$(run_equivalence)

# ==================================================================
# Sign-off
# ==================================================================

# make signoff runs the main line, release 3.0, the 1 GHz part. The
# released parts sign off from their own copies (mk/release.mk): release
# 2.0 by make signoff-2.0, release 2.1, ECO 2 on it, by make eco2-signoff
# (mk/eco2.mk), releases 1.0 and 1.1 by make signoff-1.0 and make
# signoff-1.1 (mk/eco1.mk). SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-config

# One configuration: everything to GDS and the hand-off views, the
# sign-off command on the final database, then the project's own checks
# on the final netlist, the read-back of the views and the figures of
# the integration notes. The checks run whatever the verdict, and any
# failure fails.
SIGNOFF_DIR = $(BUILD)/signoff

signoff-config: handoff
	@status=0; \
	signoff run $(SIGNOFF) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k handoff-readback clock-figures port-figures path-figures $(MAIN_CHECKS) || status=1; \
	exit $$status

# Release 3.0 takes release 2.0's place in the chip, so its abstract
# view must keep release 2.0's outline, pins and pin order. The released
# parts have no such check.
MAIN_CHECKS = $(if $(IN_RELEASE),,lef-pins)
RELEASE2_LEF = build/$(DESIGN)_m16/views/$(DESIGN).lef

.PHONY: lef-pins
lef-pins: views
	@$(MAKE) --no-print-directory release2-views
	python3 scripts/compare_lef_pins.py --before $(RELEASE2_LEF) --after $(VIEWS_DIR)/$(DESIGN).lef

clean:
	rm -rf $(BUILD)

# ==================================================================
# Placement pictures, path groups and hold at the fast corner
# ==================================================================

.PHONY: place-pictures place-paths final-paths place-hold

PLACE_PICTURE    ?= doc/images/1g_placement.png
PLACE_CONGESTION ?= doc/images/1g_congestion.png

place-pictures: place
	env PICTURE_WIDTH=300 PICTURE_DEF=$(PLACE_DIR)/placed.def PICTURE_PNG=$(PLACE_PICTURE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/placement_picture.tcl
	python3 scripts/congestion_map.py --map $(PLACE_DIR)/congestion_map.txt --regions $(FLOORPLAN_DIR)/regions.txt \
	  --png $(PLACE_CONGESTION) > $(PLACE_DIR)/congestion_map.rpt

# Setup slack of the placed design by path group at the slow corner, in
# the functional mode and in BIST mode
GROUP_MODES = func mbist

# $(call path_groups,TARGET,DIR,DATABASE,SPEF)
define path_groups
	@for mode in $(GROUP_MODES); do \
	  env GROUP_MODE=$$mode GROUP_SDC=$(CONSTRAINTS)/$$mode.sdc GROUP_DIR=$(2) GROUP_DB=$(3) GROUP_SPEF=$(4) \
	    $(run_layout) scripts/path_groups.tcl > $(2)/path_groups_$$mode.log 2>&1 || \
	    { echo "$(1): $$mode failed, log in $(2)/path_groups_$$mode.log"; exit 1; }; \
	done
	@cat $(2)/path_groups_func.rpt
	@tail -n +2 $(2)/path_groups_mbist.rpt
endef

place-paths: place
	$(call path_groups,place-paths,$(PLACE_DIR),$(PLACE_DIR)/placed.odb,)

# The same groups on the final database, with the hand-off parasitics
# and the built clock tree
final-paths:
	@for file in $(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef; do \
	  test -f $$file || { echo "final-paths: $$file is missing, run make views first"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)
	$(call path_groups,final-paths,$(CHECKS_DIR),$(FINAL_DIR)/final.odb,$(VIEWS_DIR)/$(DESIGN).spef)

place-hold: place
	$(run_layout) scripts/placed_hold.tcl
