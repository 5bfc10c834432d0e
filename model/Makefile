BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := messages combine

.PHONY: model clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model fails on any error, on a time-out and when the verifier does not report a clean end.
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $@.run 2>&1
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states," $@

clean:
	rm -rf $(BUILD)
