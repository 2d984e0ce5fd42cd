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

# Detailed routing and extraction read the long nets of the merge's output select about 70
# ps slower than global route's estimate (-67.0 ps in sign-off against +2.8 ps here, run
# top-signoff-4), so repair at global route aims 40 ps above zero.
set ::env(SETUP_SLACK_MARGIN) 40

# layer adjustments
# Around the notch corner the guides of run top-route-3 filled half of the M2 to M4 tracks
# on average, while M7 carried 5%, and the first detailed-routing iteration took 80
# minutes. Less capacity on the lower layers moves some routes up; with 0.5 on M2 and M3
# global routing did not converge at the corner. With the current clock structure, whose
# tree nets route on M5 to M7 only, 0.35 on M2 and M3, 0.3 on M4, 0.2 on M5 and M6 and 0.15
# on M7 did not converge either: the overflow at the notch corner and along the strip over
# engine 1 grew again from 269 to 5,429 between the 25th and 35th extra iteration (run
# top-route-10). With 0.25, 0.25, 0.2, 0.1, 0.1 and 0.05, on the same tree database, it
# converged after 14 extra iterations, with M2 to M4 at 17 to 19% of their derated tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.05
