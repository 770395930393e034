# ------------------------------------------------------------------
# model.mk    Model checking and reference model targets
# ------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_SOURCES := model/murphi
RUMUR         ?= rumur
MODEL_CC      ?= cc
RUMUR_FLAGS   := --deadlock-detection stuck --threads 4
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# Each fault variant must fail with its own message
MESSAGES_FAULTS := \
  '1:grant of a queue with nothing admitted' \
  '2:packet output without a credit' \
  '3:allocation from an empty free list' \
  '4:packet output without a credit'
PIPELINE_FAULTS := \
  '1:link macro read and write of one word in one cycle' \
  '2:next pointer unknown|descriptor out of order' \
  '3:queue emptied with descriptors admitted|descriptor out of order' \
  '4:dequeue head unknown|descriptor out of order' \
  '5:enqueue tail unknown|tail-link write to an unknown descriptor'

.PHONY: model model-messages model-pipeline model-reference

model: model-messages model-pipeline model-reference

# ==================================================================
# Murphi verifiers
# ==================================================================

# Build a verifier from $(1).m with FAULT set to $(2), name it $(3)
define model_build
	sed 's/^\(  FAULT *: \)0;/\1$(2);/' $(MODEL_SOURCES)/$(1).m > $(MODEL_BUILD)/$(3).m
	grep -q '^  FAULT *: $(2);' $(MODEL_BUILD)/$(3).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(3).c $(MODEL_BUILD)/$(3).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(3) $(MODEL_BUILD)/$(3).c -lpthread
endef

# Run the design's model: no error, and every cover point reached
define model_pass
	$(call model_build,$(1),0,$(1))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	! grep -q 'not hit' $(MODEL_BUILD)/$(1).log
	grep -E 'hit|states, ' $(MODEL_BUILD)/$(1).log
endef

# Run every fault variant of $(1): the verifier must stop with its message
define model_faults
	@for entry in $(2); do \
	  fault=$${entry%%:*}; \
	  message=$${entry#*:}; \
	  name=$(1)_fault$$fault; \
	  sed "s/^\(  FAULT *: \)0;/\1$$fault;/" $(MODEL_SOURCES)/$(1).m > $(MODEL_BUILD)/$$name.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -Eq "$$message" $(MODEL_BUILD)/$$name.log; then \
	    echo "$(1) fault $$fault fails as expected: $$message"; \
	  else \
	    echo "$(1) fault $$fault: exit $$status, expected '$$message'"; \
	    tail -20 $(MODEL_BUILD)/$$name.log; \
	    exit 1; \
	  fi; \
	done
endef

$(MODEL_BUILD):
	mkdir -p $@

model-messages: | $(MODEL_BUILD)
	$(call model_pass,voq_messages)
	$(call model_faults,voq_messages,$(MESSAGES_FAULTS))

model-pipeline: | $(MODEL_BUILD)
	$(call model_pass,voq_pipeline)
	$(call model_faults,voq_pipeline,$(PIPELINE_FAULTS))

# ==================================================================
# Reference model self-test
# ==================================================================

model-reference:
	python3 -m unittest discover -s model -p 'test_*.py' -v
