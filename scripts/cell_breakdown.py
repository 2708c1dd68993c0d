#!/usr/bin/env python3
"""Cells of both levels by unit and kind, and what the layout adds to them."""

import argparse
import collections
import pathlib
import re
import sys

CORE_PERIOD = 8.68
CAMERA_PERIOD = 10.0
APB_PERIOD = 20.0
TAP_PERIOD = 40.0

# Share of its clock's period that a unit's port leaves to the logic outside
PORT_SHARE = 0.25


class BreakdownError(Exception):
    pass


# ==============================================================================
# Units and pieces
# ==============================================================================

# Each entry is synthesized alone. "count" is the number of its places at its
# level, "boxes" the modules left as black boxes, so that a unit holds none of
# the cells of another. Pieces are small parts measured beside the units.
Unit = collections.namedtuple("Unit", "name level top count boxes clocks kind text")

CORE = (("core_clk", "clk", CORE_PERIOD, None),)


def mul_piece(name, a_width, b_width, a_signed, b_signed, high, low):
    """An ovf_mul of one shape, with only the product bits that its place reads."""
    product = a_width + b_width
    return f"""module {name} (
  input  logic clk,
  input  logic rst_n,
  input  logic [{a_width - 1}:0] a,
  input  logic [{b_width - 1}:0] b,
  output logic [{high - low}:0] p
);

  logic [{product - 1}:0] product;

  ovf_mul #(
    .A_WIDTH  ({a_width}),
    .B_WIDTH  ({b_width}),
    .A_SIGNED (1'b{int(a_signed)}),
    .B_SIGNED (1'b{int(b_signed)})
  ) u_mul (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a),
    .b     (b),
    .p     (product)
  );

  assign p = product[{high}:{low}];

endmodule
"""


COLLAR_LINE_BUFFER = """module unit_lb_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_val,
  input  logic        bist_clear,
  output logic        mem_bist_en,
  output logic        mem_a_men,
  output logic        mem_a_wen,
  output logic [7:0]  mem_a_addr,
  output logic [15:0] mem_a_din,
  output logic        mem_b_men,
  output logic        mem_b_ren,
  output logic [7:0]  mem_b_addr,
  input  logic [15:0] mem_b_dout,
  output logic        fail
);

  ovf_collar #(.DATA_WIDTH(16), .ADDR_WIDTH(8)) u_collar (.*);

endmodule
"""

# The three squares of the normal as the release writes them, and as a squarer
# would form them: the products x_i x_j for i < j once at twice the weight,
# and the diagonal x_i at 2^2i. A signed x = -s 2^10 + u squares to
# u^2 + s (2^20 - u 2^11).
SQUARES = """module piece_squares (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [10:0] dx_scaled,
  input  logic signed [10:0] dy_scaled,
  input  logic [9:0]         scale_scaled,
  output logic [21:0]        q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= 22'(dx_scaled * dx_scaled) + 22'(dy_scaled * dy_scaled) + 22'(scale_scaled * scale_scaled);
    end
  end

endmodule
"""

SQUARER = """module piece_squarer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [10:0] dx_scaled,
  input  logic signed [10:0] dy_scaled,
  input  logic [9:0]         scale_scaled,
  output logic [21:0]        q
);

  function automatic logic [21:0] square(input logic [9:0] u);
    logic [21:0] sum;
    sum = '0;
    for (int i = 0; i < 10; i++) begin
      sum = sum + (22'(u[i]) << (2 * i));
      if (i < 9) begin
        sum = sum + ((22'(u >> (i + 1)) & {22{u[i]}}) << (2 * i + 2));
      end
    end
    return sum;
  endfunction

  function automatic logic [21:0] signed_square(input logic [10:0] x);
    return square(x[9:0]) + (x[10] ? 22'((23'd1 << 20) - (23'(x[9:0]) << 11)) : 22'd0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= signed_square(dx_scaled) + signed_square(dy_scaled) + square(scale_scaled);
    end
  end

endmodule
"""

# One row of the depth sums formed along the raster: the x term steps by
# coef_x each pixel and restarts at each row from a row sum that steps by
# coef_y, and the sum is delayed by two stages to meet the height product.
ACCUMULATOR = """module piece_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               row_start,
  input  logic               strip_start,
  input  logic signed [33:0] strip_base,
  input  logic signed [19:0] coef_x,
  input  logic signed [19:0] coef_y,
  output logic signed [33:0] sum_p4
);

  logic signed [33:0] row_sum;
  logic signed [33:0] pixel_sum;
  logic signed [33:0] sum_p3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum <= '0;
      pixel_sum <= '0;
      sum_p3 <= '0;
      sum_p4 <= '0;
    end else begin
      if (strip_start) begin
        row_sum <= strip_base;
      end else if (row_start) begin
        row_sum <= row_sum + 34'(coef_y);
      end
      if (strip_start) begin
        pixel_sum <= strip_base;
      end else if (row_start) begin
        pixel_sum <= row_sum + 34'(coef_y);
      end else if (step) begin
        pixel_sum <= pixel_sum + 34'(coef_x);
      end
      sum_p3 <= pixel_sum;
      sum_p4 <= sum_p3;
    end
  end

endmodule
"""

UNITS = [
    # camera partition
    Unit("cam_projection", "cam", "ovf_cam_proj", 1, ("ovf_cam_recip",), CORE, "unit", None),
    Unit("cam_reciprocal", "cam", "ovf_cam_recip", 1, (), CORE, "unit", None),
    Unit("cam_coefficients", "cam", "ovf_cam_coef", 1, (), CORE, "unit", None),
    Unit("cam_gather", "cam", "ovf_cam_gather", 1, (), CORE, "unit", None),
    Unit("cam_interpolation", "cam", "ovf_cam_interp", 1, (), CORE, "unit", None),
    Unit("cam_ingest", "cam", "ovf_cam_ingest", 1, (), (("cam_clk", "clk", CAMERA_PERIOD, None),), "unit", None),
    Unit("cam_window", "cam", "ovf_cam_window", 1, (), CORE, "unit", None),
    Unit("cam_collar", "cam", "ovf_collar", 4, (), CORE, "unit", None),
    Unit("cam_datapath_rest", "cam", "ovf_cam_datapath", 1,
         ("ovf_cam_coef", "ovf_cam_proj", "ovf_cam_gather", "ovf_cam_interp"), CORE, "unit", None),
    Unit("cam_partition_rest", "cam", "ovf_cam", 1,
         ("ovf_cam_ingest", "ovf_cam_window", "ovf_cam_datapath", "ovf_collar"),
         (("core_clk", "core_clk", CORE_PERIOD, None), ("cam_clk", "cam_clk", CAMERA_PERIOD, "cam_*")), "unit", None),
    # top
    Unit("top_input", "top", "ovf_top_input", 1, (), CORE, "unit", None),
    Unit("top_normal", "top", "ovf_top_normal", 1, ("ovf_rsqrt",), CORE, "unit", None),
    Unit("top_rsqrt", "top", "ovf_rsqrt", 1, (), CORE, "unit", None),
    Unit("top_weight", "top", "ovf_top_weight", 1, (), CORE, "unit", None),
    Unit("top_blend", "top", "ovf_top_blend", 1, ("ovf_divider",), CORE, "unit", None),
    Unit("top_divider", "top", "ovf_divider", 1, (), CORE, "unit", None),
    Unit("top_registers", "top", "ovf_top_regs", 1, (),
         (("core_clk", "core_clk", CORE_PERIOD, None), ("apb_pclk", "apb_pclk", APB_PERIOD, "apb_*")), "unit", None),
    Unit("top_tap", "top", "ovf_tap", 1, (), (("tap_tck", "tck", TAP_PERIOD, None),), "unit", None),
    Unit("top_bist", "top", "ovf_test", 1, ("ovf_tap",),
         (("core_clk", "core_clk", CORE_PERIOD, None), ("tap_tck", "tap_tck", TAP_PERIOD, "tap_*")), "unit", None),
    Unit("top_collar", "top", "unit_lb_collar", 2, (), CORE, "unit", COLLAR_LINE_BUFFER),
    Unit("top_line_buffer", "top", "ovf_linebuf", 2, (),
         (("core_clk", "a_clk", CORE_PERIOD, None), ("core_clk_b", "b_clk", CORE_PERIOD, "b_*")), "unit", None),
    Unit("top_rest", "top", "ovf_top", 1,
         ("ovf_top_regs", "ovf_test", "ovf_top_input", "ovf_linebuf", "ovf_collar", "ovf_cam",
          "ovf_top_normal", "ovf_top_weight", "ovf_top_blend"),
         (("core_clk", "core_clk", CORE_PERIOD, None), ("apb_pclk", "apb_pclk", APB_PERIOD, "apb_*"),
          ("tap_tck", "tap_tck", TAP_PERIOD, "tap_*")), "unit", None),
    # pieces: one multiplier of each shape, as its place reads it
    Unit("piece_mul_20x8", "cam", "piece_mul_20x8", 3, (), CORE, "piece",
         mul_piece("piece_mul_20x8", 20, 8, True, False, 27, 0)),
    Unit("piece_mul_20x12", "cam", "piece_mul_20x12", 3, (), CORE, "piece",
         mul_piece("piece_mul_20x12", 20, 12, True, False, 31, 0)),
    Unit("piece_mul_16x16", "cam", "piece_mul_16x16", 3, (), CORE, "piece",
         mul_piece("piece_mul_16x16", 16, 16, True, False, 31, 0)),
    Unit("piece_mul_18x18", "cam", "piece_mul_18x18", 2, (), CORE, "piece",
         mul_piece("piece_mul_18x18", 18, 18, True, False, 35, 19)),
    Unit("piece_mul_17x17", "cam", "piece_mul_17x17", 1, (), CORE, "piece",
         mul_piece("piece_mul_17x17", 17, 17, False, False, 33, 16)),
    Unit("piece_mul_17x18", "cam", "piece_mul_17x18", 1, (), CORE, "piece",
         mul_piece("piece_mul_17x18", 17, 18, False, False, 34, 17)),
    Unit("piece_lerp", "cam", "ovf_lerp", 3, (), CORE, "piece", None),
    Unit("piece_mul_16x10", "top", "piece_mul_16x10", 4, (), CORE, "piece",
         mul_piece("piece_mul_16x10", 16, 10, False, False, 25, 0)),
    # pieces: the forms that a change would take
    Unit("piece_squares", "top", "piece_squares", 1, (), CORE, "piece", SQUARES),
    Unit("piece_squarer", "top", "piece_squarer", 1, (), CORE, "piece", SQUARER),
    Unit("piece_accumulator", "cam", "piece_accumulator", 3, (), CORE, "piece", ACCUMULATOR),
]

LEVEL_LISTS = {"cam": "rtl/ovf_cam.f", "top": "rtl/ovf_top.f"}


def list_sources(source, file_list):
    """The sources of a file list, as absolute paths into the source tree."""
    path = source / file_list
    if not path.is_file():
        raise BreakdownError(f"no file list {path}")
    files = []
    for line in path.read_text().splitlines():
        for word in re.sub(r"//.*$|#.*$", "", line).split():
            for candidate in (source / word, path.parent / word):
                if candidate.is_file():
                    files.append(candidate.resolve())
                    break
            else:
                raise BreakdownError(f"{path}: no source {word}")
    return files


def unit_constraints(unit):
    lines = [f"# {unit.name}: clocks and port budgets for synthesis alone", ""]
    for name, port, period, _ in unit.clocks:
        lines.append(f"create_clock -name {name} -period {period} [get_ports {port}]")
    if len(unit.clocks) > 1:
        groups = " ".join(f"-group {name}" for name, *_ in unit.clocks)
        lines.append(f"set_clock_groups -asynchronous {groups}")
    lines += [
        "set_clock_uncertainty -setup 0.26 [all_clocks]",
        "set_clock_uncertainty -hold 0.05 [all_clocks]",
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
        "",
        "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]",
        "set_load 0.010 [all_outputs]",
    ]
    first, _, period, _ = unit.clocks[0]
    budget = round(PORT_SHARE * period, 3)
    lines += [
        f"set_input_delay -clock {first} {budget} [all_inputs]",
        f"set_output_delay -clock {first} {budget} [all_outputs]",
    ]
    for name, _, period, ports in unit.clocks[1:]:
        if ports:
            budget = round(PORT_SHARE * period, 3)
            lines.append(f"set_input_delay -clock {name} {budget} [get_ports {{{ports}}}]")
            lines.append(f"set_output_delay -clock {name} {budget} [get_ports {{{ports}}}]")
    return "\n".join(lines) + "\n"


def write_units(source, out):
    """Sources, file lists and constraints of every unit, and units.tsv to drive synthesis."""
    out.mkdir(parents=True, exist_ok=True)
    sources = {level: list_sources(source, path) for level, path in LEVEL_LISTS.items()}
    for level, files in sources.items():
        name = pathlib.Path(LEVEL_LISTS[level]).name
        (out / name).write_text("".join(f"{path}\n" for path in files))

    rows = []
    for unit in UNITS:
        folder = out / unit.name
        folder.mkdir(exist_ok=True)
        files = list(sources[unit.level])
        if unit.text:
            text = folder / f"{unit.top}.sv"
            text.write_text(unit.text)
            files.append(text)
        file_list = folder / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in files))
        constraints = folder / "unit.sdc"
        constraints.write_text(unit_constraints(unit))
        rows.append("\t".join([unit.name, unit.level, unit.top, str(file_list), str(constraints), " ".join(unit.boxes)]))
    (out / "units.tsv").write_text("\n".join(rows) + "\n")


# ==============================================================================
# Cell library
# ==============================================================================

Master = collections.namedtuple("Master", "name cls area pins")

# Kinds of cell by master. A master that none of these names stops the report.
MASTER_KINDS = [
    (r"sg13g2_s?dfrbpq?_\d|sg13g2_sdfbbp_\d", "flop"),
    (r"sg13g2_s?lgcp_\d", "clock gate"),
    (r"sg13g2_dlygate4sd\d_\d", "delay"),
    (r"sg13g2_dl(hq|hr|hrq|lr|lrq)_\d", "latch"),
    (r"sg13g2_buf_\d+", "buffer"),
    (r"sg13g2_inv_\d+", "inverter"),
    (r"sg13g2_tie(hi|lo)", "tie"),
    (r"sg13g2_antennanp", "diode"),
    (r"sg13g2_fill_\d", "fill"),
    (r"sg13g2_decap_\d", "decap"),
    (r"sg13g2_mux[24]_\d", "mux"),
    (r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|o21ai|or[234]|xn?or2|ebufn|einvn)_\d"
     r"|sg13g2_sighold", "logic"),
    (r"RM_IHPSG13_\w+|ovf_cam", "macro"),
]

PHYSICAL = {"fill", "decap"}


def master_kind(name):
    for pattern, kind in MASTER_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    raise BreakdownError(f"unknown cell master {name}")


def read_lef(paths):
    masters = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise BreakdownError(f"no LEF {path}")
        name = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"cls": "", "area": 0.0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["cls"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise BreakdownError("no macros in the LEF files")
    return {name: Master(name, m["cls"], m["area"], m["pins"]) for name, m in masters.items()}


# ==============================================================================
# Netlists
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

Instance = collections.namedtuple("Instance", "name master pins")


def bits_of(tokens, position, ranges):
    """One connection expression from position: its bits, as net names, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(tokens, position, ranges)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.fullmatch(r"\d+'[sS]?[bBhHdDoO].*", token):
        width, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


class Netlist:
    """A flat structural netlist: ports, instances and, for each net, its pins."""

    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            raise BreakdownError(f"no netlist {path}")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text())
        tokens = TOKEN.findall(text)
        self.path = path
        self.ports = {}
        self.instances = {}
        ranges = {}
        modules = 0
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise BreakdownError(f"{path}: more than one module, the netlist must be flat")
                self.top = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = word[1:] if word.startswith("\\") else word
                    if width:
                        ranges[name] = width
                    if token != "wire":
                        self.ports[name] = (token, width)
                position = end + 1
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                raise BreakdownError(f"{path}: an assign statement, which this reader does not take")
            else:
                master = token
                if tokens[position + 1] == "#":
                    depth = 0
                    position += 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                    position -= 1
                name = tokens[position + 1]
                name = name[1:] if name.startswith("\\") else name
                if tokens[position + 2] != "(":
                    raise BreakdownError(f"{path}: cannot read the statement at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise BreakdownError(f"{path}: {name} has a connection by order")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                        position += 1
                        continue
                    bits, position = bits_of(tokens, position, ranges)
                    if tokens[position] != ")":
                        raise BreakdownError(f"{path}: cannot read the connection of {name}.{pin}")
                    pins[pin] = bits
                    position += 1
                if tokens[position + 1] != ";":
                    raise BreakdownError(f"{path}: no ';' after {name}")
                position += 2
                self.instances[name] = Instance(name, master, pins)
        if modules != 1:
            raise BreakdownError(f"{path}: no module")
        self.ranges = ranges

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits


class Graph:
    """Drivers and loads of every net of a netlist, with pin directions from the LEF."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.input_pins = {}
        for instance in netlist.instances.values():
            if instance.master not in masters:
                raise BreakdownError(f"{netlist.path}: {instance.name} is of {instance.master}, which no LEF holds")
            self.kind[instance.name] = master_kind(instance.master)
            pins = masters[instance.master].pins
            self.input_pins[instance.name] = []
            for pin, net in self.pin_bits(instance):
                if pins[pin] == "OUTPUT":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
                    self.input_pins[instance.name].append((pin, net))

    def pin_bits(self, instance):
        """(pin, net) of each bit; a bus of a macro is written from its highest bit down."""
        pins = self.masters[instance.master].pins
        found = []
        for pin, bits in instance.pins.items():
            if pin in pins:
                if len(bits) > 1:
                    raise BreakdownError(f"{self.netlist.path}: {instance.name}.{pin} takes {len(bits)} bits")
                found += [(pin, net) for net in bits]
                continue
            width = sum(1 for name in pins if re.fullmatch(re.escape(pin) + r"\[\d+\]", name))
            if width == 0:
                raise BreakdownError(f"{self.netlist.path}: {instance.master} has no pin {pin}")
            if len(bits) != width:
                raise BreakdownError(f"{self.netlist.path}: {instance.name}.{pin} takes {len(bits)} of {width} bits")
            found += [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(bits)]
        return found

    def inputs(self, name):
        return self.input_pins[name]


# ==============================================================================
# Units of each level
# ==============================================================================

# Rows of each level: label, the row it belongs to, and instance paths. A cell
# goes to the row with the longest path that holds it, and a row's figures
# include those of the rows below it.
ROWS = {
    "cam": [
        ("projection", None, ["u_datapath.u_proj"]),
        ("reciprocal", None, ["u_datapath.u_proj.u_recip"]),
        ("coefficients", None, ["u_datapath.u_coef"]),
        ("gather", None, ["u_datapath.u_gather"]),
        ("interpolation", None, ["u_datapath.u_interp"]),
        ("ingest", None, ["u_ingest"]),
        ("window", None, ["u_window"]),
        ("collars", None, ["u_collar_e0", "u_collar_e1", "u_collar_o0", "u_collar_o1"]),
        ("datapath rest", None, ["u_datapath"]),
        ("partition rest", None, [""]),
        ("banks", "partition rest", ["u_bank_e0", "u_bank_e1", "u_bank_o0", "u_bank_o1"]),
    ],
    "top": [
        ("height input", None, ["u_input"]),
        ("normal", None, ["u_normal"]),
        ("reciprocal square root", "normal", ["u_normal.u_rsqrt"]),
        ("weights", None, ["u_weight"]),
        ("blend and divider", None, ["u_blend"]),
        ("divider", "blend and divider", ["u_blend.u_divider"]),
        ("registers", None, ["u_regs"]),
        ("APB side", "registers", ["u_regs.u_apb_side"]),
        ("register core", "registers", ["u_regs.u_regs_core"]),
        ("TAP", None, ["u_test.u_tap"]),
        ("BIST", None, ["u_test"]),
        ("BIST controller", "BIST", ["u_test.u_bist_ctrl"]),
        ("collars and line buffers", None, ["u_lb_collar0", "u_lb_collar1", "u_linebuf0", "u_linebuf1"]),
        ("rest", None, [""]),
    ],
}

# The units alone that make up each row, with their places at the level
ALONE = {
    "cam": {
        "projection": ["cam_projection"], "reciprocal": ["cam_reciprocal"], "coefficients": ["cam_coefficients"],
        "gather": ["cam_gather"], "interpolation": ["cam_interpolation"], "ingest": ["cam_ingest"],
        "window": ["cam_window"], "collars": ["cam_collar"], "datapath rest": ["cam_datapath_rest"],
        "partition rest": ["cam_partition_rest"],
    },
    "top": {
        "height input": ["top_input"], "normal": ["top_normal", "top_rsqrt"], "reciprocal square root": ["top_rsqrt"],
        "weights": ["top_weight"], "blend and divider": ["top_blend", "top_divider"], "divider": ["top_divider"],
        "registers": ["top_registers"], "TAP": ["top_tap"], "BIST": ["top_bist"],
        "collars and line buffers": ["top_collar", "top_line_buffer"], "rest": ["top_rest"],
    },
}

# What the logic before each register computes, by its name. Logic that feeds
# several kinds goes to the first of products, adders, muxes, other logic.
ENDPOINT_KINDS = [
    (r".*\.u_mul_\w+\.part_(low|high)|.*\.u_product\.part_(low|high)", "products"),
    (r".*\.u_lerp_\w+\.scaled_2", "products"),
    (r"u_normal\.(q|product_x|product_y|product_z)|u_normal\.u_rsqrt\.(correction_3|r1)|u_weight\.dot", "products"),
    (r".*\.u_mul_\w+\.p|.*\.u_product\.p", "adders"),
    (r"u_datapath\.u_proj\.(lower_p5|lower_carry_p5|upper_xy_p5|upper_hc_p5|u8_pipe|v8_pipe|u_range_p6|v_range_p6"
     r"|w_range_p6)|u_datapath\.u_proj\.u_recip\.t_4", "adders"),
    (r".*\.u_lerp_\w+\.(difference_1|result)|u_datapath\.u_gather\.rd_addr_\w+", "adders"),
    (r"u_ingest\.(beat|rows|completed|completed_gray)|u_window\.read_position", "adders"),
    (r"u_blend\.(weight_sum|value_sum)|u_blend\.u_divider\.(remainder|bits|quotient)", "adders"),
    (r"u_normal\.(vertical|dx|dy|shift_back)|u_input\.(prescale|periods|guard|row|x)", "adders"),
    (r"u_regs\.u_apb_side\.wait_count|u_test\.u_bist_ctrl\.(count|bist_addr)", "adders"),
    (r"u_datapath\.u_coef\.(g_shadow\[\d+\]\.store_\w+|cfg_rdata|coef_x|coef_y|coef_height|coef_const)", "muxes"),
    (r"u_datapath\.u_gather\.(p00|p01|p10|p11)|u_datapath\.(x_p1|y_p1|height_p1)", "muxes"),
    (r"u_(lb_)?collar\w*\.(mem_a_addr|mem_a_din|mem_b_addr|read_word|expect_\w+)", "muxes"),
    (r"u_ingest\.(bank_addr_\w|bank_din_\w+|marker_strip|marker_base)", "muxes"),
    (r"u_normal\.(dx_scaled|dy_scaled|scale_scaled)|u_normal\.u_rsqrt\.m_1", "muxes"),
    (r"u_regs\.u_regs_core\.(view_\w|norm_s|prime_limit|cam_en|resp_data|op_\w+)", "muxes"),
    (r"u_regs\.u_apb_side\.(prdata|req_wdata|req_addr)|u_test\.u_tap\.(dr_shift|ir_shift|ir)", "muxes"),
]

KIND_ORDER = ["products", "adders", "muxes", "logic"]

COLUMNS = ["registers", "clock gates", "partial products", "product adders", "adders", "muxes", "logic",
           "buffers", "ties"]

HEADINGS = {"partial products": "PP and reduction", "product adders": "product CPA", "adders": "other adders",
            "logic": "other logic"}


def split_path(name):
    """Hierarchy and leaf of a cell name, split at the dots outside brackets."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]), parts[-1]


def register_base(name):
    """The register of a flop's name: its path and name without bit indexes and suffix."""
    base = re.sub(r"\$_\w+$", "", name)
    while True:
        stripped = re.sub(r"\[\d+\]$", "", base)
        if stripped == base:
            return base
        base = stripped


def row_of(rows, path):
    best = None
    for label, _, prefixes in rows:
        for prefix in prefixes:
            if prefix == "" or path == prefix or path.startswith(prefix + "."):
                if best is None or len(prefix) > len(best[1]):
                    best = (label, prefix)
    if best is None:
        raise BreakdownError(f"no row takes the path {path}")
    return best[0]


def row_totals(rows, counts):
    """Figures of each row with those of the rows below it."""
    totals = {label: collections.Counter(counts.get(label, {})) for label, _, _ in rows}
    for label, parent, _ in rows:
        while parent:
            totals[parent].update(counts.get(label, {}))
            parent = next(p for l, p, _ in rows if l == parent)
    return totals


def endpoint_kind(group):
    for pattern, kind in ENDPOINT_KINDS:
        if re.fullmatch(pattern, group):
            return kind
    return "logic"


class Cones:
    """The register banks and outputs that the logic of each cell feeds."""

    def __init__(self, graph):
        self.graph = graph
        netlist = graph.netlist
        starts = collections.defaultdict(list)
        for instance in netlist.instances.values():
            kind = graph.kind[instance.name]
            if kind == "flop":
                for pin, net in graph.inputs(instance.name):
                    if pin == "D":
                        starts[register_base(instance.name)].append(net)
                    elif pin != "CLK":
                        starts["(reset)"].append(net)
            elif kind in ("clock gate", "macro"):
                for pin, net in graph.inputs(instance.name):
                    starts[f"({instance.name})"].append(net)
        for net in netlist.port_bits("output"):
            starts["(outputs)"].append(net)
        self.groups = collections.defaultdict(set)
        for group, nets in starts.items():
            seen = set()
            queue = list(nets)
            while queue:
                net = queue.pop()
                driver = graph.driver.get(net)
                if not driver or driver[0] in seen:
                    continue
                name = driver[0]
                if graph.kind[name] in ("flop", "clock gate", "macro", "latch"):
                    continue
                seen.add(name)
                self.groups[name].add(group)
                queue.extend(net for _, net in graph.inputs(name))

    def kind(self, name):
        kinds = {endpoint_kind(group) for group in self.groups.get(name, ())}
        for kind in KIND_ORDER:
            if kind in kinds:
                return kind, len(kinds) > 1
        return "logic", False


def delay_register(graph, name):
    """A flop whose D comes from a register, a macro or a port through buffers alone."""
    net = dict(graph.inputs(name)).get("D")
    while net is not None:
        driver = graph.driver.get(net)
        if driver is None:
            return net in graph.netlist.port_bits("input")
        kind = graph.kind[driver[0]]
        if kind in ("flop", "macro"):
            return True
        if kind != "buffer":
            return False
        net = dict(graph.inputs(driver[0])).get("A")
    return False


def cell_kinds(graph, rows):
    """Cells of each row by kind, flops by master, delay registers, and each product's cells."""
    cones = Cones(graph)
    by_row = collections.defaultdict(collections.Counter)
    by_path = collections.defaultdict(collections.Counter)
    flops = collections.defaultdict(collections.Counter)
    groups = collections.Counter()
    widths = collections.defaultdict(collections.Counter)
    mixed = 0
    for instance in graph.netlist.instances.values():
        kind = graph.kind[instance.name]
        if kind == "macro":
            continue
        path, _ = split_path(instance.name)
        row = row_of(rows, path)
        if kind == "flop":
            column = "registers"
            flops[row][instance.master] += 1
            group = register_base(instance.name)
            widths[group]["flops"] += 1
            if delay_register(graph, instance.name):
                flops[row]["delay stages"] += 1
            else:
                widths[group]["computed"] += 1
        elif kind == "clock gate":
            column = "clock gates"
        elif kind in ("buffer", "tie"):
            column = {"buffer": "buffers", "tie": "ties"}[kind]
        elif kind in ("logic", "mux", "inverter"):
            column, several = cones.kind(instance.name)
            mixed += several
        else:
            raise BreakdownError(f"{graph.netlist.path}: a cell {instance.name} of kind {kind} after synthesis")
        by_row[row][column] += 1
        by_path[path][column] += 1
        if column in KIND_ORDER:
            for group in cones.groups[instance.name]:
                groups[group] += 1 / len(cones.groups[instance.name])
    return by_row, by_path, flops, groups, widths, mixed


# ==============================================================================
# Multipliers
# ==============================================================================

# Each ovf_mul of both levels: path, A and B widths, signedness and the piece
# that measures its shape alone
MULTIPLIERS = {
    "cam": [(f"u_datapath.u_proj.g_row[{row}].u_mul_{name}", a, b, "signed A", piece)
            for row in range(3)
            for name, a, b, piece in (("x", 20, 8, "piece_mul_20x8"), ("y", 20, 12, "piece_mul_20x12"),
                                      ("height", 16, 16, "piece_mul_16x16"))]
    + [("u_datapath.u_proj.u_mul_u", 18, 18, "signed A, bits 35:19", "piece_mul_18x18"),
       ("u_datapath.u_proj.u_mul_v", 18, 18, "signed A, bits 35:19", "piece_mul_18x18"),
       ("u_datapath.u_proj.u_recip.u_mul_e", 17, 17, "unsigned, bits 33:16", "piece_mul_17x17"),
       ("u_datapath.u_proj.u_recip.u_mul_r1", 17, 18, "unsigned, bits 34:17", "piece_mul_17x18")],
    "top": [(f"u_blend.g_camera[{camera}].u_product", 16, 10, "unsigned", "piece_mul_16x10") for camera in range(4)],
}

# Products that the RTL writes inline: the register that takes them, their
# form, and their partial-product bits as AND rows would have them
INLINE_PRODUCTS = {
    "cam": [(f"u_datapath.u_interp.u_lerp_{name}.scaled_2", "17 x 6, signed, + 32", 17 * 6, None)
            for name in ("top", "bottom", "vertical")],
    "top": [("u_normal.q", "11 x 11 + 11 x 11 + 10 x 10, the squares summed", 2 * 121 + 100, "piece_squares"),
            ("u_normal.product_x", "11 x 12, signed, + r1", 132, None),
            ("u_normal.product_y", "11 x 12, signed, + r1", 132, None),
            ("u_normal.product_z", "10 x 12", 120, None),
            ("u_normal.u_rsqrt.correction_3", "7 x 12, + offset", 84, None),
            ("u_normal.u_rsqrt.r1", "12 x 7, + 2 rows", 84, None),
            ("u_weight.dot", "4 x (10 x 11 + 10 x 11 + 10 x 11), summed by camera", 4 * 330, None)],
}


# ==============================================================================
# Report of synthesis
# ==============================================================================

def count_cells(netlist, boxes=()):
    """Standard cells, registers and logic of a netlist; macros and black boxes are left out."""
    counts = collections.Counter()
    for instance in netlist.instances.values():
        if instance.master in boxes:
            continue
        kind = master_kind(instance.master)
        if kind == "macro":
            continue
        counts["cells"] += 1
        counts["registers" if kind in ("flop", "clock gate") else "logic"] += 1
    return counts


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" if i == 0 else "---:" for i in range(len(header))) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(value) for value in row) + " |")
    return "\n".join(lines)


def number(value):
    return f"{round(value):,}"


def percent(part, whole):
    return f"{100.0 * part / whole:+.1f}%" if whole else "-"


def level_report(level, title, release, kept, alone):
    rows = ROWS[level]
    labels = [label for label, _, _ in rows]
    depth = {label: 0 for label in labels}
    for label, parent, _ in rows:
        while parent:
            depth[label] += 1
            parent = next(p for l, p, _ in rows if l == parent)

    def shown(label):
        return ("of which " if depth[label] else "") + label

    out = [f"## {title}", ""]

    # release: registers by unit, logic unnamed
    release_counts = collections.defaultdict(collections.Counter)
    for name, kind in release.kind.items():
        if kind == "macro":
            continue
        path, _ = split_path(name)
        if kind in ("flop", "clock gate"):
            release_counts[row_of(rows, path)]["registers"] += 1
        else:
            release_counts["(unnamed)"]["logic"] += 1
    release_rows = row_totals(rows, release_counts)
    release_total = count_cells(release.netlist)

    by_row, by_path, flops, groups, widths, mixed = cell_kinds(kept, rows)
    kept_rows = row_totals(rows, by_row)
    flop_rows = row_totals(rows, flops)
    kept_total = count_cells(kept.netlist)

    alone_rows = {}
    for label in labels:
        names = ALONE[level].get(label)
        if names:
            alone_rows[label] = sum(alone[name]["cells"] * alone[name]["places"] for name in names)
    alone_total = sum(alone_rows[label] for label in labels if depth[label] == 0 and label in alone_rows)

    # cells per bit of carry-propagate adder: the final adders of the ovf_mul instances
    final_cells = sum(cells for group, cells in groups.items() if re.fullmatch(r".*\.(u_mul_\w+|u_product)\.p", group))
    final_bits = sum(widths[group]["computed"] for group in widths if re.fullmatch(r".*\.(u_mul_\w+|u_product)\.p", group))
    per_bit = final_cells / final_bits
    product_bits = collections.Counter()
    for group, width in widths.items():
        if endpoint_kind(group) == "products":
            product_bits[row_of(rows, split_path(group)[0])] += width["computed"]
    product_bits = row_totals(rows, {label: {"bits": bits} for label, bits in product_bits.items()})

    out += ["### Cells by unit", ""]
    body = []
    for label in labels:
        kept_cells = sum(kept_rows[label].values())
        registers = kept_rows[label]["registers"] + kept_rows[label]["clock gates"]
        if registers != release_rows[label]["registers"]:
            raise BreakdownError(f"{label}: {registers} registers with every module kept, "
                                 f"{release_rows[label]['registers']} in the release")
        body.append([shown(label), number(registers), number(kept_cells - registers), number(kept_cells),
                     f"{100.0 * kept_cells / kept_total['cells']:.1f}%" if depth[label] == 0 else "",
                     number(alone_rows[label]) if label in alone_rows else "-",
                     percent(alone_rows[label] - kept_cells, kept_cells) if label in alone_rows else "-"])
    body.append(["**level, kept**", number(kept_total["registers"]), number(kept_total["logic"]),
                 number(kept_total["cells"]), "100.0%", number(alone_total),
                 percent(alone_total - kept_total["cells"], kept_total["cells"])])
    body.append(["**level, release**", number(release_total["registers"]), number(release_total["logic"]),
                 number(release_total["cells"]), "", number(alone_total),
                 percent(alone_total - release_total["cells"], release_total["cells"])])
    out.append(table(["Unit", "Registers", "Logic", "Cells", "Share", "Alone", "Alone to cells"], body))
    out += ["", f"The release's netlist ({release.netlist.path}) holds {number(release_total['cells'])} standard cells, "
            f"{number(release_total['registers'])} of them registers and clock gates. The run with every module kept "
            f"holds {number(kept_total['cells'])} ({percent(kept_total['cells'] - release_total['cells'], release_total['cells'])}), "
            f"and the units synthesized alone add up to {number(alone_total)} "
            f"({percent(alone_total - release_total['cells'], release_total['cells'])}).", ""]

    out += ["### Cells by unit and kind", ""]
    body = []
    for label in labels + ["**level**"]:
        counts = kept_rows[label] if label in kept_rows else sum(
            (kept_rows[l] for l in labels if depth[l] == 0), collections.Counter())
        bits = product_bits[label]["bits"] if label in product_bits else sum(
            product_bits[l]["bits"] for l in labels if depth[l] == 0)
        adders = min(counts["products"], per_bit * bits)
        values = {"registers": counts["registers"], "clock gates": counts["clock gates"],
                  "partial products": counts["products"] - adders, "product adders": adders,
                  "adders": counts["adders"], "muxes": counts["muxes"], "logic": counts["logic"],
                  "buffers": counts["buffers"], "ties": counts["ties"]}
        body.append([shown(label) if label in depth else label] + [number(values[c]) for c in COLUMNS]
                    + [number(sum(counts.values()))])
    out.append(table(["Unit"] + [HEADINGS.get(column, column) for column in COLUMNS] + ["Total"], body))
    out += ["", f"Product adders are estimated at {per_bit:.2f} cells a bit, the mean of the ovf_mul final adders "
            f"({number(final_cells)} cells over {final_bits} bits), over the bits that each product register "
            f"computes. {number(mixed)} cells feed logic of more than one kind and are counted once, by the "
            "order products, adders, muxes, other logic.", ""]

    out += ["### Registers by unit", ""]
    flop_masters = sorted({m for counts in flops.values() for m in counts if m != "delay stages"})
    body = []
    for label in labels:
        counts = flop_rows[label]
        body.append([shown(label)] + [number(counts[m]) for m in flop_masters]
                    + [number(kept_rows[label]["clock gates"]), number(counts["delay stages"])])
    out.append(table(["Unit"] + flop_masters + ["clock gates", "delay stages"], body))
    out += ["", "A delay stage takes its D from another register, a macro or a port with no logic between.", ""]

    out += ["### Registers and the logic before them", ""]
    ranked = sorted(widths, key=lambda group: -groups[group])[:20]
    body = [[group, endpoint_kind(group), number(widths[group]["flops"]),
             number(widths[group]["flops"] - widths[group]["computed"]), number(groups[group])] for group in ranked]
    out.append(table(["Register", "Kind", "Bits", "Delay stages", "Logic before it"], body))
    out += ["", "The twenty registers with the most logic before them; a cell that feeds several is split among them.",
            "", "### Delay lines", ""]
    ranked = sorted(widths, key=lambda group: -(widths[group]["flops"] - widths[group]["computed"]))[:20]
    body = [[group, number(widths[group]["flops"]), number(widths[group]["flops"] - widths[group]["computed"]),
             number(groups[group])] for group in ranked]
    out.append(table(["Register", "Bits", "Delay stages", "Logic before it"], body))
    out += ["", "The twenty registers with the most delay stages.", ""]

    out += ["### Products", ""]
    body = []
    for path, a_width, b_width, form, piece in MULTIPLIERS[level]:
        cells = by_path.get(path)
        if not cells:
            raise BreakdownError(f"{kept.netlist.path}: no cells of the multiplier {path}")
        bits = a_width * b_width
        others = sum(cells.values()) - cells["registers"] - cells["products"] - cells["adders"]
        adder_bits = widths[path + ".part_low"]["computed"] + widths[path + ".part_high"]["computed"]
        body.append([path, f"{a_width} x {b_width}, {form}", bits, number(cells["registers"]),
                     number(cells["products"]), number(per_bit * adder_bits), number(cells["adders"]), number(others),
                     number(sum(cells.values())), f"{cells['products'] / bits:.2f}",
                     f"{(cells['products'] - per_bit * adder_bits) / bits:.2f}", number(alone[piece]["cells"])])
    for group, form, bits, piece in INLINE_PRODUCTS[level]:
        if group not in widths:
            raise BreakdownError(f"{kept.netlist.path}: no register {group}")
        product = groups[group]
        body.append([group, form, bits, number(widths[group]["flops"]), number(product),
                     number(per_bit * widths[group]["computed"]), "-", "-",
                     number(product + widths[group]["flops"]), f"{product / bits:.2f}",
                     f"{(product - per_bit * widths[group]['computed']) / bits:.2f}",
                     number(alone[piece]["cells"]) if piece else "-"])
    out.append(table(["Product", "Shape", "PP bits", "Registers", "Product logic", "of which CPA",
                      "Final adder", "Buffers", "Total", "Per PP bit", "Less CPA", "Alone"], body))
    out += ["", "PP bits count A x B as AND rows would have them; synthesis builds every product in radix-4 digits. "
            "For an ovf_mul, product logic is the logic of the instance before its two product registers, the "
            "final adder that before its output register, and buffers the rest, in the run with every module kept. "
            "For a product written inline, product logic is the logic before its register, a cell that feeds "
            "several registers split among them, and its own adders are included. The carry-propagate adder "
            "inside the product logic is estimated as in the table above; per PP bit is the product logic over "
            "the PP bits, and less CPA the same without the estimated adder. Alone is the shape synthesized "
            "by itself with the bits that its place reads.", ""]
    return "\n".join(out)


def synthesis_report(args):
    masters = read_lef(args.lef)
    breakdown = pathlib.Path(args.breakdown)
    build = pathlib.Path(args.build)
    alone = {}
    for unit in UNITS:
        path = breakdown / "units" / unit.name / f"{unit.top}.v"
        counts = count_cells(Netlist(path), unit.boxes)
        counts["places"] = unit.count
        alone[unit.name] = counts
    out = ["# Cells by unit", ""]
    for level, top, title in (("cam", "ovf_cam", "Camera partition (ovf_cam)"), ("top", "ovf_top", "Top (ovf_top)")):
        release = Graph(Netlist(build / "synth" / top / f"{top}.v"), masters)
        kept = Graph(Netlist(breakdown / "kept" / top / f"{top}.v"), masters)
        out.append(level_report(level, title, release, kept, alone))
    out += ["## Pieces and units alone", ""]
    body = [[unit.name, unit.kind, unit.top, unit.count, number(alone[unit.name]["registers"]),
             number(alone[unit.name]["logic"]), number(alone[unit.name]["cells"])] for unit in UNITS]
    out.append(table(["Run", "Kind", "Top", "Places", "Registers", "Logic", "Cells"], body))
    return "\n".join(out) + "\n"


# ==============================================================================
# Layout
# ==============================================================================

# What made a cell that synthesis did not, by its name in the layout. A name
# that none of these takes is shown as it stands.
CAUSES = [
    (r"clkbuf_\w+|clkload\d+", "clock tree"),
    (r"u_bank_\w+_clock_buffer", "bank clock buffers"),
    (r"clock_trunk_\w+", "clock trunk"),
    (r"hold\d+", "hold repair"),
    (r"load_slew\d+", "slew repair"),
    (r"fanout\d+", "fanout repair"),
    (r"max_cap\d+", "capacitance repair"),
    (r"max_length\d+|wire\d+", "long-wire repair"),
    (r"rebuffer\d+|split\d+", "timing repair, buffers"),
    (r"remap\d+", "timing repair, logic rebuilt"),
    (r"_\d+__\d+", "timing repair, gates copied"),
    (r"input\d+", "input port buffers"),
    (r"output\d+", "output port buffers"),
    (r"scan_out_buffer_\d+", "scan output buffers"),
    (r"ANTENNA_\w+", "antenna diodes, router"),
    (r"partition_diode_\d+", "antenna diodes, partition pins"),
]

STAGES = ["1_synth", "2_1_floorplan", "3_1_place_gp_skip_io", "3_3_place_gp", "3_4_place_resized", "4_cts",
          "5_1_grt", "5_2_route", "5_3_fillcell", "6_final"]

STAGE_TITLES = {
    "1_synth": "synthesis", "2_1_floorplan": "floorplan: ties, timing repair, scan flops",
    "3_1_place_gp_skip_io": "first placement, scan stitching", "3_3_place_gp": "global placement, port buffers",
    "3_4_place_resized": "repair after placement", "4_cts": "clock trees, repair after the tree",
    "5_1_grt": "global route and its repair", "5_2_route": "detailed route, antennas",
    "5_3_fillcell": "repair on extracted wires, fill", "6_final": "final",
}


def unescape(name):
    return name.replace("\\", "")


class Def:
    """Components of a DEF and, if asked, the pins of each net."""

    def __init__(self, path, nets=False):
        path = pathlib.Path(path)
        if not path.is_file():
            raise BreakdownError(f"no DEF {path}")
        self.path = path
        self.components = {}
        self.nets = {}
        section = None
        statement = []
        with path.open() as stream:
            for line in stream:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("NETS") and nets:
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    words = line.split()
                    if words and words[0] == "-":
                        self.components[unescape(words[1])] = words[2]
                elif section == "nets":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_net(" ".join(statement))
                        statement = []
        if not self.components:
            raise BreakdownError(f"{path}: no components")
        if nets and not self.nets:
            raise BreakdownError(f"{path}: no nets")

    def add_net(self, text):
        head = text.split(" + ")[0]
        words = head.split()
        if not words or words[0] != "-":
            raise BreakdownError(f"{self.path}: cannot read the net {text[:80]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.nets[unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in pins]


def cause_of(name, master, synthesized):
    kind = master_kind(master)
    if kind in PHYSICAL:
        return "fill and decap"
    if kind == "tie":
        return "tie cells"
    if name in synthesized:
        return "synthesis"
    for pattern, cause in CAUSES:
        if re.fullmatch(pattern, name):
            return cause
    return f"other ({re.sub(r'[0-9]+', 'N', name)})"


class Layout:
    """The final DEF of a level as a graph, and the cells that synthesis made."""

    def __init__(self, final, synthesized, masters):
        self.masters = masters
        self.final = final
        self.synthesized = synthesized
        self.kind = {}
        for name, master in final.components.items():
            if master not in masters:
                raise BreakdownError(f"{final.path}: {name} is of {master}, which no LEF holds")
            self.kind[name] = master_kind(master)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, pins in final.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if net_port_direction(final, pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = final.components.get(inst)
                if master is None:
                    raise BreakdownError(f"{final.path}: the net {net} names no component {inst}")
                direction = masters[master].pins.get(pin)
                if direction is None:
                    raise BreakdownError(f"{final.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def added(self, name):
        return name not in self.synthesized

    def repeater(self, name):
        return self.added(name) and self.kind.get(name) in ("buffer", "inverter", "delay")

    def input_net(self, name):
        master = self.masters[self.final.components[name]]
        for pin, direction in master.pins.items():
            if direction != "OUTPUT" and (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    def output_net(self, name):
        master = self.masters[self.final.components[name]]
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    def root(self, name):
        """The net that a chain of added repeaters starts from, and its driver."""
        net = self.input_net(name)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.repeater(driver[0]):
                return net, driver
            net = self.input_net(driver[0])
        return net, None

    def sinks(self, name):
        """The pins beyond a repeater and the added repeaters after it."""
        return self.sinks_of_net(self.output_net(name))

    def sinks_of_net(self, start):
        """The pins that a net reaches through added repeaters, diodes left out."""
        found = []
        queue = [start]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, ()):
                if inst != "PIN" and self.repeater(inst):
                    queue.append(self.output_net(inst))
                elif inst == "PIN" or self.kind[inst] != "diode":
                    found.append((inst, pin))
        return found


_PORT_DIRECTIONS = {}


def net_port_direction(final, port):
    """Direction of a port of the DEF's design, from its PINS section."""
    if final.path not in _PORT_DIRECTIONS:
        directions = {}
        section = False
        name = None
        with final.path.open() as stream:
            for line in stream:
                if line.startswith("PINS"):
                    section = True
                    continue
                if section and line.startswith("END PINS"):
                    break
                if section:
                    words = line.split()
                    if words and words[0] == "-":
                        name = unescape(words[1])
                    found = re.search(r"\+ DIRECTION (\w+)", line)
                    if found and name:
                        directions[name] = found.group(1)
        if not directions:
            raise BreakdownError(f"{final.path}: no port directions")
        _PORT_DIRECTIONS[final.path] = directions
    direction = _PORT_DIRECTIONS[final.path].get(port)
    if direction is None:
        raise BreakdownError(f"{final.path}: no port {port}")
    return direction


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def repeater_cause(layout, name):
    """Why a repeater was put in: the net it serves, from its root and its sinks."""
    cause = cause_of(name, layout.final.components[name], layout.synthesized)
    if cause in ("clock tree", "bank clock buffers", "clock trunk"):
        net, driver = layout.root(name)
        return "clock tree", net
    net, driver = layout.root(name)
    sinks = layout.sinks(name)
    pins = {pin for inst, pin in sinks}
    macros = {layout.final.components[inst] for inst, pin in sinks if inst != "PIN" and layout.kind[inst] == "macro"}
    if driver and driver[0] == "PIN":
        port = bus(driver[1])
        if port in ("scan_en", "test_mode"):
            return f"{port} tree", net
        if port.endswith("rst_n"):
            return "reset pins", net
        if port.startswith("scan_in"):
            return "scan chain", net
        if macros:
            return f"input ports to {'/'.join(sorted(macros))} pins", net
        return "input ports", net
    if driver and layout.kind.get(driver[0]) == "tie":
        return "tie cells", net
    if sinks and pins <= {"SCD"}:
        return "scan chain", net
    if sinks and pins <= {"RESET_B"}:
        return "resets", net
    if macros:
        kind = "to"
        return f"{kind} {'/'.join(sorted(macros))} pins", net
    if driver and layout.kind.get(driver[0]) == "macro":
        return f"from {layout.final.components[driver[0]]} pins", net
    if any(inst == "PIN" for inst, _ in sinks):
        return "output ports", net
    if driver and layout.kind.get(driver[0]) == "flop":
        return "register outputs", net
    return "logic", net


def stage_report(defs):
    synthesized = set(defs[STAGES[0]].components)
    body = []
    previous = None
    totals = collections.Counter()
    for stage in STAGES:
        components = defs[stage].components
        cells = sum(1 for master in components.values() if master_kind(master) not in PHYSICAL | {"macro"})
        physical = sum(1 for master in components.values() if master_kind(master) in PHYSICAL)
        if previous is None:
            body.append([stage, STAGE_TITLES[stage], number(cells), "", "", "", "", "", ""])
            previous = components
            continue
        added = collections.Counter()
        for name, master in components.items():
            if name not in previous and master_kind(master) not in PHYSICAL:
                added[cause_of(name, master, synthesized)] += 1
        removed = sum(1 for name in previous if name not in components)
        resized = swapped = 0
        for name, master in components.items():
            old = previous.get(name)
            if old and old != master:
                if master_kind(old) == "flop" and master.startswith("sg13g2_sdf") and not old.startswith("sg13g2_sdf"):
                    swapped += 1
                else:
                    resized += 1
        totals.update(added)
        shown = ", ".join(f"{cause} {count:,}" for cause, count in added.most_common())
        body.append([stage, STAGE_TITLES[stage], number(cells), number(sum(added.values())), number(removed),
                     number(resized), number(swapped), number(physical), shown])
        previous = components
    return table(["Stage", "Steps", "Cells", "Added", "Removed", "Resized", "Scan flops", "Fill and decap",
                  "Added by cause"], body)


def final_report(defs, final, masters):
    synthesized = set(defs[STAGES[0]].components)
    layout = Layout(final, synthesized, masters)
    out = []

    # origin of the final cells
    origin = collections.Counter()
    for name, master in final.components.items():
        kind = master_kind(master)
        if kind == "macro":
            continue
        origin[cause_of(name, master, synthesized)] += 1
    synth_cells = sum(1 for m in defs[STAGES[0]].components.values() if master_kind(m) != "macro")
    body = [[cause, number(count)] for cause, count in origin.most_common() if cause != "fill and decap"]
    placed = sum(count for cause, count in origin.items() if cause != "fill and decap")
    body.append(["**placed cells**", f"**{number(placed)}**"])
    body.append(["fill and decap, not counted", number(origin["fill and decap"])])
    out += [f"Synthesis gave {number(synth_cells)} cells, of which {number(origin['synthesis'])} are left in the "
            f"final layout, which places {number(placed)} cells without fill and decap "
            f"({number(placed - synth_cells)} more).", "", table(["Cells of the final layout", "Cells"], body), ""]

    # scan
    flops = collections.Counter(master for master in final.components.values() if master_kind(master) == "flop")
    release_flops = collections.Counter(m for m in defs[STAGES[0]].components.values() if master_kind(m) == "flop")
    area_before = sum(masters[m].area * n for m, n in release_flops.items())
    area_after = sum(masters[m].area * n for m, n in flops.items())
    latches = sum(1 for master in final.components.values() if master_kind(master) == "latch")
    out += [f"Scan flops: {', '.join(f'{m} {n:,}' for m, n in sorted(flops.items()))} in place of "
            f"{', '.join(f'{m} {n:,}' for m, n in sorted(release_flops.items()))}, one for one, "
            f"{area_after - area_before:,.0f} um2 more ({area_before:,.0f} to {area_after:,.0f} um2). "
            f"Lock-up latches: {latches}.", ""]

    # repeaters by cause and the nets they serve
    causes = collections.defaultdict(collections.Counter)
    nets = collections.defaultdict(collections.Counter)
    for name, master in final.components.items():
        if not layout.repeater(name):
            continue
        step = cause_of(name, master, synthesized)
        served, net = repeater_cause(layout, name)
        causes[served][step] += 1
        nets[served][net] += 1
    steps = sorted({step for counts in causes.values() for step in counts})
    body = []
    for served, counts in sorted(causes.items(), key=lambda item: -sum(item[1].values())):
        examples = ", ".join(f"{net} ({count})" for net, count in nets[served].most_common(3))
        body.append([served, number(sum(counts.values()))] + [number(counts[step]) if counts[step] else ""
                                                              for step in steps] + [examples])
    out += ["Buffers, inverters and delay cells that the layout added, by the net that they serve (the net that "
            "their chain starts from, and the pins at its end) and by the step that put them in, with the nets "
            "that hold most:", "", table(["Serves", "Cells"] + steps + ["Nets with most"], body), ""]

    # clock trees by the clock net that the tree builder names
    clocks = collections.Counter()
    for name, master in final.components.items():
        if not layout.repeater(name):
            continue
        if name.startswith("clkbuf_"):
            net = re.sub(r"^leaf_", "", name[len("clkbuf_"):])
            while re.match(r"\d+_", net):
                net = re.sub(r"^\d+_", "", net)
            clocks[re.sub(r"^_f_", "", net)] += 1
        elif re.fullmatch(r"u_bank_\w+_clock_buffer", name):
            clocks[name[:-len("_buffer")]] += 1
        elif name.startswith("clock_trunk_"):
            clocks["core_clk trunk"] += 1
    body = [[net, number(count)] for net, count in clocks.most_common()]
    out += ["Clock tree cells by the clock net that they drive:", "", table(["Clock net", "Cells"], body), ""]

    # the largest trees of added repeaters
    trees = collections.defaultdict(collections.Counter)
    for name, master in final.components.items():
        if layout.repeater(name):
            net, driver = layout.root(name)
            trees[net][master] += 1
    body = []
    for net, masters_used in sorted(trees.items(), key=lambda item: -sum(item[1].values()))[:8]:
        loads = collections.Counter()
        for inst, pin in layout.sinks_of_net(net):
            loads[pin if inst != "PIN" else "port"] += 1
        shown_loads = ", ".join(f"{pin} {count:,}" for pin, count in loads.most_common(3))
        body.append([net, number(sum(masters_used.values())), shown_loads,
                     ", ".join(f"{m.replace('sg13g2_', '')} {n}" for m, n in masters_used.most_common(4))])
    out += ["The largest trees of added cells, by the net that they start from:", "",
            table(["Net", "Cells", "Pins at the end", "Cells by master"], body), ""]

    # hold buffers by the pins they delay
    hold = collections.Counter()
    hold_examples = collections.defaultdict(collections.Counter)
    for name, master in final.components.items():
        if layout.repeater(name) and cause_of(name, master, synthesized) == "hold repair":
            for inst, pin in layout.sinks(name):
                if inst == "PIN":
                    end = "output port"
                    group = bus(pin)
                elif layout.kind[inst] == "macro":
                    end = f"{layout.final.components[inst]} {bus(pin)}"
                    group = inst
                else:
                    end = f"{layout.kind[inst]} {pin}"
                    group = register_base(inst)
                hold[end] += 1
                hold_examples[end][group] += 1
    body = [[end, number(count), ", ".join(f"{g} ({n})" for g, n in hold_examples[end].most_common(3))]
            for end, count in hold.most_common()]
    out += ["Pins behind the hold buffers (a pin behind a chain of several counts once for each):", "",
            table(["Pin", "Chains", "Registers or macros with most"], body), ""]

    # ties
    tie_loads = collections.Counter()
    for name, master in final.components.items():
        if master_kind(master) != "tie":
            continue
        for inst, pin in layout.loads.get(layout.output_net(name), ()):
            if inst == "PIN":
                tie_loads["ports"] += 1
            elif layout.kind[inst] == "macro":
                tie_loads[f"{layout.final.components[inst]} {bus(pin)}"] += 1
            else:
                tie_loads[f"{layout.kind[inst]} {pin}"] += 1
    ties = sum(1 for master in final.components.values() if master_kind(master) == "tie")
    body = [[load, number(count)] for load, count in tie_loads.most_common()]
    out += [f"Tie cells: {number(ties)}, each driving the pins below:", "", table(["Pins", "Loads"], body), ""]
    return "\n".join(out)


def layout_report(args):
    masters = read_lef(args.lef)
    stages = pathlib.Path(args.stages)
    build = pathlib.Path(args.build)
    out = ["# What the layout adds", ""]
    for top, title in (("ovf_cam", "Camera partition (ovf_cam)"), ("ovf_top", "Top (ovf_top)")):
        defs = {stage: Def(stages / top / f"{stage}.def") for stage in STAGES}
        final = Def(build / top / "final" / f"{top}.def", nets=True)
        if set(final.components) != set(defs[STAGES[-1]].components):
            raise BreakdownError(f"{final.path} and the DEF of {STAGES[-1]} hold different cells")
        out += [f"## {title}", "", stage_report(defs), "", final_report(defs, final, masters), ""]
    return "\n".join(out) + "\n"


# ==============================================================================
# Command line
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="sources, file lists and constraints of the units")
    units.add_argument("--source", required=True, help="tree whose rtl/ is read")
    units.add_argument("--out", required=True)
    synthesis = commands.add_parser("synthesis", help="tables of the synthesized units")
    synthesis.add_argument("--build", required=True, help="build with the release netlists in synth/")
    synthesis.add_argument("--breakdown", required=True, help="folder of the unit and kept runs")
    synthesis.add_argument("--lef", action="append", required=True)
    synthesis.add_argument("--out", required=True)
    layout = commands.add_parser("layout", help="tables of what the layout adds")
    layout.add_argument("--build", required=True, help="build with the final DEFs")
    layout.add_argument("--stages", required=True, help="folder of the DEFs of each stage")
    layout.add_argument("--lef", action="append", required=True)
    layout.add_argument("--out", required=True)
    commands.add_parser("stages", help="the layout stages that the layout tables read")
    args = parser.parse_args()
    try:
        if args.command == "stages":
            print(" ".join(STAGES))
            return
        if args.command == "units":
            write_units(pathlib.Path(args.source).resolve(), pathlib.Path(args.out))
            return
        text = synthesis_report(args) if args.command == "synthesis" else layout_report(args)
        pathlib.Path(args.out).write_text(text)
        print(f"cell_breakdown: wrote {args.out}")
    except BreakdownError as error:
        sys.exit(f"cell_breakdown: {error}")


if __name__ == "__main__":
    main()
