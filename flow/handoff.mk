# views of the top, each corner in a session of its own
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb $(PARTITION_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_DIR)/$(TOP).func.sdc flow/common/abstract.tcl -- $(ASAP7_USE_VT)

$(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib): $(TOP_DIR)/views.stamp
	mkdir -p $(@D)
	$(VIEW_ENV) CLOCK_TREE_BUILT=1 LEVEL=$(TOP) VIEW_DB=$(TOP_DIR)/final.odb FUNC_SDC=$(SDC_DIR)/$(TOP).func.sdc \
		VIEW_SPEF=$(TOP_DIR)/final.spef VIEW_DIR=$(@D) TILE_VIEWS=build/taa_bank_tile/views \
		EXTRACT_VIEWS=build/taa_extract/views \
		VIEW_KIND=$(if $(filter %.lef,$@),lef,$(patsubst $(TOP)_%.lib,%,$(@F))) \
		$(OPENROAD) -log $@.log flow/common/abstract.tcl

# hand-off views of every level
HANDOFF_DIR := build/handoff
HANDOFF_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),\
	.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .func.sdc .shift.sdc))

.PHONY: handoff
handoff: $(HANDOFF_FILES)

define level_handoff
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final.gds
$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/final.odb
	mkdir -p $$(@D)
	cp build/$(1)/final.v $$@
$(HANDOFF_DIR)/$(1)/$(1).spef: build/$(1)/final.odb
	mkdir -p $$(@D)
	cp build/$(1)/final.spef $$@
$(HANDOFF_DIR)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: build/$(1)/views/$(1)_$(corner).lib
)
$(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc: $(SDC_DIR)/$(1).$(mode).sdc
)
endef
$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

$(filter %.gds %.lef %.lib %.sdc,$(HANDOFF_FILES)):
	mkdir -p $(@D)
	cp $< $@
