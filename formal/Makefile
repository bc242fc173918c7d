# Protocol model checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FORMAL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(FORMAL)/../build/formal
THREADS := 2
LIMIT := 300

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuttering
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16

# Runs and the constants that each one changes
messages_atomics := rau_messages
messages_atomics_set := TAGS=2 HOST_RFO=false SNOOPS=true EMULATION=true REMOTE_WRITES=1 RESETS=1
messages_lines := rau_messages
messages_lines_set := TAGS=1 HOST_RFO=true SNOOPS=false EMULATION=true REMOTE_WRITES=1 RESETS=1
messages_line_snoops := rau_messages
messages_line_snoops_set := TAGS=1 HOST_RFO=true SNOOPS=true EMULATION=false REMOTE_WRITES=0 RESETS=0
pipeline_table := rau_slice_pipeline
pipeline_table_set := ENTRIES=2 LINES=3 TAGS=3 HOST_RFO=false
pipeline_lines := rau_slice_pipeline
pipeline_lines_set := ENTRIES=2 LINES=2 TAGS=1 HOST_RFO=true
pipeline_one_entry := rau_slice_pipeline
pipeline_one_entry_set := ENTRIES=1 LINES=2 TAGS=1 HOST_RFO=true

# This run must find the deadlock of a response that waits for up-link credit
messages_response_credit := rau_messages
messages_response_credit_set := TAGS=2 HOST_RFO=false SNOOPS=true EMULATION=true REMOTE_WRITES=1 RESETS=0 RESPONSE_WAITS_FOR_CREDIT=true
messages_response_credit_expect := deadlock

RUNS := messages_atomics messages_lines messages_line_snoops messages_response_credit \
        pipeline_table pipeline_lines pipeline_one_entry

.PHONY: model $(RUNS)

model: $(RUNS)
	@echo "model: summary"
	@failed=0; \
	for run in $(RUNS); do \
	  echo "  $$(cat $(BUILD)/$$run.status)"; \
	  grep -q '^PASS' $(BUILD)/$$run.status || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"

# Set the run's constants, generate and build the verifier, run it under the
# time limit and record one status line. A run that does not finish, or that
# prints no result, fails.
define model_run
$(1):
	@mkdir -p $(BUILD)
	@echo "model $(1): setting $($(1)_set)"
	@cp $(FORMAL)/$($(1)).m $(BUILD)/$(1).m
	@for setting in $($(1)_set); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name : .*;/  $$$$name : $$$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $(BUILD)/$(1).m || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	done
	@echo "model $(1): generating the verifier"
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(LIMIT) s"
	@start=$$$$(date +%s); \
	status=0; timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	explored=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1).log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$$$//' || true); \
	error=$$$$(grep -A 2 'error trace for the error' $(BUILD)/$(1).log | sed -n '3p' | sed 's/^[[:space:]]*//' || true); \
	if [ $$$$status -eq 124 ]; then \
	  result="FAIL $(1): did not finish in $(LIMIT) s"; \
	elif [ -z "$$$$explored" ]; then \
	  result="FAIL $(1): printed no result (exit $$$$status)"; \
	elif [ -n "$(value $(1)_expect)" ]; then \
	  if [ $$$$status -ne 0 ] && echo "$$$$error" | grep -q "$($(1)_expect)"; then \
	    result="PASS $(1): found the expected $($(1)_expect), $$$$explored, $$$$seconds s"; \
	  else \
	    result="FAIL $(1): expected a $($(1)_expect), got '$$$$error', $$$$explored"; \
	  fi; \
	elif [ $$$$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  result="PASS $(1): $$$$explored, $$$$seconds s"; \
	else \
	  result="FAIL $(1): $$$$error$$$$(grep 'not hit' $(BUILD)/$(1).log | head -n 1 || true), $$$$explored"; \
	fi; \
	echo "$$$$result" | tee $(BUILD)/$(1).status
endef

$(foreach run,$(RUNS),$(eval $(call model_run,$(run))))
