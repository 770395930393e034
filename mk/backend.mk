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
	  "$(PLACE_DIR)/placed.odb $(SDC_FILES) flow/settings.tcl flow/scan_stitch.tcl" -- \
	  $(run_layout) flow/scan_stitch.tcl

cts: stitch
	@$(stage) $(CTS_DIR) cts $(CTS_DIR)/cts.odb "$(BACKEND_SETTINGS)" \
	  "$(STITCH_DIR)/stitched.odb $(SDC_FILES) flow/settings.tcl flow/cts.tcl" -- \
	  $(run_layout) flow/cts.tcl

route: cts
	@$(stage) $(ROUTE_DIR) route $(ROUTE_DIR)/route.odb "$(BACKEND_SETTINGS)" \
	  "$(CTS_DIR)/cts.odb $(SDC_FILES) flow/settings.tcl flow/route.tcl" -- \
	  $(run_layout) flow/route.tcl

# Parasitics come from a session of their own, since extraction drops
# the router's patches from the database that it reads
eco: route
	@$(stage) $(ECO_DIR) extract $(ECO_DIR)/route.spef "$(BACKEND_SETTINGS)" \
	  "$(ROUTE_DIR)/route.odb flow/settings.tcl flow/extract.tcl" -- \
	  env EXTRACT_DB=$(ROUTE_DIR)/route.odb EXTRACT_SPEF=$(ECO_DIR)/route.spef \
	  $(run_layout) flow/extract.tcl
	@$(stage) $(ECO_DIR) eco $(ECO_DIR)/eco.odb "$(BACKEND_SETTINGS)" \
	  "$(ROUTE_DIR)/route.odb $(ECO_DIR)/route.spef $(SDC_FILES) flow/settings.tcl flow/eco.tcl" -- \
	  $(run_layout) flow/eco.tcl

finish: eco
	@$(stage) $(FINAL_DIR) finish $(FINAL_DIR)/final.odb "$(BACKEND_SETTINGS)" \
	  "$(ECO_DIR)/eco.odb $(STITCH_DIR)/scan_chains.txt $(SDC_FILES) flow/settings.tcl flow/finish.tcl" -- \
	  $(run_layout) flow/finish.tcl

# ==================================================================
# Hand-off views
# ==================================================================

VIEW_MODES  = func shift capture mbist
CHAIN_VIEW  = $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt

# Every view is written from the final database. The Liberty views take
# one session for each corner, so that each holds its own delays.
views: finish
	@$(stage) $(VIEWS_DIR) extract $(VIEWS_DIR)/$(DESIGN).spef "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb flow/settings.tcl flow/extract.tcl" -- \
	  env EXTRACT_DB=$(FINAL_DIR)/final.odb EXTRACT_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	  $(run_layout) flow/extract.tcl
	@for corner in slow fast; do \
	  $(stage) $(VIEWS_DIR) view_$$corner $(VIEWS_DIR)/$(DESIGN)_$$corner.lib "$(BACKEND_SETTINGS)" \
	    "$(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SDC_FILES) flow/settings.tcl flow/timing_view.tcl" -- \
	    env VIEW_CORNER=$$corner $(run_layout) flow/timing_view.tcl || exit 1; \
	done
	@$(stage) $(VIEWS_DIR) abstract $(VIEWS_DIR)/$(DESIGN).lef "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb flow/settings.tcl flow/abstract_view.tcl" -- \
	  $(run_layout) flow/abstract_view.tcl
	@for mode in $(VIEW_MODES); do \
	  $(stage) $(VIEWS_DIR) sdc_$$mode $(VIEWS_DIR)/sdc/$$mode.sdc "$(BACKEND_SETTINGS)" \
	    "$(FINAL_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SDC_FILES) flow/settings.tcl flow/constraints_view.tcl" -- \
	    env VIEW_MODE=$$mode $(run_layout) flow/constraints_view.tcl || exit 1; \
	done
	@$(stage) $(VIEWS_DIR) chains $(CHAIN_VIEW) "$(BACKEND_SETTINGS)" \
	  "$(FINAL_DIR)/final.odb flow/settings.tcl scripts/chain_order.tcl" -- \
	  env CHAIN_FILE=$(CHAIN_VIEW) $(run_layout) scripts/chain_order.tcl

gds: finish
	@$(stage) $(FINAL_DIR) gds $(FINAL_DIR)/$(DESIGN).gds "$(GDS_FILES) $(LAYER_MAP) $(LEF_FILES)" \
	  "$(FINAL_DIR)/final.def scripts/merge_gds.py" -- \
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DIR)/final.def --top $(DESIGN) \
	    --tech $(LAYER_MAP) $(foreach lef,$(LEF_FILES),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    --black-box 'fake.*' --out $(FINAL_DIR)/$(DESIGN).gds

picture: finish
	@$(stage) $(FINAL_DIR) picture $(FINAL_DIR)/$(DESIGN).png "$(LEF_FILES)" \
	  "$(FINAL_DIR)/final.def scripts/layout_picture.tcl" -- \
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=$(FINAL_DIR)/$(DESIGN).png \
	  openroad -no_init -exit scripts/layout_picture.tcl

# The GDS is merged beside the final database, where sign-off reads it,
# and copied to the views
handoff: views gds picture
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds

# The README's picture of the final layout
layout-picture: picture
	cp $(FINAL_DIR)/$(DESIGN).png doc/images/layout.png
