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

# the test command of the README
ci: test check-latency check-fourstate check-fourstate-bad check-vt-share-bad check-placed-taa_bank_tile check-placed-bad \
	check-floorplan-taa_bank_tile bench early

# whole sign-off of every level, the partitions first, then the project's own checks
.PHONY: signoff $(LEVELS:%=signoff-%) check-vt-share check-vt-share-bad check-scan-final own-checks
$(LEVELS:%=signoff-%): signoff-%: build/%/final.gds
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$*

signoff-duisburg_taa: build/taa_bank_tile/views/taa_bank_tile.lef build/taa_extract/views/taa_extract.lef \
	$(PARTITION_LIBS) signoff-taa_bank_tile signoff-taa_extract

check-vt-share: $(LEVELS:%=build/%/final.odb)
	python3 scripts/check_vt_share.py --stage final

check-vt-share-bad:
	tests/vtshare/run_bad_case.sh

check-scan-final: $(LEVELS:%=build/%/final.odb)
	status=0; for level in $(LEVELS); do python3 tests/scan/check_scan.py $$level --stage final || status=1; done; exit $$status

own-checks: flat-timing check-scan-final check-fourstate check-latency check-vt-share \
	$(PARTITIONS:%=check-floorplan-%)

signoff: $(LEVELS:%=signoff-%) own-checks handoff
