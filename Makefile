DESIGN := ddnp
BUILD ?= build/ddnp
THREADS ?= 4

.PHONY: all synth floorplan place cts route final gds ci-flow eqcheck early check-floorplan check-floorplan-fault \
    check-clock check-clock-fault check-utilization-fault check-slvt-fault test test-model test-cases \
    test-function test-flow picture picture-routed \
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

# clock tree, routing and fill
$(BUILD)/cts.inputs: $(BUILD)/detail_place.odb flow/cts.tcl $(FLOW_COMMON)
$(BUILD)/global_route.inputs: $(BUILD)/cts.odb flow/global_route.tcl $(FLOW_COMMON)
$(BUILD)/detail_route.inputs: $(BUILD)/global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
$(BUILD)/final.inputs: $(BUILD)/detail_route.odb flow/final.tcl $(FLOW_COMMON)
$(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# the router alone gets more threads
ROUTE_THREADS ?= 8
$(BUILD)/detail_route.odb: private THREADS = $(ROUTE_THREADS)

cts: $(BUILD)/cts.odb
	@cat $(BUILD)/reports/cts.summary
	$(MAKE) check-clock CLOCK_DEF=$(BUILD)/cts.def

route: $(BUILD)/detail_route.odb
	@cat $(BUILD)/reports/detail_route.summary

# final timing, one mode and one corner a session, on the extracted wires
TIMING_VIEWS := func_SS func_FF shift_SS shift_FF
TIMING_SUMMARIES := $(TIMING_VIEWS:%=$(BUILD)/reports/timing_%.summary)
$(TIMING_VIEWS:%=$(BUILD)/timing_%.inputs): $(BUILD)/final.odb $(BUILD)/final.spef flow/timing.tcl $(FLOW_COMMON)

$(BUILD)/reports/timing_%.summary: $(BUILD)/timing_%.inputs
	@echo "== timing $*"
	@TIMING_SDC=constraints/ddnp_$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call run_layout,flow/timing.tcl,timing_$*)

final: $(BUILD)/final.odb $(TIMING_SUMMARIES)
	@cat $(BUILD)/reports/final.summary
	@for view in $(TIMING_VIEWS); do echo "$$view: $$(tr '\n' ' ' < $(BUILD)/reports/timing_$$view.summary)"; done
	$(MAKE) check-clock CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final.def

# stream of the final DEF with the cells' layouts; the SRAMs have none
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py flow/settings.tcl
	DEF=$< OUT=$@ PLATFORM=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	    klayout -zz -r flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -h "^gds:" $(BUILD)/gds.log

gds: $(BUILD)/final.gds

# picture of the placed design, for runs/ and the README
picture: $(BUILD)/detail_place.def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(abspath $(BUILD))/detail_place.png \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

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

# scan and reset simulation
.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-rtl reset-sim-netlist reset-sim-fault test-dft

# The kit has cell models for the RVT flavour alone. LVT and SLVT cells have the same functions, so a copy of
# the netlist names the RVT cells.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

define rvt_netlist
	@test $(words $(wildcard $(CELL_MODELS))) -eq 6 || { echo "no ASAP7 cell models in $(CELL_MODEL_DIR)"; exit 1; }
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# scan shift through every chain of a stitched stage
SCAN_STAGE ?= detail_place
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_DIR ?= $(BUILD)/scan_sim

scan-sim: $(BUILD)/$(SCAN_STAGE).odb
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call rvt_netlist,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)
	python3 scripts/scan_sim.py $(SCAN_DIR)/netlist.v $(BUILD)/scan_stitch.log $(SCAN_DIR)/chains.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/netlist.v tb/scan_tb.sv "-f $(SCAN_DIR)/chains.f" \
	    > $(SCAN_DIR)/files.f
	$(call run_simulation,$(SCAN_DIR)/files.f,scan_tb,$(SCAN_DIR)/sim.log)
	@grep -E "^(flush|pattern|scan shift)" $(SCAN_DIR)/sim.log
	@grep -q "^scan shift passed" $(SCAN_DIR)/sim.log

# chains swapped, shortened and cut, and a scan flop left out, in copies of the netlist that scan-sim must fail
SCAN_FAULT_DIR = $(BUILD)/scan_faults

scan-sim-fault: $(BUILD)/$(SCAN_STAGE).odb
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	@for fault in swap short cut orphan; do \
	    tclsh tests/cases/scan_chain_faults.tcl $$fault $(SCAN_NETLIST) > $(SCAN_FAULT_DIR)/$$fault.v || exit 1; \
	    if $(MAKE) --no-print-directory -o $(BUILD)/$(SCAN_STAGE).odb scan-sim \
	        SCAN_NETLIST=$(SCAN_FAULT_DIR)/$$fault.v SCAN_DIR=$(SCAN_FAULT_DIR)/$$fault \
	        > $(SCAN_FAULT_DIR)/$$fault.log 2>&1; then \
	        echo "scan-sim passes the $$fault fault"; exit 1; \
	    fi; \
	done
	grep "chain 2: scan_out\[2\] carries scan_in\[5\]" $(SCAN_FAULT_DIR)/swap/sim.log
	grep "chain 3: length [0-9]* (1 marker bits), the stitching reports" $(SCAN_FAULT_DIR)/short/sim.log
	grep "chain 1: no marker at scan_out\[1\]" $(SCAN_FAULT_DIR)/cut/sim.log
	grep "the chains hold [0-9]* flops, the netlist has" $(SCAN_FAULT_DIR)/orphan/sim.log
	@echo "scan-sim detects the swapped, short and cut chains and the flop left out"

# four-state reset from an all-X start, of the RTL and of the synthesized netlist
RESET_DIR ?= $(BUILD)/reset_sim
RESET_RTL_LIST ?= $(RTL_LIST)

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl
	@printf '%s\n' "-f $(RESET_RTL_LIST)" tb/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS) tb/reset_tb.sv \
	    > $(RESET_DIR)/rtl/files.f
	$(call run_simulation,$(RESET_DIR)/rtl/files.f,reset_tb,$(RESET_DIR)/rtl/sim.log)
	@grep -E "^(resets released|reset passed)" $(RESET_DIR)/rtl/sim.log
	@grep -q "^reset passed" $(RESET_DIR)/rtl/sim.log

reset-sim-netlist: $(NETLIST)
	@rm -rf $(RESET_DIR)/netlist && mkdir -p $(RESET_DIR)/netlist
	$(call rvt_netlist,$(NETLIST),$(RESET_DIR)/netlist/netlist.v)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RESET_DIR)/netlist/netlist.v tb/reset_tb.sv \
	    > $(RESET_DIR)/netlist/files.f
	$(call run_simulation,$(RESET_DIR)/netlist/files.f,reset_tb,$(RESET_DIR)/netlist/sim.log)
	@grep -E "^(resets released|reset passed)" $(RESET_DIR)/netlist/sim.log
	@grep -q "^reset passed" $(RESET_DIR)/netlist/sim.log

# A copy of the RTL in which flush_count keeps its value in reset must leave det_valid unknown, in the RTL and
# in its synthesized netlist.
RESET_FAULT_DIR = $(BUILD)/reset_fault

reset-sim-fault:
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	test $$(grep -c "^ *flush_count <= '0;" rtl/ddnp_det_output.sv) -eq 1
	sed "s/^\( *\)flush_count <= '0;/\1flush_count <= flush_count;/" rtl/ddnp_det_output.sv \
	    > $(RESET_FAULT_DIR)/ddnp_det_output.sv
	sed 's|^rtl/ddnp_det_output.sv|$(RESET_FAULT_DIR)/ddnp_det_output.sv|' $(RTL_LIST) > $(RESET_FAULT_DIR)/files.f
	grep -q "^$(RESET_FAULT_DIR)/ddnp_det_output.sv" $(RESET_FAULT_DIR)/files.f
	@if $(MAKE) --no-print-directory reset-sim-rtl RESET_RTL_LIST=$(RESET_FAULT_DIR)/files.f \
	    RESET_DIR=$(RESET_FAULT_DIR) > $(RESET_FAULT_DIR)/rtl.log 2>&1; then \
	    echo "reset-sim-rtl passes the RTL without the reset of flush_count"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory reset-sim-netlist BUILD=$(RESET_FAULT_DIR)/build \
	    RTL_LIST=$(RESET_FAULT_DIR)/files.f > $(RESET_FAULT_DIR)/netlist.log 2>&1; then \
	    echo "reset-sim-netlist passes the netlist without the reset of flush_count"; exit 1; \
	fi
	grep "det_valid is unknown" $(RESET_FAULT_DIR)/rtl/sim.log
	grep "det_valid is unknown" $(RESET_FAULT_DIR)/build/reset_sim/netlist/sim.log
	@echo "reset-sim detects the missing reset"

# the scan and reset simulations with the faults that they must find
test-dft: scan-sim scan-sim-fault reset-sim reset-sim-fault

# the same check on a routed design, seen failing on an overfull core and on too much SLVT
ROUTED_DEF ?= $(BUILD)/final.def

check-utilization-fault: $(ROUTED_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(ROUTED_DEF) OUT=$(FAULT_DIR)/overfull_core.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/overfull_core.tcl > $(FAULT_DIR)/overfull_edit.log 2>&1
	! DEF=$(FAULT_DIR)/overfull_core.def openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAULT_DIR)/overfull_check.log 2>&1
	grep "FAIL utilization" $(FAULT_DIR)/overfull_check.log
	@echo "check-floorplan detects the overfull core"

check-slvt-fault: $(ROUTED_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(ROUTED_DEF) OUT=$(FAULT_DIR)/slvt_heavy.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/slvt_heavy.tcl > $(FAULT_DIR)/slvt_edit.log 2>&1
	! DEF=$(FAULT_DIR)/slvt_heavy.def openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAULT_DIR)/slvt_check.log 2>&1
	grep "FAIL slvt share" $(FAULT_DIR)/slvt_check.log
	@echo "check-floorplan detects the SLVT-heavy netlist"

# clock insertion delay and skew at SS, and the check seen failing on an SRAM clocked straight from the port
CLOCK_DEF ?= $(BUILD)/cts.def
CLOCK_SPEF ?=

check-clock: $(CLOCK_DEF) $(CLOCK_SPEF)
	DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) openroad -threads $(THREADS) -no_splash -exit scripts/check_clock.tcl

check-clock-fault: $(CLOCK_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(CLOCK_DEF) OUT=$(FAULT_DIR)/sram_on_port.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/sram_on_port.tcl > $(FAULT_DIR)/sram_edit.log 2>&1
	! DEF=$(FAULT_DIR)/sram_on_port.def openroad -threads $(THREADS) -no_splash -exit scripts/check_clock.tcl \
	    > $(FAULT_DIR)/sram_check.log 2>&1
	grep "FAIL clk tree" $(FAULT_DIR)/sram_check.log
	@echo "check-clock detects the SRAM clocked from the port"

# continuous integration
test: test-model test-cases test-function test-flow

# the reference model's own unit tests
test-model:
	python3 -m pytest -q tests/test_model.py

# the committed testbench cases are the generator's output
test-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases/gen.log
	diff -r -q -x gen.log -x '*.tcl' tests/cases $(BUILD)/cases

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
