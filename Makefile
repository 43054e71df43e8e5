# ----------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of pwr_slice
# ----------------------------------------------------------------------

DESIGN      := pwr_slice
THREADS     ?= 4
SIGNOFF_OUT := build/signoff

# ----------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------

# One RTL, two speed grades in the same outline. GRADE=base is the
# 1.0 GHz grade (levels pwr_slice and pwr_slice_leak), GRADE=fast the
# 1.25 GHz grade (pwr_slice_fast and pwr_slice_fast_leak). GRADE=compact
# is the derivative in the smaller tile at 1.0 GHz, built from revision 2
# (pwr_slice_compact and pwr_slice_compact_leak). Each grade builds in a
# folder of its own, so that the grades never share a database. A target
# name ending in -fast or -compact runs that target for that grade (make
# place-fast, make leak-compact).
GRADE ?= base

ifeq ($(GRADE),base)
LEVEL          := $(DESIGN)
GRADE_TAG      :=
CORE_PERIOD_PS := 1000
HOLD_ECO       :=
else ifeq ($(GRADE),fast)
LEVEL          := $(DESIGN)_fast
GRADE_TAG      := _fast
CORE_PERIOD_PS := 800
HOLD_ECO       := 1
else ifeq ($(GRADE),compact)
LEVEL          := $(DESIGN)_compact
GRADE_TAG      := _compact
CORE_PERIOD_PS := 1000
HOLD_ECO       := 1
else
$(error GRADE is '$(GRADE)': base, fast or compact)
endif

# The functional constraints read the period from the environment.
export CORE_PERIOD_PS
export GRADE
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }')

BUILD       := build/$(LEVEL)
STAMPS      := $(BUILD)/stamps

FUNC_SDC    := constraints/$(DESIGN)_func.sdc
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
CONFIG      := signoff/$(LEVEL).toml

export TMPDIR ?= /tmp

.PHONY: all synth floorplan place place-report place-nets timer-correlation equivalence early early-leak check-floorplan sim eco1 eco1-src eco1-report eco1-report-bad \
        signoff-function-eco1 equivalence-eco1 \
        check-tools signoff-function signoff-bench layout leak levels signoff signoff-grade signoff-checks \
        ci clean FORCE \
        views gds lef lib-ss lib-ff netlist spef sdc picture

all: place

# ----------------------------------------------------------------------
# Sources, as design.json lists them
# ----------------------------------------------------------------------

design_field = $(shell python3 -c 'import json, sys, functools; \
  value = functools.reduce(lambda node, key: node[int(key) if key.isdigit() else key], \
                           sys.argv[1:], json.load(open("design.json"))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1))

RELEASE_RTL_FILES   := $(call design_field,files)
RELEASE_BENCH_FILES := $(call design_field,bench files)
RTL_FILES           := $(RELEASE_RTL_FILES)
BENCH_TOP           := $(call design_field,bench top)
BENCH_FILES         := $(RELEASE_BENCH_FILES)

# Revision 2 is the released RTL, model and bench with the patches of
# eco/ applied to a copy in the build folder. The copy has its own
# design.json, whose paths point into it. The compact derivative is
# synthesized from that copy, and its checks read it.
REV2_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
REV2_SOURCES := design.json $(RELEASE_RTL_FILES) $(RELEASE_BENCH_FILES) $(REV2_PATCHES)

define patch_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(REV2_SOURCES) $(1)
	for patch in $(REV2_PATCHES); do \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open(folder + "/design.json")); \
	  design["files"] = [folder + "/" + path for path in design["files"]]; \
	  design["bench"]["files"] = [folder + "/" + path for path in design["bench"]["files"]]; \
	  json.dump(design, open(folder + "/design.json", "w"), indent=2)' $(1)
endef

# Synthesis aims of the compact beyond the constraints of sign-off: its
# placed figures are judged before the clock tree (make place-report).
SOURCE_DIR :=
SYNTH_AIM_SDC :=
ifeq ($(GRADE),compact)
SYNTH_AIM_SDC := constraints/$(DESIGN)_compact_synth.sdc
SOURCE_DIR  := build/$(LEVEL)/src
RTL_FILES   := $(addprefix $(SOURCE_DIR)/,$(RELEASE_RTL_FILES))
BENCH_FILES := $(addprefix $(SOURCE_DIR)/,$(RELEASE_BENCH_FILES))
endif

# The own checks read the extraction of the grade's routed layout.
CHECK_SPEF ?= $(FINAL_RESULTS)/6_final.spef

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
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_AIM_SDC) tools/synth.tcl tools/flow.mk

$(STAMPS)/synth.sha: $(if $(SOURCE_DIR),$(SOURCE_DIR)/design.json) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(CORE_PERIOD_PS))

$(STAMPS)/source.sha: FORCE
	$(call write_stamp,$(REV2_SOURCES))

ifneq ($(SOURCE_DIR),)
$(SOURCE_DIR)/design.json: $(STAMPS)/source.sha
	$(call patch_sources,$(SOURCE_DIR))

sources: $(SOURCE_DIR)/design.json
endif

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------

FLOW_WORK    := $(BUILD)/flow
RESULTS      := $(FLOW_WORK)/results/asap7/$(DESIGN)/base

# A new netlist, constraint, setting or floorplan script starts the layout
# afresh. The scripts of later stages redo their own stage and the rest.
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_bands.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/south_strip.tcl
CTS_SCRIPTS       := flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/global_route_post.tcl tools/macro_clock_tree.tcl
FINISH_SCRIPTS    := flow/layer_rc.tcl flow/cell_count.tcl

FLOW_INPUTS  := $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk \
                $(FLOORPLAN_SCRIPTS) tools/flow.mk

$(STAMPS)/flow.sha: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOW_INPUTS),$(CORE_PERIOD_PS))

$(STAMPS)/layout_place.sha: FORCE
	$(call write_stamp,$(PLACE_SCRIPTS))

$(STAMPS)/layout_cts.sha: FORCE
	$(call write_stamp,$(CTS_SCRIPTS))

$(STAMPS)/layout_finish.sha: FORCE
	$(call write_stamp,$(FINISH_SCRIPTS))

# First database of each stage. Removing it makes the flow redo that stage
# and, by the dates of the later databases, every stage after it.
FIRST_place  := 3_1_place_gp_skip_io.odb
FIRST_cts    := 4_1_cts.odb
FIRST_finish := 6_1_fill.odb

restart_stages = $(foreach stage,place cts finish, \
                   $(if $(filter %/layout_$(stage).sha,$?),rm -f $(RESULTS)/$(FIRST_$(stage));))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/flow.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) $(abspath $@)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/layout_place.sha
	$(restart_stages)
	$(LAYOUT) $(abspath $@)

PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN).v

$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) 3_3_place_gp.odb.def 3_3_place_gp.odb.v
	mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_3_place_gp.odb.def $(PLACED_DEF)
	cp $(RESULTS)/3_3_place_gp.odb.v $(PLACED_NETLIST)

# Cells by region, slack at the slow corner and a scratch global route of
# the global placement, to judge it before the clock tree and routing
PLACE_REPORT := $(PLACE_DIR)/report.txt

$(PLACE_REPORT): $(RESULTS)/3_3_place_gp.odb flow/placement_report.tcl
	mkdir -p $(PLACE_DIR)
	$(LAYOUT) run RUN_SCRIPT=$(abspath flow/placement_report.tcl) RUN_LOG_NAME_STEM=3_9_placement_report \
	  REPORT_DATABASE=$(abspath $<) REPORT_SDC=$(abspath $(FUNC_SDC)) REPORT_FILE=$(abspath $@)

place-report: $(PLACE_REPORT)

# The compact's placement is held to the figures that the specification
# states for it (section 14.3): each at least as good as in release
# 1.4.1, or at its target where it has one. The instance loop's target is
# +114.4 ps (r36), and release 1.4.1 gave +106.9 ps; the worst setup was
# +92.0 ps and the half-perimeter wire 211,595 um, which have no target;
# the read path keeps the read margin of 105 ps (DR-44). The product
# grades' placements are judged by their routed layouts alone.
ifeq ($(GRADE),compact)
PLACE_BOUNDS := --min-setup-ps 92.0 --min-loop-ps 106.9 --min-read-ps 105 --max-hpwl-um 211595
endif

# A figure that misses its bound is a listed miss, and passes as such, only
# while it stays within the figure that runs/listed_misses.csv gives for it.
LISTED_MISSES := runs/listed_misses.csv
HELD_FIGURES  := python3 scripts/check_held_figures.py --listed-misses $(LISTED_MISSES) --grade $(GRADE)

.PHONY: check-placement check-placement-bad check-placement-miss-bad check-read-start check-read-start-bad

check-placement: $(PLACE_REPORT)
	@test -n "$(PLACE_BOUNDS)" || { echo "no placement bounds for GRADE=$(GRADE)"; exit 2; }
	$(HELD_FIGURES) --placement $(PLACE_REPORT) $(PLACE_BOUNDS)

# The report with the instance loop of release 1.5 (tests/cases)
check-placement-bad: $(PLACE_REPORT)
	@test -n "$(PLACE_BOUNDS)" || { echo "no placement bounds for GRADE=$(GRADE)"; exit 2; }
	@mkdir -p $(BUILD)/checks/placement-bad
	sed -f tests/cases/slow_instance_loop.sed $(PLACE_REPORT) > $(BUILD)/checks/placement-bad/report.txt
	$(call expect_failure_on,$(HELD_FIGURES) \
	  --placement $(BUILD)/checks/placement-bad/report.txt $(PLACE_BOUNDS),FAIL placement loop,$(BUILD)/checks/placement-bad/check.log)

# The report with a half-perimeter wire past its listed miss (tests/cases)
check-placement-miss-bad: $(PLACE_REPORT)
	@test -n "$(PLACE_BOUNDS)" || { echo "no placement bounds for GRADE=$(GRADE)"; exit 2; }
	@mkdir -p $(BUILD)/checks/placement-miss-bad
	sed -f tests/cases/longer_placed_wire.sed $(PLACE_REPORT) > $(BUILD)/checks/placement-miss-bad/report.txt
	$(call expect_failure_on,$(HELD_FIGURES) \
	  --placement $(BUILD)/checks/placement-miss-bad/report.txt $(PLACE_BOUNDS),FAIL placement hpwl.*past its listed miss,$(BUILD)/checks/placement-miss-bad/check.log)

# Half-perimeter wire length of the global placement by driving and
# loading unit
NET_CLASSES := $(PLACE_DIR)/nets.txt

$(NET_CLASSES): $(RESULTS)/3_3_place_gp.odb scripts/net_classes.tcl
	mkdir -p $(PLACE_DIR)
	$(LAYOUT) run RUN_SCRIPT=$(abspath scripts/net_classes.tcl) RUN_LOG_NAME_STEM=3_9_net_classes \
	  NET_DATABASE=$(abspath $<) NET_REPORT=$(abspath $@)

place-nets: $(NET_CLASSES)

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

# The recovered level's limits on the same placement, before any layout
# exists to recover
early-leak: $(PLACED_DEF)
	signoff run $(LEAK_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)/$(LEVEL)_leak.early

check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --netlist $(SYNTH_NETLIST) --grade $(GRADE)

# ----------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(LEVEL).function -j $(THREADS)

# Lock, design and bench alone, on the grade's own sources
signoff-bench: $(if $(SOURCE_DIR),$(SOURCE_DIR)/design.json)
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(LEVEL).bench -j $(THREADS)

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

# The fast grade is placed, checked for equivalence and signed off early
# as well. Its function checks differ from the base grade's only in the
# bench's clock period, and run in its full sign-off (make signoff). The
# compact derivative runs lock, design and bench on its revision 2
# sources, and is placed, proved equal to them and signed off early at
# both its levels. Coverage and mutants of revision 2 run in its full
# sign-off.
CI_GROUPS      := base fast compact
CI_GROUP_base  := check-tools signoff-function signoff-function-eco1 check-staging-bad check-reset-pulse check-reset-pulse-bad \
                  check-port-edges check-port-edges-bad \
                  place equivalence equivalence-bad early check-floorplan
CI_GROUP_fast  := place-fast equivalence-fast early-fast check-floorplan-fast
CI_GROUP_compact := signoff-bench-compact place-compact equivalence-compact early-compact early-leak-compact \
                  check-floorplan-compact check-floorplan-compact-bad check-floorplan-guide-bad \
                  check-floorplan-grid-bad check-placement-compact check-placement-bad-compact \
                  check-placement-miss-bad-compact
CI_STEPS       := $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
CI_LOGS        := build/ci

# The three groups build in folders of their own and run side by side,
# each step after step. Every step runs, also after a failure, so that one
# report lists them all; a group that leaves no result counts as failed.
define ci_group
( passed=0; failed=0; missed=""; \
  for step in $(CI_GROUP_$(1)); do \
    echo "==== $$step"; \
    if $(MAKE) --no-print-directory $$step; then \
      passed=$$((passed + 1)); \
    else \
      failed=$$((failed + 1)); missed="$$missed $$step"; \
    fi; \
  done; \
  echo "$$passed $$failed$$missed" > $(CI_LOGS)/$(1).result ) > $(CI_LOGS)/$(1).log 2>&1 &
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(foreach group,$(CI_GROUPS),$(call ci_group,$(group))) wait; \
	passed=0; failed=0; missed=""; \
	for group in $(CI_GROUPS); do \
	  echo "==== group $$group"; \
	  cat $(CI_LOGS)/$$group.log; \
	  if [ -s $(CI_LOGS)/$$group.result ]; then \
	    read group_passed group_failed group_missed < $(CI_LOGS)/$$group.result; \
	    passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	    missed="$$missed $$group_missed"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed group-$$group"; \
	  fi; \
	done; \
	missed=$$(echo $$missed); \
	[ -z "$$missed" ] || echo "failed: $$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Whole flow and sign-off
# ----------------------------------------------------------------------

FINAL_DIR     := $(BUILD)/final
LAYOUT_STAMPS := $(STAMPS)/layout_place.sha $(STAMPS)/layout_cts.sha $(STAMPS)/layout_finish.sha

$(RESULTS)/6_final.def $(RESULTS)/6_final.gds &: $(RESULTS)/1_2_yosys.v $(LAYOUT_STAMPS)
	$(restart_stages)
	$(LAYOUT) finish

# ----------------------------------------------------------------------
# Hold repair on the routed database
# ----------------------------------------------------------------------

# A grade with HOLD_ECO repairs hold on its routed database from the
# extraction, places and routes the new buffers and nothing else, and
# writes the variant eco, whose final report and GDS the stock flow then
# makes as usual. That database is then the grade's routed layout.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_SCRIPTS := flow/hold_eco.tcl flow/config.mk $(FUNC_SDC)

ifeq ($(HOLD_ECO),1)
FINAL_RESULTS := $(ECO_RESULTS)
else
FINAL_RESULTS := $(RESULTS)
endif

$(STAMPS)/eco.sha: FORCE
	$(call write_stamp,$(ECO_SCRIPTS))

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.def $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(call layout_variant,eco) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=6_0_hold_eco \
	  ECO_START=$(abspath $(RESULTS))/6_final.odb ECO_SPEF=$(abspath $(RESULTS))/6_final.spef \
	  ECO_SDC=$(abspath $(FUNC_SDC)) ECO_OUT=$(abspath $@).new
	mv $@.new $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(call layout_variant,eco) do-6_report
	$(call layout_variant,eco) do-gds

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds &: $(FINAL_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds

layout: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds

# ----------------------------------------------------------------------
# Leakage recovery on the routed database
# ----------------------------------------------------------------------

# The recovery is an ECO of its own: it reads the final database of the
# base layout, swaps threshold flavours in place and writes the variant
# leak, whose final report and GDS the stock flow then makes as usual.
LEAK_RESULTS  := $(FLOW_WORK)/results/asap7/$(DESIGN)/leak
LEAK_DIR      := build/$(LEVEL)_leak
LEAK_CONFIG   := signoff/$(LEVEL)_leak.toml
LEAK_SCRIPTS  := flow/leakage_recovery.tcl flow/shift_timing.tcl flow/config.mk $(FUNC_SDC) $(SHIFT_SDC)

$(STAMPS)/leak.sha: FORCE
	$(call write_stamp,$(LEAK_SCRIPTS))

$(LEAK_RESULTS)/6_1_fill.odb: $(FINAL_DIR)/$(DESIGN).def $(STAMPS)/leak.sha
	rm -rf $(LEAK_RESULTS)
	mkdir -p $(LEAK_RESULTS)
	$(LAYOUT_LEAK) run RUN_SCRIPT=$(abspath flow/leakage_recovery.tcl) RUN_LOG_NAME_STEM=6_0_leakage \
	  ECO_START=$(abspath $(FINAL_RESULTS))/6_final.odb ECO_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef \
	  ECO_SDC=$(abspath $(FUNC_SDC)) ECO_OUT=$(abspath $@).new
	$(LAYOUT_LEAK) run RUN_SCRIPT=$(abspath flow/shift_timing.tcl) RUN_LOG_NAME_STEM=6_0_shift \
	  ECO_START=$(abspath $@).new ECO_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef \
	  ECO_SDC=$(abspath $(SHIFT_SDC))
	mv $@.new $@
	cp $(FINAL_RESULTS)/6_final.sdc $(LEAK_RESULTS)/6_1_fill.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(LEAK_RESULTS)/6_final.sdc

$(LEAK_RESULTS)/6_final.def $(LEAK_RESULTS)/6_final.gds &: $(LEAK_RESULTS)/6_1_fill.odb
	$(LAYOUT_LEAK) do-6_report
	$(LAYOUT_LEAK) do-gds

$(LEAK_DIR)/$(DESIGN).def $(LEAK_DIR)/$(DESIGN).gds &: $(LEAK_RESULTS)/6_final.def $(LEAK_RESULTS)/6_final.gds
	mkdir -p $(LEAK_DIR)
	cp $(LEAK_RESULTS)/6_final.def $(LEAK_DIR)/$(DESIGN).def
	cp $(LEAK_RESULTS)/6_final.gds $(LEAK_DIR)/$(DESIGN).gds

leak: $(LEAK_DIR)/$(DESIGN).def $(LEAK_DIR)/$(DESIGN).gds

# The recovery can keep only the read margin that the layout left on the
# paths into the answer register (leakage_recovery.tcl), so the routed
# layout is held to give it at the start of recovery, in every grade.
LEAK_LOG := $(FLOW_WORK)/logs/asap7/$(DESIGN)/leak/6_0_leakage.log
READ_MARGIN_PS := 105

check-read-start:
	$(HELD_FIGURES) --recovery $(LEAK_LOG) --min-read-start-ps $(READ_MARGIN_PS)

# The start of recovery with the read path of release 1.5 at 1.25 GHz
# (tests/cases)
check-read-start-bad:
	@mkdir -p $(BUILD)/checks/read-start-bad
	test -f $(LEAK_LOG) || { echo "missing $(LEAK_LOG)"; exit 1; }
	sed -f tests/cases/late_read_start.sed $(LEAK_LOG) > $(BUILD)/checks/read-start-bad/6_0_leakage.log
	$(call expect_failure_on,$(HELD_FIGURES) \
	  --recovery $(BUILD)/checks/read-start-bad/6_0_leakage.log --min-read-start-ps $(READ_MARGIN_PS),FAIL recovery read path start,$(BUILD)/checks/read-start-bad/check.log)

# ----------------------------------------------------------------------
# ECO-1 on the recovered database
# ----------------------------------------------------------------------

# Revision 2 on a released database is a metal-only change of the
# recovered database that builds it from spare cells (flow/eco1.tcl),
# checked against the patched copy of the sources.
ECO1_DIR          := build/$(LEVEL)_eco1
ECO1_SRC          := $(ECO1_DIR)/src
ECO1_RTL_FILES    := $(addprefix $(ECO1_SRC)/,$(RELEASE_RTL_FILES))
ECO1_SYNTH_DIR    := $(ECO1_DIR)/synth
ECO1_SYNTH        := $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_RESULTS      := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco1
ECO1_MAP          := $(ECO1_DIR)/spare_map.txt
ECO1_CONFIG       := signoff/$(LEVEL)_eco1.toml
ECO1_SCRIPTS      := flow/eco1.tcl flow/config.mk

$(STAMPS)/eco1_src.sha: FORCE
	$(call write_stamp,$(REV2_SOURCES))

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sha
	$(call patch_sources,$(ECO1_SRC))

eco1-src: $(ECO1_SRC)/design.json

# The patched RTL and bench of ECO-1, on the copy that make patches
signoff-function-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(LEVEL)_eco1.function -j $(THREADS)

# The patched RTL synthesized as the released RTL is, for the sign-off
# command's equivalence check
$(ECO1_SYNTH): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH): RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH): $(ECO1_SRC)/design.json tools/synth.tcl tools/flow.mk $(FUNC_SDC)
	$(run_synthesis)

$(STAMPS)/eco1.sha: FORCE
	$(call write_stamp,$(ECO1_SCRIPTS))

$(ECO1_RESULTS)/6_1_fill.odb: $(LEAK_DIR)/$(DESIGN).def $(STAMPS)/eco1.sha
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_DIR)
	$(call layout_variant,eco1) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_START=$(abspath $(LEAK_RESULTS))/6_final.odb ECO_MAP=$(abspath $(ECO1_MAP)) ECO_OUT=$(abspath $@).new
	mv $@.new $@
	cp $(LEAK_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(LEAK_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds &: $(ECO1_RESULTS)/6_1_fill.odb
	$(call layout_variant,eco1) do-6_report
	$(call layout_variant,eco1) do-gds

$(ECO1_DIR)/$(DESIGN).def $(ECO1_DIR)/$(DESIGN).gds &: $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_DIR)/$(DESIGN).def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DIR)/$(DESIGN).gds

eco1: $(ECO1_DIR)/$(DESIGN).def $(ECO1_DIR)/$(DESIGN).gds $(ECO1_SYNTH)

# The routed netlist of the change against the patched RTL, with the map
# of the used spare flops that the change wrote
ECO1_NETLIST      := $(ECO1_RESULTS)/6_final.v
ECO1_EQUIV_DIR    := $(ECO1_DIR)/equivalence
ECO1_EQUIV_INPUTS := $(ECO1_NETLIST) $(ECO1_MAP) $(ECO1_SYNTH) $(ECO1_RTL_FILES) $(EQUIVALENCE_SCRIPTS) tools/flow.mk

$(STAMPS)/equivalence_eco1.sha: FORCE
	@for file in $(ECO1_NETLIST) $(ECO1_MAP) $(ECO1_SYNTH); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call write_stamp,$(ECO1_EQUIV_INPUTS),$(ECO1_RTL_FILES))

$(ECO1_EQUIV_DIR)/pass: $(STAMPS)/equivalence_eco1.sha
	$(call run_equivalence_map,$(ECO1_NETLIST),$(ECO1_SYNTH_DIR)/stages,$(ECO1_MAP),$(ECO1_EQUIV_DIR),$(ECO1_RTL_FILES))

equivalence-eco1: $(ECO1_EQUIV_DIR)/pass

# The routed and the recovered netlists against the RTL, with every spare
# in place, as a second proof beside the sign-off command's equiv check.
.PHONY: equivalence-routed

equivalence-routed:
	@for file in $(FINAL_RESULTS)/6_final.v $(LEAK_RESULTS)/6_final.v; do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call run_equivalence_netlist,$(FINAL_RESULTS)/6_final.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence_routed,$(RTL_FILES))
	$(call run_equivalence_netlist,$(LEAK_RESULTS)/6_final.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence_recovered,$(RTL_FILES))

# Own figures of the change: spares used, nets routed again, the worst
# slack of the new paths at SS and FF from the extraction, each corner
# in a session of its own, and the drop of the level's sign-off run
# against the block's share. They are worked out on every call.
ECO1_TIMING := $(foreach corner,SS FF,$(ECO1_DIR)/timing_$(corner).txt)

$(ECO1_DIR)/timing_%.txt: FORCE
	test -f $(ECO1_DIR)/$(DESIGN).def || { echo "missing $(ECO1_DIR)/$(DESIGN).def"; exit 1; }
	ECO_CORNER=$* ECO_DEF=$(abspath $(ECO1_DIR)/$(DESIGN).def) ECO_SPEF=$(abspath $(ECO1_RESULTS))/6_final.spef \
	ECO_SDC=$(abspath $(FUNC_SDC)) ECO_USED=$(abspath $(ECO1_MAP)).used ECO_OUT=$(abspath $@) \
	  openroad -no_init -threads $(THREADS) -exit scripts/eco_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

eco1-report: $(ECO1_TIMING)
	python3 scripts/eco_report.py --def $(ECO1_DIR)/$(DESIGN).def --used $(ECO1_MAP).used \
	  --nets $(ECO1_MAP).nets --timing $(ECO1_TIMING) --report $(SIGNOFF_OUT)/$(LEVEL)_eco1/report.json --grade $(GRADE)

# The report must fail on a used cell that is not a spare
eco1-report-bad: $(ECO1_TIMING)
	mkdir -p $(ECO1_DIR)/report-bad
	sed -f tests/cases/used_non_spare.sed $(ECO1_MAP).used > $(ECO1_DIR)/report-bad/used.txt
	! cmp -s $(ECO1_MAP).used $(ECO1_DIR)/report-bad/used.txt
	$(call expect_failure,python3 scripts/eco_report.py --def $(ECO1_DIR)/$(DESIGN).def \
	  --used $(ECO1_DIR)/report-bad/used.txt --nets $(ECO1_MAP).nets --timing $(ECO1_TIMING) \
	  --report $(SIGNOFF_OUT)/$(LEVEL)_eco1/report.json --grade $(GRADE))

# The compact derivative carries revision 2 from synthesis and has no
# ECO level.
GRADE_LEVELS := $(SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds \
                $(LEAK_DIR)/$(DESIGN).def $(LEAK_DIR)/$(DESIGN).gds
ifneq ($(GRADE),compact)
GRADE_LEVELS += $(ECO1_DIR)/$(DESIGN).def $(ECO1_DIR)/$(DESIGN).gds $(ECO1_SYNTH)
endif

levels: $(GRADE_LEVELS)

# ----------------------------------------------------------------------
# Sign-off of both grades
# ----------------------------------------------------------------------

# The three grades are built side by side, each with a third of the
# threads. The sign-off command then runs on the eight levels, at most
# SIGNOFF_JOBS at a time, and the views, the Vt mix report and the own
# checks of the databases of the three grades follow, side by side with a
# third of the threads each. A sign-off run takes 4 to 7 GB, so eight at
# once do not fit in 47 GB. Every step runs, also after a failure, so that
# one report lists every miss. The flow ends with status 0 when every
# level gives SIGNOFF PASS and every own check passes; a held figure that
# misses its bound passes only as a listed miss within its listed figure
# (runs/listed_misses.csv), and the last lines list each such miss.
SIGNOFF_JOBS    ?= 4
SIGNOFF_LOGS    := $(SIGNOFF_OUT)/logs
GRADES          := base fast compact
HALF_THREADS    ?= $(shell echo $$(( $(THREADS) / 3 > 1 ? $(THREADS) / 3 : 1 )))
LEVEL_THREADS   ?= $(shell echo $$(( $(THREADS) / $(SIGNOFF_JOBS) > 1 ? $(THREADS) / $(SIGNOFF_JOBS) : 1 )))
LEVELS          := $(DESIGN) $(DESIGN)_leak $(DESIGN)_eco1 $(DESIGN)_fast $(DESIGN)_fast_leak $(DESIGN)_fast_eco1 \
                   $(DESIGN)_compact $(DESIGN)_compact_leak

# A release build records every level (SIGNOFF_FLAGS=--record) and runs
# the handed-over levels with the release bars (RELEASE_LEVELS).
SIGNOFF_FLAGS  ?=
RELEASE_LEVELS ?=

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade THREADS=$(HALF_THREADS) levels \
	    > $(SIGNOFF_LOGS)/build_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "==== build, grade $$grade"; tail -n 5 $(SIGNOFF_LOGS)/build_$$grade.log; done; \
	[ $$status -eq 0 ] || { echo "a grade did not build, see $(SIGNOFF_LOGS)"; exit 1; }; \
	printf '%s\n' $(LEVELS) | xargs -P $(SIGNOFF_JOBS) -I LEVEL sh -c ' \
	  flags="$(SIGNOFF_FLAGS)"; \
	  case " $(RELEASE_LEVELS) " in *" LEVEL "*) flags="$$flags --release" ;; esac; \
	  signoff run signoff/LEVEL.toml -j $(LEVEL_THREADS) $$flags > $(SIGNOFF_LOGS)/LEVEL.log 2>&1' || status=1; \
	for level in $(LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade THREADS=$(HALF_THREADS) signoff-checks \
	    > $(SIGNOFF_LOGS)/checks_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "==== own checks, grade $$grade"; cat $(SIGNOFF_LOGS)/checks_$$grade.log; done; \
	echo "==== listed misses"; \
	for grade in $(GRADES); do \
	  awk -v grade=$$grade '/^==== /{bad = ($$0 ~ /-bad$$/)} /^MISS / && !bad {print grade ": " $$0}' \
	    $(SIGNOFF_LOGS)/checks_$$grade.log; \
	done > $(SIGNOFF_LOGS)/listed_misses.txt; \
	cat $(SIGNOFF_LOGS)/listed_misses.txt; \
	misses=$$(wc -l < $(SIGNOFF_LOGS)/listed_misses.txt); \
	if [ $$status -eq 0 ]; then \
	  echo "make signoff: SIGNOFF PASS on all $(words $(LEVELS)) levels, every own check passed, $$misses listed miss(es)"; \
	else echo "make signoff: FAILED, see the failures above and $(SIGNOFF_LOGS)"; fi; \
	exit $$status

# The six product levels against the build folder of an earlier release,
# REFERENCE_BUILD: every DEF byte for byte, every GDS by its digest
# without the dates of the write (scripts/gds_digest.py).
PRODUCT_DATABASES := $(DESIGN)/final $(DESIGN)_leak $(DESIGN)_eco1 \
                     $(DESIGN)_fast/final $(DESIGN)_fast_leak $(DESIGN)_fast_eco1

.PHONY: compare-levels

compare-levels:
	@test -n "$(REFERENCE_BUILD)" || { echo "REFERENCE_BUILD names no folder"; exit 2; }
	@status=0; \
	for database in $(PRODUCT_DATABASES); do \
	  here=build/$$database/$(DESIGN); there=$(REFERENCE_BUILD)/$$database/$(DESIGN); \
	  if cmp -s $$here.def $$there.def; then echo "same DEF $$database"; \
	  else echo "DIFFERENT DEF $$database"; status=1; fi; \
	  mine=$$(python3 scripts/gds_digest.py $$here.gds) || { echo "$$mine"; exit 2; }; \
	  theirs=$$(python3 scripts/gds_digest.py $$there.gds) || { echo "$$theirs"; exit 2; }; \
	  if [ "$${mine%% *}" = "$${theirs%% *}" ]; then echo "same GDS $$database"; \
	  else echo "DIFFERENT GDS $$database"; status=1; fi; \
	done; \
	exit $$status

# The sign-off command on the two levels of one grade, side by side
signoff-grade: levels
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run $(CONFIG) -j $(HALF_THREADS) > $(SIGNOFF_LOGS)/$(LEVEL).log 2>&1 & base=$$!; \
	signoff run $(LEAK_CONFIG) -j $(HALF_THREADS) > $(SIGNOFF_LOGS)/$(LEVEL)_leak.log 2>&1 & leak=$$!; \
	wait $$base || status=1; \
	wait $$leak || status=1; \
	cat $(SIGNOFF_LOGS)/$(LEVEL).log $(SIGNOFF_LOGS)/$(LEVEL)_leak.log; \
	exit $$status

# Views, report and own checks of one grade's three databases. The views
# are those of the ECO database, which is the one handed over. The
# compact derivative hands over its recovered database.
ifeq ($(GRADE),compact)
signoff-checks:
	@status=0; \
	for step in views check-abstract check-models vt-report check-floorplan check-placement check-placement-bad \
	            check-placement-miss-bad check-read-start check-read-start-bad check-own; do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	echo "==== check-own, recovered database"; \
	$(MAKE) --no-print-directory check-own $(LEAK_CHECKS) || status=1; \
	echo "==== check-vt-recovered"; \
	$(MAKE) --no-print-directory check-vt-recovered CHECK_RECOVERED_DEF=$(LEAK_DIR)/$(DESIGN).def || status=1; \
	echo "==== equivalence-routed"; \
	$(MAKE) --no-print-directory equivalence-routed || status=1; \
	for level in $(LEVEL) $(LEVEL)_leak; do \
	  echo "==== check-drop-share, $$level"; \
	  $(MAKE) --no-print-directory check-drop-share DROP_REPORT=$(SIGNOFF_OUT)/$$level/report.json || status=1; \
	done; \
	exit $$status
else
signoff-checks:
	@status=0; \
	for step in views check-abstract check-models vt-report check-floorplan check-read-start check-read-start-bad \
	            check-own; do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	echo "==== check-own, recovered database"; \
	$(MAKE) --no-print-directory check-own $(LEAK_CHECKS) || status=1; \
	echo "==== check-vt-recovered"; \
	$(MAKE) --no-print-directory check-vt-recovered CHECK_RECOVERED_DEF=$(LEAK_DIR)/$(DESIGN).def || status=1; \
	echo "==== check-own, ECO database"; \
	$(MAKE) --no-print-directory check-own $(ECO1_CHECKS) || status=1; \
	echo "==== check-vt-recovered, ECO database"; \
	$(MAKE) --no-print-directory check-vt-recovered CHECK_RECOVERED_DEF=$(ECO1_DIR)/$(DESIGN).def || status=1; \
	for step in equivalence-routed equivalence-eco1 eco1-report; do \
	  echo "==== $$step"; $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	for level in $(LEVEL) $(LEVEL)_leak $(LEVEL)_eco1; do \
	  echo "==== check-drop-share, $$level"; \
	  $(MAKE) --no-print-directory check-drop-share DROP_REPORT=$(SIGNOFF_OUT)/$$level/report.json || status=1; \
	done; \
	exit $$status
endif

LEAK_CHECKS := CHECK_DEF=$(LEAK_DIR)/$(DESIGN).def CHECK_SPEF=$(LEAK_RESULTS)/6_final.spef
ECO1_CHECKS := CHECK_DEF=$(ECO1_DIR)/$(DESIGN).def CHECK_SPEF=$(ECO1_RESULTS)/6_final.spef \
               RTL_FILES="$(ECO1_RTL_FILES)"

# A target whose name ends in -fast or -compact is that target of the
# fast grade or of the compact derivative.
%-fast: FORCE
	@$(MAKE) --no-print-directory GRADE=fast $*

%-compact: FORCE
	@$(MAKE) --no-print-directory GRADE=compact $*

# ----------------------------------------------------------------------
# Drop share
# ----------------------------------------------------------------------

# The static drop of each rail in a sign-off report against the block's
# share of the 2% split (doc/spec.rst, section 9.5.10). The report is
# read as the sign-off command wrote it, and never rebuilt here.
DROP_REPORT ?= $(SIGNOFF_OUT)/$(LEVEL)_leak/report.json

.PHONY: check-drop-share check-drop-share-bad

check-drop-share:
	python3 scripts/drop_share.py $(DROP_REPORT) --grade $(GRADE)

check-drop-share-bad:
	@mkdir -p $(BUILD)/checks/drop-share-bad
	test -f $(DROP_REPORT) || { echo "missing $(DROP_REPORT)"; exit 1; }
	sed -f tests/cases/raised_vdd_drop.sed $(DROP_REPORT) > $(BUILD)/checks/drop-share-bad/report.json
	! cmp -s $(DROP_REPORT) $(BUILD)/checks/drop-share-bad/report.json
	$(call expect_failure,python3 scripts/drop_share.py $(BUILD)/checks/drop-share-bad/report.json --grade $(GRADE))

# ----------------------------------------------------------------------
# Vt mix report
# ----------------------------------------------------------------------

# The report never rebuilds a database. A missing DEF or SPEF fails it,
# and the leakage of a database is run again only when its files or the
# script change.
VT_WORK        := $(BUILD)/vtreport
VT_REPORT      := doc/vt_mix_report$(GRADE_TAG).rst
VT_BEFORE_RUN  ?= $(notdir $(FINAL_RESULTS))
VT_BEFORE_DEF  ?= $(FINAL_RESULTS)/6_final.def
VT_BEFORE_SPEF ?= $(FINAL_RESULTS)/6_final.spef
VT_AFTER_RUN   ?= leak
VT_AFTER_DEF   ?= $(LEAK_RESULTS)/6_final.def
VT_AFTER_SPEF  ?= $(LEAK_RESULTS)/6_final.spef
VT_ECO_RUN     ?= $(notdir $(ECO1_RESULTS))
VT_ECO_DEF     ?= $(ECO1_DIR)/$(DESIGN).def
VT_ECO_SPEF    ?= $(ECO1_RESULTS)/6_final.spef

.PHONY: vt-report

define vt_stamp
	@for file in $(1) $(2); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call write_stamp,$(1) $(2) scripts/vt_power.tcl)
endef

define vt_power
	DEF_FILE=$(1) SPEF_FILE=$(2) POWER_FILE=$@ \
	  openroad -no_init -threads $(THREADS) -exit scripts/vt_power.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
endef

$(VT_WORK)/before.sha: FORCE
	$(call vt_stamp,$(VT_BEFORE_DEF),$(VT_BEFORE_SPEF))

$(VT_WORK)/after.sha: FORCE
	$(call vt_stamp,$(VT_AFTER_DEF),$(VT_AFTER_SPEF))

$(VT_WORK)/before.power: $(VT_WORK)/before.sha
	$(call vt_power,$(VT_BEFORE_DEF),$(VT_BEFORE_SPEF))

$(VT_WORK)/after.power: $(VT_WORK)/after.sha
	$(call vt_power,$(VT_AFTER_DEF),$(VT_AFTER_SPEF))

$(VT_WORK)/eco.sha: FORCE
	$(call vt_stamp,$(VT_ECO_DEF),$(VT_ECO_SPEF))

$(VT_WORK)/eco.power: $(VT_WORK)/eco.sha
	$(call vt_power,$(VT_ECO_DEF),$(VT_ECO_SPEF))

# The compact derivative has no ECO database, so its report gives the
# routed and the recovered databases alone.
ifeq ($(GRADE),compact)
VT_ECO_POWER :=
VT_ECO_ARGS  :=
else
VT_ECO_POWER := $(VT_WORK)/eco.power
VT_ECO_ARGS  := --eco-run $(VT_ECO_RUN) --eco-def $(VT_ECO_DEF) --eco-spef $(VT_ECO_SPEF) \
                --eco-power $(VT_WORK)/eco.power
endif

vt-report: $(VT_WORK)/before.power $(VT_WORK)/after.power $(VT_ECO_POWER)
	python3 scripts/vt_report.py --command "make vt-report $(if $(filter compact,$(GRADE)),GRADE=compact )$(filter VT_%,$(MAKEOVERRIDES))" \
	  --before-run $(VT_BEFORE_RUN) --before-def $(VT_BEFORE_DEF) --before-spef $(VT_BEFORE_SPEF) \
	  --before-power $(VT_WORK)/before.power \
	  --after-run $(VT_AFTER_RUN) --after-def $(VT_AFTER_DEF) --after-spef $(VT_AFTER_SPEF) \
	  --after-power $(VT_WORK)/after.power \
	  $(VT_ECO_ARGS) --out $(VT_REPORT)

# ----------------------------------------------------------------------
# Timer correlation of the recovered database
# ----------------------------------------------------------------------

# Setup at SS of the recovery session's timer against sign-off's, on the
# grade's recovered database and the current sign-off run of its level.
# Four set-ups run twice: once for every endpoint, then for the paths of
# the endpoints that the first pass picks.
CORRELATION_DIR     := $(BUILD)/correlation
CORRELATION_RUN     := $(SIGNOFF_OUT)/$(LEVEL)_leak
CORRELATION_FACTS   := $(CORRELATION_RUN)/timing/func/SS/sta.tsv
CORRELATION_STEPS   := --session $(CORRELATION_DIR)/session --parasitics $(CORRELATION_DIR)/parasitics \
                       --setup $(CORRELATION_DIR)/setup

# $(1) step, $(2) endpoint list
correlation_env = CORRELATION_SDC=$(abspath $(FUNC_SDC)) CORRELATION_OUT=$(abspath $(CORRELATION_DIR))/$(1) \
	CORRELATION_ENDPOINTS=$(2) CORRELATION_LIBS="$$(python3 scripts/timer_correlation.py libraries \
	--script $(CORRELATION_RUN)/timing/func/SS/sta.tcl)"

# $(1) endpoint list
define correlation_pass
	$(LAYOUT_LEAK) run RUN_SCRIPT=$(abspath scripts/timer_correlation.tcl) RUN_LOG_NAME_STEM=6_9_correlation_session \
	  CORRELATION_TIMER=session CORRELATION_DB=$(abspath $(LEAK_RESULTS))/6_1_fill.odb \
	  CORRELATION_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef $(call correlation_env,session,$(1)) > /dev/null
	$(LAYOUT_LEAK) run RUN_SCRIPT=$(abspath scripts/timer_correlation.tcl) RUN_LOG_NAME_STEM=6_9_correlation_parasitics \
	  CORRELATION_TIMER=session CORRELATION_DB=$(abspath $(LEAK_RESULTS))/6_1_fill.odb \
	  CORRELATION_SPEF=$(abspath $(CORRELATION_RUN))/parasitics/SS.spef $(call correlation_env,parasitics,$(1)) > /dev/null
	$(LAYOUT_LEAK) run RUN_SCRIPT=$(abspath scripts/timer_correlation.tcl) RUN_LOG_NAME_STEM=6_9_correlation_setup \
	  CORRELATION_TIMER=signoff CORRELATION_DB=$(abspath $(LEAK_RESULTS))/6_1_fill.odb \
	  CORRELATION_SPEF=$(abspath $(CORRELATION_RUN))/parasitics/SS.spef $(call correlation_env,setup,$(1)) > /dev/null
	mkdir -p $(CORRELATION_DIR)/signoff
	CORRELATION_TIMER=signoff CORRELATION_DB=$(abspath $(CORRELATION_RUN))/layout/final.odb \
	CORRELATION_SPEF=$(abspath $(CORRELATION_RUN))/parasitics/SS.spef $(call correlation_env,signoff,$(1)) \
	  openroad -no_init -threads $(THREADS) -exit scripts/timer_correlation.tcl > $(CORRELATION_DIR)/signoff/run.log 2>&1 \
	  || { tail -5 $(CORRELATION_DIR)/signoff/run.log; exit 1; }
endef

timer-correlation:
	test -f $(LEAK_RESULTS)/6_1_fill.odb || { echo "missing $(LEAK_RESULTS)/6_1_fill.odb: make leak first"; exit 1; }
	test -f $(CORRELATION_FACTS) || { echo "missing $(CORRELATION_FACTS): sign-off of $(LEVEL)_leak first"; exit 1; }
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	$(call correlation_pass,)
	python3 scripts/timer_correlation.py lists --facts $(CORRELATION_FACTS) $(CORRELATION_STEPS) \
	  --out $(CORRELATION_DIR)/endpoints.txt
	$(call correlation_pass,$(abspath $(CORRELATION_DIR))/endpoints.txt)
	python3 scripts/timer_correlation.py compare --level $(LEVEL)_leak --facts $(CORRELATION_FACTS) \
	  $(CORRELATION_STEPS) --probe $(CORRELATION_DIR)/signoff --out $(CORRELATION_DIR)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views come from the ECO database unless VIEW_RESULTS names another
# results folder, such as $(LEAK_RESULTS) for the recovered layout, which
# is the compact derivative's own. Each
# database gets a folder of its own, named after its flow variant.
ifeq ($(GRADE),compact)
VIEW_RESULTS ?= $(LEAK_RESULTS)
else
VIEW_RESULTS ?= $(ECO1_RESULTS)
endif
VIEW_VARIANT := $(notdir $(patsubst %/,%,$(VIEW_RESULTS)))
VIEWS        := $(BUILD)/views/$(VIEW_VARIANT)
VIEW_WORK    := $(VIEWS)/work
VIEW_DEF     := $(VIEW_RESULTS)/6_final.def

# Router session on the chosen database, with its log beside the views
view_session = $(call layout_variant,$(VIEW_VARIANT)) run \
	  RUN_SCRIPT=$(abspath flow/views.tcl) LOG_DIR=$(abspath $(VIEW_WORK)) RUN_LOG_NAME_STEM=$(1) \
	  VIEW_DATABASE=$(abspath $(VIEW_RESULTS))/6_final.odb VIEW_FILE=$(abspath $@) \
	  MODEL_TIMER_TCL=$(abspath $(MODEL_TIMER_TCL))

# Layout, netlists and parasitics
$(VIEWS)/$(DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_DEF) flow/views.tcl
	mkdir -p $(VIEW_WORK)
	$(call view_session,lef) VIEW_KIND=lef
	test -s $@

$(VIEWS)/$(DESIGN).v: $(VIEW_DEF)
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

$(VIEWS)/$(DESIGN)_pg.v: $(VIEW_DEF) flow/views.tcl
	mkdir -p $(VIEW_WORK)
	$(call view_session,netlist) VIEW_KIND=netlist
	test -s $@

# The kit has one set of extraction rules, so the SS and FF files hold
# the same extraction.
$(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef &: $(VIEW_DEF)
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN)_ss.spef
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN)_ff.spef

# The modes as signed off, and the functional constraints as the flow
# wrote them at the end, with the clock arrivals resolved. The functional
# view sets the grade's clk_core period ahead of the constraints.
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_func_6_final.sdc &: \
		$(FUNC_SDC) $(SHIFT_SDC) $(VIEW_DEF)
	mkdir -p $(VIEWS)
	{ echo "# $(LEVEL): $(FUNC_SDC) with the clk_core period of its grade, written by make sdc"; \
	  echo "set ::env(CORE_PERIOD_PS) $(CORE_PERIOD_PS)"; \
	  cat $(FUNC_SDC); } > $(VIEWS)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(VIEWS)/$(DESIGN)_shift.sdc
	cp $(VIEW_RESULTS)/6_final.sdc $(VIEWS)/$(DESIGN)_func_6_final.sdc

# The models are written from the flow's final constraints without their
# driving cells, each corner in a session of its own.
MODEL_SDC         := $(VIEW_WORK)/$(DESIGN)_model.sdc
MODEL_TIMER_TCL   := tools/model_timer.tcl
MODEL_CORNERS     := ss ff
FLOW_CORNER_ss    := slow
FLOW_CORNER_ff    := fast
LIBRARY_CORNER_ss := SS
LIBRARY_CORNER_ff := FF

$(MODEL_SDC): $(VIEW_DEF)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(VIEW_RESULTS)/6_final.sdc > $@

$(VIEWS)/$(DESIGN)_%.lib: $(MODEL_SDC) flow/views.tcl $(MODEL_TIMER_TCL)
	$(call view_session,lib_$*) VIEW_KIND=lib CORNERS=$(FLOW_CORNER_$*) \
	  VIEW_SDC=$(abspath $(MODEL_SDC)) VIEW_SPEF=$(abspath $(VIEW_RESULTS))/6_final.spef \
	  VIEW_LIBRARY=$(DESIGN)_$*
	test -s $@

gds:     $(VIEWS)/$(DESIGN).gds
lef:     $(VIEWS)/$(DESIGN).lef
lib-ss:  $(VIEWS)/$(DESIGN)_ss.lib
lib-ff:  $(VIEWS)/$(DESIGN)_ff.lib
netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
spef:    $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
sdc:     $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_func_6_final.sdc

views: gds lef lib-ss lib-ff netlist spef sdc

# Checks of the abstract and the models, each also on a bad input
.PHONY: check-abstract check-abstract-bad check-models check-models-bad

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

abstract_check = python3 scripts/check_abstract.py --lef $(1) --def $(VIEW_DEF) \
	  --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --macro-lef $(PLATFORM_LEF)/fakeram7_256x256.lef

check-abstract: $(VIEWS)/$(DESIGN).lef
	$(call abstract_check,$<)

check-abstract-bad: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(VIEW_WORK)
	sed -f tests/cases/closed_m7_bands.sed $< > $(VIEW_WORK)/closed_m7_bands.lef
	! cmp -s $< $(VIEW_WORK)/closed_m7_bands.lef
	$(call expect_failure,$(call abstract_check,$(VIEW_WORK)/closed_m7_bands.lef))

# Port timing of the block at each corner, flat from the DEF and SPEF,
# and from each model as the level above will see it
$(VIEW_WORK)/flat_%.txt: $(MODEL_SDC) scripts/model_timing.tcl
	MODEL_CORNER=$(LIBRARY_CORNER_$*) MODEL_DEF=$(abspath $(VIEW_DEF)) \
	MODEL_SPEF=$(abspath $(VIEW_RESULTS))/6_final.spef MODEL_SDC=$(abspath $(MODEL_SDC)) MODEL_OUT=$(abspath $@) \
	  openroad -no_init -threads $(THREADS) -exit scripts/model_timing.tcl > $(VIEW_WORK)/flat_$*.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/flat_$*.log; exit 1; }

model_timing = MODEL_CORNER=$(2) MODEL_LIBERTY=$(abspath $(1)) MODEL_NETLIST=$(abspath $(VIEW_RESULTS))/6_final.v \
	  MODEL_TOP=$(DESIGN) MODEL_SDC=$(abspath $(MODEL_SDC)) MODEL_OUT=$(abspath $(3)) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/model_timing.tcl > $(3).log 2>&1 \
	  || { tail -5 $(3).log; exit 1; }

$(VIEW_WORK)/model_%.txt: $(VIEWS)/$(DESIGN)_%.lib $(MODEL_SDC) scripts/model_timing.tcl
	$(call model_timing,$<,$(LIBRARY_CORNER_$*),$@)

check-models: $(foreach corner,$(MODEL_CORNERS),$(VIEW_WORK)/flat_$(corner).txt $(VIEW_WORK)/model_$(corner).txt)
	python3 scripts/check_models.py \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(VIEW_WORK)/flat_$(corner).txt $(VIEW_WORK)/model_$(corner).txt)

# The check must fail on the shifted arc itself, whatever else it finds.
check-models-bad: $(VIEWS)/$(DESIGN)_ss.lib $(VIEW_WORK)/flat_ss.txt
	sed -f tests/cases/shifted_clock_to_output.sed $< > $(VIEW_WORK)/shifted_ss.lib
	! cmp -s $< $(VIEW_WORK)/shifted_ss.lib
	$(call model_timing,$(VIEW_WORK)/shifted_ss.lib,SS,$(VIEW_WORK)/model_shifted_ss.txt)
	@python3 scripts/check_models.py --corner ss $(VIEW_WORK)/flat_ss.txt $(VIEW_WORK)/model_shifted_ss.txt \
	  > $(VIEW_WORK)/check_shifted.log; status=$$?; grep '^FAIL' $(VIEW_WORK)/check_shifted.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL ss dr_valid output_late rise' $(VIEW_WORK)/check_shifted.log; then \
	  echo "failed on its bad input, as it must"; \
	else echo "expected the shifted dr_valid arc to fail, got exit status $$status"; exit 1; fi

# Picture of the routed layout in doc/, from the ECO database unless
# PICTURE_DEF names another. It is drawn on every call, because a
# picture of another database would otherwise count as up to date.
ifeq ($(GRADE),compact)
PICTURE_DEF ?= $(LEAK_DIR)/$(DESIGN).def
else
PICTURE_DEF ?= $(ECO1_DIR)/$(DESIGN).def
endif
PYTHON_EXE  ?= python3

picture: $(PICTURE_DEF)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) doc/layout$(GRADE_TAG).png \
	  $(if $(filter $(ECO1_DIR)/%,$(PICTURE_DEF)),--used $(ECO1_MAP).used)

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)

FORCE:
