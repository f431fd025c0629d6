# Scan shift and four-state reset runs with poppy

CHECK_DIR ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_MODELS := $(sort $(wildcard $(CURDIR)/tb/macros/*.sv)) $(sort $(wildcard $(CURDIR)/tb/cells/*.sv))
CHECK_DESIGN ?= design.json
CHECK_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))'))

.PHONY: scan-shift reset-xcheck

# scan shift through every chain
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN_TOP).v
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_SIM = poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed $(CHECK_SEED) \
  --threads $(CHECK_THREADS) --cache $(SCAN_DIR)/poppy +chains=$(SCAN_DIR)/chains.txt

# The chain map comes from the good netlist, and the broken copies are shifted
# against it, so a swapped link fails as well as an open one.
scan-shift: $(BUILD_DIR)/final/$(DESIGN_TOP).def
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt
	python3 tests/scan_cell_models.py $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(notdir $(basename $(wildcard tb/cells/*.sv)))
	python3 tests/cases/broken_scan_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken_swap.v swap
	python3 tests/cases/broken_scan_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken_open.v open
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(CHECK_MODELS) $(CURDIR)/tests/scan_shift_tb.sv > $(SCAN_DIR)/good.f
	@for case in swap open; do \
	  sed '1s|.*|$(SCAN_DIR)/broken_'$$case'.v|' $(SCAN_DIR)/good.f > $(SCAN_DIR)/broken_$$case.f; \
	done
	@start=$$(date +%s.%N); \
	$(SCAN_SIM) -f $(SCAN_DIR)/good.f > $(SCAN_DIR)/good.log 2>&1; \
	status=$$?; \
	grep "^chain\|^SCAN SHIFT" $(SCAN_DIR)/good.log; \
	printf 'netlist run %.1f s\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/good.log; then \
	  echo "scan-shift: FAIL on $(SCAN_NETLIST) ($(SCAN_DIR)/good.log)"; exit 1; \
	fi
	@for case in swap open; do \
	  $(SCAN_SIM) -f $(SCAN_DIR)/broken_$$case.f > $(SCAN_DIR)/broken_$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/broken_$$case.log; then \
	    echo "scan-shift: the check passed a netlist with a broken chain ($$case, $(SCAN_DIR)/broken_$$case.log)"; exit 1; \
	  fi; \
	  echo "broken chain ($$case): $$(grep -h '^SCAN SHIFT FAIL' $(SCAN_DIR)/broken_$$case.log), exit $$status, as expected"; \
	done
	@echo "scan-shift: PASS"

# four-state reset run of the RTL
RESET_DIR := $(CHECK_DIR)/reset_xcheck
RESET_SIM = poppy sim --top reset_xcheck_tb --timescale 1ns/1ps --seed $(CHECK_SEED) \
  --threads $(CHECK_THREADS) --cache $(RESET_DIR)/poppy

# The failing case drops the reset of cfg_bvalid, which then stays unknown
# because nothing else writes it while cfg_bready is 0.
reset-xcheck: $(CHECK_DESIGN) $(CHECK_RTL) tests/reset_xcheck_tb.sv
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)
	python3 tests/cases/unreset_register.py $(CHECK_DESIGN) $(RESET_DIR)/unreset \
	  $(patsubst $(CURDIR)/%,%,$(filter %/rtl/impu_config.sv,$(CHECK_RTL))) cfg_bvalid
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) $(CURDIR)/tests/reset_xcheck_tb.sv > $(RESET_DIR)/good.f
	@cat $(RESET_DIR)/unreset/rtl.f > $(RESET_DIR)/unreset.f
	@printf '%s\n' $(CHECK_MODELS) $(CURDIR)/tests/reset_xcheck_tb.sv >> $(RESET_DIR)/unreset.f
	@$(RESET_SIM) -f $(RESET_DIR)/good.f > $(RESET_DIR)/good.log 2>&1; \
	status=$$?; \
	grep "^reset pins\|^RESET XCHECK" $(RESET_DIR)/good.log; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET XCHECK PASS" $(RESET_DIR)/good.log; then \
	  echo "reset-xcheck: FAIL on the RTL ($(RESET_DIR)/good.log)"; exit 1; \
	fi
	@$(RESET_SIM) -f $(RESET_DIR)/unreset.f > $(RESET_DIR)/unreset.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^RESET XCHECK FAIL" $(RESET_DIR)/unreset.log; then \
	  echo "reset-xcheck: the check passed RTL without the cfg_bvalid reset ($(RESET_DIR)/unreset.log)"; exit 1; \
	fi; \
	echo "unreset cfg_bvalid: $$(grep -h '^RESET XCHECK FAIL' $(RESET_DIR)/unreset.log), exit $$status, as expected"
	@echo "reset-xcheck: PASS"

# SEC-DED encoder and decoder at every code size of the RTL
SECDED_DIR := $(CHECK_DIR)/secded
SECDED_FILES := $(CURDIR)/rtl/impu_pkg.sv $(CURDIR)/rtl/impu_secded_encode.sv
SECDED_SIM = poppy sim --top secded_decode_tb --timescale 1ns/1ps --seed $(CHECK_SEED) \
  --threads $(CHECK_THREADS) --cache $(SECDED_DIR)/poppy

# The failing case inverts bit 0 of the syndrome constant of data bit 100 in
# the 232-bit decoder, the kind of mutant that the top-level testbench missed.
# A single error in data bit 100 or 101 then leaves bit 100 wrong.
SECDED_BAD_MESSAGE := 232/9 word 0, data bit 100 flipped: corrected wrong in bit 100
SECDED_BAD_ERRORS := 232/9 word [0-9]*, data bit 10[01] flipped: corrected wrong in bit 100$$

.PHONY: secded

secded: rtl/impu_pkg.sv rtl/impu_secded_encode.sv rtl/impu_secded_decode.sv tests/secded_decode_tb.sv \
  tests/cases/broken_secded_decode.py
	@rm -rf $(SECDED_DIR)
	@mkdir -p $(SECDED_DIR)
	python3 tests/cases/broken_secded_decode.py rtl/impu_secded_decode.sv $(SECDED_DIR)/broken/impu_secded_decode.sv 232 100
	@$(SECDED_SIM) $(SECDED_FILES) $(CURDIR)/rtl/impu_secded_decode.sv $(CURDIR)/tests/secded_decode_tb.sv \
	  > $(SECDED_DIR)/good.log 2>&1; \
	status=$$?; \
	grep "^[0-9]*/[0-9]*: \|^SECDED DECODE" $(SECDED_DIR)/good.log; \
	if [ $$status -ne 0 ] || ! grep -q "^SECDED DECODE PASS" $(SECDED_DIR)/good.log; then \
	  echo "secded: FAIL on the RTL ($(SECDED_DIR)/good.log)"; exit 1; \
	fi
	@$(SECDED_SIM) $(SECDED_FILES) $(SECDED_DIR)/broken/impu_secded_decode.sv $(CURDIR)/tests/secded_decode_tb.sv \
	  > $(SECDED_DIR)/broken.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^SECDED DECODE FAIL" $(SECDED_DIR)/broken.log \
	   || ! grep -q "$(SECDED_BAD_MESSAGE)" $(SECDED_DIR)/broken.log; then \
	  echo "secded: the test passed a decoder with a wrong syndrome constant ($(SECDED_DIR)/broken.log)"; exit 1; \
	fi; \
	if grep "^ERROR" $(SECDED_DIR)/broken.log | grep -qv "$(SECDED_BAD_ERRORS)"; then \
	  echo "secded: the broken decoder failed for another reason ($(SECDED_DIR)/broken.log)"; \
	  grep -m 5 "^ERROR" $(SECDED_DIR)/broken.log; exit 1; \
	fi; \
	echo "broken decoder: $$(grep -m 1 '$(SECDED_BAD_MESSAGE)' $(SECDED_DIR)/broken.log | sed 's/^.*: 232/232/')," \
	  "$$(grep -h '^SECDED DECODE FAIL' $(SECDED_DIR)/broken.log), exit $$status, as expected"
	@echo "secded: PASS"
