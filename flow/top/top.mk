# INPUTS
TOP_DIR      := $(BUILD)/palila_ttd/place
TOP_NETLIST  := $(BUILD)/palila_ttd/synth/palila_ttd.v
TOP_SDC      := constraints/palila_ttd_func.sdc
TOP_PART_LEF := $(BUILD)/ttd_partition/views/ttd_partition.lef
TOP_PART_LIB := $(BUILD)/ttd_partition/views/ttd_partition_SS.lib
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
TOP_SIGNAL_LAYERS   := M2-M7
TOP_CLOCK_LAYERS    := M4-M7

# PLACEMENT
TOP_STATION_WIDTH_UM := 24
TOP_DENSITY          := 0.65
TOP_CHAINS           := 8
TOP_SCAN_FANOUT      := 24
TOP_SCAN_BUFFER      := BUFx4_ASAP7_75t_R
TOP_MAX_FANOUT       := 16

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
TOP_FILES_4_gpl       := $(TOP_DIR)/3_scan.odb flow/top/4_gpl.tcl
TOP_FILES_5_dpl       := $(TOP_DIR)/4_gpl.odb flow/top/5_dpl.tcl

TOP_SETTINGS_1_floorplan := TOP_SITE TOP_EDGE_UM TOP_WEST_UM TOP_SPINE_UM TOP_CHANNEL_UM \
  TOP_TAP_CELL TOP_TAP_DISTANCE_UM TOP_WEST_PIN_LAYER TOP_NORTH_PIN_LAYER
TOP_SETTINGS_4_gpl := TOP_DENSITY TOP_CHAINS TOP_SCAN_FANOUT TOP_SCAN_BUFFER TOP_MAX_FANOUT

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
