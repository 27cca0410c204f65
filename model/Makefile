# ---------------------------------------------------------------
# Makefile  Protocol models and directed vector checks
# ---------------------------------------------------------------

BUILD      := ../build/model
RUMUR      := rumur
THREADS    := 8
RUMURFLAGS  = --threads $(THREADS) --pack-state off
CC         := cc
CFLAGS     := -O2 -mcx16
LIMIT      := 300

# Batch size as built
BATCH_CONTEXTS := $(shell sed -n 's/.*BATCH_CONTEXTS *= *\([0-9]*\).*/\1/p' ../rtl/rce_params.vh)

.PHONY: model ordering partition ordering-deep ordering-lanes model-bad counterexamples cases clean

# ---------------------------------------------------------------
# Configurations
# ---------------------------------------------------------------

# Each configuration is its model with some constants replaced.
set = -e 's/^\(  $(1) *:\).*/\1 $(2);/'

ORDERING_BUILT      := $(call set,BATCH_CONTEXTS,$(BATCH_CONTEXTS))
ORDERING_DEEP       := $(ORDERING_BUILT) $(call set,LANE_DEPTH,1)
ORDERING            := $(ORDERING_DEEP) $(call set,QUEUE_DEPTH,1)
ORDERING_FULL_END   := $(ORDERING) $(call set,PENDING_DEPTH,1)
ORDERING_LANES      := $(ORDERING_BUILT) -e '/^liveness/,/;$$/d'
NO_HELD_FLAG        := $(ORDERING) $(call set,HELD_FLAG,false)
NO_CLOSING_FLAG     := $(ORDERING) $(call set,CLOSING_FLAG,false)

PARTITION           := -e ''
PARTITION_TWO_BANKS := $(call set,BANKS,2)
PARTITION_CLEAR     := $(call set,READ_STAGE,3) $(call set,COMPARE_STAGE,4) \
                       $(call set,LAST_STAGE,4) $(call set,FORWARD_WRITE,false) \
                       $(call set,FORWARD_CLEAR,true)

NO_WRITE_FORWARD    := $(call set,FORWARD_WRITE,false)
NO_CLEAR_FORWARD    := $(PARTITION_CLEAR) $(call set,FORWARD_CLEAR,false)
EARLY_COMPARE       := $(call set,COMPARE_STAGE,2)
LATE_COMPARE        := $(call set,COMPARE_STAGE,5) $(call set,LAST_STAGE,5)

# ---------------------------------------------------------------
# Recipes
# ---------------------------------------------------------------

# build NAME MODEL SED
define build
	mkdir -p $(BUILD)
	sed $(3) murphi/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# pass NAME MODEL SED: no error within the time limit
define pass
	$(call build,$(1),$(2),$(3))
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; tail -n 4 $(BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): TIME-OUT after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS"
endef

# fail NAME MODEL SED MESSAGE: the named error is found within the time limit
define fail
	$(call build,$(1),$(2),$(3))
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): TIME-OUT after $(LIMIT) s"; exit 1; fi; \
	if ! grep -q '$(4)' $(BUILD)/$(1).log; then \
	  echo "$(1): expected counterexample not found, see $(BUILD)/$(1).log"; exit 1; fi; \
	echo "$(1): counterexample found as expected ($(4))"
endef

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

model: ordering partition

ordering:
	$(call pass,ordering,ordering,$(ORDERING))
	$(call pass,ordering_full_end,ordering,$(ORDERING_FULL_END))

partition:
	$(call pass,partition,partition,$(PARTITION))
	$(call pass,partition_two_banks,partition,$(PARTITION_TWO_BANKS))
	$(call pass,partition_clear,partition,$(PARTITION_CLEAR))

# Steering queues of the RTL's depth, over the time limit of the model target
ordering-deep: LIMIT := 1800
ordering-deep:
	$(call pass,ordering_deep,ordering,$(ORDERING_DEEP))

# Lanes and queues of the RTL's depth, without the liveness property, on four
# threads. A run of this model outside make was stopped after 8,561 s, unfinished.
ordering-lanes: LIMIT := 10800
ordering-lanes: THREADS := 4
ordering-lanes:
	$(call pass,ordering_lanes,ordering,$(ORDERING_LANES))

# The ordering without one of its flags must fail.
model-bad:
	$(call fail,no_held_flag,ordering,$(NO_HELD_FLAG),invariant "event of a later packet written before the load" failed)
	$(call fail,no_closing_flag,ordering,$(NO_CLOSING_FLAG),invariant "load issued while an event of its packet is in the north strip" failed)

# Pipeline choices that must fail. Each run passes when its counterexample is found.
counterexamples:
	$(call fail,no_write_forward,partition,$(NO_WRITE_FORWARD),load vector differs)
	$(call fail,no_clear_forward,partition,$(NO_CLEAR_FORWARD),load vector differs)
	$(call fail,early_compare,partition,$(EARLY_COMPARE),step skips a slot)
	$(call fail,late_compare,partition,$(LATE_COMPARE),step compares a slot)

cases:
	mkdir -p $(BUILD)/cases_first $(BUILD)/cases_second
	python3 ../tests/cases/gen_cases.py --output $(BUILD)/cases_first
	python3 ../tests/cases/gen_cases.py --output $(BUILD)/cases_second
	diff -r $(BUILD)/cases_first $(BUILD)/cases_second
	for file in ../tests/cases/*.hex; do \
	  diff $$file $(BUILD)/cases_first/$$(basename $$file) || exit 1; \
	  python3 rce_model.py --batch-contexts $(BATCH_CONTEXTS) $$file || exit 1; \
	done

clean:
	rm -rf $(BUILD)
