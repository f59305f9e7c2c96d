# Layout tool hooks

# Give the fan-in query its OpenROAD name
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
