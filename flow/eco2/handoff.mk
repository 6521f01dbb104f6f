# HAND-OFF OF ECO 2
# The ECO's top goes beside the grade's views, in a folder of its own, with
# release 2.1's partition. Its abstract, written from its DEF, must equal
# release 2.1's written from its DEF, since nothing changes at the pins.
HANDOFF_ECO2      := $(HANDOFF)/palila_ttd_2.2
HANDOFF_ECO2_WORK := $(HANDOFF_WORK)/eco2

HANDOFF_ECO2_INPUTS = $(ECO2_FINAL)/palila_ttd.gds $(ECO2_FINAL)/palila_ttd.def $(FAST_TOP_DIR)/final/palila_ttd.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(call CHK_SPEF,palila_ttd,$(corner),palila_ttd_fast_eco2)) $(HANDOFF_FAST_TOP_SDC)

HANDOFF_ECO2_ENTRIES = \
  palila_ttd_2.2/palila_ttd.gds:gds-eco2 \
  palila_ttd_2.2/palila_ttd.v:handoff-eco2 \
  palila_ttd_2.2/palila_ttd_physical.v:handoff-eco2 \
  palila_ttd_2.2/palila_ttd.spef:signoff-eco2 \
  $(foreach sdc,$(HANDOFF_FAST_TOP_SDC),palila_ttd_2.2/$(notdir $(sdc)):handoff-eco2)

# $(1): release 2.1's abstract, $(2): the ECO's
HANDOFF_ECO2_SAME_ABSTRACT = cmp $(1) $(2) \
  || { diff $(1) $(2) | head -n 20; echo "handoff: the abstract of ECO 2 differs from release 2.1's"; false; }

.PHONY: handoff-eco2 handoff-eco2-bad-input

# The manifest is written again over the whole folder, with the entries of
# every level whose folder stands.
handoff-eco2:
	@status=0; for input in $(HANDOFF_ECO2_INPUTS); do \
	  test -s $$input || { echo "handoff: missing or empty $$input"; status=1; }; \
	done; exit $$status
	@rm -rf $(HANDOFF_ECO2) $(HANDOFF_ECO2_WORK) $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_ECO2) $(HANDOFF_ECO2_WORK)
	cp $(ECO2_FINAL)/palila_ttd.gds $(HANDOFF_ECO2)/
	$(call handoff_netlists,palila_ttd,$(ECO2_FINAL)/palila_ttd.def,1,eco2/palila_ttd_2.2,palila_ttd_2.2)
	$(call handoff_netlists,palila_ttd,$(FAST_TOP_DIR)/final/palila_ttd.def,1,eco2/palila_ttd_2.1_def,)
	@$(call HANDOFF_ECO2_SAME_ABSTRACT,$(HANDOFF_ECO2_WORK)/palila_ttd_2.1_def/palila_ttd.lef,$(HANDOFF_ECO2_WORK)/palila_ttd_2.2/palila_ttd.lef)
	@echo "handoff: ECO 2 keeps release 2.1's abstract"
	$(call handoff_parasitics,palila_ttd,palila_ttd_2.2,palila_ttd_fast_eco2)
	cp $(HANDOFF_FAST_TOP_SDC) $(HANDOFF_ECO2)/
	@entries='$(foreach entry,$(HANDOFF_ECO2_ENTRIES),--entry $(subst :, ,$(entry)))'; \
	if [ -d $(HANDOFF_FAST_TOP) ]; then \
	  entries="$$entries $(foreach entry,$(HANDOFF_FAST_ENTRIES),--entry $(subst :, ,$(entry)))"; fi; \
	if [ -d $(HANDOFF_TOP) ]; then \
	  entries="$$entries $(foreach entry,$(HANDOFF_ENTRIES),--entry $(subst :, ,$(entry)))"; fi; \
	$(HANDOFF_PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --output $(HANDOFF)/MANIFEST.txt $$entries

# The comparison must fail where the ECO's clk pin has moved by 0.1 um. The
# abstracts are those of the last handoff-eco2.
handoff-eco2-bad-input:
	@mkdir -p $(HANDOFF_ECO2_WORK)/bad_input
	awk '/^  PIN clk$$/ { pin = 1 } \
	  pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %g %s %g %s ;", $$2 + 0.1, $$3, $$4 + 0.1, $$5); pin = 0 } \
	  { print }' $(HANDOFF_ECO2_WORK)/palila_ttd_2.2/palila_ttd.lef > $(HANDOFF_ECO2_WORK)/bad_input/moved_clk.lef
	@if $(call HANDOFF_ECO2_SAME_ABSTRACT,$(HANDOFF_ECO2_WORK)/palila_ttd_2.1_def/palila_ttd.lef,$(HANDOFF_ECO2_WORK)/bad_input/moved_clk.lef); then \
	  echo "handoff: the comparison passed a moved clk pin"; exit 1; fi
	@echo "handoff: the comparison of ECO 2's abstract fails on a moved pin"
