# Murphi models of the delivery unit, run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 2
RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_RUNS := ordering banks_mixed banks_lone_completion banks_alternating

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS))) $(MODEL_DIR)/banks_sending_class_first.fail

$(MODEL_DIR)/ordering.m: model/ordering.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/banks_mixed.m: model/banks.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  TRAFFIC: .*/  TRAFFIC: 0;/' $< > $@

$(MODEL_DIR)/banks_lone_completion.m: model/banks.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  TRAFFIC: .*/  TRAFFIC: 1;/' $< > $@

$(MODEL_DIR)/banks_alternating.m: model/banks.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  TRAFFIC: .*/  TRAFFIC: 2;/' $< > $@

# the read rule before commit 39f8a06, which must break the lone completion's bound
$(MODEL_DIR)/banks_sending_class_first.m: model/banks.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  TRAFFIC: .*/  TRAFFIC: 1;/' -e 's/^  OWN_BEATS_ONLY: .*/  OWN_BEATS_ONLY: 0;/' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, which stops make.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	./$< > $@.partial
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@

# A variant that must fail passes only on the lone completion's assertions.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	if ./$< > $@.partial; then echo "$*: no error found"; exit 1; fi
	grep -E 'Assertion failed: .*(posted writes pass a completion without bound|completion waits past the bound)' $@.partial
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@
