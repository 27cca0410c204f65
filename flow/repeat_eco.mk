# ---------------------------------------------------------------
# repeat_eco.mk  Release 1.1 functional ECO of the routed top
# ---------------------------------------------------------------

# The repeat bit is added to the top after the kit update ECO, in that
# ECO's environment with the partition's ECO views. The ECO_DIR given last
# takes precedence, and the release's synthesis writes its netlist to the
# same folder.
REPEAT_ECO_SCRIPTS := $(addprefix flow/lib/,stage_repeat_eco.tcl eco_edit.tcl read_design.tcl reports.tcl \
                        parasitics.tcl extraction.tcl scan_trace.tcl) \
                      $(addprefix $(LAYOUT_HOOKS)/,kit_eco.tcl repair_design.tcl estimates.tcl routed_timing.tcl \
                        hold_timing.tcl)

repeat_eco_env = $(top_eco_env) ECO_DIR=$(REPEAT_DIR) START_DIR=$(TOP_ECO_DIR)

$(REPEAT_DIR)/final.odb: $(TOP_ECO_DIR)/final.odb $(PARTITION_ECO_VIEWS) \
    $(call stamp,top_repeat_eco,$(REPEAT_ECO_SCRIPTS) $(RELEASE_1_1_PATCH) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
                                $(TOP_SDC) $(KIT_UPDATE)) | $(KIT_UPDATE)
	mkdir -p $(REPEAT_DIR)
	$(call layout_stage,flow/lib/stage_repeat_eco.tcl,$(REPEAT_DIR)/repeat_eco.log,$(repeat_eco_env))

# GDS with the partition's ECO layout in its four places
$(REPEAT_DIR)/final.gds: private LEF_FILES := $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(PARTITION_ECO_LEF))
$(REPEAT_DIR)/final.gds: private CELL_GDS += $(abspath $(PARTITION_ECO_GDS))
$(REPEAT_DIR)/final.gds: $(REPEAT_DIR)/final.odb \
    $(call stamp,top_repeat_eco_gds,flow/lib/stream_gds.py $(PARTITION_ECO_GDS))
	$(call stream_gds,$(TOP),$(REPEAT_DIR)/final.def,$@,$(REPEAT_DIR)/final_gds.log)

.PHONY: repeat-eco
repeat-eco: $(REPEAT_DIR)/final.odb $(REPEAT_DIR)/final.gds
