# PROTOCOL MODELS
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath build/model)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# name, source, constant overrides
MODEL_RUNS := \
  list:messages: \
  home:messages:NODES=2,LINES=1,SOCKETS_0=2,SOCKETS_1=1 \
  full:messages:NODES=2,LINES=2,SOCKETS_0=1,SOCKETS_1=1,REMOTE_ONLY=true \
  pipeline:pipeline: \
  pipeline_forwards:pipeline:HOST_REQUESTS=3,FABRIC_REQUESTS=2 \
  pipeline_ecc:pipeline:ECC=true,HOST_REQUESTS=4 \
  pipeline_stuck:pipeline:STUCK=true

# Each of these must find an error.
MODEL_FAULTS := \
  fault_forward_waits:messages:FAULT=1 \
  fault_purge_no_data:messages:FAULT=2 \
  fault_wb_not_snooped:messages:FAULT=3 \
  fault_no_local_cap:messages:NODES=2,LINES=2,SOCKETS_0=1,SOCKETS_1=1,REMOTE_ONLY=true,FAULT=4 \
  fault_wake_one:pipeline:FAULT=1 \
  fault_waiter_commits:pipeline:FAULT=2 \
  fault_ecc_bypass:pipeline:STUCK=true,FAULT=3 \
  fault_buffer_count:pipeline:FAULT=4

# The message model ends in a stuck state when it deadlocks. The pipeline
# model always has a clock edge to take, so there a deadlock is a state that
# repeats.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

model_name = $(word 1,$(subst :, ,$(1)))
model_source = $(word 2,$(subst :, ,$(1)))
model_consts = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

define model_rule
$(MODEL_BUILD)/$(call model_name,$(1)).m: $(MODEL_DIR)/$(call model_source,$(1)).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	$(foreach c,$(call model_consts,$(1)),sed -i 's/^  $(word 1,$(subst =, ,$(c))): [^;]*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/' $$@ &&) true

$(MODEL_BUILD)/$(call model_name,$(1)): $(MODEL_BUILD)/$(call model_name,$(1)).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$(call model_source,$(1))) $$< -o $$@.c
	$(MODEL_CC) $(MODEL_CFLAGS) $$@.c -o $$@ -lpthread
endef

$(foreach r,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_rule,$(r))))

MODEL_BINARIES := $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(call model_name,$(r)))
FAULT_BINARIES := $(foreach r,$(MODEL_FAULTS),$(MODEL_BUILD)/$(call model_name,$(r)))

# A run passes only when the checker reports no error.
.PHONY: model model-faults
model: $(MODEL_BINARIES)
	@status=0; for binary in $^; do \
	  name=$$(basename $$binary); \
	  timeout $(MODEL_TIMEOUT) $$binary > $$binary.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $$binary.log; then \
	    echo "PASS $$name $$(grep 'states,' $$binary.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name (exit $$rc, see $$binary.log)"; status=1; \
	  fi; \
	done; exit $$status

model-faults: $(FAULT_BINARIES)
	@status=0; for binary in $^; do \
	  name=$$(basename $$binary); \
	  timeout $(MODEL_TIMEOUT) $$binary > $$binary.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error trace for" $$binary.log; then \
	    echo "PASS $$name finds: $$(grep -A2 'error trace for' $$binary.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name (exit $$rc, no counterexample, see $$binary.log)"; status=1; \
	  fi; \
	done; exit $$status
