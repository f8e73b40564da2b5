# Global route of both levels: repair_design aims ROUTE_SLEW_MARGIN percent
# under the slew limit here, against SLEW_MARGIN after placement. The global
# route estimate leaves out coupling, and a 104-pin reset net that it put
# under 182 ps (a margin of 20%) read 261 ps against the limit of 227 ps
# once extracted (filter_part, route-5).
if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
  set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
  utl::info FLW 750 "slew margin at global route: $::env(SLEW_MARGIN)%"
}
