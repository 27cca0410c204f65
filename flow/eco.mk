# ---------------------------------------------------------------
# eco.mk  Kit update ECO of both levels and its sign-off
# ---------------------------------------------------------------

# Don't-use list, scaled extraction rules and scaled layer values
KIT_UPDATE_DIR ?= $(BUILD)/kit_update
KIT_UPDATE     := $(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt rcx_scaled.rules setRC_scaled.tcl)

KIT_ECO_SCRIPTS := $(addprefix flow/lib/,stage_kit_eco.tcl read_design.tcl reports.tcl parasitics.tcl extraction.tcl) \
                   $(addprefix $(LAYOUT_HOOKS)/,kit_eco.tcl repair_design.tcl estimates.tcl routed_timing.tcl hold_timing.tcl)
kit_eco_env = KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) DONT_USE="$(DONT_USE)"

# ---------------------------------------------------------------
# rce_partition
# ---------------------------------------------------------------
PARTITION_ECO_DIR      := $(BUILD)/$(PARTITION)_eco
PARTITION_ECO_VIEW_DIR := $(PARTITION_ECO_DIR)/views
PARTITION_ECO_VIEW_SDC := $(PARTITION_ECO_VIEW_DIR)/$(PARTITION).views.sdc
PARTITION_ECO_VIEWS    := $(PARTITION_ECO_VIEW_DIR)/$(PARTITION).lef $(PARTITION_ECO_VIEW_DIR)/$(PARTITION).gds \
                          $(foreach corner,slow typical fast,$(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_$(corner).lib)

partition_eco_env = $(partition_corner_env) ECO_DIR=$(PARTITION_ECO_DIR) $(kit_eco_env)

# Swaps, repairs and routing on the frozen routed database
$(PARTITION_ECO_DIR)/final.odb: $(PARTITION_DIR)/final.odb \
    $(call stamp,partition_kit_eco,$(KIT_ECO_SCRIPTS) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl \
                                   $(PARTITION_SDC) $(KIT_UPDATE)) | $(KIT_UPDATE)
	mkdir -p $(PARTITION_ECO_DIR)
	$(call layout_stage,flow/lib/stage_kit_eco.tcl,$(PARTITION_ECO_DIR)/kit_eco.log,$(partition_eco_env))

$(PARTITION_ECO_DIR)/final.gds: $(PARTITION_ECO_DIR)/final.odb $(call stamp,partition_kit_eco_gds,flow/lib/stream_gds.py)
	$(call stream_gds,$(PARTITION),$(PARTITION_ECO_DIR)/final.def,$@,$(PARTITION_ECO_DIR)/final_gds.log)

# Views for the top, as the frozen flow writes them, from the scaled
# extraction of the ECO's layout
$(PARTITION_ECO_VIEW_SDC): $(call stamp,partition_view_sdc,$(PARTITION_SDC))
	mkdir -p $(PARTITION_ECO_VIEW_DIR)
	sed '/^set_driving_cell/d' $(PARTITION_SDC) > $@

$(PARTITION_ECO_VIEW_DIR)/$(PARTITION).lef: $(PARTITION_ECO_DIR)/final.odb $(call stamp,partition_views,$(VIEW_SCRIPTS))
	mkdir -p $(PARTITION_ECO_VIEW_DIR)
	$(call layout_stage,flow/lib/stage_abstract.tcl,$(PARTITION_ECO_VIEW_DIR)/abstract.log,\
	  $(partition_env) LEVEL_DIR=$(PARTITION_ECO_DIR) VIEW_DIR=$(PARTITION_ECO_VIEW_DIR))

$(PARTITION_ECO_VIEW_DIR)/$(PARTITION).gds: $(PARTITION_ECO_DIR)/final.gds
	mkdir -p $(PARTITION_ECO_VIEW_DIR)
	cp $< $@

$(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_%.lib: $(PARTITION_ECO_DIR)/final.odb $(PARTITION_ECO_VIEW_SDC) \
    $(call stamp,partition_views,$(VIEW_SCRIPTS))
	$(call layout_stage,flow/lib/stage_timing_view.tcl,$(PARTITION_ECO_VIEW_DIR)/timing_$*.log,$(partition_env) \
	  LEVEL_DIR=$(PARTITION_ECO_DIR) SDC_FILE=$(PARTITION_ECO_VIEW_SDC) VIEW_DIR=$(PARTITION_ECO_VIEW_DIR) \
	  VIEW_CORNER=$* LIB_FILES="$(call view_libs,$*)")

.PHONY: partition-kit-eco partition-kit-eco-views
partition-kit-eco: $(PARTITION_ECO_DIR)/final.odb $(PARTITION_ECO_DIR)/final.gds
partition-kit-eco-views: $(PARTITION_ECO_VIEWS)

# ---------------------------------------------------------------
# rce_top
# ---------------------------------------------------------------
# The top reads the partition's ECO views, never the frozen ones.
TOP_ECO_DIR := $(BUILD)/$(TOP)_eco
PARTITION_ECO_LEF := $(PARTITION_ECO_VIEW_DIR)/$(PARTITION).lef
PARTITION_ECO_GDS := $(PARTITION_ECO_VIEW_DIR)/$(PARTITION).gds

top_eco_env = LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLOW_SCAN_FREE=1 FLOW_SCAN_EN_AXI_CYCLES=3 \
  LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(PARTITION_ECO_LEF)" \
  LIB_FILES="$(call cell_libs,SS) $(TOP_MACRO_LIBS) $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(TOP_MACRO_LIBS) $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_fast.lib" \
  ECO_DIR=$(TOP_ECO_DIR) $(kit_eco_env)

$(TOP_ECO_DIR)/final.odb: $(TOP_DIR)/final.odb $(PARTITION_ECO_VIEWS) \
    $(call stamp,top_kit_eco,$(KIT_ECO_SCRIPTS) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl $(TOP_SDC) \
                             $(KIT_UPDATE)) | $(KIT_UPDATE)
	mkdir -p $(TOP_ECO_DIR)
	$(call layout_stage,flow/lib/stage_kit_eco.tcl,$(TOP_ECO_DIR)/kit_eco.log,$(top_eco_env))

# GDS with the partition's ECO layout in its four places. The partition's
# LEF is named in full, since a relative path would count from the DEF's
# folder.
$(TOP_ECO_DIR)/final.gds: private LEF_FILES := $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(PARTITION_ECO_LEF))
$(TOP_ECO_DIR)/final.gds: private CELL_GDS += $(abspath $(PARTITION_ECO_GDS))
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.odb $(call stamp,top_kit_eco_gds,flow/lib/stream_gds.py $(PARTITION_ECO_GDS))
	$(call stream_gds,$(TOP),$(TOP_ECO_DIR)/final.def,$@,$(TOP_ECO_DIR)/final_gds.log)

.PHONY: top-kit-eco
top-kit-eco: $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.gds

# ---------------------------------------------------------------
# Sign-off of the ECO databases
# ---------------------------------------------------------------
# Each configuration takes the kit update's folder from the command line.
.PHONY: signoff-partition-eco signoff-top-eco
signoff-partition-eco: partition-kit-eco partition-kit-eco-views
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(PARTITION)_eco.toml -D kit_update=$(KIT_UPDATE_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(PARTITION)_eco | tee $(BUILD)/signoff/$(PARTITION)_eco.log

signoff-top-eco: top-kit-eco
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_eco.toml -D kit_update=$(KIT_UPDATE_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP)_eco | tee $(BUILD)/signoff/$(TOP)_eco.log
