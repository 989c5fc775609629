PARTITIONS := taa_bank_tile taa_extract

RTL_DIR ?= rtl
SDC_DIR ?= constraints
NUM_CORES ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# cell choice shared by synthesis and the OpenROAD stages
ASAP7_USE_VT := LVT RVT SLVT
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAMP := flow/common/stamp.sh
FLOORPLAN_TCL := $(addprefix flow/common/,libraries.tcl pins.tcl regions.tcl)
SCAN_TCL := $(addprefix flow/common/,scan_insert.tcl cell_counts.tcl utilization.tcl)
PLACE_TCL := $(addprefix flow/common/,place.tcl libraries.tcl timing.tcl pins.tcl regions.tcl \
	scan_stitch.tcl cell_counts.tcl utilization.tcl reports.tcl)
routing_layer = $(shell sed -n 's/^export $(1)_ROUTING_LAYER *= *//p' flow/$(2)/config.mk)
STAGE_ENV = LEVEL=$* BUILD_DIR=build/$* FUNC_SDC=$(SDC_DIR)/$*.func.sdc \
	MIN_ROUTING_LAYER=$(call routing_layer,MIN,$*) MAX_ROUTING_LAYER=$(call routing_layer,MAX,$*) \
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen \
	SCAN_GROUP_BY_GATE=$(SCAN_GROUP_BY_GATE_$*)

# the tile's gated return-queue slots are stitched one gate after another
SCAN_GROUP_BY_GATE_taa_bank_tile := 1

# The tile's return-queue clock gates get a clone for each cluster of registers that
# spreads over more than 30 um (half perimeter).
GATE_SPAN_taa_bank_tile := 30
GATE_PATTERN_taa_bank_tile := *u_return_queue.*

# DONT_USE_CELLS and the adder map go on the command line, because the platform
# overwrites what a design configuration sets
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/orfs \
	PROJECT_DIR=$(CURDIR) RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(NUM_CORES) \
	ASAP7_USE_VT='$(ASAP7_USE_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' ADDER_MAP_FILE=

.PHONY: place $(PARTITIONS:%=synth-%) $(PARTITIONS:%=floorplan-%) $(PARTITIONS:%=scan-%) \
	$(PARTITIONS:%=place-%) $(PARTITIONS:%=utilization-%)
.PRECIOUS: build/%.stamp

place: $(PARTITIONS:%=place-%)

$(PARTITIONS:%=synth-%): synth-%: build/%/synth.v
$(PARTITIONS:%=floorplan-%): floorplan-%: build/%/floorplan.odb
$(PARTITIONS:%=scan-%): scan-%: build/%/scan.odb
$(PARTITIONS:%=place-%): place-%: build/%/place.odb

$(PARTITIONS:%=utilization-%): utilization-%: build/%/scan.odb
	UTILIZATION_DB=$< $(OPENROAD) flow/common/utilization.tcl

# synthesis
$(PARTITIONS:%=build/%/synth.stamp): build/%/synth.stamp: FORCE
	@$(STAMP) $@ flow/$*/config.mk $(wildcard flow/$*/synth_*.tcl) $(sort $(wildcard $(RTL_DIR)/*.sv)) \
		$(SDC_DIR)/$*.func.sdc \
		-- $(RTL_DIR) $(ASAP7_USE_VT) $(DONT_USE_CELLS)

$(PARTITIONS:%=build/%/synth.v): build/%/synth.v: build/%/synth.stamp
	rm -rf build/$*/orfs
	$(ORFS) synth
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt
	CELL_COUNT_NETLIST=build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(STAGE_ENV) \
		$(OPENROAD) -log build/$*/synth_counts.txt flow/common/cell_counts.tcl
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@

# floorplan, macros, taps, power grid and pins
$(PARTITIONS:%=build/%/floorplan.stamp): build/%/floorplan.stamp: build/%/synth.v FORCE
	@$(STAMP) $@ $< flow/$*/floorplan.tcl flow/$*/pdn.tcl $(FLOORPLAN_TCL) -- $(ASAP7_USE_VT)

$(PARTITIONS:%=build/%/floorplan.odb): build/%/floorplan.odb: build/%/floorplan.stamp
	$(STAGE_ENV) $(OPENROAD) -log build/$*/floorplan.log flow/$*/floorplan.tcl

# scan flops
$(PARTITIONS:%=build/%/scan.stamp): build/%/scan.stamp: build/%/floorplan.odb FORCE
	@$(STAMP) $@ $< $(SCAN_TCL)

$(PARTITIONS:%=build/%/scan.odb): build/%/scan.odb: build/%/scan.stamp
	$(STAGE_ENV) $(OPENROAD) -log build/$*/scan.log flow/common/scan_insert.tcl

# global placement, scan stitching, repair and detailed placement
$(PARTITIONS:%=build/%/place.stamp): build/%/place.stamp: build/%/scan.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$*.func.sdc flow/$*/config.mk $(PLACE_TCL) $(wildcard flow/$*/place_pre.tcl) \
		-- $(ASAP7_USE_VT) $(DONT_USE_CELLS) $(SCAN_GROUP_BY_GATE_$*)

# the picture goes into runs/ with a palette, to stay small
$(PARTITIONS:%=build/%/place.odb): build/%/place.odb: build/%/place.stamp
	$(STAGE_ENV) $(OPENROAD) -log build/$*/place.log flow/common/place.tcl
	mkdir -p runs
	magick build/$*/place.png PNG8:runs/place_$*.png

FORCE:

# clock tree and the backend stages
# The tree is built from SLVT BUFx12f and BUFx8 on M5 wires, which holds a partition's
# insertion delay near 250 ps at the slow corner. The clock gates form a tree of their own,
# clustered in eights within 30 um, to keep the gated branches close to the free ones.
CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
HOLD_MARGIN := 6
# The repair inside the route stage (post_route.tcl) reads the routed parasitics with the
# cuts' resistance, as sign-off does. Its hold margin in ps is larger than the earlier
# stages', since the router's second run moves what it judged: the tile's repair to 6 ps
# on its first route left -20.1 ps at sign-off, the extract's -0.9 ps (runs of 2026-12-28
# 06:30 and 07:12). It repairs register clock pins over ROUTE_CLOCK_SLEW ps at the slow
# corner (sign-off holds them to 60 ps at the typical one, where the extract's worst pin
# read 96.0 ps against 104.6 ps at the slow corner in the flow) and signal nets over
# ROUTE_SLEW ps there (Liberty's limit is 320 ps), since the second run lays the changed
# nets again.
# The extract's repair to 8 ps left +2.0 ps of hold in its final stage and -4.6 ps at the
# slow corner at sign-off, on an input port path (ret_data[153], route of 2026-12-29
# 22:05, sign-off of 2026-12-30 01:56). With the margin at 14 ps to carry that gap, the
# repair put 3,142 hold buffers in and the second route stopped on signal 11 in the
# router's pin access (FlexGCWorker::initDesign, 2026-12-30 21:31). The gap comes from
# the port budgets, which the SDC counts from the register nearest the mean clock
# arrival, picked before the extract's repair moves its late clock gates; the repair now
# reads the SDC again after the move (flow/taa_extract/repair.tcl), and the margin is the
# tile's.
ROUTE_HOLD_MARGIN_taa_bank_tile := 10
ROUTE_HOLD_MARGIN_taa_extract := 10
# Setup margin of the same repair, in ps: the extract's second route moved its worst
# setup by 8.6 ps (+1.0 ps in the flow, -7.6 ps at sign-off, 2026-12-28).
ROUTE_SETUP_MARGIN_taa_bank_tile := 6
ROUTE_SETUP_MARGIN_taa_extract := 10
ROUTE_CLOCK_SLEW := 62
ROUTE_SLEW := 290
# The tile's route over the macro columns stops after 40 rounds with what overflow is
# left: 100 rounds took 35 minutes and still left 239 edges, at the mouth of the east
# channel and over column C.
GRT_SETTINGS_taa_bank_tile := GRT_M2_ADJUSTMENT=0.45 GRT_ITERATIONS=40 GRT_ARGS=-allow_congestion GRT_REPAIR=1
GRT_SETTINGS_taa_extract := GRT_M2_ADJUSTMENT=0.3 GRT_ITERATIONS=100 GRT_ARGS= GRT_REPAIR=1

# The tile was down to 4 markers after six rounds of detailed routing and stayed there.
# With the repair inside the route stage the router lays every net again after it, and
# the tile's second run ended its 8 rounds at 143 markers, falling by 20 to 30 a round
# (201, 198, 176, 143), in the channel by SRAM 4 where the repair's slew and hold buffers
# were legalized (route of 2026-12-28 10:16 to 12:33): the tile's runs go on to 20 rounds,
# and the router stops earlier at no marker.
DRT_END_ITERATION_taa_bank_tile := 20
# The extract's second run, with the landing gates moved and 1,905 hold buffers, ended its
# 8 rounds at 87 markers, still falling (177, 103, 87; route of 2026-12-28 18:45).
DRT_END_ITERATION_taa_extract := 20
BACKEND_ENV = $(STAGE_ENV) CTS_BUFFERS='$(CTS_BUFFERS)' HOLD_MARGIN=$(HOLD_MARGIN) GATE_SPAN=$(GATE_SPAN_$*) GATE_PATTERN='$(GATE_PATTERN_$*)' \
	$(GRT_SETTINGS_$*)
CTS_TCL := $(addprefix flow/common/,cts.tcl regions.tcl gate_clones.tcl libraries.tcl timing.tcl cell_counts.tcl reports.tcl)
GRT_TCL := $(addprefix flow/common/,grt.tcl libraries.tcl timing.tcl cell_counts.tcl reports.tcl)
ROUTE_TCL := $(addprefix flow/common/,route.tcl post_route.tcl route_repair.tcl extract.tcl ports.tcl port_skew.tcl regions.tcl libraries.tcl timing.tcl)
FINAL_TCL := $(addprefix flow/common/,final.tcl extract.tcl libraries.tcl timing.tcl cell_counts.tcl reports.tcl)

.PHONY: $(PARTITIONS:%=cts-%) $(PARTITIONS:%=grt-%) $(PARTITIONS:%=route-%) $(PARTITIONS:%=fix-%) $(PARTITIONS:%=final-%) \
	$(PARTITIONS:%=gds-%)
$(PARTITIONS:%=cts-%): cts-%: build/%/cts.odb
$(PARTITIONS:%=grt-%): grt-%: build/%/grt.odb
$(PARTITIONS:%=route-%): route-%: build/%/route.odb
$(PARTITIONS:%=fix-%): fix-%: build/%/fix.odb
$(PARTITIONS:%=final-%): final-%: build/%/final.odb
$(PARTITIONS:%=gds-%): gds-%: build/%/final.gds

$(PARTITIONS:%=build/%/cts.stamp): build/%/cts.stamp: build/%/place.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$*.func.sdc $(CTS_TCL) -- $(CTS_BUFFERS) $(HOLD_MARGIN) $(DONT_USE_CELLS) $(GATE_SPAN_$*) $(GATE_PATTERN_$*)

$(PARTITIONS:%=build/%/cts.odb): build/%/cts.odb: build/%/cts.stamp
	$(BACKEND_ENV) $(OPENROAD) -log build/$*/cts.log flow/common/cts.tcl

$(PARTITIONS:%=build/%/grt.stamp): build/%/grt.stamp: build/%/cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$*.func.sdc $(GRT_TCL) -- $(HOLD_MARGIN) $(DONT_USE_CELLS) $(GRT_SETTINGS_$*)

$(PARTITIONS:%=build/%/grt.odb): build/%/grt.odb: build/%/grt.stamp
	$(BACKEND_ENV) $(OPENROAD) -log build/$*/grt.log flow/common/grt.tcl

# The extract's route stage is its first route alone (route_first.tcl), and its repair on
# the routed wires runs in the fix stage, whose route holds every unchanged net. In one
# session with the first route, its second route stopped on signal 11 in the router's pin
# access (FlexGCWorker::initDesign from FlexPA::genInstAccessPoints) twice: after a repair
# with 3,142 hold buffers (2026-12-30 21:31) and after one with 1,854 (2026-12-31 05:35).
# Run in a new session on the first route's database, the second route laid every net
# again and stopped on signal 11 at the end of its first round (2026-12-31 00:22).
ROUTE_STAGE_taa_extract := first

$(PARTITIONS:%=build/%/route.stamp): build/%/route.stamp: build/%/grt.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_TCL) $(wildcard flow/$*/repair.tcl) $(if $(ROUTE_STAGE_$*),flow/common/route_first.tcl) \
		-- $(DRT_END_ITERATION_$*) $(HOLD_MARGIN) $(DONT_USE_CELLS) \
		$(ROUTE_HOLD_MARGIN_$*) $(ROUTE_SETUP_MARGIN_$*) $(ROUTE_CLOCK_SLEW) $(ROUTE_SLEW) $(ROUTE_STAGE_$*)

$(PARTITIONS:%=build/%/route.odb): build/%/route.odb: build/%/route.stamp
	$(BACKEND_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION_$*) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN_$*) \
		ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_$*) ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_SLEW=$(ROUTE_SLEW) $(OPENROAD) -log build/$*/route.log \
		$(if $(filter first,$(ROUTE_STAGE_$*)),flow/common/route_first.tcl,flow/common/route.tcl)

# Fix stage: the route stage's repair once more on the routed wires, and a route of only
# the nets that it changed and of those at the route stage's last markers, with every
# other net's wires held (flow/common/held_route.tcl).
FIX_TCL := $(addprefix flow/common/,fix.tcl fix_route.tcl held_route.tcl fix_rounds.sh) $(ROUTE_TCL)
# Routes of the fix stage, each over the nets at the last one's markers, and the router's
# rounds in each. With the other nets held, the tile's first route of 80 nets went 570,
# 135, 80, 53, 53 and 22 markers in 6 rounds, still falling (2026-12-29 02:18 to 02:44);
# a second route of the 21 nets that the 22 markers named went 485 to 84 in its 6 rounds,
# and one that also took the 342 nets within 0.5 um of the markers went 4,528, 1,884 and
# 1,269 in its first three. The routes run to 20 rounds, as the route stage's do, and the
# later ones take the named nets only (FIX_MARKER_WINDOW 0). A later route took longer
# than the first and ended with more markers each time it was tried, so the stage runs
# the first route only; the rounds stay for a level whose first route leaves markers
# that its named nets alone can clear.
FIX_ROUTE_ROUNDS := 1
FIX_DRT_END_ITERATION := 20
FIX_MARKER_WINDOW := 0

# The extract's repair runs here only, on its first route (ROUTE_STAGE above). Before
# the fix stage took the held nets' wires back from the routed database (commit 7585008),
# its route of 1,227 changed nets with the rest held went 6 rounds of 5 to 20 minutes to
# 739 markers (2026-12-29 00:45 to 03:17).
FIX_STAGE_taa_bank_tile := repair
FIX_STAGE_taa_extract := repair
# The extract's repair runs with no global route behind it (fix.tcl), as the top's does:
# the late change's tile stopped on signal 11 in the incremental global route's pin
# access update after its repair (global_route -end_incremental, 2026-12-31 06:2x), and
# the routing session routes the changed nets from a global route of its own.
FIX_WITHOUT_GRT_taa_extract := 1
# FIX_REROUTE all: the repaired design is routed again whole, in a session read from DEF
# with no wire kept, as the first route was (fix.tcl, fix_route.tcl). The held route of
# the extract's 5,785 changed nets among 44,907 held ones ended at 466 markers after 20
# rounds, and its final stage read hold at -36.2 ps where the repair had read +10.0 ps
# (2026-12-31 06:38 to 08:40); the first route of the same placement reached 0 markers in
# 8 rounds. What the new wires move in timing is taken up by the threshold-voltage ECO
# below.
FIX_REROUTE_taa_extract := all

$(PARTITIONS:%=build/%/fix.stamp): build/%/fix.stamp: build/%/route.odb FORCE
	@$(STAMP) $@ $< build/$*/route_repair_drc.rpt $(FIX_TCL) $(wildcard flow/$*/repair.tcl) -- $(DRT_END_ITERATION_$*) \
		$(HOLD_MARGIN) $(DONT_USE_CELLS) $(ROUTE_HOLD_MARGIN_$*) $(ROUTE_SETUP_MARGIN_$*) $(ROUTE_CLOCK_SLEW) $(ROUTE_SLEW) $(FIX_ROUTE_ROUNDS) $(FIX_DRT_END_ITERATION) $(FIX_MARKER_WINDOW) \
		$(FIX_STAGE_$*) $(FIX_WITHOUT_GRT_$*) $(FIX_REROUTE_$*)

$(PARTITIONS:%=build/%/fix.odb): build/%/fix.odb: build/%/fix.stamp
	if [ "$(FIX_STAGE_$*)" = route ]; then cp build/$*/route.odb $@; exit 0; fi; \
	$(BACKEND_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION_$*) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN_$*) \
		ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_$*) ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_SLEW=$(ROUTE_SLEW) \
		FIX_INPUT=route FIX_MARKERS=route_repair_drc.rpt FIX_WITHOUT_GRT=$(or $(FIX_WITHOUT_GRT_$*),0) \
		FIX_REROUTE=$(or $(FIX_REROUTE_$*),changed) $(OPENROAD) -log build/$*/fix.log flow/common/fix.tcl && \
	$(BACKEND_ENV) DRT_END_ITERATION=$(FIX_DRT_END_ITERATION) FIX_MARKER_WINDOW=$(FIX_MARKER_WINDOW) \
		FIX_REROUTE=$(or $(FIX_REROUTE_$*),changed) \
		flow/common/fix_rounds.sh build/$* $(FIX_ROUTE_ROUNDS) $(OPENROAD)

# Threshold-voltage ECO on the routed database (vt_eco.tcl), where a level sets VT_ECO: the
# cells of the paths that miss hold or setup on the extracted wires take a slower or a
# faster threshold voltage of the same cell. The kit's three flavours of a cell have the
# same size and pins, so no wire changes. The final stage then reads the ECO's database.
VT_ECO_taa_extract := 1
VT_ECO_HOLD_MARGIN := 5
VT_ECO_SETUP_MARGIN := 5
VT_ECO_TCL := $(addprefix flow/common/,vt_eco.tcl extract.tcl libraries.tcl timing.tcl)

$(PARTITIONS:%=build/%/vt.stamp): build/%/vt.stamp: build/%/fix.odb FORCE
	@$(STAMP) $@ $< $(SDC_DIR)/$*.func.sdc $(VT_ECO_TCL) -- $(VT_ECO_HOLD_MARGIN) $(VT_ECO_SETUP_MARGIN) $(DONT_USE_CELLS)

$(PARTITIONS:%=build/%/vt.odb): build/%/vt.odb: build/%/vt.stamp
	$(BACKEND_ENV) VT_ECO_STEP=extract $(OPENROAD) -log build/$*/vt_extract.log flow/common/vt_eco.tcl
	$(BACKEND_ENV) VT_ECO_STEP=swap VT_ECO_HOLD_MARGIN=$(VT_ECO_HOLD_MARGIN) VT_ECO_SETUP_MARGIN=$(VT_ECO_SETUP_MARGIN) \
		$(OPENROAD) -log build/$*/vt.log flow/common/vt_eco.tcl

build/taa_extract/final.stamp: $(if $(VT_ECO_taa_extract),build/taa_extract/vt.odb)

$(PARTITIONS:%=build/%/final.stamp): build/%/final.stamp: build/%/fix.odb FORCE
	@$(STAMP) $@ $< $(if $(VT_ECO_$*),build/$*/vt.odb) $(SDC_DIR)/$*.func.sdc $(FINAL_TCL)

$(PARTITIONS:%=build/%/final.odb): build/%/final.odb: build/%/final.stamp
	$(BACKEND_ENV) ROUTED_DB=$(if $(VT_ECO_$*),vt.odb,fix.odb) $(OPENROAD) -log build/$*/final.log flow/common/final.tcl
	mkdir -p runs
	magick build/$*/final.png -resize 1000x1000 PNG8:runs/final_$*.png

# GDS, the cells' layouts merged under the routed DEF
# The technology file is written with absolute LEF paths, since KLayout resolves relative
# ones from the DEF's folder and would drop the vias of a DEF read from elsewhere.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(PARTITIONS:%=build/%/final.gds): build/%/final.gds: build/%/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output build/$*/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir build/$*
	GDS_ALLOW_EMPTY='fakeram_256x64' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* \
		-rd in_def=build/$*/final.def -rd in_files='$(GDS_CELLS)' -rd seal_file= \
		-rd out_file=$(@:.gds=.partial.gds) -rd tech_file=build/$*/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > build/$*/gds.log 2>&1
	mv $(@:.gds=.partial.gds) $@
