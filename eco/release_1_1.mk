# ---------------------------------------------------------------
# release_1_1.mk  Patched sources of release 1.1
# ---------------------------------------------------------------

# The released RTL, bench and model stay as they are. Release 1.1 builds
# from a copy of them with the patch applied, and its design description
# (designs/rce_top_repeat.json) names the copy.
RELEASE_1_1_DIR    := $(BUILD)/release_1_1
RELEASE_1_1_PATCH  := eco/release_1_1/repeat.patch
RELEASE_1_1_DESIGN := designs/rce_top_repeat.json
RELEASE_1_1_COPY   := $(RELEASE_1_1_DIR)/patched

$(RELEASE_1_1_COPY): $(call stamp,release_1_1_sources,$(wildcard rtl/*.v rtl/*.vh) tb/rce_tb.sv \
                       model/rce_model.py $(RELEASE_1_1_PATCH))
	rm -rf $(RELEASE_1_1_DIR)/rtl $(RELEASE_1_1_DIR)/tb $(RELEASE_1_1_DIR)/model
	mkdir -p $(RELEASE_1_1_DIR)/tb $(RELEASE_1_1_DIR)/model
	cp -r rtl $(RELEASE_1_1_DIR)/rtl
	cp tb/rce_tb.sv $(RELEASE_1_1_DIR)/tb/
	cp model/rce_model.py $(RELEASE_1_1_DIR)/model/
	patch -p1 -d $(RELEASE_1_1_DIR) --no-backup-if-mismatch < $(RELEASE_1_1_PATCH)
	touch $@

.PHONY: release-1.1-sources
release-1.1-sources: $(RELEASE_1_1_COPY)

# ---------------------------------------------------------------
# Patched RTL synthesized again
# ---------------------------------------------------------------
# The netlist that the ECO's layout must equal, as synthesis makes it from
# the patched RTL, with the partition a black box timed by its ECO view
REPEAT_DIR := $(BUILD)/$(TOP)_repeat
REPEAT_RTL  = $(patsubst rtl/%,$(RELEASE_1_1_DIR)/rtl/%,$(TOP_RTL))

$(REPEAT_DIR)/synth/$(TOP).v: SYNTH_LIBS := $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(MACRO_LIBS) \
                                            $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib
$(REPEAT_DIR)/synth/$(TOP).v: export SYNTH_BLACKBOXES := $(PARTITION)
$(REPEAT_DIR)/synth/$(TOP).v: SYNTH_INCLUDE := $(RELEASE_1_1_DIR)/rtl
$(REPEAT_DIR)/synth/$(TOP).v: $(RELEASE_1_1_COPY) $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib \
    $(call stamp,repeat_synth,$(TOP_SDC) tools/synth.tcl designs/$(TOP).json $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib)
	rm -rf $(REPEAT_DIR)/synth
	mkdir -p $(REPEAT_DIR)/synth
	printf '%s\n' $(REPEAT_RTL) > $(REPEAT_DIR)/synth/rtl.list
	$(call synthesize,$(TOP),$(REPEAT_DIR)/synth,$(REPEAT_DIR)/synth/rtl.list,$(TOP_SDC))

.PHONY: repeat-synth
repeat-synth: $(REPEAT_DIR)/synth/$(TOP).v

# ---------------------------------------------------------------
# Sign-off of release 1.1
# ---------------------------------------------------------------
# The whole run of the top after the functional ECO, whose levels check reads
# the partition's ECO run from the command's own folder.
.PHONY: signoff-top-repeat
signoff-top-repeat: repeat-eco repeat-synth
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_repeat.toml -D kit_update=$(KIT_UPDATE_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP)_repeat | tee $(BUILD)/signoff/$(TOP)_repeat.log

# ---------------------------------------------------------------
# Project checks of release 1.1
# ---------------------------------------------------------------
# The checks of the kit update ECO, on the top after the functional ECO with
# the partition after the kit update ECO, with the RTL reset check on the
# patched copy (its sources and headers). The repeat register must be known after reset, in the
# netlist by its inverted output, a net that the ECO stage names.
REPEAT_CHECKS := CHECK_SUFFIX=_repeat CHECK_PARTITION_SUFFIX=_eco CHECK_INPUT=final.v \
  CHECK_DESIGN=$(RELEASE_1_1_DESIGN) CHECK_CHAINS_$(TOP)=$(REPEAT_DIR)/repeat_eco.log \
  ECO_DIR_$(TOP)=$(REPEAT_DIR) ECO_TOP_NETLIST=$(REPEAT_DIR)/final.v \
  CHECK_RESET_SIGNALS_RTL=check_repeat=u_encoder.check_repeat \
  CHECK_RESET_SIGNALS_NETLIST=check_repeat_n=eco_repeat_n

.PHONY: checks-repeat
checks-repeat: $(RELEASE_1_1_COPY)
	$(MAKE) --no-print-directory $(REPEAT_CHECKS) reset-x-rtl $(CHECKS_DATABASE) check-banned check-macros-frozen

# ---------------------------------------------------------------
# Instances changed by the functional ECO
# ---------------------------------------------------------------
# The list starts from the top after the kit update ECO. The stage has no
# electrical phase, because it stops on a limit miss at a new cell rather
# than repairing it, so that reason is counted but never given.
REPEAT_PHASES  := start edit=function setup=setup hold=hold placed=placement
REPEAT_REASONS := function setup hold electrical placement

.PHONY: repeat-eco-list
repeat-eco-list:
	python3 -B scripts/changed_instances.py --level $(TOP) --eco-name "functional ECO of release 1.1" \
	  --start-def $(BUILD)/$(TOP)_eco/final.def --eco-dir $(REPEAT_DIR) \
	  --phases $(REPEAT_PHASES) --reasons $(REPEAT_REASONS) \
	  --dont-use $(KIT_UPDATE_DIR)/dont_use.txt --out $(ECO_LIST_DIR)/$(TOP)_repeat_changed.csv

# ---------------------------------------------------------------
# Hand-built mutants of the repeat logic
# ---------------------------------------------------------------
# Sign-off draws its mutants from the whole design, and none of its draw
# falls in the repeat logic. Each mutant of the list changes one line of the
# patched encoder; the bench's +test=repeat must end in its own failure
# verdict on every one of them (a mutant that does not build or run counts
# as not caught, and every listed mutant must have run), and pass on the
# unchanged copy. The bad list holds a change that leaves the
# logic as it is, on which the check must fail.
REPEAT_MUTANTS     := eco/release_1_1/repeat_mutants.txt
REPEAT_MUTANTS_BAD := eco/release_1_1/repeat_mutants_bad.txt

# $(call repeat_mutants_run,LIST,FOLDER), one shell command
define repeat_mutants_run
rm -rf $(2) && mkdir -p $(2) || exit 1; \
python3 -B scripts/repeat_mutants.py --design $(RELEASE_1_1_DESIGN) --rtl $(RELEASE_1_1_DIR)/rtl \
  --file rce_encoder.v --mutants $(1) --out $(2) > $(2)/mutants.list || exit 1; \
printf '%-22s ' unchanged; \
if $(call simulate,$(2)/files.f,rce_tb,+test=repeat,$(2)/unchanged.log); then :; \
else echo "repeat-mutants: the unchanged copy fails +test=repeat"; exit 1; fi; \
caught=0; total=0; \
while read -r -u 3 name list; do \
  total=$$((total + 1)); printf '%-22s ' $$name; \
  if $(call simulate,$$list,rce_tb,+test=repeat,$(2)/$$name.log); then echo "repeat-mutants: $$name survived"; \
  elif test "$$(tail -1 $(2)/$$name.log)" = "BENCH FAIL"; then caught=$$((caught + 1)); \
  else echo "repeat-mutants: $$name did not run to the bench's verdict"; fi; \
done 3< $(2)/mutants.list; \
echo "repeat-mutants: $$caught of $$total caught"; \
if test $$total -ne $$(wc -l < $(2)/mutants.list); then \
  echo "repeat-mutants: $$total of $$(wc -l < $(2)/mutants.list) listed mutants were run"; exit 1; fi; \
test $$total -gt 0 && test $$caught -eq $$total
endef

.PHONY: repeat-mutants repeat-mutants-bad
repeat-mutants: $(RELEASE_1_1_COPY)
	$(call repeat_mutants_run,$(REPEAT_MUTANTS),$(RELEASE_1_1_DIR)/mutants)

repeat-mutants-bad: $(RELEASE_1_1_COPY)
	if ( $(call repeat_mutants_run,$(REPEAT_MUTANTS_BAD),$(RELEASE_1_1_DIR)/mutants_bad) ) \
	     > $(RELEASE_1_1_DIR)/mutants_bad.log 2>&1; then \
	  cat $(RELEASE_1_1_DIR)/mutants_bad.log; echo "repeat-mutants-bad: the unchanged mutant was counted as caught"; \
	  exit 1; \
	elif cat $(RELEASE_1_1_DIR)/mutants_bad.log && \
	     grep -q "repeat_unchanged survived" $(RELEASE_1_1_DIR)/mutants_bad.log; then \
	  echo "repeat-mutants-bad: failure detected"; \
	else echo "repeat-mutants-bad: the check failed, but not on the unchanged mutant"; exit 1; fi
