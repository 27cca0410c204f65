# ---------------------------------------------------------------
# checks.mk  Scan shift, reset, timing and target checks
# ---------------------------------------------------------------

CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell
SIM_MODELS      := $(wildcard sim/*.v)
CHECK_PARTITION := rce_partition
CHECK_TOP       := rce_top

# Design state under check
# The frozen levels by default. CHECK_SUFFIX=_eco points the checks at the
# kit update ECO's folders and sign-off runs, and CHECK_INPUT names the file
# that must stand in each level's folder before a check starts. The ECO's
# files are never rebuilt from here, so a missing one stops the check.
CHECK_SUFFIX ?=
CHECK_INPUT  ?= 2_place.odb
CHECKS_DIR   := $(BUILD)/checks$(CHECK_SUFFIX)

# A level can take a state of its own: release 1.1 checks its top after the
# functional ECO with the partition after the kit update ECO.
CHECK_PARTITION_SUFFIX ?= $(CHECK_SUFFIX)
CHECK_TOP_SUFFIX       ?= $(CHECK_SUFFIX)
level_suffix = $(if $(filter $(CHECK_PARTITION),$(1)),$(CHECK_PARTITION_SUFFIX),$(CHECK_TOP_SUFFIX))

check_level_dir = $(BUILD)/$(1)$(call level_suffix,$(1))
check_input     = $(call check_level_dir,$(1))/$(CHECK_INPUT)
check_report    = $(BUILD)/signoff/$(1)$(call level_suffix,$(1))/report.json

# Netlist of a level from its latest stage; expanded when the recipe runs
level_netlist = $(lastword $(wildcard $(addprefix $(call check_level_dir,$(1))/,2_place.v 3_clock.v \
                                        4_global_route.v 5_route.v final.v)))

# ---------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------
# The chains are read from the frozen level's placement log in both states.
# The kit update ECO adds no flop and keeps the stitched order, and writes no
# such log. A state that adds flops names its own log in CHECK_CHAINS_LEVEL.
# $(call scan_shift,LEVEL,OUT_DIR,OPTIONS,MODELS)
check_chains = $(or $(CHECK_CHAINS_$(1)),$(BUILD)/$(1)/2_place.log)

define scan_shift
	python3 scripts/scan_shift.py --top $(1) --netlist $(call level_netlist,$(1)) $(3) \
	  --chains $(call check_chains,$(1)) --cells $(CELL_MODELS) --out $(2) $(4)
	$(call sim_netlist,$(2)/files.f,scan_shift_tb,$(2)/sim.log) || { tail -20 $(2)/sim.log; exit 1; }
	grep -E "^(PASS|FAIL|scan_shift)" $(2)/sim.log
endef

.PHONY: scan-shift-partition scan-shift-top scan-shift-bad
scan-shift-partition: $(call check_input,$(CHECK_PARTITION))
	$(call scan_shift,$(CHECK_PARTITION),$(CHECKS_DIR)/scan_$(CHECK_PARTITION),,$(SIM_MODELS))
	grep -q "^scan_shift: all" $(CHECKS_DIR)/scan_$(CHECK_PARTITION)/sim.log

# The partitions' own chains are not reached from the top's ports, so only
# the top's chains are shifted there.
scan-shift-top: $(call check_input,$(CHECK_TOP)) $(call check_input,$(CHECK_PARTITION))
	$(call scan_shift,$(CHECK_TOP),$(CHECKS_DIR)/scan_$(CHECK_TOP),,\
	  $(SIM_MODELS) $(call level_netlist,$(CHECK_PARTITION)))
	grep -q "^scan_shift: all" $(CHECKS_DIR)/scan_$(CHECK_TOP)/sim.log

# A copy of the partition with two scan inputs of chain 0 swapped must fail.
scan-shift-bad: $(BUILD)/$(CHECK_PARTITION)/2_place.odb
	$(call scan_shift,$(CHECK_PARTITION),$(CHECKS_DIR)/scan_bad,--break-chain,$(SIM_MODELS))
	if grep -q "^FAIL chain 0:" $(CHECKS_DIR)/scan_bad/sim.log; then echo "scan-shift-bad: failure detected"; \
	else echo "scan-shift-bad: the swapped chain was not detected"; exit 1; fi

# ---------------------------------------------------------------
# Control outputs after reset
# ---------------------------------------------------------------
# $(call reset_x_check,OUT_DIR,OPTIONS,FILES,SIMULATION). Registers named in
# CHECK_RESET_SIGNALS_RTL and CHECK_RESET_SIGNALS_NETLIST (NAME=PATH) must be
# known after reset too.
define reset_x_check
	python3 -B scripts/reset_x_check.py --top $(CHECK_TOP) --out $(1) $(2) $(3)
	$(call $(4),$(1)/files.f,reset_x_check_tb,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }
	grep -E "^(PASS|FAIL|reset_x_check)" $(1)/sim.log
endef

CHECK_DESIGN  ?= designs/$(CHECK_TOP).json
CHECK_TOP_RTL  = $(SIM_MODELS) $(call design_files,$(CHECK_DESIGN))
# The include folders of the design checked, so that a patched copy's headers are read
CHECK_TOP_INC  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(CHECK_DESIGN))

.PHONY: reset-x-rtl reset-x-netlist reset-x-bad
reset-x-rtl:
	$(call reset_x_check,$(CHECKS_DIR)/reset_rtl,$(addprefix --include ,$(CHECK_TOP_INC)) \
	  $(addprefix --signal ,$(CHECK_RESET_SIGNALS_RTL)),$(CHECK_TOP_RTL),sim_rtl)
	grep -q "^reset_x_check: all" $(CHECKS_DIR)/reset_rtl/sim.log

reset-x-netlist: $(call check_input,$(CHECK_TOP)) $(call check_input,$(CHECK_PARTITION))
	$(call reset_x_check,$(CHECKS_DIR)/reset_netlist,--cells $(CELL_MODELS) \
	  $(addprefix --signal ,$(CHECK_RESET_SIGNALS_NETLIST)),\
	  $(SIM_MODELS) $(call level_netlist,$(CHECK_PARTITION)) $(call level_netlist,$(CHECK_TOP)),sim_netlist)
	grep -q "^reset_x_check: all" $(CHECKS_DIR)/reset_netlist/sim.log

# A copy of the AXI slave without the reset of its read response must fail.
reset-x-bad:
	$(call reset_x_check,$(CHECKS_DIR)/reset_bad,--include rtl --break-reset rtl/rce_axi_slave.v:s_axi_rresp,\
	  $(CHECK_TOP_RTL),sim_rtl)
	if grep -q "^FAIL s_axi_rresp:" $(CHECKS_DIR)/reset_bad/sim.log; then echo "reset-x-bad: failure detected"; \
	else echo "reset-x-bad: the missing reset was not detected"; exit 1; fi

# ---------------------------------------------------------------
# Targets outside the sign-off run
# ---------------------------------------------------------------
PARTITION_SIGNOFF_REPORT ?= $(call check_report,$(CHECK_PARTITION))
TOP_SIGNOFF_REPORT       ?= $(call check_report,$(CHECK_TOP))

.PHONY: check-targets check-targets-bad
check-targets:
	python3 scripts/check_targets.py \
	  --partition-netlist "$(call level_netlist,$(CHECK_PARTITION))" --top-netlist "$(call level_netlist,$(CHECK_TOP))" \
	  --partition-report $(PARTITION_SIGNOFF_REPORT) --top-report $(TOP_SIGNOFF_REPORT)

# SLVT flops and clock cells, too many SLVT cells, and a drop, skew and clock
# balance over their limits must fail.
check-targets-bad:
	mkdir -p $(CHECKS_DIR)
	if python3 scripts/check_targets.py \
	     --partition-netlist tests/cases/targets_bad_netlist.v --top-netlist tests/cases/targets_bad_netlist.v \
	     --partition-report tests/cases/targets_bad_report.json --top-report tests/cases/targets_bad_report.json \
	     > $(CHECKS_DIR)/targets_bad.log; then \
	  cat $(CHECKS_DIR)/targets_bad.log; echo "check-targets-bad: the bad inputs were not detected"; exit 1; fi
	cat $(CHECKS_DIR)/targets_bad.log
	if [ $$(grep -cE "^FAIL (slvt|ir_drop|clock)" $(CHECKS_DIR)/targets_bad.log) -eq 10 ]; then \
	  echo "check-targets-bad: failure detected"; \
	else echo "check-targets-bad: the bad inputs were not all detected"; exit 1; fi

# ---------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------
# The routed netlists and the parasitics that each level's whole sign-off
# run extracted for the corner are read as they stand, and never rebuilt
# from here, so that a copy can be timed by pointing these at it.
FLAT_DIR           := $(BUILD)/flat_timing$(CHECK_SUFFIX)
FLAT_TOP_DIR       ?= $(call check_level_dir,$(CHECK_TOP))
FLAT_PARTITION_DIR ?= $(call check_level_dir,$(CHECK_PARTITION))
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_DIR)/final.v
FLAT_PART_NETLIST  ?= $(FLAT_PARTITION_DIR)/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/signoff/$(CHECK_TOP)$(CHECK_TOP_SUFFIX)/parasitics/$(1).spef
FLAT_PART_SPEF     ?= $(BUILD)/signoff/$(CHECK_PARTITION)$(CHECK_PARTITION_SUFFIX)/parasitics/$(1).spef

flat_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(TOP_MACRO_LIBS)
flat_env  = TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS) $(TOP_MACRO_LEFS)" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SDC=constraints/$(CHECK_TOP).$(flat_mode).sdc \
  PARTITION_NETLIST=$(FLAT_PART_NETLIST) PARTITION_SPEF=$(FLAT_PART_SPEF) \
  PARTITION_SDC=constraints/$(CHECK_PARTITION).$(flat_mode).sdc MODE=$(flat_mode)
flat_mode = $(or $(4),func)

# $(call flat_timing,CORNER,OUT_DIR,ENVIRONMENT[,MODE]): the partition alone,
# for the endpoints it times, then the whole design, in the functional mode
# unless a mode is given. One corner a session, since a generated clock's
# latency mixes corners in one.
define flat_timing
	rm -rf $(2) && mkdir -p $(2)
	$(call layout_run,scripts/flat_timing.tcl,$(2)/partition_alone.log,$(flat_env) $(3) \
	  CORNER=$(1) OUT_DIR=$(2) SCOPE=partition LIB_FILES="$(call flat_libs,$(1))"); \
	  status=$$?; grep -E "^flat_timing" $(2)/partition_alone.log || tail -20 $(2)/partition_alone.log; exit $$status
	$(call layout_run,scripts/flat_timing.tcl,$(2)/flat.log,$(flat_env) $(3) \
	  CORNER=$(1) OUT_DIR=$(2) LIB_FILES="$(call flat_libs,$(1))"); \
	  status=$$?; grep -E "^flat_timing" $(2)/flat.log || tail -20 $(2)/flat.log; exit $$status
endef

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-shift-ss flat-timing-shift-ff flat-timing-bad \
        flat-timing-shift-bad
flat-timing: flat-timing-ss flat-timing-ff flat-timing-shift-ss flat-timing-shift-ff

flat-timing-ss:
	$(call flat_timing,SS,$(FLAT_DIR)/SS,$(FLAT_EXTRA))
	grep -q "^flat_timing SS: PASS" $(FLAT_DIR)/SS/flat.log

flat-timing-ff:
	$(call flat_timing,FF,$(FLAT_DIR)/FF,$(FLAT_EXTRA))
	grep -q "^flat_timing FF: PASS" $(FLAT_DIR)/FF/flat.log

# Scan shift, with scan_en and test_mode held at 1. The layout flow repairs
# shift hold with the scan enable free, and sign-off's timer takes a gate's
# inputs that carry one signal one at a time, so this is the only timing of
# shift with such inputs switching together.
flat-timing-shift-ss:
	$(call flat_timing,SS,$(FLAT_DIR)/shift_SS,$(FLAT_EXTRA),shift)
	grep -q "^flat_timing SS shift: PASS" $(FLAT_DIR)/shift_SS/flat.log

flat-timing-shift-ff:
	$(call flat_timing,FF,$(FLAT_DIR)/shift_FF,$(FLAT_EXTRA),shift)
	grep -q "^flat_timing FF shift: PASS" $(FLAT_DIR)/shift_FF/flat.log

# With the parasitics of the last partition copy left out, its nets stay
# unannotated and the check must fail on them.
FLAT_BAD_PATHS := u_partition0 u_partition1 u_partition2

flat-timing-bad:
	if $(MAKE) --no-print-directory flat-timing-ss FLAT_DIR=$(FLAT_DIR)/bad \
	     FLAT_EXTRA='PARTITION_PATHS="$(FLAT_BAD_PATHS)"'; then \
	  echo "flat-timing-bad: the missing parasitics were not detected"; exit 1; fi
	if grep -qE "^flat_timing SS: FAIL [0-9]+ nets unannotated" $(FLAT_DIR)/bad/SS/flat.log; then \
	  echo "flat-timing-bad: failure detected"; \
	else echo "flat-timing-bad: the check did not fail on the missing parasitics"; exit 1; fi

# The same in scan shift, at the fast corner where shift hold is timed
flat-timing-shift-bad:
	if $(MAKE) --no-print-directory flat-timing-shift-ff FLAT_DIR=$(FLAT_DIR)/bad \
	     FLAT_EXTRA='PARTITION_PATHS="$(FLAT_BAD_PATHS)"'; then \
	  echo "flat-timing-shift-bad: the missing parasitics were not detected"; exit 1; fi
	if grep -qE "^flat_timing FF shift: FAIL [0-9]+ nets unannotated" $(FLAT_DIR)/bad/shift_FF/flat.log; then \
	  echo "flat-timing-shift-bad: failure detected"; \
	else echo "flat-timing-shift-bad: the check did not fail on the missing parasitics"; exit 1; fi

# ---------------------------------------------------------------
# Added cells by class
# ---------------------------------------------------------------
# Tables for the run records: the cells that the layout flow added to each
# level's synthesized netlist, and the endpoints that its hold buffers serve
CELL_CLASS_DIR := $(BUILD)/cell_classes
cell_class_run  = python3 scripts/cell_classes.py --level $(1) --synth $(BUILD)/$(1)/synth/$(1).v --final $(2) \
  --cell-lef $(CELL_LEFS) --lef $(3) --out $(4)

.PHONY: cell-classes cell-classes-bad
cell-classes:
	mkdir -p $(CELL_CLASS_DIR)
	$(call cell_class_run,$(CHECK_PARTITION),$(BUILD)/$(CHECK_PARTITION)/final.v,$(MACRO_LEFS),\
	  $(CELL_CLASS_DIR)/$(CHECK_PARTITION).rst)
	$(call cell_class_run,$(CHECK_TOP),$(BUILD)/$(CHECK_TOP)/final.v,$(TOP_MACRO_LEFS) $(PARTITION_LEF),\
	  $(CELL_CLASS_DIR)/$(CHECK_TOP).rst)

# A routed partition with one cell renamed out of every class must fail.
cell-classes-bad:
	mkdir -p $(CELL_CLASS_DIR)/bad
	sed '0,/ hold[0-9]* (/s// stray_buffer (/' $(BUILD)/$(CHECK_PARTITION)/final.v > $(CELL_CLASS_DIR)/bad/final.v
	if $(call cell_class_run,$(CHECK_PARTITION),$(CELL_CLASS_DIR)/bad/final.v,$(MACRO_LEFS),\
	     $(CELL_CLASS_DIR)/bad/$(CHECK_PARTITION).rst) > $(CELL_CLASS_DIR)/bad/run.log; then \
	  echo "cell-classes-bad: the unknown cell was not detected"; exit 1; fi
	grep "FAIL .*stray_buffer" $(CELL_CLASS_DIR)/bad/run.log
	echo "cell-classes-bad: failure detected"

# ---------------------------------------------------------------
# All of them
# ---------------------------------------------------------------
CHECKS_DATABASE := scan-shift-partition scan-shift-top reset-x-netlist check-targets flat-timing

.PHONY: checks checks-bad checks-eco
checks: reset-x-rtl $(CHECKS_DATABASE)
checks-bad: scan-shift-bad reset-x-bad check-targets-bad flat-timing-bad flat-timing-shift-bad

# The same checks on the kit update ECO's netlists, parasitics and sign-off
# reports, with the banned cells and the frozen macros. The ECO leaves the
# RTL as frozen, so the RTL's reset check is not repeated.
checks-eco:
	$(MAKE) --no-print-directory CHECK_SUFFIX=_eco CHECK_INPUT=final.v \
	  $(CHECKS_DATABASE) check-banned check-macros-frozen
