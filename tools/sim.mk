# Simulator runs of the testbench with poppy. Included by the top-level Makefile.

BENCH_DIR := $(CURDIR)/build/bench
BENCH_DESIGN ?= design.json
BENCH_JSON = python3 -c 'import json, sys; bench = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_SOURCES = $(shell $(BENCH_JSON) '" ".join(bench["files"])') \
  $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  $(shell $(BENCH_JSON) '" ".join(bench["bench"]["files"])') $(BENCH_EXTRA)
BENCH_PERIOD := +period_ns=0.952
BENCH_SEED ?= 1
BENCH_THREADS ?= 2

.PHONY: bench bench-random-start

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) FORCE
	@mkdir -p $(BENCH_DIR)/logs
	@printf '%s\n' $(abspath $(BENCH_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# One poppy run for each plusargs entry; a run passes when its last line is BENCH PASS.
bench: $(BENCH_DIR)/files.f
	@$(BENCH_JSON) '"\n".join(bench["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/files.f --top impu_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy $$args $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/logs/$$name.log)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$name.log; then \
	    printf 'PASS  %-24s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-24s %6.1f s  (%s)\n' "$$name" "$$seconds" "$(BENCH_DIR)/logs/$$name.log"; \
	    grep -m 5 "ERROR" $(BENCH_DIR)/logs/$$name.log; \
	    failed=1; \
	  fi; \
	  grep -h "^FIGURE" $(BENCH_DIR)/logs/$$name.log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# The reset runs again from random start states of the block's registers and memories.
BENCH_RANDOM_RUNS := +test=reset_core +test=reset_cfg +test=reset_both

bench-random-start: $(BENCH_DIR)/files.f
	@failed=0; \
	for seed in 1 2 3; do \
	  for args in $(BENCH_RANDOM_RUNS); do \
	    name=$$(echo "$$args" | sed 's/+//g'),start=$$seed; \
	    poppy sim -f $(BENCH_DIR)/files.f --top impu_tb --timescale 1ns/1ps --seed $$seed --threads $(BENCH_THREADS) \
	      --cache $(BENCH_DIR)/poppy --two-state=random:$$seed --two-state-module impu $$args $(BENCH_PERIOD) \
	      > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/logs/$$name.log)" = "BENCH PASS" ]; then \
	      echo "PASS  $$name"; \
	    else \
	      echo "FAIL  $$name  ($(BENCH_DIR)/logs/$$name.log)"; \
	      grep -m 5 "ERROR" $(BENCH_DIR)/logs/$$name.log; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
