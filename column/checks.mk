# ----------------------------------------------------------------------------
# checks.mk
# Column forms of the floorplan, pin and array checks
# ----------------------------------------------------------------------------
# Included from column/column.mk. No target here remakes the layout: each
# reads the DEF and GDS in build/column as they stand, and a missing file
# fails. column-checks-fail writes the bad inputs of tests/cases/column to
# COLUMN_BAD and passes only when every check fails on them with the
# message that names the fault.

COL_DIR             ?= build/column
COLUMN_LIMITS       ?= signoff/enfield_dls_column.limits.toml
COLUMN_OUTLINE      ?= column/outline.tcl
COLUMN_FLOORPLAN    ?= $(COL_DIR)/1_floorplan.def
COLUMN_PLACED       ?= $(COL_DIR)/2_place.def
COLUMN_FINAL        ?= $(COL_DIR)/final
COLUMN_PIN_DEF      ?= $(COLUMN_FINAL)/enfield_dls.def
COLUMN_PIN_ORDER    ?= $(COL_DIR)/pin_order.csv
COLUMN_REPORTS      ?= $(COL_DIR)/checks_forms
COLUMN_BAD          ?= $(COL_DIR)/checks_bad
COLUMN_THREADS      ?= 4
COLUMN_CASES         = tests/cases/column
COLUMN_FP_ARGS       = --column --limits $(COLUMN_LIMITS) --outline $(COLUMN_OUTLINE) \
                       --macro-script column/macros.tcl --sram-mesh --queue-near u_sequencer 20
COLUMN_ARRAY         = $(MAKE) --no-print-directory array-check ARRAY_COLUMN=1 ARRAY_THREADS=$(COLUMN_THREADS)
COLUMN_EXPECT        = sh $(COLUMN_CASES)/expect_fail.sh

.PHONY: column-check-floorplan column-pin-offsets column-array-check column-check-forms column-checks-fail

# ----------------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------------

column-check-floorplan:
	mkdir -p $(COLUMN_REPORTS)
	@status=0; \
	python3 scripts/check_floorplan.py --floorplan $(COLUMN_FLOORPLAN) --placed $(COLUMN_PLACED) $(COLUMN_FP_ARGS) \
	    > $(COLUMN_REPORTS)/check_floorplan.rpt 2>&1 || status=1; \
	cat $(COLUMN_REPORTS)/check_floorplan.rpt; \
	python3 scripts/spare_cells.py check --def $(COLUMN_PLACED) || status=1; \
	exit $$status

column-pin-offsets:
	python3 scripts/pin_offsets.py --column $(COLUMN_PIN_DEF) $(COLUMN_PIN_ORDER)

column-array-check:
	$(COLUMN_ARRAY) ARRAY_FINAL=$(COLUMN_FINAL) ARRAY_DIR=$(COLUMN_REPORTS)/array

column-check-forms: column-check-floorplan column-pin-offsets column-array-check

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case runs whatever the others gave, and any one that passes, crashes
# or fails without its message fails the target. The shifted copies take
# the good final layout; the moved pins are written from the good DEFs.
column-checks-fail:
	rm -rf $(COLUMN_BAD)
	mkdir -p $(COLUMN_BAD)
	python3 $(COLUMN_CASES)/move_pin.py $(COLUMN_PLACED) $(COLUMN_BAD)/ring_over_cqi.def 'ring_in_data[3]' --x 64.08
	python3 $(COLUMN_CASES)/move_pin.py $(COLUMN_PIN_DEF) $(COLUMN_BAD)/south_pin_off.def 'ring_out_data[2]' --dx 0.48
	@status=0; \
	$(COLUMN_EXPECT) ring_over_cqi $(COLUMN_BAD)/ring_over_cqi.log \
	    "FAIL ring_band_clear" "ring_in_data[3] at x 64.08 under u_cqi_mem0" "FAIL band_north" -- \
	    python3 scripts/check_floorplan.py --floorplan $(COLUMN_FLOORPLAN) \
	    --placed $(COLUMN_BAD)/ring_over_cqi.def $(COLUMN_FP_ARGS) || status=1; \
	$(COLUMN_EXPECT) south_pin_off $(COLUMN_BAD)/south_pin_off.log \
	    "pin_offsets: FAIL" "ring_out_data[2] is M5 at (6.780," -- \
	    python3 scripts/pin_offsets.py --column $(COLUMN_BAD)/south_pin_off.def $(COLUMN_PIN_ORDER) || status=1; \
	$(COLUMN_EXPECT) south_pin_off_landing $(COLUMN_BAD)/south_pin_off_landing.log \
	    "array_straps: FAIL" "pins seam 1: ring_out_data[2] of copy 0" "does not land on ring_in_data[2] of copy 1" -- \
	    python3 scripts/array_straps.py --column --def $(COLUMN_BAD)/south_pin_off.def || status=1; \
	$(COLUMN_EXPECT) copy_site_east $(COLUMN_BAD)/copy_site_east.log \
	    "array_check: FAIL" "seam 1: the south copy stands 0.054 um off in x" \
	    "straps of copy 0 meet no strap of copy 1" "does not land on strobe_in of copy 1" -- \
	    $(COLUMN_ARRAY) ARRAY_FINAL=$(COLUMN_FINAL) ARRAY_DIR=$(COLUMN_BAD)/array ARRAY_SHIFT_UM=0.054 || status=1; \
	$(COLUMN_EXPECT) copy_row_north $(COLUMN_BAD)/copy_row_north.log \
	    "array_check: FAIL" "seam 1: the outlines overlap by 0.270 um" "seam 2: the outlines leave a gap of 0.270 um" \
	    "copies 0 and 1 from the north overlap by 108.000 x 0.270 um" \
	    "the straps of copies 0 and 1 overlap by 0.270 um" -- \
	    $(COLUMN_ARRAY) ARRAY_FINAL=$(COLUMN_FINAL) ARRAY_DIR=$(COLUMN_BAD)/array ARRAY_SHIFT_Y_UM=0.27 || status=1; \
	if [ $$status -eq 0 ]; then echo "column-checks-fail: PASS, every column form failed on its bad input"; \
	else echo "column-checks-fail: FAIL, a column form passed, crashed or failed without its message"; fi; \
	exit $$status
