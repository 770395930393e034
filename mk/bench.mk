# ------------------------------------------------------------------
# bench.mk    Main-line bench on variants and planted faults
# ------------------------------------------------------------------

# ==================================================================
# Variants of the design description
# ==================================================================

# Each variant is design.json with one clock period or define changed,
# written into build/bench_VARIANT and run with the variant configuration
BENCH_VARIANT_CONFIG = tests/cases/bench_variant.toml

.PHONY: bench-1.25 idcode-fault refill-charge-fault

# Release 2.1's bench goals on the main line's RTL at release 2.1's
# core clock
bench-1.25:
	@mkdir -p build/bench_1.25
	python3 scripts/design_variant.py --design $(DESIGN_FILE) --clock clk --period 1.25 \
	  --out build/bench_1.25/design.json
	signoff run $(BENCH_VARIANT_CONFIG) -D variant=1.25 --only design,bench,goals --out build/bench_1.25/signoff

# The bench built to expect release 2.1's IDCODE must fail each run that
# reads the IDCODE, and at the IDCODE check
IDCODE_FAULT      = 32'h2B0A6001
IDCODE_FAULT_DIR  = build/bench_idcode_fault
IDCODE_FAULT_RUNS = test=resets,seed=8 test=bist,seed=9

idcode-fault:
	@mkdir -p $(IDCODE_FAULT_DIR)
	python3 scripts/design_variant.py --design $(DESIGN_FILE) --define "IDCODE=$(IDCODE_FAULT)" \
	  --out $(IDCODE_FAULT_DIR)/design.json
	@if signoff run $(BENCH_VARIANT_CONFIG) -D variant=idcode_fault --only design,bench \
	    --out $(IDCODE_FAULT_DIR)/signoff > $(IDCODE_FAULT_DIR)/signoff.log 2>&1; then \
	  echo "idcode-fault: the bench passed expecting $(IDCODE_FAULT)"; exit 1; fi
	@for run in $(IDCODE_FAULT_RUNS); do \
	  grep -m 1 -E 'BENCH ERROR .*IDCODE .*expected 2b0a6001' $(IDCODE_FAULT_DIR)/signoff/bench/run.$$run.log || \
	    { echo "idcode-fault: $$run did not fail at the IDCODE, log in $(IDCODE_FAULT_DIR)"; exit 1; }; done
	@echo "idcode-fault: every run that reads the IDCODE failed, as it must"

# ==================================================================
# Planted faults
# ==================================================================

# A refill written in the odd cycle, where a charge to the same queue
# takes the update alone. The sources are copied with the sign-off
# configuration, the patch is applied to the copy, and the bench run from
# the copy must fail in the run that holds the refill and charge case,
# at that case, with every other run passing.
REFILL_FAULT_PATCH = tests/faults/refill_meets_charge.patch
REFILL_FAULT_DIR   = $(BUILD)/faults/refill_meets_charge
REFILL_FAULT_TREE  = $(REFILL_FAULT_DIR)/tree
REFILL_FAULT_RUN   = test=dr,seed=10

refill-charge-fault:
	@rm -rf $(REFILL_FAULT_DIR)
	@mkdir -p $(REFILL_FAULT_TREE)/tests $(REFILL_FAULT_TREE)/doc $(REFILL_FAULT_TREE)/model $(REFILL_FAULT_TREE)/signoff
	@cp -r rtl tb models constraints flow $(REFILL_FAULT_TREE)/
	@cp $(DESIGN_FILE) $(REFILL_FAULT_TREE)/design.json
	@cp -r tests/cases tests/faults $(REFILL_FAULT_TREE)/tests/
	@cp doc/spec.rst $(REFILL_FAULT_TREE)/doc/
	@cp model/voq_reference.py $(REFILL_FAULT_TREE)/model/
	@cp $(SIGNOFF) $(SIGNOFF:.toml=.limits.toml) $(REFILL_FAULT_TREE)/signoff/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(REFILL_FAULT_TREE) -i $(abspath $(REFILL_FAULT_PATCH))
	@if cd $(REFILL_FAULT_TREE) && signoff run $(SIGNOFF) --only design,bench --out $(abspath $(REFILL_FAULT_DIR))/signoff \
	    > $(abspath $(REFILL_FAULT_DIR))/signoff.log 2>&1; then \
	  echo "refill-charge-fault: the bench passed on the bad copy"; exit 1; fi
	@grep -E '^ *fail ' $(REFILL_FAULT_DIR)/signoff.log
	@test "$$(grep -cE '^ *fail ' $(REFILL_FAULT_DIR)/signoff.log)" -eq 1 && \
	  grep -qE '^ *fail run/$(REFILL_FAULT_RUN):' $(REFILL_FAULT_DIR)/signoff.log || \
	  { echo "refill-charge-fault: failed for another reason, log in $(REFILL_FAULT_DIR)/signoff.log"; exit 1; }
	@grep -m 1 -E 'BENCH ERROR .*refill and charge' $(REFILL_FAULT_DIR)/signoff/bench/run.$(REFILL_FAULT_RUN).log || \
	  { echo "refill-charge-fault: $(REFILL_FAULT_RUN) failed outside the refill and charge case"; exit 1; }
	@echo "refill-charge-fault: the bad copy failed the refill and charge case, as it must"
