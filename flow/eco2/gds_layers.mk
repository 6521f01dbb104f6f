# GDS LAYERS
# Two GDS files compared cell by cell below their top, with the kit's layer
# names. Metal layers start at the layouts' first signal layer (M2 at both
# levels), and every layer below it is a base layer. The rule fails if a
# layer of GDS_LAYERS_EXPECT changed, so by default it holds the base layers
# of the ECO's top to release 2.1's.
GDS_LAYERS_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_LAYERS_DIR        := $(BUILD)/gds_compare
GDS_LAYERS_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LAYERS_FIRST       = $(firstword $(subst -, ,$(TOP_SIGNAL_LAYERS)))
GDS_LAYERS_BEFORE     ?= $(FAST_TOP_DIR)/final/palila_ttd.gds
GDS_LAYERS_AFTER      ?= $(ECO2_DIR)/final/palila_ttd.gds
GDS_LAYERS_TOP        ?= palila_ttd
GDS_LAYERS_EXPECT     ?= base
GDS_LAYERS_REPORT     ?= $(GDS_LAYERS_DIR)/$(GDS_LAYERS_TOP)_layers.txt

# A via on a cell pin is a via cell with its own M1 enclosure, which mostly
# lies inside the pin. Layers that added or removed instances mark are
# therefore compared by their shapes at those instances. Otherwise every
# change that reaches a pin would show M1, a base layer, as changed.
GDS_LAYERS_FLAGS ?= --geometry

gds_layers = $(GDS_LAYERS_PYTHON) scripts/compare_gds_layers.py $(1) $(2) --top $(3) \
  --layer-properties $(GDS_LAYERS_PROPERTIES) --first-routed-metal $(GDS_LAYERS_FIRST) $(GDS_LAYERS_FLAGS) \
  --report $(4) $(if $(5),--expect-unchanged $(5))

.PHONY: gds-layers gds-layers-bad-input

gds-layers:
	@mkdir -p $(GDS_LAYERS_DIR)
	$(call gds_layers,$(GDS_LAYERS_BEFORE),$(GDS_LAYERS_AFTER),$(GDS_LAYERS_TOP),$(GDS_LAYERS_REPORT),$(GDS_LAYERS_EXPECT))

# BAD INPUTS
# The comparison must name base layers, and no metal layer, as changed where
# one logic cell of the top is moved by one site, and fail on them with
# --expect-unchanged base. It must also fail on a truncated file and on a
# missing top cell.
GDS_LAYERS_BAD_SOURCE ?= $(GDS_LAYERS_BEFORE)
GDS_LAYERS_BAD        := $(GDS_LAYERS_DIR)/bad
GDS_LAYERS_SITE_UM    := 0.054
GDS_LAYERS_LOGIC      := (?!FILLER|TAP|DECAP).*_ASAP7_75t_[RLS]+

gds-layers-bad-input:
	@mkdir -p $(GDS_LAYERS_BAD)
	$(GDS_LAYERS_PYTHON) -c 'import sys, re, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
	  instance = next(i for i in top.each_inst() if re.fullmatch(sys.argv[3], layout.cell(i.cell_index).name)); \
	  before = str(instance.trans); instance.transform(db.Trans(round(float(sys.argv[4]) / layout.dbu), 0)); \
	  layout.write(sys.argv[5]); \
	  print(f"{sys.argv[5]}: {layout.cell(instance.cell_index).name} moved from {before} to {instance.trans}")' \
	  $(GDS_LAYERS_BAD_SOURCE) $(GDS_LAYERS_TOP) '$(GDS_LAYERS_LOGIC)' $(GDS_LAYERS_SITE_UM) $(GDS_LAYERS_BAD)/moved.gds
	@$(call gds_layers,$(GDS_LAYERS_BAD_SOURCE),$(GDS_LAYERS_BAD)/moved.gds,$(GDS_LAYERS_TOP),$(GDS_LAYERS_BAD)/moved.txt,base) \
	  > $(GDS_LAYERS_BAD)/moved.log 2>&1; status=$$?; \
	grep -E '^(base|metal) layers|^FAIL|^compared' $(GDS_LAYERS_BAD)/moved.log; \
	if [ $$status -ne 1 ] || ! grep -q '^base layers: [1-9][0-9]* of' $(GDS_LAYERS_BAD)/moved.log \
	   || ! grep -q '^metal layers: 0 of' $(GDS_LAYERS_BAD)/moved.log; then \
	  echo "compare_gds_layers did not fail on the base layers of a moved cell (exit $$status)"; exit 1; fi
	head -c 100000 $(GDS_LAYERS_BAD_SOURCE) > $(GDS_LAYERS_BAD)/truncated.gds
	@$(call gds_layers,$(GDS_LAYERS_BAD)/truncated.gds,$(GDS_LAYERS_BAD)/moved.gds,$(GDS_LAYERS_TOP),$(GDS_LAYERS_BAD)/truncated.txt,) \
	  > $(GDS_LAYERS_BAD)/truncated.log 2>&1; status=$$?; \
	cat $(GDS_LAYERS_BAD)/truncated.log; \
	[ $$status -eq 2 ] || { echo "compare_gds_layers passed a truncated file (exit $$status)"; exit 1; }
	@$(call gds_layers,$(GDS_LAYERS_BAD)/moved.gds,$(GDS_LAYERS_BAD_SOURCE),no_such_cell,$(GDS_LAYERS_BAD)/no_top.txt,) \
	  > $(GDS_LAYERS_BAD)/no_top.log 2>&1; status=$$?; \
	cat $(GDS_LAYERS_BAD)/no_top.log; \
	[ $$status -eq 2 ] || { echo "compare_gds_layers passed a missing top cell (exit $$status)"; exit 1; }
	@echo "compare_gds_layers fails on all three bad inputs"
