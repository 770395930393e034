# ------------------------------------------------------------------
# bench.mk    Main-line bench on planted faults
# ------------------------------------------------------------------

# ==================================================================
# Planted faults
# ==================================================================

.PHONY: refill-charge-fault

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
