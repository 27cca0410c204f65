# ---------------------------------------------------------------
# release_1_2.mk  Patched sources of release 1.2
# ---------------------------------------------------------------

# Release 1.2 mends two defects of release 1.1: the hit link and the
# configuration reply stages take the partitions' reset copies, so that a
# core reset pulse shorter than a cycle clears the partitions' last words,
# and a batch starts only with two completion credits, so that mask and
# fragment accesses never wait on the alert port. It builds from a copy of
# release 1.1's patched RTL, bench and model with two more patches applied:
# one of the RTL, which the layout follows, and one of the bench, with a
# test for each defect. Its design description (designs/rce_top_1_2.json)
# names the copy.
RELEASE_1_2_DIR          := $(BUILD)/release_1_2
RELEASE_1_2_RTL_PATCH    := eco/release_1_2/rtl.patch
RELEASE_1_2_BENCH_PATCH  := eco/release_1_2/bench.patch
RELEASE_1_2_DESIGN       := designs/rce_top_1_2.json
RELEASE_1_2_COPY         := $(RELEASE_1_2_DIR)/patched

$(RELEASE_1_2_COPY): $(RELEASE_1_1_COPY) $(call stamp,release_1_2_sources,$(wildcard rtl/*.v rtl/*.vh) tb/rce_tb.sv \
                       model/rce_model.py $(RELEASE_1_1_PATCH) $(RELEASE_1_2_RTL_PATCH) $(RELEASE_1_2_BENCH_PATCH))
	rm -rf $(RELEASE_1_2_DIR)/rtl $(RELEASE_1_2_DIR)/tb $(RELEASE_1_2_DIR)/model
	mkdir -p $(RELEASE_1_2_DIR)
	cp -r $(RELEASE_1_1_DIR)/rtl $(RELEASE_1_1_DIR)/tb $(RELEASE_1_1_DIR)/model $(RELEASE_1_2_DIR)/
	patch -p1 -d $(RELEASE_1_2_DIR) --no-backup-if-mismatch < $(RELEASE_1_2_RTL_PATCH)
	patch -p1 -d $(RELEASE_1_2_DIR) --no-backup-if-mismatch < $(RELEASE_1_2_BENCH_PATCH)
	touch $@

.PHONY: release-1.2-sources
release-1.2-sources: $(RELEASE_1_2_COPY)

# ---------------------------------------------------------------
# Patched RTL synthesized again
# ---------------------------------------------------------------
# The netlist that the ECO's layout must equal, as synthesis makes it from
# the patched RTL, with the partition a black box timed by its ECO view.
# Its stamp holds the RTL and its patches, and not the bench's patch, and
# the copy is made first but not compared by date.
R12_DIR  := $(BUILD)/$(TOP)_1_2
R12_RTL   = $(patsubst rtl/%,$(RELEASE_1_2_DIR)/rtl/%,$(TOP_RTL))

$(R12_DIR)/synth/$(TOP).v: SYNTH_LIBS := $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(MACRO_LIBS) \
                                         $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib
$(R12_DIR)/synth/$(TOP).v: export SYNTH_BLACKBOXES := $(PARTITION)
$(R12_DIR)/synth/$(TOP).v: SYNTH_INCLUDE := $(RELEASE_1_2_DIR)/rtl
$(R12_DIR)/synth/$(TOP).v: $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib \
    $(call stamp,synth_1_2,$(TOP_RTL) $(wildcard rtl/*.vh) $(TOP_SDC) tools/synth.tcl designs/$(TOP).json \
                           $(RELEASE_1_1_PATCH) $(RELEASE_1_2_RTL_PATCH) $(PARTITION_ECO_VIEW_DIR)/$(PARTITION)_slow.lib) \
    | $(RELEASE_1_2_COPY)
	rm -rf $(R12_DIR)/synth
	mkdir -p $(R12_DIR)/synth
	printf '%s\n' $(R12_RTL) > $(R12_DIR)/synth/rtl.list
	$(call synthesize,$(TOP),$(R12_DIR)/synth,$(R12_DIR)/synth/rtl.list,$(TOP_SDC))

.PHONY: synth-1.2
synth-1.2: $(R12_DIR)/synth/$(TOP).v

# ---------------------------------------------------------------
# Bench of release 1.2
# ---------------------------------------------------------------
# Every run of the patched bench on the patched RTL, in the simulator's
# four states, the two tests of the mends included (+test=reset_pulse and
# +test=stall_access).
R12_BENCH_DIR := $(RELEASE_1_2_DIR)/bench

# $(call r12_files,DESIGN_RTL_FOLDER,FILE_LIST): the simulator's file list of
# release 1.2's design description, its RTL taken from the folder given
r12_files = python3 -c 'import json, sys; d = json.load(open("$(RELEASE_1_2_DESIGN)")); \
  swap = lambda p: p.replace("$(RELEASE_1_2_DIR)/rtl", "$(1)"); \
  print("\n".join(["-I " + swap(i) for i in d["inc"]] + [swap(f) for f in d["files"]] + d["bench"]["files"]))' > $(2)

.PHONY: bench-1.2
bench-1.2: $(RELEASE_1_2_COPY)
	rm -rf $(R12_BENCH_DIR) && mkdir -p $(R12_BENCH_DIR)
	$(call r12_files,$(RELEASE_1_2_DIR)/rtl,$(R12_BENCH_DIR)/files.f)
	python3 -c 'import json; print("\n".join(json.load(open("$(RELEASE_1_2_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(R12_BENCH_DIR)/runs.txt
	@failed=0; runs=0; \
	while read -r -u 3 run; do \
	  runs=$$((runs + 1)); name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); printf '%-28s ' "$$run"; \
	  $(call simulate,$(R12_BENCH_DIR)/files.f,rce_tb,$$run,$(R12_BENCH_DIR)/$$name.log) || failed=$$((failed + 1)); \
	done 3< $(R12_BENCH_DIR)/runs.txt; \
	echo "bench-1.2: $$failed of $$runs runs failed"; test $$runs -gt 0 && test $$failed -eq 0

# The two tests of the mends on release 1.1's RTL, with release 1.2's bench,
# alone and within the runs of the design description that hold them (the
# bench has twelve runs at most): each must end in the bench's failure
# verdict, as each defect shows there.
R12_DEFECT_TESTS := +test=reset_pulse +test=stall_access +test=reset_core +test=backpressure

.PHONY: bench-1.2-defects
bench-1.2-defects: $(RELEASE_1_2_COPY)
	rm -rf $(R12_BENCH_DIR)_defects && mkdir -p $(R12_BENCH_DIR)_defects
	$(call r12_files,$(RELEASE_1_1_DIR)/rtl,$(R12_BENCH_DIR)_defects/files.f)
	@failed=0; \
	for run in $(R12_DEFECT_TESTS); do \
	  name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); printf '%-28s ' "$$run"; \
	  if $(call simulate,$(R12_BENCH_DIR)_defects/files.f,rce_tb,$$run,$(R12_BENCH_DIR)_defects/$$name.log); then \
	    echo "bench-1.2-defects: $$run passes on release 1.1's RTL"; failed=$$((failed + 1)); \
	  elif test "$$(tail -1 $(R12_BENCH_DIR)_defects/$$name.log)" != "BENCH FAIL"; then \
	    echo "bench-1.2-defects: $$run did not run to the bench's verdict"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench-1.2-defects: $$failed of $(words $(R12_DEFECT_TESTS)) tests missed their defect"; test $$failed -eq 0

# ---------------------------------------------------------------
# Sign-off of release 1.2
# ---------------------------------------------------------------
# The whole run of the top after the functional ECO, whose levels check reads
# the partition's ECO run from the command's own folder.
.PHONY: signoff-top-1.2
signoff-top-1.2: eco-1.2 synth-1.2
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_1_2.toml -D kit_update=$(KIT_UPDATE_DIR) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP)_1_2 | tee $(BUILD)/signoff/$(TOP)_1_2.log

# ---------------------------------------------------------------
# Project checks of release 1.2
# ---------------------------------------------------------------
# The checks of release 1.1 on the top after the release 1.2 ECO, with the
# RTL reset check on the patched copy. The ECO adds no register, so the
# chains are those that its stage reports.
CHECKS_1_2 := CHECK_SUFFIX=_1_2 CHECK_PARTITION_SUFFIX=_eco CHECK_INPUT=final.v \
  CHECK_DESIGN=$(RELEASE_1_2_DESIGN) CHECK_CHAINS_$(TOP)=$(R12_DIR)/eco_1_2.log \
  ECO_DIR_$(TOP)=$(R12_DIR) ECO_TOP_NETLIST=$(R12_DIR)/final.v \
  CHECK_RESET_SIGNALS_RTL=check_repeat=u_encoder.check_repeat \
  CHECK_RESET_SIGNALS_NETLIST=check_repeat_n=eco_repeat_n

.PHONY: checks-1.2
checks-1.2: $(RELEASE_1_2_COPY)
	$(MAKE) --no-print-directory $(CHECKS_1_2) reset-x-rtl $(CHECKS_DATABASE) check-banned check-macros-frozen

# ---------------------------------------------------------------
# Instances changed by the functional ECO
# ---------------------------------------------------------------
# The list starts from the top of release 1.1. The stage has no electrical
# phase, because it stops on a limit miss at a new cell rather than
# repairing it, so that reason is counted but never given.
ECO_1_2_PHASES  := start edit=function setup=setup hold=hold placed=placement
ECO_1_2_REASONS := function setup hold electrical placement

.PHONY: eco-list-1.2
eco-list-1.2:
	python3 -B scripts/changed_instances.py --level $(TOP) --eco-name "functional ECO of release 1.2" \
	  --start-def $(REPEAT_DIR)/final.def --eco-dir $(R12_DIR) \
	  --phases $(ECO_1_2_PHASES) --reasons $(ECO_1_2_REASONS) \
	  --dont-use $(KIT_UPDATE_DIR)/dont_use.txt --out $(ECO_LIST_DIR)/$(TOP)_1_2_changed.csv
