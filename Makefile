# Tsessebe-IMPU build

DESIGN_TOP := impu
NUM_THREADS ?= 8

# Release 1.0 is built from the sources. Release 1.1 is an ECO on the 1.0
# final database, built by the same rules with RELEASE=1.1 in a folder of
# its own from a patched copy of the sources (make eco-source). Release 2.0
# is the 32-lane derivative (level impu32), laid out afresh with RELEASE=2.0
# from a copy of the release 1.1 sources with the patches of eco/impu32, and
# from a copy of the layout scripts with the patches of flow/impu32.
# Release 2.1 (level impu32-spare) is the 32-lane tape-out base: the 2.0
# sources laid out again with spare cell groups, built with RELEASE=2.1 from
# a copy of the 2.0 layout scripts with the patches of flow/impu32_spare.
# Releases 1.2 (level impu-eco2) and 2.2 (level impu32-eco1) take the
# patches of eco/port_faults on the 1.1 and 2.0 sources, and are laid out
# afresh with copies of the 1.0 and the 2.1 layout scripts that keep the
# outline and pins of 1.0 and 2.0 (flow/impu_eco2, flow/impu32_eco1).
RELEASE ?= 1.0
BUILD_ROOT := $(CURDIR)/build
RELEASED_DIR := $(BUILD_ROOT)/$(DESIGN_TOP)
ECO_DIR := $(BUILD_ROOT)/impu_eco1
ECO_SRC := $(ECO_DIR)/src
WIDE_DIR := $(BUILD_ROOT)/impu32
WIDE_SRC := $(WIDE_DIR)/src
WIDE_FLOW := build/impu32/flow
SPARE_DIR := $(BUILD_ROOT)/impu32_spare
SPARE_FLOW := build/impu32_spare/flow
FIX_DIR := $(BUILD_ROOT)/impu_eco2
FIX_SRC := $(FIX_DIR)/src
FIX_FLOW := build/impu_eco2/flow
FIX_WIDE_DIR := $(BUILD_ROOT)/impu32_eco1
FIX_WIDE_SRC := $(FIX_WIDE_DIR)/src
FIX_WIDE_FLOW := build/impu32_eco1/flow
FLOW_SCRIPTS := flow
ifeq ($(RELEASE),1.0)
BUILD_DIR := $(RELEASED_DIR)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/impu.toml
else ifeq ($(RELEASE),1.1)
BUILD_DIR := $(ECO_DIR)
DESIGN_JSON := $(patsubst $(CURDIR)/%,%,$(ECO_SRC))/design.json
SIGNOFF_CONFIG := signoff/impu_eco1.toml
else ifeq ($(RELEASE),2.0)
BUILD_DIR := $(WIDE_DIR)
DESIGN_JSON := $(patsubst $(CURDIR)/%,%,$(WIDE_SRC))/design.json
SIGNOFF_CONFIG := signoff/impu32.toml
FLOW_SCRIPTS := $(WIDE_FLOW)
else ifeq ($(RELEASE),2.1)
BUILD_DIR := $(SPARE_DIR)
DESIGN_JSON := $(patsubst $(CURDIR)/%,%,$(WIDE_SRC))/design.json
SIGNOFF_CONFIG := signoff/impu32_spare.toml
FLOW_SCRIPTS := $(SPARE_FLOW)
else ifeq ($(RELEASE),1.2)
BUILD_DIR := $(FIX_DIR)
DESIGN_JSON := $(patsubst $(CURDIR)/%,%,$(FIX_SRC))/design.json
SIGNOFF_CONFIG := signoff/impu_eco2.toml
FLOW_SCRIPTS := $(FIX_FLOW)
else ifeq ($(RELEASE),2.2)
BUILD_DIR := $(FIX_WIDE_DIR)
DESIGN_JSON := $(patsubst $(CURDIR)/%,%,$(FIX_WIDE_SRC))/design.json
SIGNOFF_CONFIG := signoff/impu32_eco1.toml
FLOW_SCRIPTS := $(FIX_WIDE_FLOW)
else
$(error RELEASE is 1.0, 1.1, 1.2, 2.0, 2.1 or 2.2)
endif

# The released frame that 1.2 and 2.1 or 2.2 keep, and its floorplan, from
# which 1.2 and 2.2 take their pins.
ifeq ($(RELEASE),1.2)
FRAME_RELEASE := 1.0
FRAME_BUILD := $(RELEASED_DIR)
FRAME_CONFIG := signoff/impu.toml
FRAME_FLOORPLAN := $(RELEASED_DIR)/2_floorplan.def
else
FRAME_RELEASE := 2.0
FRAME_BUILD := $(WIDE_DIR)
FRAME_CONFIG := signoff/impu32.toml
ifeq ($(RELEASE),2.2)
FRAME_FLOORPLAN := $(WIDE_DIR)/2_floorplan.def
endif
endif
PLATFORM_DIR := $(BUILD_ROOT)/platform
SYNTH_DIR := $(BUILD_DIR)/synth
LOG_DIR := $(BUILD_DIR)/logs
HASH_DIR := $(BUILD_DIR)/inputs
SDC_FUNC := $(CURDIR)/constraints/impu_func.sdc
SDC_SHIFT := $(CURDIR)/constraints/impu_shift.sdc
BENCH_DESIGN := $(DESIGN_JSON)
CHECK_DESIGN := $(DESIGN_JSON)
ifeq ($(RELEASE),1.0)
BENCH_DIR := $(BUILD_ROOT)/bench
CHECK_DIR := $(BUILD_ROOT)/checks
else
BENCH_DIR := $(BUILD_DIR)/bench
CHECK_DIR := $(BUILD_DIR)/checks
endif

# hand-off views
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP).,gds v spef)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))

RELEASED_RTL_FILES := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ifeq ($(RELEASE),1.0)
RTL_FILES := $(RELEASED_RTL_FILES)
else ifeq ($(RELEASE),1.1)
RTL_FILES := $(patsubst $(CURDIR)/%,$(ECO_SRC)/%,$(RELEASED_RTL_FILES))
else ifeq ($(RELEASE),1.2)
RTL_FILES := $(patsubst $(CURDIR)/%,$(FIX_SRC)/%,$(RELEASED_RTL_FILES))
else ifeq ($(RELEASE),2.2)
RTL_FILES := $(patsubst $(CURDIR)/%,$(FIX_WIDE_SRC)/%,$(RELEASED_RTL_FILES))
else
RTL_FILES := $(patsubst $(CURDIR)/%,$(WIDE_SRC)/%,$(RELEASED_RTL_FILES))
endif
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PLATFORM_FILES := $(PLATFORM_DIR)/lef.txt $(PLATFORM_DIR)/liberty_slow.txt $(PLATFORM_DIR)/liberty_typical.txt \
  $(PLATFORM_DIR)/liberty_fast.txt $(PLATFORM_DIR)/gds.txt $(PLATFORM_DIR)/asap7_tech_7m.lef
STAGE_COMMON := $(FLOW_SCRIPTS)/settings.tcl tools/layout_hooks.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PLATFORM_FILES)

export DESIGN_TOP NUM_THREADS BUILD_DIR PLATFORM_DIR SYNTH_DIR SDC_FUNC SDC_SHIFT RTL_FILES
export TMPDIR ?= /tmp

.PHONY: all platform synth floorplan pdn place cts route eco final model bench check targets landing bump-sources scan-shift reset-xcheck handoff handoff-check picture signoff ci clean FORCE
.DELETE_ON_ERROR:

all: final

# Stages are redone when the content of their inputs changes, not their
# dates, because build/ outlives the checkout. Each stage's hash file is
# rewritten only when the hash differs, and the stage depends on that file.
# The new hash goes to a file named by the shell's process id, because the
# sign-off's side-by-side chains hash the shared platform inputs at once.
define hash_inputs
	@mkdir -p $(HASH_DIR) $(LOG_DIR)
	@new=$@.new.$$$$; sha256sum $(sort $(filter-out FORCE,$^)) | sed 's| $(CURDIR)/| |' > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# technology and libraries
platform: $(PLATFORM_DIR)/lef.txt

$(PLATFORM_DIR)/lef.txt: $(RELEASED_DIR)/inputs/platform
	tclsh scripts/setup_platform.tcl $(PLATFORM_DIR)

$(filter-out $(PLATFORM_DIR)/lef.txt,$(PLATFORM_FILES)): $(PLATFORM_DIR)/lef.txt

$(RELEASED_DIR)/inputs/platform: scripts/setup_platform.tcl design.json $(KIT_TECH_LEF) FORCE
	@mkdir -p $(dir $@)
	$(hash_inputs)

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(HASH_DIR)/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(PLATFORM_FILES) FORCE
	$(hash_inputs)

# layout stages
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.def
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(BUILD_DIR)/final/$(DESIGN_TOP).gds

ifneq ($(RELEASE),1.1)
$(HASH_DIR)/floorplan: $(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(STAGE_COMMON) \
  $(FRAME_FLOORPLAN) FORCE
	$(hash_inputs)

ifneq ($(FRAME_FLOORPLAN),)
$(FRAME_FLOORPLAN): FORCE
	$(MAKE) RELEASE=$(FRAME_RELEASE) $@
endif

$(HASH_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

ifneq ($(filter 2.1 2.2,$(RELEASE)),)
PLACE_SCRIPTS := $(FLOW_SCRIPTS)/spares.tcl
endif
ifneq ($(filter 1.2 2.1 2.2,$(RELEASE)),)
ECO_SCRIPTS := $(FLOW_SCRIPTS)/clock_sinks.tcl
endif

$(HASH_DIR)/place: $(BUILD_DIR)/3_pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan.tcl $(PLACE_SCRIPTS) $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(HASH_DIR)/cts: $(BUILD_DIR)/4_place.odb $(FLOW_SCRIPTS)/cts.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(HASH_DIR)/route: $(BUILD_DIR)/5_cts.odb $(FLOW_SCRIPTS)/route.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(HASH_DIR)/eco: $(BUILD_DIR)/6_route.odb $(FLOW_SCRIPTS)/eco.tcl $(ECO_SCRIPTS) $(STAGE_COMMON) FORCE
	$(hash_inputs)

else
# The ECO compares the patched synthesis with the released one, copies the
# fan-in cones of the registers whose next state changed into the released
# final database, and routes and fills them there.
$(HASH_DIR)/compare: $(RELEASED_DIR)/synth/$(DESIGN_TOP).v $(SYNTH_DIR)/$(DESIGN_TOP).v FORCE
	$(hash_inputs)

$(BUILD_DIR)/cones.txt: $(BUILD_DIR)/compare/registers.txt $(SYNTH_DIR)/$(DESIGN_TOP).v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(SYNTH_DIR)/$(DESIGN_TOP).v $(PLATFORM_DIR)/lef.txt $< $@

$(HASH_DIR)/eco: $(RELEASED_DIR)/final/$(DESIGN_TOP).odb $(BUILD_DIR)/cones.txt flow/functional_eco.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

# The released synthesis with the same edits is the netlist that sign-off
# proves the ECO's layout against. The patched synthesis is built apart
# from the released one, so a proof of the layout against it leaves
# hundreds of registers undecided.
$(BUILD_DIR)/netlist/$(DESIGN_TOP).v: $(RELEASED_DIR)/synth/$(DESIGN_TOP).v $(BUILD_DIR)/cones.txt scripts/eco_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_netlist.py $< $(PLATFORM_DIR)/lef.txt $(BUILD_DIR)/cones.txt $@

final: $(BUILD_DIR)/netlist/$(DESIGN_TOP).v
endif

$(HASH_DIR)/final: $(BUILD_DIR)/6_eco.odb $(FLOW_SCRIPTS)/final.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

# The patches in eco/ are applied to a copy of the 1.0 sources, whose
# description names its files from the project's root.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(RELEASED_RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(ECO_SRC))

$(patsubst $(CURDIR)/%,$(ECO_SRC)/%,$(RELEASED_RTL_FILES)): $(ECO_SRC)/design.json ;

# The 32-lane copy takes the release 1.1 patches first, then its own. Its
# layout scripts are the 1.0 ones with the 32-lane settings patched in, so
# no input of a 1.0 stage changes.
WIDE_PATCHES := $(sort $(wildcard eco/impu32/*.patch))
WIDE_FLOW_PATCHES := $(sort $(wildcard flow/impu32/*.patch))
WIDE_FLOW_FILES := $(addprefix $(WIDE_FLOW)/,$(notdir $(wildcard flow/*.tcl)))

.PHONY: wide-source

wide-source: $(WIDE_SRC)/design.json $(WIDE_FLOW)/settings.tcl

$(WIDE_SRC)/design.json: design.json $(RELEASED_RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) $(WIDE_PATCHES) scripts/eco_design.py
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r rtl tb design.json $(WIDE_SRC)/
	for patch in $(ECO_PATCHES) $(WIDE_PATCHES); do patch -p1 -s -d $(WIDE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(WIDE_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(WIDE_SRC))

$(patsubst $(CURDIR)/%,$(WIDE_SRC)/%,$(RELEASED_RTL_FILES)): $(WIDE_SRC)/design.json ;

$(WIDE_FLOW)/settings.tcl: $(wildcard flow/*.tcl) $(WIDE_FLOW_PATCHES)
	rm -rf $(WIDE_FLOW)
	mkdir -p $(WIDE_FLOW)
	cp flow/*.tcl $(WIDE_FLOW)/
	for patch in $(WIDE_FLOW_PATCHES); do patch -p1 -s -d $(WIDE_FLOW) < $$patch || exit 1; done

$(filter-out $(WIDE_FLOW)/settings.tcl,$(WIDE_FLOW_FILES)): $(WIDE_FLOW)/settings.tcl ;

# The 2.1 copy of the layout scripts is the 2.0 copy with the patches of
# flow/impu32_spare, which run flow/spares.tcl in the placement stage and
# flow/clock_sinks.tcl after the repair rounds of the ECO stage. Its
# sources are the 2.0 copy's, so it has no source target of its own.
SPARE_FLOW_PATCHES := $(sort $(wildcard flow/impu32_spare/*.patch))
SPARE_FLOW_FILES := $(addprefix $(SPARE_FLOW)/,$(notdir $(wildcard flow/*.tcl)))

.PHONY: spare-source

spare-source: $(WIDE_SRC)/design.json $(SPARE_FLOW)/settings.tcl

$(SPARE_FLOW)/settings.tcl: $(wildcard flow/*.tcl) $(WIDE_FLOW_PATCHES) $(SPARE_FLOW_PATCHES)
	rm -rf $(SPARE_FLOW)
	mkdir -p $(SPARE_FLOW)
	cp flow/*.tcl $(SPARE_FLOW)/
	for patch in $(WIDE_FLOW_PATCHES) $(SPARE_FLOW_PATCHES); do patch -p1 -s -d $(SPARE_FLOW) < $$patch || exit 1; done

$(filter-out $(SPARE_FLOW)/settings.tcl,$(SPARE_FLOW_FILES)): $(SPARE_FLOW)/settings.tcl ;

# The source copies of releases 1.2 and 2.2 are those of 1.1 and 2.0 with
# the patches of eco/port_faults on top. Their layout scripts are the 1.0
# and 2.1 copies with the patches that keep the released frame, and the 1.0
# copy also runs the clock sink step of 2.1 after the ECO stage's rounds.
FIX_PATCHES := $(sort $(wildcard eco/port_faults/*.patch))
FIX_FLOW_PATCHES := $(sort $(wildcard flow/impu_eco2/*.patch))
FIX_WIDE_FLOW_PATCHES := $(sort $(wildcard flow/impu32_eco1/*.patch))

.PHONY: fix-source

fix-source: $(FIX_SRC)/design.json $(FIX_WIDE_SRC)/design.json $(FIX_FLOW)/settings.tcl $(FIX_WIDE_FLOW)/settings.tcl

$(FIX_FLOW)/settings.tcl: $(wildcard flow/*.tcl) $(FIX_FLOW_PATCHES)
	rm -rf $(FIX_FLOW)
	mkdir -p $(FIX_FLOW)
	cp flow/*.tcl $(FIX_FLOW)/
	for patch in $(FIX_FLOW_PATCHES); do patch -p1 -s -d $(FIX_FLOW) < $$patch || exit 1; done

$(filter-out $(FIX_FLOW)/settings.tcl,$(addprefix $(FIX_FLOW)/,$(notdir $(wildcard flow/*.tcl)))): $(FIX_FLOW)/settings.tcl ;

$(FIX_WIDE_FLOW)/settings.tcl: $(wildcard flow/*.tcl) $(WIDE_FLOW_PATCHES) $(SPARE_FLOW_PATCHES) $(FIX_WIDE_FLOW_PATCHES)
	rm -rf $(FIX_WIDE_FLOW)
	mkdir -p $(FIX_WIDE_FLOW)
	cp flow/*.tcl $(FIX_WIDE_FLOW)/
	for patch in $(WIDE_FLOW_PATCHES) $(SPARE_FLOW_PATCHES) $(FIX_WIDE_FLOW_PATCHES); do patch -p1 -s -d $(FIX_WIDE_FLOW) < $$patch || exit 1; done

$(filter-out $(FIX_WIDE_FLOW)/settings.tcl,$(addprefix $(FIX_WIDE_FLOW)/,$(notdir $(wildcard flow/*.tcl)))): $(FIX_WIDE_FLOW)/settings.tcl ;

$(FIX_SRC)/design.json: design.json $(RELEASED_RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) $(FIX_PATCHES) scripts/eco_design.py
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb design.json $(FIX_SRC)/
	for patch in $(ECO_PATCHES) $(FIX_PATCHES); do patch -p1 -s -d $(FIX_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(FIX_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(FIX_SRC))

$(patsubst $(CURDIR)/%,$(FIX_SRC)/%,$(RELEASED_RTL_FILES)): $(FIX_SRC)/design.json ;

$(FIX_WIDE_SRC)/design.json: design.json $(RELEASED_RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) $(WIDE_PATCHES) $(FIX_PATCHES) scripts/eco_design.py
	rm -rf $(FIX_WIDE_SRC)
	mkdir -p $(FIX_WIDE_SRC)
	cp -r rtl tb design.json $(FIX_WIDE_SRC)/
	for patch in $(ECO_PATCHES) $(WIDE_PATCHES) $(FIX_PATCHES); do patch -p1 -s -d $(FIX_WIDE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(FIX_WIDE_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(FIX_WIDE_SRC))

$(patsubst $(CURDIR)/%,$(FIX_WIDE_SRC)/%,$(RELEASED_RTL_FILES)): $(FIX_WIDE_SRC)/design.json ;

# tool commands and rules
include tools/flow.mk

# GDS merge of the final DEF with the cell layouts
# The kit ships no layout for its fakeram macros, which stay empty cells.
$(BUILD_DIR)/final/$(DESIGN_TOP).gds: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(PLATFORM_DIR)/gds.txt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(DESIGN_TOP) -rd in_def=$< -rd in_files="$$(tr '\n' ' ' < $(PLATFORM_DIR)/gds.txt)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/asap7.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/7_gds.log 2>&1 || { tail -20 $(LOG_DIR)/7_gds.log; exit 1; }
	python3 tests/check_gds_layers.py $@

# testbench and protocol models
-include tools/sim.mk
include tools/checks.mk
-include model/model.mk

# the project's own checks
check: $(BUILD_DIR)/4_place.def
	DEF=$(BUILD_DIR)/4_place.def openroad -no_init -exit tests/check_floorplan.tcl
	@rm -rf $(BUILD_DIR)/misplaced_pin
	@python3 tests/cases/misplaced_pin.py $(BUILD_DIR) $(BUILD_DIR)/misplaced_pin
	@if DEF=$(BUILD_DIR)/misplaced_pin/4_place.def openroad -no_init -exit tests/check_floorplan.tcl \
	    > $(BUILD_DIR)/misplaced_pin/check.log 2>&1; then \
	  echo "check: the floorplan check passed a layout with an ingress pin on the east edge"; exit 1; \
	fi
	@grep "^FAIL  pins on their planned edges" $(BUILD_DIR)/misplaced_pin/check.log \
	  || { echo "check: the floorplan check failed the moved pin for another reason"; tail -5 $(BUILD_DIR)/misplaced_pin/check.log; exit 1; }
ifneq ($(filter 2.1 2.2,$(RELEASE)),)
	@echo "check: spare groups of the placement"
	@DEF=$(BUILD_DIR)/4_place.def FLOORPLAN_DEF=$(BUILD_DIR)/2_floorplan.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -python -exit tests/check_spares.py > $(BUILD_DIR)/spares_placed.log 2>&1; \
	status=$$?; grep "^pass \|^FAIL \|^note \|^check_spares" $(BUILD_DIR)/spares_placed.log; \
	grep -q "^check_spares: 0 failed" $(BUILD_DIR)/spares_placed.log && test $$status -eq 0 \
	  || { echo "check: spare groups FAIL ($(BUILD_DIR)/spares_placed.log)"; exit 1; }
endif

# Spare report of the routed tape-out base: groups, cells, area, reach, and
# that every spare cell kept its master, place and ties since placement and
# that no spare flop is on a chain. A copy of the final DEF with one spare
# flop moved a site and one spare gate input on a logic net must fail both.
SPARES_DIR = $(CHECK_DIR)/spares
SPARES_CHECK = FLOORPLAN_DEF=$(BUILD_DIR)/2_floorplan.def PLACE_DEF=$(BUILD_DIR)/4_place.def \
  SCAN_CHAINS=$(SPARES_DIR)/chain_flops.txt PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit tests/check_spares.py

.PHONY: spares frame

spares: $(BUILD_DIR)/final/$(DESIGN_TOP).def tests/check_spares.py tests/cases/disturbed_spares.py
	@rm -rf $(SPARES_DIR)
	@mkdir -p $(SPARES_DIR)
	python3 tests/scan_chains.py $(BUILD_DIR)/final/$(DESIGN_TOP).v $(SPARES_DIR)/chains.txt $(SPARES_DIR)/chain_flops.txt
	@DEF=$(BUILD_DIR)/final/$(DESIGN_TOP).def $(SPARES_CHECK) > $(SPARES_DIR)/final.log 2>&1; \
	status=$$?; grep "^pass \|^FAIL \|^note \|^check_spares" $(SPARES_DIR)/final.log; \
	grep -q "^check_spares: 0 failed" $(SPARES_DIR)/final.log && test $$status -eq 0 \
	  || { echo "spares: FAIL ($(SPARES_DIR)/final.log)"; exit 1; }
	python3 tests/cases/disturbed_spares.py $(BUILD_DIR)/final/$(DESIGN_TOP).def $(SPARES_DIR)/disturbed.def
	@DEF=$(SPARES_DIR)/disturbed.def $(SPARES_CHECK) > $(SPARES_DIR)/disturbed.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$(grep -c "^FAIL " $(SPARES_DIR)/disturbed.log) -ne 2 ] \
	    || ! grep -q "^FAIL  spare cells keep master and place.*changed: spare_" $(SPARES_DIR)/disturbed.log \
	    || ! grep -q "^FAIL  every spare input on its group's tie cell.* not: spare_" $(SPARES_DIR)/disturbed.log; then \
	  echo "spares: the check passed a disturbed layout, or failed it for another reason ($(SPARES_DIR)/disturbed.log)"; exit 1; \
	fi; \
	grep -h "^FAIL " $(SPARES_DIR)/disturbed.log | sed 's/^/disturbed copy: /'; echo "disturbed copy: exit $$status, as expected"
	@rm -f $(SPARES_DIR)/disturbed.def
	@echo "spares: PASS"

# The frame of a level laid out again in a released frame, against that
# release (2.0 for 2.1 and 2.2, 1.0 for 1.2): die, core rows, pins, SRAM
# places, power grid, the abstracts' size and pins, and the feed points of
# the two configurations. A copy with one pin and one feed point moved must
# fail exactly those two.
FRAME_DIR = $(CHECK_DIR)/frame
FRAME_REFERENCE := $(FRAME_BUILD)/final/$(DESIGN_TOP).def

frame: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(HANDOFF_DIR)/$(DESIGN_TOP).lef tests/check_frame.py tests/cases/shifted_frame.py
	$(MAKE) RELEASE=$(FRAME_RELEASE) $(FRAME_REFERENCE) $(FRAME_BUILD)/handoff/$(DESIGN_TOP).lef
	@rm -rf $(FRAME_DIR)
	@mkdir -p $(FRAME_DIR)
	python3 tests/check_frame.py $(FRAME_REFERENCE) $(BUILD_DIR)/final/$(DESIGN_TOP).def \
	  --lef $(FRAME_BUILD)/handoff/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --config $(FRAME_CONFIG) $(SIGNOFF_CONFIG)
	python3 tests/cases/shifted_frame.py $(BUILD_DIR)/final/$(DESIGN_TOP).def $(SIGNOFF_CONFIG) \
	  $(FRAME_DIR)/shifted.def $(FRAME_DIR)/shifted.toml
	@if python3 tests/check_frame.py $(FRAME_REFERENCE) $(FRAME_DIR)/shifted.def \
	    --config $(FRAME_CONFIG) $(FRAME_DIR)/shifted.toml > $(FRAME_DIR)/shifted.log; then \
	  echo "frame: the check passed a layout with a moved pin and feed point"; exit 1; \
	fi
	@test $$(grep -c "^FAIL " $(FRAME_DIR)/shifted.log) -eq 2 \
	  && grep -q "^FAIL  pins, shapes and order: .*differ: rx_" $(FRAME_DIR)/shifted.log \
	  && grep -q "^FAIL  supply sources: .*differ: sources.VDD point 0" $(FRAME_DIR)/shifted.log \
	  || { echo "frame: the shifted copy failed for other reasons"; cat $(FRAME_DIR)/shifted.log; exit 1; }
	@grep -h "^FAIL " $(FRAME_DIR)/shifted.log | sed 's/^/shifted copy: /'
	@rm -f $(FRAME_DIR)/shifted.def
	@echo "frame: PASS"

# hand-off to the top level, with the read-back check of every view
handoff: $(HANDOFF_VIEWS) handoff-check
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(BUILD_DIR)/final/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# README picture of the final layout, cells shaded by unit
ifeq ($(RELEASE),2.0)
PICTURE := runs/impu32_units.png
else ifeq ($(RELEASE),2.1)
PICTURE := runs/impu32_spare_units.png
else ifeq ($(RELEASE),2.2)
PICTURE := runs/impu32_eco1_units.png
else ifeq ($(RELEASE),1.2)
PICTURE := runs/impu_eco2_units.png
else
PICTURE := runs/impu_units.png
endif

picture: $(BUILD_DIR)/final/$(DESIGN_TOP).def
	@mkdir -p $(LOG_DIR)
	DEF=$< IMAGE=$(PICTURE) PLATFORM_DIR=$(PLATFORM_DIR) openroad -python -exit scripts/picture_units.py \
	  > $(LOG_DIR)/picture_units.log 2>&1 || { tail -5 $(LOG_DIR)/picture_units.log; exit 1; }
	@grep "^picture_units:" $(LOG_DIR)/picture_units.log
	@ls -l $(PICTURE)

# targets that the sign-off command does not measure
# The ECO keeps the released outline, so its floorplan is the 1.0 one.
ifeq ($(RELEASE),1.1)
OUTLINE_DEF := $(RELEASED_DIR)/2_floorplan.def
else
OUTLINE_DEF := $(BUILD_DIR)/2_floorplan.def
endif

targets: $(BUILD_DIR)/final/$(DESIGN_TOP).def $(OUTLINE_DEF)
	DEF=$(OUTLINE_DEF) OUTLINE=1 PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit tests/check_targets.tcl
	DEF=$(BUILD_DIR)/final/$(DESIGN_TOP).def PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit tests/check_targets.tcl

# The feed points in the sign-off configuration come from the bump map and
# the final layout's M7 straps. The target fails when the committed ones differ.
bump-sources: $(BUILD_DIR)/final/$(DESIGN_TOP).def
	python3 scripts/bumps.py $< -o $(BUILD_DIR)/bump_sources.toml
	@grep '^sources\.' $(BUILD_DIR)/bump_sources.toml > $(BUILD_DIR)/bump_sources.new
	@grep '^sources\.' $(SIGNOFF_CONFIG) > $(BUILD_DIR)/bump_sources.old || true
	@cmp -s $(BUILD_DIR)/bump_sources.new $(BUILD_DIR)/bump_sources.old \
	  || { echo "bump-sources: the feed points in $(SIGNOFF_CONFIG) differ from the layout's ($(BUILD_DIR)/bump_sources.toml)"; exit 1; }
	@echo "bump-sources: $$(grep -o '"M7"' $(BUILD_DIR)/bump_sources.new | wc -l) feed points match $(SIGNOFF_CONFIG)"

# landing check of the routed layout, and once on a layout that must fail it
landing: $(BUILD_DIR)/final/$(DESIGN_TOP).def
	python3 tests/check_landing.py $(BUILD_DIR)/reports/7_final_figures.txt tb/pending
	@if python3 tests/check_landing.py tests/cases/routed_with_violations.txt tb/pending > $(BUILD_DIR)/landing_bad.log; then \
	  echo "landing: the check passed a layout with router violations and negative slack"; exit 1; \
	fi
	python3 tests/cases/upper_metal_gds.py $(BUILD_DIR)/final/$(DESIGN_TOP).gds $(BUILD_DIR)/upper_metal.gds
	@if python3 tests/check_gds_layers.py $(BUILD_DIR)/upper_metal.gds > $(BUILD_DIR)/upper_metal.log; then \
	  echo "landing: the layer check passed a GDS with an M8 strap"; exit 1; \
	fi
	@rm -f $(BUILD_DIR)/upper_metal.gds

# Every release must rebuild exactly as released, because the 1.1 frozen
# table starts from the rebuilt 1.0 layout and would not see a drift of both.
# signoff/released.sha256 holds the synthesized, final and sign-off netlists
# and the final DEF of each level: those of 1.0 and 1.1 from the release 1.1
# run (tag v1.1), and those of 2.0 from the layout of the 32-lane RTL freeze,
# which a fresh clone rebuilt with the same hashes. Release 2.1 synthesizes
# the 2.0 sources, so its synthesis must have 2.0's hash; its final netlist
# and DEF come from the layout that its whole sign-off run passed (ccf3306),
# which a fresh clone rebuilt with the same hashes.
.PHONY: released-hashes

released-hashes: final
	@grep ' $(patsubst $(CURDIR)/%,%,$(BUILD_DIR))/' signoff/released.sha256 > $(BUILD_DIR)/released.sha256
	@test -s $(BUILD_DIR)/released.sha256 || { echo "released-hashes: no hash for $(BUILD_DIR)"; exit 1; }
	@sha256sum --check --strict $(BUILD_DIR)/released.sha256 \
	  || { echo "released-hashes: release $(RELEASE) does not rebuild as released"; exit 1; }
	@mkdir -p $(BUILD_DIR)/drifted
	@head -n 1 $(BUILD_DIR)/released.sha256 | { read -r hash file; cp $$file $(BUILD_DIR)/drifted/; \
	  echo "// drift" >> $(BUILD_DIR)/drifted/$$(basename $$file); \
	  echo "$$hash  $(BUILD_DIR)/drifted/$$(basename $$file)"; } > $(BUILD_DIR)/drifted/released.sha256
	@if sha256sum --check --strict --quiet $(BUILD_DIR)/drifted/released.sha256 > /dev/null 2>&1; then \
	  echo "released-hashes: a netlist with one more line passed"; exit 1; fi
	@rm -rf $(BUILD_DIR)/drifted
	@echo "released-hashes: release $(RELEASE) rebuilds as released, and a drifted copy fails"

# Sign-off rebuilds every layout at NUM_THREADS, one after another, because a
# layout repeats exactly only at a fixed thread count, and holds 1.0, 2.0 and
# 2.1 to their released hashes. The frames of 1.0 and 2.0 are those of 1.2
# and 2.2. It then signs off the two current levels. The checks and whole
# sign-off run of 1.2 go side by side with the project checks of 2.2, and the
# whole sign-off run of 2.2 comes last, alone: a 32-lane sign-off run rose to
# 29 GB alone and an 8-lane one to 32 GB, and two whole runs side by side
# took the machine to 45.8 GB of 47. The chains log to build/signoff_eco2.log,
# build/signoff_wide.log and build/signoff_wide_run.log. Release 1.1 is an ECO
# on the 1.0 database that 1.2 does not need, so make signoff leaves it out
# (make RELEASE=1.1 final released-hashes rebuilds it).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
RELEASE_CHECKS := targets landing bump-sources scan-shift reset-xcheck bench-random-start bench-lanes \
  bench-protocol-bad equivalence equivalence-planted handoff secded
WIDE_CHECKS := targets landing bump-sources scan-shift reset-xcheck bench-random-start bench-protocol-bad \
  equivalence equivalence-planted lane-count latency-phases secded handoff
SPARE_CHECKS := $(WIDE_CHECKS) spares frame
SIGNOFF_LOG = grep -h "^SIGNOFF \|: PASS\|: proved\|rebuilds as released\|FAIL" $(1); \
  test $$status -eq 0 || { tail -30 $(1); exit 1; }
ifeq ($(RELEASE),1.0)
.PHONY: signoff-level signoff-eco2 signoff-wide signoff-wide-run

signoff:
	$(MAKE) eco-source wide-source spare-source fix-source
	$(MAKE) final
	$(MAKE) RELEASE=2.0 final
	$(MAKE) RELEASE=2.1 final
	$(MAKE) RELEASE=1.2 final
	$(MAKE) RELEASE=2.2 final
	$(MAKE) released-hashes
	$(MAKE) RELEASE=2.0 released-hashes
	$(MAKE) RELEASE=2.1 released-hashes
	$(MAKE) -j 2 signoff-eco2 signoff-wide
	$(MAKE) signoff-wide-run

signoff-eco2:
	@echo "signoff: release 1.2, log in $(BUILD_ROOT)/signoff_eco2.log"
	@$(MAKE) RELEASE=1.2 signoff-level > $(BUILD_ROOT)/signoff_eco2.log 2>&1; \
	  status=$$?; $(call SIGNOFF_LOG,$(BUILD_ROOT)/signoff_eco2.log)

signoff-wide:
	@echo "signoff: the project checks of release 2.2, log in $(BUILD_ROOT)/signoff_wide.log"
	@$(MAKE) RELEASE=2.2 signoff-checks > $(BUILD_ROOT)/signoff_wide.log 2>&1; \
	  status=$$?; $(call SIGNOFF_LOG,$(BUILD_ROOT)/signoff_wide.log)

signoff-wide-run:
	@echo "signoff: release 2.2, log in $(BUILD_ROOT)/signoff_wide_run.log"
	@$(MAKE) RELEASE=2.2 signoff-run > $(BUILD_ROOT)/signoff_wide_run.log 2>&1; \
	  status=$$?; $(call SIGNOFF_LOG,$(BUILD_ROOT)/signoff_wide_run.log)

signoff-level: final released-hashes check $(RELEASE_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
else ifeq ($(RELEASE),1.2)
signoff: signoff-level

signoff-level: final released-hashes check $(RELEASE_CHECKS) frame
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
else ifeq ($(RELEASE),1.1)
signoff: signoff-level

signoff-level: final released-hashes $(RELEASE_CHECKS) equivalence-released
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
else ifeq ($(RELEASE),2.0)
signoff: signoff-level

signoff-level: final released-hashes check $(WIDE_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
else
signoff: signoff-level

.PHONY: signoff-checks
signoff-checks: final released-hashes check $(SPARE_CHECKS)

signoff-level: signoff-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The whole sign-off run alone, once signoff-checks has passed.
.PHONY: signoff-run
signoff-run: final released-hashes
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
endif

# Lane count of the 32-lane level, in its netlist and in every bench run. The
# 8-lane release 1.0 netlist and bench logs must fail the same check. That
# 1.0 bench runs in a folder of its own, apart from the 1.0 checks that
# make signoff runs at the same time.
.PHONY: lane-count

lane-count: $(SYNTH_DIR)/$(DESIGN_TOP).v bench bench-random-start bench-protocol-bad
	@netlist=$(BUILD_DIR)/final/$(DESIGN_TOP).v; test -f $$netlist || netlist=$(SYNTH_DIR)/$(DESIGN_TOP).v; \
	python3 tests/check_lanes.py --lanes 32 --netlist $$netlist \
	  --logs $(BENCH_DIR)/logs $(BENCH_DIR)/protocol_bad/stray_beat.log
	@$(MAKE) --no-print-directory RELEASE=1.0 BENCH_DIR=$(BUILD_DIR)/released_bench synth bench \
	  > $(BUILD_DIR)/lane_count_released.log 2>&1 \
	  || { echo "lane-count: release 1.0 synthesis or bench failed ($(BUILD_DIR)/lane_count_released.log)"; exit 1; }
	@if python3 tests/check_lanes.py --lanes 32 --netlist $(RELEASED_DIR)/synth/$(DESIGN_TOP).v \
	    --logs $(BUILD_DIR)/released_bench/logs > $(BUILD_DIR)/lane_count_bad.log; then \
	  echo "lane-count: the check passed the 8-lane netlist and bench logs of release 1.0"; exit 1; \
	fi
	@grep -q "^FAIL  netlist .*: 8 region lanes, expected 32" $(BUILD_DIR)/lane_count_bad.log \
	  && grep -q "^FAIL  logs .*at 8 lanes.*expected 32 lanes" $(BUILD_DIR)/lane_count_bad.log \
	  || { echo "lane-count: the 8-lane case failed for another reason"; cat $(BUILD_DIR)/lane_count_bad.log; exit 1; }
	@sed 's/^/8 lanes: /' $(BUILD_DIR)/lane_count_bad.log
	@echo "lane-count: PASS"

# Slot phases of the latency run. A checked request with data must reach the
# tx pins from both slot phases, and a listing without the late phase must fail.
.PHONY: latency-phases

latency-phases: latency-phases-run
	python3 tests/check_slot_phases.py $(LATENCY_PHASES_DIR)/slot_phases.txt
	@if python3 tests/check_slot_phases.py tests/cases/slot_phases_early_only.txt > $(LATENCY_PHASES_DIR)/early_only.log; then \
	  echo "latency-phases: the check passed a listing without the late phase"; exit 1; \
	fi
	@grep -q "^FAIL .*in the late phase" $(LATENCY_PHASES_DIR)/early_only.log \
	  || { echo "latency-phases: the early-only case failed for another reason"; cat $(LATENCY_PHASES_DIR)/early_only.log; exit 1; }
	@echo "early only: $$(grep -h '^FAIL' $(LATENCY_PHASES_DIR)/early_only.log), as expected"
	@echo "latency-phases: PASS"

# checks of every landing
# The function checks of the two current levels run side by side with the
# flows. The flow of the 32-lane tape-out base, release 2.2, runs to GDS
# with its early sign-off, floorplan, spare and frame checks, scan shift,
# equivalence and hand-off views, and so does the flow of the 8-lane
# release 1.2. Releases 2.0 and 1.0, whose frames these keep, are rebuilt on
# the way and held to their released hashes with 1.2 and 2.2.
CI_OUT := $(BUILD_ROOT)/signoff
CI_PARTS := ci-function-impu-eco2 ci-function-impu32-eco1 ci-flow

.PHONY: ci $(CI_PARTS)

ci-function-impu-eco2:
	signoff run signoff/impu_eco2.toml --only lock,design,bench -j 4 --out $(CI_OUT)/ci_eco2_function

# The 32-lane function checks are the longest part, and the other parts end
# within about 15 minutes, so this one gets eight jobs.
ci-function-impu32-eco1:
	signoff run signoff/impu32_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci_impu32_eco1_function

ci-flow:
	$(MAKE) RELEASE=2.2 place
	signoff run signoff/impu32_eco1.toml --early $(FIX_WIDE_DIR)/4_place.def -j 4 --out $(CI_OUT)/ci_impu32_eco1_early
	$(MAKE) RELEASE=2.2 check final
	$(MAKE) RELEASE=2.2 targets landing lane-count latency-phases scan-shift reset-xcheck bench-random-start \
	  bench-protocol-bad secded
	$(MAKE) RELEASE=2.2 spares equivalence equivalence-planted handoff frame bump-sources released-hashes
	$(MAKE) RELEASE=2.0 released-hashes
	$(MAKE) RELEASE=1.2 place
	signoff run signoff/impu_eco2.toml --early $(FIX_DIR)/4_place.def -j 4 --out $(CI_OUT)/ci_impu_eco2_early
	$(MAKE) RELEASE=1.2 check final
	$(MAKE) RELEASE=1.2 targets landing bump-sources scan-shift bench-lanes equivalence handoff frame released-hashes
	$(MAKE) released-hashes

ci:
	$(MAKE) wide-source fix-source
	$(MAKE) -j 4 --output-sync=target $(CI_PARTS)

clean:
	rm -rf $(RELEASED_DIR) $(ECO_DIR) $(WIDE_DIR) $(SPARE_DIR) $(FIX_DIR) $(FIX_WIDE_DIR) $(PLATFORM_DIR)

FORCE:
