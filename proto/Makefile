# ------------------------------------------------------------------
# Makefile : protocol model checks
# ------------------------------------------------------------------

BUILD   := ../build/proto
MODELS  := barrier arbiter handshake
THREADS ?= 4
TIMEOUT ?= 300
CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR   := rumur --threads $(THREADS) --pack-state off

# The arbiter model holds over a million states, so its state set starts
# large to avoid repeated rehashing.
$(BUILD)/arbiter.c: RUMUR += --set-capacity 536870912

.PHONY: model $(MODELS)
.PRECIOUS: $(BUILD)/%.c

model: $(MODELS)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model that runs past the time limit fails, so that it is cut down
# rather than left out.
$(MODELS): %: $(BUILD)/%.verifier
	@status=0; \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored" $(BUILD)/$*.log | tail -n 6; \
	if [ $$status -ne 0 ]; then \
	  echo "model $*: FAIL (exit $$status), see build/proto/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS"
