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
