# Repair of the globally placed design
# The stock step has already fixed slew, capacitance and fanout. Long wires
# and setup are repaired here, on the placement's wire estimate, so that
# detailed placement legalizes the new cells. Hold waits for the clock tree.
set options [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
append_env_var options SLEW_MARGIN -slew_margin 1
append_env_var options CAP_MARGIN -cap_margin 1
append_env_var options MATCH_CELL_FOOTPRINT -match_cell_footprint 0
repair_design {*}$options

repair_timing_helper -setup
report_worst_slack -max
report_tns
