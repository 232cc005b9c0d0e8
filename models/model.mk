MODEL_DIR ?= build/models
MODEL_THREADS ?= 2
MODEL_CC ?= gcc
MODEL_SECONDS ?= 300

# constant overrides, for example BANK_PAIR_SET="FAULT=1" or BRIDGE_SET="CORE_RST_CFG=2"
BANK_PAIR_SET ?=
BRIDGE_SET ?=

.PHONY: model model-bank-pair model-bridge

model: model-bank-pair model-bridge

model-bank-pair:
	$(call run_model,bank_pair,$(BANK_PAIR_SET))

model-bridge:
	$(call run_model,bridge,$(BRIDGE_SET))

define run_model
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "$(1): rumur is not installed"; exit 1; }
	@cp models/$(1).m $(MODEL_DIR)/$(1).m
	@for setting in $(2); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	rumur -q --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'failed|error\(s\) found|No error found|states,' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status, trace in $(MODEL_DIR)/$(1).log"; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log
endef
