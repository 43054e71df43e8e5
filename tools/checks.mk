# ----------------------------------------------------------------------
# checks.mk
# The project's own checks and their bad inputs
# ----------------------------------------------------------------------

# Included by the Makefile after tools/flow.mk, whose DESIGN, BUILD,
# THREADS, RTL_FILES and LAYOUT it uses. The checks read the layout that
# stands and never rebuild it: a stage that is missing makes its check
# fail. Names carry the CHECK_ prefix because every variable given on
# the command line also reaches the flow, where FLOORPLAN_DEF and the
# like have a meaning of their own.

CHECK_DIR        := $(BUILD)/checks
CHECK_RESULTS     = $(BUILD)/flow/results/asap7/$(DESIGN)/base
CHECK_DEF        ?= $(BUILD)/final/$(DESIGN).def
CHECK_SPEF       ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FLOORPLAN  ?= $(CHECK_RESULTS)/2_floorplan.odb.def
CHECK_SDC        ?= constraints/$(DESIGN)_func.sdc

OWN_CHECKS       := check-scan check-x check-vt check-clocks check-utilization

.PHONY: check-own check-own-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-vt-recovered

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

# The scripts write a bench and a file list and fill in {top} and {files}.
# The cell models carry timing checks that the shift and reset runs do
# not need, so they run without them.
SIMULATOR               ?= poppy
export SCAN_SIMULATOR    = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top {top} -f {files}
export XCHECK_SIMULATOR  = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top {top} -f {files}

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# A bad-input target passes only when its check fails as a check (exit
# status 1). A check that cannot run exits with 2, which fails here too.
define expect_failure
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "failed on its bad input, as it must"; \
	else echo "expected exit status 1 on the bad input, got $$status"; exit 1; fi
endef

# As expect_failure, and the output in $(3) must also name the rule that
# the case breaks, $(2), so that a check failing for another reason does
# not pass here.
define expect_failure_on
	@$(1) > $(3) 2>&1; status=$$?; cat $(3); \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(3); then echo "failed on its bad input, as it must"; \
	else echo "expected exit status 1 and '$(2)' on the bad input, got $$status"; exit 1; fi
endef

# Edits a copy of the routed DEF with a case of tests/cases into $(2)
define bad_def
	mkdir -p $(dir $(2))
	test -f $(CHECK_DEF) || { echo "missing $(CHECK_DEF)"; exit 1; }
	sed -f tests/cases/$(1).sed $(CHECK_DEF) > $(2)
	! cmp -s $(CHECK_DEF) $(2) || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }
endef

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

check-scan:
	python3 scripts/scan_flush.py --def $(CHECK_DEF) --work $(CHECK_DIR)/scan

check-scan-bad:
	$(call bad_def,open_clock_gate_test_enable,$(CHECK_DIR)/scan-bad/$(DESIGN).def)
	$(call expect_failure,python3 scripts/scan_flush.py --def $(CHECK_DIR)/scan-bad/$(DESIGN).def \
	  --work $(CHECK_DIR)/scan-bad)

# A spare flop whose scan input is tied, off every chain
.PHONY: check-scan-spare-bad

check-scan-spare-bad:
	$(call bad_def,spare_flop_off_chain,$(CHECK_DIR)/scan-spare-bad/$(DESIGN).def)
	$(call expect_failure_on,python3 scripts/scan_flush.py --def $(CHECK_DIR)/scan-spare-bad/$(DESIGN).def \
	  --work $(CHECK_DIR)/scan-spare-bad,spare flops on no chain,$(CHECK_DIR)/scan-spare-bad/flush.log)

# ----------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------

check-x:
	python3 scripts/xcheck.py --sources $(RTL_FILES) --work $(CHECK_DIR)/x-rtl
	python3 scripts/xcheck.py --def $(CHECK_DEF) --work $(CHECK_DIR)/x-netlist

check-x-bad:
	mkdir -p $(CHECK_DIR)/x-bad
	sed -f tests/cases/unreset_bvalid.sed rtl/cfg_axi.sv > $(CHECK_DIR)/x-bad/cfg_axi.sv
	! cmp -s rtl/cfg_axi.sv $(CHECK_DIR)/x-bad/cfg_axi.sv
	$(call expect_failure,python3 scripts/xcheck.py \
	  --sources $(patsubst rtl/cfg_axi.sv,$(CHECK_DIR)/x-bad/cfg_axi.sv,$(RTL_FILES)) --work $(CHECK_DIR)/x-bad)

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

check-vt:
	python3 scripts/vt_mix.py $(CHECK_DEF)

check-vt-bad:
	$(call bad_def,slvt_buffers,$(CHECK_DIR)/vt-bad/$(DESIGN).def)
	$(call expect_failure,python3 scripts/vt_mix.py $(CHECK_DIR)/vt-bad/$(DESIGN).def)
	$(call bad_def,rvt_hold_buffers,$(CHECK_DIR)/vt-bad/$(DESIGN)_recovered.def)
	$(call expect_failure,python3 scripts/vt_mix.py --after-recovery $(CHECK_DIR)/vt-bad/$(DESIGN)_recovered.def)

# The database after leakage recovery, named by the caller
check-vt-recovered:
	python3 scripts/vt_mix.py --after-recovery $(CHECK_RECOVERED_DEF)

# The recovered database with its spare cells in RVT. It is the grade's
# own unless the caller names another.
.PHONY: check-vt-spare-bad

check-vt-spare-bad: CHECK_RECOVERED_DEF ?= $(LEAK_DIR)/$(DESIGN).def
check-vt-spare-bad:
	mkdir -p $(CHECK_DIR)/vt-spare-bad
	test -f $(CHECK_RECOVERED_DEF) || { echo "missing $(CHECK_RECOVERED_DEF)"; exit 1; }
	sed -f tests/cases/rvt_spare_cells.sed $(CHECK_RECOVERED_DEF) > $(CHECK_DIR)/vt-spare-bad/$(DESIGN).def
	! cmp -s $(CHECK_RECOVERED_DEF) $(CHECK_DIR)/vt-spare-bad/$(DESIGN).def || \
	  { echo "tests/cases/rvt_spare_cells.sed changed nothing"; exit 1; }
	$(call expect_failure_on,python3 scripts/vt_mix.py --after-recovery \
	  $(CHECK_DIR)/vt-spare-bad/$(DESIGN).def,not LVT  FAIL,$(CHECK_DIR)/vt-spare-bad/vt_mix.log)

# ----------------------------------------------------------------------
# Clock trees and macro clock offset
# ----------------------------------------------------------------------

# The report lines are shown, and the whole session stays in the log.
define clock_report
DEF_FILE=$(abspath $(1)) SPEF_FILE=$(2) SDC_FILE=$(CHECK_SDC) \
	  openroad -no_init -threads $(THREADS) -exit scripts/clock_report.tcl > $(3) 2>&1; \
	  status=$$?; grep -a -E '^(corner|clk_|pass|FAIL|CLOCK)' $(3); (exit $$status)
endef

check-clocks:
	@mkdir -p $(CHECK_DIR)/clocks
	@$(call clock_report,$(CHECK_DEF),$(abspath $(wildcard $(CHECK_SPEF))),$(CHECK_DIR)/clocks/report.log)

# The edited DEF no longer matches the extracted parasitics, so this run
# estimates them from the placement.
check-clocks-bad:
	$(call bad_def,macro_on_clock_root,$(CHECK_DIR)/clocks-bad/$(DESIGN).def)
	$(call expect_failure,$(call clock_report,$(CHECK_DIR)/clocks-bad/$(DESIGN).def,,$(CHECK_DIR)/clocks-bad/report.log))

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# The floorplan DEF is written from the database that the flow left,
# which -o keeps the flow from building again.
check-utilization:
	test -f $(CHECK_FLOORPLAN) || \
	  $(LAYOUT) -o $(abspath $(basename $(CHECK_FLOORPLAN))) $(notdir $(CHECK_FLOORPLAN))
	python3 scripts/utilization.py --floorplan $(CHECK_FLOORPLAN) --final $(CHECK_DEF) --grade $(GRADE)

check-utilization-bad:
	$(call bad_def,shrunk_core,$(CHECK_DIR)/utilization-bad/$(DESIGN).def)
	$(call expect_failure,python3 scripts/utilization.py --final $(CHECK_DIR)/utilization-bad/$(DESIGN).def)

# ----------------------------------------------------------------------
# Spare islands in the placed design
# ----------------------------------------------------------------------

# The floorplan check as make check-floorplan runs it, on a copy of the
# placed DEF with one island left unfixed. The placed DEF is read as it
# stands and never rebuilt here.
.PHONY: check-floorplan-spare-bad

check-floorplan-spare-bad: CHECK_PLACED_DEF ?= $(PLACED_DEF)
check-floorplan-spare-bad:
	mkdir -p $(CHECK_DIR)/floorplan-spare-bad
	test -f $(CHECK_PLACED_DEF) || { echo "missing $(CHECK_PLACED_DEF)"; exit 1; }
	sed -f tests/cases/unfixed_spare_island.sed $(CHECK_PLACED_DEF) > $(CHECK_DIR)/floorplan-spare-bad/$(DESIGN).def
	! cmp -s $(CHECK_PLACED_DEF) $(CHECK_DIR)/floorplan-spare-bad/$(DESIGN).def || \
	  { echo "tests/cases/unfixed_spare_island.sed changed nothing"; exit 1; }
	$(call expect_failure_on,python3 scripts/check_floorplan.py --def $(CHECK_DIR)/floorplan-spare-bad/$(DESIGN).def \
	  --config flow/config.mk --netlist $(SYNTH_NETLIST),FAIL spares fixed,$(CHECK_DIR)/floorplan-spare-bad/check.log)

# The floorplan check of the compact derivative on a copy of its placed
# DEF without the rows beside the bin macros. It reads the compact build
# from any grade, and never rebuilds the placed DEF.
.PHONY: check-floorplan-compact-bad

COMPACT_BUILD     := build/$(DESIGN)_compact
COMPACT_CHECK_DIR := $(COMPACT_BUILD)/checks/floorplan-compact-bad

check-floorplan-compact-bad: CHECK_COMPACT_DEF ?= $(COMPACT_BUILD)/place/$(DESIGN).def
check-floorplan-compact-bad:
	mkdir -p $(COMPACT_CHECK_DIR)
	test -f $(CHECK_COMPACT_DEF) || { echo "missing $(CHECK_COMPACT_DEF)"; exit 1; }
	sed -f tests/cases/dropped_bin_rows.sed $(CHECK_COMPACT_DEF) > $(COMPACT_CHECK_DIR)/$(DESIGN).def
	! cmp -s $(CHECK_COMPACT_DEF) $(COMPACT_CHECK_DIR)/$(DESIGN).def || \
	  { echo "tests/cases/dropped_bin_rows.sed changed nothing"; exit 1; }
	$(call expect_failure_on,python3 scripts/check_floorplan.py --def $(COMPACT_CHECK_DIR)/$(DESIGN).def \
	  --config flow/config.mk --netlist $(COMPACT_BUILD)/synth/$(DESIGN).v --grade compact,FAIL strips,$(COMPACT_CHECK_DIR)/check.log)

# The same on a copy with inst_map crowded into the south strip, where the
# compact's guide keeps the placement sparse
.PHONY: check-floorplan-guide-bad

GUIDE_CHECK_DIR := $(COMPACT_BUILD)/checks/floorplan-guide-bad

check-floorplan-guide-bad: CHECK_COMPACT_DEF ?= $(COMPACT_BUILD)/place/$(DESIGN).def
check-floorplan-guide-bad:
	mkdir -p $(GUIDE_CHECK_DIR)
	test -f $(CHECK_COMPACT_DEF) || { echo "missing $(CHECK_COMPACT_DEF)"; exit 1; }
	sed -f tests/cases/crowded_south_strip.sed $(CHECK_COMPACT_DEF) > $(GUIDE_CHECK_DIR)/$(DESIGN).def
	! cmp -s $(CHECK_COMPACT_DEF) $(GUIDE_CHECK_DIR)/$(DESIGN).def || \
	  { echo "tests/cases/crowded_south_strip.sed changed nothing"; exit 1; }
	$(call expect_failure_on,python3 scripts/check_floorplan.py --def $(GUIDE_CHECK_DIR)/$(DESIGN).def \
	  --config flow/config.mk --netlist $(COMPACT_BUILD)/synth/$(DESIGN).v --grade compact,FAIL south strip guide,$(GUIDE_CHECK_DIR)/check.log)

# The same check on a copy of the compact placed DEF whose M5 pair at the
# east end of the first channel has lost its VDD strap
.PHONY: check-floorplan-grid-bad

GRID_CHECK_DIR    := $(COMPACT_BUILD)/checks/floorplan-grid-bad

check-floorplan-grid-bad: CHECK_COMPACT_DEF ?= $(COMPACT_BUILD)/place/$(DESIGN).def
check-floorplan-grid-bad:
	mkdir -p $(GRID_CHECK_DIR)
	test -f $(CHECK_COMPACT_DEF) || { echo "missing $(CHECK_COMPACT_DEF)"; exit 1; }
	sed -f tests/cases/dropped_channel_vdd_strap.sed $(CHECK_COMPACT_DEF) > $(GRID_CHECK_DIR)/$(DESIGN).def
	! cmp -s $(CHECK_COMPACT_DEF) $(GRID_CHECK_DIR)/$(DESIGN).def || \
	  { echo "tests/cases/dropped_channel_vdd_strap.sed changed nothing"; exit 1; }
	$(call expect_failure_on,python3 scripts/check_floorplan.py --def $(GRID_CHECK_DIR)/$(DESIGN).def \
	  --config flow/config.mk --netlist $(COMPACT_BUILD)/synth/$(DESIGN).v --grade compact,FAIL M5 pairs,$(GRID_CHECK_DIR)/check.log)

# ----------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------

# eqcheck.py exits with 1 only on eqcheck's verdict of a difference, so a
# time-out or a refused input does not pass here. Its run folder is
# emptied first, so the edited netlist lies beside it.
CHECK_NETLIST ?= $(BUILD)/place/$(DESIGN).v
CHECK_STAGES  ?= $(BUILD)/synth/stages

.PHONY: equivalence-bad

equivalence-bad:
	mkdir -p $(CHECK_DIR)/equivalence-bad
	test -f $(CHECK_NETLIST) || { echo "missing $(CHECK_NETLIST)"; exit 1; }
	sed -f tests/cases/inverted_frame_sum_gate.sed $(CHECK_NETLIST) > $(CHECK_DIR)/equivalence-bad/$(DESIGN).v
	! cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/equivalence-bad/$(DESIGN).v || \
	  { echo "tests/cases/inverted_frame_sum_gate.sed changed nothing"; exit 1; }
	$(call expect_failure,python3 tools/eqcheck.py --top $(DESIGN) \
	  --netlist $(CHECK_DIR)/equivalence-bad/$(DESIGN).v --stages $(CHECK_STAGES) \
	  --out $(CHECK_DIR)/equivalence-bad/run --threads $(THREADS) $(RTL_FILES))

# ----------------------------------------------------------------------
# Staging loads apart from weight commits
# ----------------------------------------------------------------------

# The hold exception on the weight macros' write data rests on the
# assertion staging_apart_from_commit, which every bench run checks. The
# run passes on the RTL as it stands. On the bad input a staging load
# meets a commit, and the same run must stop on that assertion.
STAGING_BAD_RUN     := +test=registers
STAGING_BAD_MESSAGE := staging word loaded at the edge of a weight commit

.PHONY: check-staging-bad

check-staging-bad: $(SIM_CELLS)
	mkdir -p $(CHECK_DIR)/staging-bad
	@$(call run_simulation,$(STAGING_BAD_RUN),$(CHECK_DIR)/staging-bad/good.log) && \
	! grep -q '$(STAGING_BAD_MESSAGE)' $(CHECK_DIR)/staging-bad/good.log || \
	  { echo "the run fails on the RTL as it stands, see $(CHECK_DIR)/staging-bad/good.log"; exit 1; }
	sed -f tests/cases/sticky_staging_write.sed rtl/cfg_regs.sv > $(CHECK_DIR)/staging-bad/cfg_regs.sv
	! cmp -s rtl/cfg_regs.sv $(CHECK_DIR)/staging-bad/cfg_regs.sv || \
	  { echo "tests/cases/sticky_staging_write.sed changed nothing"; exit 1; }
	@$(SIMULATOR) sim $(patsubst rtl/cfg_regs.sv,$(CHECK_DIR)/staging-bad/cfg_regs.sv,$(RTL_FILES)) \
	  $(BENCH_FILES) -v $(SIM_CELLS) --top $(BENCH_TOP) --threads $(THREADS) $(STAGING_BAD_RUN) \
	  +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(CHECK_DIR)/staging-bad/sim.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(STAGING_BAD_MESSAGE)' $(CHECK_DIR)/staging-bad/sim.log; then \
	  echo "failed on its bad input, as it must"; \
	else echo "expected the assertion to stop the run, exit status $$status"; exit 1; fi

# ----------------------------------------------------------------------
# Register port access after a one-cycle port reset
# ----------------------------------------------------------------------

# A directed case of its own, beside the bench: a write dropped in a
# register port reset of one clk_cfg cycle, and a new write from the first
# cycle after it. It passes when its last line is CASE PASS.
RESET_CASE := tests/cases/reset_pulse_access.sv

define reset_case
( $(SIMULATOR) sim $(1) $(filter macros/%,$(BENCH_FILES)) $(RESET_CASE) -v $(SIM_CELLS) \
	    --top reset_pulse_access --threads $(THREADS) < /dev/null > $(2) 2>&1; status=$$?; \
	  grep -a -E '^(ERROR|CASE)' $(2); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "CASE PASS" ]; then exit 0; \
	  elif grep -q '^CASE FAIL' $(2); then exit 1; else exit 2; fi )
endef

.PHONY: check-reset-pulse check-reset-pulse-bad

check-reset-pulse: $(SIM_CELLS)
	@mkdir -p $(CHECK_DIR)/reset-pulse
	@$(call reset_case,$(RTL_FILES),$(CHECK_DIR)/reset-pulse/sim.log)

check-reset-pulse-bad: $(SIM_CELLS)
	mkdir -p $(CHECK_DIR)/reset-pulse-bad
	sed -f tests/cases/ungated_axi_ready.sed rtl/cfg_axi.sv > $(CHECK_DIR)/reset-pulse-bad/cfg_axi.sv
	! cmp -s rtl/cfg_axi.sv $(CHECK_DIR)/reset-pulse-bad/cfg_axi.sv || \
	  { echo "tests/cases/ungated_axi_ready.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call reset_case,$(patsubst rtl/cfg_axi.sv,$(CHECK_DIR)/reset-pulse-bad/cfg_axi.sv,$(RTL_FILES)),$(CHECK_DIR)/reset-pulse-bad/sim.log))

# ----------------------------------------------------------------------
# Port cases: stream edges, register port and resets in mid-traffic
# ----------------------------------------------------------------------

# Directed cases beside the bench. Each includes the harness of
# tests/cases, which predicts tog_ready, the frame totals and the drains
# cycle by cycle with the reference model, and each runs at both clock
# periods. A case passes when its last line is CASE PASS. The core reset
# edge case also runs at the smaller lane counts, as the harness and the
# model take LANES from the command line.
PORT_CASES        := west_edge east_edge south_edge core_reset_traffic cfg_reset_traffic \
                     core_reset_edge cfg_reset_edge
PORT_CASE_PERIODS ?= 1.0 0.8
PORT_LANES_CASES  := core_reset_edge
PORT_CASE_LANES   ?= 96 112
PORT_CASE_DIR     := $(CHECK_DIR)/port-cases

# $(1) RTL files, $(2) case, $(3) period in ns, $(4) log, $(5) lanes or empty
define port_case
( $(SIMULATOR) sim $(1) $(filter-out tb/%,$(BENCH_FILES)) +incdir+tests/cases tests/cases/$(2).sv \
	    -v $(SIM_CELLS) --top $(2) --threads $(THREADS) +period_ns=$(3) $(if $(5),-G LANES=$(5)) \
	    < /dev/null > $(4) 2>&1; status=$$?; \
	  grep -a -E '^(ERROR|CASE|period)' $(4) | head -n 8; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(4))" = "CASE PASS" ]; then exit 0; \
	  elif grep -q '^CASE FAIL' $(4); then exit 1; else exit 2; fi )
endef

# Every case at every period, also after a failure
.PHONY: check-port-edges check-port-edges-bad

check-port-edges: $(SIM_CELLS)
	@mkdir -p $(PORT_CASE_DIR)
	@failed=""; \
	for period in $(PORT_CASE_PERIODS); do \
	  for name in $(PORT_CASES); do \
	    echo "==== $$name at $$period ns"; \
	    $(call port_case,$(RTL_FILES),$$name,$$period,$(PORT_CASE_DIR)/$$name-$$period.log) || \
	      failed="$$failed $$name-$$period"; \
	  done; \
	done; \
	for lanes in $(PORT_CASE_LANES); do \
	  for period in $(PORT_CASE_PERIODS); do \
	    for name in $(PORT_LANES_CASES); do \
	      echo "==== $$name at $$period ns, LANES $$lanes"; \
	      $(call port_case,$(RTL_FILES),$$name,$$period,$(PORT_CASE_DIR)/$$name-$$period-lanes$$lanes.log,$$lanes) || \
	        failed="$$failed $$name-$$period-lanes$$lanes"; \
	    done; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# One bad input for each case family: $(1) sed script of tests/cases,
# $(2) the RTL file it edits, $(3) the case that must fail on it
define port_case_bad
	mkdir -p $(PORT_CASE_DIR)-bad/$(1)
	sed -f tests/cases/$(1).sed rtl/$(2) > $(PORT_CASE_DIR)-bad/$(1)/$(2)
	! cmp -s rtl/$(2) $(PORT_CASE_DIR)-bad/$(1)/$(2) || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }
	$(call expect_failure,$(call port_case,$(patsubst rtl/$(2),$(PORT_CASE_DIR)-bad/$(1)/$(2),$(RTL_FILES)),$(3),$(CORE_PERIOD_NS),$(PORT_CASE_DIR)-bad/$(1)/sim.log))
endef

check-port-edges-bad: $(SIM_CELLS)
	$(call port_case_bad,ready_on_spent_credit,tog_ingress.sv,west_edge)
	$(call port_case_bad,lost_total_on_pop,frame_total.sv,east_edge)
	$(call port_case_bad,dropped_pending_command,tog_ingress.sv,south_edge)
	$(call port_case_bad,partial_sideband_flush,tog_ingress.sv,core_reset_traffic)
	$(call port_case_bad,shared_reset_sampler,cfg_axi.sv,cfg_reset_traffic)
	$(call port_case_bad,stale_drain_output,inst_bins.sv,east_edge)
	$(call port_case_bad,ready_low_at_two_credits,tog_ingress.sv,west_edge)
	$(call port_case_bad,ready_through_reset_edge,tog_ingress.sv,core_reset_edge)
	$(call port_case_bad,ungated_response_valid,cfg_axi.sv,cfg_reset_edge)

# ----------------------------------------------------------------------
# All
# ----------------------------------------------------------------------

# Every check runs, also after a failure, so that one report lists them all.
check-own check-own-bad:
	@passed=0; failed=0; missed=""; \
	for step in $(if $(filter check-own-bad,$@),$(addsuffix -bad,$(OWN_CHECKS)),$(OWN_CHECKS)); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Equivalence of the ECO netlist with its spare map
# ----------------------------------------------------------------------

# A map with the polarity of one spare flop flipped must fail as a
# difference. The ECO variables are set by the Makefile after this file
# is read, so the target names no prerequisites.
.PHONY: equivalence-eco1-bad

equivalence-eco1-bad:
	mkdir -p $(ECO1_DIR)/equivalence-bad
	test -f $(ECO1_MAP) || { echo "missing $(ECO1_MAP)"; exit 1; }
	sed -f tests/cases/flipped_spare_polarity.sed $(ECO1_MAP) > $(ECO1_DIR)/equivalence-bad/spare_map.txt
	! cmp -s $(ECO1_MAP) $(ECO1_DIR)/equivalence-bad/spare_map.txt || \
	  { echo "tests/cases/flipped_spare_polarity.sed changed nothing"; exit 1; }
	$(call expect_failure,python3 tools/eqcheck.py --top $(DESIGN) --netlist $(ECO1_NETLIST) \
	  --stages $(ECO1_SYNTH_DIR)/stages --map $(ECO1_DIR)/equivalence-bad/spare_map.txt \
	  --out $(ECO1_DIR)/equivalence-bad/run --threads $(THREADS) $(ECO1_RTL_FILES))
