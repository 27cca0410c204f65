# ---------------------------------------------------------------
# kit_update.mk  Kit update files and the banned-cell check
# ---------------------------------------------------------------

KIT_UPDATE_DIR     ?= $(BUILD)/kit_update
KIT_UPDATE_OUTPUTS := $(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt families.rpt rcx_scaled.rules setRC_scaled.tcl)
DONT_USE_LIST      := $(KIT_UPDATE_DIR)/dont_use.txt

# ---------------------------------------------------------------
# Generated kit files
# ---------------------------------------------------------------
$(KIT_UPDATE_OUTPUTS) &: $(call stamp,kit_update,scripts/kit_update.py)
	mkdir -p $(KIT_UPDATE_DIR)
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR) | tee $(KIT_UPDATE_DIR)/kit_update.log

.PHONY: kit-update
kit-update: $(KIT_UPDATE_OUTPUTS)

# ---------------------------------------------------------------
# Banned cells
# ---------------------------------------------------------------
# The ECO netlists are never built from here, so a missing one fails the check.
ECO_PARTITION_NETLIST ?= $(BUILD)/rce_partition_eco/final.v
ECO_TOP_NETLIST       ?= $(BUILD)/rce_top_eco/final.v

.PHONY: check-banned check-banned-bad
check-banned: $(DONT_USE_LIST)
	python3 scripts/check_banned.py $(DONT_USE_LIST) $(ECO_PARTITION_NETLIST) $(ECO_TOP_NETLIST)

# An xp33 NAND2 with larger sizes and an SLVT flop must be found, and the
# AOI32, which comes only in xp33, must not.
check-banned-bad: $(DONT_USE_LIST)
	mkdir -p $(CHECKS_DIR)
	if python3 scripts/check_banned.py $(DONT_USE_LIST) tests/cases/banned_bad_netlist.v \
	     > $(CHECKS_DIR)/banned_bad.log; then \
	  cat $(CHECKS_DIR)/banned_bad.log; echo "check-banned-bad: the banned cells were not detected"; exit 1; fi
	cat $(CHECKS_DIR)/banned_bad.log
	if grep -q "NAND2xp33_ASAP7_75t_R  *1$$" $(CHECKS_DIR)/banned_bad.log && \
	   grep -q "DFFHQNx1_ASAP7_75t_SL  *1$$" $(CHECKS_DIR)/banned_bad.log && \
	   ! grep -q "AOI32xp33" $(CHECKS_DIR)/banned_bad.log; then \
	  echo "check-banned-bad: failure detected"; \
	else echo "check-banned-bad: the banned cells were not reported as expected"; exit 1; fi
