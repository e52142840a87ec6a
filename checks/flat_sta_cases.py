#!/usr/bin/env python3
# Small two-level design for the self-tests of the timing checks

import argparse
from pathlib import Path

# Pins that drive their net. Every other pin is an input.
OUTPUTS = {"QN", "Y", "GCLK", "L", "q", "scan_out"}

TILE_PORTS = [("clk", "input"), ("clk_en", "input"), ("scan_en", "input"), ("d", "input"),
              ("scan_in", "input"), ("q", "output"), ("scan_out", "output")]

TILE_CELLS = [
    ("ICGx2_ASAP7_75t_R", "u_root_gate", {"CLK": "clk", "ENA": "clk_en", "SE": "scan_en", "GCLK": "gated"}),
    ("BUFx4_ASAP7_75t_R", "clock_buffer", {"A": "gated", "Y": "gated_buffered"}),
    ("SDFHx1_ASAP7_75t_R", "first", {"CLK": "gated_buffered", "D": "d", "SE": "scan_en", "SI": "scan_in",
                                     "QN": "first_qn"}),
    ("INVx1_ASAP7_75t_R", "invert", {"A": "first_qn", "Y": "first_q"}),
    ("SDFHx1_ASAP7_75t_R", "second", {"CLK": "gated_buffered", "D": "first_q", "SE": "scan_en",
                                      "SI": "first_qn", "QN": "second_qn"}),
    ("BUFx2_ASAP7_75t_R", "data_out", {"A": "second_qn", "Y": "q"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_buffer", {"A": "second_qn", "Y": "scan_out"}),
    ("TAPCELL_ASAP7_75t_R", "tap", {}),
]

TOP_PORTS = [("clk", "input"), ("ring_clk", "input"), ("scan_en", "input"), ("din", "input"), ("en", "input"),
             ("rin", "input"), ("scan_in[0]", "input"), ("scan_in[1]", "input"), ("dout", "output"),
             ("rout", "output"), ("scan_out[0]", "output"), ("scan_out[1]", "output")]

SRAM_PINS = {"clk": "clock", "ce_in": "low", "we_in": "low",
             **{f"addr_in[{bit}]": "low" for bit in range(8)},
             **{f"wd_in[{bit}]": "low" for bit in range(32)}}

TOP_CELLS = [
    ("BUFx4_ASAP7_75t_R", "clock_root", {"A": "clk", "Y": "clock"}),
    ("BUFx2_ASAP7_75t_R", "din_buffer", {"A": "din", "Y": "din_buffered"}),
    ("SDFHx1_ASAP7_75t_R", "launch", {"CLK": "clock", "D": "din_buffered", "SE": "scan_en", "SI": "scan_in[0]",
                                      "QN": "launch_qn"}),
    ("BUFx2_ASAP7_75t_R", "hold_buffer", {"A": "launch_qn", "Y": "launch_delayed"}),
    ("case_tile", "u_tile_0", {"clk": "clock", "clk_en": "en", "scan_en": "scan_en", "d": "launch_delayed",
                               "scan_in": "launch_delayed", "q": "tile_0_q", "scan_out": "tile_0_scan"}),
    ("case_tile", "u_tile_1", {"clk": "clock", "clk_en": "en", "scan_en": "scan_en", "d": "tile_0_q",
                               "scan_in": "tile_0_scan", "q": "tile_1_q", "scan_out": "tile_1_scan"}),
    ("SDFHx1_ASAP7_75t_R", "capture", {"CLK": "clock", "D": "tile_1_q", "SE": "scan_en", "SI": "tile_1_scan",
                                       "QN": "capture_qn"}),
    ("BUFx2_ASAP7_75t_R", "dout_buffer", {"A": "capture_qn", "Y": "dout"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_0", {"A": "capture_qn", "Y": "scan_out[0]"}),
    ("TIELOx1_ASAP7_75t_R", "tie_low", {"L": "low"}),
    ("fakeram7_256x32", "u_sram", SRAM_PINS),
    ("BUFx2_ASAP7_75t_R", "ring_root", {"A": "ring_clk", "Y": "ring_clock"}),
    ("BUFx2_ASAP7_75t_R", "rin_buffer", {"A": "rin", "Y": "rin_buffered"}),
    ("SDFHx1_ASAP7_75t_R", "ring_flop", {"CLK": "ring_clock", "D": "rin_buffered", "SE": "scan_en",
                                         "SI": "scan_in[1]", "QN": "ring_qn"}),
    ("BUFx2_ASAP7_75t_R", "rout_buffer", {"A": "ring_qn", "Y": "rout"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_1", {"A": "ring_qn", "Y": "scan_out[1]"}),
    ("TAPCELL_ASAP7_75t_R", "tap", {}),
]

SDC = """\
# Self-test constraints, written by checks/flat_sta_cases.py

set shift [expr {$::env(SIGNOFF_MODE) eq "shift"}]
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
create_clock -name ring_clk -period [expr {$shift ? 10000 : 4000}] [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}
set_case_analysis $shift [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2 [all_outputs]

set_input_delay -clock clk -max 200 [get_ports {din en scan_en scan_in[0]}]
set_input_delay -clock clk -min 200 [get_ports {din en scan_en scan_in[0]}]
set_output_delay -clock clk -max 200 [get_ports {dout scan_out[0]}]
set_output_delay -clock clk -min 0 [get_ports {dout scan_out[0]}]
set_input_delay -clock ring_clk -max 200 [get_ports {rin scan_in[1]}]
set_input_delay -clock ring_clk -min 200 [get_ports {rin scan_in[1]}]
set_output_delay -clock ring_clk -max 200 [get_ports {rout scan_out[1]}]
set_output_delay -clock ring_clk -min 0 [get_ports {rout scan_out[1]}]
"""


def connections(pins):
    """Group bus bits of a cell's pins into one concatenation, MSB first."""
    groups = {}
    for pin, net in pins.items():
        base, _, bit = pin.partition("[")
        groups.setdefault(base, {})[int(bit.rstrip("]")) if bit else None] = net
    words = []
    for base, bits in groups.items():
        if None in bits:
            words.append(f".{base}({bits[None]})")
        else:
            words.append(f".{base}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
    return ", ".join(words)


def verilog(module, ports, cells):
    buses = {}
    for name, direction in ports:
        base, _, bit = name.partition("[")
        buses.setdefault(base, (direction, []))[1].append(int(bit.rstrip("]")) if bit else None)
    lines = ["// Written by checks/flat_sta_cases.py", f"module {module} ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:0] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    port_names = {name for name, _ in ports}
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - port_names)
    lines += [f"  wire {net};" for net in nets]
    for master, name, pins in cells:
        lines.append(f"  {master} {name} ({connections(pins)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, ports, cells, drop=()):
    lines = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "self-test"',
             '*PROGRAM "flat_sta_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {'I' if direction == 'input' else 'O'}" for name, direction in ports]
    nodes = {}
    for name, direction in ports:
        nodes.setdefault(name, []).append((direction == "input", f"*P {name} {'I' if direction == 'input' else 'O'}",
                                           name))
    for _, instance, pins in cells:
        for pin, net in pins.items():
            drives = pin.split("[")[0] in OUTPUTS
            nodes.setdefault(net, []).append((drives, f"*I {instance}:{pin} {'O' if drives else 'I'}",
                                              f"{instance}:{pin}"))
    for net in sorted(nodes):
        if net in drop:
            continue
        members = sorted(nodes[net], key=lambda member: not member[0])
        lines += ["", f"*D_NET {net} {0.2 * len(members):.3f}", "*CONN"]
        lines += [connection for _, connection, _ in members]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.2" for index, (_, _, node) in enumerate(members, 1)]
        lines.append("*RES")
        root = members[0][2]
        lines += [f"{index} {root} {node} 20" for index, (_, _, node) in enumerate(members[1:], 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the timing checks' self-test design")
    parser.add_argument("out")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slvt = [(master if master.startswith("TAPCELL") else master.replace("_ASAP7_75t_R", "_ASAP7_75t_SL"),
             name, pins) for master, name, pins in TILE_CELLS]
    files = {
        "case_tile.v": verilog("case_tile", TILE_PORTS, TILE_CELLS),
        "case_tile_slvt.v": verilog("case_tile", TILE_PORTS, slvt),
        "case_top.v": verilog("case_top", TOP_PORTS, TOP_CELLS),
        "case_tile.spef": spef("case_tile", TILE_PORTS, TILE_CELLS),
        "case_tile_unannotated.spef": spef("case_tile", TILE_PORTS, TILE_CELLS, drop={"first_q"}),
        "case_top.spef": spef("case_top", TOP_PORTS, TOP_CELLS),
        "case.sdc": SDC,
        "case_unconstrained.sdc": SDC.replace("{dout scan_out[0]}", "scan_out[0]"),
    }
    for name, text in files.items():
        (out / name).write_text(text)
    print(f"wrote {len(files)} self-test files into {out}")


if __name__ == "__main__":
    main()
