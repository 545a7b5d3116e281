# The banks' clock tree and the leaves' balance, then repair against the built tree

source [file join [file dirname [info script]] top_bank_clock.tcl]
check_placement -verbose
report_clock_latency -clocks clk -digits 1

source [file join [file dirname [info script]] post_cts.tcl]
