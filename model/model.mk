# Murphi models of the delivery unit, run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 2
RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_RUNS := ordering banks_mixed banks_lone_completion banks_alternating
MODEL_FAILS := ordering_arrival_numbers ordering_long_stall banks_sending_class_first

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)) $(addsuffix .fail,$(MODEL_FAILS)))

$(MODEL_DIR)/ordering.m: model/ordering.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# the arrival numbers before the counts, which a held TLP passed often enough wraps
$(MODEL_DIR)/ordering_arrival_numbers.m: model/ordering.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  ARRIVAL_NUMBERS: .*/  ARRIVAL_NUMBERS: 1;/' $< > $@

# shows that posted TLPs can pass a TLP held by the bridge more often than the numbers' range
$(MODEL_DIR)/ordering_long_stall.m: model/ordering.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  PASS_LIMIT: .*/  PASS_LIMIT: 16;/' $< > $@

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

# A variant that must fail passes only on the errors named for it.
$(MODEL_DIR)/ordering_arrival_numbers.fail: FAIL_ON := sync ends with an earlier TLP|sync ends once|class heads ranked
$(MODEL_DIR)/ordering_long_stall.fail: FAIL_ON := posted TLPs pass a held TLP
$(MODEL_DIR)/banks_sending_class_first.fail: FAIL_ON := posted writes pass a completion|completion waits past

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	if ./$< > $@.partial; then echo "$*: no error found"; exit 1; fi
	grep -E '(Assertion failed: .*|invariant ")($(FAIL_ON))' $@.partial
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@
