# ----------------------------------------------------------------------------
# checks_unconstrained.tcl  Constraints that leave ports untimed
# ----------------------------------------------------------------------------
set sdc tests/cases/unconstrained.sdc
