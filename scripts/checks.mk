# OWN CHECKS
# The specification's targets that the sign-off command does not measure.
# Each check writes a short report to build/checks and fails on a miss and
# whenever it can't run. CHK_STAGE=place runs them on the placed levels,
# with parasitics estimated from placement and ideal clocks in flat timing.
CHK_DIR          := $(BUILD)/checks
CHK_BAD          := $(CHK_DIR)/bad_input
CHK_STAGE        ?= final
CHK_PARASITICS   ?= signoff
CHK_PYTHON       ?= python3
CHK_THREADS      := 2
CHK_FLAT_THREADS := 4
CHK_STA          = sta -threads $(1) -no_init -exit
CHK_OPENROAD     := openroad -threads $(CHK_THREADS) -no_init -no_splash -exit
CHK_PLATFORM     := $(FLOW_HOME)/platforms/asap7

CHK_FLAT_CORNERS  := SS FF
CHK_CLOCK_CORNERS := SS TT FF
CHK_MODES         := func shift
CHK_SDC_FILES     := $(wildcard constraints/*.sdc)
CHK_INSERTION_LIMIT_PS := 595
CHK_INSERTION_CORNERS  := SS
CHK_SKEW_LIMIT_PS      := 100

# INPUTS
# $(call CHK_SPEF,design,corner,level) names the parasitics of a level. Sign-off
# writes one file a corner; the flows' own extraction writes one for all. The
# level is the design's folder under build/ and build/signoff/, which is the
# design's own name unless given. CHK_TOP_LEVEL=palila_ttd_eco1 checks the
# ECO's top in place of the released one.
CHK_TOP_LEVEL ?= palila_ttd
CHK_PART_LEVEL ?= ttd_partition
CHK_SDC_func   ?= constraints/palila_ttd_func.sdc
CHK_SDC_shift  ?= constraints/palila_ttd_shift.sdc
CHK_PART_LEF := $(BUILD)/$(CHK_PART_LEVEL)/views/ttd_partition.lef
CHK_PART_LIB := $(BUILD)/$(CHK_PART_LEVEL)/views/ttd_partition_SS.lib
CHK_KIT_LEFS := $(CHK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(CHK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(CHK_PLATFORM)/lef/fakeram7_128x64.lef $(CHK_PLATFORM)/lef/fakeram_256x64.lef

ifeq ($(CHK_STAGE),place)
CHK_TOP_NETLIST  ?= $(CHK_DIR)/place/palila_ttd.v
CHK_PART_NETLIST ?= $(CHK_DIR)/place/ttd_partition.v
CHK_SPEF         ?= $(CHK_DIR)/place/$(1).spef
CHK_TOP_DEF      ?= $(BUILD)/palila_ttd/place/5_dpl.def
CHK_PART_DEF     ?= $(BUILD)/$(CHK_PART_LEVEL)/place/5_dpl.def
CHK_PROPAGATED   := 0
CHK_TIMING_INPUTS := chk-placed-levels
else
CHK_TOP_NETLIST  ?= $(BUILD)/$(CHK_TOP_LEVEL)/final/palila_ttd.v
CHK_PART_NETLIST ?= $(BUILD)/$(CHK_PART_LEVEL)/final/ttd_partition.v
CHK_SPEF_signoff  = $(BUILD)/signoff/$(or $(3),$(1))/parasitics/$(2).spef
CHK_SPEF_flow     = $(BUILD)/$(or $(3),$(1))/final/$(1).spef
CHK_SPEF         ?= $(call CHK_SPEF_$(CHK_PARASITICS),$(1),$(2),$(3))
CHK_TOP_DEF      ?= $(BUILD)/$(CHK_TOP_LEVEL)/final/palila_ttd.def
CHK_PART_DEF     ?= $(BUILD)/$(CHK_PART_LEVEL)/final/ttd_partition.def
CHK_PROPAGATED   := 1
CHK_TIMING_INPUTS :=
endif

CHK_BENCH_RUNS ?= $(BUILD)/bench/verilator/workload.log rtl/ttd_partition.sv \
                  $(BUILD)/bench/sim/workload.log rtl/ttd_partition.sv \
                  $(BUILD)/bench/lanes4/workload.log $(BUILD)/bench/lanes4/rtl/ttd_partition.sv
CHK_BENCH_SOURCES ?= $(shell cat tb/rtl.f) tb/palila_ttd_tb.sv
CHK_BENCH_TOP_RTL ?= rtl/palila_ttd.sv

.PHONY: own-checks own-checks-bad-input flat-timing clock-report slvt-share check-top-floorplan bench-figures \
        flat-timing-bad-input clock-report-bad-input slvt-share-bad-input check-top-floorplan-bad-input \
        bench-figures-bad-input

CHK_CHECKS := flat-timing clock-report slvt-share check-top-floorplan bench-figures

own-checks:
	@status=0; for check in $(CHK_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

own-checks-bad-input:
	@status=0; for check in $(CHK_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad-input || { echo "$$check passed a bad input"; status=1; }; \
	done; exit $$status

# PLACED LEVELS
# Netlists and parasitics estimated from the placed DEFs, for flat timing
# before the levels are routed. The inputs belong to the layout flows, so
# they are no prerequisites here, which would let make rebuild them: an
# estimate is made again when an input is newer than it.
# $(1): design, $(2): placed DEF, $(3): block LEF, $(4): block Liberty
define chk_estimate
	@for input in $(2) $(3) $(4); do test -f $$input || { echo "placed levels: missing $$input"; exit 1; }; done
	@if [ ! -f $(CHK_DIR)/place/$(1).spef ] || \
	    [ -n "$$(find $(2) $(3) $(4) scripts/estimate_parasitics.tcl -newer $(CHK_DIR)/place/$(1).spef)" ]; then \
	  echo "placed levels: estimating $(1) from $(2)"; \
	  env CHK_DESIGN=$(1) CHK_DEF=$(2) CHK_BLOCK_LEFS='$(3)' CHK_BLOCK_LIBS='$(4)' \
	    CHK_NETLIST=$(CHK_DIR)/place/$(1).v CHK_SPEF=$(CHK_DIR)/place/$(1).spef \
	    $(CHK_OPENROAD) scripts/estimate_parasitics.tcl > $(CHK_DIR)/place/$(1).log 2>&1 \
	    || { tail -n 20 $(CHK_DIR)/place/$(1).log; rm -f $(CHK_DIR)/place/$(1).v $(CHK_DIR)/place/$(1).spef; exit 1; }; \
	fi
endef

.PHONY: chk-placed-levels
chk-placed-levels:
	@mkdir -p $(CHK_DIR)/place
	$(call chk_estimate,ttd_partition,$(CHK_PART_DEF),,)
	$(call chk_estimate,palila_ttd,$(BUILD)/palila_ttd/place/5_dpl.def,$(CHK_PART_LEF),$(CHK_PART_LIB))

# FLAT SESSIONS
# One session for each corner and mode. A session has finished only when its
# report ends on its verdict line; the reports are then joined into one.
# $(1): script, $(2): threads, $(3): corners, $(4): name, $(5): verdict
# prefix, $(6): further settings
define chk_sessions
	@mkdir -p $(CHK_DIR)/$(4)
	@status=0; for corner in $(3); do for mode in $(CHK_MODES); do \
	  report=$(CHK_DIR)/$(4)/$${corner}_$${mode}.txt; log=$(CHK_DIR)/$(4)/$${corner}_$${mode}.log; \
	  rm -f $$report; echo "$(5) $$corner $$mode"; \
	  if [ $$mode = func ]; then sdc=$(CHK_SDC_func); else sdc=$(CHK_SDC_shift); fi; \
	  env CHK_CORNER=$$corner CHK_MODE=$$mode CHK_SDC=$$sdc \
	    CHK_TOP_NETLIST=$(CHK_TOP_NETLIST) CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	    CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,$$corner,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(call CHK_SPEF,ttd_partition,$$corner,$(CHK_PART_LEVEL)) \
	    CHK_REPORT=$$report $(6) $(call CHK_STA,$(2)) $(1) > $$log 2>&1 || status=1; \
	  if ! tail -n 1 $$report 2>/dev/null | grep -q "^$(5) $$corner $$mode: "; then \
	    { grep -E '^Error' $$log | tail -n 3; echo "$(5) $$corner $$mode: could not run, see $$log"; } | tee -a $$report; \
	    status=1; \
	  fi; \
	done; done; \
	cat $(foreach corner,$(3),$(foreach mode,$(CHK_MODES),$(CHK_DIR)/$(4)/$(corner)_$(mode).txt)) \
	  > $(CHK_DIR)/$(4).txt 2>/dev/null; \
	grep -h "^FAIL" $(CHK_DIR)/$(4)/*.txt 2>/dev/null | head -n 20; \
	if [ $$status -eq 0 ]; then echo "$(5): passed at $(3)" | tee -a $(CHK_DIR)/$(4).txt; \
	else echo "$(5): FAILED, see $(CHK_DIR)/$(4).txt" | tee -a $(CHK_DIR)/$(4).txt; fi; \
	exit $$status
endef

flat-timing: $(CHK_TIMING_INPUTS)
	$(call chk_sessions,scripts/flat_timing.tcl,$(CHK_FLAT_THREADS),$(CHK_FLAT_CORNERS),flat_timing,flat timing,\
	  CHK_PROPAGATED=$(CHK_PROPAGATED))

clock-report: $(CHK_TIMING_INPUTS)
	$(call chk_sessions,scripts/clock_report.tcl,$(CHK_THREADS),$(CHK_CLOCK_CORNERS),clock_report,clock report,\
	  CHK_PROPAGATED=1 CHK_INSERTION_LIMIT_PS=$(CHK_INSERTION_LIMIT_PS) CHK_SKEW_LIMIT_PS=$(CHK_SKEW_LIMIT_PS) \
	  CHK_INSERTION_CORNERS='$(CHK_INSERTION_CORNERS)' CHK_SDC_FILES='$(CHK_SDC_FILES)')

# The flat check must fail where the clock is cut to 300 ps, where a
# partition's parasitics are missing, and in shift where scan_en is held at
# 1, which leaves the enable no timed path.
flat-timing-bad-input: $(CHK_TIMING_INPUTS)
	@mkdir -p $(CHK_BAD)
	sed -E 's/-period [0-9.]+ /-period 300 /' $(CHK_SDC_func) > $(CHK_BAD)/fast_func.sdc
	@grep -q -- '-period 300 ' $(CHK_BAD)/fast_func.sdc || { echo "flat timing: no clock period to cut"; exit 1; }
	@env CHK_CORNER=SS CHK_MODE=func CHK_SDC=$(CHK_BAD)/fast_func.sdc CHK_PROPAGATED=$(CHK_PROPAGATED) \
	  CHK_TOP_NETLIST=$(CHK_TOP_NETLIST) CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	  CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,SS,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(call CHK_SPEF,ttd_partition,SS,$(CHK_PART_LEVEL)) \
	  CHK_REPORT=$(CHK_BAD)/flat_fast.txt $(call CHK_STA,$(CHK_FLAT_THREADS)) scripts/flat_timing.tcl \
	  > $(CHK_BAD)/flat_fast.log 2>&1; status=$$?; \
	grep '^FAIL  setup whole design' $(CHK_BAD)/flat_fast.txt \
	  || { echo "flat timing passed a 300 ps clock (exit $$status)"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "flat timing failed a 300 ps clock but exited 0"; exit 1; }
	@env CHK_CORNER=SS CHK_MODE=func CHK_SDC=$(CHK_SDC_func) CHK_PROPAGATED=$(CHK_PROPAGATED) \
	  CHK_TOP_NETLIST=$(CHK_TOP_NETLIST) CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	  CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,SS,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(CHK_BAD)/missing.spef \
	  CHK_REPORT=$(CHK_BAD)/flat_missing.txt $(call CHK_STA,$(CHK_FLAT_THREADS)) scripts/flat_timing.tcl \
	  > $(CHK_BAD)/flat_missing.log 2>&1; status=$$?; \
	grep 'missing input' $(CHK_BAD)/flat_missing.log \
	  || { echo "flat timing ran without a partition's parasitics (exit $$status)"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "flat timing exited 0 without a partition's parasitics"; exit 1; }
	{ cat $(CHK_SDC_shift); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(CHK_BAD)/held_shift.sdc
	@env CHK_CORNER=SS CHK_MODE=shift CHK_SDC=$(CHK_BAD)/held_shift.sdc CHK_PROPAGATED=$(CHK_PROPAGATED) \
	  CHK_TOP_NETLIST=$(CHK_TOP_NETLIST) CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	  CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,SS,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(call CHK_SPEF,ttd_partition,SS,$(CHK_PART_LEVEL)) \
	  CHK_REPORT=$(CHK_BAD)/flat_held.txt $(call CHK_STA,$(CHK_FLAT_THREADS)) scripts/flat_timing.tcl \
	  > $(CHK_BAD)/flat_held.log 2>&1; status=$$?; \
	grep '^FAIL  setup scan_en' $(CHK_BAD)/flat_held.txt \
	  || { echo "flat timing passed a scan_en held at 1 in shift (exit $$status)"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "flat timing failed a held scan_en but exited 0"; exit 1; }
	@echo "flat timing fails on all three bad inputs"

# The clock report must take a clock-path slew limit from the SDC and fail
# where the tree is over it, and fail without the top's netlist.
clock-report-bad-input: $(CHK_TIMING_INPUTS)
	@mkdir -p $(CHK_BAD)
	cp $(CHK_SDC_func) $(CHK_BAD)/slew_func.sdc
	echo 'set_max_transition 5 -clock_path [get_clocks clk]' >> $(CHK_BAD)/slew_func.sdc
	@env CHK_CORNER=SS CHK_MODE=func CHK_SDC=$(CHK_BAD)/slew_func.sdc CHK_PROPAGATED=1 \
	  CHK_TOP_NETLIST=$(CHK_TOP_NETLIST) CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	  CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,SS,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(call CHK_SPEF,ttd_partition,SS,$(CHK_PART_LEVEL)) \
	  CHK_INSERTION_LIMIT_PS=$(CHK_INSERTION_LIMIT_PS) CHK_SKEW_LIMIT_PS=$(CHK_SKEW_LIMIT_PS) \
	  CHK_INSERTION_CORNERS='$(CHK_INSERTION_CORNERS)' CHK_SDC_FILES=$(CHK_BAD)/slew_func.sdc \
	  CHK_REPORT=$(CHK_BAD)/clock_slew.txt $(call CHK_STA,$(CHK_THREADS)) scripts/clock_report.tcl \
	  > $(CHK_BAD)/clock_slew.log 2>&1; status=$$?; \
	grep -A1 'sets set_max_transition 5 -clock_path' $(CHK_BAD)/clock_slew.txt; \
	grep '^FAIL  clock slew' $(CHK_BAD)/clock_slew.txt \
	  || { echo "clock report passed a 5 ps clock slew limit (exit $$status)"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "clock report failed a 5 ps limit but exited 0"; exit 1; }
	@env CHK_CORNER=SS CHK_MODE=func CHK_SDC=$(CHK_SDC_func) CHK_PROPAGATED=1 \
	  CHK_TOP_NETLIST=$(CHK_BAD)/missing.v CHK_PART_NETLIST=$(CHK_PART_NETLIST) \
	  CHK_TOP_SPEF=$(call CHK_SPEF,palila_ttd,SS,$(CHK_TOP_LEVEL)) CHK_PART_SPEF=$(call CHK_SPEF,ttd_partition,SS,$(CHK_PART_LEVEL)) \
	  CHK_INSERTION_LIMIT_PS=$(CHK_INSERTION_LIMIT_PS) CHK_SKEW_LIMIT_PS=$(CHK_SKEW_LIMIT_PS) \
	  CHK_INSERTION_CORNERS='$(CHK_INSERTION_CORNERS)' CHK_SDC_FILES='$(CHK_SDC_FILES)' \
	  CHK_REPORT=$(CHK_BAD)/clock_missing.txt $(call CHK_STA,$(CHK_THREADS)) scripts/clock_report.tcl \
	  > $(CHK_BAD)/clock_missing.log 2>&1; status=$$?; \
	grep 'missing input' $(CHK_BAD)/clock_missing.log \
	  || { echo "clock report ran without the top's netlist (exit $$status)"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "clock report exited 0 without the top's netlist"; exit 1; }
	@echo "clock report fails on both bad inputs"

# SLVT SHARE
CHK_SLVT = $(CHK_PYTHON) scripts/slvt_share.py --top $(1) --partition $(2) --report $(3)

slvt-share: $(CHK_TIMING_INPUTS)
	@mkdir -p $(CHK_DIR)
	@$(call CHK_SLVT,$(CHK_TOP_NETLIST),$(CHK_PART_NETLIST),$(CHK_DIR)/slvt_share.txt)

# The share must fail on a partition turned wholly SLVT, and the netlist
# reader on a statement it doesn't know.
slvt-share-bad-input: $(CHK_TIMING_INPUTS)
	@mkdir -p $(CHK_BAD)
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHK_PART_NETLIST) > $(CHK_BAD)/slvt_partition.v
	@$(call CHK_SLVT,$(CHK_TOP_NETLIST),$(CHK_BAD)/slvt_partition.v,$(CHK_BAD)/slvt_share.txt) \
	  > $(CHK_BAD)/slvt_share.log 2>&1; status=$$?; \
	grep 'FAIL' $(CHK_BAD)/slvt_share.log; \
	[ $$status -eq 1 ] || { echo "slvt_share passed an all-SLVT partition (exit $$status)"; exit 1; }
	sed 's/^endmodule/  always @(posedge clk) q <= d;\nendmodule/' $(CHK_PART_NETLIST) > $(CHK_BAD)/unread_partition.v
	@$(call CHK_SLVT,$(CHK_TOP_NETLIST),$(CHK_BAD)/unread_partition.v,$(CHK_BAD)/unread_share.txt) \
	  > $(CHK_BAD)/unread_share.log 2>&1; status=$$?; \
	cat $(CHK_BAD)/unread_share.log; \
	[ $$status -eq 2 ] || { echo "slvt_share read a behavioural statement (exit $$status)"; exit 1; }
	@echo "slvt_share fails on both bad inputs"

# TOP FLOORPLAN
CHK_PART_UTILIZATION_PCT ?=
CHK_TOP_FLOORPLAN = $(CHK_PYTHON) scripts/check_top_floorplan.py --def $(1) --partition-def $(2) \
  $(addprefix --lef ,$(CHK_KIT_LEFS) $(CHK_PART_LEF)) --report $(3) \
  $(if $(CHK_PART_UTILIZATION_PCT),--utilization $(CHK_PART_UTILIZATION_PCT))

check-top-floorplan:
	@mkdir -p $(CHK_DIR)
	@$(call CHK_TOP_FLOORPLAN,$(CHK_TOP_DEF),$(CHK_PART_DEF),$(CHK_DIR)/top_floorplan.txt)

# The check must fail where u_part3 is flipped, and where the partition's
# DEF is missing.
check-top-floorplan-bad-input:
	@mkdir -p $(CHK_BAD)
	awk '$$2 == "u_part3" && $$3 == "ttd_partition" { sub(/\) N ;/, ") FN ;") } { print }' $(CHK_TOP_DEF) \
	  > $(CHK_BAD)/flipped_top.def
	@$(call CHK_TOP_FLOORPLAN,$(CHK_BAD)/flipped_top.def,$(CHK_PART_DEF),$(CHK_BAD)/flipped_top.txt) \
	  > $(CHK_BAD)/flipped_top.log 2>&1; status=$$?; \
	grep '^FAIL' $(CHK_BAD)/flipped_top.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  partition orientation: 1 FN, 7 N' $(CHK_BAD)/flipped_top.log; then \
	  echo "check_top_floorplan passed a flipped partition (exit $$status)"; exit 1; fi
	@$(call CHK_TOP_FLOORPLAN,$(CHK_TOP_DEF),$(CHK_BAD)/missing.def,$(CHK_BAD)/missing_top.txt) \
	  > $(CHK_BAD)/missing_top.log 2>&1; status=$$?; \
	cat $(CHK_BAD)/missing_top.log; \
	[ $$status -eq 2 ] || { echo "check_top_floorplan passed a missing DEF (exit $$status)"; exit 1; }
	@echo "check_top_floorplan fails on both bad inputs"

# BENCH FIGURES
# The logs come from make test and make test-lanes4.
CHK_BENCH = $(CHK_PYTHON) scripts/bench_figures.py $(foreach item,$(1),$(if $(filter %.log,$(item)),--run) $(item)) \
  --top-rtl $(CHK_BENCH_TOP_RTL) $(addprefix --source ,$(CHK_BENCH_SOURCES)) --report $(2)

bench-figures:
	@mkdir -p $(CHK_DIR)
	@$(call CHK_BENCH,$(CHK_BENCH_RUNS),$(CHK_DIR)/bench_figures.txt)

# The check must fail on a log whose refresh took 999 cycles, and on one
# without its figures.
bench-figures-bad-input:
	@mkdir -p $(CHK_BAD)
	sed 's/^FIGURE refresh_cycles .*/FIGURE refresh_cycles 999/' $(word 1,$(CHK_BENCH_RUNS)) > $(CHK_BAD)/slow_workload.log
	@$(call CHK_BENCH,$(CHK_BAD)/slow_workload.log $(word 2,$(CHK_BENCH_RUNS)),$(CHK_BAD)/slow_bench.txt) \
	  > $(CHK_BAD)/slow_bench.log 2>&1; status=$$?; \
	grep 'FAIL' $(CHK_BAD)/slow_bench.log; \
	[ $$status -eq 1 ] || { echo "bench_figures passed a 999-cycle refresh (exit $$status)"; exit 1; }
	grep -v '^FIGURE' $(word 1,$(CHK_BENCH_RUNS)) > $(CHK_BAD)/bare_workload.log
	@$(call CHK_BENCH,$(CHK_BAD)/bare_workload.log $(word 2,$(CHK_BENCH_RUNS)),$(CHK_BAD)/bare_bench.txt) \
	  > $(CHK_BAD)/bare_bench.log 2>&1; status=$$?; \
	cat $(CHK_BAD)/bare_bench.log; \
	[ $$status -eq 2 ] || { echo "bench_figures passed a log without figures (exit $$status)"; exit 1; }
	@echo "bench_figures fails on both bad inputs"

# CLOCK COMPARE
# The ECO's clock report against the release's, both at SS in func and from
# the same run. Partition clock pins and the top's mean arrival may move by
# at most 2 ps, since the sign-off command's frozen check compares the clock
# cells and sinks but not their wires.
CHK_CLOCK_MOVE_LIMIT_PS := 2
CHK_CLOCK_RELEASE ?= $(BUILD)/checks/clock_report/SS_func.txt
CHK_CLOCK_COMPARE = $(CHK_PYTHON) scripts/clock_compare.py --release $(1) --eco $(2) \
  --limit-ps $(CHK_CLOCK_MOVE_LIMIT_PS) --report $(3)

.PHONY: clock-compare clock-compare-bad-input

clock-compare:
	@mkdir -p $(CHK_DIR)
	@$(call CHK_CLOCK_COMPARE,$(CHK_CLOCK_RELEASE),$(CHK_DIR)/clock_report/SS_func.txt,$(CHK_DIR)/clock_compare.txt)

# The comparison must fail where u_part3's clock pin is 3 ps later, and on a
# report without the top's row.
clock-compare-bad-input:
	@mkdir -p $(CHK_BAD)
	awk '$$1 == "u_part3" && NF == 6 { $$3 = sprintf("%.1f", $$3 + 3) } { print }' \
	  $(CHK_DIR)/clock_report/SS_func.txt > $(CHK_BAD)/late_pin.txt
	@cmp -s $(CHK_DIR)/clock_report/SS_func.txt $(CHK_BAD)/late_pin.txt \
	  && { echo "clock compare: no row of u_part3 to move"; exit 1; } || true
	@$(call CHK_CLOCK_COMPARE,$(CHK_CLOCK_RELEASE),$(CHK_BAD)/late_pin.txt,$(CHK_BAD)/late_pin_compare.txt) \
	  > $(CHK_BAD)/late_pin_compare.log 2>&1; status=$$?; \
	grep '^u_part3/clk pin' $(CHK_BAD)/late_pin_compare.log; \
	[ $$status -eq 1 ] || { echo "clock_compare passed a clock pin 3 ps late (exit $$status)"; exit 1; }
	grep -v '^top ' $(CHK_DIR)/clock_report/SS_func.txt > $(CHK_BAD)/no_top_row.txt
	@$(call CHK_CLOCK_COMPARE,$(CHK_CLOCK_RELEASE),$(CHK_BAD)/no_top_row.txt,$(CHK_BAD)/no_top_row_compare.txt) \
	  > $(CHK_BAD)/no_top_row_compare.log 2>&1; status=$$?; \
	cat $(CHK_BAD)/no_top_row_compare.log; \
	[ $$status -eq 2 ] || { echo "clock_compare passed a report without the top's row (exit $$status)"; exit 1; }
	@echo "clock_compare fails on both bad inputs"

# ECO 1
# The released top's checks run again on the ECO's top, with the unchanged
# partition, and the ECO's clock arrivals are compared with the release's.
CHK_ECO1_DIR    := $(BUILD)/checks/eco1
CHK_ECO1_CHECKS := flat-timing clock-report slvt-share check-top-floorplan clock-compare
CHK_ECO1        := CHK_STAGE=final CHK_TOP_LEVEL=palila_ttd_eco1 CHK_DIR=$(CHK_ECO1_DIR) CHK_CHECKS='$(CHK_ECO1_CHECKS)'

.PHONY: own-checks-eco1 own-checks-eco1-bad-input

own-checks-eco1:
	@$(MAKE) --no-print-directory own-checks $(CHK_ECO1)

own-checks-eco1-bad-input:
	@$(MAKE) --no-print-directory own-checks-bad-input $(CHK_ECO1)
