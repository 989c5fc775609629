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
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen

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
	@$(STAMP) $@ $< $(SDC_DIR)/$*.func.sdc flow/$*/config.mk $(PLACE_TCL) \
		-- $(ASAP7_USE_VT) $(DONT_USE_CELLS)

# the picture goes into runs/ with a palette, to stay small
$(PARTITIONS:%=build/%/place.odb): build/%/place.odb: build/%/place.stamp
	$(STAGE_ENV) $(OPENROAD) -log build/$*/place.log flow/common/place.tcl
	mkdir -p runs
	magick build/$*/place.png PNG8:runs/place_$*.png

FORCE:
