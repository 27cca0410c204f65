# ---------------------------------------------------------------
# Makefile  Hagenia-RCE builds, layout stages and checks
# ---------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD   := build
# Layout stages repeat exactly only at a fixed thread count, so sign-off runs
# take a count of their own.
THREADS := 4
SIGNOFF_THREADS ?= $(THREADS)

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours, the first giving flops and clock buffers
VT_TAGS := R L
VT_NAME_R := RVT
VT_NAME_L := LVT

cell_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib)

PARTITION_MACROS := fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS       := $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS       := $(foreach macro,$(PARTITION_MACROS),$(LEF_DIR)/$(macro).lef)

SLOW_LIBS  := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS  := $(call cell_libs,FF) $(MACRO_LIBS)
SYNTH_LIBS := $(SLOW_LIBS)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, the scan flops and clock gates (placed by the flow
# and the wrappers), latches and negative-edge flops. Flops with an
# asynchronous clear stay allowed, since only the reset synchronizers' RTL
# asks for one.
DONT_USE := DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*

export PLATFORM_DIR TECH_LEF
export LEF_FILES     := $(CELL_LEFS) $(MACRO_LEFS)
export LIB_FILES     := $(SLOW_LIBS)
export THREADS

include tools/tools.mk

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their time.
# $(call stamp,NAME,FILES) gives a file that changes only with the files' sums.
# Every make call writes the sums to a file of its own and renames it into
# place only when they differ, because the steps of make signoff read the
# Makefile at the same time, and a shared temporary file once let one call
# take another's half-written sums as a change.
stamp = $(shell mkdir -p $(BUILD)/stamps && f=$(BUILD)/stamps/$(1).sum && t=$$(mktemp $$f.XXXXXX) && \
          md5sum $(2) 2>/dev/null > $$t; if cmp -s $$t $$f; then rm -f $$t; else mv -f $$t $$f; fi; echo $$f)

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all
all: partition

# ---------------------------------------------------------------
# rce_partition
# ---------------------------------------------------------------
PARTITION     := rce_partition
PARTITION_DIR := $(BUILD)/$(PARTITION)
PARTITION_RTL := $(call design_files,designs/$(PARTITION).json)
PARTITION_SDC := constraints/$(PARTITION).func.sdc

FLOORPLAN_SCRIPTS := $(addprefix flow/lib/,stage_floorplan.tcl read_design.tcl floorplan_helpers.tcl pins.tcl \
                       reports.tcl tapcells.tcl grid.tcl scan_swap.tcl)
PLACE_SCRIPTS     := $(addprefix flow/lib/,stage_place.tcl read_design.tcl floorplan_helpers.tcl reports.tcl \
                       scan_trace.tcl global_place.tcl scan_stitch.tcl detail_place.tcl congestion.tcl)
CHECK_SCRIPTS     := $(addprefix flow/lib/,stage_checks.tcl read_design.tcl checks.tcl)
CLOCK_SCRIPTS     := $(addprefix flow/lib/,stage_clock.tcl read_design.tcl reports.tcl) $(LAYOUT_HOOKS)/clock_tree.tcl
GROUTE_SCRIPTS    := $(addprefix flow/lib/,stage_global_route.tcl read_design.tcl reports.tcl)
ROUTE_SCRIPTS     := $(addprefix flow/lib/,stage_route.tcl read_design.tcl reports.tcl parasitics.tcl extraction.tcl) \
                     $(LAYOUT_HOOKS)/routed_timing.tcl
FINAL_SCRIPTS     := $(addprefix flow/lib/,stage_final.tcl read_design.tcl reports.tcl parasitics.tcl extraction.tcl) \
                     $(LAYOUT_HOOKS)/routed_timing.tcl
VIEW_SCRIPTS      := $(addprefix flow/lib/,stage_abstract.tcl stage_timing_view.tcl read_design.tcl)

partition_env = LEVEL=$(PARTITION) LEVEL_DIR=$(PARTITION_DIR) SDC_FILE=$(PARTITION_SDC) FLOW_SCAN_FREE=1
partition_corner_env = $(partition_env) FAST_LIB_FILES="$(FAST_LIBS)"

# Synthesis
$(PARTITION_DIR)/synth/$(PARTITION).v: $(call stamp,partition_synth,$(PARTITION_RTL) $(wildcard rtl/*.vh) \
                                        $(PARTITION_SDC) tools/synth.tcl designs/$(PARTITION).json)
	rm -rf $(PARTITION_DIR)/synth
	mkdir -p $(PARTITION_DIR)/synth
	printf '%s\n' $(PARTITION_RTL) > $(PARTITION_DIR)/synth/rtl.list
	$(call synthesize,$(PARTITION),$(PARTITION_DIR)/synth,$(PARTITION_DIR)/synth/rtl.list,$(PARTITION_SDC))

# Floorplan, taps, grid, pins and scan flops
$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_DIR)/synth/$(PARTITION).v \
    $(call stamp,partition_floorplan,$(FLOORPLAN_SCRIPTS) flow/$(PARTITION)/setup.tcl \
                                     flow/$(PARTITION)/floorplan.tcl $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_floorplan.tcl,$(PARTITION_DIR)/1_floorplan.log,$(partition_env))

# Global placement, scan stitching and detailed placement
$(PARTITION_DIR)/2_place.odb: $(PARTITION_DIR)/1_floorplan.odb \
    $(call stamp,partition_place,$(PLACE_SCRIPTS) flow/$(PARTITION)/setup.tcl $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_place.tcl,$(PARTITION_DIR)/2_place.log,$(partition_env))

# Clock tree, with setup and hold repair at both corners
$(PARTITION_DIR)/3_clock.odb: $(PARTITION_DIR)/2_place.odb \
    $(call stamp,partition_clock,$(CLOCK_SCRIPTS) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl \
                                 $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_clock.tcl,$(PARTITION_DIR)/3_clock.log,$(partition_corner_env))

# Global routing, with repair on the routed estimates
$(PARTITION_DIR)/4_global_route.odb: $(PARTITION_DIR)/3_clock.odb \
    $(call stamp,partition_global_route,$(GROUTE_SCRIPTS) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl \
                                        $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_global_route.tcl,$(PARTITION_DIR)/4_global_route.log,$(partition_corner_env))

# Detailed routing, on more threads where the machine is quiet
ROUTE_THREADS ?= $(THREADS)
$(PARTITION_DIR)/5_route.odb: private THREADS := $(ROUTE_THREADS)
$(PARTITION_DIR)/5_route.odb: $(PARTITION_DIR)/4_global_route.odb \
    $(call stamp,partition_route,$(ROUTE_SCRIPTS) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl \
                                 $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_route.tcl,$(PARTITION_DIR)/5_route.log,$(partition_corner_env))

# Fill, final database, layout, netlist and parasitics
$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/5_route.odb \
    $(call stamp,partition_final,$(FINAL_SCRIPTS) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl \
                                 $(PARTITION_SDC))
	$(call layout_stage,flow/lib/stage_final.tcl,$(PARTITION_DIR)/final.log,$(partition_corner_env))

# GDS: the DEF's wires with the cells' layouts. The kit's fakeram and
# fakeregfile macros have no layout and stay empty cells.
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb $(call stamp,partition_gds,flow/lib/stream_gds.py)
	$(call stream_gds,$(PARTITION),$(PARTITION_DIR)/final.def,$@,$(PARTITION_DIR)/final_gds.log)

# Views for the top
# Timing views are written one corner a session, from the functional
# constraints without their driving cell.
VIEW_DIR     := $(PARTITION_DIR)/views
VIEW_SDC     := $(VIEW_DIR)/$(PARTITION).views.sdc
TYPICAL_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
view_libs     = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
PARTITION_VIEWS := $(VIEW_DIR)/$(PARTITION).lef $(VIEW_DIR)/$(PARTITION).gds \
                   $(foreach corner,slow typical fast,$(VIEW_DIR)/$(PARTITION)_$(corner).lib)

$(VIEW_SDC): $(call stamp,partition_view_sdc,$(PARTITION_SDC))
	mkdir -p $(VIEW_DIR)
	sed '/^set_driving_cell/d' $(PARTITION_SDC) > $@

$(VIEW_DIR)/$(PARTITION).lef: $(PARTITION_DIR)/final.odb $(call stamp,partition_views,$(VIEW_SCRIPTS))
	mkdir -p $(VIEW_DIR)
	$(call layout_stage,flow/lib/stage_abstract.tcl,$(VIEW_DIR)/abstract.log,$(partition_env) VIEW_DIR=$(VIEW_DIR))

$(VIEW_DIR)/$(PARTITION).gds: $(PARTITION_DIR)/final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(PARTITION)_%.lib: $(PARTITION_DIR)/final.odb $(VIEW_SDC) $(call stamp,partition_views,$(VIEW_SCRIPTS))
	$(call layout_stage,flow/lib/stage_timing_view.tcl,$(VIEW_DIR)/timing_$*.log,$(partition_env) \
	  SDC_FILE=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* LIB_FILES="$(call view_libs,$*)")

# Stage checks
$(PARTITION_DIR)/reports/checks.rpt: $(PARTITION_DIR)/2_place.odb $(call stamp,partition_checks,$(CHECK_SCRIPTS))
	$(call layout_stage,flow/lib/stage_checks.tcl,$(PARTITION_DIR)/checks.log,$(partition_env) STAGE=2_place)
	grep -E "^(PASS|FAIL)" $@

# Pictures of the placement and of the routed layout
$(PARTITION_DIR)/2_place.png: $(PARTITION_DIR)/2_place.odb $(call stamp,picture,flow/lib/picture.tcl)
	$(call layout_picture,flow/lib/picture.tcl,$(PARTITION_DIR)/picture.log,\
	  LEVEL=$(PARTITION) DEF_FILE=$(PARTITION_DIR)/2_place.def PICTURE=$@)

$(PARTITION_DIR)/final.png: $(PARTITION_DIR)/final.odb $(call stamp,picture,flow/lib/picture.tcl)
	$(call layout_picture,flow/lib/picture.tcl,$(PARTITION_DIR)/picture_final.log,\
	  LEVEL=$(PARTITION) DEF_FILE=$(PARTITION_DIR)/final.def PICTURE=$@)

.PHONY: partition partition-synth partition-floorplan partition-place partition-clock partition-global-route \
        partition-route partition-final partition-views
partition-synth: $(PARTITION_DIR)/synth/$(PARTITION).v
partition-floorplan: $(PARTITION_DIR)/1_floorplan.odb
partition-place: $(PARTITION_DIR)/2_place.odb $(PARTITION_DIR)/2_place.png
partition-clock: $(PARTITION_DIR)/3_clock.odb
partition-global-route: $(PARTITION_DIR)/4_global_route.odb
partition-route: $(PARTITION_DIR)/5_route.odb
partition-final: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.png
partition-views: $(PARTITION_VIEWS)
partition: partition-final partition-views

# Equivalence with the RTL, of the synthesized and of the placed netlist.
# The scan outputs are taken off both sides, and the scan enable is held low.
PARTITION_REFERENCE := $(PARTITION_DIR)/reference/$(PARTITION).v
$(PARTITION_REFERENCE): $(PARTITION_DIR)/synth/$(PARTITION).v
	$(call equiv_reference,$(PARTITION),$@,$(PARTITION_DIR)/synth/rtl.list,scan_out)

$(PARTITION_DIR)/%.equiv.v: $(PARTITION_DIR)/%.v $(call stamp,partition_equiv_netlist,scripts/netlist_without_ports.py)
	python3 scripts/netlist_without_ports.py $< $(PARTITION) scan_out > $@

.PHONY: partition-equiv-synth partition-equiv
partition-equiv-synth: $(PARTITION_REFERENCE) $(PARTITION_DIR)/synth/$(PARTITION).equiv.v tools/equiv/partition.yaml
	$(call equiv_job,$(PARTITION_DIR)/equiv_synth,$(PARTITION_REFERENCE),$(PARTITION_DIR)/synth/stages,\
	  $(PARTITION_DIR)/synth/$(PARTITION).equiv.v,tools/equiv/partition.yaml,$(SYNTH_LIBS))

partition-equiv: $(PARTITION_REFERENCE) $(PARTITION_DIR)/2_place.equiv.v tools/equiv/partition.yaml
	$(call equiv_job,$(PARTITION_DIR)/equiv_place,$(PARTITION_REFERENCE),$(PARTITION_DIR)/synth/stages,\
	  $(PARTITION_DIR)/2_place.equiv.v,tools/equiv/partition.yaml,$(SYNTH_LIBS))

.PHONY: partition-equiv-final
partition-equiv-final: $(PARTITION_REFERENCE) $(PARTITION_DIR)/final.equiv.v tools/equiv/partition.yaml
	$(call equiv_job,$(PARTITION_DIR)/equiv_final,$(PARTITION_REFERENCE),$(PARTITION_DIR)/synth/stages,\
	  $(PARTITION_DIR)/final.equiv.v,tools/equiv/partition.yaml,$(SYNTH_LIBS))

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PARTITION_DIR)/2_place.odb scripts/check_floorplan.tcl
	$(call layout_stage,scripts/check_floorplan.tcl,$(PARTITION_DIR)/check_floorplan.log,\
	  $(partition_env) DB_FILE=$(PARTITION_DIR)/2_place.odb)
	grep -E "^(PASS|FAIL)" $(PARTITION_DIR)/check_floorplan.log

# The same targets on the routed partition before fill, with the utilization
# as measured rather than projected
.PHONY: check-floorplan-routed
check-floorplan-routed: $(PARTITION_DIR)/5_route.odb scripts/check_floorplan.tcl
	$(call layout_stage,scripts/check_floorplan.tcl,$(PARTITION_DIR)/check_floorplan_routed.log,\
	  $(partition_env) DB_FILE=$(PARTITION_DIR)/5_route.odb ROUTED=1)
	grep -E "^(PASS|FAIL)" $(PARTITION_DIR)/check_floorplan_routed.log

# The same check on a placement with a macro turned the wrong way must fail.
check-floorplan-bad: $(PARTITION_DIR)/2_place.odb
	$(call layout_stage,tests/cases/floorplan_bad_orientation.tcl,$(PARTITION_DIR)/bad_floorplan.log,\
	  $(partition_env) DB_FILE=$(PARTITION_DIR)/2_place.odb BAD_DB_FILE=$(PARTITION_DIR)/bad/2_place.odb)
	if $(call layout_run,scripts/check_floorplan.tcl,$(PARTITION_DIR)/bad/check_floorplan.log,\
	     $(partition_env) DB_FILE=$(PARTITION_DIR)/bad/2_place.odb); then \
	  echo "check-floorplan-bad: the turned macro was not detected"; exit 1; \
	else grep -E "^FAIL" $(PARTITION_DIR)/bad/check_floorplan.log; echo "check-floorplan-bad: failure detected"; fi

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
.PHONY: ci-partition ci-equiv ci-early
ci-partition: $(PARTITION_DIR)/reports/checks.rpt check-floorplan check-floorplan-bad

ci-equiv: partition-equiv

ci-early: $(PARTITION_DIR)/2_place.odb
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_DIR)/2_place.def -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_early_partition

# ---------------------------------------------------------------
# Sign-off of the routed partition
# ---------------------------------------------------------------
# The layout checks take minutes; the whole run takes far longer and much
# memory, so only one runs at a time.
PARTITION_LAYOUT_CHECKS := slack,electrical,clocks,placement,macros,grid,routing

.PHONY: signoff-partition-layout signoff-partition
signoff-partition-layout: partition-final
	signoff run signoff/$(PARTITION).toml --only $(PARTITION_LAYOUT_CHECKS) -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff_partition_layout

# The whole run writes to the command's own folder, where the top's level
# check and the targets check look for it.
SIGNOFF_FLAGS ?=
signoff-partition: partition-final partition-views
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PARTITION) \
	  | tee $(BUILD)/signoff/$(PARTITION).log

# ---------------------------------------------------------------
# Model and bench
# ---------------------------------------------------------------
.PHONY: model bench
model:
	$(MAKE) -C model model

# Every run of the bench in the simulator's four states, with probes bound
# into the RTL's clock gates, vector slots and configuration unit. The probes
# stand only here, since the sign-off bench also runs on netlists.
BENCH_DIR    := $(BUILD)/bench
BENCH_PROBES := tb/rce_tb_probes.sv
bench:
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("designs/rce_top.json")); \
	  print("\n".join(["-I " + i for i in d["inc"]] + d["files"] + d["bench"]["files"]))' > $(BENCH_DIR)/files.f
	echo $(BENCH_PROBES) >> $(BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("designs/rce_top.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; runs=0; \
	while read -r run; do \
	  runs=$$((runs + 1)); name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); printf '%-28s ' "$$run"; \
	  $(call simulate,$(BENCH_DIR)/files.f,rce_tb,$$run,$(BENCH_DIR)/$$name.log) || failed=$$((failed + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$failed of $$runs runs failed"; test $$failed -eq 0

# ---------------------------------------------------------------
# rce_top
# ---------------------------------------------------------------
-include flow/rce_top/rce_top.mk
include flow/eco.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/eco_checks.mk

# ---------------------------------------------------------------
# Late kit release
# ---------------------------------------------------------------
include scripts/kit_update.mk

# ---------------------------------------------------------------
# Release 1.1
# ---------------------------------------------------------------
include eco/release_1_1.mk
include flow/repeat_eco.mk

# ---------------------------------------------------------------
# Release 1.2
# ---------------------------------------------------------------
include eco/release_1_2.mk
include flow/eco_1_2.mk
include flow/equiv.mk

# ---------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------
# Coarser copies of the routed layouts as they stand in build/, committed
# under doc/images; the release 1.1 and 1.2 tops at the flow's own
# resolution, as the committed top picture of the flow's final stage, and the
# cells that each release added, selected in a crop of the top around them.
# The release tops read the partition's ECO abstract.
repeat_picture_env = LEVEL=$(TOP) LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(abspath $(PARTITION_ECO_LEF))"
.PHONY: doc-images
doc-images:
	mkdir -p doc/images
	$(call layout_picture,flow/lib/picture.tcl,$(BUILD)/doc_image_partition.log,\
	  LEVEL=$(PARTITION) DEF_FILE=$(PARTITION_DIR)/final.def PICTURE=doc/images/rce_partition_final.png \
	  PICTURE_RESOLUTION=0.25)
	$(call layout_picture,flow/lib/picture.tcl,$(BUILD)/doc_image_top.log,\
	  $(top_env) DEF_FILE=$(TOP_DIR)/final.def PICTURE=doc/images/rce_top_final.png \
	  PICTURE_RESOLUTION=0.5)
	$(call layout_picture,flow/lib/picture.tcl,$(BUILD)/doc_image_top_repeat.log,\
	  $(repeat_picture_env) DEF_FILE=$(REPEAT_DIR)/final.def PICTURE=doc/images/rce_top_repeat_final.png)
	$(call layout_picture_selected,flow/lib/picture_eco.tcl,$(BUILD)/doc_image_top_repeat_cells.log,\
	  $(repeat_picture_env) DEF_FILE=$(REPEAT_DIR)/final.def PICTURE=doc/images/rce_top_repeat_cells.png \
	  PICTURE_CHANGED_LIST=$(ECO_LIST_DIR)/$(TOP)_repeat_changed.csv PICTURE_RESOLUTION=0.05 PICTURE_MARGIN=6)
	$(call layout_picture,flow/lib/picture.tcl,$(BUILD)/doc_image_top_1_2.log,\
	  $(repeat_picture_env) DEF_FILE=$(R12_DIR)/final.def PICTURE=doc/images/rce_top_1_2_final.png)
	$(call layout_picture_selected,flow/lib/picture_eco.tcl,$(BUILD)/doc_image_top_1_2_cells.log,\
	  $(repeat_picture_env) DEF_FILE=$(R12_DIR)/final.def PICTURE=doc/images/rce_top_1_2_cells.png \
	  PICTURE_CHANGED_LIST=$(ECO_LIST_DIR)/$(TOP)_1_2_changed.csv PICTURE_RESOLUTION=0.25 PICTURE_MARGIN=6)

# ---------------------------------------------------------------
# CI
# ---------------------------------------------------------------
# Each step runs even after a failed one, and the last line counts them.
CI_STEPS := check-tools bench ci-function ci-repeat ci-1.2 ci-partition ci-equiv ci-early ci-early-top

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench, its coverage and mutants and the design description, on the top
# whose bench also stands for the partitions. The partition's own coverage
# counts only the runs that its configuration selects, so it is checked too.
.PHONY: ci-function
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/ci/function_top
	signoff run signoff/$(PARTITION).toml --only coverage -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/ci/coverage_partition

# Release 1.1's hand-built mutants of the repeat logic, with their bad input
.PHONY: ci-repeat
ci-repeat:
	$(MAKE) --no-print-directory repeat-mutants
	$(MAKE) --no-print-directory repeat-mutants-bad

# Release 1.2's bench on its patched RTL, and its two tests of the mends on
# release 1.1's RTL, where each must fail
.PHONY: ci-1.2
ci-1.2:
	$(MAKE) --no-print-directory bench-1.2
	$(MAKE) --no-print-directory bench-1.2-defects

# ---------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------
# Both levels from the RTL to GDS, frozen and after the kit update ECO, and
# the tops of releases 1.1 and 1.2 after them; the whole sign-off run of each
# of the six databases, the project's own checks of the four states with
# their bad inputs, the equivalence proofs of the ECO netlists, the ECOs'
# changed-instance lists and the hand-off views.
#
# Each step is one make call of its own, serial inside (-j1), with its output
# in build/signoff/steps/STEP.log. A step starts once the steps that it reads
# from have passed, so that independent ones (the frozen top beside the
# partition's ECO, say) run side by side, at most SIGNOFF_JOBS at a time; the
# layout stages keep their own thread count, and the sign-off runs take
# SIGNOFF_THREADS each. A step behind a failed one does not run and counts as
# failed. The verdicts of all steps, the sign-off lines and the count close
# the log.
SIGNOFF_STEPS := partition signoff-partition top signoff-top checks checks-bad \
                 kit-update partition-kit-eco partition-kit-eco-views signoff-partition-eco \
                 top-kit-eco signoff-top-eco checks-eco check-banned-bad check-macros-frozen-bad \
                 eco-lists repeat-synth repeat-eco signoff-top-repeat checks-repeat repeat-eco-list \
                 synth-1.2 eco-1.2 signoff-top-1.2 checks-1.2 eco-list-1.2 equiv-eco \
                 handoff handoff-check-bad
SIGNOFF_LOGS  := $(foreach config,$(PARTITION) $(TOP) $(PARTITION)_eco $(TOP)_eco $(TOP)_repeat $(TOP)_1_2,\
                   $(BUILD)/signoff/$(config).log)
SIGNOFF_JOBS  ?= 3
STEP_DIR      := $(BUILD)/signoff/steps

# The steps that each step reads from
step_after_partition               :=
step_after_signoff-partition       := partition
step_after_top                     := partition
step_after_signoff-top             := top signoff-partition
step_after_checks                  := signoff-top
step_after_checks-bad              := checks
step_after_kit-update              :=
step_after_partition-kit-eco       := partition kit-update
step_after_partition-kit-eco-views := partition-kit-eco
step_after_signoff-partition-eco   := partition-kit-eco-views signoff-partition
step_after_top-kit-eco             := top partition-kit-eco-views
step_after_signoff-top-eco         := top-kit-eco signoff-partition-eco
step_after_checks-eco              := signoff-top-eco
step_after_check-banned-bad        := kit-update
step_after_check-macros-frozen-bad := partition
step_after_eco-lists               := partition-kit-eco top-kit-eco
step_after_repeat-synth            := partition-kit-eco-views
step_after_repeat-eco              := top-kit-eco partition-kit-eco-views
step_after_signoff-top-repeat      := repeat-eco repeat-synth signoff-partition-eco
step_after_checks-repeat           := signoff-top-repeat
step_after_repeat-eco-list         := repeat-eco
step_after_synth-1.2               := partition-kit-eco-views
step_after_eco-1.2                 := repeat-eco partition-kit-eco-views
step_after_signoff-top-1.2         := eco-1.2 synth-1.2 signoff-partition-eco
step_after_checks-1.2              := signoff-top-1.2
step_after_eco-list-1.2            := eco-1.2
step_after_equiv-eco               := partition-kit-eco top-kit-eco repeat-eco repeat-synth eco-1.2 synth-1.2
step_after_handoff                 := partition-kit-eco-views top-kit-eco repeat-eco eco-1.2
step_after_handoff-check-bad       := handoff

step_pass = $(addprefix $(STEP_DIR)/,$(addsuffix .pass,$(1)))

# A whole sign-off run of the top holds up to 14 GB. Three of them side by
# side outgrew the machine's 47 GB, and one was killed for memory, so the
# release 1.1 run also waits for the frozen top's run, and the release 1.2
# run for the kit update top's run: of the four, the frozen and kit update
# runs can run together, and each release run only once one of them has
# ended, so at most two run at a time. This order is for memory alone, and
# the step reads nothing of it; a failed frozen or kit update top run still
# leaves the release run behind it unrun.
step_waits_signoff-top-repeat      := signoff-top
step_waits_signoff-top-1.2         := signoff-top-eco

# Steps that build layout stages, and every step that a step follows
BUILD_STEPS  := partition top kit-update partition-kit-eco partition-kit-eco-views top-kit-eco repeat-synth repeat-eco \
                synth-1.2 eco-1.2
steps_before  = $(sort $(foreach step,$(step_after_$(1)),$(step) $(call steps_before,$(step))))

# A stage is built by its own step alone. A step first asks make whether the
# stages of the build steps before it are up to date, and stops with the
# stage that is not, rather than build it in the folder that other steps
# read at the same time.
define step_stages_current
for step in $(filter $(BUILD_STEPS),$(call steps_before,$(1))); do \
  if ! $(MAKE) -q --no-print-directory $$$$step > /dev/null 2>&1; then \
    echo "step $(1): step $$$$step is out of date, and it is not built here:"; \
    $(MAKE) -q --no-print-directory --debug=b $$$$step 2>&1 | grep "Must remake target" | grep -v "'$$$$step'"; \
    exit 1; \
  fi; \
done
endef

define signoff_step
$(call step_pass,$(1)): $(call step_pass,$(step_after_$(1)) $(step_waits_$(1)))
	@mkdir -p $(STEP_DIR)
	@echo "=== $(1): started $$$$(date +%H:%M:%S)"
	@if ( $(call step_stages_current,$(1)) ) > $(STEP_DIR)/$(1).log 2>&1 && \
	    $(MAKE) -j1 -S --no-print-directory $(1) >> $(STEP_DIR)/$(1).log 2>&1; then \
	  echo "=== $(1): PASS $$$$(date +%H:%M:%S)"; touch $$@; \
	else echo "=== $(1): FAIL $$$$(date +%H:%M:%S), the end of $(STEP_DIR)/$(1).log:"; \
	  tail -20 $(STEP_DIR)/$(1).log; exit 1; fi
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step,$(step))))

# The logs and verdicts of an earlier call are removed first, so that a run
# which never starts leaves no verdict behind. They go on a line of their
# own, which make -n only prints.
.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS) $(STEP_DIR)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(call step_pass,$(SIGNOFF_STEPS))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if test -f $(STEP_DIR)/$$step.pass; then passed=$$((passed + 1)); echo "=== $$step: PASS"; \
	  elif test -f $(STEP_DIR)/$$step.log; then failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
	  else failed=$$((failed + 1)); echo "=== $$step: FAIL, not run after a failed step"; fi; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOGS) || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(PARTITION_DIR) $(BUILD)/stamps
