# ------------------------------------------------------------------
# backend.mk    Scan stitching, clock trees, routing and hand-off
# ------------------------------------------------------------------

STITCH_DIR = $(BUILD)/stitch
CTS_DIR    = $(BUILD)/cts
ROUTE_DIR  = $(BUILD)/route
ECO_DIR    = $(BUILD)/eco
FINAL_DIR  = $(BUILD)/final
VIEWS_DIR  = $(BUILD)/views
export STITCH_DIR CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR VIEWS_DIR

# The router runs on more threads than the other stages
ROUTE_THREADS ?= 8
export ROUTE_THREADS

# Every constraint file, and the mode that the hand-off views time
SDC_FILES   = $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl)
HANDOFF_SDC = $(dir $(FLOW_SDC))func.sdc
export HANDOFF_SDC

PYTHON_EXE ?= /opt/eda/bin/python3
GDS_FILES   = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP   = $(PLATFORM_DIR)/KLayout/asap7.lyt

BACKEND_SETTINGS = $(LAYOUT_SETTINGS) $(ROUTE_THREADS)

.PHONY: stitch cts route eco finish views gds picture layout-picture handoff

# ==================================================================
# Stages
# ==================================================================

stitch: place
	@$(stage) $(STITCH_DIR) stitch $(STITCH_DIR)/stitched.odb "$(BACKEND_SETTINGS)" \
	  "$(PLACE_DIR)/placed.odb $(SDC_FILES) $(LAYOUT_FILES) flow/scan_stitch.tcl" -- \
	  $(run_layout) flow/scan_stitch.tcl

cts: stitch
	@$(stage) $(CTS_DIR) cts $(CTS_DIR)/cts.odb "$(BACKEND_SETTINGS)" \
	  "$(STITCH_DIR)/stitched.odb $(SDC_FILES) $(LAYOUT_FILES) flow/cts.tcl" -- \
	  $(run_layout) flow/cts.tcl

route: cts
	@$(stage) $(ROUTE_DIR) route $(ROUTE_DIR)/route.odb "$(BACKEND_SETTINGS)" \
	  "$(CTS_DIR)/cts.odb $(SDC_FILES) $(LAYOUT_FILES) flow/route.tcl" -- \
	  $(run_layout) flow/route.tcl

# Parasitics come from a session of their own, since extraction drops
# the router's patches from the database that it reads
eco: route
	@$(stage) $(ECO_DIR) extract $(ECO_DIR)/route.spef "$(BACKEND_SETTINGS)" \
	  "$(ROUTE_DIR)/route.odb $(LAYOUT_FILES) flow/extract.tcl" -- \
	  env EXTRACT_DB=$(ROUTE_DIR)/route.odb EXTRACT_SPEF=$(ECO_DIR)/route.spef \
	  $(run_layout) flow/extract.tcl
	@$(stage) $(ECO_DIR) eco $(ECO_DIR)/eco.odb "$(BACKEND_SETTINGS)" \
	  "$(ROUTE_DIR)/route.odb $(ECO_DIR)/route.spef $(SDC_FILES) $(LAYOUT_FILES) flow/eco.tcl" -- \
	  $(run_layout) flow/eco.tcl

finish: eco
	@$(stage) $(FINAL_DIR) finish $(FINAL_DIR)/final.odb "$(BACKEND_SETTINGS)" \
	  "$(ECO_DIR)/eco.odb $(STITCH_DIR)/scan_chains.txt $(SDC_FILES) $(LAYOUT_FILES) flow/finish.tcl" -- \
	  $(run_layout) flow/finish.tcl

# ==================================================================
# Hand-off views
# ==================================================================

VIEW_MODES  = func shift capture mbist

# The stage that writes the final database; an ECO writes its own
FINAL_STAGE ?= finish
CHAIN_VIEW  = $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt

# The spare cell list, where the settings place spares
SPARE_VIEW  = $(if $(LAYOUT_OVERLAY),$(if $(shell grep -l '^set spare_island' $(LAYOUT_OVERLAY)),$(VIEWS_DIR)/$(DESIGN)_spare_cells.txt))

# A change in metal names the spares that it takes up in a record of its
# own. The chain and spare views and the read-back then hold every spare
# to it; left empty, they stay as for a release that takes none.
TAKEN_SPARES ?=
taken_inputs = $(if $(TAKEN_SPARES), $(TAKEN_SPARES) scripts/taken_spares.tcl)
taken_env    = $(if $(TAKEN_SPARES), TAKEN_SPARES=$(TAKEN_SPARES))

# Every view is written from the final database. The Liberty views take
# one session for each corner, so that each holds its own delays.
views: $(FINAL_STAGE)
	@$(stage) $(VIEWS_DIR) extract $(VIEWS_DIR)/$(DESIGN).spef "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb $(LAYOUT_FILES) flow/extract.tcl" -- \
	  env EXTRACT_DB=$(FINAL_DIR)/final.odb EXTRACT_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	  $(run_layout) flow/extract.tcl
	@for corner in slow fast; do \
	  $(stage) $(VIEWS_DIR) view_$$corner $(VIEWS_DIR)/$(DESIGN)_$$corner.lib "$(BACKEND_SETTINGS)" \
	    "$(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SDC_FILES) $(LAYOUT_FILES) flow/timing_view.tcl" -- \
	    env VIEW_CORNER=$$corner $(run_layout) flow/timing_view.tcl || exit 1; \
	done
	@$(stage) $(VIEWS_DIR) abstract $(VIEWS_DIR)/$(DESIGN).lef "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb $(LAYOUT_FILES) flow/abstract_view.tcl" -- \
	  $(run_layout) flow/abstract_view.tcl
	@for mode in $(VIEW_MODES); do \
	  $(stage) $(VIEWS_DIR) sdc_$$mode $(VIEWS_DIR)/sdc/$$mode.sdc "$(BACKEND_SETTINGS)" \
	    "$(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SDC_FILES) $(LAYOUT_FILES) flow/constraints_view.tcl" -- \
	    env VIEW_MODE=$$mode $(run_layout) flow/constraints_view.tcl || exit 1; \
	done
	@$(stage) $(VIEWS_DIR) chains $(CHAIN_VIEW) "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb $(LAYOUT_FILES) scripts/chain_order.tcl$(taken_inputs)" -- \
	  env CHAIN_FILE=$(CHAIN_VIEW)$(taken_env) $(run_layout) scripts/chain_order.tcl
	@if [ -n "$(SPARE_VIEW)" ]; then \
	  $(stage) $(VIEWS_DIR) spares $(SPARE_VIEW) "$(BACKEND_SETTINGS)" \
	    "$(FINAL_DIR)/final.odb $(LAYOUT_FILES) scripts/spare_list.tcl$(taken_inputs)" -- \
	    env SPARE_FILE=$(SPARE_VIEW)$(taken_env) $(run_layout) scripts/spare_list.tcl; fi

gds: $(FINAL_STAGE)
	@$(stage) $(FINAL_DIR) gds $(FINAL_DIR)/$(DESIGN).gds "$(GDS_FILES) $(LAYER_MAP) $(LEF_FILES)" \
	  "$(FINAL_DIR)/final.def scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DIR)/final.def --top $(DESIGN) \
	    --tech $(LAYER_MAP) $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --black-box 'fake.*' --out $(FINAL_DIR)/$(DESIGN).gds

picture: $(FINAL_STAGE)
	@$(stage) $(FINAL_DIR) picture $(FINAL_DIR)/$(DESIGN).png "$(LEF_FILES)" \
	  "$(FINAL_DIR)/final.def scripts/layout_picture.tcl" -- \
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=$(FINAL_DIR)/$(DESIGN).png \
	  openroad -no_init -exit scripts/layout_picture.tcl

# The GDS is merged beside the final database, where sign-off reads it,
# and copied to the views
handoff: views gds picture
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds

# The README's picture of the final layout; each release's make names
# its own
LAYOUT_PICTURE ?= doc/images/layout_1g.png

layout-picture: picture
	cp $(FINAL_DIR)/$(DESIGN).png $(LAYOUT_PICTURE)

# ==================================================================
# Read-back of the hand-off views
# ==================================================================

# Each view is read in a fresh session and compared with the final
# database, which sessions of its own time with the source constraints
# and the extracted parasitics. A view can be replaced on the command
# line (READBACK_LEF=file) to see the check fail.
READBACK_DIR     = $(VIEWS_DIR)/readback
READBACK_RPT     = $(VIEWS_DIR)/readback.rpt
READBACK_LEF     ?= $(VIEWS_DIR)/$(DESIGN).lef
READBACK_GDS     ?= $(VIEWS_DIR)/$(DESIGN).gds
READBACK_LIB_DIR ?= $(VIEWS_DIR)
READBACK_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
READBACK_SPEF    ?= $(VIEWS_DIR)/$(DESIGN).spef
READBACK_SDC_DIR ?= $(VIEWS_DIR)/sdc
READBACK_CHAINS  ?= $(CHAIN_VIEW)
READBACK_STITCHED ?= $(STITCH_DIR)/scan_chains.txt
export READBACK_DIR

READBACK_DATABASE = func_slow func_fast shift_slow capture_slow mbist_slow
READBACK_RECORDS  = liberty_slow liberty_fast lef gds netlist_func netlist_shift netlist_capture netlist_mbist chains \
                    $(if $(SPARE_VIEW),spares)

# $(call readback,NAME,COMMAND): one session, its output in NAME.log
define readback
	@echo "handoff-readback: $(1)"
	@$(2) > $(READBACK_DIR)/$(1).log 2>&1 || \
	  echo "handoff-readback: $(1) failed, log in $(READBACK_DIR)/$(1).log"

endef

# $(call readback_netlist,MODE)
readback_netlist = $(call readback,netlist_$(1),env READBACK_MODE=$(1) \
  READBACK_FACTS=$(READBACK_DIR)/database_$(1)_slow.txt READBACK_RECORD=$(READBACK_DIR)/netlist_$(1).txt \
  READBACK_NETLIST=$(READBACK_NETLIST) READBACK_SPEF=$(READBACK_SPEF) READBACK_SDC_DIR=$(READBACK_SDC_DIR) \
  $(if $(filter func,$(1)),READBACK_CHAINS=$(READBACK_CHAINS)) $(run_timing_check) scripts/readback_netlist.tcl)

.PHONY: handoff-readback

handoff-readback:
	@rm -rf $(READBACK_DIR) $(READBACK_RPT)
	@mkdir -p $(READBACK_DIR)
	$(foreach session,$(READBACK_DATABASE),$(call readback,database_$(session),env \
	  READBACK_MODE=$(word 1,$(subst _, ,$(session))) READBACK_CORNER=$(word 2,$(subst _, ,$(session))) \
	  READBACK_FACTS=$(READBACK_DIR)/database_$(session).txt $(run_timing_check) scripts/readback_database.tcl))
	$(foreach corner,slow fast,$(call readback,liberty_$(corner),env READBACK_CORNER=$(corner) \
	  READBACK_LIBERTY=$(READBACK_LIB_DIR)/$(DESIGN)_$(corner).lib READBACK_FACTS=$(READBACK_DIR)/database_func_$(corner).txt \
	  READBACK_RECORD=$(READBACK_DIR)/liberty_$(corner).txt $(run_timing_check) scripts/readback_liberty.tcl))
	$(call readback,lef,env READBACK_LEF=$(READBACK_LEF) READBACK_FACTS=$(READBACK_DIR)/database_func_slow.txt \
	  READBACK_RECORD=$(READBACK_DIR)/lef.txt $(run_timing_check) scripts/readback_lef.tcl)
	$(call readback,gds,$(PYTHON_EXE) scripts/readback_gds.py --gds $(READBACK_GDS) --top $(DESIGN) \
	  --facts $(READBACK_DIR)/database_func_slow.txt --record $(READBACK_DIR)/gds.txt)
	$(foreach mode,$(VIEW_MODES),$(call readback_netlist,$(mode)))
	@for mode in $(VIEW_MODES); do \
	  if grep -qE $(unmatched_constraint) $(READBACK_DIR)/netlist_$$mode.log; then \
	    { echo "sdc $$mode: a constraint names nothing, log in $(READBACK_DIR)/netlist_$$mode.log"; \
	      echo "netlist $$mode: failed"; } >> $(READBACK_DIR)/netlist_$$mode.txt; fi; \
	done
	$(call readback,chains,python3 scripts/readback_chains.py --chains $(READBACK_CHAINS) \
	  --stitched $(READBACK_STITCHED) $(SETTINGS_ARGS) --record $(READBACK_DIR)/chains.txt)
	$(if $(SPARE_VIEW),$(call readback,spares,python3 scripts/readback_spares.py --spares $(SPARE_VIEW) \
	  --def $(FINAL_DIR)/final.def --netlist $(READBACK_NETLIST)$(if $(TAKEN_SPARES), --taken $(TAKEN_SPARES) \
	  --chains $(READBACK_CHAINS) --lef $(CELL_LEFS)) --record $(READBACK_DIR)/spares.txt))
	@failed=0; \
	{ echo "Read-back of the hand-off views of $(DESIGN), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "Views in $(VIEWS_DIR), compared with $(FINAL_DIR)/final.odb"; \
	  for record in $(READBACK_RECORDS); do \
	    echo; \
	    file=$(READBACK_DIR)/$$record.txt; \
	    if [ -f $$file ] && tail -n 1 $$file | grep -qE ': passed( |$$)'; then cat $$file; \
	    else failed=$$((failed + 1)); test -f $$file && cat $$file; \
	      tail -n 1 $$file 2>/dev/null | grep -qE ': failed( |$$)' || echo "$$record: failed, no verdict, log in $(READBACK_DIR)/$$record.log"; fi; \
	  done; \
	  echo; \
	  if [ $$failed -eq 0 ]; then echo "handoff-readback: passed"; \
	  else echo "handoff-readback: failed ($$failed of $(words $(READBACK_RECORDS)) views)"; fi; \
	} > $(READBACK_RPT); \
	grep -E ': (passed|failed)|  (differs|missing)$$|no verdict' $(READBACK_RPT); \
	test $$failed -eq 0
