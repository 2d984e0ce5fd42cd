# The level as sign-off times it: its layout, its extracted parasitics, slow and fast.
proc timing_session {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(VIEWS_DB)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
  }
}

# Worst and total slack of setup and hold at each corner in ps, and the endpoints that no
# constraint reaches.
proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      dict set figures $corner $check worst [format %.3f [sta::worst_slack -corner $corner -$side]]
      dict set figures $corner $check total [format %.3f [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set unconstrained 0
  regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $report -> unconstrained
  dict set figures unconstrained $unconstrained
  return $figures
}
