DESIGN := ddnp
BUILD ?= build/ddnp
THREADS ?= 4

.PHONY: all synth floorplan place cts route eco final gds ci-flow equivalence early check-floorplan check-floorplan-fault \
    check-clock check-clock-fault check-utilization-fault check-slvt-fault check-hold-buffers check-hold-buffers-fault \
    test test-model test-cases \
    test-function test-flow picture picture-routed own-checks signoff \
    check-tools tool-versions equivalence-final equivalence-final-fault eco41-sources eco41 eco41-checks eco41-masks eco41-masks-fault eco41-nets eco41-nets-fault eco41-picture FORCE

all: place

include tools/tools.mk

# A stage's .inputs file holds the hash of everything that the stage reads. It is rewritten only when that hash
# changes, so a stage is redone when the content of its inputs changes, not when their dates do.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%.inputs: FORCE
	$(hash_inputs)

# synthesis
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^ *+/d' $(RTL_LIST))
FUNC_SDC ?= constraints/ddnp_func.sdc
SHIFT_SDC := constraints/ddnp_shift.sdc
export SHIFT_SDC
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
$(BUILD)/spares.inputs: $(BUILD)/scan_swap.odb flow/spares.tcl $(FLOW_COMMON)
$(BUILD)/global_place.inputs: $(BUILD)/spares.odb flow/global_place.tcl $(FLOW_COMMON)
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

# clock trees, chains in the trees' order, repair, routing and fill
$(BUILD)/cts.inputs: $(BUILD)/detail_place.odb flow/cts.tcl $(FLOW_COMMON)
$(BUILD)/scan_order.inputs: $(BUILD)/cts.odb flow/scan_order.tcl $(FLOW_COMMON)
$(BUILD)/repair.inputs: $(BUILD)/scan_order.odb flow/repair.tcl $(FLOW_COMMON)
$(BUILD)/global_route.inputs: $(BUILD)/repair.odb flow/global_route.tcl $(FLOW_COMMON)
$(BUILD)/decap.inputs: $(BUILD)/global_route.odb flow/decap.tcl $(FLOW_COMMON)
$(BUILD)/detail_route.inputs: $(BUILD)/decap.odb flow/detail_route.tcl $(FLOW_COMMON)
ECO_FROM ?= detail_route
export ECO_FROM
$(BUILD)/eco.inputs: $(BUILD)/$(ECO_FROM).odb flow/eco.tcl $(FLOW_COMMON)
$(BUILD)/final.inputs: $(BUILD)/eco.odb flow/final.tcl $(FLOW_COMMON)
$(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# the router alone gets more threads
ROUTE_THREADS ?= 8
$(BUILD)/detail_route.odb $(BUILD)/eco.odb: private THREADS = $(ROUTE_THREADS)

cts: $(BUILD)/repair.odb
	@cat $(BUILD)/reports/repair.summary
	$(call check_clock,$(BUILD)/repair.def,,$(BUILD)/reports/repair.clock)

route: $(BUILD)/detail_route.odb
	@cat $(BUILD)/reports/detail_route.summary

# post-route repair on extracted wires, with incremental routing of the nets that it changed
eco: $(BUILD)/eco.odb
	@cat $(BUILD)/reports/eco.summary

# final timing, one mode and one corner a session, on the extracted wires
TIMING_VIEWS := func_SS func_FF shift_SS shift_FF
TIMING_SUMMARIES := $(TIMING_VIEWS:%=$(BUILD)/reports/timing_%.summary)
$(TIMING_VIEWS:%=$(BUILD)/timing_%.inputs): $(BUILD)/final.odb $(BUILD)/final.spef flow/timing.tcl $(FLOW_COMMON)

$(BUILD)/reports/timing_%.summary: $(BUILD)/timing_%.inputs
	@echo "== timing $*"
	@MODE=$(word 1,$(subst _, ,$*)) TIMING_SDC=constraints/ddnp_$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call run_layout,flow/timing.tcl,timing_$*)

final: $(BUILD)/final.odb $(TIMING_SUMMARIES)
	@cat $(BUILD)/reports/final.summary
	@for view in $(TIMING_VIEWS); do echo "$$view: $$(tr '\n' ' ' < $(BUILD)/reports/timing_$$view.summary)"; done
	$(call check_clock,$(BUILD)/final.def,$(BUILD)/final.spef,$(BUILD)/reports/final.clock)
	DEF=$(BUILD)/final.def SPARES_USED=$(SPARES_USED) openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/reports/final.floorplan 2>&1 || { grep -E "^(PASS|FAIL)" $(BUILD)/reports/final.floorplan; exit 1; }
	@grep -E "^(PASS|FAIL|check_)" $(BUILD)/reports/final.floorplan
	DEF=$(BUILD)/final.def OUT=$(BUILD)/reports/final.hold_buffers openroad -threads $(THREADS) -no_splash -exit \
	    scripts/hold_buffers.tcl > $(BUILD)/reports/hold_buffers.log 2>&1 || { tail -5 $(BUILD)/reports/hold_buffers.log; exit 1; }
	@head -6 $(BUILD)/reports/final.hold_buffers

# stream of the final DEF with the cells' layouts; the SRAMs have none
flow_setting = $(shell echo 'source flow/settings.tcl; puts [join $(1) :]' | tclsh)

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py flow/settings.tcl
	DEF=$< OUT=$@ TOP=$(DESIGN) LYT=$(call flow_setting,$$platform/KLayout/asap7.lyt) \
	    LEFS=$(call flow_setting,[concat $$tech_lef $$cell_lefs $$macro_lefs]) CELL_GDS=$(call flow_setting,$$cell_gds) \
	    klayout -zz -r flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -h "^gds:" $(BUILD)/gds.log

gds: $(BUILD)/final.gds

# picture of the placed design, for runs/ and the README, drawn large and scaled to 900 pixels, with a frame
# round each spare cluster
define picture
	QT_QPA_PLATFORM=offscreen DEF=$(1) PNG=$(abspath $(2)) NETS="$(3)" \
	    openroad -no_splash -exit flow/picture.tcl >> $(BUILD)/picture.log 2>&1
	convert $(2) -fill none -stroke magenta -strokewidth 10 -draw "$$(cat $(2).spares)" -resize 900x $(2)
endef

picture: $(BUILD)/detail_place.def
	@rm -f $(BUILD)/picture.log
	$(call picture,$<,$(BUILD)/detail_place.png,)

# the routed design with its clock trees, and with all its wires
picture-routed: $(BUILD)/final.def
	@rm -f $(BUILD)/picture.log
	$(call picture,$<,$(BUILD)/final_clock.png,Clock)
	$(call picture,$<,$(BUILD)/final_wires.png,Signal Clock)

# equivalence of the last netlist of the CI flow with the RTL
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L
EQUIV_STAGE ?= scan_stitch

equivalence: $(BUILD)/$(EQUIV_STAGE).odb
	$(call run_equivalence,$(EQUIV_STAGE))

# sign-off's early checks of constraints and taps, on the placed DEF
EARLY_DEF ?= $(BUILD)/detail_place.def
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/early --early $(EARLY_DEF)

# floorplan and scan targets on the placed design, and the check seen failing on a shifted bus pin and on a
# design without one spare cluster
CHECK_DEF ?= $(BUILD)/detail_place.def
FAULT_DIR = $(BUILD)/faults

# the spares that a fix in metal has used, as its mapping lists them; none in a base layout
SPARES_USED ?=

check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) SPARES_USED=$(SPARES_USED) openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-fault: $(CHECK_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(CHECK_DEF) OUT=$(FAULT_DIR)/shifted_bus_pin.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/shifted_bus_pin.tcl > $(FAULT_DIR)/edit.log 2>&1
	! DEF=$(FAULT_DIR)/shifted_bus_pin.def openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAULT_DIR)/check.log 2>&1
	grep -q "FAIL bus twins" $(FAULT_DIR)/check.log
	DEF=$(CHECK_DEF) OUT=$(FAULT_DIR)/removed_spare_cluster.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/removed_spare_cluster.tcl > $(FAULT_DIR)/spare_edit.log 2>&1
	! DEF=$(FAULT_DIR)/removed_spare_cluster.def openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FAULT_DIR)/spare_check.log 2>&1
	grep "FAIL spares: .*21 clusters, not 22" $(FAULT_DIR)/spare_check.log
	@echo "check-floorplan detects the shifted bus pin and the missing spare cluster"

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

# scan description of a stitched design, its chains traced in the DEF: $(1) DEF, $(2) description, $(3) log
define scan_description
	@mkdir -p $(dir $(2)) $(dir $(3))
	DEF=$(1) SDC=$(SHIFT_SDC) OUT=$(2) openroad -threads $(THREADS) -no_splash -exit scripts/scan_description.tcl \
	    > $(3) 2>&1 || { grep -E "^(FAIL|Error)" $(3) || tail -5 $(3); exit 1; }
	@grep "^PASS" $(3)
endef

SCAN_CHAIN_DIR = $(BUILD)/scan_chains

$(SCAN_CHAIN_DIR)/%.txt: $(BUILD)/%.def $(SHIFT_SDC) scripts/scan_description.tcl flow/settings.tcl
	$(call scan_description,$<,$@,$(SCAN_CHAIN_DIR)/$*.log)

# Scan shift through every chain of a stitched stage. The chain lengths come from the stage's own scan
# description, so that a chain changed after stitching is expected as it stands in the database.
SCAN_STAGE ?= detail_place
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_LIST ?= $(SCAN_CHAIN_DIR)/$(SCAN_STAGE).txt
SCAN_DIR ?= $(BUILD)/scan_sim

scan-sim: $(BUILD)/$(SCAN_STAGE).odb $(SCAN_LIST)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call rvt_netlist,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)
	python3 scripts/scan_sim.py $(SCAN_DIR)/netlist.v $(SCAN_LIST) $(SCAN_DIR)/chains.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/netlist.v tb/scan_tb.sv "-f $(SCAN_DIR)/chains.f" \
	    > $(SCAN_DIR)/files.f
	$(call run_simulation,$(SCAN_DIR)/files.f,scan_tb,$(SCAN_DIR)/sim.log)
	@grep -E "^(flush|pattern|scan shift)" $(SCAN_DIR)/sim.log
	@grep -q "^scan shift passed" $(SCAN_DIR)/sim.log

# chains swapped, shortened and cut, and a scan flop left out, in copies of the netlist that scan-sim must fail
SCAN_FAULT_DIR = $(BUILD)/scan_faults

scan-sim-fault: $(BUILD)/$(SCAN_STAGE).odb $(SCAN_LIST)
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
	grep "chain 3: length [0-9]* (1 marker bits), the description gives" $(SCAN_FAULT_DIR)/short/sim.log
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

RESET_NETLIST ?= $(NETLIST)

reset-sim-netlist: $(RESET_NETLIST)
	@rm -rf $(RESET_DIR)/netlist && mkdir -p $(RESET_DIR)/netlist
	$(call rvt_netlist,$(RESET_NETLIST),$(RESET_DIR)/netlist/netlist.v)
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

# hold buffers of the routed design by class, against their bound, and the check seen failing once a copy of
# the design holds more than the bound
HOLD_BUFFER_LIMIT := 1500

define check_hold_buffers
	DEF=$(1) OUT=$(2) openroad -threads $(THREADS) -no_splash -exit scripts/hold_buffers.tcl > $(2).log 2>&1 \
	    || { tail -5 $(2).log; exit 1; }
	@awk -v limit=$(HOLD_BUFFER_LIMIT) '$$1 == "hold_buffers" { found = 1; count = $$2 } \
	    END { if (!found) { print "FAIL hold buffers: no count"; exit 1 } \
	          if (count > limit) { print "FAIL hold buffers: " count " over " limit; exit 1 } \
	          print "PASS hold buffers (" count ", at most " limit ")" }' $(2)
endef

HOLD_BUFFER_REPORT ?= $(BUILD)/reports/check.hold_buffers

check-hold-buffers: $(ROUTED_DEF)
	@mkdir -p $(dir $(HOLD_BUFFER_REPORT))
	$(call check_hold_buffers,$(ROUTED_DEF),$(HOLD_BUFFER_REPORT))
	@cat $(HOLD_BUFFER_REPORT)

check-hold-buffers-fault: $(ROUTED_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(ROUTED_DEF) OUT=$(FAULT_DIR)/extra_hold_buffers.def COUNT=$$(( $(HOLD_BUFFER_LIMIT) + 1 )) \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/extra_hold_buffers.tcl > $(FAULT_DIR)/hold_edit.log 2>&1
	! $(MAKE) --no-print-directory -o $(FAULT_DIR)/extra_hold_buffers.def check-hold-buffers \
	    ROUTED_DEF=$(FAULT_DIR)/extra_hold_buffers.def HOLD_BUFFER_REPORT=$(FAULT_DIR)/extra_hold_buffers.txt \
	    > $(FAULT_DIR)/hold_check.log 2>&1
	grep "FAIL hold buffers: [0-9]* over $(HOLD_BUFFER_LIMIT)" $(FAULT_DIR)/hold_check.log
	@echo "check-hold-buffers detects the added hold buffers"

# clock insertion delay and skew at SS, and the check seen failing on an SRAM clocked from the root;
# $(1) DEF, $(2) SPEF or nothing, $(3) report
define check_clock
	DEF=$(1) SPEF=$(2) openroad -threads $(THREADS) -no_splash -exit scripts/check_clock.tcl > $(3) 2>&1 \
	    || { grep -E "^(PASS|FAIL|Error)" $(3); exit 1; }
	@grep -E "^(PASS|FAIL|check_)" $(3)
endef

CLOCK_DEF ?= $(BUILD)/repair.def
CLOCK_SPEF ?=

check-clock: $(CLOCK_DEF) $(CLOCK_SPEF)
	@mkdir -p $(BUILD)/reports
	$(call check_clock,$(CLOCK_DEF),$(CLOCK_SPEF),$(BUILD)/reports/check.clock)

check-clock-fault: $(CLOCK_DEF)
	@mkdir -p $(FAULT_DIR)
	DEF=$(CLOCK_DEF) OUT=$(FAULT_DIR)/sram_on_root.def \
	    openroad -threads $(THREADS) -no_splash -exit tests/cases/sram_on_root.tcl > $(FAULT_DIR)/sram_edit.log 2>&1
	! DEF=$(FAULT_DIR)/sram_on_root.def openroad -threads $(THREADS) -no_splash -exit scripts/check_clock.tcl \
	    > $(FAULT_DIR)/sram_check.log 2>&1
	grep "FAIL clk tree.*skew" $(FAULT_DIR)/sram_check.log
	@echo "check-clock detects the SRAM clocked from the root"

# capacitance of the kit's decap cells from their transistors, and the capacitance and power that a routed
# build already has, for the decap derivation of the specification; outside CI
.PHONY: decap-capacitance intrinsic-capacitance
decap-capacitance:
	python3 scripts/decap_capacitance.py --ramp-check DECAPx10

intrinsic-capacitance: $(BUILD)/final.def $(BUILD)/final.spef
	python3 scripts/intrinsic_capacitance.py $(BUILD)/final.def $(BUILD)/final.spef --power $(SIGNOFF_OUT)/power/instances.tsv

# continuous integration
test: test-model test-cases test-function test-flow

# the reference model's own unit tests
test-model:
	python3 -m pytest -q tests/test_model.py tests/test_operating_range.py

# the committed testbench cases are the generator's output
test-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases/gen.log
	diff -r -q -x gen.log -x '*.tcl' tests/cases $(BUILD)/cases

# the testbench on the RTL and its mutants, judged by sign-off
FUNCTION_THREADS ?= 6
test-function: eco41-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) --out $(BUILD)/function
	signoff run $(ECO41_CONFIG) --only design,bench -j $(FUNCTION_THREADS) --out $(ECO41_BUILD)/function

test-flow: check-tools
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early EARLY_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) check-floorplan-fault CHECK_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/scan_stitch.def

# No target is intermediate. With every target secondary instead, the view checks of so25 synthesized and laid
# the block out again with no input changed, for what make's --debug=why calls unknown reasons.
FORCE:
.NOTINTERMEDIATE:

# hand-off views of the routed block: abstract, netlist, parasitics, constraints, layout and a Liberty model
# at each corner. VIEW_DB may name an earlier stage's database, which then stands for the routed block.
.PHONY: lef liberty views views-4.0 build-views release-checks check-views check-views-fault check-abutment check-abutment-fault clock-latency bus-hop \
    check-stack check-stack-fault scan-description scan-description-fault check-scan-description \
    check-scan-description-fault

VIEW_DB ?= $(BUILD)/final.odb
VIEW_GDS ?= $(BUILD)/final.gds
VIEW_DIR ?= $(BUILD)/views
VIEW_RUNS = $(BUILD)/view_runs
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
LIBERTY_VIEWS := $(VIEW_CORNERS:%=$(VIEW_DIR)/ddnp_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/ddnp_shift_%.lib)
SDC_VIEWS := $(VIEW_MODES:%=$(VIEW_DIR)/ddnp_%.sdc)
VIEW_COMMON := flow/settings.tcl flow/common.tcl

$(VIEW_DIR)/ddnp.lef $(VIEW_DIR)/ddnp.v $(VIEW_DIR)/ddnp_lvs.v $(VIEW_DIR)/ddnp.spef &: $(VIEW_DB) flow/abstract.tcl $(VIEW_COMMON)
	@mkdir -p $(VIEW_DIR) $(VIEW_RUNS)
	VIEW_DB=$(VIEW_DB) OUT_DIR=$(VIEW_DIR) $(call run_view,flow/abstract.tcl,$(VIEW_RUNS)/abstract.log)

$(VIEW_DIR)/ddnp_%.sdc: $(VIEW_DB) $(VIEW_DIR)/ddnp.spef constraints/ddnp_%.sdc $(SDC_FILES) flow/mode_sdc.tcl $(VIEW_COMMON)
	VIEW_DB=$(VIEW_DB) SPEF=$(VIEW_DIR)/ddnp.spef SDC=constraints/ddnp_$*.sdc OUT=$@ \
	    $(call run_view,flow/mode_sdc.tcl,$(VIEW_RUNS)/sdc_$*.log)

# The models are written from a copy of the constraints without set_driving_cell, so that no driver of the
# clock port counts into their arcs.
MODEL_SDC_DIR = $(VIEW_RUNS)/model_sdc
MODEL_SDC = $(MODEL_SDC_DIR)/ddnp_func.sdc
SHIFT_MODEL_SDC = $(MODEL_SDC_DIR)/ddnp_shift.sdc

$(MODEL_SDC_DIR)/ddnp_shared.sdc: constraints/ddnp_shared.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@grep -q "^set_driving_cell " $<
	@! grep -h "set_driving_cell" $@

define model_sdc
	sed 's|^source constraints/ddnp_shared.sdc$$|source $(@D)/ddnp_shared.sdc|' $< > $@
	@! grep -h "set_driving_cell" $@
	@grep -q "^source $(@D)/ddnp_shared.sdc$$" $@
endef

$(MODEL_SDC): $(FUNC_SDC) $(MODEL_SDC_DIR)/ddnp_shared.sdc
	$(model_sdc)

$(SHIFT_MODEL_SDC): $(SHIFT_SDC) $(MODEL_SDC_DIR)/ddnp_shared.sdc
	$(model_sdc)

# one session for each mode and corner
MODEL_SCRIPTS := flow/timing_model.tcl $(LAYOUT_HOOKS) $(VIEW_COMMON)

$(VIEW_DIR)/ddnp_%.lib: $(VIEW_DB) $(VIEW_DIR)/ddnp.spef $(MODEL_SDC) $(MODEL_SCRIPTS)
	CORNER=$* VIEW_DB=$(VIEW_DB) SPEF=$(VIEW_DIR)/ddnp.spef SDC=$(MODEL_SDC) OUT=$@ \
	    $(call run_view,flow/timing_model.tcl,$(VIEW_RUNS)/model_$*.log)

$(VIEW_DIR)/ddnp_shift_%.lib: $(VIEW_DB) $(VIEW_DIR)/ddnp.spef $(SHIFT_MODEL_SDC) $(MODEL_SCRIPTS)
	CORNER=$* VIEW_DB=$(VIEW_DB) SPEF=$(VIEW_DIR)/ddnp.spef SDC=$(SHIFT_MODEL_SDC) OUT=$@ \
	    $(call run_view,flow/timing_model.tcl,$(VIEW_RUNS)/model_shift_$*.log)

$(VIEW_DIR)/ddnp.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# scan chains for the tester, traced in the DEF that goes with VIEW_DB
VIEW_DEF = $(VIEW_DB:.odb=.def)

$(VIEW_DIR)/ddnp_scan.txt: $(VIEW_DEF) $(SHIFT_SDC) scripts/scan_description.tcl flow/settings.tcl
	$(call scan_description,$(VIEW_DEF),$@,$(VIEW_RUNS)/scan_description.log)

lef: $(VIEW_DIR)/ddnp.lef

liberty: $(LIBERTY_VIEWS)

scan-description: $(VIEW_DIR)/ddnp_scan.txt
	@cat $<

build-views: $(VIEW_DIR)/ddnp.gds $(VIEW_DIR)/ddnp.lef $(LIBERTY_VIEWS) $(VIEW_DIR)/ddnp.v $(VIEW_DIR)/ddnp_lvs.v $(VIEW_DIR)/ddnp.spef $(SDC_VIEWS) \
    $(VIEW_DIR)/ddnp_scan.txt
	@ls -l $^

# the views of the release, 4.1, come from the ECO's database; those of 4.0 from its own
views: eco41
	$(ECO41_MAKE) build-views

views-4.0: gds
	$(MAKE) --no-print-directory build-views

# Each model against the flat block at its own corner and mode, with the same constraints in both sessions,
# and every port's times compared. The shift mode's folders are below shift/. Sessions can run side by side
# (make -j4 check-views THREADS=1). The timer is sign-off's, which also reads the models at the level above.
# $(1) role, $(2) corner, $(3) model, $(4) output folder, $(5) constraints
VIEW_LIMIT_PS := 10
VIEW_CHECK_DIR = $(BUILD)/view_check
SHIFT_CHECK_DIR = $(VIEW_CHECK_DIR)/shift
VIEW_TIMER ?= sta

define time_ports
	@mkdir -p $(4)
	ROLE=$(1) CORNER=$(2) MODEL=$(3) NETLIST=$(VIEW_DIR)/ddnp.v SPEF=$(VIEW_DIR)/ddnp.spef SDC=$(5) OUT_DIR=$(4) \
	    $(VIEW_TIMER) -threads $(THREADS) -no_splash -exit scripts/check_views.tcl > $(4)/$(1).log 2>&1 \
	    || { tail -20 $(4)/$(1).log; exit 1; }
endef

$(VIEW_CHECK_DIR)/%/ports_block.txt: $(VIEW_DIR)/ddnp.v $(VIEW_DIR)/ddnp.spef $(SDC_FILES) scripts/check_views.tcl
	$(call time_ports,block,$*,,$(@D),$(FUNC_SDC))

$(VIEW_CHECK_DIR)/%/ports_model.txt: $(VIEW_DIR)/ddnp_%.lib $(VIEW_DIR)/ddnp.v $(SDC_FILES) scripts/check_views.tcl
	$(call time_ports,model,$*,$<,$(@D),$(FUNC_SDC))

$(SHIFT_CHECK_DIR)/%/ports_block.txt: $(VIEW_DIR)/ddnp.v $(VIEW_DIR)/ddnp.spef $(SDC_FILES) scripts/check_views.tcl
	$(call time_ports,block,$*,,$(@D),$(SHIFT_SDC))

$(SHIFT_CHECK_DIR)/%/ports_model.txt: $(VIEW_DIR)/ddnp_shift_%.lib $(VIEW_DIR)/ddnp.v $(SDC_FILES) scripts/check_views.tcl
	$(call time_ports,model,$*,$<,$(@D),$(SHIFT_SDC))

PORT_TIMES := $(foreach folder,$(VIEW_CORNERS) $(VIEW_CORNERS:%=shift/%),$(foreach role,model block,\
    $(VIEW_CHECK_DIR)/$(folder)/ports_$(role).txt))

check-views: $(PORT_TIMES)
	@status=0; { \
	    python3 scripts/compare_views.py $(VIEW_LIMIT_PS) func $(addprefix $(VIEW_CHECK_DIR)/,$(VIEW_CORNERS)) || status=1; \
	    python3 scripts/compare_views.py $(VIEW_LIMIT_PS) shift $(addprefix $(SHIFT_CHECK_DIR)/,$(VIEW_CORNERS)) || status=1; \
	} > $(VIEW_CHECK_DIR)/compare.txt; cat $(VIEW_CHECK_DIR)/compare.txt; exit $$status

# the SS models with a late clock-to-output arc 20 ps slow, bus_out_data[5] in func and scan_out[3] in shift,
# against the same flat times
VIEW_FAULT_DIR = $(FAULT_DIR)/view_check

check-views-fault: $(VIEW_DIR)/ddnp_SS.lib $(VIEW_CHECK_DIR)/SS/ports_block.txt \
    $(VIEW_DIR)/ddnp_shift_SS.lib $(SHIFT_CHECK_DIR)/SS/ports_block.txt
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)/SS $(VIEW_FAULT_DIR)/shift/SS
	tclsh tests/cases/shifted_arc.tcl $(VIEW_DIR)/ddnp_SS.lib $(VIEW_FAULT_DIR)/ddnp_SS.lib
	$(call time_ports,model,SS,$(VIEW_FAULT_DIR)/ddnp_SS.lib,$(VIEW_FAULT_DIR)/SS,$(FUNC_SDC))
	cp $(VIEW_CHECK_DIR)/SS/ports_block.txt $(VIEW_FAULT_DIR)/SS/
	! python3 scripts/compare_views.py $(VIEW_LIMIT_PS) func $(VIEW_FAULT_DIR)/SS > $(VIEW_FAULT_DIR)/compare.txt
	grep "^FAIL views func SS: bus_out_data\[5\] max" $(VIEW_FAULT_DIR)/compare.txt
	tclsh tests/cases/shifted_arc.tcl $(VIEW_DIR)/ddnp_shift_SS.lib $(VIEW_FAULT_DIR)/ddnp_shift_SS.lib "scan_out[3]"
	$(call time_ports,model,SS,$(VIEW_FAULT_DIR)/ddnp_shift_SS.lib,$(VIEW_FAULT_DIR)/shift/SS,$(SHIFT_SDC))
	cp $(SHIFT_CHECK_DIR)/SS/ports_block.txt $(VIEW_FAULT_DIR)/shift/SS/
	! python3 scripts/compare_views.py $(VIEW_LIMIT_PS) shift $(VIEW_FAULT_DIR)/shift/SS > $(VIEW_FAULT_DIR)/compare_shift.txt
	grep "^FAIL views shift SS: scan_out\[3\] max" $(VIEW_FAULT_DIR)/compare_shift.txt
	@echo "check-views detects the slow arc in both modes"

# Scan shift through the hand-off netlist with the chain lengths of the scan description, and each chain's
# length and parity as the shift measured them compared with the description. The log is kept only once
# the shift has passed.
SCAN_CHECK_DIR = $(BUILD)/scan_check
VIEW_STAGE = $(basename $(notdir $(VIEW_DB)))

$(SCAN_CHECK_DIR)/sim.log: $(VIEW_DIR)/ddnp_scan.txt $(VIEW_DIR)/ddnp.v tb/scan_tb.sv scripts/scan_sim.py scripts/compare_scan.py
	@rm -f $@
	$(MAKE) --no-print-directory -o $(BUILD)/$(VIEW_STAGE).odb scan-sim SCAN_STAGE=$(VIEW_STAGE) \
	    SCAN_NETLIST=$(VIEW_DIR)/ddnp.v SCAN_LIST=$(VIEW_DIR)/ddnp_scan.txt SCAN_DIR=$(SCAN_CHECK_DIR)/shift
	cp $(SCAN_CHECK_DIR)/shift/sim.log $@

check-scan-description: $(VIEW_DIR)/ddnp_scan.txt $(SCAN_CHECK_DIR)/sim.log
	@python3 scripts/compare_scan.py $^ > $(SCAN_CHECK_DIR)/compare.txt; status=$$?; \
	    cat $(SCAN_CHECK_DIR)/compare.txt; exit $$status

# copies of the description with chain 3 one flop longer, chain 7 of the other parity and chain 5 left out, and
# the shift log without chain 6, each of which the comparison must refuse
SCAN_DESCRIPTION_FAULT_DIR = $(FAULT_DIR)/scan_description

check-scan-description-fault: $(VIEW_DIR)/ddnp_scan.txt $(SCAN_CHECK_DIR)/sim.log
	@rm -rf $(SCAN_DESCRIPTION_FAULT_DIR) && mkdir -p $(SCAN_DESCRIPTION_FAULT_DIR)
	awk '$$1 == 3 && $$2 == "scan_in[3]" { $$4 += 1 } { print }' $< > $(SCAN_DESCRIPTION_FAULT_DIR)/longer.txt
	! python3 scripts/compare_scan.py $(SCAN_DESCRIPTION_FAULT_DIR)/longer.txt $(SCAN_CHECK_DIR)/sim.log \
	    > $(SCAN_DESCRIPTION_FAULT_DIR)/longer.log 2>&1
	grep "^FAIL scan description: chain 3: length [0-9]* described, [0-9]* simulated" $(SCAN_DESCRIPTION_FAULT_DIR)/longer.log
	awk '$$1 == 7 && $$2 == "scan_in[7]" { $$7 = 1 - $$7 } { print }' $< > $(SCAN_DESCRIPTION_FAULT_DIR)/parity.txt
	! python3 scripts/compare_scan.py $(SCAN_DESCRIPTION_FAULT_DIR)/parity.txt $(SCAN_CHECK_DIR)/sim.log \
	    > $(SCAN_DESCRIPTION_FAULT_DIR)/parity.log 2>&1
	grep "^FAIL scan description: chain 7: parity [01] described, [01] simulated" $(SCAN_DESCRIPTION_FAULT_DIR)/parity.log
	awk '!($$1 == 5 && $$2 == "scan_in[5]")' $< > $(SCAN_DESCRIPTION_FAULT_DIR)/dropped.txt
	! python3 scripts/compare_scan.py $(SCAN_DESCRIPTION_FAULT_DIR)/dropped.txt $(SCAN_CHECK_DIR)/sim.log \
	    > $(SCAN_DESCRIPTION_FAULT_DIR)/dropped.log 2>&1
	grep "no row for chains \[5\]" $(SCAN_DESCRIPTION_FAULT_DIR)/dropped.log
	grep -v "^flush chain 6:" $(SCAN_CHECK_DIR)/sim.log > $(SCAN_DESCRIPTION_FAULT_DIR)/sim_without_6.log
	! python3 scripts/compare_scan.py $< $(SCAN_DESCRIPTION_FAULT_DIR)/sim_without_6.log \
	    > $(SCAN_DESCRIPTION_FAULT_DIR)/unshifted.log 2>&1
	grep "^FAIL scan description: chain 6 has no result" $(SCAN_DESCRIPTION_FAULT_DIR)/unshifted.log
	@echo "check-scan-description detects the longer chain, the changed parity and the missing chains"

# the generator on copies of the DEF with a chain cut, a gate in a chain, a chain joined to another, a scan
# flop in no chain, a lock-up latch on the wrong clock net and a latch transparent high, each of which it must
# refuse
SCAN_DEF_FAULT_DIR = $(FAULT_DIR)/scan_def

scan-description-fault: $(VIEW_DEF)
	@rm -rf $(SCAN_DEF_FAULT_DIR) && mkdir -p $(SCAN_DEF_FAULT_DIR)
	@for fault in cut gate joined orphan lockup_clock lockup_high; do \
	    FAULT=$$fault DEF=$(VIEW_DEF) OUT=$(SCAN_DEF_FAULT_DIR)/$$fault.def openroad -threads $(THREADS) -no_splash -exit \
	        tests/cases/scan_def_faults.tcl > $(SCAN_DEF_FAULT_DIR)/$${fault}_edit.log 2>&1 \
	        || { tail -5 $(SCAN_DEF_FAULT_DIR)/$${fault}_edit.log; exit 1; }; \
	    if DEF=$(SCAN_DEF_FAULT_DIR)/$$fault.def SDC=$(SHIFT_SDC) OUT=$(SCAN_DEF_FAULT_DIR)/$$fault.txt \
	        openroad -threads $(THREADS) -no_splash -exit scripts/scan_description.tcl > $(SCAN_DEF_FAULT_DIR)/$$fault.log 2>&1; then \
	        echo "scan_description.tcl passes the $$fault fault"; exit 1; \
	    fi; \
	    test ! -e $(SCAN_DEF_FAULT_DIR)/$$fault.txt || { echo "scan_description.tcl wrote a description of the $$fault fault"; exit 1; }; \
	    rm $(SCAN_DEF_FAULT_DIR)/$$fault.def; \
	done
	grep "^FAIL scan description: chain 1 does not reach scan_out\[1\]" $(SCAN_DEF_FAULT_DIR)/cut.log
	grep "^FAIL scan description: chain 4 passes through scan_fault_gate (AND2x2_ASAP7_75t_L)" $(SCAN_DEF_FAULT_DIR)/gate.log
	grep "^FAIL scan description: chain 3 meets .*, which chain 2 holds" $(SCAN_DEF_FAULT_DIR)/joined.log
	grep "^FAIL scan description: no chain holds scan_fault_orphan" $(SCAN_DEF_FAULT_DIR)/orphan.log
	grep "^FAIL scan description: the latch lockup_scan_fault in chain 5 is clocked from" $(SCAN_DEF_FAULT_DIR)/lockup_clock.log
	grep "^FAIL scan description: chain 6 passes through the latch lockup_scan_fault (DHLx1_ASAP7_75t_L)" \
	    $(SCAN_DEF_FAULT_DIR)/lockup_high.log
	@echo "scan_description.tcl refuses the cut chain, the gate, the joined chains, the flop in no chain and the two wrong latches"

# two copies stacked, the upper one's south edge on the lower one's north edge, from the abstract and from
# the layout, and the same checks seen failing on a bus_out pin one M5 track east of its twin
ABUTMENT_DIR = $(BUILD)/abutment

# $(1) abstract, $(2) layout, $(3) output folder
define check_abutment
	@rm -rf $(3) && mkdir -p $(3)/lef $(3)/gds
	LEF=$(1) OUT=$(3)/lef openroad -threads 1 -no_splash -exit scripts/check_abutment.tcl > $(3)/lef.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(3)/lef.log; exit 1; }
	@grep -E "^(check_abutment|PASS)" $(3)/lef.log
	GDS=$(2) LEF=$(1) OUT=$(3)/gds QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/check_abutment_gds.py > $(3)/gds.log 2>&1 \
	    || { grep -E "^(FAIL|check_abutment)" $(3)/gds.log || tail -5 $(3)/gds.log; exit 1; }
	@grep -E "^(check_abutment|PASS)" $(3)/gds.log
endef

check-abutment: $(VIEW_DIR)/ddnp.lef $(VIEW_DIR)/ddnp.gds
	$(call check_abutment,$(VIEW_DIR)/ddnp.lef,$(VIEW_DIR)/ddnp.gds,$(ABUTMENT_DIR))

ABUTMENT_FAULT_DIR = $(FAULT_DIR)/abutment

check-abutment-fault: $(VIEW_DIR)/ddnp.lef $(VIEW_DIR)/ddnp.gds
	@rm -rf $(ABUTMENT_FAULT_DIR) && mkdir -p $(ABUTMENT_FAULT_DIR)/lef $(ABUTMENT_FAULT_DIR)/gds
	tclsh tests/cases/shifted_lef_pin.tcl $(VIEW_DIR)/ddnp.lef $(ABUTMENT_FAULT_DIR)/shifted.lef
	! LEF=$(ABUTMENT_FAULT_DIR)/shifted.lef OUT=$(ABUTMENT_FAULT_DIR)/lef \
	    openroad -threads 1 -no_splash -exit scripts/check_abutment.tcl > $(ABUTMENT_FAULT_DIR)/lef.log 2>&1
	grep "^FAIL abutment: open: bus_out_data\[5\] of u_upper" $(ABUTMENT_FAULT_DIR)/lef.log
	tclsh tests/cases/shifted_gds_pin.tcl $(VIEW_DIR)/ddnp.gds $(VIEW_DIR)/ddnp.lef $(ABUTMENT_FAULT_DIR)/shifted.gds
	! GDS=$(ABUTMENT_FAULT_DIR)/shifted.gds LEF=$(VIEW_DIR)/ddnp.lef OUT=$(ABUTMENT_FAULT_DIR)/gds QT_QPA_PLATFORM=offscreen \
	    klayout -zz -r scripts/check_abutment_gds.py > $(ABUTMENT_FAULT_DIR)/gds.log 2>&1
	grep "^FAIL abutment gds: open: bus_out_data\[5\] of u_upper" $(ABUTMENT_FAULT_DIR)/gds.log
	@echo "check-abutment detects the shifted pin in the abstract and in the layout"

# clock insertion, skew and mean arrival of each clock at each corner, from the views
clock-latency: $(VIEW_DIR)/ddnp.v $(VIEW_DIR)/ddnp.spef
	@mkdir -p $(BUILD)/reports
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner NETLIST=$(VIEW_DIR)/ddnp.v SPEF=$(VIEW_DIR)/ddnp.spef \
	        sta -threads $(THREADS) -no_splash -exit scripts/clock_latency.tcl > $(BUILD)/reports/clock_latency_$$corner.log 2>&1 \
	        || { tail -5 $(BUILD)/reports/clock_latency_$$corner.log; exit 1; }; \
	    grep -h "^clock_latency" $(BUILD)/reports/clock_latency_$$corner.log; \
	done

# slack of one hop of the bus from a copy to the copy below, from the port times of check-views
bus-hop: check-views
	python3 scripts/bus_hop.py model $(addprefix $(VIEW_CHECK_DIR)/,$(VIEW_CORNERS))

# four copies stacked at the die height, their side pins routed by the detailed router, and the same check
# seen failing at a pitch half an M4 track longer
STACK_DIR = $(BUILD)/stack
define check_stack
LEF=$(VIEW_DIR)/ddnp.lef LIB=$(VIEW_DIR)/ddnp_SS.lib OUT=$(1) PITCH=$(2) \
    openroad -threads $(THREADS) -no_splash -exit scripts/stack_access.tcl > $(1)/stack.log 2>&1
endef

check-stack: $(VIEW_DIR)/ddnp.lef $(VIEW_DIR)/ddnp_SS.lib
	@rm -rf $(STACK_DIR) && mkdir -p $(STACK_DIR)
	$(call check_stack,$(STACK_DIR),) || { grep -E "ERROR|Error" $(STACK_DIR)/stack.log | head -5; exit 1; }
	@grep "^stack_access" $(STACK_DIR)/stack.log

check-stack-fault: $(VIEW_DIR)/ddnp.lef $(VIEW_DIR)/ddnp_SS.lib
	@rm -rf $(FAULT_DIR)/stack && mkdir -p $(FAULT_DIR)/stack
	pitch=$$(awk '/^ *SIZE / {print $$4 + 0.024; exit}' $(VIEW_DIR)/ddnp.lef); \
	! $(call check_stack,$(FAULT_DIR)/stack,$$pitch)
	grep -q "DRT-0073" $(FAULT_DIR)/stack/stack.log
	@echo "check-stack detects side pins off the tracks"

# release 4.1: the RTL and bench patches of eco/ applied to copies, so that rtl/ and tb/ keep building 4.0
ECO41_BUILD ?= build/eco41
ECO41_SRC := $(ECO41_BUILD)/src
ECO41_PATCHES := eco/rtl.patch eco/tb.patch
BASE_RTL_FILES := $(shell sed -e 's|//.*||' -e '/^ *+/d' rtl/files.f)

$(ECO41_BUILD)/src.inputs: $(ECO41_PATCHES) rtl/files.f $(BASE_RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) FORCE
	$(hash_inputs)

$(ECO41_SRC)/rtl/files.f: $(ECO41_BUILD)/src.inputs
	rm -rf $(ECO41_SRC) && mkdir -p $(ECO41_SRC)
	cp -r rtl tb $(ECO41_SRC)/
	patch -d $(ECO41_SRC) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch
	patch -d $(ECO41_SRC) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch
	sed 's|^rtl/|$(ECO41_SRC)/rtl/|' rtl/files.f > $@.new && mv $@.new $@

eco41-sources: $(ECO41_SRC)/rtl/files.f

# sign-off: the block from a clean checkout to GDS, the sign-off command on it, then every own check and the
# faults that each must find. Both halves run, and the target fails if either does. SIGNOFF_FLAGS passes
# --record or --release to the command.
SIGNOFF_OUT ?= $(BUILD)/signoff

own-checks: gds eco41
	$(MAKE) test-dft
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final.def
	$(MAKE) check-utilization-fault check-slvt-fault
	$(MAKE) check-hold-buffers check-hold-buffers-fault
	$(MAKE) check-clock CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef
	$(MAKE) check-clock-fault
	$(MAKE) equivalence-final equivalence-final-fault
	$(MAKE) scan-sim SCAN_STAGE=final SCAN_DIR=$(BUILD)/scan_sim_final
	$(MAKE) release-checks
	$(MAKE) eco41-checks

# the checks of the hand-off views
release-checks: build-views
	$(MAKE) --no-print-directory check-views check-views-fault
	$(MAKE) --no-print-directory check-abutment check-abutment-fault
	$(MAKE) --no-print-directory check-stack check-stack-fault
	$(MAKE) --no-print-directory check-scan-description check-scan-description-fault scan-description-fault
	$(MAKE) --no-print-directory clock-latency bus-hop

SIGNOFF_FLAGS ?=
ECO41_CONFIG := signoff/ddnp_eco41.toml

signoff: gds eco41
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO41_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)_eco41 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the routed netlist against the RTL
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=final
	$(ECO41_MAKE) equivalence EQUIV_STAGE=final

# the same proof with the gate behind apb_pready swapped for its twin of the other function, which must end on
# a difference at that port; -o keeps make from checking the stages again
EQUIV_FAULT_DIR = $(shell readlink -f $(BUILD))/equivalence_fault

equivalence-final-fault: $(BUILD)/final.odb
	! $(MAKE) --no-print-directory equivalence -o $(BUILD)/final.odb EQUIV_STAGE=final EQUIV_DIR=$(EQUIV_FAULT_DIR) \
	    EQUIV_EDIT="tclsh tests/cases/swapped_gate.tcl" > $(BUILD)/equivalence_fault.log 2>&1
	grep "^apb_pready: " $(BUILD)/equivalence_fault.log
	$(call equivalence_difference,$(EQUIV_FAULT_DIR),apb_pready)
	@echo "the proof finds the swapped gate"

# The ECO of release 4.1 on the routed 4.0 database, in its own build folder. Spare cells take the patch's logic
# as eco/mapping.tcl lists it, only the changed nets are routed, and the post-route repair, final and GDS stages
# run as for 4.0. The patched RTL is synthesized only for the equivalence proof's hints; RTL_LIST names the
# patched copy in this build folder alone, so that the 4.0 synthesis keeps reading rtl/files.f.
BASE_BUILD := build/ddnp
export BASE_DB := $(BASE_BUILD)/final.odb
ECO41_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO41_BUILD) RTL_LIST=$(ECO41_SRC)/rtl/files.f ECO_FROM=eco41 \
    SPARES_USED=eco/mapping.tcl EQUIV_NAMES="tclsh scripts/register_names.tcl eco/mapping.tcl"

$(BUILD)/eco41.inputs: $(BASE_DB) eco/mapping.tcl flow/eco41.tcl $(FLOW_COMMON)
$(BUILD)/eco41.v: $(BUILD)/eco41.odb ;

eco41: $(BASE_BUILD)/final.gds $(ECO41_SRC)/rtl/files.f
	$(ECO41_MAKE) $(ECO41_BUILD)/eco41.odb
	@cat $(ECO41_BUILD)/reports/eco41.summary
	$(ECO41_MAKE) synth eco final gds

# The own checks of 4.0 on the ECO's build: the shift through its routed chains, reset of the patched RTL and of
# its synthesized netlist, floorplan with the spares left, the masks, utilization and SLVT share, hold buffers
# and trees, the swapped gate in its routed netlist, and the checks of its views. The routed netlist is left to
# equivalence-final, which proves it against the patched RTL, since its scan outputs show chain flops that have
# no reset.
eco41-checks: eco41
	$(ECO41_MAKE) scan-sim SCAN_STAGE=final SCAN_DIR=$(ECO41_BUILD)/scan_sim_final
	$(ECO41_MAKE) reset-sim-rtl reset-sim-netlist
	$(ECO41_MAKE) check-floorplan CHECK_DEF=$(ECO41_BUILD)/final.def
	! $(ECO41_MAKE) check-floorplan CHECK_DEF=$(ECO41_BUILD)/final.def SPARES_USED= > $(ECO41_BUILD)/reports/spares_fault.log 2>&1
	grep "FAIL spares: spare_apb[0-9]_[a-z0-9_]*/[A-Z0-9]* is not tied" $(ECO41_BUILD)/reports/spares_fault.log
	$(MAKE) eco41-masks eco41-masks-fault eco41-nets eco41-nets-fault
	$(ECO41_MAKE) check-utilization-fault check-slvt-fault
	$(ECO41_MAKE) check-hold-buffers
	$(ECO41_MAKE) check-clock CLOCK_DEF=$(ECO41_BUILD)/final.def CLOCK_SPEF=$(ECO41_BUILD)/final.spef
	$(ECO41_MAKE) equivalence-final-fault
	$(ECO41_MAKE) release-checks

# The masks that the ECO changed, from the 4.0 and ECO GDS layer by layer: the mapping's nets need V1 to V5 and
# M2 to M6, and any other change fails. The check is seen failing with M6 left out of that list.
ECO41_MASKS := V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
LAYER_PROPERTIES = $(call flow_setting,$$platform/KLayout/asap7.lyp)

eco41-masks: $(BASE_BUILD)/final.gds $(ECO41_BUILD)/final.gds
	@mkdir -p $(ECO41_BUILD)/reports
	python3 scripts/compare_masks.py $^ $(DESIGN) $(LAYER_PROPERTIES) $(ECO41_MASKS) > $(ECO41_BUILD)/reports/masks.txt \
	    || { cat $(ECO41_BUILD)/reports/masks.txt; exit 1; }
	@cat $(ECO41_BUILD)/reports/masks.txt

eco41-masks-fault: $(BASE_BUILD)/final.gds $(ECO41_BUILD)/final.gds
	@mkdir -p $(ECO41_BUILD)/reports
	! python3 scripts/compare_masks.py $^ $(DESIGN) $(LAYER_PROPERTIES) $(subst $(comma)M6,,$(ECO41_MASKS)) 60/0 \
	    > $(ECO41_BUILD)/reports/masks_fault.txt
	grep "FAIL masks: .*M6 drawing" $(ECO41_BUILD)/reports/masks_fault.txt
	@echo "the mask comparison detects a change outside its list"


# The nets whose wires the ECO changed, from the 4.0 and ECO DEF files, against those whose pins the ECO stage
# moved; a neighbour that the router moved, a bus net say, fails. Seen failing with one net left off the list.
eco41-nets: $(BASE_BUILD)/final.def $(ECO41_BUILD)/final.def
	python3 scripts/compare_nets.py $^ $(ECO41_BUILD)/reports/eco41.nets > $(ECO41_BUILD)/reports/nets.txt \
	    || { cat $(ECO41_BUILD)/reports/nets.txt; exit 1; }
	@tail -2 $(ECO41_BUILD)/reports/nets.txt

eco41-nets-fault: $(BASE_BUILD)/final.def $(ECO41_BUILD)/final.def
	sed '$$d' $(ECO41_BUILD)/reports/eco41.nets > $(ECO41_BUILD)/reports/nets_fault.list
	! python3 scripts/compare_nets.py $^ $(ECO41_BUILD)/reports/nets_fault.list > $(ECO41_BUILD)/reports/nets_fault.txt
	grep "FAIL nets: changed and not listed: [^n]" $(ECO41_BUILD)/reports/nets_fault.txt
	@echo "the net comparison detects a changed net that the list leaves out"

# the routed picture of the ECO with the spare clusters framed and the wires of the changed nets drawn over it
eco41-picture: $(ECO41_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(abspath $(ECO41_BUILD)/eco41_changes.png) NETS="" \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO41_BUILD)/picture.log 2>&1
	python3 scripts/net_lines.py $< $(ECO41_BUILD)/reports/eco41.nets 3600 > $(ECO41_BUILD)/eco41_changes.draw
	convert $(ECO41_BUILD)/eco41_changes.png -fill none -stroke magenta -strokewidth 10 \
	    -draw "$$(cat $(ECO41_BUILD)/eco41_changes.png.spares)" -stroke red -strokewidth 8 \
	    -draw "$$(cat $(ECO41_BUILD)/eco41_changes.draw)" -resize 900x $(ECO41_BUILD)/eco41_changes.png
