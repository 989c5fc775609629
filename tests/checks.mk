SCAN_LEVELS := taa_bank_tile taa_extract duisburg_taa

.PHONY: check-fourstate check-fourstate-bad check-scan check-scan-bad $(SCAN_LEVELS:%=check-scan-%) \
	check-reset-paths check-reset-paths-bad check-waiting check-waiting-bad

# four-state simulation of the RTL
check-fourstate:
	python3 tests/fourstate/check_fourstate.py

check-fourstate-bad:
	tests/fourstate/run_bad_case.sh

# starts that wait up to 2^31 samples, on unit benches with a driven write pointer
check-waiting:
	python3 tests/waiting/check_waiting.py

check-waiting-bad:
	tests/waiting/run_bad_case.sh

# registers behind the reset synchronizers' outputs, on the top's netlist
check-reset-paths: $(TOP_DIR)/synth.v
	FLOW_HOME=$(FLOW_HOME) python3 tests/resets/check_reset_paths.py --netlist $<

check-reset-paths-bad:
	FLOW_HOME=$(FLOW_HOME) tests/resets/run_bad_case.sh

# scan shift simulation of each placed level, the top with its partitions' netlists
$(SCAN_LEVELS:%=check-scan-%): check-scan-%: build/%/place.odb
	python3 tests/scan/check_scan.py $*

check-scan-duisburg_taa: build/taa_bank_tile/place.odb build/taa_extract/place.odb

# Each level builds its own Verilator model on three cores, so the levels run one after another.
check-scan: $(SCAN_LEVELS:%=build/%/place.odb)
	status=0; for level in $(SCAN_LEVELS); do python3 tests/scan/check_scan.py $$level || status=1; done; exit $$status

check-scan-bad: build/taa_bank_tile/place.odb
	tests/scan/run_bad_case.sh
