# ----------------------------------------------------------------------------
# low_power.mk
# Release 1.5: release 1.4's function with stopped clocks
# ----------------------------------------------------------------------------
# Included from the Makefile after compact_eco/compact_eco.mk. The power
# patch is applied to a copy of release 1.4's patched sources in
# build/low_power/src, so that the sources of releases 1.1 and 1.4 stay as
# they are. Every stage of the flow then runs again, from synthesis to GDS,
# with release 1.3's outline, floorplan, pins, grid and spare cells, in a
# build folder of its own. Each low-power-TARGET is the flow's TARGET in a
# second make that is given the level's settings.

LP_DIR      = build/low_power
LP_SRC      = $(LP_DIR)/src
LP_STAMP    = $(LP_SRC)/patched
LP_PATCHES  = low_power/rtl.patch
LP_SIGNOFF  = signoff/enfield_dls_low_power.toml
LP_LIMITS   = signoff/enfield_dls_low_power.limits.toml

.PHONY: low-power-sources

low-power-sources: $(LP_STAMP)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.4's patched copy, then the power patch. The bench is release
# 1.4's, copied unchanged.
$(LP_STAMP): $(CE_STAMP) $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(CE_SRC)/rtl $(CE_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's|$(CE_SRC)/|$(LP_SRC)/|' $(LP_SRC)/rtl/files.f $(LP_SRC)/tb/bench.f
	! grep -q '$(CE_SRC)/' $(LP_SRC)/rtl/files.f $(LP_SRC)/tb/bench.f
	cmp -s $(CE_SRC)/tb/enfield_dls_tb.sv $(LP_SRC)/tb/enfield_dls_tb.sv
	touch $@

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# Release 1.3's level settings, and the SRAM clock gates in the clock-tree
# step. Each defaults to off for the other releases.
LP_LEVEL_ENV = $(COMPACT_LEVEL_ENV) SRAM_CLOCK_GATES=1

LP_VARS      = FLOW_DIR=$(LP_DIR) RTL_LIST=$(LP_SRC)/rtl/files.f \
               OUTLINE_FILE=$(COMPACT_OUTLINE) OUTLINE_ARGS='$(COMPACT_OUTLINE_ARGS)' \
               LEVEL_INPUTS='compact/macros.tcl' UTILIZATION_CAP=$(COMPACT_UTILIZATION_CAP) \
               GRADE_ENV='$(LP_LEVEL_ENV)'
LP_MAKE      = $(MAKE) --no-print-directory $(LP_VARS)
LP_STAGES    = synth floorplan place cts groute route final gds eco check-placed

.PHONY: $(addprefix low-power-,$(LP_STAGES))

$(addprefix low-power-,$(LP_STAGES)): $(LP_STAMP)
	$(LP_MAKE) $(patsubst low-power-%,%,$@)

LP_FINAL_DIR = $(LP_DIR)/final
LP_FINAL_DEF = $(LP_FINAL_DIR)/enfield_dls.def
LP_CHECK_DIR = $(LP_DIR)/checks
LP_VIEWS_DIR = $(LP_DIR)/views
LP_VIEWS_OUT = views_1.5
LP_RESET_TABLE = Asynchronous reset pins of release 1.5

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: low-power-views low-power-views-commit

low-power-views: $(LP_STAMP)
	$(LP_MAKE) views
	python3 scripts/spare_cells.py map --def $(LP_FINAL_DEF) --out $(LP_VIEWS_DIR)/spare_cells.csv
	python3 scripts/view_manifest.py $(LP_VIEWS_DIR)

low-power-views-commit: low-power-views
	mkdir -p $(LP_VIEWS_OUT)
	cp $(addprefix $(LP_VIEWS_DIR)/,$(VIEW_TEXT) spare_cells.csv) $(LP_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Floorplan, placed design, early sign-off and equivalence
# ----------------------------------------------------------------------------

.PHONY: low-power-check-floorplan low-power-early low-power-equivalence

low-power-check-floorplan: low-power-place
	python3 scripts/check_floorplan.py --floorplan $(LP_DIR)/1_floorplan.def --placed $(LP_DIR)/2_place.def \
	    --limits $(LP_LIMITS) --outline $(COMPACT_OUTLINE) --macro-script compact/macros.tcl --sram-mesh \
	    --queue-near u_sequencer 20
	python3 scripts/spare_cells.py check --def $(LP_DIR)/2_place.def

low-power-early: low-power-place
	signoff run $(LP_SIGNOFF) --early $(LP_DIR)/2_place.def --out build/signoff-early-low-power

low-power-equivalence: low-power-place
	$(LP_MAKE) equivalence CHECK_DB=$(LP_DIR)/2_place.odb CHECK_DIR=$(LP_DIR)/checks_placed

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.5
# ----------------------------------------------------------------------------

.PHONY: low-power-checks low-power-check-run low-power-signoff low-power-drop-in

# Release 1.3's checks on the level's database, and the drop-in against
# release 1.4's committed views
low-power-checks: low-power-views
	$(LP_MAKE) low-power-check-run

low-power-check-run:
	@test "$(FLOW_DIR)" = $(LP_DIR) || { echo "low-power-check-run: runs in the level's make, not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	python3 scripts/spare_cells.py check --def $(LP_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(LP_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(LP_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(LP_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(LP_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(LP_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory array-check ARRAY_FINAL=$(LP_FINAL_DIR) ARRAY_DIR=$(LP_CHECK_DIR)/array || status=1; \
	$(MAKE) --no-print-directory low-power-drop-in || status=1; \
	exit $$status

# A drop-in for release 1.4 at the chip's next base-layer tapeout: the LEF
# and pin order equal release 1.4's committed ones, header aside
low-power-drop-in:
	mkdir -p $(LP_CHECK_DIR)
	@status=0; \
	for view in enfield_dls.lef pin_order.csv; do \
	    test -s $(CE_VIEWS_OUT)/$$view && test -s $(LP_VIEWS_DIR)/$$view || { echo "low-power-drop-in: FAIL, $$view missing"; status=1; continue; }; \
	    tail -n +2 $(CE_VIEWS_OUT)/$$view > $(LP_CHECK_DIR)/reference_$$view; \
	    tail -n +2 $(LP_VIEWS_DIR)/$$view > $(LP_CHECK_DIR)/level_$$view; \
	    if cmp -s $(LP_CHECK_DIR)/reference_$$view $(LP_CHECK_DIR)/level_$$view; then \
	        echo "low-power-drop-in: $$view equals $(CE_VIEWS_OUT)/$$view ($$(wc -l < $(LP_CHECK_DIR)/level_$$view) lines)"; \
	    else \
	        echo "low-power-drop-in: FAIL, $$view differs from $(CE_VIEWS_OUT)/$$view"; \
	        diff $(LP_CHECK_DIR)/reference_$$view $(LP_CHECK_DIR)/level_$$view | head -5; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

low-power-signoff: low-power-views
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(LP_SIGNOFF)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The register and SRAM clock gates are marked over the units
LP_LAYOUT_PNG = $(LP_DIR)/reports/layout_gates.png

.PHONY: low-power-layout-picture

low-power-layout-picture: low-power-gds
	$(MAKE) --no-print-directory $(LP_LAYOUT_PNG)

$(LP_LAYOUT_PNG): $(LP_FINAL_DEF) flow/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py -rd def=$(LP_FINAL_DEF) -rd png=$@ -rd gates=1

# ----------------------------------------------------------------------------
# Power estimate of a stage
# ----------------------------------------------------------------------------

# The workload on a stage's netlist (STAGE=2_place, 3_cts or final), with
# the level's bench and limits
.PHONY: low-power-power-estimate

low-power-power-estimate: $(LP_STAMP)
	$(MAKE) --no-print-directory power-estimate FLOW_DIR=$(LP_DIR) STAGE=$(STAGE) \
	    POWER_BENCH=$(LP_SRC)/tb/bench.f POWER_LIMITS=$(LP_LIMITS)

# ----------------------------------------------------------------------------
# Clock gates and power split of the sign-off run
# ----------------------------------------------------------------------------

# Each clock gate with its sinks and enable slack at SS, and its enable
# duty on the workload; the power of the last sign-off run by part and
# unit, with each SRAM's clock rate beside its chip-enable duty
LP_SIGNOFF_RUN = build/signoff/enfield_dls_low_power

.PHONY: low-power-gates low-power-power-split

low-power-gates: low-power-gds compact-eco-gds
	$(call PNR_RUN_AT,$(LP_DIR)) scripts/clock_gates.tcl > $(LP_DIR)/logs/11_clock_gates.log 2>&1 \
	    || { tail -5 $(LP_DIR)/logs/11_clock_gates.log; exit 1; }
	python3 scripts/clock_gate_table.py --gates $(LP_DIR)/reports/clock_gates.tsv \
	    --activity $(LP_SIGNOFF_RUN)/activity/activity.tcl --reference $(CE_FINAL_DEF) > $(LP_DIR)/reports/clock_gates.rpt \
	    || { cat $(LP_DIR)/reports/clock_gates.rpt; exit 1; }
	cat $(LP_DIR)/reports/clock_gates.rpt

low-power-power-split:
	python3 scripts/power_split.py --run $(LP_SIGNOFF_RUN) --limits $(LP_LIMITS) --def $(LP_FINAL_DEF) \
	    > $(LP_DIR)/reports/power_split.rpt || { cat $(LP_DIR)/reports/power_split.rpt; exit 1; }
	cat $(LP_DIR)/reports/power_split.rpt
