# layout keeps setup slack in hand on the loop registers for the rounding ECO, by a
# larger setup uncertainty at their clock pins; the sign-off constraints and the
# partition's views never carry it, and an ECO on the routed block is held to the
# sign-off constraints alone
proc loop_reserve {} {
  if {![info exists ::env(LOOP_RESERVE_REGISTERS)] || $::env(LOOP_RESERVE_REGISTERS) eq ""
      || [info exists ::env(VIEWS_DIR)]} {
    return
  }
  # one uncertainty for every group, or one a group
  set values $::env(LOOP_RESERVE_UNCERTAINTY)
  foreach registers $::env(LOOP_RESERVE_REGISTERS) {
    set pins [get_pins -of_objects [get_cells $registers] -filter "is_clock"]
    set_clock_uncertainty -setup [lindex $values 0] $pins
    if {[llength $values] > 1} {
      set values [lrange $values 1 end]
    }
  }
}
