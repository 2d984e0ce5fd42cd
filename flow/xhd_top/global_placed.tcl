# scan chains
source $::env(XHD_ROOT)/flow/scripts/top_scan_chains.tcl
top_scan_chains
