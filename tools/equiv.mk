# ---------------------------------------------------------------
# equiv.mk  Equivalence reference of a level with black boxes
# ---------------------------------------------------------------

# Reference with hardened blocks left as boxes:
# $(call equiv_box_reference,TOP,OUT_FILE,FILE_LIST,REMOVED_PORTS,BOXES,INCLUDE_DIR,LIBERTY)
# equiv_reference flattens every module it reads and takes its headers from
# rtl/, so a top whose partitions are hardened, or whose sources are a
# patched copy, needs the boxes and the include folder named.
define equiv_box_reference
	mkdir -p $(dir $(2))
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(7),--lib $(lib)) -I $(6) \
	  $(foreach box,$(5),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
	  --findings $(2).findings -o $(2) $$(cat $(3)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Synthesis stages with the boxes' ports, as hints for the checker:
# $(call equiv_box_stages,STAGES,REFERENCE,OUT_DIR)
# The stages instantiate the boxes without defining them, and the checker
# reads no stage that names an undefined module.
define equiv_box_stages
	rm -rf $(3) && mkdir -p $(dir $(3)) && cp -r $(1) $(3)
	for stage in $(3)/*.v; do cat $(2).boxes >> $$stage; done
endef
