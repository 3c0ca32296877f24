# ----------------------------------------------------------------------------
# compact.mk
# Release 1.3: the compact derivative of release 1.1's function at 983.04 MHz
# ----------------------------------------------------------------------------
# Included from the Makefile after fast/fast.mk. The derivative runs every
# stage of the flow again, from synthesis of release 1.1's patched RTL to
# GDS, in a 162.00 x 108.00 um outline, in a build folder of its own and
# with its own settings. Each compact-TARGET is the flow's TARGET in a
# second make that is given them, so releases 1.0 to 1.2 keep their
# folders, settings and results.

COMPACT_DIR      = build/compact
COMPACT_OUTLINE  = compact/outline.tcl
COMPACT_SIGNOFF  = signoff/enfield_dls_compact.toml
COMPACT_LIMITS   = signoff/enfield_dls_compact.limits.toml

# The outline rule of the plan (section 13, the compact derivative): the
# smallest 3:2 die whose width is a whole number of 4.05 um M9 strap
# pitches at no more than 70% utilization.
COMPACT_OUTLINE_ARGS = --utilization 0.70 --width-pitch 4.05

# The derivative's routed utilization cap, derived in the plan from the
# spare-cell capacity and the whitespace of a release 1.1-sized ECO.
COMPACT_UTILIZATION_CAP = 74

# Settings that the derivative adds to the layout scripts. Each defaults to
# off there, so releases 1.0 to 1.2 build as before.
COMPACT_LEVEL_ENV = OUTLINE_FILE=$(COMPACT_OUTLINE) MACRO_PLACEMENT=compact/macros.tcl \
                    PLACE_DENSITY=0.70 PLACE_ROUTABILITY=1 SPARE_CELLS=1 PDN_SRAM_MESH=1 \
                    GROUTE_ADJUST=M5-M7:0.15

COMPACT_VARS     = FLOW_DIR=$(COMPACT_DIR) RTL_LIST=$(ECO_SRC)/rtl/files.f \
                   OUTLINE_FILE=$(COMPACT_OUTLINE) OUTLINE_ARGS='$(COMPACT_OUTLINE_ARGS)' \
                   LEVEL_INPUTS='compact/macros.tcl' UTILIZATION_CAP=$(COMPACT_UTILIZATION_CAP) \
                   GRADE_ENV='$(COMPACT_LEVEL_ENV)'
COMPACT_MAKE     = $(MAKE) --no-print-directory $(COMPACT_VARS)
COMPACT_STAGES   = synth floorplan place cts groute route final gds layout-picture eco check-placed

.PHONY: $(addprefix compact-,$(COMPACT_STAGES))

$(addprefix compact-,$(COMPACT_STAGES)): $(ECO_STAMP)
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# The views, with the map of the spare-cell groups beside them
.PHONY: compact-views

compact-views: $(ECO_STAMP)
	$(COMPACT_MAKE) views
	python3 scripts/spare_cells.py map --def $(COMPACT_DIR)/final/enfield_dls.def --out $(COMPACT_DIR)/views/spare_cells.csv
	python3 scripts/view_manifest.py $(COMPACT_DIR)/views

COMPACT_FINAL_DIR = $(COMPACT_DIR)/final
COMPACT_CHECK_DIR = $(COMPACT_DIR)/checks
COMPACT_VIEWS_OUT = views_1.3
COMPACT_RESET_TABLE = Asynchronous reset pins of release 1.3

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Written once by the outline script from the derivative's synthesized
# netlist and committed before placement; the floorplan reads the committed
# file. compact-outline writes it again, for review after a change of the
# synthesized netlist.
.PHONY: compact-outline

compact-outline: $(ECO_STAMP)
	$(COMPACT_MAKE) $(COMPACT_DIR)/outline.tcl
	{ echo "# The compact derivative's outline, committed before placement and fixed from"; \
	  echo "# here on; written by flow/outline.py $(COMPACT_OUTLINE_ARGS)"; \
	  echo "# from the derivative's synthesized netlist below."; \
	  cat $(COMPACT_DIR)/outline.tcl; } > $(COMPACT_OUTLINE)
	@cat $(COMPACT_OUTLINE)

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

.PHONY: compact-views-commit

compact-views-commit: compact-views
	mkdir -p $(COMPACT_VIEWS_OUT)
	cp $(addprefix $(COMPACT_DIR)/views/,$(VIEW_TEXT) spare_cells.csv) $(COMPACT_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Floorplan, placed design, early sign-off and equivalence
# ----------------------------------------------------------------------------

.PHONY: compact-check-floorplan compact-early compact-equivalence

compact-check-floorplan: compact-place
	python3 scripts/check_floorplan.py --floorplan $(COMPACT_DIR)/1_floorplan.def --placed $(COMPACT_DIR)/2_place.def \
	    --limits $(COMPACT_LIMITS) --outline $(COMPACT_OUTLINE) --macro-script compact/macros.tcl --sram-mesh \
	    --queue-near u_sequencer 20
	python3 scripts/spare_cells.py check --def $(COMPACT_DIR)/2_place.def

compact-early: compact-place
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_DIR)/2_place.def --out build/signoff-early-compact

compact-equivalence: compact-place
	$(COMPACT_MAKE) equivalence CHECK_DB=$(COMPACT_DIR)/2_place.odb CHECK_DIR=$(COMPACT_DIR)/checks_placed

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.3
# ----------------------------------------------------------------------------

.PHONY: compact-checks compact-check-run compact-signoff compact-spare-check

# The project's checks of release 1.0 on the derivative's database, with
# every register on a chain, the core_clk chains within one flop of each
# other, the utilization cap of the derivative, and the spare cells.
compact-checks: compact-views
	$(COMPACT_MAKE) compact-check-run

compact-spare-check: compact-final
	python3 scripts/spare_cells.py check --def $(COMPACT_FINAL_DIR)/enfield_dls.def

compact-check-run:
	@test "$(FLOW_DIR)" = $(COMPACT_DIR) || { echo "compact-check-run: runs in the derivative's make, not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	python3 scripts/spare_cells.py check --def $(COMPACT_FINAL_DIR)/enfield_dls.def || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(COMPACT_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(COMPACT_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(COMPACT_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(COMPACT_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(COMPACT_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory array-check ARRAY_FINAL=$(COMPACT_FINAL_DIR) ARRAY_DIR=$(COMPACT_CHECK_DIR)/array || status=1; \
	exit $$status

compact-signoff: compact-views
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(COMPACT_SIGNOFF)

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# The worst setup slack of each path class of the plan at placement,
# global route and the final database, in $(COMPACT_DIR)/reports/*_classes.rpt
.PHONY: compact-classes compact-classes-run

compact-classes: compact-final
	$(COMPACT_MAKE) compact-classes-run

compact-classes-run:
	@test "$(FLOW_DIR)" = $(COMPACT_DIR) || { echo "compact-classes-run: runs in the derivative's make, not on $(FLOW_DIR)"; exit 1; }
	for stage in 2_place 4_groute final/enfield_dls; do \
	    CLASS_STAGE=$$stage $(PNR_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/classes_$$(basename $$stage).log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/logs/classes_$$(basename $$stage).log; exit 1; }; \
	done
	@cat $(FLOW_DIR)/reports/2_place_classes.rpt $(FLOW_DIR)/reports/4_groute_classes.rpt $(FLOW_DIR)/reports/enfield_dls_classes.rpt
