# PARTITION LAYOUT
PART_FLOW    := flow/partition
PART_PLACE   := build/ttd_partition/place
PART_VIEWS   := build/ttd_partition/views
PART_NETLIST ?= build/ttd_partition/synth/ttd_partition.v
PART_SDC     ?= constraints/ttd_partition_func.sdc
PART_PYTHON  ?= python3

# Settings by stage. A stage runs again only when the checksum of its inputs
# (previous checkpoint, script, settings) changes, not when a date does.
PART_ROUTING_LAYERS ?= M2-M6
PART_DIE_WIDTH      ?= 100
PART_DIE_HEIGHT     ?= 109
PART_CORE_MARGINS   ?= 2.16 2.16 0.432 0.432
PART_MACRO_HALO     ?= 2
PART_TAP_DISTANCE   ?= 25
PART_PIN_LAYER      ?= M5
PART_BANK_A         ?= bank_?(a|0)([^a-z0-9]|$$)|bank\[0\]
PART_CAL_WEST       ?= cal_?lo
PART_SCAN_CHAINS    ?= 8
PART_SCAN_EN_FANOUT ?= 24
PART_SCAN_BUFFER    ?= BUFx4_ASAP7_75t_R
PART_GPL_DENSITY    ?= 0.70
PART_SETUP_MARGIN   ?= 0

PART_SETTINGS_common      := PART_PLACE PART_ROUTING_LAYERS
PART_SETTINGS_1_floorplan := PART_NETLIST PART_SDC PART_DIE_WIDTH PART_DIE_HEIGHT PART_CORE_MARGINS \
                             PART_MACRO_HALO PART_TAP_DISTANCE PART_PIN_LAYER PART_BANK_A PART_CAL_WEST \
                             PART_SCAN_CHAINS
PART_SETTINGS_2_pdn       := PART_MACRO_HALO
PART_SETTINGS_3_scan      := PART_SDC
PART_SETTINGS_4_gpl       := PART_SDC PART_GPL_DENSITY PART_SCAN_CHAINS PART_SCAN_EN_FANOUT PART_SCAN_BUFFER
PART_SETTINGS_5_dpl       := PART_SDC PART_SETUP_MARGIN

PART_STAGES := 1_floorplan 2_pdn 3_scan 4_gpl 5_dpl
PART_CORNERS := SS FF TT

.PHONY: place-partition place-partition-gpl views-partition picture-partition part-force \
        $(addprefix place-partition-,$(PART_STAGES)) check-floorplan check-floorplan-placed \
        check-floorplan-bad-input

place-partition: $(PART_PLACE)/5_dpl.odb
place-partition-gpl: $(PART_PLACE)/4_gpl.odb
$(foreach stage,$(PART_STAGES),$(eval place-partition-$(stage): $(PART_PLACE)/$(stage).odb))

.SECONDARY: $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/ttd_partition_$(corner).sum)

# STAGE INPUTS
$(PART_PLACE)/1_floorplan.sum: $(PART_NETLIST) $(PART_SDC) $(PART_FLOW)/1_floorplan.tcl
$(PART_PLACE)/2_pdn.sum: $(PART_PLACE)/1_floorplan.odb $(PART_FLOW)/2_pdn.tcl
$(PART_PLACE)/3_scan.sum: $(PART_PLACE)/2_pdn.odb $(PART_SDC) $(PART_FLOW)/3_scan.tcl
$(PART_PLACE)/4_gpl.sum: $(PART_PLACE)/3_scan.odb $(PART_SDC) $(PART_FLOW)/4_gpl.tcl
$(PART_PLACE)/5_dpl.sum: $(PART_PLACE)/4_gpl.odb $(PART_SDC) $(PART_FLOW)/5_dpl.tcl

# STAGES
part_env = $(foreach v,$(PART_SETTINGS_common) $(PART_SETTINGS_$(1)),$(v)='$($(v))')

$(PART_PLACE)/%.sum: $(PART_FLOW)/load.tcl part-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out part-force,$^); printf '%s\n' $(call part_env,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage fails, and its checkpoint is removed, where the SDC names an object
# that doesn't exist, since such a constraint silently does nothing.
PART_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

$(PART_PLACE)/%.odb: $(PART_PLACE)/%.sum
	@echo "partition layout: $*"
	@start=$$(date +%s); log=$(PART_PLACE)/$*.log; \
	env $(call part_env,$*) $(PNR) $(PART_FLOW)/$*.tcl > $$log 2>&1 \
	    || { tail -n 40 $$log; echo "partition layout: $* failed, see $$log"; rm -f $@; exit 1; }; \
	if grep -E '$(PART_UNMATCHED)' $$log; then \
	    echo "partition layout: $* has constraints that match nothing"; rm -f $@; exit 1; fi; \
	echo "partition layout: $* took $$(( $$(date +%s) - start )) s" | tee -a $$log

part-force:

# VIEWS
# One session a corner. The SS session also writes the abstract.
PART_VIEWS_SDC := $(PART_VIEWS)/ttd_partition_views.sdc
PART_SETTINGS_views := PART_VIEWS PART_VIEWS_SDC

views-partition: $(PART_VIEWS)/ttd_partition.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/ttd_partition_$(corner).lib)

$(PART_VIEWS_SDC): $(PART_SDC) part-force
	@mkdir -p $(@D)
	@awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (!/\\$$/) skip = 0 }' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_VIEWS)/ttd_partition_%.sum: $(PART_PLACE)/5_dpl.odb $(PART_VIEWS_SDC) $(PART_FLOW)/views.tcl $(PART_FLOW)/load.tcl part-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out part-force,$^); printf '%s\n' $(call part_env,views); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_VIEWS)/ttd_partition.lef $(PART_VIEWS)/ttd_partition_SS.lib &: $(PART_VIEWS)/ttd_partition_SS.sum
	env $(call part_env,views) PART_CORNER=SS PART_VIEWS_LEF=1 $(PNR) $(PART_FLOW)/views.tcl \
	    > $(PART_VIEWS)/views_SS.log 2>&1 || { tail -n 40 $(PART_VIEWS)/views_SS.log; exit 1; }

$(PART_VIEWS)/ttd_partition_%.lib: $(PART_VIEWS)/ttd_partition_%.sum
	env $(call part_env,views) PART_CORNER=$* $(PNR) $(PART_FLOW)/views.tcl \
	    > $(PART_VIEWS)/views_$*.log 2>&1 || { tail -n 40 $(PART_VIEWS)/views_$*.log; exit 1; }

# PICTURE
picture-partition: $(PART_PLACE)/partition_placed.png

$(PART_PLACE)/partition_placed.png: $(PART_PLACE)/5_dpl.odb $(PART_FLOW)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PART_PLACE=$(PART_PLACE) \
	    openroad -threads $(THREADS) -no_init -no_splash -exit $(PART_FLOW)/picture.tcl > $(PART_PLACE)/picture.log 2>&1 \
	    || { tail -n 20 $(PART_PLACE)/picture.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
PART_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PART_LEFS := $(PART_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PART_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PART_PLATFORM_LEF)/fakeram7_128x64.lef $(PART_PLATFORM_LEF)/fakeram_256x64.lef
PART_CHECK := $(PART_PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(PART_LEFS)) \
              $(foreach v,PART_ROUTING_LAYERS PART_MACRO_HALO PART_PIN_LAYER PART_SCAN_CHAINS PART_BANK_A PART_CAL_WEST,--setting '$(v)=$($(v))')
PART_BAD := $(PART_PLACE)/bad_input

check-floorplan: $(PART_PLACE)/4_gpl.odb
	$(PART_CHECK) --def $(PART_PLACE)/4_gpl.def

check-floorplan-placed: $(PART_PLACE)/5_dpl.odb
	$(PART_CHECK) --def $(PART_PLACE)/5_dpl.def

# The check must fail on a copy with bank A turned to R0, and on a DEF that
# isn't there.
check-floorplan-bad-input: $(PART_PLACE)/4_gpl.odb
	@mkdir -p $(PART_BAD)
	awk '$$3 == "fakeram_256x64" { sub(/\) FN ;/, ") N ;") } { print }' $(PART_PLACE)/4_gpl.def > $(PART_BAD)/flipped.def
	@$(PART_CHECK) --def $(PART_BAD)/flipped.def > $(PART_BAD)/flipped.log 2>&1; status=$$?; \
	grep '^FAIL' $(PART_BAD)/flipped.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  macro .*: N FIXED .* wanted FN' $(PART_BAD)/flipped.log; then \
	    echo "check_floorplan passed a flipped macro (exit $$status)"; exit 1; fi
	@$(PART_CHECK) --def $(PART_BAD)/missing.def > $(PART_BAD)/missing.log 2>&1; status=$$?; \
	cat $(PART_BAD)/missing.log; \
	if [ $$status -ne 2 ]; then echo "check_floorplan passed a missing DEF (exit $$status)"; exit 1; fi
	@echo "check_floorplan fails on both bad inputs"
