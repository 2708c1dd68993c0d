# Layout options of the router beyond OpenROAD's

# Clock tree
# Unbounded, the router spends skew on timing (0.8 ns in the partition),
# which the port budgets against the mean arrival can't take.
CTS_TOOL_ARGS = -max_skew 0.1

# Repair of a routed design on its extracted wires, with the router's own
# repair command
ECO_SCRIPT = tools/eco_routed.tcl

# Sign-off reads the slow corner with 1.12 times the nominal wire
# capacitance and the fast one with 0.88, and the fill bound grounds the
# metal fill on top of that, which added up to 12% to the capacitance of the
# top's weak-driver nets (a nand4_1 on the register read path, 64 to 72 fF).
# Above a share of 0.002, laypnr's repair puts ten times the fill share on
# wire capacitance near the target and where hold would fail by it, so the
# top keeps 0.025: 25% on capacitance, about 1.12 times 1.12, and 0.22 ns of
# the period in hand. With 0.012 (the slow corner alone) the grounded fill
# took setup to -0.144 ns; with 0.025 it keeps +0.235 ns, for 29 more
# cells. The partition, whose fill costs it 0.23 ns of its +0.78 ns, keeps
# the default.
ECO_OPTIONS_CAM =
ECO_OPTIONS_TOP = -fill_share 0.025
