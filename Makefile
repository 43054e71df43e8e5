# ----------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of pwr_slice
# ----------------------------------------------------------------------

DESIGN      := pwr_slice
THREADS     ?= 4
BUILD       := build/$(DESIGN)
STAMPS      := $(BUILD)/stamps
SIGNOFF_OUT := build/signoff

FUNC_SDC    := constraints/$(DESIGN)_func.sdc
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
CONFIG      := signoff/$(DESIGN).toml

export TMPDIR ?= /tmp

.PHONY: all synth floorplan place equivalence early check-floorplan sim \
        check-tools signoff-function signoff ci clean FORCE

all: place

# ----------------------------------------------------------------------
# Sources, as design.json lists them
# ----------------------------------------------------------------------

design_field = $(shell python3 -c 'import json, sys, functools; \
  value = functools.reduce(lambda node, key: node[int(key) if key.isdigit() else key], \
                           sys.argv[1:], json.load(open("design.json"))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1))

RTL_FILES      := $(call design_field,files)
BENCH_TOP      := $(call design_field,bench top)
BENCH_FILES    := $(call design_field,bench files)
CORE_PERIOD_NS := $(call design_field,clocks 0 period_ns)

include tools/flow.mk
include tools/checks.mk

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the hash of its input files, or the
# settings given with them, change. The stage behind it is then redone on
# a change of content and never of date.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk

$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(RTL_FILES))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------

FLOW_WORK    := $(BUILD)/flow
RESULTS      := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_INPUTS  := $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk \
                $(wildcard flow/*.tcl) tools/flow.mk

$(STAMPS)/flow.sha: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOW_INPUTS))

# A new netlist or flow setting starts the layout afresh.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/flow.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) $(abspath $@)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) $(abspath $@)

PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN).v

$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) 3_3_place_gp.odb.def 3_3_place_gp.odb.v
	mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_3_place_gp.odb.def $(PLACED_DEF)
	cp $(RESULTS)/3_3_place_gp.odb.v $(PLACED_NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACED_DEF) $(PLACED_NETLIST)

# ----------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------

EQUIV_DIR    := $(BUILD)/equivalence
EQUIV_INPUTS := $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) tools/flow.mk

$(STAMPS)/equivalence.sha: $(PLACED_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_INPUTS),$(RTL_FILES))

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence.sha
	$(run_equivalence)

equivalence: $(EQUIV_DIR)/pass

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS)

check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --netlist $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(DESIGN).function -j $(THREADS)

# Every run of the bench in the simulator, in four states
sim: $(SIM_CELLS)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ failed=0; \
	  while read -r run; do \
	    log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ' =' ',='); \
	    if $(call run_simulation,$$run,$$log.log); then echo "pass $$run"; \
	    else echo "FAIL $$run, see $$log.log"; failed=1; fi; \
	  done; \
	  exit $$failed; }

check-tools:
	$(check_tool_versions)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_STEPS := check-tools signoff-function place equivalence early check-floorplan

# Every step runs, also after a failure, so that one report lists them all.
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Whole flow and sign-off
# ----------------------------------------------------------------------

FINAL_DIR := $(BUILD)/final

$(RESULTS)/6_final.def $(RESULTS)/6_final.gds &: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) finish

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds &: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds

signoff: $(SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

FORCE:
