# Wrong on purpose: the completion outputs lose their output delay
source [file join [file dirname [info script]] .. .. .. flow constraints func.sdc]
unset_output_delay -clock clk [get_ports cmp_*]
