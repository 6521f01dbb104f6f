# INPUTS
TOP_DIR      := $(BUILD)/palila_ttd/place
TOP_NETLIST  := $(BUILD)/palila_ttd/synth/palila_ttd.v
TOP_SDC      := constraints/palila_ttd_func.sdc
# The top is laid out against release 1.0's partition views, kept in budget/
# as the partition's implementation budget, so that a rebuilt partition does
# not move the top's layout. Sign-off times the top with the new views.
TOP_PART_LEF := budget/ttd_partition.lef
TOP_PART_LIB := budget/ttd_partition_SS.lib
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# LIBRARIES
TOP_VTS       := R L
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SITE      := asap7sc7p5t
TOP_PART_CELL := ttd_partition

# FLOORPLAN
TOP_WEST_UM         := 24
TOP_SPINE_UM        := 16
TOP_CHANNEL_UM      := 12
TOP_EDGE_UM         := 1.08
TOP_HALO_UM         := 0.54
TOP_TAP_CELL        := TAPCELL_ASAP7_75t_R
TOP_TAP_DISTANCE_UM := 25
TOP_WEST_PIN_LAYER  := M4
TOP_NORTH_PIN_LAYER := M5
TOP_NORTH_ROWS      := 8
TOP_SIGNAL_LAYERS   := M2-M7
TOP_CLOCK_LAYERS    := M4-M7

# PLACEMENT
TOP_STATION_WIDTH_UM := 24
TOP_DENSITY          := 0.65
TOP_CHAINS           := 8
TOP_SCAN_FANOUT      := 24
TOP_SCAN_BUFFER      := BUFx4_ASAP7_75t_R
TOP_SCAN_HELD_UM     := 0
TOP_CHAIN_STATIONS   := 0
TOP_MAX_FANOUT       := 16
TOP_NORTH_BUFFER     := BUFx3_ASAP7_75t_L

# Spare cells are placed only where TOP_SPARE_GROUPS is set. Spine groups
# stand 14 um below the partitions' edge, in the spine's southern rows, away
# from the rows under the partitions' pins, where global routing is
# tightest. None stands within 1.5 um of the rows of the clock trunk, its
# root and its taps.
TOP_SPARE_GROUPS          ?=
TOP_SPARE_SPINE_UM        := 60
TOP_SPARE_SPINE_OFFSET_UM := 14
TOP_SPARE_TRUNK_MARGIN_UM := 1.5
TOP_SPARE_FLOP_UM         := 50
TOP_SPARE_SETTINGS := $(if $(TOP_SPARE_GROUPS),TOP_SPARE_GROUPS TOP_SPARE_SPINE_UM TOP_SPARE_SPINE_OFFSET_UM \
  TOP_SPARE_TRUNK_MARGIN_UM TOP_SPARE_FLOP_UM TOP_TRUNK_ROOT_OFFSET_UM TOP_TAP_OFFSET_UM)

# STAGE INPUTS
# A stage runs again only when the content of its input files or the value
# of its settings changes. Each stage depends on a stamp of checksums and
# values, which is rewritten only when it differs.
TOP_STAGES := 1_floorplan 2_pdn 3_scan 4_gpl 5_dpl

TOP_COMMON_FILES := $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) flow/top/common.tcl
TOP_COMMON_SETTINGS := TOP_PLATFORM TOP_VTS TOP_DONT_USE TOP_PART_CELL TOP_SIGNAL_LAYERS \
  TOP_CLOCK_LAYERS TOP_HALO_UM TOP_STATION_WIDTH_UM

TOP_FILES_1_floorplan := $(TOP_NETLIST) flow/top/1_floorplan.tcl
TOP_FILES_2_pdn       := $(TOP_DIR)/1_floorplan.odb flow/top/2_pdn.tcl
TOP_FILES_3_scan      := $(TOP_DIR)/2_pdn.odb flow/top/3_scan.tcl
TOP_FILES_4_gpl       := $(TOP_DIR)/3_scan.odb flow/top/4_gpl.tcl flow/spares.tcl
TOP_FILES_5_dpl       := $(TOP_DIR)/4_gpl.odb flow/top/5_dpl.tcl flow/spares.tcl

TOP_SETTINGS_1_floorplan := TOP_SITE TOP_EDGE_UM TOP_WEST_UM TOP_SPINE_UM TOP_CHANNEL_UM \
  TOP_TAP_CELL TOP_TAP_DISTANCE_UM TOP_WEST_PIN_LAYER TOP_NORTH_PIN_LAYER TOP_NORTH_ROWS
TOP_SETTINGS_4_gpl := TOP_DENSITY TOP_CHAINS TOP_SCAN_FANOUT TOP_SCAN_BUFFER TOP_SCAN_HELD_UM TOP_CHAIN_STATIONS \
  TOP_MAX_FANOUT TOP_NORTH_BUFFER TOP_PORT_BUFFER $(TOP_SPARE_SETTINGS)

export TOP_DIR TOP_NETLIST TOP_SDC TOP_PART_LEF TOP_PART_LIB $(TOP_COMMON_SETTINGS) \
  $(TOP_SETTINGS_1_floorplan) $(TOP_SETTINGS_4_gpl)

.PHONY: place-top top-floorplan top-pdn top-scan top-gpl top-dpl top-picture top-force
place-top: $(TOP_DIR)/5_dpl.odb $(TOP_DIR)/top_placed.png
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-gpl: $(TOP_DIR)/4_gpl.odb
top-dpl: $(TOP_DIR)/5_dpl.odb
top-picture: $(TOP_DIR)/top_placed.png
top-force:

# STAGES
# A stage fails, and its checkpoint is removed, where the SDC names an object
# that doesn't exist, since such a constraint silently does nothing.
TOP_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define TOP_STAGE
$(TOP_DIR)/$(1).inputs: $(TOP_COMMON_FILES) $(TOP_FILES_$(1)) top-force
	@mkdir -p $$(@D)
	@{ md5sum $(TOP_COMMON_FILES) $(TOP_FILES_$(1)) && \
	   $$(foreach name,$(TOP_COMMON_SETTINGS) $(TOP_SETTINGS_$(1)),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def &: $(TOP_DIR)/$(1).inputs
	@rm -f $(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def
	@echo "top layout: $(1)"
	@$(PNR) -log $(TOP_DIR)/$(1).log flow/top/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1).log; rm -f $(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def; exit 1; }
	@if grep -E '$(TOP_UNMATCHED)' $(TOP_DIR)/$(1).log; then \
	  echo "top layout: $(1) has constraints that match nothing"; \
	  rm -f $(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def; exit 1; fi
	@grep '^stage $(1) took' $(TOP_DIR)/$(1).log
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call TOP_STAGE,$(stage))))

# PICTURE
# The picture is drawn by OpenROAD from the DEF, since the placer's own
# database is not readable there.
$(TOP_DIR)/top_placed.png: $(TOP_DIR)/5_dpl.def $(TOP_PART_LEF) flow/top/picture.tcl
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(TOP_DIR)/picture.log; echo "top layout: no picture drawn"; exit 1; }
	@echo "top layout: picture in $@"

# ROUTING INPUTS
TOP_CTS_DIR       := $(BUILD)/palila_ttd/cts
TOP_ROUTE_DIR     := $(BUILD)/palila_ttd/route
TOP_FINAL_DIR     := $(BUILD)/palila_ttd/final
TOP_PART_LIB_FAST := budget/ttd_partition_FF.lib
TOP_PART_GDS      := $(BUILD)/ttd_partition/final/ttd_partition.gds

# CLOCK TREE
TOP_TRUNK_BUFFER     := BUFx12f_ASAP7_75t_L
TOP_TRUNK_SEGMENT_UM := 120
TOP_TRUNK_LAYERS     := M6-M7
TOP_TRUNK_WIDTH      := M6:M7 *1
TOP_TRUNK_SPACING    := M6:M7 *8
TOP_TRUNK_ROOT_OFFSET_UM := -4
TOP_TAP_OFFSET_UM    := 1
TOP_PORT_BUFFER      := BUFx4_ASAP7_75t_L
TOP_TAP_BUFFER       := BUFx8_ASAP7_75t_L
TOP_TAP_DELAY        := BUFx2_ASAP7_75t_L
TOP_TAP_TRIM         := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_SPINE_LAYERS     := M6-M7
TOP_SPINE_REPEATER_UM := 150
TOP_LONG_NET_UM      := 100
TOP_LONG_NET_LAYERS  := M4-M7
TOP_CTS_BUFFERS      := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_MAX_SKEW     := 20
TOP_SETUP_MARGIN     := 0
TOP_AREA_PER_PERIOD  := 30
TOP_HOLD_MARGIN      := 10

# The routed ECO repairs hold in shift too, with these constraints, where
# scan_en misses it. An empty setting leaves shift to sign-off alone.
TOP_SHIFT_SDC        ?= constraints/palila_ttd_shift.sdc

# ROUTING AND FILL
TOP_ROUTE_TIME_LIMIT := 1800
TOP_FILL_CELLS       := $(foreach vt,$(TOP_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# POWER
TOP_BUMP_PITCH_UM := 50
TOP_BUMP_PAD_UM   := 16

TOP_LATE_STAGES := 6_cts 7_grt 8_drt 9_fill 10_eco 11_final

TOP_LATE_FILES := $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_PART_LIB_FAST) \
  flow/top/common.tcl flow/top/corners.tcl
TOP_LATE_SETTINGS := TOP_TAP_TRIM TOP_PLATFORM TOP_VTS TOP_DONT_USE TOP_PART_CELL TOP_SIGNAL_LAYERS \
  TOP_CLOCK_LAYERS TOP_HALO_UM TOP_STATION_WIDTH_UM TOP_SETUP_MARGIN TOP_HOLD_MARGIN \
  TOP_AREA_PER_PERIOD

TOP_STAGE_DIR_6_cts    := $(TOP_CTS_DIR)
TOP_STAGE_DIR_7_grt    := $(TOP_ROUTE_DIR)
TOP_STAGE_DIR_8_drt    := $(TOP_ROUTE_DIR)
TOP_STAGE_DIR_9_fill   := $(TOP_ROUTE_DIR)
TOP_STAGE_DIR_10_eco   := $(TOP_ROUTE_DIR)
TOP_STAGE_DIR_11_final := $(TOP_FINAL_DIR)

TOP_FILES_6_cts    := $(TOP_DIR)/5_dpl.odb flow/top/6_cts.tcl
TOP_FILES_7_grt    := $(TOP_CTS_DIR)/6_cts.odb flow/top/7_grt.tcl
TOP_FILES_8_drt    := $(TOP_ROUTE_DIR)/7_grt.odb flow/top/8_drt.tcl
TOP_FILES_9_fill   := $(TOP_ROUTE_DIR)/8_drt.odb flow/top/9_fill.tcl
TOP_FILES_10_eco   := $(TOP_ROUTE_DIR)/9_fill.odb flow/top/10_eco.tcl $(TOP_SHIFT_SDC)
TOP_FILES_11_final := $(TOP_ROUTE_DIR)/10_eco.odb flow/top/11_final.tcl

TOP_SETTINGS_6_cts := TOP_TRUNK_BUFFER TOP_TRUNK_SEGMENT_UM TOP_TRUNK_LAYERS TOP_TRUNK_WIDTH TOP_TRUNK_SPACING \
  TOP_TRUNK_ROOT_OFFSET_UM TOP_TAP_OFFSET_UM TOP_TAP_BUFFER \
  TOP_TAP_DELAY TOP_PORT_BUFFER TOP_SPINE_LAYERS TOP_SPINE_REPEATER_UM TOP_LONG_NET_UM TOP_LONG_NET_LAYERS TOP_CTS_BUFFERS TOP_CTS_MAX_SKEW
TOP_SETTINGS_7_grt := TOP_TAP_DELAY
TOP_SETTINGS_8_drt := TOP_ROUTE_TIME_LIMIT
TOP_SETTINGS_9_fill := TOP_FILL_CELLS
TOP_SETTINGS_10_eco := TOP_TAP_DELAY TOP_ROUTE_TIME_LIMIT TOP_FILL_CELLS TOP_SHIFT_SDC
TOP_SETTINGS_11_final := TOP_BUMP_PITCH_UM TOP_BUMP_PAD_UM

export TOP_CTS_DIR TOP_ROUTE_DIR TOP_FINAL_DIR TOP_PART_LIB_FAST $(TOP_LATE_SETTINGS) \
  $(foreach stage,$(TOP_LATE_STAGES),$(TOP_SETTINGS_$(stage)))

.PHONY: route-top gds-top signoff-top top-cts top-grt top-drt top-fill top-eco top-final
route-top: $(TOP_ROUTE_DIR)/10_eco.odb
gds-top: $(TOP_FINAL_DIR)/palila_ttd.gds $(TOP_FINAL_DIR)/top_routed.png
top-cts: $(TOP_CTS_DIR)/6_cts.odb
top-grt: $(TOP_ROUTE_DIR)/7_grt.odb
top-drt: $(TOP_ROUTE_DIR)/8_drt.odb
top-fill: $(TOP_ROUTE_DIR)/9_fill.odb
top-eco: $(TOP_ROUTE_DIR)/10_eco.odb
top-final: $(TOP_FINAL_DIR)/11_final.odb

# LATE STAGES
# As the stages above, but each writes into its own folder.
define TOP_LATE_STAGE
$(TOP_STAGE_DIR_$(1))/$(1).inputs: $(TOP_LATE_FILES) $(TOP_FILES_$(1)) top-force
	@mkdir -p $$(@D)
	@{ md5sum $(TOP_LATE_FILES) $(TOP_FILES_$(1)) && \
	   $$(foreach name,$(TOP_LATE_SETTINGS) $(TOP_SETTINGS_$(1)),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_STAGE_DIR_$(1))/$(1).odb $(TOP_STAGE_DIR_$(1))/$(1).def &: $(TOP_STAGE_DIR_$(1))/$(1).inputs
	@rm -f $(TOP_STAGE_DIR_$(1))/$(1).odb $(TOP_STAGE_DIR_$(1))/$(1).def
	@echo "top layout: $(1)"
	@$(PNR) -log $(TOP_STAGE_DIR_$(1))/$(1).log flow/top/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_STAGE_DIR_$(1))/$(1).log; rm -f $(TOP_STAGE_DIR_$(1))/$(1).odb $(TOP_STAGE_DIR_$(1))/$(1).def; exit 1; }
	@if grep -E '$(TOP_UNMATCHED)' $(TOP_STAGE_DIR_$(1))/$(1).log; then \
	  echo "top layout: $(1) has constraints that match nothing"; \
	  rm -f $(TOP_STAGE_DIR_$(1))/$(1).odb $(TOP_STAGE_DIR_$(1))/$(1).def; exit 1; fi
	@grep '^stage $(1) took' $(TOP_STAGE_DIR_$(1))/$(1).log
endef
$(foreach stage,$(TOP_LATE_STAGES),$(eval $(call TOP_LATE_STAGE,$(stage))))

# GDS
# The kit's cells in every Vt that the top reads, and the partition's own
# GDS. The SRAMs inside the partition have no layout and stay black boxes.
TOP_PYTHON    ?= $(PYTHON_EXE)
TOP_GDS_FILES := $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TOP_PART_GDS)
TOP_LEFS      := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_PART_LEF)

$(TOP_FINAL_DIR)/palila_ttd.def $(TOP_FINAL_DIR)/palila_ttd.v $(TOP_FINAL_DIR)/bumps.toml: \
  $(TOP_FINAL_DIR)/11_final.odb ;

$(TOP_FINAL_DIR)/palila_ttd.gds: $(TOP_FINAL_DIR)/palila_ttd.def $(TOP_GDS_FILES) flow/top/merge_gds.py
	@rm -f $@
	@$(TOP_PYTHON) flow/top/merge_gds.py --def $< --top palila_ttd \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_GDS_FILES)) \
	  --technology $(TOP_PLATFORM)/KLayout/asap7.lyt --black-box 'fakeram.*' \
	  --output $@ > $(TOP_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(TOP_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_FINAL_DIR)/gds.log

$(TOP_FINAL_DIR)/top_routed.png: $(TOP_FINAL_DIR)/palila_ttd.def $(TOP_PART_LEF) flow/top/picture_routed.tcl
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/top/picture_routed.tcl \
	  > $(TOP_FINAL_DIR)/picture.log 2>&1 || { tail -20 $(TOP_FINAL_DIR)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(TOP_FINAL_DIR)/picture.log; echo "top layout: no picture drawn"; exit 1; }
	@echo "top layout: picture in $@"

# SIGN-OFF
signoff-top: gds-top
	signoff run signoff/palila_ttd.toml -j $(THREADS) $(SIGNOFF_FLAGS)
