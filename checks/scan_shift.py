#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (CheckError, Design, NetlistError, base_cell, cell_role, display_name,  # noqa: E402
                          is_kit_cell, kit_model_files, netlist_from, run, say, shift_cone, simulation_copy)

CHECK = "scan-shift"
HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_shift_tb.sv")
STATE_ROLES = ("scan_flop", "flop", "latch")
LEVELS = {"tile": "rti_tile", "top": "kickapoo_rti"}

CLOCK_GATE_MODEL = os.path.join(HERE, "scan_clock_gate.v")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.inverters = 0
        self.segments = []
        self.end = None
        self.problem = None

    def add_segment(self, owner, count):
        if self.segments and self.segments[-1][0] == owner:
            self.segments[-1][1] += count
        else:
            self.segments.append([owner, count])

    def path(self):
        return ", ".join(f"{count} {owner}" for owner, count in self.segments) or "no flop"


class Tracer:
    def __init__(self, design, scan_in, scan_out):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}

    def output_pin(self, cell):
        pins = [pin for pin, direction in self.design.cells[cell_key(cell)].items() if direction == "output"]
        if len(pins) != 1:
            raise NetlistError(f"{cell} has {len(pins)} outputs")
        return pins[0]

    def endpoints(self, graph, net):
        """Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in graph.output_ports.get(net, []):
                if bit.startswith(self.scan_out + "["):
                    found.append(("port", bit, inversions))
            for instance, pin, number in graph.loads.get(net, []):
                role = cell_role(instance.cell)
                if role == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif role in ("buffer", "inverter"):
                    output = graph.net(instance, self.output_pin(instance.cell))
                    if output is not None:
                        stack.append((output, inversions + (role == "inverter")))
                elif instance.cell in self.design.modules and pin == self.scan_in:
                    found.append(("block", (instance, number), inversions))
        return found

    def module_chains(self, name):
        if name not in self.chains:
            module = self.design.modules[name]
            bits = [bit for port, bit in module.port_bits() if port == self.scan_in]
            if not bits:
                raise NetlistError(f"{name} has no port {self.scan_in}")
            chains = {}
            for bit in bits:
                index = int(re.search(r"\[(\d+)\]$", bit).group(1))
                chains[index] = self.trace(name, index)
            self.chains[name] = chains
        return self.chains[name]

    def trace(self, name, index):
        graph = self.design.graph(name)
        chain = Chain(index)
        net = graph.find(f"{self.scan_in}[{index}]")
        last = f"{self.scan_in}[{index}]"
        visited = set()
        while True:
            ends = self.endpoints(graph, net)
            if not ends:
                chain.problem = f"broken after {last}: net {display_name(net)} reaches no scan input"
                return chain
            if len(ends) > 1:
                names = ", ".join(describe(kind, target) for kind, target, _ in ends)
                chain.problem = f"forks after {last} into {names}"
                return chain
            kind, target, inversions = ends[0]
            chain.inversions += inversions
            chain.inverters += inversions
            if kind == "port":
                chain.end = int(re.search(r"\[(\d+)\]$", target).group(1))
                if chain.end != index:
                    chain.problem = f"ends on {target}"
                return chain
            key = describe(kind, target)
            if key in visited:
                chain.problem = f"loops back to {key}"
                return chain
            visited.add(key)
            if kind == "flop":
                pin = self.output_pin(target.cell)
                chain.flops.append(target.name)
                chain.inversions += pin == "QN"
                chain.add_segment("own", 1)
                net = graph.net(target, pin)
                last = target.name
                if net is None:
                    chain.problem = f"broken at {target.name}: {pin} is unconnected"
                    return chain
                continue
            instance, number = target
            inner = self.module_chains(instance.cell).get(number)
            if inner is None or inner.end is None:
                reason = inner.problem if inner else "no such chain"
                chain.problem = f"{instance.name} chain {number}: {reason}"
                return chain
            chain.flops.extend(f"{instance.name}/{flop}" for flop in inner.flops)
            chain.inversions += inner.inversions
            chain.inverters += inner.inverters
            chain.add_segment(f"{instance.name} chain {number}", len(inner.flops))
            net = graph.net(instance, self.scan_out, inner.end)
            last = f"{instance.name}.{self.scan_out}[{inner.end}]"
            if net is None:
                chain.problem = f"broken at {last}: unconnected"
                return chain

    def state_elements(self, name):
        """Name every flop and latch of a module, those of blocks inside included."""
        found = []
        for instance in self.design.modules[name].instances:
            if instance.cell in self.design.modules:
                found.extend(f"{instance.name}/{inner}" for inner in self.state_elements(instance.cell))
            elif cell_role(instance.cell) in STATE_ROLES:
                found.append(instance.name)
        return found

    def clock_gates(self, name):
        count = 0
        for instance in self.design.modules[name].instances:
            if instance.cell in self.design.modules:
                count += self.clock_gates(instance.cell)
            elif cell_role(instance.cell) == "clock_gate":
                count += 1
        return count


def cell_key(cell):
    return base_cell(cell) if is_kit_cell(cell) else cell


def describe(kind, target):
    if kind == "flop":
        return target.name
    if kind == "block":
        return f"{target[0].name} chain {target[1]}"
    return target


def first_stage(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def judge_structure(tracer, module, exceptions, patterns):
    """Trace every chain of a module and list what is wrong with them."""
    chains = tracer.module_chains(module)
    problems = []
    covered = {}
    for index, chain in sorted(chains.items()):
        if chain.problem:
            problems.append(f"chain {index} {chain.problem}")
        elif not chain.flops:
            problems.append(f"chain {index} holds no flop")
        elif first_stage(chain.flops[-1], patterns):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain.flops[-1]}")
        for flop in chain.flops:
            if flop in covered:
                problems.append(f"{flop} is on chains {covered[flop]} and {index}")
            covered[flop] = index
    elements = tracer.state_elements(module)
    off_chain = [flop for flop in elements if flop not in covered]
    excused = []
    stray = []
    for flop in off_chain:
        reason = None
        if first_stage(flop, patterns):
            reason = "synchronizer first stage"
        for pattern, text in exceptions:
            if fnmatch.fnmatchcase(flop, pattern):
                reason = text
        if reason:
            excused.append((flop, reason))
        else:
            stray.append(flop)
    if stray:
        problems.append(f"{len(stray)} flops are on no chain, such as {', '.join(stray[:3])}")
    return chains, elements, off_chain, excused, problems


def simulate(level, args, tracer, netlists, folder, cycles):
    """Run the shift testbench in Icarus and return what it measured for each chain."""
    copies = []
    dropped = {}
    keep = None if args.full else shift_cone(tracer.design, LEVELS[level])
    for index, path in enumerate(netlists):
        copy = os.path.join(folder, f"sim_{index}_" + os.path.basename(path))
        left_out = simulation_copy(tracer.design, path, copy, clock_gate_model="scan_clock_gate", keep=keep)
        for reason, count in left_out.items():
            dropped[reason] = dropped.get(reason, 0) + count
        copies.append(copy)
    image = os.path.join(folder, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
    if level == "top":
        command.append("-DSCAN_TOP")
    command += [TESTBENCH, CLOCK_GATE_MODEL, cell_models(args, folder)] + copies
    command += args.sram_models if level == "top" else []
    build_seconds = run(command, os.path.join(folder, "build.log"), args.timeout)
    log_path = os.path.join(folder, "simulation.log")
    run_seconds = run(["vvp", "-n", image, f"+cycles={cycles}"], log_path, args.timeout)

    measured = {}
    done = False
    with open(log_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("ERROR"):
                raise CheckError(f"testbench: {line}")
            if line == "scan_shift_tb done":
                done = True
            if not line.startswith("chain "):
                continue
            match = re.fullmatch(r"chain (\d+) length (\d+) parity ([01]) checked (\d+) errors (\d+) "
                                 r"first_error (-?\d+)", line)
            unknown = re.fullmatch(r"chain (\d+) unknown for all (\d+) cycles", line)
            if match:
                measured[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif unknown:
                measured[int(unknown.group(1))] = None
            else:
                raise CheckError(f"unparsed testbench line: {line}")
    if not done:
        raise CheckError(f"the testbench did not finish, see {log_path}")
    return measured, dropped, build_seconds, run_seconds


def cell_models(args, folder):
    """Write Verilog models of the RVT cells from their Liberty functions with Yosys."""
    library = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")))
        if len(found) != 1:
            raise CheckError(f"expected one {group} RVT TT Liberty file in {library}, found {len(found)}")
        files += found
    models = os.path.join(folder, "cell_models.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in files)
    run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], os.path.join(folder, "cell_models.log"),
        args.timeout)
    return models


def views(args, level):
    return args.tile if level == "tile" else f"{args.tile}, {args.top}"


def check_level(level, args, report):
    """Trace and simulate one level. Return its problems and a summary."""
    start = time.time()
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    tile = netlist_from(args.tile, "rti_tile", folder, args.timeout)
    netlists = [tile]
    if level == "top":
        netlists.append(netlist_from(args.top, "kickapoo_rti", folder, args.timeout))
    module = LEVELS[level]

    say(f"{level}: reading {', '.join(netlists)}")
    models = kit_model_files(args.flow_home) + args.sram_models
    design = Design(netlists, models)
    if module not in design.modules:
        raise CheckError(f"no module {module} in {', '.join(netlists)}")
    tracer = Tracer(design, "scan_in", "scan_out")

    if args.break_chain:
        netlists[0] = break_chain(tracer, tile, folder)
        say(f"{level}: self-test, reading the broken copy {netlists[0]}")
        design = Design(netlists, models)
        tracer = Tracer(design, "scan_in", "scan_out")

    say(f"{level}: tracing chains")
    chains, elements, off_chain, excused, problems = judge_structure(
        tracer, module, args.exception, args.first_stage)
    trace_seconds = time.time() - start
    for index, chain in sorted(chains.items()):
        state = chain.problem or "complete"
        say(f"{level}: chain {index}: {len(chain.flops)} flops, {chain.inverters} inverters, {state}")

    # Run long enough for the longest traced chain, or for every flop in one
    # chain where a chain cannot be traced
    say(f"{level}: simulating the shift")
    if any(chain.problem for chain in chains.values()):
        cycles = len(elements) + args.compare
    else:
        cycles = max(len(chain.flops) for chain in chains.values()) + args.compare
    measured, dropped, build_seconds, run_seconds = simulate(level, args, tracer, netlists, folder, cycles)

    rows = []
    for index, chain in sorted(chains.items()):
        expected_parity = chain.inversions % 2
        result = measured.get(index, "absent")
        if result == "absent":
            problems.append(f"chain {index} is missing from the simulation")
            rows.append((index, chain, expected_parity, ["absent", "", "", ""]))
            continue
        if result is None:
            problems.append(f"chain {index} stays unknown for all {cycles} cycles")
            rows.append((index, chain, expected_parity, ["unknown", "", "", ""]))
            continue
        length, parity, checked, errors, first_error = result
        traced = chain.problem is None
        if traced and length != len(chain.flops):
            problems.append(f"chain {index} shifts through {length} flops, the netlist has {len(chain.flops)}")
        if traced and parity != expected_parity:
            problems.append(f"chain {index} {'inverts' if parity else 'does not invert'} in simulation")
        if errors or checked < args.compare:
            problems.append(f"chain {index}: {errors} of {checked} bits wrong, first at cycle {first_error}")
        rows.append((index, chain, expected_parity, [length, parity, checked, errors]))

    seconds = time.time() - start
    covered = len(elements) - len(off_chain)
    report.append(f"{module} ({level}): {views(args, level)}")
    report.append("")
    report.append(f"{'chain':>5} {'flops':>6} {'parity':>6} {'shifted':>7} {'parity':>6} {'bits':>6} {'wrong':>5}"
                  "  path")
    for index, chain, expected_parity, fields in rows:
        report.append(f"{index:>5} {len(chain.flops):>6} {expected_parity:>6} {fields[0]:>7} {fields[1]:>6} "
                      f"{fields[2]:>6} {fields[3]:>5}  {chain.problem or chain.path()}")
    report.append("")
    report.append(f"Flops and latches: {len(elements)}, {covered} on a chain, {len(off_chain)} on none. "
                  f"Clock gates: {tracer.clock_gates(module)}.")
    stages = [flop for flop in elements if first_stage(flop, args.first_stage)]
    ending = [index for index, chain in chains.items()
              if chain.flops and first_stage(chain.flops[-1], args.first_stage)]
    report.append(f"Synchronizer first stages ({', '.join(args.first_stage)}): {len(stages)}, "
                  f"{sum(flop not in off_chain for flop in stages)} on a chain, {len(ending)} ending one.")
    report.append(f"Listed exceptions: {len(args.exception) or 'none'}.")
    for flop, reason in excused:
        report.append(f"  excused off chain: {flop} ({reason})")
    for flop in off_chain[:50]:
        if flop not in dict(excused):
            report.append(f"  on no chain: {flop}")
    if len(off_chain) > 50:
        report.append(f"  ... {len(off_chain) - 50} more")
    if dropped:
        report.append("Cells left out of the simulation: "
                      + ", ".join(f"{count} {reason}" for reason, count in sorted(dropped.items())) + ".")
    report.append("Chain ends: " + ", ".join(
        f"{index} {display_name(chain.flops[-1])}" for index, chain in sorted(chains.items()) if chain.flops))
    report.append(f"Seconds: {trace_seconds:.0f} reading and tracing, {build_seconds:.0f} Icarus build, "
                  f"{run_seconds:.0f} simulation of {cycles} cycles, {seconds:.0f} in all.")
    report.append("")
    lengths = [len(chain.flops) for chain in chains.values()]
    summary = (f"{module} {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{covered}/{len(elements)} covered")
    return problems, summary


def break_chain(tracer, netlist, folder):
    """Write a copy of the tile netlist with chain 1 cut and chain 2 ending on a synchronizer's first stage."""
    chains = tracer.module_chains("rti_tile")
    if any(chains[index].problem or len(chains[index].flops) < 3 for index in (1, 2)):
        raise CheckError("the self-test needs intact chains 1 and 2 in the tile")
    victim = chains[1].flops[len(chains[1].flops) // 2]
    say(f"self-test: tying the scan input of {victim} low")
    copy = os.path.join(folder, "broken_rti_tile.v")
    simulation_copy(tracer.design, netlist, copy, {("rti_tile", victim, "SI"): "1'b0"})

    last = chains[2].flops[-1]
    stage = "u_selftest_sync.sync_stage1"
    say(f"self-test: renaming {last}, the end of chain 2, to {stage}")
    with open(copy) as handle:
        text = handle.read()
    text, count = re.subn(re.escape(f"\\{last} ") + r"(?=\s*\()", lambda match: f"\\{stage} ", text, count=1)
    if count != 1:
        raise CheckError(f"{last} not found in {copy}")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists.")
    parser.add_argument("--tile", required=True, help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--levels", default="tile,top", help="levels to check, of tile and top")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sram-models", nargs="*", default=[], help="simulation models of the SRAM macros")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--full", action="store_true", help="simulate the functional logic too (slow)")
    parser.add_argument("--compare", type=int, default=1024, help="bits compared in each chain")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to each tool run")
    parser.add_argument("--first-stage", action="append", default=["*sync_stage1*"], metavar="PATTERN",
                        help="names of synchronizer first stages")
    parser.add_argument("--exception", action="append", default=[], metavar="PATTERN=REASON",
                        help="flops allowed off every chain, with the reason")
    parser.add_argument("--break-chain", action="store_true", help="self-test: break tile chains 1 and 2 in a copy")
    args = parser.parse_args()
    args.exception = [tuple(item.split("=", 1)) for item in args.exception]
    if any(len(item) != 2 for item in args.exception):
        parser.error("an exception needs PATTERN=REASON")
    levels = args.levels.split(",")
    if not set(levels) <= set(LEVELS) or ("top" in levels and not args.top):
        parser.error("levels are tile and top, and top needs --top")
    os.makedirs(args.out, exist_ok=True)

    report = ["Scan shift check", ""]
    if args.exception:
        report += [f"Listed exception: {pattern} ({reason})" for pattern, reason in args.exception] + [""]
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
