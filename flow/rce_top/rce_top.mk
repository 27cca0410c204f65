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

# Partition views from the partition flow. The top's stages follow their
# content, and never rebuild them.
PARTITION_LEF      ?= $(VIEW_DIR)/$(PARTITION).lef
PARTITION_GDS      ?= $(PARTITION_DIR)/final.gds
PARTITION_SLOW_LIB ?= $(VIEW_DIR)/$(PARTITION)_slow.lib
PARTITION_FAST_LIB ?= $(VIEW_DIR)/$(PARTITION)_fast.lib

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# The partition is a black box, timed by its slow view where that exists
# (CI's early run has none). make looks for the view when it reads these
# rules, so a view that the same call builds later, as 'make partition top'
# would, is not read: synthesis then stops rather than time the partition
# as unknown, and the next call finds the view.
$(TOP_DIR)/synth/$(TOP).v: SYNTH_LIBS := $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(MACRO_LIBS) \
                                         $(wildcard $(PARTITION_SLOW_LIB))
$(TOP_DIR)/synth/$(TOP).v: export SYNTH_BLACKBOXES := $(PARTITION)
$(TOP_DIR)/synth/$(TOP).v: $(call stamp,top_synth,$(TOP_RTL) $(wildcard rtl/*.vh) $(TOP_SDC) tools/synth.tcl \
                                designs/$(TOP).json $(wildcard $(PARTITION_SLOW_LIB)))
	@if test -f $(PARTITION_SLOW_LIB) && test -z "$(filter $(PARTITION_SLOW_LIB),$(SYNTH_LIBS))"; then \
	  echo "top synthesis: $(PARTITION_SLOW_LIB) was built after this make call read its rules," \
	       "so synthesis would not read it: build the partition in a call of its own, then the top"; \
	  exit 1; fi
	rm -rf $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/synth/rtl.list
	$(call synthesize,$(TOP),$(TOP_DIR)/synth,$(TOP_DIR)/synth/rtl.list,$(TOP_SDC))

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
top_env = LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLOW_SCAN_FREE=1 FLOW_SCAN_EN_AXI_CYCLES=3 \
  LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(PARTITION_LEF)" \
  LIB_FILES="$(call cell_libs,SS) $(TOP_MACRO_LIBS) $(PARTITION_SLOW_LIB)"
top_corner_env = $(top_env) FAST_LIB_FILES="$(call cell_libs,FF) $(TOP_MACRO_LIBS) $(PARTITION_FAST_LIB)"

TOP_SETTINGS := flow/$(TOP)/setup.tcl $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_SLOW_LIB)
TOP_CORNER_SETTINGS := $(TOP_SETTINGS) flow/$(TOP)/clock.tcl constraints/$(TOP).shift.sdc $(PARTITION_FAST_LIB)

# Floorplan, taps, grid, pins and scan flops
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth/$(TOP).v \
    $(call stamp,top_floorplan,$(FLOORPLAN_SCRIPTS) $(TOP_SETTINGS) flow/$(TOP)/floorplan.tcl flow/$(TOP)/grid.tcl)
	$(call layout_stage,flow/lib/stage_floorplan.tcl,$(TOP_DIR)/1_floorplan.log,$(top_env))

# Global placement, scan stitching and detailed placement
$(TOP_DIR)/2_place.odb: $(TOP_DIR)/1_floorplan.odb $(call stamp,top_place,$(PLACE_SCRIPTS) $(TOP_SETTINGS))
	$(call layout_stage,flow/lib/stage_place.tcl,$(TOP_DIR)/2_place.log,$(top_env))

# Clock trees, with setup and hold repair at both corners
$(TOP_DIR)/3_clock.odb: $(TOP_DIR)/2_place.odb $(call stamp,top_clock,$(CLOCK_SCRIPTS) $(TOP_CORNER_SETTINGS))
	$(call layout_stage,flow/lib/stage_clock.tcl,$(TOP_DIR)/3_clock.log,$(top_corner_env))

# Global routing, with repair on the routed estimates
$(TOP_DIR)/4_global_route.odb: $(TOP_DIR)/3_clock.odb \
    $(call stamp,top_global_route,$(GROUTE_SCRIPTS) $(TOP_CORNER_SETTINGS))
	$(call layout_stage,flow/lib/stage_global_route.tcl,$(TOP_DIR)/4_global_route.log,$(top_corner_env))

# Detailed routing
$(TOP_DIR)/5_route.odb: private THREADS := $(ROUTE_THREADS)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_global_route.odb $(call stamp,top_route,$(ROUTE_SCRIPTS) $(TOP_CORNER_SETTINGS))
	$(call layout_stage,flow/lib/stage_route.tcl,$(TOP_DIR)/5_route.log,$(top_corner_env))

# Setup ECO on the routed database and the routing stage's parasitics:
# cells on the failing paths are resized and their nets routed again
ECO_SCRIPTS := $(addprefix flow/lib/,stage_eco.tcl read_design.tcl reports.tcl parasitics.tcl extraction.tcl) \
               $(LAYOUT_HOOKS)/routed_timing.tcl $(LAYOUT_HOOKS)/routed_hold.tcl $(LAYOUT_HOOKS)/hold_timing.tcl
$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_route.odb $(call stamp,top_eco,$(ECO_SCRIPTS) $(TOP_CORNER_SETTINGS))
	$(call layout_stage,flow/lib/stage_eco.tcl,$(TOP_DIR)/5_eco.log,$(top_corner_env))

# Fill, final database, netlist and parasitics
$(TOP_DIR)/final.odb: $(TOP_DIR)/5_eco.odb $(call stamp,top_final,$(FINAL_SCRIPTS) $(TOP_CORNER_SETTINGS))
	$(call layout_stage,flow/lib/stage_final.tcl,$(TOP_DIR)/final.log,$(top_corner_env) ROUTED_STAGE=5_eco)

# GDS with the partition's layout in its four places. The memories have no
# layout in the kit and stay empty cells. The partition's LEF is named in
# full, since a relative path would count from the DEF's folder.
$(TOP_DIR)/final.gds: LEF_FILES := $(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(PARTITION_LEF))
$(TOP_DIR)/final.gds: CELL_GDS += $(abspath $(PARTITION_GDS))
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(call stamp,top_gds,flow/lib/stream_gds.py $(PARTITION_GDS))
	$(call stream_gds,$(TOP),$(TOP_DIR)/final.def,$@,$(TOP_DIR)/final_gds.log)

# Pictures
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb $(call stamp,picture,flow/lib/picture.tcl)
	$(call layout_picture,flow/lib/picture.tcl,$(TOP_DIR)/picture_$*.log,\
	  $(top_env) DEF_FILE=$(TOP_DIR)/$*.def PICTURE=$@)

# Stage checks: endpoints, constraint matches, macros and supplies
$(TOP_DIR)/reports/checks.rpt: $(TOP_DIR)/2_place.odb $(call stamp,top_checks,$(CHECK_SCRIPTS))
	$(call layout_stage,flow/lib/stage_checks.tcl,$(TOP_DIR)/checks.log,$(top_env) STAGE=2_place)

.PHONY: top top-synth top-floorplan top-place top-checks top-clock top-global-route top-route top-eco top-final
top-synth: $(TOP_DIR)/synth/$(TOP).v
top-floorplan: $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.png
top-place: $(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.png
top-checks: $(TOP_DIR)/reports/checks.rpt
top-clock: $(TOP_DIR)/3_clock.odb
top-global-route: $(TOP_DIR)/4_global_route.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
top: top-final top-checks

# ---------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------
# CI holds the synthesized netlist to the constraints, and the placed DEF
# with the partition's views.
.PHONY: ci-early-top top-early-placed
ci-early-top: $(TOP_DIR)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff_early_top

top-early-placed: $(TOP_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/2_place.def -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_early_top_placed

# ---------------------------------------------------------------
# Sign-off of the routed top
# ---------------------------------------------------------------
# The layout checks take minutes; the whole run takes far longer and much
# memory, so only one runs at a time.
TOP_LAYOUT_CHECKS := slack,electrical,clocks,placement,macros,grid,routing,crossings

.PHONY: signoff-top-layout signoff-top
signoff-top-layout: top-final
	signoff run signoff/$(TOP).toml --only $(TOP_LAYOUT_CHECKS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff_top_layout

signoff-top: top-final
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) \
	  | tee $(BUILD)/signoff/$(TOP).log
