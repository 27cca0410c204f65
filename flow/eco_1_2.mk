# ---------------------------------------------------------------
# eco_1_2.mk  Release 1.2 functional ECO of the routed top
# ---------------------------------------------------------------

# The mends go into the release 1.1 top, in the kit update ECO's
# environment with the partition's ECO views. The ECO_DIR given last takes
# precedence, and the release's synthesis writes its netlist to the same
# folder. The stage is timed with the scan enable bounded to a shift cycle
# at both clocks (constraints/rce_top.func.sdc).
ECO_1_2_SCRIPTS := $(addprefix flow/lib/,stage_1_2_eco.tcl eco_edit.tcl read_design.tcl reports.tcl \
                     parasitics.tcl extraction.tcl scan_trace.tcl) \
                   $(addprefix $(LAYOUT_HOOKS)/,kit_eco.tcl repair_design.tcl estimates.tcl routed_timing.tcl \
                     hold_timing.tcl)

eco_1_2_env = $(top_eco_env) ECO_DIR=$(R12_DIR) START_DIR=$(REPEAT_DIR) FLOW_SCAN_EN_AXI_CYCLES=2

$(R12_DIR)/final.odb: $(REPEAT_DIR)/final.odb $(PARTITION_ECO_VIEWS) \
    $(call stamp,top_eco_1_2,$(ECO_1_2_SCRIPTS) $(RELEASE_1_2_RTL_PATCH) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
                             $(TOP_SDC) $(KIT_UPDATE)) | $(KIT_UPDATE)
	mkdir -p $(R12_DIR)
	$(call layout_stage,flow/lib/stage_1_2_eco.tcl,$(R12_DIR)/eco_1_2.log,$(eco_1_2_env))

# GDS with the partition's ECO layout in its four places
$(R12_DIR)/final.gds: private LEF_FILES := $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(PARTITION_ECO_LEF))
$(R12_DIR)/final.gds: private CELL_GDS += $(abspath $(PARTITION_ECO_GDS))
$(R12_DIR)/final.gds: $(R12_DIR)/final.odb \
    $(call stamp,top_eco_1_2_gds,flow/lib/stream_gds.py $(PARTITION_ECO_GDS))
	$(call stream_gds,$(TOP),$(R12_DIR)/final.def,$@,$(R12_DIR)/final_gds.log)

.PHONY: eco-1.2
eco-1.2: $(R12_DIR)/final.odb $(R12_DIR)/final.gds
