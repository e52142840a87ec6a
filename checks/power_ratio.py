#!/usr/bin/env python3
# Idle-to-full-load power ratio

import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECK = "power-ratio"
ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"

BENCH = "tb/kickapoo_rti_tb.sv"
BENCH_TOP = "kickapoo_rti_tb"
TOP = "kickapoo_rti"
TILE = "rti_tile"
TILE_COUNT = 8
SRAMS = ["fakeram_256x64", "fakeram7_256x32"]
SRAM_MODELS = [f"tests/models/{name}.sv" for name in SRAMS]
SDC = "constraints/kickapoo_rti.sdc"
SCOPE = f"TOP/{BENCH_TOP}/dut"
CELL_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
LEVELS = ["top", "tile"]
SPLIT_GROUPS = ["clock_tree", "clock_gate", "sequential", "combinational", "macro"]
SPLIT_TITLES = {"clock_tree": "Clock tree", "clock_gate": "Clock gates",
                "sequential": "Sequential", "combinational": "Combinational"}
LEVEL_TITLES = {"top": "top", "tile": f"{TILE_COUNT} tiles"}

SIM_MAIN = "checks/power_sim.cpp"
STA_SCRIPT = "checks/power_report.tcl"
VERILATOR_FLAGS = [
    "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps",
    "--top-module", BENCH_TOP, "-o", "power_sim",
    # The run-once code is compiled without optimization, which saves minutes.
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
]

BUILD_SECONDS = 3600
SIM_SECONDS = 900
STA_SECONDS = 2400
TOOL_SECONDS = 600


class CheckError(Exception):
    pass


def say(message):
    print(f"{CHECK}: {message}", flush=True)


def liberty_files():
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        files += [
            NLDM / f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
            NLDM / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
            NLDM / f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
            NLDM / f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
            NLDM / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
        ]
    return files


def require(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


# Run a tool into its log, and stop on a failure or a time-out
def run(command, log, seconds, env=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run([str(part) for part in command], cwd=ROOT, env=env,
                                     stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {seconds} s, see {log}")
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), flush=True)
        raise CheckError(f"{Path(command[0]).name} failed with status {process.returncode}, "
                         f"see {log}")
    return time.time() - start


def digest(paths, extra):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).name.encode())
        hasher.update(Path(path).read_bytes())
    hasher.update(json.dumps(extra).encode())
    return hasher.hexdigest()


# Netlists

# Return a Verilog netlist, written from the database when given one
def netlist_from(path, name, out):
    path = require(path, f"{name} view")
    if path.suffix != ".odb":
        return path
    netlist = out / f"{name}.v"
    script = out / f"write_{name}.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    say(f"writing {netlist} from {path}")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], out / f"write_{name}.log",
        TOOL_SECONDS)
    return require(netlist, "netlist")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule",
            "supply0", "supply1", "tri"}


# Map each instantiated cell to whether all its instances are unconnected
def cell_types(netlists):
    types = {}
    for netlist in netlists:
        text = Path(netlist).read_text()
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            unconnected = text[match.end():match.end() + 40].lstrip().startswith(")")
            types[cell] = types.get(cell, True) and unconnected
    return types


# Simulation models

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  /*verilator tracing_on*/
  output GCLK;
  input ENA, SE, CLK;
  /*verilator tracing_off*/
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


# Trace only the ports of each cell, since no pin names an internal net
def trace_ports_only(text):
    lines = []
    ports = set()
    in_ports = False
    for line in text.splitlines():
        header = re.match(r"^module\s+\S+\s*\((.*)\);", line)
        if header:
            ports = {port.strip() for port in header.group(1).split(",")}
            in_ports = True
            lines += [line, "  /*verilator tracing_on*/"]
            continue
        wire = re.match(r"^\s*wire\s+(\S+);", line)
        port_line = re.match(r"^\s*(input|output|inout)\b", line) or (wire and wire.group(1) in ports)
        if in_ports and not port_line:
            lines.append("  /*verilator tracing_off*/")
            in_ports = False
        lines.append(line)
    return "\n".join(lines) + "\n"


# Write models of the kit cells that the netlists use
def write_cell_models(netlists, sim):
    liberty = sim / "cells_liberty.v"
    script = sim / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in liberty_files())
                      + f"write_verilog -noattr {liberty}\n")
    say("writing cell models from the kit's Liberty")
    run(["yosys", "-q", "-s", script], sim / "cells.log", TOOL_SECONDS)
    text = liberty.read_text()
    modeled = set(re.findall(r"^module\s+(\S+)\s*\(", text, re.M))
    liberty.write_text(trace_ports_only(text))

    # Add the clock gates, whose state tables the Liberty reader skips, and
    # the physical-only cells, which have no Liberty
    extra = []
    for cell, unconnected in sorted(cell_types(netlists).items()):
        if cell in modeled or cell in [TOP, TILE, *SRAMS]:
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_(L|R|SL)$", cell):
            extra.append(ICG_MODEL.format(name=cell))
        elif unconnected:
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for cell {cell}")
    added = sim / "cells_added.v"
    added.write_text("// Written by checks/power_ratio.py\n\n" + "\n".join(extra))
    return [liberty, added]


# Build the gate-level bench, or reuse a build of the same inputs
def build_bench(netlists, models, sim, threads):
    sources = [ROOT / BENCH, *netlists, *models, *[ROOT / model for model in SRAM_MODELS]]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    key = digest(sources + [ROOT / SIM_MAIN], [VERILATOR_FLAGS, version])
    stamp = sim / "inputs.sha"
    binary = sim / "obj" / "power_sim"
    if stamp.is_file() and stamp.read_text() == key and binary.is_file():
        say(f"reusing the gate-level bench in {sim}")
        return binary, 0.0
    say(f"building the gate-level bench in {sim}")
    stamp.unlink(missing_ok=True)
    seconds = run(["verilator", *VERILATOR_FLAGS, "-j", threads, "-Mdir", sim / "obj",
                   *sources, ROOT / SIM_MAIN], sim / "build.log", BUILD_SECONDS)
    require(binary, "bench binary")
    stamp.write_text(key)

    # Keep only the binary, since a new netlist regenerates every source
    for entry in (sim / "obj").iterdir():
        if entry != binary:
            shutil.rmtree(entry) if entry.is_dir() else entry.unlink()
    say(f"built in {seconds:.0f} s")
    return binary, seconds


# Bench runs

def figures(log, names):
    text = Path(log).read_text(errors="replace")
    if "BENCH PASS" not in text.splitlines():
        raise CheckError(f"the bench did not pass on the netlist, see {log}")
    found = {}
    for name in names:
        values = re.findall(rf"^FIGURE {name} (-?\d+)$", text, re.M)
        if len(values) != 1:
            raise CheckError(f"the bench printed FIGURE {name} {len(values)} times, see {log}")
        found[name] = int(values[0])
    return found


def bench_run(binary, test, log, extra=()):
    run([binary, f"+test={test}", *extra], log, SIM_SECONDS)
    return log


SAIF_NET = re.compile(r"^(\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )"
                      r"(\d+)(\)\)\s*)$")


# Subtract the probe's counts, which are the first dump's false toggles
# A self-test may silence the nets that the pattern matches, as a bad input.
# Also give the most toggles of any net named clk, since OpenSTA takes the
# clock network's activity from the clock's definition, not from the SAIF.
def correct_saif(raw, probe, corrected, silence=None):
    nets = 0
    removed = 0
    clock_toggles = 0
    with open(raw) as traced, open(probe) as first, open(corrected, "w") as out:
        for number, (line, probe_line) in enumerate(zip(traced, first), 1):
            match = SAIF_NET.match(line)
            if not match:
                if "(T0 " in line or "(T0 " in probe_line:
                    raise CheckError(f"{raw} line {number} is not understood: {line.strip()}")
                out.write(line)
                continue
            probe_match = SAIF_NET.match(probe_line)
            if not probe_match or probe_match.group(2) != match.group(2):
                raise CheckError(f"{probe} does not follow {raw} at line {number}")
            false_toggles = int(probe_match.group(3))
            toggles = int(match.group(3)) - false_toggles
            if toggles < 0 or false_toggles > 1:
                raise CheckError(f"{raw} line {number}: toggle counts do not fit the probe")
            removed += false_toggles
            nets += 1
            if silence and re.search(silence, match.group(2)):
                toggles = 0
            if match.group(2) == "clk":
                clock_toggles = max(clock_toggles, toggles)
            out.write(f"{match.group(1)}{toggles}{match.group(4)}")
        if traced.readline() or first.readline():
            raise CheckError(f"{raw} and {probe} differ in length")
    if nets == 0:
        raise CheckError(f"{raw} holds no net")
    return nets, removed, clock_toggles


# Power

# Run OpenSTA on one activity file and read its reports
def power(name, saif, netlists, parasitics, scope, out, threads):
    files = {key: out / f"{name}_{key}" for key in
             ["result.txt", "power.txt", "power.json", "srams.json", "split.json",
              "annotation.txt", "unannotated.txt", "parasitics.txt"]}
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(str(lib) for lib in
                               liberty_files() + [NLDM / f"{sram}.lib" for sram in SRAMS]),
        "POWER_NETLISTS": " ".join(str(Path(netlist).resolve()) for netlist in netlists),
        "POWER_TOP": TOP,
        "POWER_TILE": TILE,
        "POWER_TILE_COUNT": str(TILE_COUNT),
        "POWER_SRAMS": " ".join(SRAMS),
        "POWER_SDC": str(ROOT / SDC),
        "POWER_PROPAGATED": "0" if None in parasitics else "1",
        "POWER_TOP_SPEF": str(parasitics[0].resolve()) if parasitics[0] else "",
        "POWER_TILE_SPEF": str(parasitics[1].resolve()) if parasitics[1] else "",
        "POWER_SAIF": str(saif.resolve()),
        "POWER_SCOPE": scope,
        "POWER_RESULT": str(files["result.txt"]),
        "POWER_TEXT_REPORT": str(files["power.txt"]),
        "POWER_DESIGN_JSON": str(files["power.json"]),
        "POWER_SRAM_JSON": str(files["srams.json"]),
        "POWER_SPLIT_JSON": str(files["split.json"]),
        "POWER_ANNOTATION_REPORT": str(files["annotation.txt"]),
        "POWER_UNANNOTATED_REPORT": str(files["unannotated.txt"]),
        "POWER_PARASITICS_REPORT": str(files["parasitics.txt"]),
    })
    seconds = run(["sta", "-no_init", "-no_splash", "-threads", threads, "-exit",
                   ROOT / STA_SCRIPT], out / f"{name}_sta.log", STA_SECONDS, env=env)
    if require(files["result.txt"], "power result").read_text().splitlines()[-1:] != ["done"]:
        raise CheckError(f"the power run of {name} did not finish, see {out}/{name}_sta.log")

    # Take the SRAMs out of the total
    design = json.loads(require(files["power.json"], "power report").read_text())
    srams = json.loads(require(files["srams.json"], "SRAM power report").read_text())
    if not isinstance(srams, list) or not srams:
        raise CheckError(f"{files['srams.json']} lists no SRAM instance")
    total = design["Total"]["total"]
    sram_total = sum(entry["total"] for entry in srams)
    if abs(design["Macro"]["total"] - sram_total) > 1e-6 * max(total, 1e-9):
        raise CheckError(f"{name}: the Macro group ({design['Macro']['total']:.6g} W) is not "
                         f"the SRAMs' power ({sram_total:.6g} W)")

    # Check the split by group and level against report_power's groups
    # Each group's sum may differ by 0.1% of the group: on the top's b6afbb4
    # views the split's combinational leakage in idle came 0.08 uW (0.05%)
    # under report_power's, from cells that the split does not reach and that
    # were not identified; a cell put in the wrong group moves far more.
    split = json.loads(require(files["split.json"], "power split").read_text())
    if set(split) != set(LEVELS) or any(set(split[level]) != set(SPLIT_GROUPS) for level in LEVELS):
        raise CheckError(f"{files['split.json']} does not give every group at every level")
    sums = {
        "Clock": ["clock_tree", "clock_gate"],
        "Sequential": ["sequential"],
        "Combinational": ["combinational"],
        "Macro": ["macro"],
    }
    for group, parts in sums.items():
        for kind in ["internal", "switching", "leakage", "total"]:
            added = sum(split[level][part][kind] for level in LEVELS for part in parts)
            if abs(added - design[group][kind]) > max(1e-3 * abs(design[group][kind]),
                                                      1e-6 * max(total, 1e-9)):
                raise CheckError(f"{name}: the split's {group} {kind} power ({added:.6g} W) is "
                                 f"not report_power's ({design[group][kind]:.6g} W)")

    # Count the annotated pins
    counts = {}
    for line in require(files["annotation.txt"], "annotation report").read_text().splitlines():
        match = re.match(r"^(\S[\w ]*?)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise CheckError(f"{files['annotation.txt']}: line not understood: {line}")
    if "unannotated" not in counts:
        raise CheckError(f"{files['annotation.txt']} gives no count of unannotated pins")
    pins = sum(counts.values())
    annotated = counts.get("saif", 0)

    # Count the drivers without parasitics
    text = require(files["parasitics.txt"], "parasitics report").read_text()
    drivers = {}
    for kind in ["unannotated", "partially unannotated"]:
        match = re.search(rf"^Found (\d+) {kind} drivers\.$", text, re.M)
        if not match:
            raise CheckError(f"{files['parasitics.txt']} gives no count of {kind} drivers")
        drivers[kind] = int(match.group(1))

    return {
        "seconds": seconds,
        "groups": design,
        "split": split,
        "sram_w": sram_total,
        "cells_w": total - sram_total,
        "annotated": annotated,
        "pins": pins,
        "share": annotated / pins if pins else 0.0,
        "drivers": drivers,
    }


# Check

def check(args):
    start = time.time()
    out = Path(args.out)
    sim = Path(args.sim_dir) if args.sim_dir else out / "sim"
    sim.mkdir(parents=True, exist_ok=True)

    # Views
    netlists = [netlist_from(args.top_netlist, TOP, out),
                netlist_from(args.tile_netlist, TILE, out)]
    parasitics = [None if spef == "none" else require(spef, f"{name} SPEF")
                  for spef, name in [(args.top_spef, TOP), (args.tile_spef, TILE)]]
    if None not in parasitics:
        label = "extracted parasitics, propagated clocks"
    elif parasitics == [None, None]:
        label = "development run, no parasitics, ideal clocks"
    else:
        label = (f"development run, parasitics of {TOP if parasitics[0] else TILE} only, "
                 "ideal clocks")
    say(f"netlists {netlists[0]} and {netlists[1]}, {label}")

    # Build and run the gate-level bench, one check at a time in a build folder
    with open(sim / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        models = write_cell_models(netlists, sim)
        binary, build_seconds = build_bench(netlists, models, sim, args.threads)

        # Find the windows
        say("running the workload and idle benches on the netlist")
        step = time.time()
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            workload = pool.submit(bench_run, binary, "workload", out / "workload_plain.log")
            idle = pool.submit(bench_run, binary, "idle", out / "idle_plain.log")
            workload_figures = figures(workload.result(), ["window_start_ns", "window_end_ns"])
            idle_figures = figures(idle.result(), ["idle_start_ns", "idle_end_ns"])
        full_from = workload_figures["window_start_ns"]
        full_to = workload_figures["window_end_ns"]
        length = full_to - full_from
        if length <= 0:
            raise CheckError(f"empty workload window, {full_from} to {full_to} ns")

        # Take the idle window at the end of the idle run, clear of the reset
        idle_to = idle_figures["idle_end_ns"]
        idle_from = idle_to - length
        if idle_from < idle_figures["idle_start_ns"]:
            raise CheckError(f"the idle run ({idle_figures['idle_start_ns']} to {idle_to} ns) "
                             f"is shorter than the workload window ({length} ns)")
        say(f"full-load window {full_from} to {full_to} ns, idle window {idle_from} to "
            f"{idle_to} ns ({time.time() - step:.0f} s)")

        # Trace the windows
        say("tracing both windows")
        step = time.time()
        runs = {"full": ("workload", full_from, full_to, workload_figures),
                "idle": ("idle", idle_from, idle_to, idle_figures)}
        raws = {name: out / f"{name}_raw.saif" for name in runs}
        for raw in raws.values():
            raw.unlink(missing_ok=True)
            Path(f"{raw}.probe").unlink(missing_ok=True)
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            jobs = {name: pool.submit(bench_run, binary, test, out / f"{name}_saif.log",
                                      [f"+saif={raws[name]}", f"+saif_from_ns={first}",
                                       f"+saif_to_ns={last}"])
                    for name, (test, first, last, _) in runs.items()}
            logs = {name: job.result() for name, job in jobs.items()}

    # Check that tracing left the windows alone, and correct the counts
    saifs = {}
    clock_toggles = {}
    for name, (test, _, _, expected) in runs.items():
        if figures(logs[name], list(expected)) != expected:
            raise CheckError(f"the traced {test} run moved its window, see {logs[name]}")
        probe = Path(f"{raws[name]}.probe")
        saifs[name] = out / f"{name}.saif"
        silence = args.silence_idle_clock if name == "idle" else None
        nets, removed, clock_toggles[name] = correct_saif(
            require(raws[name], "SAIF"), require(probe, "probe"), saifs[name], silence)
        if silence:
            say(f"{name}: nets matching {silence} silenced (a self-test's bad input)")
        raws[name].unlink()
        probe.unlink()
        say(f"{name}: {nets} traced nets, {removed} false first toggles removed, "
            f"clk toggles {clock_toggles[name]}")
    say(f"traced in {time.time() - step:.0f} s")

    # Run OpenSTA on both windows
    say(f"running OpenSTA at TT on both windows, scope {args.scope}")
    threads = max(1, args.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        jobs = {name: pool.submit(power, name, saifs[name], netlists, parasitics, args.scope,
                                  out, threads)
                for name in runs}
        results = {name: job.result() for name, job in jobs.items()}
    full = results["full"]
    idle = results["idle"]
    if full["cells_w"] <= 0:
        raise CheckError("the full-load standard-cell power is not positive")
    ratio = idle["cells_w"] / full["cells_w"]
    share = min(full["share"], idle["share"])

    # Write the report
    def row(title, values, form):
        return f"{title:24}" + "".join(f"{value:{form}}" for value in values)

    both = (full, idle)
    report = [
        f"Idle-to-full-load standard-cell power ({label})",
        "",
        f"Top netlist       {netlists[0]}",
        f"Tile netlist      {netlists[1]}, {TILE_COUNT} instances read flat",
        f"Parasitics        {parasitics[0] or 'none'} and {parasitics[1] or 'none'}",
        "Corner            TT, kit NLDM Liberty (LVT, RVT, SLVT)",
        f"Full-load window  +test=workload, {full_from} to {full_to} ns",
        f"Idle window       +test=idle, {idle_from} to {idle_to} ns",
        "",
        f"{'':24}{'full load':>14}{'idle':>14}",
    ]
    for group in CELL_GROUPS[:3]:
        report.append(row(f"{group} (mW)",
                          [result["groups"][group]["total"] * 1e3 for result in both], "14.3f"))
    for kind in ["internal", "switching", "leakage"]:
        report.append(row(f"Cells, {kind} (mW)",
                          [sum(result["groups"][group][kind] for group in CELL_GROUPS) * 1e3
                           for result in both], "14.3f"))
    report += [
        row("Standard cells (mW)", [result["cells_w"] * 1e3 for result in both], "14.3f"),
        row("SRAMs, left out (mW)", [result["sram_w"] * 1e3 for result in both], "14.3f"),
        row("Pins annotated", [result["annotated"] for result in both], "14d"),
        row("Pins", [result["pins"] for result in both], "14d"),
        row("Annotated share (%)", [result["share"] * 100 for result in both], "14.2f"),
        row("Drivers without RC", [result["drivers"]["unannotated"] for result in both], "14d"),
        row("Drivers with part RC", [result["drivers"]["partially unannotated"]
                                     for result in both], "14d"),
        "",
        "By level and group: dynamic power (internal and switching) of each group, and",
        "the leakage of all the level's standard cells",
        f"{'':32}{'full load':>14}{'idle':>14}",
    ]
    entries = {}
    for level in LEVELS:
        for group in SPLIT_TITLES:
            entries[f"{SPLIT_TITLES[group]}, {LEVEL_TITLES[level]}"] = [
                (result["split"][level][group]["internal"]
                 + result["split"][level][group]["switching"]) * 1e3 for result in both]
        entries[f"Leakage, {LEVEL_TITLES[level]}"] = [
            sum(result["split"][level][group]["leakage"] for group in SPLIT_TITLES) * 1e3
            for result in both]
        entries[f"Standard cells, {LEVEL_TITLES[level]}"] = [
            sum(result["split"][level][group]["total"] for group in SPLIT_TITLES) * 1e3
            for result in both]
    for title, values in entries.items():
        report.append(f"{title + ' (mW)':32}" + "".join(f"{value:14.3f}" for value in values))
    tree_switching = [sum(result["split"][level]["clock_tree"]["switching"] for level in LEVELS)
                      * 1e3 for result in both]
    parts = {title: values[1] for title, values in entries.items()
             if not title.startswith("Standard cells")}
    dominant = max(parts, key=parts.get)
    report += [
        f"{'Clock tree, switching (mW)':32}" + "".join(f"{value:14.3f}" for value in tree_switching),
        f"{'SAIF toggles of clk':32}" + "".join(f"{clock_toggles[name]:14d}" for name in runs),
        "",
        f"Idle is dominated by: {dominant}, {parts[dominant]:.3f} mW of "
        f"{idle['cells_w'] * 1e3:.3f} mW ({parts[dominant] / (idle['cells_w'] * 1e3) * 100:.1f}%)",
        "",
        f"Ratio {ratio * 100:.2f}% against a limit of {args.limit:g}%, annotated share "
        f"{share * 100:.2f}% against at least {args.min_annotated:g}%",
        f"Run time {time.time() - start:.0f} s (bench build {build_seconds:.0f} s, OpenSTA "
        f"{full['seconds']:.0f} and {idle['seconds']:.0f} s)",
    ]

    # Judge
    misses = []
    if ratio * 100 > args.limit:
        misses.append(f"idle is {ratio * 100:.2f}% of full load, above {args.limit:g}%")
    for window, value in zip(["full load", "idle"], tree_switching):
        if value <= 0:
            misses.append(f"the clock tree's own switching is missing from the {window} figure")
    # The tree's switching is OpenSTA's, from the clock's definition: it stands
    # only where the simulation ran the clock in the window as at full load.
    if clock_toggles["full"] <= 0:
        misses.append("the clock tree's own switching is missing from the full load figure: "
                      "no net named clk toggles in its SAIF")
    elif clock_toggles["idle"] < 0.9 * clock_toggles["full"]:
        misses.append("the clock tree's own switching is missing from the idle figure: its "
                      f"SAIF's clk toggles {clock_toggles['idle']} times against "
                      f"{clock_toggles['full']} at full load")
    if share * 100 < args.min_annotated:
        misses.append(f"only {share * 100:.2f}% of pins annotated, below {args.min_annotated:g}%")
    figure = (f"idle {idle['cells_w'] * 1e3:.3f} mW / full load {full['cells_w'] * 1e3:.3f} mW "
              f"= {ratio * 100:.2f}% (limit {args.limit:g}%), {share * 100:.2f}% of pins "
              "annotated")
    if None in parasitics:
        figure += f" [{label}]"
    print("\n".join(report), flush=True)
    if misses:
        return report, f"FAIL {CHECK}: {figure}; {'; '.join(misses)}"
    return report, f"PASS {CHECK}: {figure}"


# Run the check on two bad inputs, and pass only if both fail
def selftest(args):
    out = Path(args.out)
    sim = Path(args.sim_dir) if args.sim_dir else out / "sim"
    threads = max(1, args.threads // 2)
    common = [sys.executable, __file__, "--top-netlist", args.top_netlist, "--tile-netlist",
              args.tile_netlist, "--top-spef", args.top_spef, "--tile-spef", args.tile_spef,
              "--sim-dir", sim, "--threads", threads]
    cases = {
        "tight_limit": (["--limit", "0.01"], "above 0.01%"),
        "wrong_scope": (["--scope", f"TOP/{BENCH_TOP}/no_such_instance"],
                        "pins annotated, below"),
        "stopped_clock": (["--silence-idle-clock", r"(?i)clk|clock"],
                          "clock tree's own switching is missing from the idle figure"),
    }

    def attempt(name):
        extra, _ = cases[name]
        log = out / f"{name}.log"
        with open(log, "w") as handle:
            command = [str(part) for part in common + ["--out", out / name] + extra]
            status = subprocess.run(command, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        lines = log.read_text(errors="replace").splitlines()
        return status, lines[-1] if lines else ""

    say(f"selftest: {', '.join(cases)}, each expected to FAIL")
    # Two cases at a time, since each runs two OpenSTA sessions of the flat top
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        outcomes = dict(zip(cases, pool.map(attempt, cases)))
    report = []
    wrong = []
    for name, (status, last) in outcomes.items():
        report.append(f"{name}: status {status}, {last}")
        expected = cases[name][1]
        if status != 1 or not last.startswith(f"FAIL {CHECK}:") or expected not in last:
            wrong.append(f"{name} gave status {status}, not a FAIL that names its bad input")
    print("\n".join(report), flush=True)
    if wrong:
        return report, f"FAIL {CHECK}-selftest: {'; '.join(wrong)}"
    return report, (f"PASS {CHECK}-selftest: a 0.01% limit, a SAIF scope that matches no pin "
                    "and an idle SAIF whose clock nets do not toggle each gave FAIL")


def main():
    parser = argparse.ArgumentParser(description="Idle-to-full-load standard-cell power ratio")
    parser.add_argument("--top-netlist", required=True, help="top netlist (.v) or database (.odb)")
    parser.add_argument("--tile-netlist", required=True, help="tile netlist (.v) or database")
    parser.add_argument("--top-spef", required=True, help="top SPEF, or none")
    parser.add_argument("--tile-spef", required=True, help="tile SPEF, or none")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sim-dir", help="folder of the gate-level bench build")
    parser.add_argument("--limit", type=float, default=15.0, help="limit in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="least annotated share of pins, in percent")
    parser.add_argument("--scope", default=SCOPE, help="SAIF scope of the design")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--silence-idle-clock", default=None,
                        help="self-test only: zero the idle toggles of nets matching this")
    args = parser.parse_args()
    args.threads = max(1, args.threads)

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    try:
        report, verdict = selftest(args) if args.selftest else check(args)
        status = 0 if verdict.startswith("PASS") else 1
    except CheckError as error:
        report, verdict, status = [], f"FAIL {CHECK}: {error}", 2
    except Exception as error:
        report, verdict, status = [], f"FAIL {CHECK}: {type(error).__name__}: {error}", 2
    (out / "report.txt").write_text("\n".join(report + ["", verdict]).lstrip() + "\n")
    print(verdict, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
