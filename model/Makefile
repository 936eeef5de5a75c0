# =============================================================================
# Makefile
# Build and run the Murphi protocol models
# =============================================================================

RUMUR        ?= rumur
CC           ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
THREADS      ?= 2
BUILD        ?= $(CURDIR)/../build/model

MODELS := bank_pipeline ring_node

# The bank model is clocked, so an idle edge is always possible and Murphi's
# own deadlock search finds nothing. It bounds the queue head's wait instead.
DEADLOCK_bank_pipeline := off
DEADLOCK_ring_node     := stuck

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "model $*"
	@$< > $@.part 2>&1; status=$$?; \
	  grep -A4 "^Status" $@.part | grep -v "^\s*$$"; \
	  grep "states," $@.part; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	    echo "model $* failed, see $@.part"; exit 1; \
	  fi
	@mv $@.part $@

clean:
	rm -rf $(BUILD)
