# Repair of the routed design on its extracted wires
# Sign-off extracts the fast corner at minimum RC, which reads hold into the
# banks' write pins about 0.05 ns worse than the flow's nominal extraction,
# so hold is repaired to ECO_HOLD_MARGIN beyond the limit.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_OPTIONS) \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 30 -verbose 0]

# Antennas with a margin
# Sign-off read two nets into partition pins at ratios of 201 and 205
# against 200 where the router's own check found none, so nets within 10%
# of a limit are repaired too, and the changes routed.
repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 30 -verbose 0
check_antennas

# Fill cells
# Decap cells come first, and their Metal1 can meet a pin's access wire in
# the next row's cell, so the router runs once more over them.
filler_placement $::env(ECO_FILL_CELLS)
check_placement
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 30 -verbose 0
check_antennas

write_db $::env(ECO_OUT_ODB)
write_sdc $::env(ECO_OUT_SDC)
