# SPARE CELLS
# The spares of both grade levels, read from their routed DEFs: mix, names,
# ties, fixed places, flops, the 1% share, the floors, and the counts and
# distances that the record gives.
SPARES_DIR    := $(BUILD)/checks/spares
SPARES_PYTHON ?= python3
SPARES_CHECK  := $(SPARES_PYTHON) scripts/spare_report.py

.PHONY: spares-fast spares-fast-bad-input

spares-fast:
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --level partition --def $(FAST_PART_DIR)/final/ttd_partition.def \
	    --tile-um $(PART_SPARE_TILE_UM) --flop-um $(PART_SPARE_FLOP_UM) --report $(SPARES_DIR)/partition.txt
	$(SPARES_CHECK) --level top --def $(FAST_TOP_DIR)/final/palila_ttd.def \
	    --spine-um $(TOP_SPARE_SPINE_UM) --flop-um $(TOP_SPARE_FLOP_UM) --report $(SPARES_DIR)/top.txt

# The check must fail on a partition whose group 0 lost its NAND's tie and
# its fixed place, on a top without the groups of one spine segment, and on
# a DEF that isn't there.
spares-fast-bad-input:
	@mkdir -p $(SPARES_DIR)/bad_input
	sed -E -e '/^ *- spare_0_nand0 /s/\+ FIXED/+ PLACED/' \
	    -e 's/\( spare_0_nand0 A \)//' $(FAST_PART_DIR)/final/ttd_partition.def > $(SPARES_DIR)/bad_input/untied.def
	@! cmp -s $(FAST_PART_DIR)/final/ttd_partition.def $(SPARES_DIR)/bad_input/untied.def \
	    || { echo "spares: group 0 has no NAND to untie"; exit 1; }
	@$(SPARES_CHECK) --level partition --def $(SPARES_DIR)/bad_input/untied.def > $(SPARES_DIR)/bad_input/untied.log 2>&1; \
	status=$$?; grep '^FAIL' $(SPARES_DIR)/bad_input/untied.log; \
	if [ $$status -ne 1 ] || ! grep -q 'spare_0_nand0: PLACED' $(SPARES_DIR)/bad_input/untied.log; then \
	    echo "spares: passed a spare that is not fixed (exit $$status)"; exit 1; fi
	@group=$$(awk '$$4 == "no_flop" && $$2 > 400 { print $$1; exit }' $(FAST_TOP_DIR)/place/4_gpl.spares.rpt); \
	test -n "$$group" || { echo "spares: no spine group without a flop east of 400 um"; exit 1; }; \
	grep -v -E "^ *- $${group}_[a-z0-9]+ " $(FAST_TOP_DIR)/final/palila_ttd.def > $(SPARES_DIR)/bad_input/no_group.def; \
	$(SPARES_CHECK) --level top --def $(SPARES_DIR)/bad_input/no_group.def > $(SPARES_DIR)/bad_input/no_group.log 2>&1; \
	status=$$?; grep '^FAIL' $(SPARES_DIR)/bad_input/no_group.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  spine .*: no group' $(SPARES_DIR)/bad_input/no_group.log; then \
	    echo "spares: passed a spine segment without a group (exit $$status)"; exit 1; fi
	@$(SPARES_CHECK) --level top --def $(SPARES_DIR)/bad_input/missing.def > $(SPARES_DIR)/bad_input/missing.log 2>&1; \
	status=$$?; cat $(SPARES_DIR)/bad_input/missing.log; \
	if [ $$status -ne 2 ]; then echo "spares: passed a missing DEF (exit $$status)"; exit 1; fi
	@echo "spares: the check fails on all three bad inputs"

# SPARE POWER
# Leakage and clock power of the spares at TT, for the record.
spare_power = env SPARE_POWER_LEFS='$(1)' SPARE_POWER_LIBS='$(2)' SPARE_POWER_DEF=$(3) SPARE_POWER_SPEF=$(4) \
  SPARE_POWER_SDC=$(5) SPARE_POWER_REPORT=$(SPARES_DIR)/$(6) $(PNR) flow/fast/spare_power.tcl \
  > $(SPARES_DIR)/$(6).log 2>&1 || { tail -n 20 $(SPARES_DIR)/$(6).log; exit 1; }

SPARES_RAM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram_256x64.lef)
SPARES_RAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_128x64.lib fakeram_256x64.lib)
SPARES_PART     := $(FAST_PART_DIR)/final/ttd_partition
SPARES_TOP      := $(FAST_TOP_DIR)/final/palila_ttd

.PHONY: spares-power-fast
spares-power-fast:
	@mkdir -p $(SPARES_DIR)
	$(call spare_power,$(SPARES_RAM_LEFS),$(SPARES_RAM_LIBS),$(SPARES_PART).def,$(SPARES_PART).spef,$(FAST_PART_SDC),partition_power)
	$(call spare_power,$(FAST_PART_DIR)/views/ttd_partition.lef,$(FAST_PART_DIR)/views/ttd_partition_TT.lib,$(SPARES_TOP).def,$(SPARES_TOP).spef,$(FAST_TOP_SDC),top_power)
	@for level in partition top; do \
	  awk -v level=$$level '$$5 ~ /^spare_/ { cells++; total += $$4; leakage += $$3; if ($$5 ~ /_flop$$/) flops += $$4 } \
	    END { if (cells == 0) { print level ": no spare cells in the power report"; exit 1 } \
	          printf "%s: %d spare cells, %.4f mW, of which flops %.4f mW, leakage %.4f uW\n", \
	                 level, cells, total * 1e3, flops * 1e3, leakage * 1e6 }' $(SPARES_DIR)/$${level}_power.cells || exit 1; \
	done
