#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (CheckError, Design, NetlistError, cell_role, display_name,  # noqa: E402
                          kit_model_files, netlist_from, run, say, simulation_copy, verilog_name)

CHECK = "xstate"
HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "xstate_tb.sv")
LEVELS = {"tile": "rti_tile", "top": "kickapoo_rti"}
CONTROLS = {"tile": ["cand_valid"], "top": ["clu_ready", "ray_ready", "hit_valid", "ring_out_valid"]}
CLOCK_RATIO = 0.943 / 4.0

# The kit's flop models change their output in the time step of the clock
# edge, before a clock gate has passed that edge on. Each flop output gets
# 100 ps, so that the flops behind a gate still take the old data.
FLOP_DELAY = 0.1


def feeding_flop(design, module, port):
    """Find the flop nearest to an output port, walking back through its fan-in cone."""
    graph = design.graph(module)
    frontier = [graph.find(port)]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, _ in graph.drivers.get(net, []):
                if cell_role(instance.cell) in ("scan_flop", "flop"):
                    return instance, pin
                for input_pin, bits in instance.pins.items():
                    if design.pin_direction(instance.cell, input_pin) == "input":
                        following.extend(graph.find(bit) for bit in bits)
        frontier = following
    raise CheckError(f"no flop drives {port} in {module}")


def hold_unknown(design, netlist, module, port, folder):
    """Write a copy of a netlist in which the flop behind a port feeds itself and never leaves X."""
    flop, output_pin = feeding_flop(design, module, port)
    graph = design.graph(module)
    net = graph.net(flop, output_pin)
    say(f"self-test: {flop.name} now takes its own {output_pin} ({display_name(net)}) in place of D")
    copy = os.path.join(folder, f"held_{os.path.basename(netlist)}")
    simulation_copy(design, netlist, copy, {(module, flop.name, "D"): verilog_name(net)})
    return copy, flop.name


def simulate(level, args, design, netlists, folder):
    copies = []
    for index, path in enumerate(netlists):
        copy = os.path.join(folder, f"sim_{index}_" + os.path.basename(path))
        simulation_copy(design, path, copy, output_delay=FLOP_DELAY)
        copies.append(copy)
    image = os.path.join(folder, "xstate_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xstate_tb"]
    if level == "top":
        command.append("-DXSTATE_TOP")
    command += [TESTBENCH] + copies + (args.sram_models if level == "top" else [])
    for model in kit_model_files(args.flow_home):
        command += ["-l", model]
    build_seconds = run(command, os.path.join(folder, "build.log"), args.timeout)
    log_path = os.path.join(folder, "simulation.log")
    run_seconds = run(["vvp", "-n", image], log_path, args.timeout)

    controls = {}
    others = None
    judged = None
    named = False
    done = False
    with open(log_path) as handle:
        for line in handle:
            line = line.strip()
            control = re.fullmatch(r"control (\d+) samples (\d+) unknown (\d+) first_unknown (-?\d+) "
                                   r"known_from (-?\d+) release (\d+)", line)
            names = re.fullmatch(r"controls (.*)", line)
            other = re.fullmatch(r"others samples (\d+) unknown (\d+)", line)
            window = re.fullmatch(r"judged from cycle (\d+) to (\d+)", line)
            if control:
                controls[int(control.group(1))] = tuple(int(value) for value in control.groups()[1:])
            elif names:
                if names.group(1).split() != CONTROLS[level]:
                    raise CheckError(f"the testbench samples {names.group(1)}, expected {' '.join(CONTROLS[level])}")
                named = True
            elif other:
                others = tuple(int(value) for value in other.groups())
            elif window:
                judged = tuple(int(value) for value in window.groups())
            elif line == "xstate_tb done":
                done = True
            elif line.startswith(("control", "others", "ERROR")):
                raise CheckError(f"unparsed testbench line: {line}")
    if not (done and named) or None in (others, judged) or len(controls) != len(CONTROLS[level]):
        raise CheckError(f"the testbench did not finish, see {log_path}")
    return controls, others, judged, build_seconds, run_seconds


def views(args, level):
    return args.tile if level == "tile" else f"{args.tile}, {args.top}"


def check_level(level, args, report):
    start = time.time()
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    module = LEVELS[level]
    netlists = [netlist_from(args.tile, "rti_tile", folder, args.timeout)]
    if level == "top":
        netlists.append(netlist_from(args.top, "kickapoo_rti", folder, args.timeout))
    say(f"{level}: reading {', '.join(netlists)}")
    models = kit_model_files(args.flow_home) + args.sram_models
    design = Design(netlists, models)
    if module not in design.modules:
        raise CheckError(f"no module {module} in {', '.join(netlists)}")

    held = None
    if args.hold_unknown:
        netlists[0], held = hold_unknown(design, netlists[0], "rti_tile", "cand_valid", folder)
        design = Design(netlists, models)

    say(f"{level}: simulating reset with Icarus")
    controls, others, judged, build_seconds, run_seconds = simulate(level, args, design, netlists, folder)

    problems = []
    report.append(f"{module} ({level}), gate level: {views(args, level)}")
    report.append("")
    report.append(f"{'output':<15} {'samples':>7} {'unknown':>7} {'first X':>7} {'known from':>10}")
    for index, name in enumerate(CONTROLS[level]):
        samples, unknown, first, known_from, release = controls[index]
        known = known_from if known_from >= 0 else "never"
        report.append(f"{name:<15} {samples:>7} {unknown:>7} {first if first >= 0 else '-':>7} {known:>10}")
        if unknown:
            problems.append(f"{name} is unknown in {unknown} of {samples} samples, first at cycle {first}")
        expected = (judged[1] - judged[0]) * (CLOCK_RATIO if name == "ring_out_valid" else 1)
        if samples < int(expected) - 1:
            problems.append(f"{name} was sampled {samples} times, expected {expected:.0f}")
    report.append("")
    report.append(f"Cycles of clk count from the start, with the resets released at cycle {release}. Each output is "
                  f"sampled once a cycle of its own clock from cycle {judged[0]} to {judged[1]}, and known from "
                  "the cycle after which it never was X.")
    report.append(f"Data outputs (not judged): unknown in {others[1]} of {others[0]} samples.")
    if held:
        report.append(f"Self-test: {held} feeds itself, so it never leaves X.")
    seconds = time.time() - start
    report.append(f"Seconds: {build_seconds:.0f} Icarus build, {run_seconds:.0f} simulation, {seconds:.0f} in all.")
    report.append("")
    total = sum(controls[index][0] for index in controls)
    summary = f"{module} {', '.join(CONTROLS[level])} known in all {total} samples"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--tile", required=True, help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--levels", default="tile,top", help="levels to check, of tile and top")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sram-models", nargs="*", default=[], help="simulation models of the SRAM macros")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each tool run")
    parser.add_argument("--hold-unknown", action="store_true",
                        help="self-test: let the flop behind the tile's cand_valid feed itself")
    args = parser.parse_args()
    levels = args.levels.split(",")
    if not set(levels) <= set(LEVELS) or ("top" in levels and not args.top):
        parser.error("levels are tile and top, and top needs --top")
    os.makedirs(args.out, exist_ok=True)

    report = ["Four-state reset check", ""]
    problems = []
    summaries = []
    try:
        for level in levels:
            level_problems, summary = check_level(level, args, report)
            problems += [f"{LEVELS[level]}: {problem}" for problem in level_problems]
            summaries.append(summary)
    except (CheckError, NetlistError, OSError) as error:
        problems.append(f"error: {error}")
    except Exception as error:
        problems.append(f"error: {type(error).__name__}: {error}")

    if problems:
        report += ["Problems:"] + [f"  {problem}" for problem in problems]
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        verdict = f"FAIL {CHECK}: {count}, first: {problems[0]}"
    else:
        verdict = f"PASS {CHECK}: " + "; ".join(summaries)
    report += ["", verdict]
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for problem in problems[:20]:
        say(f"problem: {problem}")
    say(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
