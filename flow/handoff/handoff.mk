# HAND-OFF
# make handoff brings the final layouts, the partition's views and the flat
# timing up to date, then gathers them with handoff-views. handoff-views and
# handoff-commit-views read only what is built already, so they do not start
# a layout stage.
HANDOFF           := $(BUILD)/handoff
HANDOFF_WORK      := $(BUILD)/handoff_work
HANDOFF_PART      := $(HANDOFF)/ttd_partition
HANDOFF_TOP       := $(HANDOFF)/palila_ttd
HANDOFF_TIMING    := $(HANDOFF)/timing
HANDOFF_COMMITTED ?= views
HANDOFF_PYTHON    ?= python3
HANDOFF_CORNERS   := SS TT FF

HANDOFF_PART_FINAL := $(BUILD)/ttd_partition/final
HANDOFF_PART_VIEWS := $(BUILD)/ttd_partition/views
HANDOFF_TOP_FINAL  := $(BUILD)/palila_ttd/final

# A comment on the first line of a built LEF or Liberty view gives way to
# ours, so that a committed copy says what made it and equals the hand-off
# copy byte for byte.
HANDOFF_NOTE     = Generated from the routed $(1) by flow/$(2) and make handoff, do not edit
HANDOFF_PART_LEF := \# $(call HANDOFF_NOTE,ttd_partition,partition/views.tcl)
HANDOFF_PART_LIB := /* $(call HANDOFF_NOTE,ttd_partition,partition/views.tcl) */
HANDOFF_TOP_LEF  := \# $(call HANDOFF_NOTE,palila_ttd,handoff/level_views.tcl)

# $(1): first line, $(2): built view, $(3): hand-off copy
define handoff_with_note
	@{ printf '%s\n' '$(1)'; sed -E '1{/^(#|\/\*.*\*\/$$)/d}' $(2); } > $(3)

endef

HANDOFF_PART_VIEW_FILES := ttd_partition.lef $(foreach corner,$(HANDOFF_CORNERS),ttd_partition_$(corner).lib)

# PARASITICS
# The kit's extraction rules hold a single model with no corner tables, so
# one SPEF a level serves every corner. The hand-off takes the parasitics
# that flat timing read, and fails should the corners ever differ.
HANDOFF_SPEF_TARGET_signoff = signoff-$(1)
HANDOFF_SPEF_TARGET_flow    = $(if $(filter partition,$(1)),route-partition,top-final)
HANDOFF_SPEF_TARGET         = $(HANDOFF_SPEF_TARGET_$(CHK_PARASITICS))

# $(1): design
define handoff_parasitics
	@for corner in $(HANDOFF_CORNERS); do \
	  cmp -s $(call CHK_SPEF,$(1),SS) $(call CHK_SPEF,$(1),$$corner) \
	    || { echo "handoff: $(1) parasitics differ at $$corner, hand off one SPEF a corner"; exit 1; }; \
	done
	cp $(call CHK_SPEF,$(1),SS) $(HANDOFF)/$(1)/$(1).spef

endef

# NETLISTS
# One session a level, from its final database. The top's session also
# writes the top's abstract.
# $(1): design, $(2): database, $(3): 1 to write the abstract
define handoff_netlists
	@echo "handoff: netlists of $(1)"
	@env HANDOFF_DESIGN=$(1) HANDOFF_ODB=$(2) HANDOFF_FOLDER=$(HANDOFF_WORK)/$(1) HANDOFF_ABSTRACT=$(3) \
	  $(PNR) flow/handoff/level_views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1; \
	grep -q '^views of $(1) written' $(HANDOFF_WORK)/$(1).log \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: the $(1) session did not finish"; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/

endef

# FLAT TIMING
# The tables are drawn from the flat check's session reports, which must be
# newer than the netlists and parasitics that they read, and end on their
# verdict lines.
HANDOFF_FLAT_SESSIONS := $(foreach corner,$(CHK_FLAT_CORNERS),$(foreach mode,$(CHK_MODES),$(corner)_$(mode)))
HANDOFF_FLAT_INPUTS   := $(CHK_TOP_NETLIST) $(CHK_PART_NETLIST) \
  $(foreach corner,$(CHK_FLAT_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner)) $(call CHK_SPEF,ttd_partition,$(corner)))

# INPUTS
HANDOFF_INPUTS := $(HANDOFF_PART_FINAL)/ttd_partition.gds $(HANDOFF_PART_FINAL)/11_final.odb \
  $(addprefix $(HANDOFF_PART_VIEWS)/,$(HANDOFF_PART_VIEW_FILES)) \
  $(HANDOFF_TOP_FINAL)/palila_ttd.gds $(HANDOFF_TOP_FINAL)/11_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner)) $(call CHK_SPEF,ttd_partition,$(corner))) \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(CHK_DIR)/flat_timing/$(session).txt) \
  $(foreach mode,$(CHK_MODES),constraints/ttd_partition_$(mode).sdc constraints/palila_ttd_$(mode).sdc)

# MANIFEST
# Every file of the hand-off and the make target that built it.
HANDOFF_ENTRIES := \
  ttd_partition/ttd_partition.gds:gds-partition \
  $(foreach file,$(HANDOFF_PART_VIEW_FILES),ttd_partition/$(file):views-partition) \
  ttd_partition/ttd_partition.v:handoff-views \
  ttd_partition/ttd_partition_physical.v:handoff-views \
  ttd_partition/ttd_partition.spef:$(call HANDOFF_SPEF_TARGET,partition) \
  palila_ttd/palila_ttd.gds:gds-top \
  palila_ttd/palila_ttd.lef:handoff-views \
  palila_ttd/palila_ttd.v:handoff-views \
  palila_ttd/palila_ttd_physical.v:handoff-views \
  palila_ttd/palila_ttd.spef:$(call HANDOFF_SPEF_TARGET,top) \
  $(foreach mode,$(CHK_MODES),ttd_partition/ttd_partition_$(mode).sdc:handoff-views palila_ttd/palila_ttd_$(mode).sdc:handoff-views) \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),timing/flat_$(session).txt:flat-timing) \
  timing/flat_slack.txt:handoff-views

.PHONY: handoff handoff-views handoff-partition-views handoff-commit-views

# A flat run with misses is handed off with its verdict. A session that could
# not run stops handoff-views, which finds no verdict line in its report.
handoff: gds-partition views-partition gds-top
	@$(MAKE) --no-print-directory flat-timing || echo "handoff: flat timing has misses, see its tables"
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@status=0; for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: missing or empty $$input"; status=1; }; \
	done; exit $$status
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_TIMING) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-partition-views
	cp $(HANDOFF_PART_FINAL)/ttd_partition.gds $(HANDOFF_PART)/
	cp $(HANDOFF_TOP_FINAL)/palila_ttd.gds $(HANDOFF_TOP)/
	$(call handoff_netlists,ttd_partition,$(HANDOFF_PART_FINAL)/11_final.odb,0)
	$(call handoff_netlists,palila_ttd,$(HANDOFF_TOP_FINAL)/11_final.odb,1)
	$(call handoff_with_note,$(HANDOFF_TOP_LEF),$(HANDOFF_WORK)/palila_ttd/palila_ttd.lef,$(HANDOFF_TOP)/palila_ttd.lef)
	$(call handoff_parasitics,ttd_partition)
	$(call handoff_parasitics,palila_ttd)
	cp $(foreach mode,$(CHK_MODES),constraints/ttd_partition_$(mode).sdc) $(HANDOFF_PART)/
	cp $(foreach mode,$(CHK_MODES),constraints/palila_ttd_$(mode).sdc) $(HANDOFF_TOP)/
	@$(HANDOFF_PYTHON) flow/handoff/flat_tables.py \
	  $(foreach session,$(HANDOFF_FLAT_SESSIONS),--session $(subst _, ,$(session)) $(CHK_DIR)/flat_timing/$(session).txt) \
	  --inputs $(HANDOFF_FLAT_INPUTS) --output $(HANDOFF_TIMING)/flat_slack.txt > $(HANDOFF_WORK)/flat_slack.log \
	  || { cat $(HANDOFF_WORK)/flat_slack.log; exit 1; }
	@for session in $(HANDOFF_FLAT_SESSIONS); do \
	  cp $(CHK_DIR)/flat_timing/$$session.txt $(HANDOFF_TIMING)/flat_$$session.txt; \
	done
	@tail -n $(words $(HANDOFF_FLAT_SESSIONS)) $(HANDOFF_TIMING)/flat_slack.txt
	@$(HANDOFF_PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --output $(HANDOFF)/MANIFEST.txt \
	  $(foreach entry,$(HANDOFF_ENTRIES),--entry $(subst :, ,$(entry)))

# The partition's abstract and timing views, which chip integration reads
# first, with our first line.
handoff-partition-views:
	@for view in $(HANDOFF_PART_VIEW_FILES); do \
	  test -s $(HANDOFF_PART_VIEWS)/$$view || { echo "handoff: missing or empty $(HANDOFF_PART_VIEWS)/$$view"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_PART)
	$(call handoff_with_note,$(HANDOFF_PART_LEF),$(HANDOFF_PART_VIEWS)/ttd_partition.lef,$(HANDOFF_PART)/ttd_partition.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_with_note,$(HANDOFF_PART_LIB),$(HANDOFF_PART_VIEWS)/ttd_partition_$(corner).lib,$(HANDOFF_PART)/ttd_partition_$(corner).lib))

# The committed copies equal the hand-off copies byte for byte.
handoff-commit-views: handoff-partition-views
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_PART)/,$(HANDOFF_PART_VIEW_FILES)) $(HANDOFF_COMMITTED)/
	@cd $(HANDOFF_COMMITTED) && md5sum $(HANDOFF_PART_VIEW_FILES)
