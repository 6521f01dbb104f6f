# ECO 1: BEAM ENTRIES IN THE STATUS WORD
# Release 1.0's sources stay as they are. The ECO's changes to the RTL, the
# bench, the model and the vectors are patches in eco/, applied in name
# order to a copy of the sources under the build folder.
ECO1_DIR     := $(BUILD)/palila_ttd_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED  := Makefile design.json designs macros model rtl scripts tb tests tools constraints flow

.PHONY: eco1-source eco1-test eco1-four-state eco1-synth eco1-force

eco1-source: $(ECO1_SRC)/patched.txt
eco1-force:

# The copy is made again only when the patches or the copied sources change.
$(ECO1_DIR)/sources.txt: eco1-force
	@mkdir -p $(@D)
	@find $(ECO1_PATCHES) $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/patched.txt: $(ECO1_DIR)/sources.txt
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch --force < $$patch \
	    || { echo "eco1: $$patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.rej' | grep . && { echo "eco1: rejected hunks"; rm -rf $(ECO1_SRC); exit 1; } || true
	@printf '%s\n' $(ECO1_PATCHES) > $@
	@echo "eco1: sources patched with $(words $(ECO1_PATCHES)) patches in $(ECO1_SRC)"

# BENCH AND FOUR-STATE RUN
# Both run inside the patched copy, with its own build folder.
eco1-test: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) test BUILD=build

eco1-four-state: eco1-source
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) four-state BUILD=build

# SYNTHESIS
# The patched RTL goes through the same synthesis script as release 1.0.
ECO1_SYNTH_RTL = $(addprefix $(ECO1_SRC)/,$(call syn_files,$(ECO1_SRC)/design.json))

eco1-synth: eco1-source
	@$(MAKE) --no-print-directory synth-top SYN_TOP_OUT=$(ECO1_DIR)/synth SYN_TOP_RTL="$(ECO1_SYNTH_RTL)"

# LAYOUT
# The ECO works on release 1.0's routed top before extraction. Each step is
# a script of its own with a checkpoint in the ECO's layout folder, and runs
# again only when the content of its inputs changes.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL  := $(ECO1_DIR)/final
ECO1_NETLIST := $(ECO1_DIR)/synth/palila_ttd.v
ECO1_START  := $(TOP_ROUTE_DIR)/10_eco.odb
ECO1_PYTHON ?= python3

ECO1_STAGES := 1_start 2_logic 3_place 4_repair 5_route 6_fill
ECO1_FILES_1_start  := $(ECO1_START) flow/eco1/1_start.tcl
ECO1_FILES_2_logic  := $(ECO1_LAYOUT)/1_start.odb $(ECO1_LAYOUT)/2_patch.tcl flow/eco1/2_logic.tcl
ECO1_FILES_3_place  := $(ECO1_LAYOUT)/2_logic.odb flow/eco1/3_place.tcl
ECO1_FILES_4_repair := $(ECO1_LAYOUT)/3_place.odb flow/eco1/4_repair.tcl
ECO1_FILES_5_route  := $(ECO1_LAYOUT)/4_repair.odb flow/eco1/5_route.tcl
ECO1_FILES_6_fill   := $(ECO1_LAYOUT)/5_route.odb flow/eco1/6_fill.tcl

ECO1_COMMON_FILES := flow/eco1/eco1.tcl $(TOP_LATE_FILES)

export ECO1_LAYOUT_DIR := $(ECO1_LAYOUT)
export ECO1_FINAL_DIR := $(ECO1_FINAL)

define ECO1_STAGE
$(ECO1_LAYOUT)/$(1).inputs: $(ECO1_COMMON_FILES) $(ECO1_FILES_$(1)) eco1-force
	@mkdir -p $$(@D)
	@{ md5sum $(ECO1_COMMON_FILES) $(ECO1_FILES_$(1)) && \
	   $$(foreach name,$(TOP_LATE_SETTINGS) $(foreach stage,$(TOP_LATE_STAGES),$(TOP_SETTINGS_$(stage))),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO1_LAYOUT)/$(1).odb $(ECO1_LAYOUT)/$(1).def &: $(ECO1_LAYOUT)/$(1).inputs
	@rm -f $(ECO1_LAYOUT)/$(1).odb $(ECO1_LAYOUT)/$(1).def
	@echo "eco1 layout: $(1)"
	@$(PNR) -log $(ECO1_LAYOUT)/$(1).log flow/eco1/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/$(1).log; rm -f $(ECO1_LAYOUT)/$(1).odb $(ECO1_LAYOUT)/$(1).def; exit 1; }
	@if grep -E '$(TOP_UNMATCHED)' $(ECO1_LAYOUT)/$(1).log; then \
	  echo "eco1 layout: $(1) has constraints that match nothing"; \
	  rm -f $(ECO1_LAYOUT)/$(1).odb $(ECO1_LAYOUT)/$(1).def; exit 1; fi
	@grep '^stage $(1) took' $(ECO1_LAYOUT)/$(1).log
endef
$(foreach stage,$(ECO1_STAGES),$(eval $(call ECO1_STAGE,$(stage))))

# NETLIST TABLES AND PATCH
# Both netlists are written as flat tables, and the patch script finds the
# changed registers and the cells to copy by simulating both.
$(ECO1_LAYOUT)/start.tsv: $(ECO1_LAYOUT)/1_start.odb flow/eco1/dump_netlist.tcl flow/eco1/eco1.tcl
	@ECO1_DUMP_DB=$< ECO1_DUMP_TABLE=$@ $(PNR) -log $(ECO1_LAYOUT)/start_table.log flow/eco1/dump_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/start_table.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT)/patched.tsv: $(ECO1_NETLIST) flow/eco1/dump_netlist.tcl flow/eco1/eco1.tcl
	@mkdir -p $(@D)
	@ECO1_DUMP_VERILOG=$< ECO1_DUMP_TABLE=$@ $(PNR) -log $(ECO1_LAYOUT)/patched_table.log flow/eco1/dump_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/patched_table.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT)/2_patch.tcl: $(ECO1_LAYOUT)/start.tsv $(ECO1_LAYOUT)/patched.tsv flow/eco1/eco_patch.py
	@$(ECO1_PYTHON) flow/eco1/eco_patch.py --start $(ECO1_LAYOUT)/start.tsv --patched $(ECO1_LAYOUT)/patched.tsv \
	  --tcl $@ --report $(ECO1_LAYOUT)/2_patch.rpt || { rm -f $@; exit 1; }

.PHONY: eco1-start eco1-logic eco1-place eco1-repair eco1-route eco1-fill
eco1-start: $(ECO1_LAYOUT)/1_start.odb
eco1-logic: $(ECO1_LAYOUT)/2_logic.odb
eco1-place: $(ECO1_LAYOUT)/3_place.odb
eco1-repair: $(ECO1_LAYOUT)/4_repair.odb
eco1-route: $(ECO1_LAYOUT)/5_route.odb
eco1-fill: $(ECO1_LAYOUT)/6_fill.odb

# FINAL
$(ECO1_FINAL)/7_final.inputs: $(ECO1_COMMON_FILES) $(ECO1_LAYOUT)/6_fill.odb flow/eco1/7_final.tcl eco1-force
	@mkdir -p $(@D)
	@md5sum $(ECO1_COMMON_FILES) $(ECO1_LAYOUT)/6_fill.odb flow/eco1/7_final.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_FINAL)/palila_ttd.def $(ECO1_FINAL)/palila_ttd.v $(ECO1_FINAL)/palila_ttd.spef &: $(ECO1_FINAL)/7_final.inputs
	@rm -f $(ECO1_FINAL)/palila_ttd.def $(ECO1_FINAL)/palila_ttd.v
	@echo "eco1 layout: 7_final"
	@$(PNR) -log $(ECO1_FINAL)/7_final.log flow/eco1/7_final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/7_final.log; rm -f $(ECO1_FINAL)/palila_ttd.def $(ECO1_FINAL)/palila_ttd.v; exit 1; }
	@grep '^stage 7_final took' $(ECO1_FINAL)/7_final.log

$(ECO1_FINAL)/palila_ttd.gds: $(ECO1_FINAL)/palila_ttd.def $(TOP_GDS_FILES) flow/top/merge_gds.py
	@rm -f $@
	@$(TOP_PYTHON) flow/top/merge_gds.py --def $< --top palila_ttd \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_GDS_FILES)) \
	  --technology $(TOP_PLATFORM)/KLayout/asap7.lyt --black-box 'fakeram.*' \
	  --output $@ > $(ECO1_FINAL)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO1_FINAL)/gds.log

$(ECO1_FINAL)/top_routed.png: $(ECO1_FINAL)/palila_ttd.def $(TOP_PART_LEF) flow/top/picture_routed.tcl
	@rm -f $@
	@TOP_FINAL_DIR=$(ECO1_FINAL) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
	  flow/top/picture_routed.tcl > $(ECO1_FINAL)/picture.log 2>&1 || { tail -20 $(ECO1_FINAL)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO1_FINAL)/picture.log; echo "eco1 layout: no picture drawn"; exit 1; }
	@echo "eco1 layout: picture in $@"

# The highlight of the new cells needs the viewer's own session, so this
# picture runs the viewer offscreen rather than in batch.
$(ECO1_FINAL)/eco1_west.png: $(ECO1_FINAL)/palila_ttd.def $(TOP_PART_LEF) flow/eco1/picture.tcl
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) -no_init -no_splash flow/eco1/picture.tcl \
	  > $(ECO1_FINAL)/picture_west.log 2>&1 || { tail -20 $(ECO1_FINAL)/picture_west.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO1_FINAL)/picture_west.log; echo "eco1 layout: no picture of the west end"; exit 1; }
	@echo "eco1 layout: picture in $@"

# The patched netlist is made first, in a make of its own, since its rule
# belongs to synthesis with other settings.
.PHONY: gds-eco1 signoff-eco1
gds-eco1:
	@$(MAKE) --no-print-directory eco1-synth
	@$(MAKE) --no-print-directory $(ECO1_FINAL)/palila_ttd.gds $(ECO1_FINAL)/top_routed.png $(ECO1_FINAL)/eco1_west.png

signoff-eco1: gds-eco1
	signoff run signoff/palila_ttd_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)
