# ----------------------------------------------------------------------------
# unmatched.sdc  Lane constraints with an exception that matches nothing
# ----------------------------------------------------------------------------
source constraints/smj_lane.sdc

# The port was renamed in the RTL; this line still names the old one.
set_false_path -from [get_ports in_ready]
