# Wires of the listed nets taken up and routed again
# The router gives the same nets the same routes again, so each is kept to
# a higher layer and above but for its pin access, with the router's own
# set_net_routing. On the one top net that OpenROAD's extraction split, that
# moved the driver's pin access, and the net then extracted whole. The
# lowest layer is REROUTE_BOTTOM_LAYER, so that a net which still comes
# apart can be given another route.
read_db $::env(REROUTE_ODB)
set block [ord::get_db_block]
set file [open $::env(REROUTE_LIST) r]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "Reroute: no net $name."
  }
  odb::dbWire_destroy [$net getWire]
  set_net_routing -layers $::env(REROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) $name
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 30 -verbose 0
check_antennas
write_db $::env(REROUTE_OUT_ODB)
