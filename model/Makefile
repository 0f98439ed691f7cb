# Murphi models

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -std=c11

MODELS = credit schedule

.PHONY: model clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Keep the log of a failing run, so the counterexample can be read.
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	tail -4 $@.part; \
	if [ $$status -ne 0 ]; then mv $@.part $@.failed; echo "$* FAILED, see $@.failed"; exit 1; fi; \
	mv $@.part $@; echo "$* passed"

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.failed
