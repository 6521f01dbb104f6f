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
PART_DIE_WIDTH      ?= 102
PART_DIE_HEIGHT     ?= 109
PART_CORE_MARGINS   ?= 2.16 2.16 0.432 0.432
PART_MACRO_HALO     ?= 2
PART_TAP_DISTANCE   ?= 25
PART_PIN_LAYER      ?= M5
PART_PIN_LEF        ?= budget/ttd_partition.lef
PART_BANK_A         ?= bank_?(a|0)([^a-z0-9]|$$)|bank\[0\]
PART_CAL_WEST       ?= cal_?lo
PART_SCAN_CHAINS    ?= 8
PART_SCAN_EN_FANOUT ?= 24
PART_SCAN_BUFFER    ?= BUFx4_ASAP7_75t_R
PART_GPL_DENSITY    ?= 0.70
PART_SETUP_MARGIN   ?= 0
PART_DONT_USE_MORE  ?=

# Spare cells are placed only where PART_SPARE_GROUPS is set.
PART_SPARE_GROUPS   ?=
PART_SPARE_TILE_UM  ?= 30
PART_SPARE_FLOP_UM  ?= 50
PART_SPARE_SETTINGS := $(if $(PART_SPARE_GROUPS),PART_SPARE_GROUPS PART_SPARE_TILE_UM PART_SPARE_FLOP_UM)

PART_SETTINGS_common      := PART_PLACE PART_ROUTING_LAYERS $(if $(PART_DONT_USE_MORE),PART_DONT_USE_MORE)
PART_SETTINGS_1_floorplan := PART_NETLIST PART_SDC PART_DIE_WIDTH PART_DIE_HEIGHT PART_CORE_MARGINS \
                             PART_MACRO_HALO PART_TAP_DISTANCE PART_PIN_LEF PART_BANK_A PART_CAL_WEST
PART_SETTINGS_2_pdn       := PART_MACRO_HALO
PART_SETTINGS_3_scan      := PART_SDC
PART_SETTINGS_4_gpl       := PART_SDC PART_GPL_DENSITY PART_SCAN_CHAINS PART_SCAN_EN_FANOUT PART_SCAN_BUFFER \
                             $(PART_SPARE_SETTINGS)
PART_SETTINGS_5_dpl       := PART_SDC PART_SETUP_MARGIN $(PART_SPARE_SETTINGS)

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
$(PART_PLACE)/1_floorplan.sum: $(PART_NETLIST) $(PART_SDC) $(PART_PIN_LEF) $(PART_FLOW)/1_floorplan.tcl
$(PART_PLACE)/2_pdn.sum: $(PART_PLACE)/1_floorplan.odb $(PART_FLOW)/2_pdn.tcl
$(PART_PLACE)/3_scan.sum: $(PART_PLACE)/2_pdn.odb $(PART_SDC) $(PART_FLOW)/3_scan.tcl
$(PART_PLACE)/4_gpl.sum: $(PART_PLACE)/3_scan.odb $(PART_SDC) $(PART_FLOW)/4_gpl.tcl flow/spares.tcl
$(PART_PLACE)/5_dpl.sum: $(PART_PLACE)/4_gpl.odb $(PART_SDC) $(PART_FLOW)/5_dpl.tcl flow/spares.tcl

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

# ROUTING
PART_ROUTE := build/ttd_partition/route
PART_FINAL := build/ttd_partition/final

PART_CTS_BUFFERS     ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
PART_CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
PART_CTS_SLEW        ?= 60
PART_OUTPUT_BUFFER   ?= BUFx3_ASAP7_75t_SL
PART_PORT_CHAINS     ?= $(PART_FLOW)/port_chains.txt
PART_HOLD_MARGIN     ?= 10
PART_CLOCK_LAYERS    ?= M4-M6
PART_GRT_ADJUSTMENT  ?= 0.25
PART_DRT_ITERATIONS  ?= 64
PART_FILLERS         ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PART_PHYSICAL_CELLS  ?= TAPCELL_ASAP7_75t_R $(PART_FILLERS)

PART_SETTINGS_6_cts   := PART_ROUTE PART_SDC PART_OUTPUT_BUFFER PART_PORT_CHAINS PART_CTS_BUFFERS PART_CTS_ROOT_BUFFER PART_CTS_SLEW \
                         PART_SETUP_MARGIN PART_HOLD_MARGIN
PART_SETTINGS_7_grt   := PART_ROUTE PART_SDC PART_CLOCK_LAYERS PART_GRT_ADJUSTMENT PART_SETUP_MARGIN \
                         PART_HOLD_MARGIN
PART_SETTINGS_8_drt   := PART_ROUTE PART_SDC PART_CLOCK_LAYERS PART_DRT_ITERATIONS
PART_SETTINGS_9_fill  := PART_ROUTE PART_FILLERS
PART_SETTINGS_10_eco  := PART_ROUTE PART_SDC PART_CLOCK_LAYERS PART_HOLD_MARGIN PART_FILLERS PART_DRT_ITERATIONS
PART_SETTINGS_11_final := PART_ROUTE PART_FINAL PART_SDC PART_PHYSICAL_CELLS

PART_ROUTE_STAGES := 6_cts 7_grt 8_drt 9_fill 10_eco

.PHONY: route-partition gds-partition signoff-partition port-chains-partition $(addprefix route-partition-,$(PART_ROUTE_STAGES))

route-partition: $(PART_FINAL)/11_final.odb
$(foreach stage,$(PART_ROUTE_STAGES),$(eval route-partition-$(stage): $(PART_ROUTE)/$(stage).odb))

$(PART_ROUTE)/6_cts.sum: $(PART_PLACE)/5_dpl.odb $(PART_SDC) $(PART_FLOW)/6_cts.tcl $(PART_FLOW)/sram_clocks.tcl \
                         $(PART_PORT_CHAINS)
$(PART_ROUTE)/7_grt.sum: $(PART_ROUTE)/6_cts.odb $(PART_SDC) $(PART_FLOW)/7_grt.tcl
$(PART_ROUTE)/8_drt.sum: $(PART_ROUTE)/7_grt.odb $(PART_SDC) $(PART_FLOW)/8_drt.tcl
$(PART_ROUTE)/9_fill.sum: $(PART_ROUTE)/8_drt.odb $(PART_FLOW)/9_fill.tcl
$(PART_ROUTE)/10_eco.sum: $(PART_ROUTE)/9_fill.odb $(PART_SDC) $(PART_FLOW)/10_eco.tcl
$(PART_FINAL)/11_final.sum: $(PART_ROUTE)/10_eco.odb $(PART_SDC) $(PART_FLOW)/11_final.tcl

# The routing stages time the slow and the fast corner in one session, and
# share the placement stages' checksums and checks.
define part_stage_sum
@mkdir -p $(@D)
@{ sha256sum $(filter-out part-force,$^); printf '%s\n' $(call part_env,$*); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define part_stage_run
@echo "partition layout: $*"
@start=$$(date +%s); log=$(@D)/$*.log; \
env $(call part_env,$*) $(PNR) $(PART_FLOW)/$*.tcl > $$log 2>&1 \
    || { tail -n 40 $$log; echo "partition layout: $* failed, see $$log"; rm -f $@; exit 1; }; \
if grep -E '$(PART_UNMATCHED)' $$log; then \
    echo "partition layout: $* has constraints that match nothing"; rm -f $@; exit 1; fi; \
echo "partition layout: $* took $$(( $$(date +%s) - start )) s" | tee -a $$log
endef

$(PART_ROUTE)/%.sum: $(PART_FLOW)/load_corners.tcl part-force
	$(part_stage_sum)

$(PART_FINAL)/%.sum: $(PART_FLOW)/load_corners.tcl part-force
	$(part_stage_sum)

$(PART_ROUTE)/%.odb: $(PART_ROUTE)/%.sum
	$(part_stage_run)

$(PART_FINAL)/%.odb: $(PART_FINAL)/%.sum
	$(part_stage_run)

$(PART_FINAL)/ttd_partition.def $(PART_FINAL)/ttd_partition.v $(PART_FINAL)/ttd_partition.spef: $(PART_FINAL)/11_final.odb ;

# INPUT CHAINS TABLE
# Made from release 1.0's routed partition, whose database PART_CHAIN_SOURCE
# names, and committed.
port-chains-partition:
	@test -f "$(PART_CHAIN_SOURCE)" || { echo "port chains: PART_CHAIN_SOURCE names no database"; exit 1; }
	env PART_CHAIN_SOURCE=$(PART_CHAIN_SOURCE) PART_CHAIN_TABLE=$(PART_PORT_CHAINS) $(PNR) $(PART_FLOW)/port_chains.tcl \
	    > $(PART_ROUTE)/port_chains.log 2>&1 || { tail -n 20 $(PART_ROUTE)/port_chains.log; exit 1; }

# GDS
# The SRAMs have no layout and stay black boxes.
PART_GDS_FILES := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-partition: $(PART_FINAL)/ttd_partition.gds

$(PART_FINAL)/ttd_partition.gds: $(PART_FINAL)/ttd_partition.def $(PART_FLOW)/merge_gds.py
	$(PART_PYTHON) $(PART_FLOW)/merge_gds.py --def $< --top ttd_partition \
	    $(addprefix --lef ,$(PART_LEFS)) $(addprefix --gds ,$(PART_GDS_FILES)) \
	    --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --black-box 'fakeram.*' \
	    --output $@ > $(PART_FINAL)/gds.log 2>&1 || { tail -n 20 $(PART_FINAL)/gds.log; rm -f $@; exit 1; }

# VIEWS
# One session a corner, from the routed design and its extracted wires. The
# SS session also writes the abstract.
PART_SETTINGS_views := PART_VIEWS PART_FINAL PART_SDC

views-partition: $(PART_VIEWS)/ttd_partition.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/ttd_partition_$(corner).lib)

$(PART_VIEWS)/ttd_partition_%.sum: $(PART_FINAL)/11_final.odb $(PART_FINAL)/ttd_partition.spef $(PART_SDC) \
                                   $(PART_FLOW)/views.tcl $(PART_FLOW)/load.tcl part-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out part-force,$^); printf '%s\n' $(call part_env,views); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_VIEWS)/ttd_partition.lef $(PART_VIEWS)/ttd_partition_SS.lib &: $(PART_VIEWS)/ttd_partition_SS.sum
	env $(call part_env,views) PART_CORNER=SS PART_VIEWS_LEF=1 $(PNR) $(PART_FLOW)/views.tcl \
	    > $(PART_VIEWS)/views_SS.log 2>&1 || { tail -n 40 $(PART_VIEWS)/views_SS.log; exit 1; }

$(PART_VIEWS)/ttd_partition_%.lib: $(PART_VIEWS)/ttd_partition_%.sum
	env $(call part_env,views) PART_CORNER=$* $(PNR) $(PART_FLOW)/views.tcl \
	    > $(PART_VIEWS)/views_$*.log 2>&1 || { tail -n 40 $(PART_VIEWS)/views_$*.log; exit 1; }

# PICTURES
part_picture = env QT_QPA_PLATFORM=offscreen PART_PICTURE_DEF=$< PART_PICTURE=$@ PART_PICTURE_NETS=$(1) PART_PICTURE_WIDTH=$(2) \
    openroad -threads $(THREADS) -no_init -no_splash -exit $(PART_FLOW)/picture.tcl > $(@D)/picture.log 2>&1 \
    || { tail -n 20 $(@D)/picture.log; exit 1; }

picture-partition: $(PART_PLACE)/partition_placed.png $(PART_FINAL)/partition_routed.png $(PART_FINAL)/partition_gates.png

$(PART_PLACE)/partition_placed.png: $(PART_PLACE)/5_dpl.def $(PART_FLOW)/picture.tcl
	$(call part_picture,0,1200)

# The routed partition with its clock gates highlighted. The highlight needs
# the viewer's own session, so the viewer runs offscreen.
$(PART_FINAL)/partition_gates.png: $(PART_FINAL)/ttd_partition.def $(PART_FLOW)/picture_gates.tcl
	@rm -f $@
	env QT_QPA_PLATFORM=offscreen PART_PICTURE_DEF=$< PART_PICTURE=$@ PART_PICTURE_RESOLUTION=0.25 \
	    openroad -gui -threads $(THREADS) -no_init -no_splash $(PART_FLOW)/picture_gates.tcl > $(@D)/picture_gates.log 2>&1 \
	    || { tail -n 20 $(@D)/picture_gates.log; exit 1; }
	@test -s $@ || { tail -n 20 $(@D)/picture_gates.log; echo "partition layout: no picture of the gates"; exit 1; }

$(PART_FINAL)/partition_routed.png: $(PART_FINAL)/ttd_partition.def $(PART_FLOW)/picture.tcl
	$(call part_picture,1,600)

$(PART_PLACE)/5_dpl.def: $(PART_PLACE)/5_dpl.odb ;

# SIGN-OFF
# The hand-off copies of the views are made first, since sign-off compares
# the committed views with them.
signoff-partition: gds-partition views-partition $(PART_FINAL)/partition_routed.png
	@$(MAKE) --no-print-directory handoff-partition-views
	signoff run signoff/ttd_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# FLOORPLAN AND SCAN TARGETS
PART_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PART_LEFS := $(PART_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PART_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PART_PLATFORM_LEF)/fakeram7_128x64.lef $(PART_PLATFORM_LEF)/fakeram_256x64.lef
PART_UTILIZATION_PCT ?=
PART_CHECK := $(PART_PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(PART_LEFS)) \
              $(foreach v,PART_ROUTING_LAYERS PART_MACRO_HALO PART_PIN_LAYER PART_SCAN_CHAINS PART_BANK_A PART_CAL_WEST,--setting '$(v)=$($(v))') \
              $(if $(PART_UTILIZATION_PCT),--utilization $(PART_UTILIZATION_PCT))
PART_BAD := $(PART_PLACE)/bad_input
PART_PLACED_PREREQUISITES ?= $(PART_PLACE)/5_dpl.odb

check-floorplan: $(PART_PLACE)/4_gpl.odb
	$(PART_CHECK) --def $(PART_PLACE)/4_gpl.def

check-floorplan-placed: $(PART_PLACED_PREREQUISITES)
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

include $(PART_FLOW)/checks.mk
