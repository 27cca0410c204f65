# ---------------------------------------------------------------
# handoff.mk  Hand-off views of both levels, frozen and ECO, and of the
#             tops of releases 1.1 and 1.2
# ---------------------------------------------------------------

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_LOGS   := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := $(PARTITION) $(TOP)
HANDOFF_STATES := frozen eco
# Releases 1.1 and 1.2 change the top alone: their partition views are
# those of the kit update ECO.
HANDOFF_TOP_STATES := $(HANDOFF_STATES) release_1_1 release_1_2
HANDOFF_MODES  := func shift

# Corners of the views and parasitics, with the kit's name for each
HANDOFF_CORNERS            := slow typical fast
HANDOFF_KIT_CORNER_slow    := SS
HANDOFF_KIT_CORNER_typical := TT
HANDOFF_KIT_CORNER_fast    := FF

# Layouts are taken as they stand, from the level flows (frozen), the kit
# update ECO (eco) and the functional ECOs of releases 1.1 (release_1_1) and
# 1.2 (release_1_2). They
# are named by their full paths, which match none of the flows' rules, so
# nothing is rebuilt from here and a missing one stops make.
HANDOFF_SUFFIX_frozen      :=
HANDOFF_SUFFIX_eco         := _eco
HANDOFF_SUFFIX_release_1_1 := _repeat
HANDOFF_SUFFIX_release_1_2 := _1_2
handoff_source = $(abspath $(BUILD)/$(1)$(HANDOFF_SUFFIX_$(2)))
handoff_folder = $(HANDOFF_DIR)/$(1)/$(2)
# The partition's state under a top state
handoff_partition_state = $(if $(filter release_1_1 release_1_2,$(1)),eco,$(1))

# Extraction rules of each state, as the README of the views names them;
# the stages choose their rules themselves, and these select nothing. ASAP7
# has one rule set, so the three corners share one extraction, which the
# level's last stage writes: the flow's final stage in the frozen state, the
# ECO stage in the others.
HANDOFF_RULES_frozen := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_eco    := $(abspath $(KIT_UPDATE_DIR)/rcx_scaled.rules)
HANDOFF_RULES_release_1_1 := $(HANDOFF_RULES_eco)
HANDOFF_RULES_release_1_2 := $(HANDOFF_RULES_eco)

handoff_files = $(addprefix $(call handoff_folder,$(1),$(2))/,$(1).gds $(1).lef $(1).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) README)

# ---------------------------------------------------------------
# Every level: layout, netlist, constraints and parasitics
# ---------------------------------------------------------------
# $(call handoff_level,LEVEL,STATE)
define handoff_level
$(call handoff_folder,$(1),$(2))/$(1).gds: $(call handoff_source,$(1),$(2))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_folder,$(1),$(2))/$(1).v: $(call handoff_source,$(1),$(2))/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_folder,$(1),$(2))/$(1).%.sdc: \
    $(call stamp,handoff_sdc_$(1),$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc))
	mkdir -p $$(@D)
	cp constraints/$(1).$$*.sdc $$@

# The level's own extraction, on the rules of its state, serves each corner
$(call handoff_folder,$(1),$(2))/$(1)_%.spef: $(call handoff_source,$(1),$(2))/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_folder,$(1),$(2))/README: $(filter-out %/README,$(call handoff_files,$(1),$(2))) \
    $(call stamp,handoff_readme,flow/handoff.mk)
	$$(call handoff_readme,$(1),$(2))

handoff-check-$(1)-$(2): $(call handoff_files,$(1),$(2)) \
    $(if $(filter $(TOP),$(1)),$(call handoff_files,$(PARTITION),$(call handoff_partition_state,$(2))))
	$$(call handoff_check,$(1),$(call handoff_folder,$(1),$(2)),$(2),$(HANDOFF_LOGS)/$(1)_$(2)_check.log)
endef

# ---------------------------------------------------------------
# Partition: the views that its flow writes
# ---------------------------------------------------------------
define handoff_partition_views
$(call handoff_folder,$(PARTITION),$(1))/$(PARTITION).lef: \
    $(call handoff_source,$(PARTITION),$(1))/views/$(PARTITION).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_folder,$(PARTITION),$(1))/$(PARTITION)_%.lib: \
    $(call handoff_source,$(PARTITION),$(1))/views/$(PARTITION)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@
endef

# ---------------------------------------------------------------
# Top: abstract and timing models, as the partition's are written
# ---------------------------------------------------------------
# Each state's top reads the partition views of the same state. The timing
# models are written one corner a session, from the functional constraints
# without their driving cell.
HANDOFF_TOP_SDC := $(HANDOFF_DIR)/work/$(TOP).views.sdc

$(HANDOFF_TOP_SDC): $(call stamp,handoff_top_sdc,$(TOP_SDC))
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(TOP_SDC) > $@

# The scan enable's bound to axi_clk of each state's layout stages
# (constraints/rce_top.func.sdc)
HANDOFF_SCAN_EN_AXI_CYCLES_frozen      := 3
HANDOFF_SCAN_EN_AXI_CYCLES_eco         := 3
HANDOFF_SCAN_EN_AXI_CYCLES_release_1_1 := 3
HANDOFF_SCAN_EN_AXI_CYCLES_release_1_2 := 2

handoff_partition_view_dir = $(call handoff_source,$(PARTITION),$(call handoff_partition_state,$(1)))/views
handoff_top_env = LEVEL=$(TOP) LEVEL_DIR=$(call handoff_source,$(TOP),$(1)) FLOW_SCAN_FREE=1 \
  FLOW_SCAN_EN_AXI_CYCLES=$(HANDOFF_SCAN_EN_AXI_CYCLES_$(1)) \
  VIEW_DIR=$(call handoff_folder,$(TOP),$(1)) \
  LEF_FILES="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(call handoff_partition_view_dir,$(1))/$(PARTITION).lef"
handoff_top_libs = $(call cell_libs,$(HANDOFF_KIT_CORNER_$(2))) $(TOP_MACRO_LIBS) \
  $(call handoff_partition_view_dir,$(1))/$(PARTITION)_$(2).lib

define handoff_top_views
$(call handoff_folder,$(TOP),$(1))/$(TOP).lef: $(call handoff_source,$(TOP),$(1))/final.odb \
    $(call handoff_partition_view_dir,$(1))/$(PARTITION).lef $(call stamp,handoff_top_views,$(VIEW_SCRIPTS))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call layout_stage,flow/lib/stage_abstract.tcl,$(HANDOFF_LOGS)/$(TOP)_$(1)_abstract.log,\
	  $$(call handoff_top_env,$(1)) LIB_FILES="$$(call handoff_top_libs,$(1),slow)")

$(call handoff_folder,$(TOP),$(1))/$(TOP)_%.lib: $(call handoff_source,$(TOP),$(1))/final.odb \
    $(call handoff_source,$(TOP),$(1))/final.spef $(call handoff_partition_view_dir,$(1))/$(PARTITION).lef \
    $(call handoff_partition_view_dir,$(1))/$(PARTITION)_%.lib $(HANDOFF_TOP_SDC) \
    $(call stamp,handoff_top_views,$(VIEW_SCRIPTS))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call layout_stage,flow/lib/stage_timing_view.tcl,$(HANDOFF_LOGS)/$(TOP)_$(1)_timing_$$*.log,\
	  $$(call handoff_top_env,$(1)) SDC_FILE=$(HANDOFF_TOP_SDC) VIEW_CORNER=$$* \
	  LIB_FILES="$$(call handoff_top_libs,$(1),$$*)")
endef

# ---------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------
# Every file present and not empty, the abstract, the three timing models,
# the netlist and the parasitics read back in the layout tool against each
# other, both modes' constraints on the netlist, and the layout's outline
# against the abstract. The top is read with the partition's hand-off
# views of the same state.
handoff_check_lefs = $(CELL_LEFS) $(if $(filter $(TOP),$(1)),\
  $(TOP_MACRO_LEFS) $(call handoff_folder,$(PARTITION),$(call handoff_partition_state,$(2)))/$(PARTITION).lef,\
  $(MACRO_LEFS))
handoff_check_libs = $(call cell_libs,$(HANDOFF_KIT_CORNER_$(3))) $(if $(filter $(TOP),$(1)),\
  $(TOP_MACRO_LIBS) \
  $(call handoff_folder,$(PARTITION),$(call handoff_partition_state,$(2)))/$(PARTITION)_$(3).lib,$(MACRO_LIBS))

# $(call handoff_check,LEVEL,FOLDER,STATE,LOG), one shell command
handoff_check_env = LEVEL=$(1) HANDOFF_FOLDER=$(2) LEF_FILES="$(call handoff_check_lefs,$(1),$(3))" \
  ANNOTATION_REPORT=$(basename $(4))_annotation.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(call handoff_check_libs,$(1),$(3),$(corner))")
handoff_check = mkdir -p $(dir $(4)) && \
  { $(call layout_run,scripts/check_handoff.tcl,$(4),$(call handoff_check_env,$(1),$(2),$(3),$(4))); \
    status=$$?; grep -E "^(PASS|FAIL|    |check_handoff)" $(4) || tail -20 $(4); test $$status -eq 0; } && \
  python3 scripts/check_handoff_gds.py --level $(1) --gds $(2)/$(1).gds --lef $(2)/$(1).lef

# ---------------------------------------------------------------
# Notes of each folder
# ---------------------------------------------------------------
# $(call handoff_readme,LEVEL,STATE)
HANDOFF_TITLE_frozen      := frozen design
HANDOFF_TITLE_eco         := after the kit update ECO
HANDOFF_TITLE_release_1_1 := release 1.1, the repeat bit's functional ECO after the kit update ECO
HANDOFF_TITLE_release_1_2 := release 1.2, the reset and credit mends' functional ECO after release 1.1
handoff_readme_title = $(1), $(HANDOFF_TITLE_$(2))
handoff_rules_text = $(if $(filter frozen,$(2)),the kit's extraction rules as installed,\
  the kit update's rules with M2 to M5 capacitance x1.12)
handoff_models_text = $(if $(filter $(PARTITION),$(1)),The partition flow writes the timing models,\
  The timing models are written)

handoff_top_notes = \
  echo "The top's models are written over the partition's models of the same state"; \
  echo "(at releases 1.1 and 1.2, those of the kit update ECO, which the releases"; \
  echo "leave as they are)."; \
  echo "The model writer leaves out the exceptions with -to or -through points (the"; \
  echo "setup cut to scan_out, the reset maximum delays and the scan enable's"; \
  echo "multicycle paths), so the models can be tighter than the constraints there.";

define handoff_readme
	{ echo "$(call handoff_readme_title,$(1),$(2))"; echo; \
	  echo "Hand-off views of $(1), written by make handoff-$(subst _,-,$(subst 1_2,1.2,$(subst 1_1,1.1,$(2)))) from the routed database"; \
	  echo "in $(patsubst $(CURDIR)/%,%,$(call handoff_source,$(1),$(2))) at commit $$(git describe --always --dirty)."; \
	  echo; \
	  printf '%-28s %s\n' File Content \
	    $(1).gds "Layout, with the kit's memories as empty cells" \
	    $(1).lef "Abstract: pins as placed, supply pins, every routing layer in use blocked" \
	    $(1).v "Routed netlist without fill cells" \
	    $(1)_slow.lib "Timing model at SS, 0.63 V, 100 C" \
	    $(1)_typical.lib "Timing model at TT, 0.70 V, 25 C" \
	    $(1)_fast.lib "Timing model at FF, 0.77 V, 0 C" \
	    $(1)_slow.spef "Parasitics for SS" \
	    $(1)_typical.spef "Parasitics for TT" \
	    $(1)_fast.spef "Parasitics for FF" \
	    $(1).func.sdc "Constraints, functional mode" \
	    $(1).shift.sdc "Constraints, scan shift"; \
	  echo; \
	  echo "Parasitics"; \
	  echo "The three SPEF files are extracted from the routed database with"; \
	  echo "$(patsubst $(CURDIR)/%,%,$(HANDOFF_RULES_$(2))),"; \
	  echo "$(strip $(call handoff_rules_text,$(1),$(2)))."; \
	  echo "ASAP7 has one extraction rule set, so the three SPEF files are extracted"; \
	  echo "with the same rules. Each is read with the timing model of its corner."; \
	  echo; \
	  echo "Timing models"; \
	  echo "$(strip $(call handoff_models_text,$(1),$(2))) one corner a session from the routed"; \
	  echo "database and its parasitics, with the functional constraints less"; \
	  echo "set_driving_cell. The kit's memory views are typical only, so the memory"; \
	  echo "arcs carry the constraints' 10% derate at all three corners, and figures"; \
	  echo "that rest on them are estimates."; \
	  $(if $(filter $(TOP),$(1)),$(handoff_top_notes)) \
	  echo; \
	  echo "Constraints"; \
	  echo "Both modes source the sign-off command's SDC procedures, /opt/signoff/sdc.tcl,"; \
	  echo "whose at_mean_arrival counts port budgets from the mean clock arrival at"; \
	  echo "the port registers."; \
	} > $@
endef

# ---------------------------------------------------------------
# Rules of each level and state
# ---------------------------------------------------------------
$(foreach state,$(HANDOFF_STATES),\
  $(eval $(call handoff_level,$(PARTITION),$(state)))\
  $(eval $(call handoff_partition_views,$(state))))
$(foreach state,$(HANDOFF_TOP_STATES),\
  $(eval $(call handoff_level,$(TOP),$(state)))\
  $(eval $(call handoff_top_views,$(state))))

# The partition goes first, since the top's read-back takes its views.
.PHONY: handoff handoff-frozen handoff-eco handoff-release-1.1 handoff-release-1.2 handoff-check-bad \
        $(foreach state,$(HANDOFF_STATES),handoff-check-$(PARTITION)-$(state)) \
        $(foreach state,$(HANDOFF_TOP_STATES),handoff-check-$(TOP)-$(state))
handoff-frozen: handoff-check-$(PARTITION)-frozen handoff-check-$(TOP)-frozen
handoff-eco: handoff-check-$(PARTITION)-eco handoff-check-$(TOP)-eco
handoff-release-1.1: handoff-check-$(PARTITION)-eco handoff-check-$(TOP)-release_1_1
handoff-release-1.2: handoff-check-$(PARTITION)-eco handoff-check-$(TOP)-release_1_2
handoff: handoff-frozen handoff-eco handoff-release-1.1 handoff-release-1.2

# A frozen partition folder whose abstract has lost one pin must fail.
HANDOFF_BAD := $(HANDOFF_DIR)/bad/$(PARTITION)
handoff-check-bad: $(call handoff_files,$(PARTITION),frozen)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for file in $(abspath $(filter-out %.lef,$^)); do ln -s $$file $(HANDOFF_BAD)/; done
	sed '/^  PIN hit_valid$$/,/^  END hit_valid$$/d' $(filter %.lef,$^) > $(HANDOFF_BAD)/$(PARTITION).lef
	if $(call handoff_check,$(PARTITION),$(HANDOFF_BAD),frozen,$(HANDOFF_BAD)/check.log); then \
	  echo "handoff-check-bad: the missing pin was not detected"; exit 1; fi
	if grep -q "^FAIL liberty slow" $(HANDOFF_BAD)/check.log; then echo "handoff-check-bad: failure detected"; \
	else echo "handoff-check-bad: the check did not fail on the missing pin"; exit 1; fi
