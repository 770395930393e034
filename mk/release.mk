# ------------------------------------------------------------------
# release.mk    Releases 1.0 and 1.1, rebuilt from their own sources
# ------------------------------------------------------------------

# Release 1.0's RTL, testbench and design description stand in
# releases/1.0. Every release target runs in a make of its own on a copy
# that holds only the release's tree, with the release's build folder
# and no layout settings over flow/settings.tcl.
RELEASE_SOURCE = releases/1.0
RELEASE_BUILD  = build/release_1.0
RELEASE_TREE   = $(RELEASE_BUILD)/tree
RELEASE_DESIGN = $(RELEASE_BUILD)/design.json

RELEASE_VARS = IN_RELEASE=1 NAME=$(DESIGN) BUILD=build/$(DESIGN) DESIGN_FILE=$(RELEASE_DESIGN) \
               TB_DIR=$(RELEASE_TREE)/tb SIGNOFF=signoff/$(DESIGN).toml LAYOUT_OVERLAY=

# Final databases of runs 011 (release 1.0), 013 (release 1.1) and 023
# (release 2.0, the main line)
RELEASE_DIGESTS = $(RELEASE_SOURCE)/final_def.sha256

.PHONY: release-source bench-1.0 bench-1.1 release-rebuild-check

# ==================================================================
# Source copy
# ==================================================================

RELEASE_FILES = $(wildcard $(RELEASE_SOURCE)/rtl/* $(RELEASE_SOURCE)/tb/* tests/cases/* models/*.v models/cells/*.v \
                  constraints/* doc/spec.rst model/voq_reference.py) $(RELEASE_SOURCE)/design.json flow/settings.tcl

release-source:
	@$(stage) $(RELEASE_BUILD) source $(RELEASE_DESIGN) "" \
	  "$(RELEASE_FILES) scripts/release_tree.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/release_tree.sh $(RELEASE_SOURCE) $(RELEASE_TREE) && \
	         python3 scripts/eco_design.py --design $(RELEASE_TREE)/design.json --source $(RELEASE_TREE) --out $(RELEASE_DESIGN)'

# ==================================================================
# Targets in the release's make
# ==================================================================

ifeq ($(IN_RELEASE),)

# release-TARGET runs TARGET on release 1.0 (release-finish, release-handoff)
release-%: release-source
	@$(MAKE) --no-print-directory $* $(RELEASE_VARS)

# ECO 1 on release 1.0, which is release 1.1 (eco1-layout, eco1-signoff)
eco1-%: release-source
	@$(MAKE) --no-print-directory eco1-$* $(RELEASE_VARS)

# Whole sign-off of each release, with the project's own checks
.PHONY: signoff-1.0 signoff-1.1
signoff-1.0: release-source
	@$(MAKE) --no-print-directory signoff-config $(RELEASE_VARS)

signoff-1.1: release-source
	@$(MAKE) --no-print-directory eco1-signoff $(RELEASE_VARS)

endif

# ==================================================================
# Benches from the copies
# ==================================================================

# Each release's bench runs with the copy as the project's root, from a
# copy of its sign-off configuration that names the copy's design
# description. The lock is compared at the project's root.
RELEASE_BENCH_CHECKS = design,bench,coverage,mutants

# $(call copy_bench,TREE,CONFIG,OUT)
define copy_bench
	@mkdir -p $(1)/signoff
	@cp signoff/$(2).limits.toml $(1)/signoff/
	@sed 's|^design *=.*|design  = "design.json"|' signoff/$(2).toml > $(1)/signoff/$(2).toml
	cd $(1) && signoff run signoff/$(2).toml --only $(RELEASE_BENCH_CHECKS) --out $(abspath $(3))
endef

bench-1.0: release-source
	signoff run signoff/$(DESIGN).toml --only lock --out $(RELEASE_BUILD)/lock
	$(call copy_bench,$(RELEASE_TREE),$(DESIGN),$(RELEASE_BUILD)/bench)

bench-1.1: eco1-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock --out build/$(DESIGN)_eco1/lock
	$(call copy_bench,build/$(DESIGN)_eco1/source,$(DESIGN)_eco1,build/$(DESIGN)_eco1/bench)

# ==================================================================
# Rebuild check
# ==================================================================

# Release 1.0's final database, ECO 1's on it and release 2.0's are
# rebuilt from the committed sources and must equal runs 011, 013 and 023
# byte for byte
release-rebuild-check: release-finish eco1-layout finish
	sha256sum -c $(RELEASE_DIGESTS)
