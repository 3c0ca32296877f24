..
   ===========================================================================
   r07_final_commit.rst
   Whole sign-off run on the last commit of the first pass
   ===========================================================================

=============================================
R07 Whole sign-off run on the last commit
=============================================

After R06 the bench gained two checks: two slots at the end of the
``directed`` case that catch a wrong served-bytes count, and the exact
edge at which ``ingest_tready`` rises after a core reset. The specification
gained that edge. No RTL or flow file changed. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on commit e3e50df rebuilt the layout, identical to
R06, and ran the whole sign-off in 18.5 minutes. Excerpts are in
``r07_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS enfield_dls: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every figure of R06 repeated. The mutation check caught 28 of the 30
drawn mutants (26 in R06) and 20 of 20 in control logic. The project's
checks passed except the check of the Liberty views, which fails on the two
reset ports by the same 39 to 152 ps as in R06, so ``make signoff`` exits 1
and the macro is not signed off.
