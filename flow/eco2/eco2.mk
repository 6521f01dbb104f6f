# ECO 2: SYNTHESIS AND LAYOUT
# The patched RTL goes through the grade's synthesis. The change itself is
# made on release 2.1's top with its spare cells and wiring alone.
ECO2_SYNTH := $(ECO2_DIR)/synth

.PHONY: eco2-synth eco2-rehearsal eco2-rehearsal-run

eco2-synth: eco2-source
	@$(MAKE) --no-print-directory synth-top SYN_TOP_OUT=$(ECO2_SYNTH) SYN_TOP_RTL="$(ECO2_SYNTH_RTL)" \
	    SYN_TOP_SDC=$(FAST_TOP_SDC) SYN_DEFINES=$(FAST_DEFINE)

# REHEARSAL
# The spare assignment on release 2.1's top after its clock tree, timed with
# wires estimated from placement.
ECO2_REHEARSAL := $(ECO2_DIR)/rehearsal

eco2-rehearsal: top-cts-fast
	@$(MAKE) --no-print-directory eco2-rehearsal-run $(FAST_TOP_VARS)

eco2-rehearsal-run:
	@mkdir -p $(ECO2_REHEARSAL)
	env ECO2_REHEARSAL_START=$(TOP_CTS_DIR)/6_cts.odb ECO2_REHEARSAL_REPORT=$(ECO2_REHEARSAL)/rehearsal.rpt \
	    $(PNR) flow/eco2/rehearse.tcl > $(ECO2_REHEARSAL)/rehearsal.log 2>&1 \
	    || { tail -n 30 $(ECO2_REHEARSAL)/rehearsal.log; exit 1; }
	@grep '^eco2 rehearsal' $(ECO2_REHEARSAL)/rehearsal.log

# LAYOUT
# Release 2.1's routed top, changed in its connections alone. The nets
# whose pins changed are routed in a scratch design in which every other net
# is special wiring, and their new wires are spliced into the patched DEF,
# so that no other wire can move. The spliced DEF is the ECO's layout.
ECO2_LAYOUT    := $(ECO2_DIR)/layout
ECO2_FINAL     := $(ECO2_DIR)/final
ECO2_START_DB   = $(FAST_TOP_DIR)/final/11_final.odb
ECO2_START_DEF  = $(FAST_TOP_DIR)/final/palila_ttd.def
ECO2_TECH_LEF   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO2_LEFS       = $(ECO2_TECH_LEF) $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FAST_TOP_PART_LEF)
ECO2_PYTHON    ?= python3
ECO2_HOLD       = $(ECO2_PYTHON) scripts/hold_wires.py

# The changed nets are routed on M2 to M4 alone, so that M5 and every layer
# above keep release 2.1's masks.
ECO2_SIGNAL_LAYERS := M2-M4

.PHONY: eco2-layout eco2-layout-run gds-eco2 eco2-route-bad-input eco2-layout-force signoff-eco2 eco2-grade-settings

eco2-layout-force:

# Release 2.1's top is made first, in a make of its own.
eco2-layout:
	@$(MAKE) --no-print-directory gds-top-fast
	@$(MAKE) --no-print-directory eco2-layout-run $(FAST_TOP_VARS)

eco2-layout-run: $(ECO2_FINAL)/palila_ttd.gds $(ECO2_FINAL)/palila_ttd.v $(ECO2_FINAL)/eco2_west.png

# The layout's rules read the top's settings, which must be the grade's.
eco2-grade-settings:
	@test "$(TOP_SDC)" = "$(FAST_TOP_SDC)" -a "$(TOP_DIR)" = "$(FAST_TOP_DIR)/place" \
	  || { echo "eco2 layout: the top's settings are not the grade's, run make eco2-layout"; exit 1; }

$(ECO2_LAYOUT)/1_connect.inputs: eco2-layout-force | eco2-grade-settings
	@mkdir -p $(@D)
	@md5sum $(ECO2_START_DB) flow/eco2/1_connect.tcl flow/eco2/logic.tcl $(TOP_LATE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/changed.nets &: $(ECO2_LAYOUT)/1_connect.inputs
	@rm -f $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/changed.nets
	@echo "eco2 layout: 1_connect"
	@env ECO2_START=$(ECO2_START_DB) ECO2_LAYOUT_DIR=$(ECO2_LAYOUT) $(PNR) -log $(ECO2_LAYOUT)/1_connect.log \
	    flow/eco2/1_connect.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/1_connect.log; rm -f $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/changed.nets; exit 1; }
	@grep '^eco2:' $(ECO2_LAYOUT)/1_connect.log

$(ECO2_LAYOUT)/scratch.def: $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/changed.nets scripts/hold_wires.py | eco2-grade-settings
	@echo "eco2 layout: 2_hold"
	@$(ECO2_HOLD) hold --lef $(ECO2_TECH_LEF) --changed $(ECO2_LAYOUT)/changed.nets --output $@ $< \
	    > $(ECO2_LAYOUT)/hold.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/hold.log; rm -f $@; exit 1; }

$(ECO2_LAYOUT)/routed.def: $(ECO2_LAYOUT)/scratch.def $(ECO2_LAYOUT)/changed.nets flow/eco2/route.tcl | eco2-grade-settings
	@echo "eco2 layout: 3_route"
	@env ECO2_LEFS='$(ECO2_LEFS)' ECO2_SCRATCH_DEF=$< ECO2_ROUTED_DEF=$@ ECO2_CHANGED_NETS=$(ECO2_LAYOUT)/changed.nets \
	    ECO2_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) \
	    $(PNR) -log $(ECO2_LAYOUT)/route.log flow/eco2/route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/route.log; rm -f $@; exit 1; }
	@grep -E '^(changed nets routed|router:)' $(ECO2_LAYOUT)/route.log

# The spliced DEF must differ from release 2.1's in the changed nets alone.
$(ECO2_FINAL)/palila_ttd.def: $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/scratch.def $(ECO2_LAYOUT)/routed.def | eco2-grade-settings
	@mkdir -p $(@D)
	@echo "eco2 layout: 4_splice"
	@$(ECO2_HOLD) splice --lef $(ECO2_TECH_LEF) --scratch $(ECO2_LAYOUT)/scratch.def --routed $(ECO2_LAYOUT)/routed.def \
	    --output $@ $< > $(ECO2_LAYOUT)/splice.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/splice.log; rm -f $@; exit 1; }
	@$(ECO2_HOLD) compare --lef $(ECO2_TECH_LEF) --nets $(ECO2_LAYOUT)/changed.nets $(ECO2_START_DEF) $@ \
	    > $(ECO2_LAYOUT)/compare.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/compare.log; rm -f $@; exit 1; }
	@tail -n 2 $(ECO2_LAYOUT)/compare.log

$(ECO2_FINAL)/palila_ttd.v $(ECO2_FINAL)/palila_ttd.spef &: $(ECO2_FINAL)/palila_ttd.def flow/eco2/5_final.tcl | eco2-grade-settings
	@echo "eco2 layout: 5_final"
	@env ECO2_FINAL_DEF=$< ECO2_FINAL_DIR=$(ECO2_FINAL) $(PNR) -log $(ECO2_FINAL)/5_final.log flow/eco2/5_final.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO2_FINAL)/5_final.log; rm -f $(ECO2_FINAL)/palila_ttd.v; exit 1; }
	@grep -E '^(routing check|stage 5_final)' $(ECO2_FINAL)/5_final.log

$(ECO2_FINAL)/palila_ttd.gds: $(ECO2_FINAL)/palila_ttd.def $(TOP_GDS_FILES) flow/top/merge_gds.py | eco2-grade-settings
	@rm -f $@
	@$(TOP_PYTHON) flow/top/merge_gds.py --def $< --top palila_ttd \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_GDS_FILES)) \
	  --technology $(TOP_PLATFORM)/KLayout/asap7.lyt --black-box 'fakeram.*' \
	  --output $@ > $(ECO2_FINAL)/gds.log 2>&1 || { tail -20 $(ECO2_FINAL)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO2_FINAL)/gds.log

# The highlight needs the viewer's own session, so the viewer runs offscreen.
$(ECO2_FINAL)/eco2_west.png: $(ECO2_FINAL)/palila_ttd.def $(ECO2_LAYOUT)/changed.nets flow/eco2/picture.tcl | eco2-grade-settings
	@rm -f $@
	@ECO2_FINAL_DIR=$(ECO2_FINAL) ECO2_LAYOUT_DIR=$(ECO2_LAYOUT) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -threads $(THREADS) -no_init -no_splash flow/eco2/picture.tcl > $(ECO2_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_FINAL)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO2_FINAL)/picture.log; echo "eco2 layout: no picture of the west end"; exit 1; }
	@echo "eco2 layout: picture in $@"

gds-eco2:
	@$(MAKE) --no-print-directory eco2-synth
	@$(MAKE) --no-print-directory eco2-layout

# The splice must refuse a routed scratch design in which the first wire
# segment of the clock trunk's first net moved up by one M4 track.
ECO2_BAD_NET := clock_trunk_part0_0_out

eco2-route-bad-input:
	@mkdir -p $(ECO2_LAYOUT)/bad_input
	@test -f $(ECO2_LAYOUT)/routed.def || { echo "eco2: no routed scratch design, run make eco2-layout first"; exit 1; }
	$(ECO2_PYTHON) -c 'import re, sys; \
	  lines = open(sys.argv[1], encoding="latin-1", newline="").readlines(); \
	  first = next(index for index, line in enumerate(lines) if line.strip().startswith("- " + sys.argv[3] + " ")); \
	  routed = next(index for index in range(first, len(lines)) if "+ ROUTED" in lines[index]); \
	  lines[routed] = re.sub(r"\( (\d+) (\d+) \)", lambda m: "( %s %d )" % (m.group(1), int(m.group(2)) + 36), lines[routed]); \
	  open(sys.argv[2], "w", encoding="latin-1", newline="").writelines(lines)' \
	  $(ECO2_LAYOUT)/routed.def $(ECO2_LAYOUT)/bad_input/routed.def $(ECO2_BAD_NET)
	@! cmp -s $(ECO2_LAYOUT)/routed.def $(ECO2_LAYOUT)/bad_input/routed.def || { echo "eco2: no trunk wire moved"; exit 1; }
	@rm -f $(ECO2_LAYOUT)/bad_input/palila_ttd.def
	@$(ECO2_HOLD) splice --lef $(ECO2_TECH_LEF) --scratch $(ECO2_LAYOUT)/scratch.def \
	    --routed $(ECO2_LAYOUT)/bad_input/routed.def --output $(ECO2_LAYOUT)/bad_input/palila_ttd.def \
	    $(ECO2_LAYOUT)/patched.def > $(ECO2_LAYOUT)/bad_input/splice.log 2>&1; status=$$?; \
	grep '$(ECO2_BAD_NET)' $(ECO2_LAYOUT)/bad_input/splice.log | head -n 3; tail -n 1 $(ECO2_LAYOUT)/bad_input/splice.log; \
	if [ $$status -eq 0 ] || [ -e $(ECO2_LAYOUT)/bad_input/palila_ttd.def ] \
	   || ! grep -q 'held net $(ECO2_BAD_NET)\|$(ECO2_BAD_NET).*differ\|$(ECO2_BAD_NET).*changed' $(ECO2_LAYOUT)/bad_input/splice.log; then \
	    echo "eco2: the splice took a moved trunk wire, or failed for another cause (exit $$status)"; exit 1; fi
	@echo "eco2: the splice refuses a moved trunk wire"

# SIGN-OFF
signoff-eco2: gds-eco2
	signoff run signoff/palila_ttd_fast_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS)
