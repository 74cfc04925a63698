# Protocol models

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := ../build/murphi
MODELS := iac_messages iac_pipeline
THREADS ?= 2
TIME_LIMIT ?= 300

# Rules that model-faults breaks, one run each, as model:constant
FAULTS := \
  iac_messages:TRACKER_WAITS_FOR_DUE \
  iac_messages:FLUSH_DISPATCHES_DUE_HEADS \
  iac_messages:VICTIM_CHECKS_TAG \
  iac_messages:MISS_INVALIDATES_SET \
  iac_messages:DIRTY_MOVES_ON_HIT \
  iac_messages:REFILL_CHECKS_SET \
  iac_messages:FLUSH_INVALIDATES \
  iac_pipeline:MATCH_TAKES_SELECT_ENTRY \
  iac_pipeline:VICTIM_HIT_BECOMES_MISS \
  iac_pipeline:BUSY_ENTRY_NEVER_VICTIM \
  iac_pipeline:HIT_BUFFER_ENTRY_NEVER_VICTIM \
  iac_pipeline:REPLAY_HOLDS_INPUT \
  iac_pipeline:BYPASS_HELD_IN_STALL \
  iac_pipeline:EXECUTE_IN_SELECT_ORDER \
  iac_pipeline:PACED_HITS_WAIT \
  iac_pipeline:LOOKUP_WAITS_FOR_WRITE_BACK

# Generate, compile and run one checker
# Arguments are the Murphi source, the run name and the expected outcome (pass or fault). A time-out, a
# failed build or an unreadable summary fails the run whatever was expected.
define RUN_CHECKER
run_checker() { \
  local source=$$1 name=$$2 expect=$$3; \
  local log=$(BUILD)/$$name.log; \
  echo "model $$name: generating C with rumur"; \
  if ! rumur --threads $(THREADS) --output $(BUILD)/$$name.c $$source > $(BUILD)/$$name.rumur.log 2>&1; then \
    cat $(BUILD)/$$name.rumur.log; echo "model $$name: FAIL (rumur)"; \
    echo "$$name FAIL rumur" >> $(BUILD)/summary.txt; return 1; \
  fi; \
  echo "model $$name: compiling with cc -O2 -mcx16"; \
  if ! cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; then \
    echo "model $$name: FAIL (cc)"; echo "$$name FAIL cc" >> $(BUILD)/summary.txt; return 1; \
  fi; \
  echo "model $$name: checking, limit $(TIME_LIMIT) s, log $$log"; \
  local start=$$(date +%s); \
  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
  local code=$$?; \
  local seconds=$$(( $$(date +%s) - start )); \
  local states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' $$log); \
  local verdict; \
  if [ $$code -eq 124 ]; then \
    verdict="FAIL time-out after $$seconds s"; \
  elif [ -z "$$states" ]; then \
    verdict="FAIL no summary (exit $$code)"; \
  elif grep -q "No error found" $$log && [ $$code -eq 0 ]; then \
    if [ $$expect = pass ]; then verdict="PASS"; else verdict="FAIL fault not found"; fi; \
  elif grep -q "error(s) found" $$log; then \
    local found=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' $$log); \
    [ -n "$$found" ] || found=$$(grep -m1 -E "not hit" $$log | sed 's/^[[:space:]]*//'); \
    if [ $$expect = fault ]; then verdict="PASS fault found: $$found"; else verdict="FAIL $$found"; fi; \
  else \
    verdict="FAIL unrecognised result (exit $$code)"; \
  fi; \
  echo "model $$name: $$verdict, $${states:-unknown} states in $$seconds s"; \
  echo "$$name $$verdict, $${states:-unknown} states, $$seconds s" >> $(BUILD)/summary.txt; \
  case "$$verdict" in PASS*) return 0;; *) return 1;; esac; \
}
endef

.PHONY: model model-faults

model:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@$(RUN_CHECKER); \
	status=0; \
	for name in $(MODELS); do \
	  run_checker $(CURDIR)/$$name.m $$name pass || status=1; \
	done; \
	echo "model summary:"; sed 's/^/  /' $(BUILD)/summary.txt; \
	exit $$status

# Break one rule at a time and expect the checker to report it
model-faults:
	@mkdir -p $(BUILD)/faults
	@rm -f $(BUILD)/summary.txt
	@$(RUN_CHECKER); \
	status=0; \
	for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rule=$${fault##*:}; \
	  source=$(BUILD)/faults/$$model-$$rule.m; \
	  sed "s/^\(  $$rule:\) true;/\1 false;/" $$model.m > $$source; \
	  if ! grep -q "^  $$rule: false;" $$source; then \
	    echo "model $$model-$$rule: FAIL (no constant $$rule)"; status=1; continue; \
	  fi; \
	  run_checker $$source faults/$$model-$$rule fault || status=1; \
	done; \
	echo "model-faults summary:"; sed 's/^/  /' $(BUILD)/summary.txt; \
	exit $$status
