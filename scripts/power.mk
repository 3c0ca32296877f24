# ----------------------------------------------------------------------------
# power.mk
# Workload power estimate of a layout stage
# ----------------------------------------------------------------------------
# Included from the Makefile after flow/flow.mk.

# A saved stage of FLOW_DIR (2_place, 3_cts, ...) or final
STAGE           ?= 2_place
POWER_THREADS   ?= 4
POWER_BENCH     ?= tb/bench.f
POWER_LIMITS    ?= signoff/enfield_dls_compact.limits.toml
POWER_PERIOD    ?=
POWER_DB         = $(if $(filter final,$(STAGE)),$(FLOW_DIR)/final/enfield_dls.odb,$(FLOW_DIR)/$(STAGE).odb)
POWER_SPEF       = $(if $(filter final,$(STAGE)),$(FLOW_DIR)/final/enfield_dls.spef)
POWER_DIR        = build/power_est/$(notdir $(FLOW_DIR))_$(STAGE)
POWER_REPORT     = $(FLOW_DIR)/reports/power_$(STAGE).rpt
POWER_SRAM_LIBS  = $(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28, \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
POWER_IDEAL_CLOCK = $(if $(filter 1_% 2_%,$(STAGE)),1,0)

include tools/power.mk

.PHONY: power-estimate

power-estimate: THREADS := $(POWER_THREADS)

# ----------------------------------------------------------------------------
# Netlist, workload and power
# ----------------------------------------------------------------------------

power-estimate:
	@test -f $(POWER_DB) || { echo "power: no database $(POWER_DB)"; exit 1; }
	@test -f $(POWER_BENCH) || { echo "power: no bench list $(POWER_BENCH)"; exit 1; }
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR) $(FLOW_DIR)/reports
	PLACED_DB=$(POWER_DB) CHECK_NETLIST=$(POWER_DIR)/netlist.v $(call PNR_RUN_AT,$(FLOW_DIR)) scripts/scan_shift.tcl \
	    > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }
	python3 scripts/power_activity.py prepare --netlist $(POWER_DIR)/netlist.v --bench-list $(POWER_BENCH) \
	    --work $(POWER_DIR)
	$(POWER_SIM_RUN) > $(POWER_DIR)/sim.log 2>&1 || { tail -20 $(POWER_DIR)/sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/sim.log || { echo "power: the workload failed, see $(POWER_DIR)/sim.log"; exit 1; }
	python3 scripts/power_activity.py expand --saif $(POWER_DIR)/nets.saif --scope enfield_dls_tb/dut \
	    --netlist $(POWER_DIR)/netlist.v --out $(POWER_DIR)/pins.saif
	POWER_STAGE=$(patsubst $(FLOW_DIR)/%.odb,%,$(POWER_DB)) POWER_WORK=$(POWER_DIR) POWER_SAIF=$(POWER_DIR)/pins.saif \
	    POWER_SPEF=$(POWER_SPEF) POWER_IDEAL_CLOCK=$(POWER_IDEAL_CLOCK) \
	    $(call PNR_RUN_AT,$(FLOW_DIR)) flow/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	@grep -Eq "^unannotated +0$$" $(POWER_DIR)/power.log \
	    || { echo "power: pins without activity, see $(POWER_DIR)/power.log"; exit 1; }
	python3 scripts/power_split.py --limits $(POWER_LIMITS) --def $(POWER_DIR)/stage.def \
	    --instances $(POWER_DIR)/instances.tsv --activity $(POWER_DIR)/activity.tsv --saif $(POWER_DIR)/pins.saif \
	    --estimate $(POWER_DIR)/totals.tsv $(addprefix --macro-lib ,$(POWER_SRAM_LIBS)) \
	    --json $(POWER_DIR)/split.json > $(POWER_DIR)/split.txt
	{ echo "Power of $(POWER_DB) on the workload, typical corner"; \
	  echo "Parasitics: $(if $(POWER_SPEF),$(POWER_SPEF),placement estimate)"; \
	  echo "Clock: $(if $(filter 1,$(POWER_IDEAL_CLOCK)),ideal,propagated through the tree)"; echo; \
	  sed -n '/^Group /,/^Total /p' $(POWER_DIR)/power.log; echo; \
	  cat $(POWER_DIR)/split.txt; } > $(POWER_REPORT)
	@sed -n '/^Part /,/^difference/p' $(POWER_REPORT)
	@echo "power: $(POWER_REPORT)"
