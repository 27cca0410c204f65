# ---------------------------------------------------------------
# eco_checks.mk  Kit-update ECO: changed instances and frozen macros
# ---------------------------------------------------------------

ECO_LEVELS     := $(CHECK_PARTITION) $(CHECK_TOP)
ECO_LIST_DIR   := doc/eco
KIT_UPDATE_DIR ?= $(BUILD)/kit_update

# A state after another ECO names a level's folder in ECO_DIR_LEVEL.
eco_dir = $(or $(ECO_DIR_$(1)),$(BUILD)/$(1)_eco)

# LEF files that define every master of a level
level_lefs_$(CHECK_PARTITION) = $(CELL_LEFS) $(MACRO_LEFS)
level_lefs_$(CHECK_TOP)       = $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PARTITION_LEF)

# ---------------------------------------------------------------
# Changed-instance lists
# ---------------------------------------------------------------
# The lists under doc/eco are committed, and rewritten from the ECO's phase
# tables and routed DEF on every call.
.PHONY: eco-lists
eco-lists:
	status=0; \
	$(foreach level,$(ECO_LEVELS),python3 -B scripts/changed_instances.py --level $(level) \
	  --frozen-def $(BUILD)/$(level)/final.def --eco-dir $(call eco_dir,$(level)) \
	  --dont-use $(KIT_UPDATE_DIR)/dont_use.txt --out $(ECO_LIST_DIR)/$(level)_changed.csv || status=1;) \
	exit $$status

# ---------------------------------------------------------------
# Macro placement, pins and outline as frozen
# ---------------------------------------------------------------
# $(call check_macros_frozen,LEVEL,DEF)
check_macros_frozen = python3 -B scripts/check_macros_frozen.py --frozen $(BUILD)/$(1)/final.def \
  --eco $(2) --lef $(level_lefs_$(1))

.PHONY: check-macros-frozen check-macros-frozen-bad
check-macros-frozen:
	status=0; \
	$(foreach level,$(ECO_LEVELS),$(call check_macros_frozen,$(level),$(call eco_dir,$(level))/final.def) \
	  || status=1;) \
	exit $$status

# A copy of the frozen partition with one macro moved east by one site
# (0.054 um) must fail.
MACROS_BAD_DEF      := $(CHECKS_DIR)/macros_moved.def
MACROS_BAD_INSTANCE := u_fragment_table.u_macro

check-macros-frozen-bad:
	mkdir -p $(CHECKS_DIR)
	awk -v name=$(MACROS_BAD_INSTANCE) '$$1 == "-" && $$2 == name { \
	  for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(BUILD)/$(CHECK_PARTITION)/final.def > $(MACROS_BAD_DEF)
	if $(call check_macros_frozen,$(CHECK_PARTITION),$(MACROS_BAD_DEF)) > $(CHECKS_DIR)/macros_bad.log; then \
	  cat $(CHECKS_DIR)/macros_bad.log; echo "check-macros-frozen-bad: the moved macro was not detected"; exit 1; fi
	cat $(CHECKS_DIR)/macros_bad.log
	if grep -q "^FAIL macro $(MACROS_BAD_INSTANCE): placement" $(CHECKS_DIR)/macros_bad.log; then \
	  echo "check-macros-frozen-bad: failure detected"; \
	else echo "check-macros-frozen-bad: the check did not fail on the moved macro"; exit 1; fi
