# ----------------------------------------------------------------------------
# checks.mk
# Scan shift, reset and equivalence checks of the block
# ----------------------------------------------------------------------------
# Included from the Makefile after flow/flow.mk.

CHECK_DIR      ?= build/checks
CHECK_DB       ?= $(PLACED)
CHECK_THREADS  ?= 4
CHECK_NETLIST   = $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).v
SCAN_DIR        = $(CHECK_DIR)/scan
RESET_DIR       = $(CHECK_DIR)/reset
RESET_ORDERS    = together core_first ring_first
RESET_SEEDS    ?= 1 2 3
RESET_CORE_PERIOD ?= 1.01725
CELL_MODEL_DIR  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS     = $(wildcard tb/models/*.sv)
SIM_LIMIT       = 600
# --all-registers and --balance N make the scan check also fail on a
# register off every chain and on core_clk chains that differ by more than N
SCAN_CHECK_ARGS ?=

include tools/checks.mk

.PHONY: checks scan-check reset-check

checks: scan-check reset-check equivalence

# ----------------------------------------------------------------------------
# Netlist of the layout
# ----------------------------------------------------------------------------

$(CHECK_NETLIST): $(CHECK_DB) scripts/scan_shift.tcl
	@test -f $(CHECK_DB) || { echo "checks: no layout $(CHECK_DB)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	rm -f $@
	$(NETLIST_RUN) > $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }
	@test -s $@ || { echo "checks: no netlist written to $@"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift at 100 MHz
# ----------------------------------------------------------------------------

scan-check: $(CHECK_NETLIST)
	rm -rf $(SCAN_DIR)
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) \
	    --chain-report $(FLOW_DIR)/reports/scan_chains.rpt --work $(SCAN_DIR) $(SCAN_CHECK_ARGS)
	timeout $(SIM_LIMIT) $(SCAN_SIM_RUN) > $(SCAN_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	python3 scripts/scan_shift.py check --work $(SCAN_DIR)

# ----------------------------------------------------------------------------
# Resets from X and from random states
# ----------------------------------------------------------------------------

# Every run goes ahead whatever the others gave. A run passes on exit 0
# with its PASS line.
RESET_RUNS = $(foreach order,$(RESET_ORDERS),$(order):) \
             $(foreach seed,$(RESET_SEEDS),$(foreach order,$(RESET_ORDERS),$(order):$(seed)))

define reset_run
log=$(RESET_DIR)/$(1)$(if $(2),_seed$(2),_x).log; \
if timeout $(SIM_LIMIT) $(call RESET_SIM_RUN,$(1),$(2)) > $$log 2>&1 && grep -q "^reset_x_check: PASS" $$log \
    && grep -q "^reset_x_check: core_clk period $(RESET_CORE_PERIOD) ns" $$log; then \
    echo "PASS $(1) $(if $(2),from random state $(2),from X)"; \
else \
    echo "FAIL $(1) $(if $(2),from random state $(2),from X), see $$log"; \
    grep "^reset_x_check: core_clk period" $$log; \
    grep -E "^reset_x_check: +[0-9]+ x " $$log || tail -5 $$log; \
    failed=$$((failed + 1)); \
fi;
endef

reset-check:
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	@failed=0; \
	$(foreach run,$(RESET_RUNS),$(call reset_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))) \
	test $$failed -eq 0 || { echo "reset-check: $$failed of $(words $(RESET_RUNS)) runs failed"; exit 1; }; \
	echo "reset-check: $(words $(RESET_RUNS)) runs passed, core_clk at $(RESET_CORE_PERIOD) ns"

# ----------------------------------------------------------------------------
# Placed design: constraints, macros and supplies
# ----------------------------------------------------------------------------

.PHONY: check-placed ci

check-placed: $(PLACED) scripts/check_placed.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(PNR_RUN) scripts/check_placed.tcl > $(FLOW_DIR)/logs/check_placed.log 2>&1 || { grep -E "^FAIL|check_placed" $(FLOW_DIR)/logs/check_placed.log; exit 1; }
	@grep -E "^check_placed" $(FLOW_DIR)/logs/check_placed.log

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) scripts/ci.sh

# ----------------------------------------------------------------------------
# Liberty views against the routed macro
# ----------------------------------------------------------------------------

.PHONY: views-check

VIEWS_CHECK_DIR   ?= build/views_check
VIEWS_CHECK_VIEWS ?= $(FLOW_DIR)/views
VIEWS_CHECK_PVTS   = ss tt ff
VIEWS_CHECK_LIMIT  = 600
VIEWS_CHECK_TABLE ?=

# Every session runs whatever the others gave, and the comparison fails on
# any report that is missing or cut short.
define views_check_run
log=$(VIEWS_CHECK_DIR)/$(1)_$(2).log; \
timeout $(VIEWS_CHECK_LIMIT) $(call VIEWS_CHECK_RUN,$(VIEW_CORNER_$(1)),$(2),$(VIEWS_CHECK_VIEWS)/enfield_dls_$(1).lib,$(VIEWS_CHECK_DIR)/$(1)_$(2).txt) \
    > $$log 2>&1 || { echo "views-check: $(2) session at $(1) failed, see $$log"; tail -3 $$log; failed=1; };
endef

views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(foreach pvt,$(VIEWS_CHECK_PVTS),$(VIEWS_CHECK_DIR)/$(pvt)_*) $(VIEWS_CHECK_DIR)/views_check.rpt
	@failed=0; \
	$(foreach pvt,$(VIEWS_CHECK_PVTS),$(foreach side,flat view,$(call views_check_run,$(pvt),$(side)))) \
	python3 scripts/check_views.py --work $(VIEWS_CHECK_DIR) --views $(VIEWS_CHECK_VIEWS) --notes doc/integration.rst $(if $(VIEWS_CHECK_TABLE),--table "$(VIEWS_CHECK_TABLE)") --corners $(VIEWS_CHECK_PVTS) || failed=1; \
	exit $$failed
