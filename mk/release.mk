# ------------------------------------------------------------------
# release.mk    Released parts, rebuilt from their own sources
# ------------------------------------------------------------------

# Release 1.0's RTL, testbench, design description, constraints and
# layout settings stand in releases/1.0, release 2.0's in releases/2.0.
# Every release target runs in a make of its own on a copy that holds
# only the release's tree, with the release's build folder and its own
# constraints and settings. Releases 1.1 and 2.1 are ECOs on 1.0 and 2.0.
RELEASE_SOURCE = releases/1.0
RELEASE_BUILD  = build/release_1.0
RELEASE_TREE   = $(RELEASE_BUILD)/tree
RELEASE_DESIGN = $(RELEASE_BUILD)/design.json

RELEASE2_SOURCE = releases/2.0
RELEASE2_BUILD  = build/release_2.0
RELEASE2_TREE   = $(RELEASE2_BUILD)/tree
RELEASE2_DESIGN = $(RELEASE2_BUILD)/design.json

# Settings of make that the main line changes and the releases keep
RELEASED_VARS = SYNTH_VTS=LVT

RELEASE_VARS = IN_RELEASE=1 NAME=$(DESIGN) BUILD=build/$(DESIGN) DESIGN_FILE=$(RELEASE_DESIGN) \
               TB_DIR=$(RELEASE_TREE)/tb SIGNOFF=signoff/$(DESIGN).toml \
               CONSTRAINTS=$(RELEASE_SOURCE)/constraints LAYOUT_BASE=$(RELEASE_SOURCE)/flow/settings.tcl \
               LAYOUT_OVERLAY= LAYOUT_PICTURE=doc/images/layout.png $(RELEASED_VARS)

RELEASE2_VARS = IN_RELEASE=2 NAME=$(DESIGN)_m16 BUILD=build/$(DESIGN)_m16 DESIGN_FILE=$(RELEASE2_DESIGN) \
                TB_DIR=$(RELEASE2_TREE)/tb SIGNOFF=signoff/$(DESIGN)_m16.toml \
                CONSTRAINTS=$(RELEASE2_SOURCE)/constraints LAYOUT_BASE=$(RELEASE2_SOURCE)/flow/settings.tcl \
                LAYOUT_OVERLAY=$(RELEASE2_SOURCE)/flow/m16.tcl LAYOUT_PICTURE=doc/images/m16_layout.png \
                $(RELEASED_VARS)

# Final databases of releases 1.0 (run 011) and 1.1 (run 013), and of
# releases 2.0 (run 023) and 2.1 (run 027)
RELEASE_DIGESTS = $(RELEASE_SOURCE)/final_def.sha256 $(RELEASE2_SOURCE)/final_def.sha256

.PHONY: release-source release2-source bench-1.0 bench-1.1 bench-2.0 bench-2.1 release-rebuild-check

# ==================================================================
# Source copies
# ==================================================================

release_files = $(wildcard $(1)/rtl/* $(1)/tb/* $(1)/constraints/* $(1)/flow/* $(1)/tests/cases/* tests/cases/* models/*.v \
                  models/cells/*.v doc/spec.rst model/voq_reference.py) $(1)/design.json

RELEASE_FILES  = $(call release_files,$(RELEASE_SOURCE))
RELEASE2_FILES = $(call release_files,$(RELEASE2_SOURCE))

release-source:
	@$(stage) $(RELEASE_BUILD) source $(RELEASE_DESIGN) "" \
	  "$(RELEASE_FILES) scripts/release_tree.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/release_tree.sh $(RELEASE_SOURCE) $(RELEASE_TREE) && \
	         python3 scripts/eco_design.py --design $(RELEASE_TREE)/design.json --source $(RELEASE_TREE) --out $(RELEASE_DESIGN)'

release2-source:
	@$(stage) $(RELEASE2_BUILD) source $(RELEASE2_DESIGN) "" \
	  "$(RELEASE2_FILES) scripts/release_tree.sh scripts/eco_design.py" -- \
	  sh -c 'scripts/release_tree.sh $(RELEASE2_SOURCE) $(RELEASE2_TREE) && \
	         python3 scripts/eco_design.py --design $(RELEASE2_TREE)/design.json --source $(RELEASE2_TREE) --out $(RELEASE2_DESIGN)'

# ==================================================================
# Targets in the releases' makes
# ==================================================================

ifeq ($(IN_RELEASE),)

# release-TARGET runs TARGET on release 1.0 (release-finish, release-handoff),
# release2-TARGET on release 2.0
release-%: release-source
	@$(MAKE) --no-print-directory $* $(RELEASE_VARS)

release2-%: release2-source
	@$(MAKE) --no-print-directory $* $(RELEASE2_VARS)

# ECO 1 on release 1.0, which is release 1.1 (eco1-layout, eco1-signoff),
# and ECO 2 on release 2.0, which is release 2.1 (eco2-layout, eco2-signoff)
eco1-%: release-source
	@$(MAKE) --no-print-directory eco1-$* $(RELEASE_VARS)

eco2-%: release2-source
	@$(MAKE) --no-print-directory eco2-$* $(RELEASE2_VARS)

# Whole sign-off of each release, with the project's own checks
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0
signoff-1.0: release-source
	@$(MAKE) --no-print-directory signoff-config $(RELEASE_VARS)

signoff-1.1: release-source
	@$(MAKE) --no-print-directory eco1-signoff $(RELEASE_VARS)

signoff-2.0: release2-source
	@$(MAKE) --no-print-directory signoff-config $(RELEASE2_VARS)

bench-2.1: release2-source
	@$(MAKE) --no-print-directory bench-2.1 $(RELEASE2_VARS)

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

bench-2.0: release2-source
	signoff run signoff/$(DESIGN)_m16.toml --only lock --out $(RELEASE2_BUILD)/lock
	$(call copy_bench,$(RELEASE2_TREE),$(DESIGN)_m16,$(RELEASE2_BUILD)/bench)

# ==================================================================
# Rebuild check
# ==================================================================

# Releases 1.0 and 2.0 and the ECOs on them are rebuilt from the
# committed sources, and each final database must equal its release's
# byte for byte
release-rebuild-check: release-finish eco1-layout release2-finish eco2-layout
	sha256sum -c $(RELEASE_DIGESTS)
