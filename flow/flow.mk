# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets of enfield_dls
# ----------------------------------------------------------------------------
# Included from the Makefile. Each stage starts from the saved result of the
# one before and reruns only when its inputs change.

THREADS        ?= 8
FLOW_DIR       ?= build/flow
RTL_LIST       ?= rtl/files.f
LANES          ?=
TOP_PARAMETERS ?= $(if $(LANES),LANES=$(LANES))
SLVT_REPAIR    ?= 0
FUNC_SDC       ?= constraints/enfield_dls_func.sdc
GRADE_ENV      ?=
# A level's own committed outline, the outline script's options and the
# level's floorplan scripts (the compact derivative's); empty for releases
# 1.0 to 1.2, which read flow/outline.tcl.
OUTLINE_FILE   ?=
OUTLINE_ARGS   ?=
LEVEL_INPUTS   ?=
# The speed grade's constraints are inputs of its own stages alone, so that
# a change to them leaves releases 1.0 and 1.1 built.
SDC_FILES       = $(sort $(FUNC_SDC) $(filter-out constraints/enfield_dls_fast_%,$(wildcard constraints/*.sdc)))
RTL_FILES       = $(wildcard rtl/*.sv rtl/*.svh)

include tools/tools.mk

NETLIST   = $(FLOW_DIR)/synth/enfield_dls.v
OUTLINE   = $(FLOW_DIR)/outline.tcl
FLOORPLAN = $(FLOW_DIR)/1_floorplan.odb
PLACED    = $(FLOW_DIR)/2_place.odb

.PHONY: synth floorplan place check-floorplan place-picture clean-flow

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	@test -f $(RTL_LIST) || { echo "flow: no file list $(RTL_LIST)"; exit 1; }
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	$(SYNTH_RUN) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	python3 flow/unit_summary.py $@ $(FLOW_DIR)/synth/units.json

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows the netlist until it is frozen in flow/outline.tcl.
$(OUTLINE): $(NETLIST) flow/outline.py flow/netlist.py
	python3 flow/outline.py $(NETLIST) $@ $(OUTLINE_ARGS)

$(FLOORPLAN): $(NETLIST) $(OUTLINE) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
              flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk $(if $(OUTLINE_FILE),$(OUTLINE_FILE),$(wildcard flow/outline.tcl)) \
              $(LEVEL_INPUTS)
	mkdir -p $(FLOW_DIR)/logs
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(PLACED): $(FLOORPLAN) $(SDC_FILES) flow/setup.tcl flow/constraints.tcl flow/place.tcl flow/scan_stitch.tcl \
           flow/spare_cells.tcl flow/timing.tcl tools/tools.mk
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/2_place.def

place-picture: $(PLACED)
	klayout -zz -r flow/picture.py -rd def=$(FLOW_DIR)/2_place.def -rd png=$(FLOW_DIR)/reports/place.png

clean-flow:
	rm -rf $(FLOW_DIR)
