# ---------------------------------------------------------------
# checks.mk  Scan shift, reset and target checks of both levels
# ---------------------------------------------------------------

CHECKS_DIR      := $(BUILD)/checks
CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell
SIM_MODELS      := $(wildcard sim/*.v)
CHECK_PARTITION := rce_partition
CHECK_TOP       := rce_top

# Netlist of a level from its latest stage; expanded when the recipe runs
level_netlist = $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/,2_place.v 3_clock.v 4_global_route.v \
                                        5_route.v final.v)))

# ---------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------
# $(call scan_shift,LEVEL,OUT_DIR,OPTIONS,MODELS)
define scan_shift
	python3 scripts/scan_shift.py --top $(1) --netlist $(call level_netlist,$(1)) $(3) \
	  --chains $(BUILD)/$(1)/2_place.log --cells $(CELL_MODELS) --out $(2) $(4)
	$(call sim_netlist,$(2)/files.f,scan_shift_tb,$(2)/sim.log) || { tail -20 $(2)/sim.log; exit 1; }
	grep -E "^(PASS|FAIL|scan_shift)" $(2)/sim.log
endef

.PHONY: scan-shift-partition scan-shift-top scan-shift-bad
scan-shift-partition: $(BUILD)/$(CHECK_PARTITION)/2_place.odb
	$(call scan_shift,$(CHECK_PARTITION),$(CHECKS_DIR)/scan_$(CHECK_PARTITION),,$(SIM_MODELS))
	grep -q "^scan_shift: all" $(CHECKS_DIR)/scan_$(CHECK_PARTITION)/sim.log

# The partitions' own chains are not reached from the top's ports, so only
# the top's chains are shifted there.
scan-shift-top: $(BUILD)/$(CHECK_TOP)/2_place.odb $(BUILD)/$(CHECK_PARTITION)/2_place.odb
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
# $(call reset_x_check,OUT_DIR,OPTIONS,FILES,SIMULATION)
define reset_x_check
	python3 -B scripts/reset_x_check.py --top $(CHECK_TOP) --out $(1) $(2) $(3)
	$(call $(4),$(1)/files.f,reset_x_check_tb,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }
	grep -E "^(PASS|FAIL|reset_x_check)" $(1)/sim.log
endef

CHECK_TOP_RTL = $(SIM_MODELS) $(call design_files,designs/$(CHECK_TOP).json)

.PHONY: reset-x-rtl reset-x-netlist reset-x-bad
reset-x-rtl:
	$(call reset_x_check,$(CHECKS_DIR)/reset_rtl,--include rtl,$(CHECK_TOP_RTL),sim_rtl)
	grep -q "^reset_x_check: all" $(CHECKS_DIR)/reset_rtl/sim.log

reset-x-netlist: $(BUILD)/$(CHECK_TOP)/2_place.odb $(BUILD)/$(CHECK_PARTITION)/2_place.odb
	$(call reset_x_check,$(CHECKS_DIR)/reset_netlist,--cells $(CELL_MODELS),\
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
PARTITION_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(CHECK_PARTITION)/report.json
TOP_SIGNOFF_REPORT       ?= $(BUILD)/signoff/$(CHECK_TOP)/report.json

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
# All of them
# ---------------------------------------------------------------
.PHONY: checks checks-bad
checks: scan-shift-partition scan-shift-top reset-x-rtl reset-x-netlist check-targets
checks-bad: scan-shift-bad reset-x-bad check-targets-bad
