# ----------------------------------------------------------------------------
# checks_supply_open.tcl  A memory whose power pin lost its net
# ----------------------------------------------------------------------------
[[$block findInst u_store.u_bank0.u_mem] findITerm VDD] disconnect
