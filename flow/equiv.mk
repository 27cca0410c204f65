# ---------------------------------------------------------------
# equiv.mk  Equivalence of the ECO and release netlists
# ---------------------------------------------------------------

include tools/equiv.mk

# The partitions stay boxes at the top and are compared at their pins. As
# for the partition, scan_out is taken off both sides and scan_en is held
# low, so the scan flops are compared in functional mode.
TOP_EQUIV_LIBS := $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(MACRO_LIBS)

# $(call equiv_netlist,NETLIST,LEVEL,OUT_FILE): a copy without the scan outputs
equiv_netlist = python3 scripts/netlist_without_ports.py $(1) $(2) scan_out > $(3)

# ---------------------------------------------------------------
# Top after the kit update ECO
# ---------------------------------------------------------------
TOP_ECO_EQUIV_DIR := $(BUILD)/$(TOP)_eco_equiv
TOP_REFERENCE     := $(TOP_ECO_EQUIV_DIR)/reference/$(TOP).v

$(TOP_REFERENCE): $(call stamp,top_equiv_reference,$(TOP_RTL) $(wildcard rtl/*.vh) designs/$(TOP).json tools/equiv.mk)
	mkdir -p $(dir $@)
	printf '%s\n' $(TOP_RTL) > $(dir $@)rtl.list
	$(call equiv_box_reference,$(TOP),$@,$(dir $@)rtl.list,scan_out,$(PARTITION),rtl,$(TOP_EQUIV_LIBS))

$(TOP_ECO_EQUIV_DIR)/final.v: $(TOP_ECO_DIR)/final.v $(call stamp,top_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(TOP),$@)

.PHONY: top-equiv-kit-eco
top-equiv-kit-eco: $(TOP_REFERENCE) $(TOP_ECO_EQUIV_DIR)/final.v tools/equiv/top.yaml
	$(call equiv_box_stages,$(TOP_DIR)/synth/stages,$(TOP_REFERENCE),$(TOP_ECO_EQUIV_DIR)/stages)
	$(call equiv_job,$(TOP_ECO_EQUIV_DIR)/equiv,$(TOP_REFERENCE),$(TOP_ECO_EQUIV_DIR)/stages,\
	  $(TOP_ECO_EQUIV_DIR)/final.v,tools/equiv/top.yaml,$(TOP_EQUIV_LIBS))

# ---------------------------------------------------------------
# Release 1.1 against the patched RTL
# ---------------------------------------------------------------
REPEAT_REFERENCE     := $(REPEAT_DIR)/equiv_reference/$(TOP).v
REPEAT_EQUIV_NETLIST := $(REPEAT_DIR)/equiv_netlists

$(REPEAT_REFERENCE): $(RELEASE_1_1_COPY) $(call stamp,repeat_equiv_reference,designs/$(TOP).json tools/equiv.mk)
	mkdir -p $(dir $@)
	printf '%s\n' $(REPEAT_RTL) > $(dir $@)rtl.list
	$(call equiv_box_reference,$(TOP),$@,$(dir $@)rtl.list,scan_out,$(PARTITION),$(RELEASE_1_1_DIR)/rtl,\
	  $(TOP_EQUIV_LIBS))

$(REPEAT_EQUIV_NETLIST)/synth.v: $(REPEAT_DIR)/synth/$(TOP).v $(call stamp,top_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(TOP),$@)

$(REPEAT_EQUIV_NETLIST)/final.v: $(REPEAT_DIR)/final.v $(call stamp,top_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(TOP),$@)

.PHONY: repeat-equiv-synth repeat-equiv
repeat-equiv-synth: $(REPEAT_REFERENCE) $(REPEAT_EQUIV_NETLIST)/synth.v tools/equiv/top.yaml
	$(call equiv_box_stages,$(REPEAT_DIR)/synth/stages,$(REPEAT_REFERENCE),$(REPEAT_DIR)/equiv_stages)
	$(call equiv_job,$(REPEAT_DIR)/equiv_synth,$(REPEAT_REFERENCE),$(REPEAT_DIR)/equiv_stages,\
	  $(REPEAT_EQUIV_NETLIST)/synth.v,tools/equiv/top.yaml,$(TOP_EQUIV_LIBS))

# The ECO's netlist is also searched with the stages of the patched
# synthesis. Those of the frozen top do not match the patched RTL and left
# every point open.
repeat-equiv: $(REPEAT_REFERENCE) $(REPEAT_EQUIV_NETLIST)/final.v tools/equiv/top.yaml
	$(call equiv_box_stages,$(REPEAT_DIR)/synth/stages,$(REPEAT_REFERENCE),$(REPEAT_DIR)/equiv_stages)
	$(call equiv_job,$(REPEAT_DIR)/equiv_final,$(REPEAT_REFERENCE),$(REPEAT_DIR)/equiv_stages,\
	  $(REPEAT_EQUIV_NETLIST)/final.v,tools/equiv/top.yaml,$(TOP_EQUIV_LIBS))

# ---------------------------------------------------------------
# Release 1.2 against its patched RTL
# ---------------------------------------------------------------
# As for release 1.1: the synthesized netlist and the ECO's are proved
# against the patched RTL, searched with the stages of the patched
# synthesis.
R12_REFERENCE     := $(R12_DIR)/equiv_reference/$(TOP).v
R12_EQUIV_NETLIST := $(R12_DIR)/equiv_netlists

$(R12_REFERENCE): $(RELEASE_1_2_COPY) $(call stamp,equiv_1_2_reference,designs/$(TOP).json tools/equiv.mk)
	mkdir -p $(dir $@)
	printf '%s\n' $(R12_RTL) > $(dir $@)rtl.list
	$(call equiv_box_reference,$(TOP),$@,$(dir $@)rtl.list,scan_out,$(PARTITION),$(RELEASE_1_2_DIR)/rtl,\
	  $(TOP_EQUIV_LIBS))

$(R12_EQUIV_NETLIST)/synth.v: $(R12_DIR)/synth/$(TOP).v $(call stamp,top_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(TOP),$@)

$(R12_EQUIV_NETLIST)/final.v: $(R12_DIR)/final.v $(call stamp,top_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(TOP),$@)

.PHONY: equiv-1.2-synth equiv-1.2
equiv-1.2-synth: $(R12_REFERENCE) $(R12_EQUIV_NETLIST)/synth.v tools/equiv/top.yaml
	$(call equiv_box_stages,$(R12_DIR)/synth/stages,$(R12_REFERENCE),$(R12_DIR)/equiv_stages)
	$(call equiv_job,$(R12_DIR)/equiv_synth,$(R12_REFERENCE),$(R12_DIR)/equiv_stages,\
	  $(R12_EQUIV_NETLIST)/synth.v,tools/equiv/top.yaml,$(TOP_EQUIV_LIBS))

equiv-1.2: $(R12_REFERENCE) $(R12_EQUIV_NETLIST)/final.v tools/equiv/top.yaml
	$(call equiv_box_stages,$(R12_DIR)/synth/stages,$(R12_REFERENCE),$(R12_DIR)/equiv_stages)
	$(call equiv_job,$(R12_DIR)/equiv_final,$(R12_REFERENCE),$(R12_DIR)/equiv_stages,\
	  $(R12_EQUIV_NETLIST)/final.v,tools/equiv/top.yaml,$(TOP_EQUIV_LIBS))

# ---------------------------------------------------------------
# Partition after the kit update ECO
# ---------------------------------------------------------------
# The reference is written from the released RTL in the job's own folder,
# since the frozen partition's reference follows its synthesized netlist
# and would have make synthesize the frozen partition again.
PARTITION_ECO_EQUIV_DIR := $(BUILD)/$(PARTITION)_eco_equiv
PARTITION_ECO_REFERENCE := $(PARTITION_ECO_EQUIV_DIR)/reference/$(PARTITION).v

$(PARTITION_ECO_REFERENCE): $(call stamp,partition_eco_equiv_reference,$(PARTITION_RTL) $(wildcard rtl/*.vh) \
                              designs/$(PARTITION).json)
	mkdir -p $(dir $@)
	printf '%s\n' $(PARTITION_RTL) > $(dir $@)rtl.list
	$(call equiv_reference,$(PARTITION),$@,$(dir $@)rtl.list,scan_out)

$(PARTITION_ECO_EQUIV_DIR)/final.v: $(PARTITION_ECO_DIR)/final.v \
    $(call stamp,partition_equiv_netlist,scripts/netlist_without_ports.py)
	mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$(PARTITION),$@)

.PHONY: partition-equiv-kit-eco
partition-equiv-kit-eco: $(PARTITION_ECO_REFERENCE) $(PARTITION_ECO_EQUIV_DIR)/final.v tools/equiv/partition.yaml
	$(call equiv_job,$(PARTITION_ECO_EQUIV_DIR)/equiv,$(PARTITION_ECO_REFERENCE),$(PARTITION_DIR)/synth/stages,\
	  $(PARTITION_ECO_EQUIV_DIR)/final.v,tools/equiv/partition.yaml,$(SYNTH_LIBS))

# ---------------------------------------------------------------
# Every proof of the ECO netlists, one after the other
# ---------------------------------------------------------------
.PHONY: equiv-eco
equiv-eco:
	$(MAKE) --no-print-directory partition-equiv-kit-eco
	$(MAKE) --no-print-directory top-equiv-kit-eco
	$(MAKE) --no-print-directory repeat-equiv-synth
	$(MAKE) --no-print-directory repeat-equiv
	$(MAKE) --no-print-directory equiv-1.2-synth
	$(MAKE) --no-print-directory equiv-1.2
