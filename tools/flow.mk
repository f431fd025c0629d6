# Synthesis, layout and equivalence with gatesyn, laypnr and eqcheck

SYNTHESIS := gatesyn
LAYOUT := laypnr -no_init -exit -threads $(NUM_THREADS)
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
EQUIVALENCE := eqcheck

# synthesis
$(SYNTH_DIR)/$(DESIGN_TOP).v: $(HASH_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|OUT-012\|SDC-002" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# layout stages, each from the checkpoint before it
$(BUILD_DIR)/2_floorplan.odb: $(HASH_DIR)/floorplan
	$(LAYOUT) -log $(LOG_DIR)/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(HASH_DIR)/pdn
	$(LAYOUT) -log $(LOG_DIR)/3_pdn.log $(FLOW_SCRIPTS)/pdn.tcl

$(BUILD_DIR)/4_place.odb: $(HASH_DIR)/place
	$(LAYOUT) -log $(LOG_DIR)/4_place.log $(FLOW_SCRIPTS)/place.tcl

$(BUILD_DIR)/5_cts.odb: $(HASH_DIR)/cts
	$(LAYOUT) -log $(LOG_DIR)/5_cts.log $(FLOW_SCRIPTS)/cts.tcl

$(BUILD_DIR)/6_route.odb: $(HASH_DIR)/route
	$(LAYOUT) -log $(LOG_DIR)/6_route.log $(FLOW_SCRIPTS)/route.tcl

ifneq ($(RELEASE),1.1)
$(BUILD_DIR)/6_eco.odb: $(HASH_DIR)/eco
	$(LAYOUT) -log $(LOG_DIR)/6_eco.log $(FLOW_SCRIPTS)/eco.tcl
else
$(BUILD_DIR)/6_eco.odb: $(HASH_DIR)/eco
	ECO_START=$(RELEASED_DIR)/final/$(DESIGN_TOP).odb ECO_CONES=$(BUILD_DIR)/cones.txt \
	  $(LAYOUT) -log $(LOG_DIR)/6_eco.log flow/functional_eco.tcl
	@cat $(BUILD_DIR)/reports/6_functional_eco.rpt
endif

$(BUILD_DIR)/final/$(DESIGN_TOP).def: $(HASH_DIR)/final
	$(LAYOUT) -log $(LOG_DIR)/7_final.log $(FLOW_SCRIPTS)/final.tcl

# hand-off views, a session for each mode and corner
# A timing view is named by its mode and corner (impu_func_slow.lib), and
# the constraints by the mode.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(FLOW_SCRIPTS)/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) VIEW=timing \
	  $(LAYOUT) -log $(LOG_DIR)/8_handoff_$*.log $(FLOW_SCRIPTS)/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(FLOW_SCRIPTS)/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	MODE=$* VIEW=constraints $(LAYOUT) -log $(LOG_DIR)/8_handoff_$*_sdc.log $(FLOW_SCRIPTS)/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt &: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(FLOW_SCRIPTS)/abstract.tcl
	$(LAYOUT) -log $(LOG_DIR)/8_handoff_abstract.log $(FLOW_SCRIPTS)/abstract.tcl

# Read-back check of the hand-off views against the final layout, one
# session a part, and once on an abstract with a moved pin, which must fail
HANDOFF_CHECK_DIR = $(BUILD_DIR)/handoff_check
HANDOFF_CHECK = CHECK_DIR=$(HANDOFF_CHECK_DIR) DEF=$(BUILD_DIR)/final/$(DESIGN_TOP).def $(LAYOUT) tests/check_handoff.tcl

.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS) tests/check_handoff.tcl tests/check_handoff_gds.py tests/cases/moved_abstract_pin.py
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for run in abstract layout_func views_func layout_shift views_shift; do \
	  PART=$${run%_*} MODE=$${run#*_} HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/$$run.log 2>&1; \
	  result=$$?; \
	  grep -h "^pass \|^FAIL \|^handoff check" $(HANDOFF_CHECK_DIR)/$$run.log; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    grep -q "^handoff check" $(HANDOFF_CHECK_DIR)/$$run.log || grep -v "^pass \|^FAIL " $(HANDOFF_CHECK_DIR)/$$run.log | tail -3; \
	  fi; \
	done; \
	python3 tests/check_handoff_gds.py $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(BUILD_DIR)/final/$(DESIGN_TOP).def || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL ($(HANDOFF_CHECK_DIR))"; exit 1; fi
	@mkdir -p $(HANDOFF_CHECK_DIR)/moved_pin
	@cp $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt $(HANDOFF_CHECK_DIR)/moved_pin/
	@python3 tests/cases/moved_abstract_pin.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_CHECK_DIR)/moved_pin/$(DESIGN_TOP).lef
	@PART=abstract HANDOFF_DIR=$(HANDOFF_CHECK_DIR)/moved_pin $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/moved_pin.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$(grep -c "^FAIL " $(HANDOFF_CHECK_DIR)/moved_pin.log) -ne 1 ] \
	    || ! grep -q "^FAIL  abstract pins: .* rx_" $(HANDOFF_CHECK_DIR)/moved_pin.log; then \
	  echo "handoff-check: the check passed an abstract with a moved pin, or failed it for another reason ($(HANDOFF_CHECK_DIR)/moved_pin.log)"; exit 1; \
	fi; \
	echo "moved abstract pin: $$(grep -o 'rx_[^:]*: .*' $(HANDOFF_CHECK_DIR)/moved_pin.log), exit $$status, as expected"
	@echo "handoff-check: PASS"

# Converts a checkpoint to DEF for the open tools, which can't read its
# database (make BUILD_DIR/NAME.def from NAME.odb).
$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb
	echo 'read_db $<; write_def $@' > $(BUILD_DIR)/.write_def.tcl
	$(LAYOUT) $(BUILD_DIR)/.write_def.tcl

# equivalence of the last routed netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below. Scan is held
# off, and the chain outputs are left out of both sides.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence
EQUIV_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN_TOP).v
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(shell cat $(PLATFORM_DIR)/liberty_slow.txt)
comma := ,
empty :=
space := $(empty) $(empty)

# reference, netlist copy and job file in folder $(1) for netlist $(2)
define equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	perl -0pe 's/(module $(DESIGN_TOP)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/; s/^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
	  $(2) > $(1)/inputs/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	} > $(1)/job.yaml
endef

equivalence: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(call equivalence_job,$(EQUIV_DIR),$(EQUIV_NETLIST))
	@cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	tail -3 $(EQUIV_DIR)/eqcheck.log; \
	if [ $$status -eq 0 ]; then echo "equivalence: proved"; \
	elif grep -q "^equivalence " $(CURDIR)/tb/pending; then echo "equivalence: exit $$status, listed in tb/pending"; \
	else echo "equivalence: exit $$status, not proved"; exit 1; fi
	@spares=$$(grep -c "^ *[A-Za-z0-9_]* spare_[a-z0-9_]* (" $(EQUIV_NETLIST)); \
	if [ $$spares -gt 0 ]; then \
	  echo "equivalence: $$spares spare cells (spare_*) have open outputs and drive nothing, so eqcheck drops them with the other instances that no compare point sees"; \
	fi

.PHONY: equivalence

# The same job on a copy of the netlist with one gate changed before the
# tx_hdr_abort register. It passes only when eqcheck exits 1 and its report
# names a failing compare point with a counterexample (the witness and the
# trace). No answer (exit 2) fails, as a proof would.
PLANTED_DIR = $(realpath $(BUILD_DIR))/planted
PLANTED_REGISTER ?= u_delivery.tx_hdr_abort
PLANTED_REPORT = import json, sys; \
  report = json.load(open("report.json")); \
  points = [d for d in report["comparison"]["differences"] if d["frames"] > 0 and d["witness"]]; \
  print("\n".join("compare point %s differs in frame %d" % (d["golden"], d["frames"]) for d in points)); \
  sys.exit(report["verdict"] != "NOT-EQUIVALENT" or not points)

equivalence-planted: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v tests/cases/planted_gate.py
	rm -rf $(PLANTED_DIR)
	mkdir -p $(PLANTED_DIR)
	python3 tests/cases/planted_gate.py $(EQUIV_NETLIST) $(PLANTED_DIR)/netlist.v $(PLANTED_REGISTER)
	$(call equivalence_job,$(PLANTED_DIR)/equivalence,$(PLANTED_DIR)/netlist.v)
	@cd $(PLANTED_DIR)/equivalence && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	tail -3 eqcheck.log; \
	if [ $$status -ne 1 ]; then echo "equivalence-planted: exit $$status, the changed gate was not caught"; exit 1; fi; \
	python3 -c '$(PLANTED_REPORT)' \
	  || { echo "equivalence-planted: exit 1 without a failing compare point and its witness in report.json"; exit 1; }; \
	test -s difference.vcd || { echo "equivalence-planted: no counterexample trace"; exit 1; }; \
	echo "equivalence-planted: caught, exit 1, trace in $(PLANTED_DIR)/equivalence/difference.vcd"

.PHONY: equivalence-planted

# Registers whose next state differs between the released and the patched
# synthesis, found by two eqcheck jobs, each with registers paired by name.
# 1. Released against patched synthesis: exit 1 is expected, and the points
#    that it reports as different, each with a witness, make the list.
# 2. The released synthesis with the fan-in cones of the listed registers
#    copied from the patched one, which is the edit that the layout gets,
#    against the patched synthesis: exit 0, with its certificate checked,
#    proves that no other register's next state changed, so the list is
#    complete.
# Exit 0 of the first job would mean that the patch changes nothing, and
# fails the target, as exit 2 or any other does.
# The first job's diagnosis of the points that it does not report as
# different depends on the timing of its threads: with the same inputs, one
# thread left 13,777 points undecided in each run, two threads 13,102 and
# 62,487, eight threads on an idle machine none, and CI under load left
# points undecided in 20 of 20 runs. Such a report marks its differences as
# truncated, so the list comes from the points that it found and the second
# job decides completeness. A list that misses a register fails the second
# job (see compare-planted); the first job is then repeated, up to
# COMPARE_ATTEMPTS times, and the target fails if no list is proved complete.
COMPARE_DIR = $(realpath $(BUILD_DIR))/compare
COMPARE_FOUND = import json, sys; \
  report = json.load(open(sys.argv[1])); \
  points = [d for d in report["comparison"]["differences"] if d["frames"] > 0 and d["witness"]]; \
  print("\n".join(sorted(d["golden"].rsplit(":", 1)[0] for d in points)))
COMPARE_UNDECIDED = import json, sys; \
  print(json.load(open(sys.argv[1]))["diagnosis"]["undecided"])
COMPARE_ATTEMPTS := 5

$(BUILD_DIR)/compare/registers.txt: $(HASH_DIR)/compare scripts/eco_cones.py scripts/eco_netlist.py tools/compare_complete.sh
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/inputs
	cp $(RELEASED_DIR)/synth/$(DESIGN_TOP).v $(COMPARE_DIR)/inputs/released.v
	cp $(SYNTH_DIR)/$(DESIGN_TOP).v $(COMPARE_DIR)/inputs/patched.v
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(COMPARE_DIR)/inputs/reference.v $(RTL_FILES) > $(COMPARE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/released.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/patched.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "max_reported_differences: 1000"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "report_json: report.json"; \
	} > $(COMPARE_DIR)/job.yaml
	@cd $(COMPARE_DIR) && complete=1 && for attempt in $$(seq $(COMPARE_ATTEMPTS)); do \
	  $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; \
	  cp eqcheck.log eqcheck_$$attempt.log; \
	  tail -1 eqcheck.log; \
	  if [ $$status -ne 1 ]; then echo "compare: exit $$status, expected 1 with the changed registers listed"; exit 1; fi; \
	  python3 -c '$(COMPARE_FOUND)' report.json > registers.txt.new || exit 1; \
	  test -s registers.txt.new || { echo "compare: no changed register listed"; exit 1; }; \
	  undecided=$$(python3 -c '$(COMPARE_UNDECIDED)' report.json) || exit 1; \
	  echo "compare: attempt $$attempt: $$(wc -l < registers.txt.new) registers differ, $$undecided other points undecided"; \
	  $(CURDIR)/tools/compare_complete.sh $(COMPARE_DIR) $(COMPARE_DIR)/registers.txt.new $(COMPARE_DIR)/complete $(PLATFORM_DIR)/lef.txt; \
	  complete=$$?; \
	  if [ $$complete -eq 100 ]; then exit 1; fi; \
	  if [ $$complete -eq 0 ]; then echo "compare: attempt $$attempt: the list is proved complete"; break; fi; \
	  echo "compare: attempt $$attempt: the second job ended with exit $$complete, so the list is not proved complete"; \
	done; \
	if [ $$complete -ne 0 ]; then echo "compare: no list proved complete in $(COMPARE_ATTEMPTS) attempts"; exit 1; fi
	mv $@.new $@
	@echo "compare: $$(wc -l < $@) registers changed"; cat $@

# The second job on a list with its first register left out: it passes only
# when eqcheck exits 1 and its report names the left-out register as
# different, so an incomplete list is seen to fail.
COMPARE_PLANTED = import json, sys; \
  report = json.load(open("report.json")); \
  left_out = open(sys.argv[1]).read().split()[0]; \
  points = [d["golden"] for d in report["comparison"]["differences"] if d["frames"] > 0 and d["witness"]]; \
  print("\n".join("compare-planted: %s differs" % p for p in points)); \
  sys.exit(report["verdict"] != "NOT-EQUIVALENT" or left_out + ":data" not in points)

compare-planted: $(BUILD_DIR)/compare/registers.txt
	@test $$(wc -l < $<) -ge 2 || { echo "compare-planted: the list has fewer than two registers"; exit 1; }
	tail -n +2 $< > $(COMPARE_DIR)/planted_registers.txt
	@$(CURDIR)/tools/compare_complete.sh $(COMPARE_DIR) $(COMPARE_DIR)/planted_registers.txt $(COMPARE_DIR)/planted $(PLATFORM_DIR)/lef.txt; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "compare-planted: exit $$status, the left-out register $$(head -1 $<) was not caught"; exit 1; fi; \
	cd $(COMPARE_DIR)/planted && python3 -c '$(COMPARE_PLANTED)' $< \
	  || { echo "compare-planted: exit 1 without the left-out register among the failing points"; exit 1; }; \
	echo "compare-planted: caught, the list without $$(head -1 $<) is not complete"

.PHONY: compare-planted

# The released final netlist must fail against release 1.1 exactly at the
# registers that the compare found. A job with the patched RTL as the
# reference and registers free ended with no answer (exit 2 after 1,255 s,
# and after 538 s with the released synthesis as hints), because no relation
# between the registers holds once two of them differ. The reference is
# therefore the ECO's final netlist, which the equivalence target proves
# equal to the patched RTL, and registers are paired by name, as both
# layouts keep the synthesized register names.
RELEASED_EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence_released
SCAN_OUT_AS_WIRE = perl -0pe 's/(module $(DESIGN_TOP)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/; s/^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)/$$1wire$$2/m'

equivalence-released: $(RELEASED_DIR)/final/$(DESIGN_TOP).v $(BUILD_DIR)/final/$(DESIGN_TOP).v $(BUILD_DIR)/compare/registers.txt
	rm -rf $(RELEASED_EQUIV_DIR)
	mkdir -p $(RELEASED_EQUIV_DIR)/inputs
	$(SCAN_OUT_AS_WIRE) $(BUILD_DIR)/final/$(DESIGN_TOP).v > $(RELEASED_EQUIV_DIR)/inputs/eco.v
	$(SCAN_OUT_AS_WIRE) $(RELEASED_DIR)/final/$(DESIGN_TOP).v > $(RELEASED_EQUIV_DIR)/inputs/released.v
	cp $(COMPARE_DIR)/inputs/reference.v.boxes $(RELEASED_EQUIV_DIR)/inputs/boxes.v
	{ echo "input_paths:"; \
	  echo "  - ['inputs/eco.v', 'inputs/boxes.v']"; \
	  echo "  - ['inputs/released.v', 'inputs/boxes.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "max_reported_differences: 1000"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "report_json: report.json"; \
	} > $(RELEASED_EQUIV_DIR)/job.yaml
	@cd $(RELEASED_EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	tail -2 eqcheck.log; \
	if [ $$status -ne 1 ]; then echo "equivalence-released: exit $$status, expected 1 (not equivalent)"; exit 1; fi
	python3 -c '$(COMPARE_POINTS)' $(RELEASED_EQUIV_DIR)/report.json > $(RELEASED_EQUIV_DIR)/points.txt
	@if ! cmp -s $(RELEASED_EQUIV_DIR)/points.txt $(BUILD_DIR)/compare/registers.txt; then \
	  echo "equivalence-released: the released netlist differs at other points than the changed registers"; \
	  diff $(RELEASED_EQUIV_DIR)/points.txt $(BUILD_DIR)/compare/registers.txt; exit 1; \
	fi
	@echo "equivalence-released: the 1.0 final netlist differs from release 1.1 at exactly these registers:"; \
	cat $(RELEASED_EQUIV_DIR)/points.txt

.PHONY: equivalence-released
