# Testbench runs with poppy

BENCH_DIR ?= $(CURDIR)/build/bench
BENCH_DESIGN ?= design.json
BENCH_JSON = python3 -c 'import json, sys; bench = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_SOURCES = $(shell $(BENCH_JSON) '" ".join(bench["files"])') \
  $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  $(shell $(BENCH_JSON) '" ".join(bench["bench"]["files"])')
BENCH_PERIOD := +period_ns=0.952
BENCH_SEED ?= 1
BENCH_THREADS ?= 2

.PHONY: bench bench-random-start

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) FORCE
	@mkdir -p $(BENCH_DIR)/logs
	@printf '%s\n' $(abspath $(BENCH_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(call bench_runs,TOP,FOLDER,LANES,EXTRA): one poppy run of TOP for each
# plusargs entry, logs and cache in FOLDER. A run passes when its last line is
# BENCH PASS and, where LANES is given, the bench reports that lane count.
define bench_runs
	@mkdir -p $(2)/logs
	@$(BENCH_JSON) '"\n".join(bench["bench"]["plusargs"])' > $(2)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(2)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/files.f $(4) --top $(1) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --cache $(2)/poppy $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	     $(if $(3),&& grep -q "^run .*: $(3) lanes" $$log); then \
	    printf 'PASS  %-24s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-24s %6.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; \
	    grep -m 5 "ERROR\|^run .*lanes" $$log; \
	    failed=1; \
	  fi; \
	  grep -h "^FIGURE\|^phase" $$log || true; \
	done < $(2)/runs.txt; \
	exit $$failed
endef

bench: $(BENCH_DIR)/files.f
	$(call bench_runs,impu_tb,$(BENCH_DIR))

# Every bench run at the lane counts other than the built one. The testbench
# never overrides LANES, so a configuration sets it on the dut and is the
# simulation's top.
BENCH_LANES := 16 32

.PHONY: bench-lanes $(addprefix bench-lanes-,$(BENCH_LANES))

bench-lanes: $(addprefix bench-lanes-,$(BENCH_LANES))

$(addprefix bench-lanes-,$(BENCH_LANES)): bench-lanes-%: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/lanes$*
	@printf 'config impu_tb_lanes;\n  design impu_tb;\n  instance impu_tb.dut use #(.LANES(%s));\nendconfig\n' $* \
	  > $(BENCH_DIR)/lanes$*/impu_tb_lanes.sv
	@echo "bench at $* lanes"
	$(call bench_runs,impu_tb_lanes,$(BENCH_DIR)/lanes$*,$*,$(BENCH_DIR)/lanes$*/impu_tb_lanes.sv)

# The stray-beat case breaks the ingress protocol and must stop in the rx
# protocol monitor, with no other error.
BENCH_BAD_MESSAGE := rx protocol: beat with no TLP in progress

.PHONY: bench-protocol-bad

bench-protocol-bad: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/protocol_bad
	@log=$(BENCH_DIR)/protocol_bad/stray_beat.log; \
	poppy sim -f $(BENCH_DIR)/files.f --top impu_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy +test=stray_beat $(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || ! grep -q "$(BENCH_BAD_MESSAGE)" $$log; then \
	  echo "bench-protocol-bad: the bench passed a stray beat on the rx pins ($$log)"; exit 1; \
	fi; \
	if grep "^ERROR \[" $$log | grep -qv "$(BENCH_BAD_MESSAGE)"; then \
	  echo "bench-protocol-bad: the stray-beat run failed for another reason ($$log)"; grep -m 5 "^ERROR \[" $$log; exit 1; \
	fi; \
	echo "stray beat: $$(grep -m 1 '$(BENCH_BAD_MESSAGE)' $$log), exit $$status, as expected"
	@echo "bench-protocol-bad: PASS"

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

# The latency run again with the slot phase monitor as a second top, which
# lists every TLP with the slot phase of its cycle 0 and its latency.
LATENCY_PHASES_DIR ?= $(BENCH_DIR)/latency_phases

.PHONY: latency-phases-run

latency-phases-run: $(BENCH_DIR)/files.f tests/slot_phase_monitor.sv
	@rm -rf $(LATENCY_PHASES_DIR)
	@mkdir -p $(LATENCY_PHASES_DIR)
	@poppy sim -f $(BENCH_DIR)/files.f $(CURDIR)/tests/slot_phase_monitor.sv --top impu_tb --top slot_phase_monitor \
	  --timescale 1ns/1ps --seed $(BENCH_SEED) --threads $(BENCH_THREADS) --cache $(LATENCY_PHASES_DIR)/poppy \
	  +test=latency $(BENCH_PERIOD) +slot_phases=$(LATENCY_PHASES_DIR)/slot_phases.txt \
	  > $(LATENCY_PHASES_DIR)/latency.log 2>&1; \
	status=$$?; \
	grep -h "^run\|^FIGURE latency" $(LATENCY_PHASES_DIR)/latency.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(LATENCY_PHASES_DIR)/latency.log)" != "BENCH PASS" ]; then \
	  echo "latency-phases: the latency run failed ($(LATENCY_PHASES_DIR)/latency.log)"; exit 1; \
	fi
