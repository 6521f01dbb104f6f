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
