comma := ,
space := $(subst ,, )

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# the installed tools of the flow, which no package registry serves
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

tool-versions:
	@$(SYNTH) --version | head -1
	@$(PNR) -version
	@$(EQUIV) --version | head -1
	@$(SIM) --version 2>&1 | head -1

# synthesis: $(1) file list, $(2) constraints, $(3) output folder
# A constraint that synthesis could not apply is only a warning there (SDC-0..), so it stops the run here.
define run_synthesis
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
	@if grep -h "SDC-0" $(3)/synth.log; then echo "synthesis did not apply every constraint"; exit 1; fi
	@grep -h -e FLOW-040 $(3)/synth.log
endef

# the tool's own commands that the stages use, behind procs of the flow's
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# one layout stage: $(1) script, $(2) stage name; the stage reads $(BUILD)/<previous>.odb
define run_layout
	BUILD=$(BUILD) SDC=$(FUNC_SDC) NETLIST=$(NETLIST) \
	$(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
endef

# equivalence of a stage's netlist with the RTL, scan held off; $(1) stage name.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. Where the reference's findings name an x, an x there may take any value.
# EQUIV_EDIT, where set, is a command that rewrites the written netlist in place, for a fault that the proof
# must find.
EQUIV_WALL ?= 900
EQUIV_DIR = $(shell readlink -f $(BUILD))/equivalence
EQUIV_EDIT ?=
# EQUIV_NAMES, where set, is a command that renames registers in the written netlist before EQUIV_EDIT runs, for a
# fix in metal whose spare flip-flops hold registers of the patched RTL.
EQUIV_NAMES ?=
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@STAGE_DB=$(BUILD)/$(1).odb REMOVE_CELLS="$(PHYSICAL_CELLS)" OUT=$(EQUIV_DIR)/in/netlist.v \
	$(PNR) -threads $(THREADS) -no_splash -exit tools/eqcheck_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(if $(EQUIV_NAMES),$(EQUIV_NAMES) $(EQUIV_DIR)/in/netlist.v)
	$(if $(EQUIV_EDIT),$(EQUIV_EDIT) $(EQUIV_DIR)/in/netlist.v)
	@$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v -f $(RTL_LIST) > $(EQUIV_DIR)/reference.log 2>&1
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt && echo dont_care || echo free); \
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt || true
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" $(EQUIV_DIR)/run.log; exit $$status
endef

# a proof in folder $(1) that ended on a difference at output $(2)
define equivalence_difference
	grep "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/run.log
	grep "Found difference for PO: $(2) " $(1)/run.log
endef

# four-state simulation: $(1) file list, $(2) top module, $(3) log. The cell models run without their specify
# blocks, so every cell is a zero-delay function.
SIM_SEED ?= 1
define run_simulation
	$(SIM) sim -f $(1) --top $(2) -nospecify --seed $(SIM_SEED) --threads $(THREADS) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# a view of a finished layout: $(1) script, $(2) log; the caller puts the script's inputs in the environment
define run_view
	$(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
