# Layout tool's own commands, for the steps that OpenROAD's set does not cover

# Markers left by detailed routing, mended on the routed layout; returns how many remain
proc mend_routing {} {
  return [finish_route]
}
