# ----------------------------------------------------------------------
# flow.mk
# Tools and their commands for each flow step
# ----------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

TOOL_VERSIONS := gatesyn=0.19.0 laypnr=0.25.0 poppy=2026-12-14 eqcheck=0.14.0

define check_tool_versions
	@status=0; \
	for entry in $(TOOL_VERSIONS); do \
	  tool=$${entry%%=*}; want=$${entry#*=}; \
	  have=$$($$tool --version 2>&1 | head -1); \
	  case " $$have " in \
	    *" $$want "*) echo "$$tool $$want" ;; \
	    *) echo "$$tool: expected $$want, found '$$have'"; status=1 ;; \
	  esac; \
	done; \
	exit $$status
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTHESIS := gatesyn

define run_synthesis
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_AIM_SDC="$(SYNTH_AIM_SDC)" \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log || true
endef

# ----------------------------------------------------------------------
# Layout: the stock flow on the router
# ----------------------------------------------------------------------

OPENROAD_EXE := /usr/local/bin/laypnr

# The netlist and SDC of synthesis are placed into the results folder
# beforehand, and -o keeps the flow from rebuilding them with its own
# synthesis on every call. The variant base is the layout from the
# netlist, and leak the database after leakage recovery.
layout_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	DESIGN_NICKNAME=$(DESIGN) FLOW_VARIANT=$(1) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	NUM_CORES=$(THREADS) \
	MACRO_CLOCK_TREE_TCL=$(abspath tools/macro_clock_tree.tcl) \
	-o $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(1)/1_2_yosys.v \
	-o $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(1)/1_2_yosys.sdc

LAYOUT      = $(call layout_variant,base)
LAYOUT_LEAK = $(call layout_variant,leak)

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

SIMULATOR := poppy
SIM_DIR   := $(BUILD)/sim
SIM_CELLS := $(SIM_DIR)/asap7_seq_lvt.v

# The kit has Verilog models of its RVT cells only. A run-time copy, renamed
# to LVT, gives the clock gate that the RTL instantiates.
$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Runs one entry of the bench's plusargs in four states into the log $(2).
# It passes when the simulator ends with status 0, which a failed assertion
# or an $$error prevents, and the last line is BENCH PASS.
define run_simulation
	$(SIMULATOR) sim $(RTL_FILES) $(BENCH_FILES) -v $(SIM_CELLS) --top $(BENCH_TOP) \
	  --threads $(THREADS) $(1) +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(2) 2>&1 && \
	tail -n 1 $(2) | grep -qx 'BENCH PASS'
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIVALENCE_SCRIPTS := tools/eqcheck.py

define run_equivalence
	python3 tools/eqcheck.py --top $(DESIGN) --netlist $(PLACED_NETLIST) \
	  --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR) --threads $(THREADS) \
	  $(RTL_FILES)
endef

# The same job for any netlist: $(1) netlist, $(2) stages, $(3) folder, $(4) RTL
define run_equivalence_netlist
	python3 tools/eqcheck.py --top $(DESIGN) --netlist $(1) --stages $(2) \
	  --out $(3) --threads $(THREADS) $(4)
endef

# The same job for a netlist whose flops stand for RTL registers under
# other names: $(1) netlist, $(2) stages, $(3) map, $(4) folder, $(5) RTL
define run_equivalence_map
	python3 tools/eqcheck.py --top $(DESIGN) --netlist $(1) --stages $(2) --map $(3) \
	  --out $(4) --threads $(THREADS) $(5)
endef
