source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
