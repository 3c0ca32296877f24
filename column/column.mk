# ----------------------------------------------------------------------------
# column.mk
# Release 1.7: the column macro
# ----------------------------------------------------------------------------
# Included from the Makefile after low_power_fast/low_power_fast.mk. The
# column macro synthesizes release 1.5's patched sources (build/low_power/src)
# again at release 1.5's period and runs every stage in a 108.00 x 162.00 um
# outline with its own pin plan, SRAM placement and grid, in a build folder
# of its own. Each column-TARGET is the flow's TARGET in a second make that
# is given the level's settings. The bench is release 1.6's.

COL_DIR      = build/column
COL_SIGNOFF  = signoff/enfield_dls_column.toml
COL_LIMITS   = signoff/enfield_dls_column.limits.toml
COL_OUTLINE  = column/outline.tcl
COL_INPUTS   = column/macros.tcl column/pins.tcl

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# Release 1.5's level settings, with the level's outline, SRAM placement,
# pin plan and grid. Each defaults to off for the other levels.
COL_LEVEL_ENV = OUTLINE_FILE=$(COL_OUTLINE) MACRO_PLACEMENT=column/macros.tcl PIN_PLAN=column/pins.tcl \
                PDN_COLUMN=1 PLACE_DENSITY=0.70 PLACE_ROUTABILITY=1 SPARE_CELLS=1 PDN_SRAM_MESH=1 \
                GROUTE_ADJUST=M5-M7:0.15 SRAM_CLOCK_GATES=1

COL_VARS     = FLOW_DIR=$(COL_DIR) RTL_LIST=$(LP_SRC)/rtl/files.f \
               OUTLINE_FILE=$(COL_OUTLINE) LEVEL_INPUTS='$(COL_INPUTS)' \
               UTILIZATION_CAP=$(COMPACT_UTILIZATION_CAP) GRADE_ENV='$(COL_LEVEL_ENV)'
COL_MAKE     = $(MAKE) --no-print-directory $(COL_VARS)

include column/checks.mk
COL_STAGES   = synth floorplan place cts groute route final gds eco check-placed

.PHONY: $(addprefix column-,$(COL_STAGES))

$(addprefix column-,$(COL_STAGES)): $(LP_STAMP)
	$(COL_MAKE) $(patsubst column-%,%,$@)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The column's slot for one copy, 108.00 x 162.00 um, written once by the
# outline script from the level's synthesized netlist and committed before
# placement; the floorplan reads the committed file.
COL_OUTLINE_ARGS = --die 108.00 162.00

.PHONY: column-outline

column-outline: $(LP_STAMP)
	$(COL_MAKE) synth
	python3 flow/outline.py $(COL_DIR)/synth/enfield_dls.v $(COL_DIR)/outline_given.tcl $(COL_OUTLINE_ARGS)
	{ echo "# The column macro's outline, committed before placement and fixed from"; \
	  echo "# here on; written by flow/outline.py $(COL_OUTLINE_ARGS)"; \
	  echo "# from the level's synthesized netlist below."; \
	  cat $(COL_DIR)/outline_given.tcl; } > $(COL_OUTLINE)
	@cat $(COL_OUTLINE)

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# The worst setup slack of each path class at SS, in
# $(COL_DIR)/reports/*_classes.rpt
COL_CLASS_STAGES ?= 2_place 3_cts 4_groute final/enfield_dls

.PHONY: column-classes

column-classes: $(LP_STAMP)
	$(COL_MAKE) classes-run CLASS_STAGES='$(COL_CLASS_STAGES)' CLASS_SPEF='$(CLASS_SPEF)'

# Release 1.5's classes at the same stages, for the level's comparison
.PHONY: column-reference-classes

column-reference-classes: $(LP_STAMP)
	$(LP_MAKE) classes-run CLASS_STAGES='$(COL_CLASS_STAGES)' CLASS_SPEF='$(CLASS_SPEF)'

COL_FINAL_DIR   = $(COL_DIR)/final
COL_FINAL_DEF   = $(COL_FINAL_DIR)/enfield_dls.def
COL_CHECK_DIR   = $(COL_DIR)/checks
COL_VIEWS_DIR   = $(COL_DIR)/views
COL_VIEWS_OUT   = views_1.7
COL_RESET_TABLE = Asynchronous reset pins of release 1.7

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: column-views column-views-commit

column-views: $(LP_STAMP)
	$(COL_MAKE) views
	python3 scripts/spare_cells.py map --def $(COL_FINAL_DEF) --out $(COL_VIEWS_DIR)/spare_cells.csv
	python3 scripts/view_manifest.py $(COL_VIEWS_DIR)

column-views-commit: column-views
	mkdir -p $(COL_VIEWS_OUT)
	cp $(addprefix $(COL_VIEWS_DIR)/,$(VIEW_TEXT) spare_cells.csv) $(COL_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The configuration's IR sources against the crossings of the chip's Pad
# straps with the routed DEF's M9 straps
.PHONY: column-feeds

column-feeds:
	python3 scripts/pad_feeds.py check --def $(COL_FINAL_DEF) --config $(COL_SIGNOFF)

# ----------------------------------------------------------------------------
# Placed design, early sign-off and equivalence
# ----------------------------------------------------------------------------

.PHONY: column-early column-equivalence

column-early: column-place
	signoff run $(COL_SIGNOFF) --early $(COL_DIR)/2_place.def --out build/signoff-early-column

column-equivalence: column-place
	$(COL_MAKE) equivalence CHECK_DB=$(COL_DIR)/2_place.odb CHECK_DIR=$(COL_DIR)/checks_placed

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.7
# ----------------------------------------------------------------------------

.PHONY: column-checks column-check-run column-signoff

# Release 1.5's checks on the level's database, with the column forms of
# the pin-offset and four-copy checks and the feed points
column-checks: column-views
	$(COL_MAKE) column-check-run

column-check-run:
	@test "$(FLOW_DIR)" = $(COL_DIR) || { echo "column-check-run: runs in the level's make, not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(MAKE) --no-print-directory column-pin-offsets || status=1; \
	python3 scripts/spare_cells.py check --def $(COL_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(COL_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(COL_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(COL_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(COL_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(COL_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory column-array-check || status=1; \
	$(MAKE) --no-print-directory column-feeds || status=1; \
	exit $$status

column-signoff: column-views $(LF_TB_STAMP)
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(COL_SIGNOFF)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

COL_LAYOUT_PNG = $(COL_DIR)/reports/layout_gates.png

.PHONY: column-layout-picture

column-layout-picture: column-gds
	$(MAKE) --no-print-directory $(COL_LAYOUT_PNG)

$(COL_LAYOUT_PNG): $(COL_FINAL_DEF) flow/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py -rd def=$(COL_FINAL_DEF) -rd png=$@ -rd gates=1

# ----------------------------------------------------------------------------
# Power estimate, clock gates and power split
# ----------------------------------------------------------------------------

COL_SIGNOFF_RUN = build/signoff/enfield_dls_column

.PHONY: column-power-estimate column-gates column-power-split

column-power-estimate: $(LF_TB_STAMP)
	$(MAKE) --no-print-directory power-estimate FLOW_DIR=$(COL_DIR) STAGE=$(STAGE) GRADE_ENV='$(COL_LEVEL_ENV)' \
	    POWER_BENCH=$(LF_SRC)/tb/bench.f POWER_LIMITS=$(COL_LIMITS)

column-gates: column-gds low-power-gds
	$(call PNR_RUN_AT,$(COL_DIR)) scripts/clock_gates.tcl > $(COL_DIR)/logs/11_clock_gates.log 2>&1 \
	    || { tail -5 $(COL_DIR)/logs/11_clock_gates.log; exit 1; }
	python3 scripts/clock_gate_table.py --gates $(COL_DIR)/reports/clock_gates.tsv \
	    --activity $(COL_SIGNOFF_RUN)/activity/activity.tcl --reference $(LP_FINAL_DEF) > $(COL_DIR)/reports/clock_gates.rpt \
	    || { cat $(COL_DIR)/reports/clock_gates.rpt; exit 1; }
	cat $(COL_DIR)/reports/clock_gates.rpt

column-power-split:
	python3 scripts/power_split.py --run $(COL_SIGNOFF_RUN) --limits $(COL_LIMITS) --def $(COL_FINAL_DEF) \
	    > $(COL_DIR)/reports/power_split.rpt || { cat $(COL_DIR)/reports/power_split.rpt; exit 1; }
	cat $(COL_DIR)/reports/power_split.rpt

# ----------------------------------------------------------------------------
# Static drop with sign-off's default feed
# ----------------------------------------------------------------------------

# The level's configuration without its sources, so that the drop is
# judged with every M9 pin at the supply, as for releases 1.0 to 1.6, for
# comparison with the level's feed at the Pad crossings. The figures are
# in $(COL_DEFAULT_FEED_RUN)/report.json.
COL_DEFAULT_FEED     = $(COL_DIR)/default_feed.toml
COL_DEFAULT_FEED_RUN = build/signoff-column-default-feed

.PHONY: column-ir-default-feed

column-ir-default-feed:
	sed -e '/^sources\./,/^\]/d' -e 's/^name *= *"enfield_dls_column"/name    = "enfield_dls_column_default_feed"/' \
	    $(COL_SIGNOFF) > $(COL_DEFAULT_FEED)
	! grep -q '^sources\.' $(COL_DEFAULT_FEED)
	grep -q '^name *= *"enfield_dls_column_default_feed"' $(COL_DEFAULT_FEED)
	signoff run -j $(THREADS) $(COL_DEFAULT_FEED) --only ir --out $(COL_DEFAULT_FEED_RUN)
