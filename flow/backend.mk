# ----------------------------------------------------------------------------
# backend.mk
# Clock tree, routing, GDS, views and sign-off targets
# ----------------------------------------------------------------------------
# Included from the Makefile after flow/flow.mk.

CTS_DB       = $(FLOW_DIR)/3_cts.odb
GROUTE_DB    = $(FLOW_DIR)/4_groute.odb
ROUTED_DB    = $(FLOW_DIR)/5_route.odb
FINAL_DIR    = $(FLOW_DIR)/final
FINAL_DEF    = $(FINAL_DIR)/enfield_dls.def
FINAL_GDS    = $(FINAL_DIR)/enfield_dls.gds
VIEWS_DIR    = $(FLOW_DIR)/views
REPORT_DIR   = $(FLOW_DIR)/reports
LAYOUT_PNG   = $(REPORT_DIR)/layout.png
SIGNOFF      = signoff/enfield_dls.toml
SIGNOFF_ARGS ?=

STAGE_SCRIPTS = flow/setup.tcl flow/constraints.tcl flow/timing.tcl tools/tools.mk $(PNR_HOOK_FILE) $(SDC_FILES)

.PHONY: cts groute route final gds layout-picture views eco signoff clean-backend

cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTED_DB)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
layout-picture: $(LAYOUT_PNG)
views: $(VIEWS_DIR)/enfield_dls.lef

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(CTS_DB): $(PLACED) flow/cts.tcl $(STAGE_SCRIPTS)
	mkdir -p $(FLOW_DIR)/logs $(REPORT_DIR)
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/logs/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/4_cts.log; exit 1; }

$(GROUTE_DB): $(CTS_DB) flow/groute.tcl $(STAGE_SCRIPTS)
	$(PNR_RUN) flow/groute.tcl > $(FLOW_DIR)/logs/5_groute.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_groute.log; exit 1; }

$(ROUTED_DB): $(GROUTE_DB) flow/route.tcl $(STAGE_SCRIPTS)
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/logs/6_route.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(FINAL_DEF): $(ROUTED_DB) flow/final.tcl $(STAGE_SCRIPTS)
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) flow/final.tcl > $(FLOW_DIR)/logs/7_final.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_final.log; exit 1; }

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(FINAL_DEF) -rd gds=$@ > $(FLOW_DIR)/logs/8_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/8_gds.log; exit 1; }

$(LAYOUT_PNG): $(FINAL_GDS) flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL_GDS) -rd png=$@

clean-backend:
	rm -rf $(CTS_DB) $(GROUTE_DB) $(ROUTED_DB) $(FINAL_DIR) $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Views for the chip
# ----------------------------------------------------------------------------

VIEW_LIBS      = $(foreach pvt,ss tt ff,$(VIEWS_DIR)/enfield_dls_$(pvt).lib)
VIEW_CORNER_ss = slow
VIEW_CORNER_tt = typical
VIEW_CORNER_ff = fast

$(VIEWS_DIR)/enfield_dls.lef: $(FINAL_DEF) flow/views.tcl $(STAGE_SCRIPTS) $(VIEW_LIBS)
	$(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/logs/9_views.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_views.log; exit 1; }

$(VIEWS_DIR)/enfield_dls_%.lib: $(FINAL_DEF) flow/timing_view.tcl $(STAGE_SCRIPTS)
	VIEW_CORNER=$(VIEW_CORNER_$*) $(PNR_RUN) flow/timing_view.tcl > $(FLOW_DIR)/logs/9_view_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/9_view_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing ECO on the final database
# ----------------------------------------------------------------------------

# Rewrites the final database in place when extracted timing misses; the
# GDS and views then follow it.
eco: $(FINAL_DEF) flow/eco.tcl
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/logs/7_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_eco.log; exit 1; }
	grep "^eco:" $(FLOW_DIR)/logs/7_eco.log

# ----------------------------------------------------------------------------
# Layout checks and sign-off
# ----------------------------------------------------------------------------

OUTLINE_USED = $(firstword $(wildcard flow/outline.tcl) $(OUTLINE))

CLOCK_TREE_CHECK  = $(PNR_RUN) scripts/clock_tree_check.tcl > $(FLOW_DIR)/logs/10_clock_tree_check.log 2>&1 \
                    && grep "^clock_tree_check:" $(FLOW_DIR)/logs/10_clock_tree_check.log \
                    || { tail -3 $(FLOW_DIR)/logs/10_clock_tree_check.log; false; }
SLVT_CHECK        = python3 scripts/slvt_share.py $(FINAL_DEF)
UTILIZATION_CHECK = python3 scripts/core_utilization.py $(FINAL_DEF) $(OUTLINE_USED)
PIN_OFFSET_CHECK  = python3 scripts/pin_offsets.py $(FINAL_DEF) $(FLOW_DIR)/pin_order.csv

.PHONY: layout-checks clock-tree-check slvt-check utilization-check pin-offset-check

layout-checks: clock-tree-check slvt-check utilization-check pin-offset-check

clock-tree-check: $(FINAL_DEF)
	$(CLOCK_TREE_CHECK)

slvt-check: $(FINAL_DEF)
	$(SLVT_CHECK)

utilization-check: $(FINAL_DEF)
	$(UTILIZATION_CHECK)

pin-offset-check: $(FINAL_DEF)
	$(PIN_OFFSET_CHECK)

# Every stage is remade from the sources where they changed. The project's
# checks and the whole sign-off run then all run, and any of them fails the
# target. The configuration names the files of build/flow, so no other
# FLOW_DIR is signed off. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(FINAL_GDS) $(LAYOUT_PNG) views
	test "$(FLOW_DIR)" = build/flow || { echo "signoff: $(SIGNOFF) reads build/flow, not $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	$(MAKE) --no-print-directory scan-check CHECK_DB=$(FINAL_DIR)/enfield_dls.odb || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF) || status=1; \
	exit $$status
