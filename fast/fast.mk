# ----------------------------------------------------------------------------
# fast.mk
# Release 1.2: the 1105.92 MHz speed grade of release 1.1's function
# ----------------------------------------------------------------------------
# Included from the Makefile after eco/eco.mk. The grade runs every stage of
# the flow again, from synthesis of release 1.1's patched RTL to GDS, in a
# build folder of its own and with its own constraints and settings. Each
# fast-TARGET is the flow's TARGET in a second make that is given them, so
# releases 1.0 and 1.1 keep their folders, settings and results.

FAST_DIR      = build/fast
FAST_SDC      = constraints/enfield_dls_fast_func.sdc
FAST_SIGNOFF  = signoff/enfield_dls_fast.toml

# Settings that the grade adds to the layout scripts. Each defaults to off
# there, so the release 1.0 stages build as before.
FAST_GRADE_ENV = PDN_SRAM_MESH=1

FAST_VARS     = FLOW_DIR=$(FAST_DIR) RTL_LIST=$(ECO_SRC)/rtl/files.f FUNC_SDC=$(FAST_SDC) SLVT_REPAIR=1 \
                GRADE_ENV='$(FAST_GRADE_ENV)'
FAST_MAKE     = $(MAKE) --no-print-directory $(FAST_VARS)
FAST_STAGES   = synth floorplan place cts groute route final gds layout-picture views eco

.PHONY: $(addprefix fast-,$(FAST_STAGES))

$(addprefix fast-,$(FAST_STAGES)): $(ECO_STAMP)
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

FAST_FINAL_DIR = $(FAST_DIR)/final
FAST_CHECK_DIR = $(FAST_DIR)/checks
FAST_VIEWS_OUT = views_1.2
FAST_RESET_TABLE = Asynchronous reset pins of release 1.2

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# Release 1.2's text views are committed in a folder of their own, beside
# release 1.0's in views/ and release 1.1's in views_1.1/.
.PHONY: fast-views-commit

fast-views-commit: fast-views
	mkdir -p $(FAST_VIEWS_OUT)
	cp $(addprefix $(FAST_DIR)/views/,$(VIEW_TEXT)) $(FAST_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Drop-in for release 1.1
# ----------------------------------------------------------------------------

# The grade's abstract must have release 1.1's outline, signal pins and
# supply pins, shape for shape; its obstructions may differ. The pin order
# must be equal too. FAST_SAME_REFERENCE and FAST_SAME_LEF name other files,
# so that the check can be shown to fail on a moved pin.
FAST_SAME_REFERENCE ?= views_1.1
FAST_SAME_LEF       ?= $(FAST_DIR)/views/enfield_dls.lef
FAST_SAME_ORDER     ?= $(FAST_DIR)/views/pin_order.csv

.PHONY: fast-views-same

fast-views-same:
	python3 scripts/lef_same.py --reference $(FAST_SAME_REFERENCE)/enfield_dls.lef --lef $(FAST_SAME_LEF) \
	    --reference-order $(FAST_SAME_REFERENCE)/pin_order.csv --order $(FAST_SAME_ORDER)

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.2
# ----------------------------------------------------------------------------

.PHONY: fast-checks fast-check-run fast-signoff fast-equivalence fast-early

# The project's checks of release 1.0, on the grade's database, with two
# more demands on scan: every register on a chain, and the core_clk
# chains within one flop of each other. fast-check-run has no
# prerequisites, so that it rebuilds nothing; it runs in the second make,
# which has the grade's folder and sources.
fast-checks: fast-views
	$(FAST_MAKE) fast-check-run

fast-check-run:
	@test "$(FLOW_DIR)" = $(FAST_DIR) || { echo "fast-check-run: runs in the grade's make, not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(FAST_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(FAST_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(FAST_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(FAST_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(FAST_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory array-check ARRAY_FINAL=$(FAST_FINAL_DIR) ARRAY_DIR=$(FAST_CHECK_DIR)/array || status=1; \
	$(MAKE) --no-print-directory fast-views-same || status=1; \
	exit $$status

# The frozen entry reads release 1.1's routed DEF, so that is built first
fast-signoff: fast-views eco-gds
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(FAST_SIGNOFF)

# Equivalence of the placed netlist with release 1.1's RTL, and the
# constraints and taps of the placed database, for the landing checks
fast-equivalence: fast-place
	$(FAST_MAKE) equivalence CHECK_DB=$(FAST_DIR)/2_place.odb CHECK_DIR=$(FAST_DIR)/checks_placed

fast-early: fast-place
	signoff run $(FAST_SIGNOFF) --early $(FAST_DIR)/2_place.def --out build/signoff-early-fast

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# The worst setup slack of each path class of the plan (lane stages,
# candidate-list loop, ranking, rate read, register read, average adder,
# grant_tready, ports) at placement, global route and the final database,
# in $(FAST_DIR)/reports/*_classes.rpt
.PHONY: fast-classes fast-classes-run

fast-classes: fast-final
	$(FAST_MAKE) fast-classes-run

fast-classes-run:
	@test "$(FLOW_DIR)" = $(FAST_DIR) || { echo "fast-classes-run: runs in the grade's make, not on $(FLOW_DIR)"; exit 1; }
	for stage in 2_place 4_groute final/enfield_dls; do \
	    CLASS_STAGE=$$stage $(PNR_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/classes_$$(basename $$stage).log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/logs/classes_$$(basename $$stage).log; exit 1; }; \
	done
	@cat $(FLOW_DIR)/reports/2_place_classes.rpt $(FLOW_DIR)/reports/4_groute_classes.rpt $(FLOW_DIR)/reports/enfield_dls_classes.rpt
