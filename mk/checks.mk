# ------------------------------------------------------------------
# checks.mk    Own target checks and netlist simulations
# ------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR  = $(BUILD)/checks
FINAL_DIR  ?= $(BUILD)/final
VIEWS_DIR  ?= $(BUILD)/views

# Inputs, the final database unless given on the command line. The SPEF
# is the hand-off view, the layout tool's extraction, which holds about
# 9% more wire capacitance than the sign-off command's own extraction of
# the same database. Setup therefore reads about 16 ps lower here on the
# worst path, and hold up to 2 ps higher at the fast corner.
CHECK_DEF        ?= $(FINAL_DIR)/final.def
CHECK_SPEF       ?= $(VIEWS_DIR)/$(DESIGN).spef
CHECK_NETLIST    ?= $(FINAL_DIR)/final.v
CHAIN_ORDER      ?= $(FINAL_DIR)/scan_chains.txt
CHECK_REGIONS    ?= $(FLOORPLAN_DIR)/regions.txt
CLOCK_TREE_SDC   ?= $(CONSTRAINTS)/func.sdc
CHECK_PARASITICS ?= spef
HOLD_NAMES       ?=
CAPTURE_DEF      ?= $(CHECK_DEF)
CAPTURE_SDC      ?= $(CONSTRAINTS)/capture.sdc
CAPTURE_SPEF     ?= $(CHECK_SPEF)

CELL_MODELS  = $(CHECKS_DIR)/cells/cells.f
MACRO_MODELS = models/fakeram7_2048x39.v models/fakeregfile_128x64.v
LEF_LIST     = $(foreach lef,$(LEF_FILES),$(lef))

.PHONY: checks layout-checks netlist-sims check-clock-tree clock-figures port-figures path-figures check-vt \
        check-hold check-density check-scan-chains capture-skew sim-scan sim-bist sim-bist-faults \
        sim-xcheck cell-models test-checks unit-cells

checks: layout-checks netlist-sims
layout-checks: check-clock-tree check-vt check-hold check-density check-scan-chains capture-skew
netlist-sims: sim-scan sim-bist sim-bist-faults sim-xcheck

# A check's output goes to its log, its figures to the terminal. It
# fails on a missing input, a non-zero exit or a missing verdict.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@for file in $(CHECK_INPUTS); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@echo "$@: $(firstword $(CHECK_INPUTS))"
	@$(CHECK_COMMAND) > $(CHECKS_DIR)/$@.log 2>&1; status=$$?; \
	  grep -E '$(CHECK_FIGURES)' $(CHECKS_DIR)/$@.log; \
	  grep -qE '$(CHECK_VERDICT)' $(CHECKS_DIR)/$@.log || status=1; \
	  test $$status -eq 0 || echo "$@: failed, log in $(CHECKS_DIR)/$@.log"; \
	  exit $$status
endef

# ==================================================================
# Layout checks
# ==================================================================

# Parasitics from the SPEF; 'placement' estimates them for a tree before routing
check-clock-tree: CHECK_INPUTS  = $(CHECK_DEF) $(CLOCK_TREE_SDC) $(if $(filter spef,$(CHECK_PARASITICS)),$(CHECK_SPEF))
check-clock-tree: CHECK_COMMAND = env CLOCK_TREE_DEF=$(CHECK_DEF) CLOCK_TREE_SPEF=$(CHECK_SPEF) \
                                  CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) CLOCK_TREE_PARASITICS=$(CHECK_PARASITICS) \
                                  $(run_timing_check) scripts/clock_tree.tcl
check-clock-tree: CHECK_FIGURES = ^(Sinks|Parasitics|Earliest|clock_|clock tree:)
check-clock-tree: CHECK_VERDICT = ^clock_skew_ps
check-clock-tree:
	$(run_check)

check-vt: CHECK_INPUTS  = $(CHECK_DEF)
check-vt: CHECK_COMMAND = python3 scripts/vt_share.py --def $(CHECK_DEF) --lef $(LEF_LIST)
check-vt: CHECK_FIGURES = ^(SLVT|slvt_share|vt share)
check-vt: CHECK_VERDICT = ^slvt_share_pct
check-vt:
	$(run_check)

check-hold: CHECK_INPUTS  = $(CHECK_DEF)
check-hold: CHECK_COMMAND = python3 scripts/hold_buffers.py --def $(CHECK_DEF) --lef $(LEF_LIST) \
                            $(foreach name,$(HOLD_NAMES),--name '$(name)')
check-hold: CHECK_FIGURES = ^(hold)
check-hold: CHECK_VERDICT = ^hold_buffer_area_pct
check-hold:
	$(run_check)

check-density: CHECK_INPUTS  = $(CHECK_DEF) $(CHECK_REGIONS)
check-density: CHECK_COMMAND = python3 scripts/region_density.py --def $(CHECK_DEF) --lef $(LEF_LIST) \
                               --regions $(CHECK_REGIONS) $(SETTINGS_ARGS)
check-density: CHECK_FIGURES = ^(region|[a-z]+ +[0-9]|core_)
check-density: CHECK_VERDICT = ^region_density
check-density:
	$(run_check)

check-scan-chains: CHECK_INPUTS  = $(CHAIN_ORDER)
check-scan-chains: CHECK_COMMAND = python3 scripts/scan_chains.py --chains $(CHAIN_ORDER) \
                                   $(SETTINGS_ARGS) --lengths $(CHECKS_DIR)/chain_lengths.txt
check-scan-chains: CHECK_FIGURES = ^(PASS|FAIL|scan chains)
check-scan-chains: CHECK_VERDICT = ^scan chains: passed
check-scan-chains:
	$(run_check)

# Hold between clk and hclk in capture with either clock 60 ps late
capture-skew: CHECK_INPUTS  = $(CAPTURE_DEF) $(CAPTURE_SDC) $(CAPTURE_SPEF)
capture-skew: CHECK_COMMAND = env CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_SDC=$(CAPTURE_SDC) \
                              CAPTURE_SPEF=$(CAPTURE_SPEF) $(run_timing_check) scripts/capture_skew.tcl
capture-skew: CHECK_FIGURES = ^capture
capture-skew: CHECK_VERDICT = ^capture_skew: PASS
capture-skew:
	$(run_check)

# Insertion delay, mean arrival and skew of the core and fabric clocks at
# both corners, for the integration notes. The limits apply to clk at the
# slow corner. TCK is left out, because the script times rising edges
# and six of the TAP's registers take the falling one.
CLOCK_FIGURES = $(CHECKS_DIR)/clock_figures.rpt

define clock_figure
	@env CLOCK_TREE_CLOCK=$(1) CLOCK_TREE_LIBS="$(if $(filter fast,$(2)),$(FAST_LIBS),$(SLOW_LIBS))" \
	  CLOCK_TREE_DEF=$(CHECK_DEF) CLOCK_TREE_SPEF=$(CHECK_SPEF) CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
	  CLOCK_TREE_PARASITICS=spef $(run_timing_check) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_$(1)_$(2).log 2>&1 || \
	  { echo "clock-figures: $(1) at the $(2) corner failed, log in $(CHECKS_DIR)/clock_$(1)_$(2).log"; exit 1; }
	@awk -v clock=$(1) -v corner=$(2) '/^Sinks:/ {sinks = $$2; sub(/,/, "", sinks)} /^Earliest/ {earliest = $$3} \
	  /^clock_mean_ps/ {mean = $$2} /^clock_insertion_ps/ {insertion = $$2} /^clock_skew_ps/ {skew = $$2} \
	  END {if (skew == "" || mean == "") exit 1; \
	       printf "%-6s %-6s %6s %9s %7s %10s %6s\n", clock, corner, sinks, earliest, mean, insertion, skew}' \
	  $(CHECKS_DIR)/clock_$(1)_$(2).log >> $(CLOCK_FIGURES) || \
	  { echo "clock-figures: no figures in $(CHECKS_DIR)/clock_$(1)_$(2).log"; exit 1; }

endef

clock-figures: CHECK_INPUTS = $(CHECK_DEF) $(CLOCK_TREE_SDC) $(CHECK_SPEF)
clock-figures:
	@for file in $(CHECK_INPUTS); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)
	@printf '%-6s %-6s %6s %9s %7s %10s %6s\n' clock corner sinks earliest mean insertion skew > $(CLOCK_FIGURES)
	$(foreach clock,clk hclk,$(foreach corner,slow fast,$(call clock_figure,$(clock),$(corner))))
	@cat $(CLOCK_FIGURES)

# Worst setup and hold slack of each port group and at the macros' data
# pins in the functional mode
PORT_FIGURES = $(CHECKS_DIR)/port_figures.rpt

port-figures: CHECK_INPUTS = $(CHECK_DEF) $(CLOCK_TREE_SDC) $(CHECK_SPEF)
port-figures:
	@for file in $(CHECK_INPUTS); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)
	@printf '%-6s %-6s %-13s %5s %5s %10s %9s\n' corner edge group pins timed setup_ps hold_ps > $(PORT_FIGURES)
	@for corner in slow fast; do \
	  env PORT_CORNER=$$corner PORT_DEF=$(CHECK_DEF) PORT_SPEF=$(CHECK_SPEF) PORT_SDC=$(CLOCK_TREE_SDC) \
	    $(run_timing_check) scripts/port_figures.tcl > $(CHECKS_DIR)/ports_$$corner.log 2>&1 || \
	    { echo "$@: $$corner corner failed, log in $(CHECKS_DIR)/ports_$$corner.log"; exit 1; }; \
	  grep -E "^$$corner " $(CHECKS_DIR)/ports_$$corner.log >> $(PORT_FIGURES) || \
	    { echo "$@: no figures in $(CHECKS_DIR)/ports_$$corner.log"; exit 1; }; \
	done
	@echo >> $(PORT_FIGURES)
	@grep -m 1 -E '^arrival +corner' $(CHECKS_DIR)/ports_slow.log >> $(PORT_FIGURES)
	@for corner in slow fast; do \
	  test $$(grep -cE "^arrival +$$corner " $(CHECKS_DIR)/ports_$$corner.log) -eq 5 || \
	    { echo "$@: port register arrivals missing, log in $(CHECKS_DIR)/ports_$$corner.log"; exit 1; }; \
	  grep -E "^arrival +$$corner " $(CHECKS_DIR)/ports_$$corner.log >> $(PORT_FIGURES); \
	done
	@cat $(PORT_FIGURES)

# Setup slack of the watched internal paths at the slow corner: ECO 1's
# admission path, the scheduler's grant-to-refill path and the arbiters
PATH_FIGURES = $(CHECKS_DIR)/path_figures.rpt

path-figures: CHECK_INPUTS = $(CHECK_DEF) $(CLOCK_TREE_SDC) $(CHECK_SPEF)
path-figures:
	@for file in $(CHECK_INPUTS); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)
	@env PATH_DEF=$(CHECK_DEF) PATH_SPEF=$(CHECK_SPEF) PATH_SDC=$(CLOCK_TREE_SDC) \
	  $(run_timing_check) scripts/path_figures.tcl > $(CHECKS_DIR)/paths.log 2>&1 || \
	  { echo "$@: failed, log in $(CHECKS_DIR)/paths.log"; exit 1; }
	@grep -E '^(path|worst|admission|grant_to_refill|member_arbiters|class_arbiter) ' $(CHECKS_DIR)/paths.log > $(PATH_FIGURES)
	@test $$(wc -l < $(PATH_FIGURES)) -eq 6 || { echo "$@: figures missing, log in $(CHECKS_DIR)/paths.log"; exit 1; }
	@cat $(PATH_FIGURES)

# ==================================================================
# Cells by unit
# ==================================================================

# The synthesized cells shared out by unit as in the specification's
# cell budget. A cell that no unit takes fails the target.
UNIT_CELLS = $(SYNTH_DIR)/unit_cells.rpt

unit-cells: synth
	python3 scripts/unit_cells.py --netlist $(SYNTH_DIR)/synth.v --lib $(SYNTH_LIBS) $(MACRO_LIBS) \
	  --macros $(MACROS) --report $(UNIT_CELLS)

# ==================================================================
# Netlist simulations
# ==================================================================

# Run-time copies of the kit's cell models under every flavour's names
cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.py $(wildcard models/cells/*.v)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --own models/cells --out $(dir $@)

define netlist_sim
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' "-f $(CELL_MODELS)" "+incdir+$(TB_DIR)" $(SIM_DEFINES) $(SIM_SOURCES) > $(CHECKS_DIR)/$@.f
	$(run_check)
endef

# The BIST and unknown-output benches take the clock periods and the
# IDCODE of the configuration from its design description. The released
# parts' own benches ignore both.
SIM_CLOCKS ?= $(shell python3 -c 'import json; clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"]}; \
                print("+period_ns=%s +hclk_period_ns=%s +tck_period_ns=%s" % (clocks["clk"], clocks["hclk"], clocks["tck"]))')
SIM_IDCODE ?= $(shell python3 scripts/design_key.py $(DESIGN_FILE) defines.IDCODE 2>/dev/null)

# Macro shells stand in for the models, since shifting drives their pins at random
sim-scan: CHECK_INPUTS  = $(CHECK_NETLIST) $(CHECKS_DIR)/chain_lengths.txt
sim-scan: SIM_SOURCES   = $(TB_DIR)/scan_shift_macros.sv $(CHECK_NETLIST) $(TB_DIR)/scan_shift_tb.sv
sim-scan: CHECK_COMMAND = $(run_netlist_sim) -f $(CHECKS_DIR)/$@.f --top scan_shift_tb \
                          +chain_lengths=$(CHECKS_DIR)/chain_lengths.txt
sim-scan: CHECK_FIGURES = ^(SCAN|ERROR)
sim-scan: CHECK_VERDICT = ^SCAN PASS
sim-scan: check-scan-chains $(CELL_MODELS)
	$(netlist_sim)

sim-bist: CHECK_INPUTS  = $(CHECK_NETLIST)
sim-bist: SIM_DEFINES   = $(if $(SIM_IDCODE),"+define+IDCODE=$(SIM_IDCODE)")
sim-bist: SIM_SOURCES   = $(MACRO_MODELS) $(CHECK_NETLIST) $(TB_DIR)/bist_netlist_tb.sv
sim-bist: CHECK_COMMAND = $(run_netlist_sim) -f $(CHECKS_DIR)/$@.f --top bist_netlist_tb $(SIM_CLOCKS)
sim-bist: CHECK_FIGURES = ^(Clocks|IDCODE|Status|BIST|ERROR)
sim-bist: CHECK_VERDICT = ^BIST PASS
sim-bist: $(CELL_MODELS)
	$(netlist_sim)

# The fault schedule of the bench's bist_faults run
BIST_FAULTS ?= $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
                 print(" ".join(word for run in runs for word in run.split() if word.startswith("+mem_fault=")))')

sim-bist-faults: CHECK_INPUTS  = $(CHECK_NETLIST)
sim-bist-faults: SIM_DEFINES   = $(if $(SIM_IDCODE),"+define+IDCODE=$(SIM_IDCODE)")
sim-bist-faults: SIM_SOURCES   = $(MACRO_MODELS) $(CHECK_NETLIST) $(TB_DIR)/bist_netlist_tb.sv
sim-bist-faults: CHECK_COMMAND = $(run_netlist_sim) -f $(CHECKS_DIR)/$@.f --top bist_netlist_tb '$(BIST_FAULTS)' \
                                 $(SIM_CLOCKS)
sim-bist-faults: CHECK_FIGURES = ^(Clocks|IDCODE|Status|BIST|ERROR)
sim-bist-faults: CHECK_VERDICT = ^BIST FAULTS PASS
sim-bist-faults: $(CELL_MODELS)
	$(netlist_sim)

sim-xcheck: CHECK_INPUTS  = $(CHECK_NETLIST)
sim-xcheck: SIM_DEFINES   = $(if $(SIM_IDCODE),"+define+IDCODE=$(SIM_IDCODE)")
sim-xcheck: SIM_SOURCES   = $(MACRO_MODELS) $(CHECK_NETLIST) $(TB_DIR)/xcheck_tb.sv
sim-xcheck: CHECK_COMMAND = $(run_netlist_sim) -f $(CHECKS_DIR)/$@.f --top xcheck_tb $(SIM_CLOCKS)
sim-xcheck: CHECK_FIGURES = ^(Clocks|IDCODE|XCHECK|Checked|ERROR)
sim-xcheck: CHECK_VERDICT = ^XCHECK PASS
sim-xcheck: $(CELL_MODELS)
	$(netlist_sim)

# ==================================================================
# Tests of the checks
# ==================================================================

CHECK_TESTS = tests/test_layout_checks.py tests/test_scan_chains.py tests/test_clock_tree.py \
              tests/test_scan_shift_bench.py

test-checks: $(CELL_MODELS)
	CHECK_CELL_LIST=$(abspath $(CELL_MODELS)) python3 -m pytest -q $(CHECK_TESTS)
