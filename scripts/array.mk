# ----------------------------------------------------------------------------
# array.mk
# Seam DRC and supply straps of four abutted copies
# ----------------------------------------------------------------------------
# Included from the Makefile. ARRAY_SHIFT_UM and ARRAY_SHIFT_Y_UM move copy
# ARRAY_SHIFT_COPY east and north, so that ARRAY_SHIFT_UM=0.054 gives a row
# with one copy a placement site out. ARRAY_COLUMN=1 stacks the copies north
# to south instead (release 1.7), copy 0 to the north, with its own work
# folder beside the row's. A window across the column's seam holds the SRAM
# edges at the north and south of the die and takes the kit's deck about
# five minutes on one thread, so the column's limit per window is 1200 s.

ARRAY_DIR        ?= build/array
ARRAY_FINAL      ?= build/flow/final
ARRAY_DECK       ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ARRAY_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ARRAY_COPIES     ?= 4
ARRAY_SHIFT_UM   ?= 0
ARRAY_SHIFT_Y_UM ?= 0
ARRAY_SHIFT_COPY ?= 1
ARRAY_MARGIN_UM  ?= 4
ARRAY_THREADS    ?= 4
ARRAY_COLUMN     ?= 0
ARRAY_LIMIT      ?= $(if $(filter 1,$(ARRAY_COLUMN)),1200,300)
ARRAY_FORM        = $(if $(filter 1,$(ARRAY_COLUMN)),column_)
ARRAY_WORK        = $(ARRAY_DIR)/$(ARRAY_FORM)shift_$(ARRAY_SHIFT_UM)_$(ARRAY_SHIFT_Y_UM)
ARRAY_ROW         = --copies $(ARRAY_COPIES) --shift-copy $(ARRAY_SHIFT_COPY) \
                    --shift-um $(ARRAY_SHIFT_UM) --shift-y-um $(ARRAY_SHIFT_Y_UM)$(if $(ARRAY_FORM), --column)

.PHONY: array-check

# The layout is not remade here: a missing GDS or DEF fails the check.
# Both halves run whatever the other gave, and either fails the target.
array-check:
	rm -rf $(ARRAY_WORK)
	mkdir -p $(ARRAY_WORK)
	@status=0; \
	$(ARRAY_PYTHON) scripts/array_check.py --gds $(ARRAY_FINAL)/enfield_dls.gds --def $(ARRAY_FINAL)/enfield_dls.def \
	    --deck $(ARRAY_DECK) --work $(ARRAY_WORK) $(ARRAY_ROW) --margin-um $(ARRAY_MARGIN_UM) \
	    --threads $(ARRAY_THREADS) --limit $(ARRAY_LIMIT) || status=1; \
	$(ARRAY_PYTHON) scripts/array_straps.py --def $(ARRAY_FINAL)/enfield_dls.def $(ARRAY_ROW) \
	    > $(ARRAY_WORK)/array_straps.rpt 2>&1 || status=1; \
	cat $(ARRAY_WORK)/array_straps.rpt; \
	exit $$status
