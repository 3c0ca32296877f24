# ----------------------------------------------------------------------------
# power.mk
# Tool commands behind the power estimate
# ----------------------------------------------------------------------------
# Included by scripts/power.mk, which sets the folders and file lists.

SIM_TOOL ?= poppy

# The workload on the stage's netlist from X, without timing, with the
# activity of every net of the design over the whole run, at the bench's
# core_clk period or at POWER_PERIOD (ns)
POWER_SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(POWER_THREADS) --seed 1 -f $(POWER_DIR)/files.f \
                --top enfield_dls_tb +case=workload $(if $(POWER_PERIOD),+period_ns=$(POWER_PERIOD)) \
                --activity $(POWER_DIR)/nets.saif --activity-scope enfield_dls_tb.dut
