#!/usr/bin/env python3
"""Copy of one SRAM model with a stuck-at cell in a single instance."""

import argparse
import pathlib
import re
import sys

CORE_FILE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
CORE_MODULE = "SRAM_2P_behavioral_bm_bist"
STUCK_MODULE = CORE_MODULE + "_stuck"

STUCK_LOGIC = """
// Planted fault
localparam [P_ADDR_WIDTH-1:0] STUCK_ADDRESS = {address};
localparam STUCK_BIT = {bit};
localparam STUCK_VALUE = 1'b{value};

function automatic bit path_has(string path, string word);
    for (int start = 0; start + word.len() <= path.len(); start++)
        if (path.substr(start, start + word.len() - 1) == word)
            return 1;
    return 0;
endfunction

bit stuck_here;
initial begin
    stuck_here = {match};
    if (stuck_here)
        $display("FAULT PLANTED: %m address %0d bit %0d stuck at %b", STUCK_ADDRESS, STUCK_BIT, STUCK_VALUE);
end

function [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] data);
    stuck_cell = data;
    if (stuck_here && address == STUCK_ADDRESS)
        stuck_cell[STUCK_BIT] = STUCK_VALUE;
endfunction

endmodule
"""


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        sys.exit(f"plant_fault: no {what} in the model")
    return result, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-dir", required=True, type=pathlib.Path)
    parser.add_argument("--model", required=True, help="macro, for example RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--instance", required=True, nargs="+",
                        help="words that the path of the faulty instance contains")
    parser.add_argument("--address", type=int, default=165)
    parser.add_argument("--bit", type=int, default=13)
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    wrapper = (args.sram_dir / f"{args.model}.v").read_text()
    core = (args.sram_dir / CORE_FILE).read_text()

    # The copy of the macro instantiates the faulty core in its functional view
    wrapper, _ = replace_once(wrapper, rf"^(\s*){CORE_MODULE}(\s*#)", rf"\1{STUCK_MODULE}\2", "core instance")

    # Every write to the array passes the stuck cell
    core, _ = replace_once(core, rf"^module {CORE_MODULE}\s*\(", f"module {STUCK_MODULE}(", "core module")
    core, writes = replace_once(core, r"mem_arr\[([AB])_ADDR_MUX\] <= (.*);$",
                                r"mem_arr[\1_ADDR_MUX] <= stuck_cell(\1_ADDR_MUX, \2);", "array write")
    if writes != 2:
        sys.exit(f"plant_fault: {writes} array writes in the model, expected one a port")
    match = " && ".join(f'path_has($sformatf("%m"), "{word}")' for word in args.instance)
    logic = STUCK_LOGIC.format(address=args.address, bit=args.bit, value=args.value, match=match)
    core, _ = replace_once(core, r"^endmodule\s*$", logic.replace("\\", "\\\\"), "end of the core")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(wrapper + "\n" + core)


if __name__ == "__main__":
    main()
