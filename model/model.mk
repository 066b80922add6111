# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) bash $(MODEL_DIR)/check.sh
LINK_MODEL = $(MODEL_DIR)/link_messages.m
PIPELINE_MODEL = $(MODEL_DIR)/switch_pipeline.m
RING = TOPOLOGY=1 SLOW_SINKS=false EAGER_TAILS=true
MODEL_RUNS = 13

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@{ \
	$(MODEL_CHECK) contention $(LINK_MODEL) pass; \
	$(MODEL_CHECK) reset $(LINK_MODEL) pass TOPOLOGY=2 RESET=true; \
	$(MODEL_CHECK) reset_late $(LINK_MODEL) "transfer into an agent in reset after rst_core_n rose" \
	  TOPOLOGY=2 RESET=true AGENT_SKEW=10; \
	$(MODEL_CHECK) requests $(LINK_MODEL) pass TRAFFIC=1 REQUESTS=5 EAGER_REQUESTS=true; \
	$(MODEL_CHECK) requests_timing $(LINK_MODEL) pass TRAFFIC=1 REQUESTS=2; \
	$(MODEL_CHECK) requests_blocking $(LINK_MODEL) "no deadlock" \
	  TRAFFIC=1 REQUESTS=5 EAGER_REQUESTS=true COMPLIANT=false; \
	$(MODEL_CHECK) route_fixed $(LINK_MODEL) pass $(RING); \
	$(MODEL_CHECK) route_safe $(LINK_MODEL) pass $(RING) ROUTE_CHANGE=1 CHECK_ORDER=false; \
	$(MODEL_CHECK) route_order $(LINK_MODEL) "out of order" $(RING) ROUTE_CHANGE=1 ORDER_SCRIPT=true; \
	$(MODEL_CHECK) route_unsafe $(LINK_MODEL) "no deadlock" $(RING) ROUTE_CHANGE=2 CHECK_ORDER=false; \
	$(MODEL_CHECK) pipeline $(PIPELINE_MODEL) pass; \
	$(MODEL_CHECK) pipeline_hold $(PIPELINE_MODEL) "output registers of every copy back in step" \
	  IDLE_RELOAD=false; \
	$(MODEL_CHECK) pipeline_address $(PIPELINE_MODEL) "one upset corrupts at most one stored flit" \
	  VOTED_ADDRESS=false; \
	} 2>&1 | tee $(MODEL_BUILD)/summary.txt
	@passed=$$(grep -c '^PASS' $(MODEL_BUILD)/summary.txt); \
	failed=$$(( $(MODEL_RUNS) - passed )); \
	echo "model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
