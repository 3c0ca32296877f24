# ----------------------------------------------------------------------------
# low_power_fast.mk
# Release 1.6: release 1.5 at 1105.92 MHz
# ----------------------------------------------------------------------------
# Included from the Makefile after low_power/low_power.mk. The grade
# synthesizes release 1.5's patched sources (build/low_power/src) again
# and runs every stage at a core_clk period of 904.22 ps, with release
# 1.5's outline, floorplan, pins, grid, spare cells and SRAM clock gates,
# in a build folder of its own. Each low-power-fast-TARGET is the flow's
# TARGET in a second make that is given the level's settings.

LF_DIR      = build/low_power_fast
LF_SRC      = $(LF_DIR)/src
LF_TB_STAMP = $(LF_SRC)/patched
LF_TB_PATCH = low_power_fast/tb.patch
LF_SIGNOFF  = signoff/enfield_dls_low_power_fast.toml
LF_LIMITS   = signoff/enfield_dls_low_power_fast.limits.toml
LF_SDC      = constraints/enfield_dls_fast_func.sdc
LF_PERIOD   = 0.90422

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Release 1.5's bench with the level's correction of the timed reads
# (low_power_fast/tb.patch). The RTL stays release 1.5's, in
# build/low_power/src; the bench list names the level's bench.
.PHONY: low-power-fast-sources

low-power-fast-sources: $(LF_TB_STAMP)

$(LF_TB_STAMP): $(LP_STAMP) $(LF_TB_PATCH)
	rm -rf $(LF_SRC)
	mkdir -p $(LF_SRC)
	cp -r $(LP_SRC)/tb $(LF_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LF_SRC) < $(LF_TB_PATCH)
	sed -i -e 's|$(LP_SRC)/tb/|$(LF_SRC)/tb/|' $(LF_SRC)/tb/bench.f
	grep -q '^$(LF_SRC)/tb/enfield_dls_tb.sv$$' $(LF_SRC)/tb/bench.f
	! grep -q '$(LP_SRC)/tb/' $(LF_SRC)/tb/bench.f
	touch $@

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# Release 1.5's level settings, with release 1.2's period and Vt repair;
# the placed database before timing repair is kept for the path classes
LF_LEVEL_ENV = $(LP_LEVEL_ENV) PLACE_SAVE_UNREPAIRED=1 KEEP_TEST_MODE_BUFFER=1

LF_VARS      = FLOW_DIR=$(LF_DIR) RTL_LIST=$(LP_SRC)/rtl/files.f FUNC_SDC=$(LF_SDC) SLVT_REPAIR=1 \
               OUTLINE_FILE=$(COMPACT_OUTLINE) OUTLINE_ARGS='$(COMPACT_OUTLINE_ARGS)' \
               LEVEL_INPUTS='compact/macros.tcl' UTILIZATION_CAP=$(COMPACT_UTILIZATION_CAP) \
               GRADE_ENV='$(LF_LEVEL_ENV)' RESET_CORE_PERIOD=$(LF_PERIOD)
LF_MAKE      = $(MAKE) --no-print-directory $(LF_VARS)
LF_STAGES    = synth floorplan place cts groute route final gds eco check-placed

.PHONY: $(addprefix low-power-fast-,$(LF_STAGES))

$(addprefix low-power-fast-,$(LF_STAGES)): $(LP_STAMP)
	$(LF_MAKE) $(patsubst low-power-fast-%,%,$@)

LF_FINAL_DIR = $(LF_DIR)/final
LF_FINAL_DEF = $(LF_FINAL_DIR)/enfield_dls.def
LF_CHECK_DIR = $(LF_DIR)/checks
LF_VIEWS_DIR = $(LF_DIR)/views
LF_VIEWS_OUT = views_1.6
LF_RESET_TABLE = Asynchronous reset pins of release 1.6

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: low-power-fast-views low-power-fast-views-commit

low-power-fast-views: $(LP_STAMP)
	$(LF_MAKE) views
	python3 scripts/spare_cells.py map --def $(LF_FINAL_DEF) --out $(LF_VIEWS_DIR)/spare_cells.csv
	python3 scripts/view_manifest.py $(LF_VIEWS_DIR)

low-power-fast-views-commit: low-power-fast-views
	mkdir -p $(LF_VIEWS_OUT)
	cp $(addprefix $(LF_VIEWS_DIR)/,$(VIEW_TEXT) spare_cells.csv) $(LF_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Floorplan, placed design, early sign-off and equivalence
# ----------------------------------------------------------------------------

.PHONY: low-power-fast-check-floorplan low-power-fast-early low-power-fast-equivalence

low-power-fast-check-floorplan: low-power-fast-place
	python3 scripts/check_floorplan.py --floorplan $(LF_DIR)/1_floorplan.def --placed $(LF_DIR)/2_place.def \
	    --limits $(LF_LIMITS) --outline $(COMPACT_OUTLINE) --macro-script compact/macros.tcl --sram-mesh \
	    --queue-near u_sequencer 20
	python3 scripts/spare_cells.py check --def $(LF_DIR)/2_place.def

low-power-fast-early: low-power-fast-place
	signoff run $(LF_SIGNOFF) --early $(LF_DIR)/2_place.def --out build/signoff-early-low-power-fast

low-power-fast-equivalence: low-power-fast-place
	$(LF_MAKE) equivalence CHECK_DB=$(LF_DIR)/2_place.odb CHECK_DIR=$(LF_DIR)/checks_placed

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.6
# ----------------------------------------------------------------------------

.PHONY: low-power-fast-checks low-power-fast-check-run low-power-fast-signoff low-power-fast-drop-in

# Release 1.5's checks on the level's database at the level's period, and
# the drop-in against release 1.5's committed views
low-power-fast-checks: low-power-fast-views
	$(LF_MAKE) low-power-fast-check-run

low-power-fast-check-run:
	@test "$(FLOW_DIR)" = $(LF_DIR) || { echo "low-power-fast-check-run: runs in the level's make, not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	python3 scripts/spare_cells.py check --def $(LF_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(LF_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(LF_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(LF_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(LF_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(LF_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory array-check ARRAY_FINAL=$(LF_FINAL_DIR) ARRAY_DIR=$(LF_CHECK_DIR)/array || status=1; \
	$(MAKE) --no-print-directory low-power-fast-drop-in || status=1; \
	exit $$status

# A drop-in for release 1.5 in the compact row: the LEF's outline, signal
# pins and supply pins, and the pin order, equal release 1.5's committed
# views. The obstructions may differ, since the grade's LEF also blocks
# the SLVT implant. LF_SAME_REFERENCE and LF_SAME_LEF name other files, so
# that the check can be shown to fail on a moved pin.
LF_SAME_REFERENCE ?= $(LP_VIEWS_OUT)
LF_SAME_LEF       ?= $(LF_VIEWS_DIR)/enfield_dls.lef
LF_SAME_ORDER     ?= $(LF_VIEWS_DIR)/pin_order.csv

low-power-fast-drop-in:
	python3 scripts/lef_same.py --reference $(LF_SAME_REFERENCE)/enfield_dls.lef --lef $(LF_SAME_LEF) \
	    --reference-order $(LF_SAME_REFERENCE)/pin_order.csv --order $(LF_SAME_ORDER)

# The frozen entry reads release 1.5's routed DEF, so that is built first
low-power-fast-signoff: low-power-fast-views low-power-gds $(LF_TB_STAMP)
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(LF_SIGNOFF)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

LF_LAYOUT_PNG = $(LF_DIR)/reports/layout_gates.png

.PHONY: low-power-fast-layout-picture

low-power-fast-layout-picture: low-power-fast-gds
	$(MAKE) --no-print-directory $(LF_LAYOUT_PNG)

$(LF_LAYOUT_PNG): $(LF_FINAL_DEF) flow/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py -rd def=$(LF_FINAL_DEF) -rd png=$@ -rd gates=1

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# The worst setup slack of each path class at SS: placement before and
# after timing repair, clock tree, global route and the final database,
# in $(LF_DIR)/reports/*_classes.rpt
LF_CLASS_STAGES ?= 2_place_unrepaired 2_place 3_cts 4_groute final/enfield_dls

.PHONY: low-power-fast-classes

low-power-fast-classes: $(LP_STAMP)
	$(LF_MAKE) classes-run CLASS_STAGES='$(LF_CLASS_STAGES)' CLASS_SPEF='$(CLASS_SPEF)'

# ----------------------------------------------------------------------------
# Power estimate, clock gates and power split
# ----------------------------------------------------------------------------

LF_SIGNOFF_RUN = build/signoff/enfield_dls_low_power_fast

.PHONY: low-power-fast-power-estimate low-power-fast-gates low-power-fast-power-split

low-power-fast-power-estimate: $(LF_TB_STAMP)
	$(MAKE) --no-print-directory power-estimate FLOW_DIR=$(LF_DIR) STAGE=$(STAGE) FUNC_SDC=$(LF_SDC) SLVT_REPAIR=1 \
	    GRADE_ENV='$(LF_LEVEL_ENV)' POWER_BENCH=$(LF_SRC)/tb/bench.f POWER_LIMITS=$(LF_LIMITS) POWER_PERIOD=$(LF_PERIOD)

# The enables are timed with the level's constraints
low-power-fast-gates: FUNC_SDC = $(LF_SDC)
low-power-fast-gates: SLVT_REPAIR = 1
low-power-fast-gates: low-power-fast-gds low-power-gds
	$(call PNR_RUN_AT,$(LF_DIR)) scripts/clock_gates.tcl > $(LF_DIR)/logs/11_clock_gates.log 2>&1 \
	    || { tail -5 $(LF_DIR)/logs/11_clock_gates.log; exit 1; }
	python3 scripts/clock_gate_table.py --gates $(LF_DIR)/reports/clock_gates.tsv \
	    --activity $(LF_SIGNOFF_RUN)/activity/activity.tcl --reference $(LP_FINAL_DEF) > $(LF_DIR)/reports/clock_gates.rpt \
	    || { cat $(LF_DIR)/reports/clock_gates.rpt; exit 1; }
	cat $(LF_DIR)/reports/clock_gates.rpt

low-power-fast-power-split:
	python3 scripts/power_split.py --run $(LF_SIGNOFF_RUN) --limits $(LF_LIMITS) --def $(LF_FINAL_DEF) \
	    > $(LF_DIR)/reports/power_split.rpt || { cat $(LF_DIR)/reports/power_split.rpt; exit 1; }
	cat $(LF_DIR)/reports/power_split.rpt

# ----------------------------------------------------------------------------
# Timed reads of the level's bench over core_clk periods
# ----------------------------------------------------------------------------

# The meet case at 850 to 1100 ps on release 1.5's RTL with release 1.5's
# bench and the level's, release 1.4's faulty copies of dls_regs
# (tests/cases/alert_faults) on the meet and alert runs, the checks of the
# correction and the level's runs at 1017.25 ps; the table is in
# $(LF_SWEEP_DIR)/sweep.rpt. Each bench is built by BENCH_BUILD
# (tools/checks.mk).
LF_SWEEP_DIR    = $(LF_DIR)/bench_sweep
LF_FAULTS       = $(patsubst tests/cases/alert_faults/regs_%.patch,%,$(wildcard tests/cases/alert_faults/regs_*.patch))
LF_TIMED_ORIGIN = $(shell sed -n 's/^ *localparam int  *TIMED_ORIGIN *= *\([0-9]*\);.*/\1/p' $(LF_SRC)/tb/enfield_dls_tb.sv)

# $(1) bench name, $(2) RTL file list, $(3) testbench source: the file list
# of one bench, with release 1.5's cell and SRAM models
LF_BENCH_LIST = mkdir -p $(LF_SWEEP_DIR)/$(1) && \
                { echo "-f $(2)"; grep -e '^-v ' -e '/tb/models/' $(LP_SRC)/tb/bench.f; echo "$(3)"; } > $(LF_SWEEP_DIR)/$(1)/bench.f

.PHONY: low-power-fast-bench-sweep

low-power-fast-bench-sweep: $(LF_TB_STAMP) scripts/bench_sweep.py scripts/bench_variant.py
	rm -rf $(LF_SWEEP_DIR)
	mkdir -p $(LF_SWEEP_DIR)/src
	python3 scripts/bench_variant.py trace --bench $(LP_SRC)/tb/enfield_dls_tb.sv --out $(LF_SWEEP_DIR)/src/locked_trace.sv
	python3 scripts/bench_variant.py old-origin --bench $(LF_SRC)/tb/enfield_dls_tb.sv --out $(LF_SWEEP_DIR)/src/old_origin.sv
	$(call LF_BENCH_LIST,locked,$(LP_SRC)/rtl/files.f,$(LP_SRC)/tb/enfield_dls_tb.sv)
	$(call LF_BENCH_LIST,corrected,$(LP_SRC)/rtl/files.f,$(LF_SRC)/tb/enfield_dls_tb.sv)
	$(call LF_BENCH_LIST,old_origin,$(LP_SRC)/rtl/files.f,$(LF_SWEEP_DIR)/src/old_origin.sv)
	for fault in $(LF_FAULTS); do \
	    mkdir -p $(LF_SWEEP_DIR)/src/$$fault && cp -r $(LP_SRC)/rtl $(LF_SWEEP_DIR)/src/$$fault/ && \
	    patch -p1 --no-backup-if-mismatch -s -d $(LF_SWEEP_DIR)/src/$$fault < tests/cases/alert_faults/regs_$$fault.patch && \
	    sed -e "s|$(LP_SRC)/rtl/dls_regs.sv|$(LF_SWEEP_DIR)/src/$$fault/rtl/dls_regs.sv|" $(LP_SRC)/rtl/files.f \
	        > $(LF_SWEEP_DIR)/src/$$fault/files.f && \
	    grep -q "src/$$fault/rtl/dls_regs.sv" $(LF_SWEEP_DIR)/src/$$fault/files.f && \
	    $(call LF_BENCH_LIST,$${fault}_locked,$(LF_SWEEP_DIR)/src/$$fault/files.f,$(LF_SWEEP_DIR)/src/locked_trace.sv) && \
	    $(call LF_BENCH_LIST,$${fault}_corrected,$(LF_SWEEP_DIR)/src/$$fault/files.f,$(LF_SRC)/tb/enfield_dls_tb.sv) \
	    || exit 1; \
	done
	for bench in $(LF_SWEEP_DIR)/*/bench.f; do \
	    $(call BENCH_BUILD,$$bench,$$(dirname $$bench)) || exit 1; \
	done
	test -n "$(LF_TIMED_ORIGIN)"
	python3 scripts/bench_sweep.py --build $(LF_SWEEP_DIR) --faults $(LF_FAULTS) --design low_power_fast/design.json \
	    --origin $(LF_TIMED_ORIGIN) --jobs $(THREADS) > $(LF_SWEEP_DIR)/sweep.rpt; \
	    status=$$?; cat $(LF_SWEEP_DIR)/sweep.rpt; exit $$status
