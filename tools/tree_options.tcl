# ----------------------------------------------------------------------------
# tree_options.tcl  Clock tree options beyond OpenROAD's own
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup timing, up to a tenth of the
# shortest period, unless -max_skew bounds it. OpenROAD's builder takes no
# bound and balances the tree as tightly as it can.
proc tree_options {skew} {
    list -max_skew $skew
}
