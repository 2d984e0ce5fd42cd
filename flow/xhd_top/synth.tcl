source $::env(XHD_ROOT)/flow/scripts/scan_swap.tcl
