source [file join [file dirname [info script]] .. common scan.tcl]

scan::swap_flops scan_en
