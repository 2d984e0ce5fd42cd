# M7 straps over the middle of each engine, where the IR analysis feeds its current
# (centre_straps.tcl)
source $::env(XHD_ROOT)/flow/xhd_top/centre_straps.tcl
centre_straps_add
source $::env(XHD_ROOT)/flow/xhd_top/pin_clearance.tcl
source $::env(XHD_ROOT)/flow/xhd_top/bumps.tcl
