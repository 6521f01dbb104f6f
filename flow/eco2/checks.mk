# ECO 2: OWN CHECKS
# The grade's top checks run again on the ECO's top, with release 2.1's
# partition: flat timing at every placement in both modes, the clock report,
# the SLVT share and the floorplan. The ECO's clock arrivals are compared
# with release 2.1's, and its GDS with release 2.1's layer by layer.
CHK_ECO2_DIR    := $(BUILD)/checks/fast_eco2
CHK_ECO2_CHECKS := flat-timing clock-report slvt-share check-top-floorplan clock-compare
CHK_ECO2 = CHK_PART_UTILIZATION_PCT=$(FAST_UTILIZATION_PCT) CHK_STAGE=final CHK_TOP_LEVEL=palila_ttd_fast_eco2 \
  CHK_PART_LEVEL=ttd_partition_fast CHK_SDC_func=$(FAST_TOP_SDC) CHK_SDC_shift=constraints/palila_ttd_shift.sdc \
  CHK_DIR=$(CHK_ECO2_DIR) CHK_CHECKS='$(CHK_ECO2_CHECKS)' CHK_CLOCK_RELEASE=$(CHK_FAST_DIR)/clock_report/SS_func.txt

.PHONY: own-checks-eco2 own-checks-eco2-bad-input scan-shift-eco2 gds-layers-eco2

own-checks-eco2:
	@$(MAKE) --no-print-directory own-checks $(CHK_ECO2)

own-checks-eco2-bad-input:
	@$(MAKE) --no-print-directory own-checks-bad-input $(CHK_ECO2)

scan-shift-eco2:
	$(call scan_shift,top_fast_eco2,palila_ttd,$(ECO2_DIR)/final/palila_ttd.v $(FAST_PART_DIR)/final/ttd_partition.v)

# The masks that the change needs, from release 2.1's GDS and the ECO's. The
# base layers must be release 2.1's.
gds-layers-eco2:
	@$(MAKE) --no-print-directory gds-layers GDS_LAYERS_BEFORE=$(FAST_TOP_DIR)/final/palila_ttd.gds \
	    GDS_LAYERS_AFTER=$(ECO2_DIR)/final/palila_ttd.gds GDS_LAYERS_EXPECT=base

# SIGN-OFF STEPS
# Release 2.2 adds the ECO level to the grade's steps, after release 2.1's.
ECO2_SIGNOFF_STEPS := eco2-test eco2-test-lanes4 eco2-four-state eco2-test-bad-input signoff-eco2 \
                      own-checks-eco2 scan-shift-eco2 own-checks-eco2-bad-input gds-layers-eco2 gds-layers-bad-input \
                      eco2-route-bad-input
