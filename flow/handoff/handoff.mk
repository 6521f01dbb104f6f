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

# RELEASE 1.1
# The top after ECO 1, beside release 1.0's, with the same partition.
HANDOFF_ECO1       := $(HANDOFF)/palila_ttd_1.1
HANDOFF_ECO1_FINAL := $(BUILD)/palila_ttd_eco1/final
HANDOFF_DEF_LEFS   := $(TOP_LEFS)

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
HANDOFF_SPEF_TARGET_flow    = $(if $(filter partition,$(1)),route-partition,$(if $(filter eco1,$(1)),gds-eco1,top-final))
HANDOFF_SPEF_TARGET         = $(HANDOFF_SPEF_TARGET_$(CHK_PARASITICS))

# $(1): design, $(2): hand-off folder, $(3): level, if not the design's name
define handoff_parasitics
	@for corner in $(HANDOFF_CORNERS); do \
	  cmp -s $(call CHK_SPEF,$(1),SS,$(3)) $(call CHK_SPEF,$(1),$$corner,$(3)) \
	    || { echo "handoff: $(2) parasitics differ at $$corner, hand off one SPEF a corner"; exit 1; }; \
	done
	cp $(call CHK_SPEF,$(1),SS,$(3)) $(HANDOFF)/$(2)/$(1).spef

endef

# NETLISTS
# One session a level, from its final database, or from its final DEF where
# it has no database of its own. The top's session also writes the top's
# abstract.
# $(1): design, $(2): database or DEF, $(3): 1 to write the abstract,
# $(4): work folder, $(5): hand-off folder that takes the netlists, if any
define handoff_netlists
	@echo "handoff: $(if $(5),netlists,abstract) of $(4)"
	@env HANDOFF_DESIGN=$(1) $(if $(filter %.def,$(2)),HANDOFF_DEF=$(2) HANDOFF_LEFS='$(HANDOFF_DEF_LEFS)',HANDOFF_ODB=$(2)) \
	  HANDOFF_FOLDER=$(HANDOFF_WORK)/$(4) HANDOFF_ABSTRACT=$(3) \
	  $(PNR) flow/handoff/level_views.tcl > $(HANDOFF_WORK)/$(4).log 2>&1; \
	grep -q '^views of $(1) written' $(HANDOFF_WORK)/$(4).log \
	  || { tail -n 20 $(HANDOFF_WORK)/$(4).log; echo "handoff: the $(4) session did not finish"; exit 1; }
	$(if $(5),mv $(HANDOFF_WORK)/$(4)/$(1).v $(HANDOFF_WORK)/$(4)/$(1)_physical.v $(HANDOFF)/$(5)/)

endef

# ABSTRACT OF RELEASE 1.1
# The ECO must leave the top's abstract as it was, so that chip integration
# keeps release 1.0's LEF. Both abstracts are written from the final DEFs,
# because an abstract written from the database lists the supply pins last,
# and one written from a DEF lists them first.
# $(1): release 1.0's abstract, $(2): release 1.1's
HANDOFF_SAME_ABSTRACT = cmp $(1) $(2) \
  || { diff $(1) $(2) | head -n 20; echo "handoff: the abstract of release 1.1 differs from release 1.0's"; false; }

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
  $(foreach mode,$(CHK_MODES),constraints/ttd_partition_$(mode).sdc constraints/palila_ttd_$(mode).sdc) \
  $(HANDOFF_TOP_FINAL)/palila_ttd.def $(HANDOFF_ECO1_FINAL)/palila_ttd.def $(HANDOFF_ECO1_FINAL)/palila_ttd.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner),palila_ttd_eco1))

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
  timing/flat_slack.txt:handoff-views \
  palila_ttd_1.1/palila_ttd.gds:gds-eco1 \
  palila_ttd_1.1/palila_ttd.v:handoff-views \
  palila_ttd_1.1/palila_ttd_physical.v:handoff-views \
  palila_ttd_1.1/palila_ttd.spef:$(call HANDOFF_SPEF_TARGET,eco1) \
  $(foreach mode,$(CHK_MODES),palila_ttd_1.1/palila_ttd_$(mode).sdc:handoff-views)

.PHONY: handoff handoff-views handoff-partition-views handoff-commit-views handoff-abstract-bad-input

# A flat run with misses is handed off with its verdict. A session that could
# not run stops handoff-views, which finds no verdict line in its report.
# handoff-views empties the whole hand-off, so the 1.4 GHz grade and ECO 2
# are gathered after it.
handoff: gds-partition views-partition gds-top gds-eco1
	@$(MAKE) --no-print-directory flat-timing || echo "handoff: flat timing has misses, see its tables"
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-fast
	@$(MAKE) --no-print-directory gds-eco2
	@$(MAKE) --no-print-directory handoff-eco2

handoff-views:
	@status=0; for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: missing or empty $$input"; status=1; }; \
	done; exit $$status
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_TIMING) $(HANDOFF_ECO1) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-partition-views
	@cmp $(HANDOFF_PART)/ttd_partition.lef budget/ttd_partition.lef \
	  || { echo "handoff: the partition's abstract differs from release 1.0's in budget/"; exit 1; }
	@echo "handoff: the partition keeps release 1.0's abstract"
	cp $(HANDOFF_PART_FINAL)/ttd_partition.gds $(HANDOFF_PART)/
	cp $(HANDOFF_TOP_FINAL)/palila_ttd.gds $(HANDOFF_TOP)/
	$(call handoff_netlists,ttd_partition,$(HANDOFF_PART_FINAL)/11_final.odb,0,ttd_partition,ttd_partition)
	$(call handoff_netlists,palila_ttd,$(HANDOFF_TOP_FINAL)/11_final.odb,1,palila_ttd,palila_ttd)
	$(call handoff_with_note,$(HANDOFF_TOP_LEF),$(HANDOFF_WORK)/palila_ttd/palila_ttd.lef,$(HANDOFF_TOP)/palila_ttd.lef)
	$(call handoff_parasitics,ttd_partition,ttd_partition)
	$(call handoff_parasitics,palila_ttd,palila_ttd)
	cp $(foreach mode,$(CHK_MODES),constraints/ttd_partition_$(mode).sdc) $(HANDOFF_PART)/
	cp $(foreach mode,$(CHK_MODES),constraints/palila_ttd_$(mode).sdc) $(HANDOFF_TOP)/
	cp $(HANDOFF_ECO1_FINAL)/palila_ttd.gds $(HANDOFF_ECO1)/
	$(call handoff_netlists,palila_ttd,$(HANDOFF_ECO1_FINAL)/palila_ttd.def,1,palila_ttd_1.1,palila_ttd_1.1)
	$(call handoff_netlists,palila_ttd,$(HANDOFF_TOP_FINAL)/palila_ttd.def,1,palila_ttd_1.0_def,)
	@$(call HANDOFF_SAME_ABSTRACT,$(HANDOFF_WORK)/palila_ttd_1.0_def/palila_ttd.lef,$(HANDOFF_WORK)/palila_ttd_1.1/palila_ttd.lef)
	@echo "handoff: release 1.1 keeps release 1.0's abstract"
	$(call handoff_parasitics,palila_ttd,palila_ttd_1.1,palila_ttd_eco1)
	cp $(foreach mode,$(CHK_MODES),constraints/palila_ttd_$(mode).sdc) $(HANDOFF_ECO1)/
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

# The comparison of abstracts must fail where one pin of release 1.1's top
# has moved by 0.1 um. The abstracts are those of the last handoff-views.
handoff-abstract-bad-input:
	@mkdir -p $(HANDOFF_WORK)/bad_input
	awk '/^  PIN clk$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %g %s %g %s ;", $$2 + 0.1, $$3, $$4 + 0.1, $$5); pin = 0 } \
	  { print }' $(HANDOFF_WORK)/palila_ttd_1.1/palila_ttd.lef > $(HANDOFF_WORK)/bad_input/moved_clk.lef
	@if $(call HANDOFF_SAME_ABSTRACT,$(HANDOFF_WORK)/palila_ttd_1.0_def/palila_ttd.lef,$(HANDOFF_WORK)/bad_input/moved_clk.lef); then \
	  echo "handoff: the comparison passed a moved clk pin"; exit 1; fi
	@echo "handoff: the comparison of abstracts fails on a moved pin"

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

# 1.4 GHZ GRADE
# The grade's views go beside the 1.2 GHz ones, in folders of their own, and
# handoff-views-fast renews only those folders and the manifest.
HANDOFF_FAST_PART   := $(HANDOFF)/ttd_partition_fast
HANDOFF_FAST_TOP    := $(HANDOFF)/palila_ttd_fast
HANDOFF_FAST_TIMING := $(HANDOFF)/timing_fast
HANDOFF_FAST_WORK   := $(HANDOFF_WORK)/fast
HANDOFF_FAST_CHK    := $(BUILD)/checks/fast

HANDOFF_FAST_PART_FINAL = $(FAST_PART_DIR)/final
HANDOFF_FAST_PART_VIEWS = $(FAST_PART_DIR)/views
HANDOFF_FAST_TOP_FINAL  = $(FAST_TOP_DIR)/final
HANDOFF_FAST_PART_SDC   = $(FAST_PART_SDC) constraints/ttd_partition_shift.sdc
HANDOFF_FAST_TOP_SDC    = $(FAST_TOP_SDC) constraints/palila_ttd_shift.sdc

HANDOFF_FAST_PART_LEF := \# $(call HANDOFF_NOTE,ttd_partition_fast,partition/views.tcl)
HANDOFF_FAST_PART_LIB := /* $(call HANDOFF_NOTE,ttd_partition_fast,partition/views.tcl) */
HANDOFF_FAST_TOP_LEF  := \# $(call HANDOFF_NOTE,palila_ttd_fast,handoff/level_views.tcl)

# The grade's partition is placed in release 1.0's outline with its pins, so
# its abstract must equal release 1.0's in every line but our first.
# $(1): release 1.0's abstract, $(2): the grade's
HANDOFF_FAST_SAME_ABSTRACT = cmp -s <(tail -n +2 $(1)) <(tail -n +2 $(2)) \
  || { diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) | head -n 20; \
       echo "handoff: the grade's partition abstract differs from release 1.0's in budget/"; false; }

HANDOFF_FAST_SPEF_TARGET_signoff = signoff-$(1)-fast
HANDOFF_FAST_SPEF_TARGET_flow    = $(if $(filter partition,$(1)),route-partition-fast,gds-top-fast)
HANDOFF_FAST_SPEF_TARGET         = $(HANDOFF_FAST_SPEF_TARGET_$(CHK_PARASITICS))

# Flat timing of the grade, with the flat check's settings for its levels.
HANDOFF_FAST_CHECKS = CHK_STAGE=final CHK_TOP_LEVEL=palila_ttd_fast CHK_PART_LEVEL=ttd_partition_fast \
  CHK_SDC_func=$(FAST_TOP_SDC) CHK_SDC_shift=constraints/palila_ttd_shift.sdc CHK_DIR=$(HANDOFF_FAST_CHK)
HANDOFF_FAST_FLAT_INPUTS = $(HANDOFF_FAST_TOP_FINAL)/palila_ttd.v $(HANDOFF_FAST_PART_FINAL)/ttd_partition.v \
  $(foreach corner,$(CHK_FLAT_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner),palila_ttd_fast) \
    $(call CHK_SPEF,ttd_partition,$(corner),ttd_partition_fast))

HANDOFF_FAST_INPUTS = $(HANDOFF_FAST_PART_FINAL)/ttd_partition.gds $(HANDOFF_FAST_PART_FINAL)/11_final.odb \
  $(addprefix $(HANDOFF_FAST_PART_VIEWS)/,$(HANDOFF_PART_VIEW_FILES)) budget/ttd_partition.lef \
  $(HANDOFF_FAST_TOP_FINAL)/palila_ttd.gds $(HANDOFF_FAST_TOP_FINAL)/11_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner),palila_ttd_fast) \
    $(call CHK_SPEF,ttd_partition,$(corner),ttd_partition_fast)) \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(HANDOFF_FAST_CHK)/flat_timing/$(session).txt) \
  $(HANDOFF_FAST_PART_SDC) $(HANDOFF_FAST_TOP_SDC)

HANDOFF_FAST_ENTRIES = \
  ttd_partition_fast/ttd_partition.gds:gds-partition-fast \
  $(foreach file,$(HANDOFF_PART_VIEW_FILES),ttd_partition_fast/$(file):views-partition-fast) \
  ttd_partition_fast/ttd_partition.v:handoff-views-fast \
  ttd_partition_fast/ttd_partition_physical.v:handoff-views-fast \
  ttd_partition_fast/ttd_partition.spef:$(call HANDOFF_FAST_SPEF_TARGET,partition) \
  $(foreach sdc,$(HANDOFF_FAST_PART_SDC),ttd_partition_fast/$(notdir $(sdc)):handoff-views-fast) \
  palila_ttd_fast/palila_ttd.gds:gds-top-fast \
  palila_ttd_fast/palila_ttd.lef:handoff-views-fast \
  palila_ttd_fast/palila_ttd.v:handoff-views-fast \
  palila_ttd_fast/palila_ttd_physical.v:handoff-views-fast \
  palila_ttd_fast/palila_ttd.spef:$(call HANDOFF_FAST_SPEF_TARGET,top) \
  $(foreach sdc,$(HANDOFF_FAST_TOP_SDC),palila_ttd_fast/$(notdir $(sdc)):handoff-views-fast) \
  $(foreach session,$(HANDOFF_FLAT_SESSIONS),timing_fast/flat_$(session).txt:handoff-flat-timing-fast) \
  timing_fast/flat_slack.txt:handoff-views-fast

.PHONY: handoff-fast handoff-views-fast handoff-flat-timing-fast handoff-abstract-bad-input-fast

handoff-fast: gds-partition-fast views-partition-fast gds-top-fast
	@$(MAKE) --no-print-directory handoff-flat-timing-fast || echo "handoff: flat timing of the grade has misses, see its tables"
	@$(MAKE) --no-print-directory handoff-views-fast

handoff-flat-timing-fast:
	@$(MAKE) --no-print-directory flat-timing $(HANDOFF_FAST_CHECKS)

# The manifest is written again over the whole folder, so it also lists the
# 1.2 GHz views whenever handoff-views has gathered them, as its top's folder
# shows. The 1.2 GHz partition's folder alone comes from the abstract check,
# and is taken out without them.
handoff-views-fast:
	@status=0; for input in $(HANDOFF_FAST_INPUTS); do \
	  test -s $$input || { echo "handoff: missing or empty $$input"; status=1; }; \
	done; exit $$status
	@rm -rf $(HANDOFF_FAST_PART) $(HANDOFF_FAST_TOP) $(HANDOFF_FAST_TIMING) $(HANDOFF_FAST_WORK) $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_FAST_PART) $(HANDOFF_FAST_TOP) $(HANDOFF_FAST_TIMING) $(HANDOFF_FAST_WORK)

	$(call handoff_with_note,$(HANDOFF_FAST_PART_LEF),$(HANDOFF_FAST_PART_VIEWS)/ttd_partition.lef,$(HANDOFF_FAST_PART)/ttd_partition.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_with_note,$(HANDOFF_FAST_PART_LIB),$(HANDOFF_FAST_PART_VIEWS)/ttd_partition_$(corner).lib,$(HANDOFF_FAST_PART)/ttd_partition_$(corner).lib))
	@$(call HANDOFF_FAST_SAME_ABSTRACT,budget/ttd_partition.lef,$(HANDOFF_FAST_PART)/ttd_partition.lef)
	@echo "handoff: the grade's partition keeps release 1.0's abstract"

	cp $(HANDOFF_FAST_PART_FINAL)/ttd_partition.gds $(HANDOFF_FAST_PART)/
	cp $(HANDOFF_FAST_TOP_FINAL)/palila_ttd.gds $(HANDOFF_FAST_TOP)/
	$(call handoff_netlists,ttd_partition,$(HANDOFF_FAST_PART_FINAL)/11_final.odb,0,fast/ttd_partition,ttd_partition_fast)
	$(call handoff_netlists,palila_ttd,$(HANDOFF_FAST_TOP_FINAL)/11_final.odb,1,fast/palila_ttd,palila_ttd_fast)
	$(call handoff_with_note,$(HANDOFF_FAST_TOP_LEF),$(HANDOFF_FAST_WORK)/palila_ttd/palila_ttd.lef,$(HANDOFF_FAST_TOP)/palila_ttd.lef)
	$(call handoff_parasitics,ttd_partition,ttd_partition_fast,ttd_partition_fast)
	$(call handoff_parasitics,palila_ttd,palila_ttd_fast,palila_ttd_fast)
	cp $(HANDOFF_FAST_PART_SDC) $(HANDOFF_FAST_PART)/
	cp $(HANDOFF_FAST_TOP_SDC) $(HANDOFF_FAST_TOP)/

	@$(HANDOFF_PYTHON) flow/handoff/flat_tables.py --level palila_ttd_fast \
	  $(foreach session,$(HANDOFF_FLAT_SESSIONS),--session $(subst _, ,$(session)) $(HANDOFF_FAST_CHK)/flat_timing/$(session).txt) \
	  --inputs $(HANDOFF_FAST_FLAT_INPUTS) --output $(HANDOFF_FAST_TIMING)/flat_slack.txt > $(HANDOFF_FAST_WORK)/flat_slack.log \
	  || { cat $(HANDOFF_FAST_WORK)/flat_slack.log; exit 1; }
	@for session in $(HANDOFF_FLAT_SESSIONS); do \
	  cp $(HANDOFF_FAST_CHK)/flat_timing/$$session.txt $(HANDOFF_FAST_TIMING)/flat_$$session.txt; \
	done
	@tail -n $(words $(HANDOFF_FLAT_SESSIONS)) $(HANDOFF_FAST_TIMING)/flat_slack.txt

	@entries='$(foreach entry,$(HANDOFF_FAST_ENTRIES),--entry $(subst :, ,$(entry)))'; \
	if [ -d $(HANDOFF_TOP) ]; then \
	  entries="$$entries $(foreach entry,$(HANDOFF_ENTRIES),--entry $(subst :, ,$(entry)))"; \
	else \
	  rm -rf $(HANDOFF_PART); \
	  echo "handoff: no 1.2 GHz views in $(HANDOFF), the manifest lists the grade alone"; \
	fi; \
	$(HANDOFF_PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --output $(HANDOFF)/MANIFEST.txt $$entries

# The comparison must fail where the clk pin of the grade's abstract has
# moved by 0.1 um. The abstract is that of the last handoff-views-fast.
handoff-abstract-bad-input-fast:
	@mkdir -p $(HANDOFF_FAST_WORK)/bad_input
	awk '/^  PIN clk$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %g %s %g %s ;", $$2 + 0.1, $$3, $$4 + 0.1, $$5); pin = 0 } \
	  { print }' $(HANDOFF_FAST_PART)/ttd_partition.lef > $(HANDOFF_FAST_WORK)/bad_input/moved_clk.lef
	@if $(call HANDOFF_FAST_SAME_ABSTRACT,budget/ttd_partition.lef,$(HANDOFF_FAST_WORK)/bad_input/moved_clk.lef); then \
	  echo "handoff: the comparison passed a moved clk pin"; exit 1; fi
	@echo "handoff: the comparison of the grade's abstract fails on a moved pin"
