# 1.4 GHZ GRADE
# The grade's levels are built by the same flows from the same sources, with
# the grade's pipeline selected by a define at synthesis, its own constraints
# and its own build folders. Each target below runs the 1.2 GHz target of the
# same name with those settings, so the 1.2 GHz levels keep their folders,
# inputs and layouts.
FAST_DEFINE     := TTD_FAST
FAST_PART_DIR   := $(BUILD)/ttd_partition_fast
FAST_TOP_DIR    := $(BUILD)/palila_ttd_fast
FAST_PART_SDC   := constraints/ttd_partition_fast_func.sdc
FAST_TOP_SDC    := constraints/palila_ttd_fast_func.sdc

# Repair of the grade's first layouts is held to RVT and LVT, so that the
# paths that the RTL must fix show before any SLVT is spent on them.
FAST_DONT_USE ?= *_ASAP7_75t_SL

# Spare cells, from release 2.1 on: about one group per 500 of the cells
# that release 2.0's layouts hold (20,027 in the partition, 9,354 of the
# top's own), spread by the placed logic. The layout scripts raise the count
# to the 1% share and the floors where these fall short.
FAST_PART_SPARES := PART_SPARE_GROUPS=40
FAST_TOP_SPARES  := TOP_SPARE_GROUPS=19

FAST_PART_VARS = $(FAST_PART_SPARES) SYN_PARTITION_OUT=$(FAST_PART_DIR)/synth SYN_PARTITION_SDC=$(FAST_PART_SDC) \
  SYN_DEFINES=$(FAST_DEFINE) PART_NETLIST=$(FAST_PART_DIR)/synth/ttd_partition.v PART_SDC=$(FAST_PART_SDC) \
  PART_PLACE=$(FAST_PART_DIR)/place PART_ROUTE=$(FAST_PART_DIR)/route PART_FINAL=$(FAST_PART_DIR)/final \
  PART_VIEWS=$(FAST_PART_DIR)/views PART_DONT_USE_MORE='$(FAST_DONT_USE)'

# The top carries release 1.1's change, from the ECO's patched copy of the
# sources, and is laid out against the grade's partition views. Its abstract
# is release 1.0's, whose pins the partition's floorplan takes, so the top
# reads it from budget/.
FAST_TOP_PART_LEF ?= budget/ttd_partition.lef
FAST_TOP_PART_LIB ?= $(FAST_PART_DIR)/views/ttd_partition_SS.lib
FAST_TOP_PART_LIB_FAST ?= $(FAST_PART_DIR)/views/ttd_partition_FF.lib

# Two top settings differ from 1.2 GHz, both set from the first sign-off
# and flat run of the grade's top. The scan returns from partition 7 missed
# setup in func, so the stations' flops are dealt out to every chain and
# each return stops at a station half way. The repairs after placement had
# merged scan enable groups, one ending with 37 loads behind a BUFx2 at
# 333 ps, so groups within 60 um keep their buffers.
#
# Release 2.1's spares move the spine's cells a little, and the top's
# routed setup slack then came out between -2.6 and +26 ps in the router's
# extraction over the spare layouts that were tried, against +24.8 ps for
# release 2.0. The repairs after the clock tree, after global routing and
# on the routed top therefore work to a setup margin of 15 ps at the grade.
#
# The grade's top meets hold in shift at sign-off, and ECO 2 is made on its
# routed layout of release 2.1 in metal alone, so its routed ECO takes no
# shift repair.
FAST_TOP_LAYOUT = TOP_CHAIN_STATIONS=1 TOP_SCAN_HELD_UM=60 TOP_SETUP_MARGIN=15 TOP_SHIFT_SDC=

FAST_TOP_VARS = $(FAST_TOP_LAYOUT) $(FAST_TOP_SPARES) SYN_TOP_OUT=$(FAST_TOP_DIR)/synth SYN_TOP_SDC=$(FAST_TOP_SDC) SYN_DEFINES=$(FAST_DEFINE) \
  SYN_TOP_RTL="$(ECO1_SYNTH_RTL)" TOP_NETLIST=$(FAST_TOP_DIR)/synth/palila_ttd.v TOP_SDC=$(FAST_TOP_SDC) \
  TOP_DIR=$(FAST_TOP_DIR)/place TOP_CTS_DIR=$(FAST_TOP_DIR)/cts TOP_ROUTE_DIR=$(FAST_TOP_DIR)/route \
  TOP_FINAL_DIR=$(FAST_TOP_DIR)/final TOP_PART_LEF=$(FAST_TOP_PART_LEF) TOP_PART_LIB=$(FAST_TOP_PART_LIB) \
  TOP_PART_LIB_FAST=$(FAST_TOP_PART_LIB_FAST) TOP_PART_GDS=$(FAST_PART_DIR)/final/ttd_partition.gds

FAST_PART_TARGETS := synth-partition place-partition-gpl place-partition route-partition-6_cts \
                     route-partition-7_grt route-partition gds-partition views-partition
FAST_TOP_TARGETS  := synth-top top-gpl place-top top-cts top-grt route-top gds-top

.PHONY: $(addsuffix -fast,$(FAST_PART_TARGETS) $(FAST_TOP_TARGETS))

$(addsuffix -fast,$(FAST_PART_TARGETS)):
	@$(MAKE) --no-print-directory $(@:-fast=) $(FAST_PART_VARS)

$(addsuffix -fast,$(FAST_TOP_TARGETS)): eco1-source
	@$(MAKE) --no-print-directory $(@:-fast=) $(FAST_TOP_VARS)

# The top's layout reads the grade's partition views, which are made first.
$(addsuffix -fast,$(filter-out synth-top,$(FAST_TOP_TARGETS))): views-partition-fast

# BENCH
# The twelve runs of release 1.1's bench, on its patched copy of the sources
# with the grade's define, at the grade's period, in a bench folder of their
# own. The folder is given as an absolute path, because the runs start
# inside the patched copy.
FAST_PERIOD_NS := 0.714286
FAST_BENCH_DIR := $(BUILD)/bench_fast

.PHONY: test-fast signoff-partition-fast signoff-top-fast

# The third reset run takes another seed at the grade. It was picked from
# seeds 1 to 1000 because its random start leaves a lane holding an element
# while reset is asserted, which the grade's lane must clear. Release 1.2's
# three reset runs passed at the grade with that reset removed.
FAST_BENCH_RESET_SEED := 236

test-fast: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) test BUILD=build BENCH_DIR=$(abspath $(FAST_BENCH_DIR)) \
	    BENCH_DEFINES=$(FAST_DEFINE) BENCH_PERIOD=+period_ns=$(FAST_PERIOD_NS) \
	    BENCH_ARGS_reset_third='+test=reset +seed=$(FAST_BENCH_RESET_SEED) +lanes=6 +verilator+rand+reset+2 +verilator+seed+$(FAST_BENCH_RESET_SEED)' \
	    BENCH_RANDOM_reset_third=$(FAST_BENCH_RESET_SEED)

# SIGN-OFF
signoff-partition-fast:
	@$(MAKE) --no-print-directory gds-partition views-partition $(FAST_PART_DIR)/final/partition_routed.png $(FAST_PART_VARS)
	signoff run signoff/ttd_partition_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's GDS holds the grade's partition, and sign-off times the top with
# the grade's partition views, so both are made first.
gds-top-fast: gds-partition-fast

signoff-top-fast:
	@$(MAKE) --no-print-directory views-partition-fast
	@$(MAKE) --no-print-directory gds-top-fast
	signoff run signoff/palila_ttd_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS)
