# ----------------------------------------------------------------------------
# Makefile
# Build targets of the enfield_dls macro
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Clock tree, routing, GDS, views and sign-off
# ----------------------------------------------------------------------------

include flow/backend.mk
include scripts/array.mk
include scripts/mutant_proof/proof.mk
