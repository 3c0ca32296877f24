# ----------------------------------------------------------------------------
# checks.mk
# Tool commands behind the check targets
# ----------------------------------------------------------------------------
# Included by scripts/checks.mk, which sets the folders and file lists.

SIM_TOOL ?= poppy
EQ_TOOL  ?= eqcheck

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

NETLIST_RUN = PLACED_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) $(PNR_TOOL) -exit scripts/scan_shift.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Gate level from X, without timing
SCAN_SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --seed 1 -f $(SCAN_DIR)/files.f \
               --top scan_shift_tb +stimulus=$(SCAN_DIR)/stimulus.txt +samples=$(SCAN_DIR)/samples.txt

# RTL in four states. $(1) is the reset order; $(2) is a seed for a random
# two-state start of the design, or empty for a start from X.
RESET_SIM_RUN = $(SIM_TOOL) sim -f $(RTL_LIST) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(SRAM_MODELS) scripts/reset_x_check.sv --top reset_x_check --seed 1 +order=$(1) +core_period_ns=$(RESET_CORE_PERIOD) \
                $(if $(2),--two-state=random:$(2) --two-state-module enfield_dls)

# The testbench as a simulation binary $(2)/bench, from the file list $(1),
# as the sign-off command builds it (--binary --timing)
BENCH_BUILD = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -f $(1) --top-module enfield_dls_tb \
              -Mdir $(2)/obj -o ../bench -j 2 > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_DIR     = $(CHECK_DIR)/eqcheck
EQ_BUDGET ?= 600

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_GROUPS  = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQ_LIBS    = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(EQ_GROUPS)))) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(EQ_LIB_DIR)/$(macro).lib)

# The RTL ties scan_out low and the layout stitches it to the chains, so it
# leaves the reference here and the netlist copy in tools/eqcheck_job.py.
EQ_REF_RUN = $(SYNTH_TOOL) ref --top enfield_dls $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(TOP_PARAMETERS)) \
             --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v \
             $(shell grep -v '^ *//' $(RTL_LIST))

EQ_JOB_RUN = python3 tools/eqcheck_job.py --netlist $(CHECK_NETLIST) --work $(EQ_DIR) \
             --hints $(FLOW_DIR)/synth/stages --threads $(CHECK_THREADS) --budget $(EQ_BUDGET) \
             $(addprefix --lib ,$(EQ_LIBS))

.PHONY: equivalence

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder. Only exit 0 passes: 2 is no answer and can hide
# a real difference.
equivalence: $(CHECK_NETLIST) $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	@echo "eqcheck: reference of $(RTL_LIST) in $(EQ_DIR)/in/ref.v"
	@$(EQ_REF_RUN) > $(EQ_DIR)/out/ref.log 2>&1 || { tail -20 $(EQ_DIR)/out/ref.log; exit 1; }
	@$(EQ_JOB_RUN)
	cd "$$(realpath $(EQ_DIR))" && { $(EQ_TOOL) --config job.yaml > out/run.log 2>&1; status=$$?; \
	    grep -E "Verdict|ERROR" out/run.log | tail -5; \
	    test $$status -eq 0 || { echo "eqcheck: exit $$status, see $(EQ_DIR)/out/run.log"; exit 1; }; }

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# One corner a session. $(1) is the corner (slow, typical, fast), $(2) flat
# or view, $(3) the Liberty view and $(4) the report.
VIEWS_CHECK_RUN = env VIEW_CORNER=$(1) CHECK_SIDE=$(2) VIEW_LIB=$(3) CHECK_REPORT=$(4) FLOW_DIR=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC) \
                  THREADS=$(CHECK_THREADS) PNR_HOOKS=tools/laypnr_hooks.tcl $(PNR_TOOL) -exit scripts/check_views.tcl
