# PARTITION BUDGET
# Both tops are laid out against release 1.0's partition views in budget/, so
# their routed DEFs stay those of release 1.1 whatever the partition build
# gives, and the rebuilt partition must stay inside those views at every pin.
BUDGET_DIR       := budget
BUDGET_CHECKS    := $(BUILD)/checks
BUDGET_BAD       := $(BUDGET_CHECKS)/bad_input/budget
BUDGET_PYTHON    ?= python3
BUDGET_NEW_VIEWS ?= $(BUILD)/ttd_partition/views

# ROUTED DEFS
# The DEFs are named by their paths inside the build folder, as in the record.
BUDGET_DEF_RECORD := scripts/budget_defs.sha256
BUDGET_DEF_FILES  := palila_ttd/final/palila_ttd.def palila_ttd_eco1/final/palila_ttd.def

# $(call budget_defs,folder,report) compares the DEFs under the folder with
# the record and fails on a missing file, a missing record line or a change.
budget_defs = mkdir -p $(dir $(2)) && : > $(2) && status=0 && for def in $(BUDGET_DEF_FILES); do \
  expected=$$(awk -v path="$$def" '$$2 == path { print $$1 }' $(BUDGET_DEF_RECORD)); \
  actual=$$(sha256sum < $(1)/$$def | cut -d' ' -f1); \
  if [ -z "$$expected" ]; then verdict="FAIL, not in $(BUDGET_DEF_RECORD)"; status=1; \
  elif [ -z "$$actual" ]; then verdict="FAIL, not readable"; status=1; \
  elif [ "$$actual" != "$$expected" ]; then verdict="FAIL, differs from release 1.1"; status=1; \
  else verdict="equal to release 1.1"; fi; \
  echo "$(1)/$$def: $$verdict" | tee -a $(2); \
  done; exit $$status

.PHONY: check-budget-defs check-budget-defs-bad-input compare-views compare-views-bad-input

check-budget-defs:
	@$(call budget_defs,$(BUILD),$(BUDGET_CHECKS)/budget_defs.txt)

# The top's DEF is copied with one cell moved by one site, and the ECO's
# unchanged, so that the check must name the top's DEF alone.
check-budget-defs-bad-input:
	@rm -rf $(BUDGET_BAD)/defs
	@mkdir -p $(BUDGET_BAD)/defs/palila_ttd/final $(BUDGET_BAD)/defs/palila_ttd_eco1/final
	awk '!moved && match($$0, /\+ PLACED \( [0-9]+/) { \
	       x = substr($$0, RSTART + 11, RLENGTH - 11); \
	       $$0 = substr($$0, 1, RSTART + 10) (x + 54) substr($$0, RSTART + RLENGTH); moved = 1 } \
	     { print } END { exit !moved }' \
	  $(BUILD)/palila_ttd/final/palila_ttd.def > $(BUDGET_BAD)/defs/palila_ttd/final/palila_ttd.def
	cp $(BUILD)/palila_ttd_eco1/final/palila_ttd.def $(BUDGET_BAD)/defs/palila_ttd_eco1/final/palila_ttd.def
	@($(call budget_defs,$(BUDGET_BAD)/defs,$(BUDGET_BAD)/budget_defs.txt)) > $(BUDGET_BAD)/budget_defs.log 2>&1; \
	status=$$?; cat $(BUDGET_BAD)/budget_defs.log; \
	[ $$status -ne 0 ] || { echo "check-budget-defs passed a moved cell"; exit 1; }; \
	grep -q 'palila_ttd/final/palila_ttd.def: FAIL' $(BUDGET_BAD)/budget_defs.txt \
	  || { echo "check-budget-defs did not name the changed DEF"; exit 1; }; \
	grep -q 'palila_ttd_eco1/final/palila_ttd.def: equal' $(BUDGET_BAD)/budget_defs.txt \
	  || { echo "check-budget-defs failed the unchanged DEF"; exit 1; }
	@echo "check-budget-defs fails on the moved cell"

# TIMING VIEWS
# $(call budget_compare,SS view,FF view,report)
budget_compare = $(BUDGET_PYTHON) scripts/compare_views.py \
  --slow $(BUDGET_DIR)/ttd_partition_SS.lib $(1) --fast $(BUDGET_DIR)/ttd_partition_FF.lib $(2) --report $(3)

compare-views:
	@mkdir -p $(BUDGET_CHECKS)
	@$(call budget_compare,$(BUDGET_NEW_VIEWS)/ttd_partition_SS.lib,$(BUDGET_NEW_VIEWS)/ttd_partition_FF.lib,$(BUDGET_CHECKS)/view_compare.txt)

# The bad inputs are made from the budget's own SS view, which passes against
# itself, so that each case fails on its one change and not on the state of
# the partition build: one late output delay 10 ps longer (rdo_valid), one
# pin removed (spo_valid), and one attribute that the script does not read.
budget_expect = $(call budget_compare,$(BUDGET_BAD)/$(1).lib,$(BUDGET_DIR)/ttd_partition_FF.lib,$(BUDGET_BAD)/$(1).txt) \
  > $(BUDGET_BAD)/$(1).log 2>&1; status=$$?; cat $(BUDGET_BAD)/$(1).log; \
  [ $$status -eq $(2) ] || { echo "compare_views gave exit $$status on $(1), expected $(2)"; exit 1; }; \
  grep -q '$(3)' $(BUDGET_BAD)/$(1).log || { echo "compare_views did not report $(3) on $(1)"; exit 1; }

compare-views-bad-input:
	@mkdir -p $(BUDGET_BAD)
	cp $(BUDGET_DIR)/ttd_partition_SS.lib $(BUDGET_BAD)/same.lib
	@$(call budget_expect,same,0,PASS)
	awk '/pin\("rdo_valid"\)/ { pin = 1 } \
	     pin && /timing\(\)/ { early = 0 } \
	     pin && /sdf_cond/ { early = 1 } \
	     pin && !early && !done && match($$0, /values\("[-0-9.]+/) { \
	       value = substr($$0, RSTART + 8, RLENGTH - 8); \
	       $$0 = substr($$0, 1, RSTART + 7) (value + 10) substr($$0, RSTART + RLENGTH); done = 1 } \
	     { print } END { exit !done }' $(BUDGET_DIR)/ttd_partition_SS.lib > $(BUDGET_BAD)/longer_output.lib
	@$(call budget_expect,longer_output,1,late of rdo_valid cell_rise is 10.00 ps outside)
	awk '/^ *pin\("spo_valid"\)/ { skip = 1; depth = 0; found = 1 } \
	     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	     { print } END { exit !found }' $(BUDGET_DIR)/ttd_partition_SS.lib > $(BUDGET_BAD)/missing_pin.lib
	@$(call budget_expect,missing_pin,1,pin spo_valid of the budget is missing)
	awk '{ print } /^ *pin\("rdo_bank"\)/ && !done { print "      function : \"rdo_valid\";"; done = 1 } \
	     END { exit !done }' $(BUDGET_DIR)/ttd_partition_SS.lib > $(BUDGET_BAD)/unread.lib
	@$(call budget_expect,unread,2,pin attribute function is not read here)
	@echo "compare_views fails on the longer output delay, the missing pin and the unread attribute"

# PORT PATHS
# The worst path at every port of the built partition, cut into clock,
# register, port cell, cells and wire, against the same paths of a reference
# partition, by pin group of the view comparison, with the clock arrival at
# every port-facing register. PORT_REFERENCE names the final folder of the
# reference's routed partition (11_final.odb and ttd_partition.spef), such as
# release 1.0's, which commit 45bb1b9 builds.
PORT_REFERENCE ?=
PORT_FINAL     ?= $(BUILD)/ttd_partition/final
PORT_DIR       ?= $(BUDGET_CHECKS)/port_paths
PORT_LABELS    ?= reference new

.PHONY: port-paths
port-paths: $(PORT_FINAL)/11_final.odb $(BUDGET_NEW_VIEWS)/ttd_partition_SS.lib $(BUDGET_NEW_VIEWS)/ttd_partition_FF.lib
	@test -f "$(PORT_REFERENCE)/11_final.odb" || { echo "port paths: PORT_REFERENCE names no routed partition"; exit 1; }
	@mkdir -p $(PORT_DIR)/reference $(PORT_DIR)/new
	@for side in reference new; do for corner in SS FF; do \
	  final=$$([ $$side = reference ] && echo $(PORT_REFERENCE) || echo $(PORT_FINAL)); \
	  env PORT_CORNER=$$corner PORT_FINAL=$$final PORT_SDC=$(PART_SDC) \
	    PORT_PATHS=$(PORT_DIR)/$$side/paths_$$corner.tsv PORT_ARRIVALS=$(PORT_DIR)/$$side/arrivals_$$corner.tsv \
	    $(PNR) scripts/port_paths.tcl > $(PORT_DIR)/$$side/$$corner.log 2>&1 \
	    || { tail -n 20 $(PORT_DIR)/$$side/$$corner.log; echo "port paths: $$side $$corner failed"; exit 1; }; \
	done; done
	$(BUDGET_PYTHON) scripts/port_table.py --budget $(BUDGET_DIR)/ttd_partition_SS.lib $(BUDGET_DIR)/ttd_partition_FF.lib \
	    --views $(BUDGET_NEW_VIEWS)/ttd_partition_SS.lib $(BUDGET_NEW_VIEWS)/ttd_partition_FF.lib \
	    --reference $(PORT_DIR)/reference --new $(PORT_DIR)/new --label $(PORT_LABELS) \
	    --groups $(PORT_DIR)/groups.rst --registers $(PORT_DIR)/registers.tsv
