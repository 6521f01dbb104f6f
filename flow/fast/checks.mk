# 1.4 GHZ GRADE: OWN CHECKS
# None of these starts a layout stage. Each reads what the grade's layout and
# bench targets have built, and fails where an input is missing.
CHK_FAST_DIR := $(BUILD)/checks/fast

.PHONY: own-checks-fast own-checks-fast-bad-input scan-shift-fast scan-shift-partition-fast scan-shift-top-fast \
        four-state-fast gating-check-fast gating-check-fast-bad-input check-floorplan-placed-fast \
        check-partition-abstract-fast sram-clocks-bad-input-fast own-checks-fast-all

# FLAT TIMING, CLOCKS, SLVT, FLOORPLAN AND BENCH FIGURES
# The grade's bench runs at six lanes. Its refresh is held to 2048 / 6 + 64
# cycles, which is the grade's limit of 405, and its strobe to 6 cycles. The
# four-lane refresh is measured by make test-lanes4-fast below.
# The bench logs must be newer than the RTL, the bench and the ECO's patches
# that the patched copy is made of. The copy itself is made again whenever
# any copied file changes, so its dates say nothing of the design.
CHK_FAST_BENCH_RUNS = $(FAST_BENCH_DIR)/verilator/workload.log $(ECO1_SRC)/rtl/ttd_partition.sv \
                      $(FAST_BENCH_DIR)/sim/workload.log $(ECO1_SRC)/rtl/ttd_partition.sv

# The grade keeps release 1.0's outline, which was sized for 54% at RTL
# freeze. Release 1.2's gates brought that down to 50%, and the grade's
# stages add about 700 flip-flops back, so its partition is held to 54%.
FAST_UTILIZATION_PCT := 54

CHK_FAST = CHK_PART_UTILIZATION_PCT=$(FAST_UTILIZATION_PCT) CHK_STAGE=final CHK_TOP_LEVEL=palila_ttd_fast CHK_PART_LEVEL=ttd_partition_fast \
  CHK_SDC_func=$(FAST_TOP_SDC) CHK_SDC_shift=constraints/palila_ttd_shift.sdc CHK_DIR=$(CHK_FAST_DIR) \
  CHK_CHECKS='$(CHK_CHECKS)' CHK_BENCH_RUNS='$(CHK_FAST_BENCH_RUNS)' \
  CHK_BENCH_SOURCES='$(BENCH_RTL) $(BENCH_FILES) $(ECO1_PATCHES)' CHK_BENCH_TOP_RTL=$(ECO1_SRC)/rtl/palila_ttd.sv

own-checks-fast:
	@$(MAKE) --no-print-directory own-checks $(CHK_FAST)

own-checks-fast-bad-input:
	@$(MAKE) --no-print-directory own-checks-bad-input $(CHK_FAST)

# SCAN SHIFT
scan-shift-fast: scan-shift-partition-fast scan-shift-top-fast

scan-shift-partition-fast:
	$(call scan_shift,partition_fast,ttd_partition,$(FAST_PART_DIR)/final/ttd_partition.v)

scan-shift-top-fast:
	$(call scan_shift,top_fast,palila_ttd,$(FAST_TOP_DIR)/final/palila_ttd.v $(FAST_PART_DIR)/final/ttd_partition.v)

# FOUR-STATE RUN
# The grade's RTL runs inside release 1.1's patched copy, as its bench does.
FAST_FOUR_STATE_DIR := $(BUILD)/four_state_fast

four-state-fast: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) four-state BUILD=build \
	    FOUR_STATE_DIR=$(abspath $(FAST_FOUR_STATE_DIR)) FOUR_STATE_DEFINES=$(FAST_DEFINE)

# CLOCK GATING
# The workload on the grade's partition netlist, inside release 1.1's patched
# copy with the grade's define and period, as make test-fast runs it, against
# the grade's own gating intent. The register gate tied open is the delay
# unit's u_delay_gate, which the grade adds, so that a row of its own is
# seen to fail.
FAST_GATING_DIR       := $(BUILD)/gating_fast
FAST_GATING_BAD_GATES := u_code_store.u_bank_a.u_clock_gate u_delay_unit.u_delay_gate

FAST_GATING = BUILD=build GATING_NETLIST=$(abspath $(FAST_PART_DIR)/final/ttd_partition.v) \
  GATING_INTENT=tests/gating/intent_fast.txt GATING_DIR=$(abspath $(FAST_GATING_DIR)) \
  GATING_REPORTS=$(abspath $(CHK_FAST_DIR)) GATING_DEFINES=$(FAST_DEFINE) BENCH_PERIOD=+period_ns=$(FAST_PERIOD_NS)

gating-check-fast: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) gating-check $(FAST_GATING)

gating-check-fast-bad-input: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) gating-check-bad-input $(FAST_GATING) \
	    GATING_BAD_GATES='$(FAST_GATING_BAD_GATES)'

# PARTITION FLOORPLAN, ABSTRACT AND SRAM CLOCKS
# The abstract's hand-off copy is made from the grade's views in a folder of
# its own, so that the 1.2 GHz hand-off copy stays as it is.
check-floorplan-placed-fast:
	@$(MAKE) --no-print-directory check-floorplan-placed $(FAST_PART_VARS) PART_PLACED_PREREQUISITES= \
	    PART_UTILIZATION_PCT=$(FAST_UTILIZATION_PCT)

check-partition-abstract-fast:
	@$(MAKE) --no-print-directory check-partition-abstract $(FAST_PART_VARS) PART_ABSTRACT_PREREQUISITES= \
	    HANDOFF_PART_VIEWS=$(FAST_PART_DIR)/views HANDOFF=$(CHK_FAST_DIR)/abstract

sram-clocks-bad-input-fast:
	@$(MAKE) --no-print-directory sram-clocks-bad-input $(FAST_PART_VARS) PART_SRAM_CLOCKS_PREREQUISITES=

# FOUR LANES
# The patched copy's own four-lane workload run, at the grade's period, in a
# folder of its own. That run passes no defines to Verilator, so the grade's
# define is added to its command and then looked for in Verilator's record
# of the command. The bench applies 2048 / 4 + 64 cycles, the specification's
# 576, and the figure is held to it here as well.
FAST_LANES4_DIR   := $(BUILD)/bench_fast_lanes4
FAST_LANES4_LOG   := $(FAST_LANES4_DIR)/workload.log
FAST_LANES4_LIMIT := 576

.PHONY: test-lanes4-fast test-lanes4-fast-bad-input

fast_lanes4_figure = figure=$$(awk '$$1 == "FIGURE" && $$2 == "refresh_cycles" { print $$3 }' $(1)); \
  case "$$figure" in \
    ''|*[!0-9]*) echo "FAILED four lanes at the grade: no FIGURE refresh_cycles in $(1)"; exit 1;; \
  esac; \
  if [ $$figure -gt $(2) ]; then echo "FAILED four lanes at the grade: refresh $$figure cycles, limit $(2)"; exit 1; fi; \
  echo "four lanes at the grade: refresh $$figure cycles, limit $(2)"

test-lanes4-fast: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) test-lanes4 BUILD=build LANES4_DIR=$(abspath $(FAST_LANES4_DIR)) \
	    BENCH_PERIOD=+period_ns=$(FAST_PERIOD_NS) BENCH_VERILATOR='$(BENCH_VERILATOR) -D$(FAST_DEFINE)'
	@grep -q -e '-D$(FAST_DEFINE) ' $(FAST_LANES4_DIR)/verilator/V$(BENCH_TOP)__verFiles.dat \
	  || (echo "FAILED four lanes at the grade: $(FAST_DEFINE) not on the Verilator command"; exit 1)
	@grep -q 'refresh limit $(FAST_LANES4_LIMIT) cycles at 4 lanes' $(FAST_LANES4_LOG) \
	  || (echo "FAILED four lanes at the grade: the bench did not apply $(FAST_LANES4_LIMIT) cycles at 4 lanes"; exit 1)
	@$(call fast_lanes4_figure,$(FAST_LANES4_LOG),$(FAST_LANES4_LIMIT))

# The figure check must fail on a limit one cycle below the run's figure, and
# on the log without its figure.
test-lanes4-fast-bad-input:
	@test -f $(FAST_LANES4_LOG) || (echo "FAILED: no $(FAST_LANES4_LOG), run make test-lanes4-fast first"; exit 1)
	@mkdir -p $(FAST_LANES4_DIR)/bad
	@low=$$(awk '$$1 == "FIGURE" && $$2 == "refresh_cycles" { print $$3 - 1 }' $(FAST_LANES4_LOG)); \
	[ -n "$$low" ] || { echo "FAILED: no FIGURE refresh_cycles in $(FAST_LANES4_LOG)"; exit 1; }; \
	( $(call fast_lanes4_figure,$(FAST_LANES4_LOG),$$low) ) > $(FAST_LANES4_DIR)/bad/low_limit.log 2>&1; \
	status=$$?; cat $(FAST_LANES4_DIR)/bad/low_limit.log; \
	[ $$status -ne 0 ] || { echo "the four-lane check passed a limit below its figure"; exit 1; }
	@grep -v '^FIGURE refresh_cycles ' $(FAST_LANES4_LOG) > $(FAST_LANES4_DIR)/bad/no_figure.log
	@( $(call fast_lanes4_figure,$(FAST_LANES4_DIR)/bad/no_figure.log,$(FAST_LANES4_LIMIT)) ) \
	  > $(FAST_LANES4_DIR)/bad/no_figure.txt 2>&1; status=$$?; cat $(FAST_LANES4_DIR)/bad/no_figure.txt; \
	[ $$status -ne 0 ] || { echo "the four-lane check passed a log without its figure"; exit 1; }
	@echo "the four-lane check fails on both bad inputs"

# SIGN-OFF STEPS
# The grade's steps in the order of SIGNOFF_STEPS. own-checks-fast-all runs
# those that do not run the sign-off command or the bench, and fails if any
# of them failed.
FAST_SIGNOFF_STEPS := test-fast test-lanes4-fast test-lanes4-fast-bad-input four-state-fast signoff-partition-fast \
                      check-partition-abstract-fast sram-clocks-bad-input-fast gating-check-fast gating-check-fast-bad-input \
                      signoff-top-fast check-floorplan-placed-fast own-checks-fast scan-shift-fast own-checks-fast-bad-input \
                      spares-fast spares-fast-bad-input spares-power-fast
FAST_OWN_STEPS     := $(filter-out test-% signoff-%,$(FAST_SIGNOFF_STEPS))

own-checks-fast-all:
	@status=0; for step in $(FAST_OWN_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== $$step FAILED"; status=1; }; \
	done; exit $$status
