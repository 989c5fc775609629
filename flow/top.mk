TOP := duisburg_taa
TOP_DIR := build/$(TOP)

# partition database that the views are taken from
ABSTRACT_STAGE ?= final
VIEW_CORNERS := slow typical fast

TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) FUNC_SDC=$(SDC_DIR)/$(TOP).func.sdc \
	MIN_ROUTING_LAYER=$(call routing_layer,MIN,$(TOP)) MAX_ROUTING_LAYER=$(call routing_layer,MAX,$(TOP)) \
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
	TILE_VIEWS=build/taa_bank_tile/views EXTRACT_VIEWS=build/taa_extract/views

.PHONY: $(PARTITIONS:%=views-%) synth-$(TOP) floorplan-$(TOP) scan-$(TOP) place-$(TOP) pass-pin-order \
	check-pass-pins-bad

# partition views
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' TIMING_VIEW=1 QT_QPA_PLATFORM=offscreen \
	CLOCK_TREE_BUILT=$(if $(filter floorplan scan place,$(ABSTRACT_STAGE)),0,1)

define partition_views
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

build/$(1)/views.stamp: build/$(1)/$$(ABSTRACT_STAGE).odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_DIR)/$(1).func.sdc flow/common/abstract.tcl -- $$(ASAP7_USE_VT)

build/$(1)/views/$(1).lef: build/$(1)/views.stamp
	mkdir -p $$(@D)
	$$(VIEW_ENV) LEVEL=$(1) VIEW_DB=build/$(1)/$$(ABSTRACT_STAGE).odb FUNC_SDC=$$(SDC_DIR)/$(1).func.sdc \
		VIEW_SPEF=build/$(1)/$$(ABSTRACT_STAGE).spef VIEW_DIR=$$(@D) VIEW_KIND=lef $$(OPENROAD) -log $$(@D)/lef.log flow/common/abstract.tcl

$(foreach corner,$(VIEW_CORNERS),
build/$(1)/views/$(1)_$(corner).lib: build/$(1)/views.stamp
	mkdir -p $$(@D)
	$$(VIEW_ENV) LEVEL=$(1) VIEW_DB=build/$(1)/$$(ABSTRACT_STAGE).odb FUNC_SDC=$$(SDC_DIR)/$(1).func.sdc \
		VIEW_SPEF=build/$(1)/$$(ABSTRACT_STAGE).spef VIEW_DIR=$$(@D) VIEW_KIND=$(corner) $$(OPENROAD) -log $$(@D)/$(corner).log flow/common/abstract.tcl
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

# passing-bus pin order, committed for the neighbouring blocks
# The table is read from the tile's and the top's floorplans, since no later stage moves a pin.
PASS_PIN_TABLE := doc/pass_pin_order.csv

pass-pin-order: $(PASS_PIN_TABLE)

$(PASS_PIN_TABLE): build/taa_bank_tile/floorplan.odb $(TOP_DIR)/floorplan.odb scripts/pass_pin_table.tcl
	TILE_DB=build/taa_bank_tile/floorplan.odb TOP_DB=$(TOP_DIR)/floorplan.odb PIN_TABLE=$@ \
		$(OPENROAD) -log $(TOP_DIR)/pass_pin_table.log scripts/pass_pin_table.tcl

check-pass-pins-bad: build/taa_bank_tile/floorplan.odb $(TOP_DIR)/floorplan.odb
	tests/pass_pins/run_bad_case.sh

# scan flops, swapped as in the partitions
scan-$(TOP): $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/scan_insert.tcl flow/common/utilization.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/scan.log flow/common/scan_insert.tcl

# global placement, chains, repair and detailed placement
place-$(TOP): $(TOP_DIR)/place.odb $(PASS_PIN_TABLE) runs/place_$(TOP).png

$(TOP_DIR)/place.stamp: $(TOP_DIR)/scan.odb $(PARTITION_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_DIR)/$(TOP).func.sdc flow/$(TOP)/place.tcl \
		flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/reports.tcl flow/common/libraries.tcl \
		flow/common/timing.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl \
		flow/common/cell_counts.tcl flow/common/utilization.tcl flow/common/regions.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/place.log flow/$(TOP)/place.tcl

# layout picture, rendered fine and scaled down to keep it small
runs/place_$(TOP).png: $(TOP_DIR)/place.odb flow/$(TOP)/picture.tcl
	PICTURE_DB=$< PICTURE_FILE=$(TOP_DIR)/place_full.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -log $(TOP_DIR)/picture.log flow/$(TOP)/picture.tcl
	convert $(TOP_DIR)/place_full.png -resize 1400x $@

# clock trunk and tree, routing, fill and GDS
# The top's global route stops after 40 rounds with what overflow is left, and its
# detailed route after 10. With the denser M7 straps, 10 rounds left 488 edges over
# capacity, all of them on three long nets across the tile row in the gcell columns that
# the straps cover.
GRT_SETTINGS_$(TOP) := GRT_M2_ADJUSTMENT=0.45 GRT_ITERATIONS=40 GRT_ARGS=-allow_congestion GRT_REPAIR=1 \
	GRT_TIMING_ARGS='-critical_nets_percentage 10 -resistance_aware'
# The request station's nets to the tiles run 100 to 300 um along the south channel, where
# the global route laid them as M2 and M3 staircases round the crowded M4: one BUFx3 drove
# 89.7 fF through 995.6 ps of wire, and the route read -991.1 ps before repair (cts.odb of
# 2026-12-27 14:47). Routed resistance-aware, with the worst tenth of the nets first, the
# same database read -616.6 ps, with the same overflow.
# The delay chains are SLVT, like the partitions' trees, so that they scale alike from the
# slow to the fast corner.
TRUNK_DELAY_CELL := BUFx2_ASAP7_75t_SL
# The repair after routing balances the port registers that it finds within this many
# nets of a port. At four, 17 of the top's port registers behind the input buffers and
# hold buffers went uncounted and stayed early, up to 86.8 ps from the mean at SS
# (sign-off of 2026-12-27 18:29 to 19:42, u_desc_queue.beat_valid_q at 443.2 ps against
# 530.0 ps).
PORT_REGISTER_DEPTH := 16
TOP_BACKEND_ENV = $(TOP_ENV) CTS_BUFFERS='$(CTS_BUFFERS)' HOLD_MARGIN=$(HOLD_MARGIN) \
	TRUNK_DELAY_CELL=$(TRUNK_DELAY_CELL) $(GRT_SETTINGS_$(TOP)) DRT_END_ITERATION=10 \
	PORT_REGISTER_DEPTH=$(PORT_REGISTER_DEPTH)
PARTITION_LATENCIES := $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,build/$(partition)/views/$(partition)_$(corner).latency))

.PHONY: cts-$(TOP) grt-$(TOP) route-$(TOP) reroute-$(TOP) fix-$(TOP) final-$(TOP) gds-$(TOP)
cts-$(TOP): $(TOP_DIR)/cts.odb
grt-$(TOP): $(TOP_DIR)/grt.odb
route-$(TOP): $(TOP_DIR)/route.odb
reroute-$(TOP): $(TOP_DIR)/reroute.odb
fix-$(TOP): $(TOP_DIR)/fix.odb
final-$(TOP): $(TOP_DIR)/final.odb
gds-$(TOP): $(TOP_DIR)/final.gds

$(PARTITION_LATENCIES): %.latency: %.lib

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(PARTITION_LIBS) $(PARTITION_LATENCIES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_DIR)/$(TOP).func.sdc flow/$(TOP)/cts.tcl flow/$(TOP)/views.tcl \
		flow/common/libraries.tcl flow/common/timing.tcl flow/common/cell_counts.tcl flow/common/reports.tcl \
		-- $(CTS_BUFFERS) $(HOLD_MARGIN) $(DONT_USE_CELLS) $(TRUNK_DELAY_CELL)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_BACKEND_ENV) $(OPENROAD) -log $(TOP_DIR)/cts.log flow/$(TOP)/cts.tcl

$(TOP_DIR)/grt.stamp: $(TOP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$(TOP).func.sdc $(GRT_TCL) flow/$(TOP)/views.tcl flow/$(TOP)/grt_layers.tcl -- $(HOLD_MARGIN) $(DONT_USE_CELLS) \
		$(GRT_SETTINGS_$(TOP))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.stamp
	$(TOP_BACKEND_ENV) $(OPENROAD) -log $(TOP_DIR)/grt.log flow/common/grt.tcl

# setup margin of the repair inside the route stage, in ps (see the partitions')
ROUTE_SETUP_MARGIN_$(TOP) := 5

$(TOP_DIR)/route.stamp: $(TOP_DIR)/grt.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_TCL) flow/$(TOP)/views.tcl flow/$(TOP)/repair.tcl \
		flow/$(TOP)/detours.tcl -- 10 $(HOLD_MARGIN) $(DONT_USE_CELLS) \
		$(PORT_REGISTER_DEPTH) $(ROUTE_SETUP_MARGIN_$(TOP)) $(ROUTE_CLOCK_SLEW) $(ROUTE_SLEW)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(TOP_BACKEND_ENV) ROUTE_HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_$(TOP)) \
		ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_SLEW=$(ROUTE_SLEW) $(OPENROAD) -log $(TOP_DIR)/route.log flow/common/route.tcl

# channel nets that the route took out of the south channel, routed again along it
$(TOP_DIR)/reroute.stamp: $(TOP_DIR)/route.odb FORCE
	@$(STAMP) $@ $< flow/$(TOP)/reroute.tcl flow/$(TOP)/detours.tcl flow/$(TOP)/views.tcl \
		flow/common/libraries.tcl flow/common/timing.tcl -- 10

$(TOP_DIR)/reroute.odb: $(TOP_DIR)/reroute.stamp
	$(TOP_BACKEND_ENV) $(OPENROAD) -log $(TOP_DIR)/reroute.log flow/$(TOP)/reroute.tcl

# fix stage, as the partitions' (partitions.mk), on the rerouted database and the
# partitions' current views. The top takes its reroute stage's database, as the extract
# takes its route stage's. The held route of the fix stage gives each held net back the
# wire that it read from DEF, and DEF splits a wire's segments at its junctions: the
# tile's held wires in build/taa_bank_tile/fix.odb cover the same metal as in its
# route.odb but in more, overlapping rectangles (net _00012_: 98 shapes against 91,
# read 2026-12-30 04:35), and its sign-off of 2026-12-30 03:15 to 04:41 judged 9,587
# minimum-area and 4,453 corner-spacing markers on such nets. The top's held route also
# took 19.5 minutes for its eighth router round, at 94 markers, and was stopped
# (2026-12-29 03:27 to 04:45).
FIX_STAGE_$(TOP) := reroute

$(TOP_DIR)/fix.stamp: $(TOP_DIR)/reroute.odb $(PARTITION_LIBS) $(PARTITION_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_DIR)/reroute_drc.rpt $(FIX_TCL) flow/$(TOP)/views.tcl \
		flow/$(TOP)/repair.tcl -- 10 $(HOLD_MARGIN) $(DONT_USE_CELLS) $(PORT_REGISTER_DEPTH) \
		$(ROUTE_SETUP_MARGIN_$(TOP)) $(ROUTE_CLOCK_SLEW) $(ROUTE_SLEW) $(FIX_ROUTE_ROUNDS) $(FIX_DRT_END_ITERATION) $(FIX_MARKER_WINDOW) \
		$(FIX_STAGE_$(TOP))

$(TOP_DIR)/fix.odb: $(TOP_DIR)/fix.stamp
	if [ "$(FIX_STAGE_$(TOP))" = reroute ]; then cp $(TOP_DIR)/reroute.odb $@; exit 0; fi; \
	$(TOP_BACKEND_ENV) ROUTE_HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_$(TOP)) \
		ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_SLEW=$(ROUTE_SLEW) FIX_INPUT=reroute FIX_MARKERS=reroute_drc.rpt FIX_WITHOUT_GRT=1 \
		$(OPENROAD) -log $(TOP_DIR)/fix.log flow/common/fix.tcl && \
	$(TOP_BACKEND_ENV) DRT_END_ITERATION=$(FIX_DRT_END_ITERATION) FIX_MARKER_WINDOW=$(FIX_MARKER_WINDOW) \
		PARTITION_LEFS='$(PARTITION_LEFS)' flow/common/fix_rounds.sh $(TOP_DIR) $(FIX_ROUTE_ROUNDS) $(OPENROAD)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/fix.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$(TOP).func.sdc $(FINAL_TCL) flow/$(TOP)/views.tcl

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(TOP_BACKEND_ENV) ROUTED_DB=fix.odb $(OPENROAD) -log $(TOP_DIR)/final.log flow/common/final.tcl
	magick $(TOP_DIR)/final.png -resize 1400x PNG8:runs/final_$(TOP).png

# the partitions' layouts go in under their abstracts
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PARTITIONS:%=build/%/final.gds)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(TOP_DIR)/klayout.lyt --lef-files $(GDS_LEFS) $(PARTITION_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(TOP_DIR)/final.def -rd in_files='$(GDS_CELLS) $(PARTITIONS:%=build/%/final.gds)' \
		-rd seal_file= -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1
	mv $(@:.gds=.partial.gds) $@
