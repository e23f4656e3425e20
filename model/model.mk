# Murphi ordering models, run with `make model` outside CI

MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := ordering prefetch_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model model-tools

model-tools:
	command -v rumur >/dev/null || apt-get install -y rumur

$(MODEL_BUILD)/%.c: $(ROOT)/model/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that is cut off by the time limit fails the target, as does any error it reports.
model: $(MODEL_BINARIES)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v -e 'states explored in' -e 'further liveness' $(MODEL_BUILD)/$$name.log | tail -n 6; \
	  echo "model $$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done
