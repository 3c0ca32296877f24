# ----------------------------------------------------------------------------
# compact_eco.mk
# Release 1.4: the metal-only ALERT change on the routed release 1.3 layout
# ----------------------------------------------------------------------------
# Included from the Makefile after compact/compact.mk. Release 1.4's patches
# are applied to a copy of release 1.1's patched sources in
# build/compact_eco/src, so that release 1.1's ECO sources, which are also
# release 1.3's RTL, stay as they are. The layout stage starts from release
# 1.3's routed database in build/compact/final and writes build/compact_eco
# alone.

CE_DIR       = build/compact_eco
CE_SRC       = $(CE_DIR)/src
CE_STAMP     = $(CE_SRC)/patched
CE_PATCHES   = compact_eco/rtl.patch $(wildcard compact_eco/tb.patch)
CE_NETLIST   = $(CE_DIR)/synth/enfield_dls.v
CE_SIGNOFF   = signoff/enfield_dls_compact_eco.toml

.PHONY: compact-eco-sources compact-eco-synth

compact-eco-sources: $(CE_STAMP)
compact-eco-synth: $(CE_NETLIST)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.1's patched copy, then release 1.4's patches. The file lists
# name the copies, so that no file of another release is read by mistake.
$(CE_STAMP): $(ECO_STAMP) $(CE_PATCHES) compact_eco/compact_eco.mk
	rm -rf $(CE_SRC)
	mkdir -p $(CE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CE_SRC)/
	for patch in $(CE_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(CE_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's|$(ECO_SRC)/|$(CE_SRC)/|' $(CE_SRC)/rtl/files.f $(CE_SRC)/tb/bench.f
	! grep -q '$(ECO_SRC)/' $(CE_SRC)/rtl/files.f $(CE_SRC)/tb/bench.f
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Release 1.1's script and settings. The netlist is the reference of the
# equivalence check (files.synth) and the source from which the stage
# derives the patch; it is not placed.
$(CE_NETLIST): $(CE_STAMP) tools/synth.tcl tools/tools.mk $(SDC_FILES) flow/unit_summary.py
	mkdir -p $(CE_DIR)/synth $(CE_DIR)/logs
	$(call SYNTH_RUN_AT,$(CE_SRC)/rtl/files.f,$(CE_DIR)) > $(CE_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(CE_DIR)/logs/1_synth.log; exit 1; }
	python3 flow/unit_summary.py $@ $(CE_DIR)/synth/units.json

# ----------------------------------------------------------------------------
# Metal-only stage on release 1.3's routed layout
# ----------------------------------------------------------------------------

# plan checks the patch against release 1.3's netlist and the spare cells
# in reach; the estimate times the paths through the spare gates before
# anything is wired; cut takes the changed pins off their old nets; route
# wires the changed nets alone around the held ones; splice puts the new
# wire into the cut DEF; final checks, extracts and times the result.
CE_START_DIR  = $(COMPACT_FINAL_DIR)
CE_START_DEF  = $(CE_START_DIR)/enfield_dls.def
CE_PATCH_FILE = compact_eco/patch.toml
CE_PATCH_DIR  = $(CE_DIR)/patch
CE_PLAN       = $(CE_PATCH_DIR)/plan.json
CE_ESTIMATE   = $(CE_DIR)/reports/estimate.rpt
CE_CUT_DEF    = $(CE_PATCH_DIR)/cut.def
CE_ROUTED_DEF = $(CE_PATCH_DIR)/routed.def
CE_SPLICED    = $(CE_PATCH_DIR)/spliced.def
CE_FINAL_DIR  = $(CE_DIR)/final
CE_FINAL_DEF  = $(CE_FINAL_DIR)/enfield_dls.def
CE_FINAL_GDS  = $(CE_FINAL_DIR)/enfield_dls.gds
CE_STAGE_ENV  = ECO_DIR=$(CE_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOK_FILE)

.PHONY: compact-eco-plan compact-eco-estimate compact-eco-layout compact-eco-gds

# Release 1.3's routed layout comes from its own make; the stage only reads it
compact-eco-plan: compact-final
	$(MAKE) --no-print-directory $(CE_PLAN)
compact-eco-estimate: compact-final
	$(MAKE) --no-print-directory $(CE_ESTIMATE)
compact-eco-layout: compact-final
	$(MAKE) --no-print-directory $(CE_FINAL_DEF)
compact-eco-gds: compact-final
	$(MAKE) --no-print-directory $(CE_FINAL_GDS)

$(CE_PLAN): $(CE_PATCH_FILE) $(CE_START_DEF) flow/metal_eco.py
	mkdir -p $(CE_PATCH_DIR) $(CE_DIR)/logs
	python3 flow/metal_eco.py plan --patch $(CE_PATCH_FILE) --def $(CE_START_DEF) \
	    --netlist $(CE_START_DIR)/enfield_dls.v --dir $(CE_PATCH_DIR) > $(CE_DIR)/logs/7_plan.log \
	    || { cat $(CE_DIR)/logs/7_plan.log; exit 1; }
	grep -v "^PASS" $(CE_DIR)/logs/7_plan.log

$(CE_ESTIMATE): $(CE_PLAN) flow/metal_eco_estimate.tcl $(STAGE_SCRIPTS)
	$(CE_STAGE_ENV) $(call PNR_RUN_AT,build/compact) flow/metal_eco_estimate.tcl > $(CE_DIR)/logs/7_estimate.log 2>&1 \
	    || { tail -20 $(CE_DIR)/logs/7_estimate.log; exit 1; }
	grep -v "^     " $@

$(CE_CUT_DEF): $(CE_PLAN)
	python3 flow/metal_eco.py cut --dir $(CE_PATCH_DIR) --def $(CE_START_DEF) --out $@ > $(CE_DIR)/logs/8_cut.log \
	    || { cat $(CE_DIR)/logs/8_cut.log; exit 1; }

$(CE_ROUTED_DEF): $(CE_CUT_DEF) flow/metal_eco_route.tcl
	rm -f $@
	$(CE_STAGE_ENV) $(PNR_TOOL) -exit flow/metal_eco_route.tcl > $(CE_DIR)/logs/8_route.log 2>&1 \
	    || { tail -20 $(CE_DIR)/logs/8_route.log; exit 1; }
	test -f $@

$(CE_SPLICED): $(CE_ROUTED_DEF)
	python3 flow/metal_eco.py splice --dir $(CE_PATCH_DIR) --def $(CE_CUT_DEF) --routed $(CE_ROUTED_DEF) \
	    --out $@ > $(CE_DIR)/logs/8_splice.log || { cat $(CE_DIR)/logs/8_splice.log; exit 1; }

$(CE_PATCH_DIR)/wires.tcl: $(CE_SPLICED)
	python3 flow/metal_eco.py wires --dir $(CE_PATCH_DIR) --def $(CE_SPLICED) --out $@

$(CE_FINAL_DEF): $(CE_PATCH_DIR)/wires.tcl $(CE_ESTIMATE) flow/metal_eco_final.tcl $(STAGE_SCRIPTS)
	$(CE_STAGE_ENV) $(call PNR_RUN_AT,$(COMPACT_DIR)) flow/metal_eco_final.tcl > $(CE_DIR)/logs/9_final.log 2>&1 \
	    || { tail -20 $(CE_DIR)/logs/9_final.log; exit 1; }
	grep "^metal_eco:" $(CE_DIR)/logs/9_final.log

$(CE_FINAL_GDS): $(CE_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(CE_FINAL_DEF) -rd gds=$@ > $(CE_DIR)/logs/9_gds.log 2>&1 \
	    || { tail -20 $(CE_DIR)/logs/9_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the chip
# ----------------------------------------------------------------------------

# Release 1.3's view scripts on the stage's folder. The pins are held, so
# the pin order is release 1.3's; the spare map marks the cells taken.
CE_VIEWS_DIR  = $(CE_DIR)/views
CE_VIEW_LIBS  = $(foreach pvt,ss tt ff,$(CE_VIEWS_DIR)/enfield_dls_$(pvt).lib)
CE_VIEW_SDCS  = $(foreach mode,func shift,$(CE_VIEWS_DIR)/enfield_dls_$(mode).sdc)
CE_HEADER     = Generated by $(1) on the routed enfield_dls release 1.4. Do not edit.
CE_VIEWS_OUT  = views_1.4
CE_TAKEN      = $(CE_PATCH_DIR)/spare_taken.csv

.PHONY: compact-eco-views compact-eco-views-commit

compact-eco-views: compact-final
	$(MAKE) --no-print-directory $(CE_VIEWS_DIR)/MANIFEST.txt

$(CE_VIEWS_DIR)/MANIFEST.txt: $(CE_VIEWS_DIR)/enfield_dls.lef $(CE_VIEW_LIBS) $(CE_VIEW_SDCS) $(CE_FINAL_GDS) \
                              $(CE_VIEWS_DIR)/spare_cells.csv scripts/view_manifest.py
	cp $(CE_FINAL_GDS) $(CE_VIEWS_DIR)/enfield_dls.gds
	python3 scripts/view_manifest.py $(CE_VIEWS_DIR)

$(CE_VIEWS_DIR)/spare_cells.csv: $(CE_FINAL_DEF) scripts/spare_cells.py
	mkdir -p $(CE_VIEWS_DIR)
	python3 scripts/spare_cells.py map --def $(CE_FINAL_DEF) --taken $(CE_TAKEN) --out $@

$(CE_VIEWS_DIR)/enfield_dls.lef: $(CE_FINAL_DEF) flow/views.tcl $(STAGE_SCRIPTS)
	mkdir -p $(CE_VIEWS_DIR)
	cp $(COMPACT_DIR)/pin_order.csv $(CE_DIR)/pin_order.csv
	$(call PNR_RUN_AT,$(CE_DIR)) flow/views.tcl > $(CE_DIR)/logs/10_views.log 2>&1 || { tail -20 $(CE_DIR)/logs/10_views.log; exit 1; }
	$(VIEW_STAMP) $@ "$(call CE_HEADER,flow/views.tcl)" || { rm -f $@; exit 1; }

# One corner a session
$(CE_VIEWS_DIR)/enfield_dls_%.lib: $(CE_FINAL_DEF) flow/timing_view.tcl $(STAGE_SCRIPTS)
	mkdir -p $(CE_VIEWS_DIR)
	VIEW_CORNER=$(VIEW_CORNER_$*) $(call PNR_RUN_AT,$(CE_DIR)) flow/timing_view.tcl > $(CE_DIR)/logs/10_view_$*.log 2>&1 || { tail -20 $(CE_DIR)/logs/10_view_$*.log; exit 1; }
	$(VIEW_STAMP) $@ "$(call CE_HEADER,flow/timing_view.tcl)" || { rm -f $@; exit 1; }

$(CE_VIEWS_DIR)/enfield_dls_%.sdc: $(CE_FINAL_DEF) flow/mode_sdc.tcl $(STAGE_SCRIPTS)
	mkdir -p $(CE_VIEWS_DIR)
	VIEW_MODE=$* $(call PNR_RUN_AT,$(CE_DIR)) flow/mode_sdc.tcl > $(CE_DIR)/logs/10_sdc_$*.log 2>&1 || { tail -20 $(CE_DIR)/logs/10_sdc_$*.log; exit 1; }
	$(VIEW_STAMP) $@ "$(call CE_HEADER,flow/mode_sdc.tcl from constraints/enfield_dls_$*.sdc)" || { rm -f $@; exit 1; }

compact-eco-views-commit: compact-eco-views
	mkdir -p $(CE_VIEWS_OUT)
	cp $(addprefix $(CE_VIEWS_DIR)/,$(VIEW_TEXT) spare_cells.csv) $(CE_VIEWS_OUT)/

# ----------------------------------------------------------------------------
# Project checks and sign-off of release 1.4
# ----------------------------------------------------------------------------

CE_CHECK_DIR = $(CE_DIR)/checks
CE_VARS      = FLOW_DIR=$(CE_DIR) RTL_LIST=$(CE_SRC)/rtl/files.f OUTLINE_FILE=$(COMPACT_OUTLINE) \
               UTILIZATION_CAP=$(COMPACT_UTILIZATION_CAP)
CE_HELD      = V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: compact-eco-checks compact-eco-check-run compact-eco-signoff compact-eco-drop-in compact-eco-shapes

# Release 1.3's checks on the stage's database. The chains are release
# 1.3's, so the scan check reads release 1.3's chain report; the spare
# check reads the stage's list of taken cells.
compact-eco-checks: compact-eco-views
	$(MAKE) --no-print-directory compact-eco-check-run $(CE_VARS)

compact-eco-check-run:
	@test "$(FLOW_DIR)" = $(CE_DIR) || { echo "compact-eco-check-run: runs on $(CE_DIR), not on $(FLOW_DIR)"; exit 1; }
	status=0; \
	$(CLOCK_TREE_CHECK) || status=1; \
	( $(SRAM_PATHS) ) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(UTILIZATION_CHECK) || status=1; \
	$(PIN_OFFSET_CHECK) || status=1; \
	python3 scripts/spare_cells.py check --def $(CE_FINAL_DEF) --taken $(CE_TAKEN) || status=1; \
	$(MAKE) --no-print-directory scan-check FLOW_DIR=$(COMPACT_DIR) CHECK_DB=$(CE_FINAL_DIR)/enfield_dls.odb CHECK_DIR=$(CE_CHECK_DIR) \
	    SCAN_CHECK_ARGS="--all-registers --balance 1" || status=1; \
	$(MAKE) --no-print-directory reset-check CHECK_DIR=$(CE_CHECK_DIR) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(CE_CHECK_DIR)/views_check \
	    VIEWS_CHECK_TABLE="$(COMPACT_RESET_TABLE)" || status=1; \
	$(MAKE) --no-print-directory array-check ARRAY_FINAL=$(CE_FINAL_DIR) ARRAY_DIR=$(CE_CHECK_DIR)/array || status=1; \
	$(MAKE) --no-print-directory compact-eco-drop-in || status=1; \
	$(MAKE) --no-print-directory compact-eco-shapes || status=1; \
	exit $$status

# A drop-in for release 1.3: the LEF and pin order equal release 1.3's
# committed ones, header aside, and every port's timing arc lies within
# 1 ps of release 1.3's at SS, TT and FF.
compact-eco-drop-in:
	mkdir -p $(CE_CHECK_DIR)
	@status=0; \
	for view in enfield_dls.lef pin_order.csv; do \
	    test -s $(COMPACT_VIEWS_OUT)/$$view && test -s $(CE_VIEWS_DIR)/$$view || { echo "compact-eco-drop-in: FAIL, $$view missing"; status=1; continue; }; \
	    tail -n +2 $(COMPACT_VIEWS_OUT)/$$view > $(CE_CHECK_DIR)/reference_$$view; \
	    tail -n +2 $(CE_VIEWS_DIR)/$$view > $(CE_CHECK_DIR)/eco_$$view; \
	    if cmp -s $(CE_CHECK_DIR)/reference_$$view $(CE_CHECK_DIR)/eco_$$view; then \
	        echo "compact-eco-drop-in: $$view equals $(COMPACT_VIEWS_OUT)/$$view ($$(wc -l < $(CE_CHECK_DIR)/eco_$$view) lines)"; \
	    else \
	        echo "compact-eco-drop-in: FAIL, $$view differs from $(COMPACT_VIEWS_OUT)/$$view"; \
	        diff $(CE_CHECK_DIR)/reference_$$view $(CE_CHECK_DIR)/eco_$$view | head -5; \
	        status=1; \
	    fi; \
	done; \
	for pvt in ss tt ff; do \
	    python3 scripts/lib_arcs_same.py --reference $(COMPACT_VIEWS_OUT)/enfield_dls_$$pvt.lib \
	        --candidate $(CE_VIEWS_DIR)/enfield_dls_$$pvt.lib --tolerance-ps 1 || status=1; \
	done; \
	exit $$status

# Shapes that the change drew, per layer, against release 1.3's routed DEF;
# fails if a held layer changed
compact-eco-shapes:
	mkdir -p $(CE_DIR)/reports
	python3 scripts/def_layer_diff.py --start $(CE_START_DEF) --final $(CE_FINAL_DEF) --held $(CE_HELD) \
	    --out $(CE_DIR)/reports/layer_diff.rpt

compact-eco-signoff: compact-eco-views
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(CE_SIGNOFF)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The taken spare cells and the changed nets are marked over the units
CE_LAYOUT_PNG = $(CE_DIR)/reports/layout.png

.PHONY: compact-eco-layout-picture

compact-eco-layout-picture: compact-eco-layout
	$(MAKE) --no-print-directory $(CE_LAYOUT_PNG)

$(CE_LAYOUT_PNG): $(CE_FINAL_DEF) flow/layout_picture.py
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['changed_nets']))" $(CE_PLAN) \
	    > $(CE_PATCH_DIR)/changed_nets.txt
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py -rd def=$(CE_FINAL_DEF) -rd png=$@ \
	    -rd taken=$(CE_TAKEN) -rd nets=$(CE_PATCH_DIR)/changed_nets.txt

# ----------------------------------------------------------------------------
# DRC windows of the change
# ----------------------------------------------------------------------------

# The sign-off DRC deck draws 38 of the die's 187 windows. The whole run
# (its default draw) and the runs with the seeds below draw, between them,
# every window that holds a new shape of the change (R19); the script fails
# if a new shape lies in no drawn window.
CE_DRC_SEEDS = 1 2 3
CE_DRC_RUNS  = build/signoff/enfield_dls_compact_eco $(foreach seed,$(CE_DRC_SEEDS),build/signoff-drc-seed-$(seed))
CE_DRC_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: compact-eco-drc-seeds compact-eco-drc-windows

compact-eco-drc-seeds:
	status=0; pids=""; \
	for seed in $(CE_DRC_SEEDS); do \
	    signoff run $(CE_SIGNOFF) --only drc --seed $$seed -j 4 --out build/signoff-drc-seed-$$seed \
	        > build/signoff-drc-seed-$$seed.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^SIGNOFF\|^PASS  drc\|^FAIL  drc" $(foreach seed,$(CE_DRC_SEEDS),build/signoff-drc-seed-$(seed).log); \
	exit $$status

compact-eco-drc-windows: compact-eco-drc-seeds
	$(CE_DRC_PYTHON) scripts/drc_windows.py --start $(CE_START_DEF) --final $(CE_FINAL_DEF) \
	    --nets $(CE_PATCH_DIR)/changed_nets.txt --runs $(CE_DRC_RUNS) --report $(CE_DIR)/reports/drc_windows.rpt
