# Murphi models of the lookup, insert and maintenance protocol (make model)

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "error trace for" $(MODEL_DIR)/$$name.log; \
	  tail -n 2 $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ]; then echo "model $$name failed ($$status), see $(MODEL_DIR)/$$name.log"; exit 1; fi; \
	done

# rumur is the Debian package of the same name
$(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --set-capacity 1073741824 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
