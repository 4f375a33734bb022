# Wrong on purpose: one load names a port that the block does not have
source [file join [file dirname [info script]] .. .. .. flow constraints func.sdc]
set_load 5 [get_ports cmp_status]
