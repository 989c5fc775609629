# late change on the bank tile: the aging arbiter patched into the routed tile database
ECO_BASE ?= build/taa_bank_tile/final.odb
ECO_BASE_SPEF ?= $(ECO_BASE:.odb=.spef)
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TILE_NETLIST = $(ECO_TILE_DIR)/orfs/results/asap7/taa_bank_tile/base/1_2_yosys.v
ECO_ENV = LEVEL=taa_bank_tile BUILD_DIR=$(ECO_TILE_DIR) FUNC_SDC=$(SDC_DIR)/taa_bank_tile.func.sdc \
	MIN_ROUTING_LAYER=$(call routing_layer,MIN,taa_bank_tile) MAX_ROUTING_LAYER=$(call routing_layer,MAX,taa_bank_tile) \
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen HOLD_MARGIN=$(HOLD_MARGIN) \
	ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN_taa_bank_tile) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_taa_bank_tile) ROUTE_CLOCK_SLEW=$(ROUTE_CLOCK_SLEW) ROUTE_SLEW=$(ROUTE_SLEW) \
	DRT_END_ITERATION=$(DRT_END_ITERATION_taa_bank_tile) ECO_BASE=$(ECO_BASE) ECO_BASE_SPEF=$(ECO_BASE_SPEF) \
	ECO_SPREAD=$(ECO_SPREAD) ECO_DENSITY=$(ECO_DENSITY) $(GRT_SETTINGS_taa_bank_tile)
# The new cells are spread by the placer with every base cell fixed, to this target
# density. Left at their pins' centres they filled the channel at x 20 to 30 um to 98%
# and global route left 5,090 edges congested; spread at 0.75 the fullest bin holding
# them was 94% and 241 edges (the base's own route: 249).
ECO_SPREAD ?= 1
ECO_DENSITY ?= 0.75
ECO_TCL := flow/taa_bank_tile/eco_procs.tcl $(addprefix flow/common/,libraries.tcl timing.tcl cell_counts.tcl)

.PHONY: synth-taa_bank_tile_eco eco-taa_bank_tile gds-taa_bank_tile_eco views-taa_bank_tile_eco \
	check-eco-equivalence check-eco-equivalence-bad check-scan-eco report-sram-inputs-eco

synth-taa_bank_tile_eco: $(ECO_TILE_DIR)/synth.v
eco-taa_bank_tile: $(ECO_TILE_DIR)/final.odb runs/final_taa_bank_tile_eco.png
gds-taa_bank_tile_eco: $(ECO_TILE_DIR)/final.gds
views-taa_bank_tile_eco: $(ECO_TILE_DIR)/views/taa_bank_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_TILE_DIR)/views/taa_bank_tile_$(corner).lib)

# synthesis of the patched RTL, with the tile's own settings
$(ECO_TILE_DIR)/synth.stamp: $(ECO_DIR)/patched.stamp FORCE
	@$(STAMP) $@ flow/taa_bank_tile/config.mk $(sort $(wildcard $(ECO_RTL_DIR)/*.sv)) \
		$(SDC_DIR)/taa_bank_tile.func.sdc -- $(ASAP7_USE_VT) $(DONT_USE_CELLS)

$(ECO_TILE_DIR)/synth.v: $(ECO_TILE_DIR)/synth.stamp
	rm -rf $(ECO_TILE_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/taa_bank_tile/config.mk WORK_HOME=$(abspath $(ECO_TILE_DIR))/orfs \
		PROJECT_DIR=$(CURDIR) RTL_DIR=$(ECO_RTL_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(NUM_CORES) \
		ASAP7_USE_VT='$(ASAP7_USE_VT)' DONT_USE_CELLS='$(DONT_USE_CELLS)' ADDER_MAP_FILE= synth
	cp $(ECO_TILE_DIR)/orfs/reports/asap7/taa_bank_tile/base/synth_stat.txt $(ECO_TILE_DIR)/synth_stat.txt
	cp $(ECO_TILE_NETLIST) $@

# the routed netlist, without taps and fill
$(ECO_TILE_DIR)/base.v: $(ECO_BASE)
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) -no_splash tests/scan/write_netlist.tcl

$(ECO_TILE_DIR)/patch.json: $(ECO_TILE_DIR)/base.v $(ECO_TILE_DIR)/synth.v flow/taa_bank_tile/eco_patch.py \
	flow/taa_bank_tile/netlist.py
	python3 flow/taa_bank_tile/eco_patch.py $(ECO_TILE_DIR)/base.v $(ECO_TILE_DIR)/synth.v $@ \
		> $(ECO_TILE_DIR)/patch.log
	head -2 $(ECO_TILE_DIR)/patch.log

# functional patch, placement of the new cells and repair of the changed paths
$(ECO_TILE_DIR)/placed.odb: $(ECO_TILE_DIR)/patch.json $(ECO_BASE) $(ECO_TCL) flow/taa_bank_tile/eco.tcl
	$(ECO_ENV) $(OPENROAD) -log $(ECO_TILE_DIR)/eco.log flow/taa_bank_tile/eco.tcl

# routing of the whole tile around the patch
$(ECO_TILE_DIR)/eco_route.odb: $(ECO_TILE_DIR)/placed.odb $(ECO_TCL) flow/taa_bank_tile/eco_route.tcl
	$(ECO_ENV) ECO_PHASE=route $(OPENROAD) -log $(ECO_TILE_DIR)/eco_route.log flow/taa_bank_tile/eco_route.tcl

# repair on the routed wires, a route of what it changed with every other net held (the
# fix stage's, partitions.mk), fill, extraction
$(ECO_TILE_DIR)/final.odb: $(ECO_TILE_DIR)/eco_route.odb $(ECO_TCL) flow/taa_bank_tile/eco_route.tcl \
	flow/common/post_route.tcl flow/common/route_repair.tcl flow/common/extract.tcl flow/common/ports.tcl \
	flow/common/regions.tcl flow/common/port_skew.tcl flow/common/held_route.tcl flow/common/fix_route.tcl \
	flow/common/fix_rounds.sh
	$(ECO_ENV) ECO_PHASE=repair $(OPENROAD) -log $(ECO_TILE_DIR)/eco_repair.log flow/taa_bank_tile/eco_route.tcl
	$(ECO_ENV) DRT_END_ITERATION=$(FIX_DRT_END_ITERATION) FIX_MARKER_WINDOW=$(FIX_MARKER_WINDOW) \
		flow/common/fix_rounds.sh $(ECO_TILE_DIR) $(FIX_ROUTE_ROUNDS) $(OPENROAD)
	$(ECO_ENV) ECO_PHASE=finish $(OPENROAD) -log $(ECO_TILE_DIR)/eco_finish.log flow/taa_bank_tile/eco_route.tcl

# the picture goes into runs/ with a palette, to stay small
runs/final_taa_bank_tile_eco.png: $(ECO_TILE_DIR)/final.odb
	magick $(ECO_TILE_DIR)/final.png -resize 1000x1000 PNG8:$@

# GDS by the partitions' rule
$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(ECO_TILE_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_TILE_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=taa_bank_tile \
		-rd in_def=$(ECO_TILE_DIR)/final.def -rd in_files='$(GDS_CELLS)' -rd seal_file= \
		-rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(ECO_TILE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TILE_DIR)/gds.log 2>&1
	mv $(@:.gds=.partial.gds) $@

# timing views, one session a corner
ECO_VIEW_ENV = $(VIEW_ENV) LEVEL=taa_bank_tile VIEW_DB=$(ECO_TILE_DIR)/final.odb \
	FUNC_SDC=$(SDC_DIR)/taa_bank_tile.func.sdc VIEW_SPEF=$(ECO_TILE_DIR)/final.spef VIEW_DIR=$(ECO_TILE_DIR)/views

ECO_VIEW_INPUTS := $(ECO_TILE_DIR)/final.odb flow/common/abstract.tcl $(SDC_DIR)/taa_bank_tile.func.sdc

$(ECO_TILE_DIR)/views/taa_bank_tile.lef: $(ECO_VIEW_INPUTS)
	mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW_KIND=lef $(OPENROAD) -log $(@D)/lef.log flow/common/abstract.tcl

$(foreach corner,$(VIEW_CORNERS),$(ECO_TILE_DIR)/views/taa_bank_tile_$(corner).lib): \
	$(ECO_TILE_DIR)/views/taa_bank_tile_%.lib: $(ECO_VIEW_INPUTS)
	mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW_KIND=$* $(OPENROAD) -log $(@D)/$*.log flow/common/abstract.tcl

# worst slack into the SRAM inputs, on the base and on the changed tile
report-sram-inputs-eco: $(ECO_TILE_DIR)/final.odb
	SRAM_NETLIST=$(ECO_BASE:.odb=.v) SRAM_SPEF=$(ECO_BASE_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
		sta -no_init -no_splash -exit scripts/report_sram_inputs.tcl > $(ECO_TILE_DIR)/sram_inputs_base.rpt
	SRAM_NETLIST=$(ECO_TILE_DIR)/final.v SRAM_SPEF=$(ECO_TILE_DIR)/final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		sta -no_init -no_splash -exit scripts/report_sram_inputs.tcl > $(ECO_TILE_DIR)/sram_inputs.rpt
	grep -E '^==|MET\)|VIOLATED\)' $(ECO_TILE_DIR)/sram_inputs_base.rpt $(ECO_TILE_DIR)/sram_inputs.rpt

# the changed tile against the patched RTL's netlist, scan held off
check-eco-equivalence: $(ECO_TILE_DIR)/final.odb
	python3 tests/eco/check_equivalence.py $(ECO_TILE_DIR)/final.v $(ECO_TILE_DIR)/synth.v \
		--build-dir $(ECO_TILE_DIR)/checks/equivalence

check-eco-equivalence-bad: $(ECO_TILE_DIR)/final.odb
	ECO_TILE_DIR=$(ECO_TILE_DIR) tests/eco/run_bad_case.sh

# scan shift through the chains with the new registers
check-scan-eco: $(ECO_TILE_DIR)/final.odb
	mkdir -p $(ECO_TILE_DIR)/checks/scan
	SCAN_DB=$< SCAN_NETLIST=$(ECO_TILE_DIR)/checks/scan/taa_bank_tile.v $(OPENROAD) -no_splash tests/scan/write_netlist.tcl
	python3 tests/scan/check_scan.py taa_bank_tile --build-dir $(ECO_TILE_DIR)/checks/scan \
		--netlist $(ECO_TILE_DIR)/checks/scan/taa_bank_tile.v --chains $(ECO_TILE_DIR)/scan_chains.txt

# The top is reused as signed off: its DEF, netlist and parasitics are copied, its database
# is read again from that DEF over the changed tile's abstract (a plain copy is the
# original layout itself, which the frozen check refuses), and its layout is merged again
# with the changed tile's.
$(ECO_TOP_DIR)/final.odb: $(TOP_DIR)/final.odb $(ECO_TILE_DIR)/views/taa_bank_tile.lef flow/$(TOP)/eco_top.tcl
	mkdir -p $(@D)
	cp $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(@D)/
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' TILE_VIEWS=$(ECO_TILE_DIR)/views \
		EXTRACT_VIEWS=build/taa_extract/views TOP_DEF=$(@D)/final.def BUILD_DIR=$(@D) \
		$(OPENROAD) -log $(@D)/eco_top.log flow/$(TOP)/eco_top.tcl

ECO_PARTITION_LEFS := $(ECO_TILE_DIR)/views/taa_bank_tile.lef build/taa_extract/views/taa_extract.lef
ECO_PARTITION_GDS := $(ECO_TILE_DIR)/final.gds build/taa_extract/final.gds

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb $(ECO_PARTITION_GDS) $(ECO_PARTITION_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(ECO_TOP_DIR)/klayout.lyt --lef-files $(GDS_LEFS) $(ECO_PARTITION_LEFS) --reference-dir $(ECO_TOP_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x64' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(ECO_TOP_DIR)/final.def -rd in_files='$(GDS_CELLS) $(ECO_PARTITION_GDS)' \
		-rd seal_file= -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(ECO_TOP_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_DIR)/gds.log 2>&1
	mv $(@:.gds=.partial.gds) $@

# sign-off of the change at both levels, after the original levels
.PHONY: signoff-eco signoff-taa_bank_tile_eco signoff-duisburg_taa_eco flat-timing-eco eco-checks
# The frozen check's exceptions, the cells that the patch removed, are committed in the
# configuration's folder; sign-off compares that copy with the one written here.
$(ECO_TILE_DIR)/frozen.toml: $(ECO_TILE_DIR)/patch.json $(ECO_TILE_DIR)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $< $(ECO_TILE_DIR)/repair_moved.txt $@

.PHONY: eco-frozen
eco-frozen: $(ECO_TILE_DIR)/frozen.toml
	cp $< signoff/taa_bank_tile_eco.frozen.toml

signoff-taa_bank_tile_eco: eco-rtl $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/frozen.toml
	$(call signoff_run,taa_bank_tile_eco)

signoff-duisburg_taa_eco: eco-rtl $(ECO_TOP_DIR)/final.gds views-taa_bank_tile_eco
	$(call signoff_run,duisburg_taa_eco)

# flat timing with the changed tile in the top that was signed off
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT_taa_bank_tile=build/signoff/taa_bank_tile_eco \
		FLAT_OUT_duisburg_taa=build/signoff/duisburg_taa_eco FLAT_DIR=build/flat-eco

eco-checks: flat-timing-eco check-scan-eco check-eco-equivalence report-sram-inputs-eco

signoff-eco: signoff-taa_bank_tile_eco signoff-duisburg_taa_eco
