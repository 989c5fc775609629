FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT ?= LVT RVT SLVT

# inputs, as signoff writes them
FLAT_LEVELS := taa_bank_tile taa_extract duisburg_taa
FLAT_OUT_taa_bank_tile ?= build/signoff/taa_bank_tile
FLAT_OUT_taa_extract ?= build/signoff/taa_extract
FLAT_OUT_duisburg_taa ?= build/signoff/duisburg_taa
FLAT_NETLIST_taa_bank_tile ?= $(FLAT_OUT_taa_bank_tile)/layout/final.v
FLAT_NETLIST_taa_extract ?= $(FLAT_OUT_taa_extract)/layout/final.v
FLAT_NETLIST_duisburg_taa ?= $(FLAT_OUT_duisburg_taa)/layout/final.v
FLAT_PARASITICS_taa_bank_tile ?= $(FLAT_OUT_taa_bank_tile)/parasitics
FLAT_PARASITICS_taa_extract ?= $(FLAT_OUT_taa_extract)/parasitics
FLAT_PARASITICS_duisburg_taa ?= $(FLAT_OUT_duisburg_taa)/parasitics
FLAT_CORNER_SPEF_slow ?= SS.spef
FLAT_CORNER_SPEF_fast ?= FF.spef
FLAT_SDC_func ?= constraints/duisburg_taa.func.sdc
FLAT_SDC_shift ?= constraints/duisburg_taa.shift.sdc

FLAT_DIR ?= build/flat
FLAT_LIBERTY_DIR ?= build/flat/liberty
FLAT_TIMEOUT ?= 3600
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing $(FLAT_SESSIONS:%=flat-timing-%)

flat-timing: $(FLAT_SESSIONS:%=flat-timing-%)
	cat $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.summary) | tee $(FLAT_DIR)/summary.txt

# SEQ Liberty without the condition on the ICG clock arc
FLAT_SEQ := $(foreach vt,$(ASAP7_USE_VT),$(foreach process,SS FF,$(FLAT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

$(FLAT_LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.tmp
	mv $@.tmp $@

# One session for each mode and corner, because with two corners loaded the clock
# latencies of one leak into the other.
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))
flat_inputs = $(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) \
	FLAT_SPEF_$(level)=$(FLAT_PARASITICS_$(level))/$(FLAT_CORNER_SPEF_$(flat_corner)))

$(FLAT_SESSIONS:%=flat-timing-%): flat-timing-%: $(FLAT_SEQ)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$*.rpt $(FLAT_DIR)/$*.log $(FLAT_DIR)/$*.summary
	status=0; \
	env $(flat_inputs) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_SDC=$(FLAT_SDC_$(flat_mode)) \
		FLAT_REPORT=$(FLAT_DIR)/$*.rpt FLAT_LIBERTY_DIR=$(FLAT_LIBERTY_DIR) \
		PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
		timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
		> $(FLAT_DIR)/$*.log 2>&1 || status=$$?; \
	grep '^flat ' $(FLAT_DIR)/$*.log > $(FLAT_DIR)/$*.summary || \
		echo "flat $(flat_mode) $(flat_corner): FAIL, no verdict (exit status $$status)" > $(FLAT_DIR)/$*.summary; \
	cat $(FLAT_DIR)/$*.summary; \
	test $$status -eq 0 && grep -q '; pass$$' $(FLAT_DIR)/$*.summary
