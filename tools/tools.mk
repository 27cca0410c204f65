# ---------------------------------------------------------------
# tools.mk  Tool commands and recipes of the flow
# ---------------------------------------------------------------

# Tools
SYNTH_TOOL      := gatesyn
LAYOUT_TOOL     := laypnr
EQUIV_TOOL      := eqcheck
SIM_TOOL        := poppy
PICTURE_TOOL    := openroad
EXTRACTION_TOOL := openroad
STREAM_TOOL     := klayout

# Synthesis: $(call synthesize,TOP,OUT_DIR,FILE_LIST,SDC), with the headers
# from SYNTH_INCLUDE
SYNTH_INCLUDE ?= rtl
define synthesize
	mkdir -p $(2)
	LIB_FILES="$(SYNTH_LIBS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) RTL_INCLUDE=$(SYNTH_INCLUDE) \
	  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(2)/synth.log || true
endef

# Reference for equivalence: $(call equiv_reference,TOP,OUT_FILE,FILE_LIST,REMOVED_PORTS)
define equiv_reference
	mkdir -p $(dir $(2))
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -I rtl \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(2).findings \
	  -o $(2) $$(cat $(3)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Layout stage: $(call layout_stage,SCRIPT,LOG,ENVIRONMENT)
# Steps that take options of the layout tool's own find them in hooks/.
# Routed stages run the extraction tool on their DEF, since it reads the
# wires as sign-off does and the layout tool's own extraction does not.
LAYOUT_HOOKS := tools/hooks
EXTRACTION_COMMAND := $(EXTRACTION_TOOL) -no_init -no_splash -exit
layout_run = LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACTION_COMMAND="$(EXTRACTION_COMMAND)" $(3) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
define layout_stage
	$(call layout_run,$(1),$(2),$(3)) || { tail -40 $(2); exit 1; }
endef

# Equivalence of a netlist with the reference:
# $(call equiv_job,WORK_DIR,REFERENCE,STAGES,NETLIST,JOB_TEMPLATE,LIBERTY)
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below.
comma := ,
space := $(empty) $(empty)
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/reference.v
	cp $(2).boxes $(1)/inputs/reference.v.boxes
	cp -r $(3) $(1)/inputs/stages
	cp $(4) $(1)/inputs/netlist.v
	sed -e 's|NETLIST|netlist.v|' -e "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(6)))|" $(5) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# GDS of a level from its DEF: $(call stream_gds,TOP,DEF,GDS,LOG)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	$(STREAM_TOOL) -zz -rd top=$(1) -rd def_file=$(2) -rd out_file=$(3) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(LEF_FILES)" \
	  -rd gds_files="$(CELL_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream_gds.py > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef

# Picture of a layout from its DEF
define layout_picture
	QT_QPA_PLATFORM=offscreen $(3) $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# The same with the selected instances drawn, which takes the tool's window
# code (run off-screen); without it, the selection command is refused. In
# that mode the tool exits with 0 even after an error or a script's exit 1,
# so the script's last line, 'picture written', must be in the log.
define layout_picture_selected
	QT_QPA_PLATFORM=offscreen $(3) $(PICTURE_TOOL) -gui -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	  && grep -qx "picture written" $(2) || { tail -20 $(2); exit 1; }
endef

# One run of the bench in four states: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
# It passes on a last line of BENCH PASS, since the simulator exits 0 after
# a failure that the bench only prints. The mask macros start from random
# content, as a powered-up SRAM does: the masks of disabled rules are never
# written, and as X they would make every step's hit word unknown.
SIM_MEMORY_OPTIONS := --two-state=random:1 --two-state-module fakeram7_64x256
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(SIM_MEMORY_OPTIONS) $(3) > $(4) 2>&1; \
	  status=$$?; tail -1 $(4); test $$status -eq 0 && test "$$(tail -1 $(4))" = "BENCH PASS"
endef

# Four-state runs of the project's own checks, every register from X:
# $(call sim_rtl,FILE_LIST,TOP,LOG) on RTL, and $(call sim_netlist,FILE_LIST,TOP,LOG)
# on a netlist with the kit's cell models, whose timing is left out
sim_rtl     = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1
sim_netlist = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# Presence of the four tools, checked before a CI run
TOOL_COMMANDS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
