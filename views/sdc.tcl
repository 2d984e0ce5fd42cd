source [file join [file dirname [info script]] timing.tcl]
timing_session

# The committed constraints are read in the mode as sign-off reads them, after the tree,
# so that each port budget counts from the register nearest the mean clock arrival.
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_SOURCE)
write_sdc -no_timestamp $::env(VIEWS_SDC)

# figures that the written constraints must give again
set file [open $::env(VIEWS_SDC_TIMING) w]
puts $file [timing_figures]
close $file
