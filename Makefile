DESIGN := ddnp
BUILD ?= build/ddnp
THREADS ?= 4

.PHONY: all synth floorplan place ci-flow eqcheck early check-floorplan check-floorplan-fault test test-model test-cases \
    test-function test-flow \
    check-tools tool-versions FORCE

all: place

include tools/tools.mk

# A stage's .inputs file holds the hash of everything that the stage reads. It is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes, not when their dates do.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^ *+/d' $(RTL_LIST))
FUNC_SDC ?= constraints/ddnp_func.sdc
SHIFT_SDC := constraints/ddnp_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/ddnp_shared.sdc /opt/signoff/sdc.tcl
NETLIST := $(BUILD)/synth/$(DESIGN).v
LIBERTY = $(shell echo 'source flow/settings.tcl; puts [liberty_files SS]' | tclsh)

$(BUILD)/synth.inputs: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES)
$(NETLIST): $(BUILD)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis,$(RTL_LIST),$(FUNC_SDC),$(@D))

synth: $(NETLIST)

# layout stages, each reading the database of the one before
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES)

$(BUILD)/floorplan.inputs: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(BUILD)/pins.inputs: $(BUILD)/floorplan.odb flow/pins.tcl $(FLOW_COMMON)
$(BUILD)/grid.inputs: $(BUILD)/pins.odb flow/grid.tcl $(FLOW_COMMON)
$(BUILD)/scan_swap.inputs: $(BUILD)/grid.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/global_place.inputs: $(BUILD)/scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
$(BUILD)/scan_stitch.inputs: $(BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(BUILD)/detail_place.inputs: $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)

$(BUILD)/%.odb: $(BUILD)/%.inputs
	@echo "== $*"
	@start=$$(date +%s); $(call run_layout,flow/$*.tcl,$*); echo "   $$(( $$(date +%s) - start )) s"

$(BUILD)/%.def: $(BUILD)/%.odb ;

floorplan: $(BUILD)/grid.odb
ci-flow: $(BUILD)/scan_stitch.odb
place: $(BUILD)/detail_place.odb
	@cat $(BUILD)/reports/detail_place.summary

# equivalence of the last netlist of the CI flow with the RTL
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L
EQUIV_STAGE ?= scan_stitch

eqcheck: $(BUILD)/$(EQUIV_STAGE).odb
	$(call run_equivalence,$(EQUIV_STAGE))

# sign-off's early checks of constraints and taps, on the placed DEF
EARLY_DEF ?= $(BUILD)/detail_place.def
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/early --early $(EARLY_DEF)

# floorplan and scan targets on the placed design, and the check seen failing on a shifted bus pin
CHECK_DEF ?= $(BUILD)/detail_place.def
FAULT_DIR = $(BUILD)/faults

check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-fault: $(CHECK_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(CHECK_DEF) OUT=$(FAULT_DIR)/shifted_bus_pin.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/shifted_bus_pin.tcl > $(FAULT_DIR)/edit.log 2>&1
	! DEF=$(FAULT_DIR)/shifted_bus_pin.def openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAULT_DIR)/check.log 2>&1
	grep -q "FAIL bus twins" $(FAULT_DIR)/check.log
	@echo "check-floorplan detects the shifted bus pin"

# continuous integration
test: test-model test-cases test-function test-flow

# the reference model's own unit tests
test-model:
	python3 -m pytest -q tests/test_model.py

# the committed testbench cases are the generator's output
test-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases/gen.log
	diff -r -q -x gen.log -x shifted_bus_pin.tcl tests/cases $(BUILD)/cases

# the testbench on the RTL and its mutants, judged by sign-off
FUNCTION_THREADS ?= 6
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(FUNCTION_THREADS) --out $(BUILD)/function

test-flow: check-tools
	$(MAKE) ci-flow
	$(MAKE) eqcheck
	$(MAKE) early EARLY_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) check-floorplan-fault CHECK_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/scan_stitch.def

FORCE:
.SECONDARY:
