source [file join [file dirname [info script]] .. common scan.tcl]

scan::swap_flops scan_en

# The swap rebuilds every flop under its own name, which drops those flops
# from the SDC's exceptions and leaves them with empty lists. The timer is
# cleared and the synthesis SDC read again on the swapped netlist.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
