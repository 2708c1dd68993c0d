#!/usr/bin/env python3
"""Move every flop behind a kit clock gate onto the gate's clock, with GATE or SCE as its enable.

The gate's latch holds the enable while the clock is high, so at each rising edge a gated
flop loads exactly when the enabled flop does. Usage: ungate.py IN.json OUT.json
"""

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$sdff": "$sdffe",
    "$dffsr": "$dffsre",
}


def fail(message):
    sys.exit(f"ungate: {message}")


def ungate(module):
    cells = module["cells"]
    used = [net["bits"] for net in module["netnames"].values()]
    used += [bits for cell in cells.values() for bits in cell["connections"].values()]
    next_bit = 1 + max([b for bits in used for b in bits if isinstance(b, int)], default=1)
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    moved = 0

    for name, gate in gates.items():
        pins = gate["connections"]
        gated = pins["GCLK"]
        if len(gated) != 1 or not isinstance(gated[0], int):
            fail(f"{name}: GCLK is not a single net")

        # enable = GATE | SCE
        enable = [next_bit]
        next_bit += 1
        cells[f"{name}$enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0",
                           "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": enable},
        }

        for other_name, cell in cells.items():
            if cell is gate:
                continue
            for port, bits in list(cell["connections"].items()):
                if gated[0] not in bits:
                    continue
                if port != "CLK" or cell["type"] not in ENABLE_TYPE:
                    fail(f"{name}: gated clock reaches {other_name} port {port} ({cell['type']})")
                if int(str(cell["parameters"].get("CLK_POLARITY", "0")), 2) != 1:
                    fail(f"{name}: {other_name} takes the falling edge of the gated clock")
                cell["type"] = ENABLE_TYPE[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = enable
                cell["connections"]["CLK"] = pins["CLK"]
                moved += 1

        for port in module["ports"].values():
            if gated[0] in port["bits"]:
                fail(f"{name}: gated clock is a module port")
        del cells[name]

    return len(gates), moved


def main():
    if len(sys.argv) != 3:
        fail("usage: ungate.py NETLIST.json OUT.json")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)

    total_gates = 0
    for module_name, module in netlist["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        gates, moved = ungate(module)
        total_gates += gates
        print(f"ungate: {module_name}: {gates} clock gates, {moved} flops moved")
    if total_gates == 0:
        fail("no clock gate found")

    netlist["modules"].pop(GATE_CELL, None)
    with open(sys.argv[2], "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    main()
