# Palila-TTD build
.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

include tools/tools.mk
include tb/bench.mk
include tb/checks.mk
include scripts/checks.mk
include scripts/budget.mk
include scripts/release_hashes.mk
include scripts/gating.mk
include flow/partition/partition.mk
include flow/top/top.mk
include flow/handoff/handoff.mk
include flow/eco1/eco1.mk
include flow/fast/fast.mk
include flow/fast/checks.mk
include flow/fast/spares.mk
include flow/eco2/source.mk
include flow/eco2/gds_layers.mk
include flow/eco2/eco2.mk
include flow/eco2/checks.mk
include flow/eco2/handoff.mk

.PHONY: help
help:
	@echo "make test        bench runs on the RTL"
	@echo "make synth       netlists of both levels"
	@echo "make place-partition place-top   both levels through detailed placement"
	@echo "make signoff     every level to GDS, ECO 2 included, then the sign-off command"
	@echo "make signoff-partition-fast signoff-top-fast   the 1.4 GHz grade's levels to GDS, then the sign-off command"
	@echo "make handoff     hand-off views of both levels in build/handoff"
	@echo "make gating-check  clock-gate shares and gating intent on the partition's netlist"

# SIGN-OFF
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Both levels from the sources to GDS, the sign-off command at each level, and
# our own checks, then the same for the ECO's top, and the check that their
# netlists and the partition's DEF are still release 1.2's. Every step runs,
# and the target fails if any of them failed. Since the tops' routed ECO
# repairs hold in shift, the two tops' DEFs are no longer release 1.1's, so
# check-budget-defs is no longer a step (see the README).
SIGNOFF_STEPS := test test-lanes4 four-state signoff-partition check-partition-abstract sram-clocks-bad-input \
                 compare-views compare-views-bad-input \
                 gating-check gating-check-bad-input signoff-top \
                 check-floorplan-placed own-checks scan-shift own-checks-bad-input \
                 eco1-test eco1-four-state signoff-eco1 \
                 own-checks-eco1 scan-shift-eco1 own-checks-eco1-bad-input \
                 check-release-1.2 check-release-1.2-bad-input

# The 1.2 GHz levels and the 1.4 GHz grade build side by side, each grade's
# steps in order and in a log of its own. The grade's log ends with ECO 2,
# which starts from the grade's routed top. The ECO's patched sources, which
# both grades read, are made first.
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-steps
signoff: eco1-source
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-steps SIGNOFF_LIST='$(SIGNOFF_STEPS)' > $(SIGNOFF_LOGS)/1.2.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-steps SIGNOFF_LIST='$(FAST_SIGNOFF_STEPS) $(ECO2_SIGNOFF_STEPS)' > $(SIGNOFF_LOGS)/1.4.log 2>&1; \
	fast=$$?; wait $$!; slow=$$?; \
	for grade in 1.2 1.4; do echo "grade $$grade:"; grep '^=== ' $(SIGNOFF_LOGS)/$$grade.log; done; \
	echo "logs in $(SIGNOFF_LOGS)"; [ $$slow -eq 0 ] && [ $$fast -eq 0 ]

signoff-steps:
	@status=0; for step in $(SIGNOFF_LIST); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== $$step FAILED"; status=1; }; \
	done; exit $$status
