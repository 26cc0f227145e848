# Murphi models of the slot protocol and the tile pipeline

BUILD ?= $(abspath ../../build/model/murphi)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
CAPACITY ?= 1073741824
CFLAGS_MODEL ?= -std=c11 -O2 -mcx16

MODELS := messages pipeline

.PHONY: model model-faults clean

model:
	@mkdir -p $(BUILD)
	@set -e; for m in $(MODELS); do \
	  echo "model: $$m: generating verifier"; \
	  $(RUMUR) --threads $(THREADS) --set-capacity $(CAPACITY) --colour off \
	    $$m.m --output $(BUILD)/$$m.c; \
	  echo "model: $$m: compiling"; \
	  $(CC) $(CFLAGS_MODEL) -o $(BUILD)/$$m $(BUILD)/$$m.c -lpthread; \
	  echo "model: $$m: checking (log in $(BUILD)/$$m.log)"; \
	  start=$$(date +%s); \
	  if $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1 && grep -q "No error found" $(BUILD)/$$m.log; then \
	    echo "model: $$m: PASS, $$(grep 'states,' $(BUILD)/$$m.log | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	  else \
	    sed -n '/error trace for the error/,/^$$/p' $(BUILD)/$$m.log | sed -n 3p; \
	    echo "model: $$m: FAIL"; exit 1; \
	  fi; \
	done

# Each fault variant must fail with its own error.
model-faults:
	@mkdir -p $(BUILD)
	@failed=0; \
	for entry in \
	  "messages:1:feature beat for a slot that is not active" \
	  "messages:2:evicted word holds contents of an earlier owner" \
	  "messages:3:slot retires again before its eviction reads are sent" \
	  "pipeline:1:stale read" \
	  "pipeline:2:bank read and bank write in one cycle" \
	  "pipeline:3:stale read"; do \
	  m=$${entry%%:*}; rest=$${entry#*:}; f=$${rest%%:*}; text=$${rest#*:}; \
	  v=$(BUILD)/$$m-fault$$f; \
	  echo "model-faults: $$m FAULT=$$f: expecting \"$$text\""; \
	  sed "s/^  FAULT: 0;/  FAULT: $$f;/" $$m.m > $$v.m; \
	  $(RUMUR) --threads $(THREADS) --colour off $$v.m --output $$v.c || exit 1; \
	  $(CC) $(CFLAGS_MODEL) -o $$v $$v.c -lpthread || exit 1; \
	  if $$v > $$v.log 2>&1; then \
	    echo "model-faults: $$m FAULT=$$f: not caught"; failed=1; \
	  elif grep -q "$$text" $$v.log; then \
	    echo "model-faults: $$m FAULT=$$f: caught, trace of $$(grep -c '^Rule' $$v.log) steps"; \
	  else \
	    echo "model-faults: $$m FAULT=$$f: failed with another error"; \
	    sed -n '/error trace for the error/,/^$$/p' $$v.log | sed -n 3p; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
