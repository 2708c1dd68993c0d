# Layout options of the router beyond OpenROAD's

# Clock tree
# Unbounded, the router spends skew on timing (0.8 ns in the partition),
# which the port budgets against the mean arrival can't take.
CTS_TOOL_ARGS = -max_skew 0.1

# Repair of a routed design on its extracted wires, with the router's own
# repair command
ECO_SCRIPT = tools/eco_routed.tcl

# Sign-off reads the slow corner with 1.12 times the nominal wire
# capacitance and the fast one with 0.88. At the top, long wires with weak
# drivers then read up to 0.6 ns slower than on the repair's own extraction,
# so its repair keeps a fill share of 0.012: above 0.002, ten times the
# share goes on wire capacitance near the target and where hold would fail
# by it.
ECO_OPTIONS_CAM =
ECO_OPTIONS_TOP = -fill_share 0.012
