TOP := duisburg_taa
TOP_DIR := build/$(TOP)

# partition database that the views are taken from
ABSTRACT_STAGE ?= place
VIEW_CORNERS := slow typical fast

TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) FUNC_SDC=$(SDC_DIR)/$(TOP).func.sdc \
	MIN_ROUTING_LAYER=$(call routing_layer,MIN,$(TOP)) MAX_ROUTING_LAYER=$(call routing_layer,MAX,$(TOP)) \
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
	TILE_VIEWS=build/taa_bank_tile/views EXTRACT_VIEWS=build/taa_extract/views

.PHONY: $(PARTITIONS:%=views-%) synth-$(TOP) floorplan-$(TOP) scan-$(TOP) place-$(TOP) pass-pin-order

# partition views
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' TIMING_VIEW=1 \
	CLOCK_TREE_BUILT=$(if $(filter floorplan scan place,$(ABSTRACT_STAGE)),0,1)

define partition_views
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

build/$(1)/views.stamp: build/$(1)/$$(ABSTRACT_STAGE).odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_DIR)/$(1).func.sdc flow/common/abstract.tcl -- $$(ASAP7_USE_VT)

build/$(1)/views/$(1).lef: build/$(1)/views.stamp
	mkdir -p $$(@D)
	$$(VIEW_ENV) LEVEL=$(1) VIEW_DB=build/$(1)/$$(ABSTRACT_STAGE).odb FUNC_SDC=$$(SDC_DIR)/$(1).func.sdc \
		VIEW_DIR=$$(@D) VIEW_KIND=lef $$(OPENROAD) -log $$(@D)/lef.log flow/common/abstract.tcl

$(foreach corner,$(VIEW_CORNERS),
build/$(1)/views/$(1)_$(corner).lib: build/$(1)/views.stamp
	mkdir -p $$(@D)
	$$(VIEW_ENV) LEVEL=$(1) VIEW_DB=build/$(1)/$$(ABSTRACT_STAGE).odb FUNC_SDC=$$(SDC_DIR)/$(1).func.sdc \
		VIEW_DIR=$$(@D) VIEW_KIND=$(corner) $$(OPENROAD) -log $$(@D)/$(corner).log flow/common/abstract.tcl
)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef)
PARTITION_LIBS := $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,build/$(partition)/views/$(partition)_$(corner).lib))

# synthesis, the partitions as black boxes
synth-$(TOP): $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ flow/$(TOP)/config.mk $(sort $(wildcard $(RTL_DIR)/*.sv)) $(SDC_DIR)/$(TOP).func.sdc \
		-- $(RTL_DIR) $(ASAP7_USE_VT) $(DONT_USE_CELLS)

# Only the netlist is made, because the stock synthesis stage would also want the
# partitions' LEFs for a database that the floorplan builds anyway. Yosys writes the
# partitions' default parameters onto their black-box instances, which OpenROAD's
# netlist reader rejects, so they are taken off.
TOP_NETLIST = $(TOP_DIR)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(CURDIR)/$(TOP_DIR)/orfs \
		PROJECT_DIR=$(CURDIR) RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(NUM_CORES) \
		ASAP7_USE_VT='$(ASAP7_USE_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' ADDER_MAP_FILE= \
		$(CURDIR)/$(TOP_NETLIST)
	cp $(TOP_DIR)/orfs/reports/asap7/$(TOP)/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt
	perl -0pe 's/\b(taa_bank_tile|taa_extract) #\(.*?\)\s+(u_\w+)\s+\(/$$1 $$2 (/gs' $(TOP_NETLIST) > $@.partial
	! grep -En '^ *(taa_bank_tile|taa_extract) #' $@.partial
	mv $@.partial $@

# floorplan, partitions, pins, taps and power grid
floorplan-$(TOP): $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(PARTITION_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl \
		flow/common/libraries.tcl flow/common/pins.tcl -- $(ASAP7_USE_VT)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/floorplan.log flow/$(TOP)/floorplan.tcl

# passing-bus pin order for the neighbouring blocks
pass-pin-order: $(TOP_DIR)/pass_pin_order.csv

$(TOP_DIR)/pass_pin_order.csv: $(TOP_DIR)/floorplan.odb flow/$(TOP)/pass_pin_order.tcl
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/pass_pin_order.log flow/$(TOP)/pass_pin_order.tcl

# scan flops, swapped as in the partitions
scan-$(TOP): $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/scan_insert.tcl flow/common/utilization.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/scan.log flow/common/scan_insert.tcl

# global placement, chains, repair and detailed placement
place-$(TOP): $(TOP_DIR)/place.odb $(TOP_DIR)/pass_pin_order.csv runs/place_$(TOP).png

$(TOP_DIR)/place.stamp: $(TOP_DIR)/scan.odb $(PARTITION_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_DIR)/$(TOP).func.sdc flow/$(TOP)/place.tcl \
		flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/reports.tcl flow/common/libraries.tcl \
		flow/common/timing.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl \
		flow/common/cell_counts.tcl flow/common/utilization.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/place.log flow/$(TOP)/place.tcl

# layout picture, rendered fine and scaled down to keep it small
runs/place_$(TOP).png: $(TOP_DIR)/place.odb flow/$(TOP)/picture.tcl
	PICTURE_DB=$< PICTURE_FILE=$(TOP_DIR)/place_full.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -log $(TOP_DIR)/picture.log flow/$(TOP)/picture.tcl
	convert $(TOP_DIR)/place_full.png -resize 1400x $@
