# ---------------------------------------------------------------
# rce_top.mk  Top level synthesis, layout and early sign-off
# ---------------------------------------------------------------

TOP     := rce_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(call design_files,designs/$(TOP).json)
TOP_SDC := constraints/$(TOP).func.sdc

TOP_MACROS     := fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef)

# Partition views from the partition flow
PARTITION_LEF ?= $(PARTITION_DIR)/$(PARTITION).lef
PARTITION_LIB ?= $(PARTITION_DIR)/$(PARTITION)_slow.lib

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# The partition stays a black box: its RTL is read with the blackbox
# attribute, so the netlist instantiates it and its body is not built.
# The reset synchronizers need flops with an asynchronous clear.
TOP_PARTITION_BOX := $(TOP_DIR)/synth/$(PARTITION)_box.v

$(TOP_DIR)/synth/$(TOP).v: SYNTH_LIBS := $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(MACRO_LIBS)
$(TOP_DIR)/synth/$(TOP).v: DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
$(TOP_DIR)/synth/$(TOP).v: $(call stamp,top_synth,$(TOP_RTL) $(wildcard rtl/*.vh) \
                                $(TOP_SDC) tools/synth.tcl designs/$(TOP).json)
	rm -rf $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth
	sed 's/^module $(PARTITION)\b/(* blackbox *)\nmodule $(PARTITION)/' rtl/$(PARTITION).v > $(TOP_PARTITION_BOX)
	printf '%s\n' $(filter-out rtl/$(PARTITION).v,$(TOP_RTL)) $(TOP_PARTITION_BOX) > $(TOP_DIR)/synth/rtl.list
	$(call synthesize,$(TOP),$(TOP_DIR)/synth,$(TOP_DIR)/synth/rtl.list,$(TOP_SDC))

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
top_env = LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLOW_SCAN_FREE=1 \
  LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(PARTITION_LEF)" \
  LIB_FILES="$(call cell_libs,SS) $(TOP_MACRO_LIBS) $(wildcard $(PARTITION_LIB))"

# The shared floorplan stage builds a hardened block's grid. The top's grid
# reaches M9, so the stage runs with the top's own grid script in its place.
$(TOP_DIR)/stage_floorplan.tcl: flow/lib/stage_floorplan.tcl flow/$(TOP)/rce_top.mk
	mkdir -p $(TOP_DIR)
	sed 's|flow/lib/grid.tcl|flow/$(TOP)/grid.tcl|' $< > $@
	grep -q 'flow/$(TOP)/grid.tcl' $@

# Floorplan, taps, grid, pins and scan flops
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth/$(TOP).v $(TOP_DIR)/stage_floorplan.tcl $(PARTITION_LEF) \
    $(call stamp,top_floorplan,$(FLOW_LIB_FILES) $(wildcard flow/$(TOP)/*.tcl) $(TOP_SDC))
	$(call layout_stage,$(TOP_DIR)/stage_floorplan.tcl,$(TOP_DIR)/1_floorplan.log,$(top_env))

# Global placement, scan stitching and detailed placement
$(TOP_DIR)/2_place.odb: $(TOP_DIR)/1_floorplan.odb \
    $(call stamp,top_place,$(FLOW_LIB_FILES) flow/$(TOP)/setup.tcl $(TOP_SDC))
	$(call layout_stage,flow/lib/stage_place.tcl,$(TOP_DIR)/2_place.log,$(top_env))

# Pictures
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/lib/picture.tcl
	$(call layout_picture,flow/lib/picture.tcl,$(TOP_DIR)/picture_$*.log,\
	  $(top_env) DEF_FILE=$(TOP_DIR)/$*.def PICTURE=$@)

# Stage checks: endpoints, constraint matches, macros and supplies
$(TOP_DIR)/reports/checks.rpt: $(TOP_DIR)/2_place.odb $(CHECK_SCRIPTS)
	$(call layout_stage,flow/lib/stage_checks.tcl,$(TOP_DIR)/checks.log,$(top_env) STAGE=2_place)

.PHONY: top top-synth top-floorplan top-place top-checks
top-synth: $(TOP_DIR)/synth/$(TOP).v
top-floorplan: $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.png
top-place: $(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.png
top-checks: $(TOP_DIR)/reports/checks.rpt
top: top-place top-checks

# ---------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------
# CI holds the synthesized netlist to the constraints; the placed DEF is
# checked alike once the partition's abstract is in place.
.PHONY: ci-early-top top-early-placed
ci-early-top: $(TOP_DIR)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff_early_top

top-early-placed: $(TOP_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/2_place.def --out $(BUILD)/signoff_early_top_placed
