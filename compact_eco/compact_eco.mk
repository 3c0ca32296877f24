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
