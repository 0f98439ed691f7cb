# Murphi models

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -std=c11

MODELS = credit credit_reset schedule

.PHONY: model credit-reset clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

# Credit reset with each of its amendments taken out in turn
AMENDMENTS = CancelLateGrant SatisfiedBeforeRun RequestAfterLoss
expect_CancelLateGrant = nothing is counted through the framing run
expect_SatisfiedBeforeRun = nothing is counted through the framing run
expect_RequestAfterLoss = credit that nobody holds is not counted

credit-reset: $(BUILD)/credit_reset.log $(addprefix $(BUILD)/credit_reset_no_,$(addsuffix .log,$(AMENDMENTS)))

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

# Remove one amendment and expect its own invariant to fail.
$(BUILD)/credit_reset_no_%.m: credit_reset.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/credit_reset_no_%.c: $(BUILD)/credit_reset_no_%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/credit_reset_no_%.log: $(BUILD)/credit_reset_no_%
	@echo "checking credit_reset without $*"
	@timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -h 'states, ' $@.part; \
	if [ $$status -ne 1 ] || ! grep -q 'invariant "$(expect_$*)" failed' $@.part; then \
	  mv $@.part $@.failed; echo "credit_reset without $* did not fail as expected, see $@.failed"; exit 1; fi; \
	mv $@.part $@; echo "credit_reset without $* fails: $(expect_$*)"

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(BUILD)/credit_reset $(BUILD)/credit_reset_no_*
	rm -f $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.failed
