# views of the top, each corner in a session of its own
# $(1) the top's build folder, $(2) the tile views that the top's model is timed with
define top_views
$(1)/views.stamp: $(1)/final.odb $(foreach corner,slow fast,$(2)/taa_bank_tile_$(corner).lib) \
	$(filter build/taa_extract/%,$(PARTITION_LIBS)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_DIR)/$$(TOP).func.sdc flow/common/abstract.tcl -- $$(ASAP7_USE_VT)

$(1)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(corner).lib): $(1)/views.stamp
	mkdir -p $$(@D)
	$$(VIEW_ENV) CLOCK_TREE_BUILT=1 LEVEL=$$(TOP) VIEW_DB=$(1)/final.odb FUNC_SDC=$$(SDC_DIR)/$$(TOP).func.sdc \
		VIEW_SPEF=$(1)/final.spef VIEW_DIR=$$(@D) TILE_VIEWS=$(2) EXTRACT_VIEWS=build/taa_extract/views \
		VIEW_KIND=$$(if $$(filter %.lef,$$@),lef,$$(patsubst $$(TOP)_%.lib,%,$$(@F))) \
		$$(OPENROAD) -log $$@.log flow/common/abstract.tcl
endef

# The late change rebuilds the tile and keeps the extract and the top's database. The top's
# timing models fold in the tile's, so they are written again with the new tile views.
ECO_TILE_DIR := build/taa_bank_tile_eco
ECO_TOP_DIR := build/$(TOP)_eco

$(eval $(call top_views,$(TOP_DIR),build/taa_bank_tile/views))
$(eval $(call top_views,$(ECO_TOP_DIR),$(ECO_TILE_DIR)/views))

# hand-off views of every level, for the sign-off and for the late change
HANDOFF_DIR := build/handoff
HANDOFF_ECO_DIR := build/handoff-eco
handoff_files = $(foreach level,$(LEVELS),$(addprefix $(1)/$(level)/$(level),.gds .lef .v .func.sdc .shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))) $(1)/$(TOP)/pass_pin_order.csv
HANDOFF_FILES = $(call handoff_files,$(HANDOFF_DIR))
HANDOFF_ECO_FILES = $(call handoff_files,$(HANDOFF_ECO_DIR))

.PHONY: handoff handoff-eco check-handoff-bad
handoff: $(HANDOFF_FILES)
handoff-eco: $(HANDOFF_ECO_FILES)

check-handoff-bad:
	tests/handoff/run_bad_case.sh

# Parasitics come from the level's sign-off run, which extracts every corner from the
# database that it judged. The kit has one rule set, so the three corners' files agree.
SPEF_CORNER_slow := SS
SPEF_CORNER_typical := TT
SPEF_CORNER_fast := FF

# $(1) hand-off folder, $(2) level, $(3) its build folder, $(4) its sign-off run
define level_handoff
$(1)/$(2)/$(2).gds: $(3)/final.gds
$(1)/$(2)/$(2).lef: $(3)/views/$(2).lef
$(foreach corner,$(VIEW_CORNERS),$(1)/$(2)/$(2)_$(corner).lib: $(3)/views/$(2)_$(corner).lib
)
$(foreach mode,func shift,$(1)/$(2)/$(2).$(mode).sdc: $(SDC_DIR)/$(2).$(mode).sdc
)
$(1)/$(2)/$(2).v: $(3)/final.odb
	mkdir -p $$(@D)
	cp $(3)/final.v $$@
$(foreach corner,$(VIEW_CORNERS),
$(1)/$(2)/$(2)_$(corner).spef: $(3)/final.odb $(4)/report.json
	python3 scripts/handoff_spef.py --run $(4) --database $(3)/final.odb --corner $(SPEF_CORNER_$(corner)) $$@
)
endef

$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(HANDOFF_DIR),$(level),build/$(level),build/signoff/$(level))))
$(eval $(call level_handoff,$(HANDOFF_ECO_DIR),taa_bank_tile,$(ECO_TILE_DIR),build/signoff/taa_bank_tile_eco))
$(eval $(call level_handoff,$(HANDOFF_ECO_DIR),taa_extract,build/taa_extract,build/signoff/taa_extract))
$(eval $(call level_handoff,$(HANDOFF_ECO_DIR),$(TOP),$(ECO_TOP_DIR),build/signoff/$(TOP)_eco))

# the late change keeps the tile's pins, so both hand-offs carry the one pin table
$(HANDOFF_DIR)/$(TOP)/pass_pin_order.csv $(HANDOFF_ECO_DIR)/$(TOP)/pass_pin_order.csv: $(PASS_PIN_TABLE)

$(filter %.gds %.lef %.lib %.sdc %.csv,$(HANDOFF_FILES) $(HANDOFF_ECO_FILES)):
	mkdir -p $(@D)
	cp $< $@
