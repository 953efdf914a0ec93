# ----------------------------------------------------------------------------
# bwt_pass_unmatched.sdc: pass constraints with one that matches nothing
# ----------------------------------------------------------------------------
source constraints/bwt_pass.func.sdc
set_false_path -from [get_ports no_such_port]
