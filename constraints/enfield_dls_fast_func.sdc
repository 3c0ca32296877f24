# ----------------------------------------------------------------------------
# enfield_dls_fast_func.sdc
# Functional mode constraints of the 1105.92 MHz speed grade (release 1.2)
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. Read from the repository root. The grade
# differs from releases 1.0 and 1.1 in the core_clk period alone (9 x
# 122.88 MHz); ring_clk, the margins, the derates and the port budgets in ps
# are theirs. The variable is removed again, so that a later read of the
# release 1.0 file in the same session takes its own period.

set grade_core_period 904.22
source constraints/enfield_dls_func.sdc
unset grade_core_period
