# ----------------------------------------------------------------------------
# checks_unmatched.tcl  Constraints with a name that matches nothing
# ----------------------------------------------------------------------------
set sdc tests/cases/unmatched.sdc
