FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/partitions.mk
include flow/top.mk
include tests/checks.mk

# project checks
LEVELS := taa_bank_tile taa_extract duisburg_taa
SIGNOFF_JOBS ?= 4

include flow/handoff.mk
include flow/flat.mk

.PHONY: model test check-latency check-placed-bad $(LEVELS:%=check-placed-%) $(LEVELS:%=check-floorplan-%) $(LEVELS:%=bench-%) \
	$(LEVELS:%=early-%) bench early ci

# protocol models, outside CI
model:
	model/murphi/run.sh

# reference model and the checks' bad inputs
test:
	python3 -m pytest -q -p no:cacheprovider tests/model
	tests/floorplan/run_bad_case.sh

check-latency:
	python3 tests/latency/check_latency.py

$(LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/place.odb
	CHECK_LEVEL=$* CHECK_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# unmatched constraints, unconstrained endpoints, illegal macros, open supply pins
$(LEVELS:%=check-placed-%): check-placed-%: build/%/place.odb
	CHECK_DB=$< CHECK_SDC=$(SDC_DIR)/$*.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
		openroad -no_init -exit scripts/check_placed.tcl

check-placed-bad: build/taa_bank_tile/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' tests/placed/run_bad_case.sh

# testbench, coverage and mutants of each level
$(LEVELS:%=bench-%): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-$*

bench: $(LEVELS:%=bench-%)

# constraints and taps before routing: the tile on its placed database, the others on their netlists
early-taa_bank_tile: build/taa_bank_tile/place.odb
early-taa_extract: build/taa_extract/synth.v
early-duisburg_taa: build/duisburg_taa/synth.v
$(LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml --early $< --out build/signoff/early-$*

early: $(LEVELS:%=early-%)

# late change: the aging patch on a copy of the frozen RTL and testbench
ECO_DIR := build/eco
ECO_LEVELS := taa_bank_tile_eco duisburg_taa_eco

include flow/eco.mk

# M1 to M3 spacing by edge length over the whole die, which the flow's deck leaves out at
# short edges: signoff/decks/metal_spacing.drc, which sign-off's drc runs as an own deck,
# on one GDS alone
.PHONY: check-spacing-bad $(LEVELS:%=check-spacing-%) $(ECO_LEVELS:%=check-spacing-%)
define spacing_check
check-spacing-$(1): $(2)
	mkdir -p build/checks/spacing
	rm -f build/checks/spacing/$(1).lyrdb
	QT_QPA_PLATFORM=offscreen klayout -b -r signoff/decks/metal_spacing.drc -rd input=$(CURDIR)/$(2) -rd top_cell=$(3) \
		-rd report=$(CURDIR)/build/checks/spacing/$(1).lyrdb > build/checks/spacing/$(1).log 2>&1
	python3 scripts/spacing_markers.py build/checks/spacing/$(1).lyrdb > build/checks/spacing/$(1).txt; \
		status=$$$$?; cat build/checks/spacing/$(1).txt; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call spacing_check,$(level),build/$(level)/final.gds,$(level))))
$(eval $(call spacing_check,taa_bank_tile_eco,$(ECO_TILE_DIR)/final.gds,taa_bank_tile))
$(eval $(call spacing_check,$(TOP)_eco,$(ECO_TOP_DIR)/final.gds,$(TOP)))

check-spacing-bad:
	tests/spacing/run_bad_case.sh

.PHONY: eco-rtl check-aging check-aging-bad check-latency-eco check-fourstate-eco $(ECO_LEVELS:%=bench-%)

eco-rtl: $(ECO_DIR)/patched.stamp

$(ECO_DIR)/patched.stamp: eco/aging.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/aging.patch
	touch $@

# the frozen arbiter must fail the starved-reader test, the patched one pass it
check-aging: eco-rtl
	python3 tests/aging/check_aging.py

check-aging-bad: eco-rtl
	tests/aging/run_bad_case.sh

check-latency-eco: eco-rtl
	python3 tests/latency/check_latency.py --rtl-dir $(ECO_DIR)/rtl --build-dir build/tb/latency-eco

check-fourstate-eco: eco-rtl
	python3 tests/fourstate/check_fourstate.py --rtl-dir $(ECO_DIR)/rtl --build-dir build/checks/fourstate/eco

$(ECO_LEVELS:%=bench-%): bench-%: eco-rtl
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-$*

# the test command of the README
ci: test check-latency check-fourstate check-fourstate-bad check-waiting check-waiting-bad check-reset-paths-bad check-vt-share-bad \
	check-placed-taa_bank_tile check-placed-bad check-floorplan-taa_bank_tile check-handoff-bad check-vt-eco-bad check-spacing-bad \
	bench early

# whole sign-off of every level, the partitions first, then the project's own checks
.PHONY: signoff $(LEVELS:%=signoff-%) check-vt-share check-vt-share-bad check-vt-eco-bad check-scan-final own-checks
# A level's verdict is kept in build/signoff/NAME.status (signoff's exit status), so that a
# failing level stops neither the levels above it nor the late change's sign-off. Only a
# configuration that can't be read (exit 2) stops make at once.
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(1); status=$$?; \
	mkdir -p build/signoff; echo $$status > build/signoff/$(1).status; [ $$status -le 1 ]

$(LEVELS:%=signoff-%): signoff-%: build/%/final.gds
	$(call signoff_run,$*)

signoff-duisburg_taa: build/taa_bank_tile/views/taa_bank_tile.lef build/taa_extract/views/taa_extract.lef \
	$(PARTITION_LIBS) signoff-taa_bank_tile signoff-taa_extract

check-vt-share: $(LEVELS:%=build/%/final.odb)
	python3 scripts/check_vt_share.py --stage final

# the threshold-voltage ECO's check of its own swaps, on the tile's placed database
check-vt-eco-bad: build/taa_bank_tile/place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' tests/vteco/run_bad_case.sh $<

check-vt-share-bad:
	tests/vtshare/run_bad_case.sh

check-scan-final: $(LEVELS:%=build/%/final.odb)
	status=0; for level in $(LEVELS); do python3 tests/scan/check_scan.py $$level --stage final || status=1; done; exit $$status

own-checks: flat-timing check-scan-final check-fourstate check-latency check-vt-share check-reset-paths \
	$(PARTITIONS:%=check-floorplan-%)

# The late change is signed off after the original levels, on its own databases. The
# hand-off takes its parasitics from the sign-off runs, so it starts once they have ended.
# Each step runs with -k, so that one miss leaves the rest to run, and the verdicts of
# every sign-off decide the exit status at the end.
SIGNOFF_NAMES := $(LEVELS) taa_bank_tile_eco $(TOP)_eco

signoff:
	status=0; \
	$(MAKE) -k $(LEVELS:%=signoff-%) own-checks || status=1; \
	$(MAKE) -k signoff-eco eco-checks || status=1; \
	$(MAKE) -k handoff handoff-eco || status=1; \
	$(MAKE) signoff-verdicts || status=1; \
	exit $$status

.PHONY: signoff-verdicts
signoff-verdicts:
	@status=0; for name in $(SIGNOFF_NAMES); do \
	  if [ ! -f build/signoff/$$name/report.json ] || [ ! -f build/signoff/$$name.status ]; then \
	    echo "$$name: no sign-off"; status=1; continue; \
	  fi; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/$$name/report.json) || verdict=unread; \
	  echo "$$name: $$verdict (exit $$(cat build/signoff/$$name.status))"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status
