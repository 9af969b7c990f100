# ROUTER'S FINAL FIGURES
# Reads the tracks over the reserve, the edges short of real tracks and the tightest area from the
# output of one global route. Returns an empty list where a figure is missing.
proc global_route_figures {log} {
  set final [lindex [regexp -all -inline {Overflow[ a-z]*: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks} $log] end]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]
      || ![regexp {(\d+) edges short of tracks} $final -> short]} {
    return {}
  }
  if {![regexp {Tightest area .* um: (\d+)% of what detailed routing can fill} $log -> tightest]} {
    return {}
  }
  return [list $overflow $short $tightest]
}
