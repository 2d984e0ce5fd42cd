# The trunk and delay buffers join no tree that CTS built, so their nets are routed with
# the clock layers like the rest of the tree.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_* [$net getName]] && [$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
  }
}

# Repair at global route takes the worst tenth of the failing endpoints. Over all 406 of
# them it ran for 40 minutes without gain, mostly on wire-bound gate enables (top-route-2).
set ::env(TNS_END_PERCENT) 10
