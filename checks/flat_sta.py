#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import contextlib
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
SESSION_SCRIPT = CHECKS / "flat_sta.tcl"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
VTS = ("LVT", "RVT", "SLVT")
PATH_COUNT = 10

# The kit's clock gates carry a "(ENA) + (!ENA * SE)" condition on their
# falling CLK to GCLK arc. With scan_en held at 1, OpenSTA takes that arc as
# the active one and disables the unconditional arc beside it, so no rising
# edge reaches the gated flops and shift mode leaves them unclocked. The
# session reads copies of the sequential Liberty without that condition.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'

FIGURE_KEYS = {
    "tiles", "top_spef", "tile_spef", "setup_wns", "setup_tns", "setup_violations",
    "hold_wns", "hold_tns", "hold_violations", "clock_pins", "complete",
}


class CheckError(Exception):
    pass


def log(text):
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


def add_input_arguments(parser):
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", default="kickapoo_rti")
    parser.add_argument("--tile", default="rti_tile")
    parser.add_argument("--macro-libs", default="", help="Liberty of the macros, space separated")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each session")
    parser.add_argument("--allow-no-spef", type=int, default=0,
                        help="1 allows a development run without parasitics")


def patch_sequential(source, target):
    lines = source.read_text().splitlines(keepends=True)
    cell = ""
    arc = ""
    patched = 0
    gates = 0
    for index, line in enumerate(lines):
        match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if match:
            cell = match.group(1)
            gates += cell.startswith("ICG")
        if re.match(r"\s*\w+\s*\(.*\)\s*\{", line):
            arc = ""
        match = re.match(r"\s*timing_type\s*:\s*(\S+?)\s*;", line)
        if match:
            arc = match.group(1)
        if cell.startswith("ICG") and arc == "combinational_fall" and line.strip() == GATE_CONDITION:
            lines[index] = "\n"
            patched += 1
            arc = ""
    if patched != gates or gates == 0:
        raise CheckError(f"{source}: patched {patched} clock-gate arcs in {gates} clock gates")
    partial = target.with_name(f"{target.name}.{os.getpid()}")
    partial.write_text("".join(lines))
    partial.replace(target)
    return patched


def liberty_files(args, corner, out):
    # Kit Liberty of one corner, as flow/platform.tcl reads it
    platform = Path(args.flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    code = corner.upper()
    patched_dir = out / "liberty"
    patched_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in VTS:
        for group in (f"AO_{vt}_{code}_nldm_211120.lib.gz", f"INVBUF_{vt}_{code}_nldm_220122.lib.gz",
                      f"OA_{vt}_{code}_nldm_211120.lib.gz", f"SIMPLE_{vt}_{code}_nldm_211120.lib.gz"):
            files.append(platform / f"asap7sc7p5t_{group}")
        sequential = platform / f"asap7sc7p5t_SEQ_{vt}_{code}_nldm_220123.lib"
        if not sequential.is_file():
            raise CheckError(f"missing Liberty {sequential}")
        copy = patched_dir / sequential.name
        stamp = patched_dir / (sequential.name + ".source")
        source_id = f"{sequential} {sequential.stat().st_size} {sequential.stat().st_mtime_ns}\n"
        if not copy.is_file() or not stamp.is_file() or stamp.read_text() != source_id:
            count = patch_sequential(sequential, copy)
            stamp.write_text(source_id)
            log(f"patched {count} clock-gate arcs into {copy}")
        files.append(copy)
    files += [Path(lib) for lib in args.macro_libs.split()]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing Liberty {path}")
    return files


def parasitics(args):
    """Return the SPEF paths to read and the names of the missing ones."""
    found = {}
    missing = []
    for level, path in (("top", args.top_spef), ("tile", args.tile_spef)):
        if path and Path(path).is_file():
            found[level] = path
        else:
            missing.append(f"{level} ({path or 'not given'})")
    if missing and not args.allow_no_spef:
        raise CheckError("parasitics missing for " + ", ".join(missing)
                         + "; set STA_ALLOW_NO_SPEF=1 for a development run")
    return found, missing


def sourced_files(sdc):
    files = [Path(sdc)]
    for match in re.finditer(r"^\s*source\s+(\S+)", Path(sdc).read_text(), re.M):
        path = Path(match.group(1))
        if path.is_file():
            files.append(path)
    return files


def file_digest(digest, path):
    digest.update(str(path).encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)


def session_key(args, corner, mode, libs, spefs):
    digest = hashlib.sha256()
    digest.update(f"{corner} {mode} {args.top} {args.tile} {PATH_COUNT}".encode())
    for path in [args.top_netlist, args.tile_netlist, SESSION_SCRIPT, *sourced_files(args.sdc),
                 *spefs.values()]:
        file_digest(digest, path)
    for level in ("top", "tile"):
        digest.update(f"{level}={spefs.get(level, '')}".encode())
    for lib in libs:
        digest.update(f"{lib} {lib.stat().st_size} {lib.stat().st_mtime_ns}".encode())
    return digest.hexdigest()


@contextlib.contextmanager
def locked(path, slots=None):
    """Hold an exclusive lock on path, or on the first free one of slots."""
    candidates = [path] if slots is None else [path.with_name(f"{path.name}.{index}") for index in range(slots)]
    while True:
        for candidate in candidates:
            handle = open(candidate, "a")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | (fcntl.LOCK_NB if slots else 0))
            except BlockingIOError:
                handle.close()
                continue
            try:
                yield
            finally:
                fcntl.flock(handle, fcntl.LOCK_UN)
                handle.close()
            return
        time.sleep(2)


def run_session(args, corner, mode, libs, spefs, out):
    # Checks that share the output folder run each session once, and their
    # sessions take turns in args.threads slots.
    folder = out / "sessions" / f"{corner}_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    with locked(out / "sessions" / f"{corner}_{mode}.lock"), locked(out / "sessions" / "slot", args.threads):
        return run_session_locked(args, corner, mode, libs, spefs, folder)


def run_session_locked(args, corner, mode, libs, spefs, folder):
    key = session_key(args, corner, mode, libs, spefs)
    stamp = folder / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == key and (folder / "figures.txt").is_file():
        log(f"{corner} {mode}: inputs unchanged, reusing {folder}")
        return folder
    stamp.unlink(missing_ok=True)
    for old in folder.iterdir():
        old.unlink()
    environment = dict(os.environ)
    environment.update({
        "STA_SESSION": str(folder), "STA_CORNER": corner, "STA_MODE": mode,
        "STA_TOP": args.top, "STA_TILE": args.tile, "STA_THREADS": "1",
        "STA_LIBS": " ".join(str(lib) for lib in libs), "STA_SDC": str(args.sdc),
        "STA_PATHS": str(PATH_COUNT),
        "TOP_NETLIST": str(args.top_netlist), "TILE_NETLIST": str(args.tile_netlist),
        "TOP_SPEF": str(spefs.get("top", "")), "TILE_SPEF": str(spefs.get("tile", "")),
    })
    environment.pop("SIGNOFF_MODE", None)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SESSION_SCRIPT)]
    log(f"{corner} {mode}: session started, log {folder / 'session.log'}")
    start = time.monotonic()
    with open(folder / "session.log", "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner} {mode}: session timed out after {args.timeout} s")
    seconds = time.monotonic() - start
    (folder / "seconds.txt").write_text(f"{seconds:.0f}\n")
    text = (folder / "session.log").read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "".join(text.splitlines(keepends=True)[-5:])
        raise CheckError(f"{corner} {mode}: session failed (exit {result.returncode})\n{tail}")
    check_log(text, folder)
    figures = read_figures(folder)
    if figures.get("complete") != "1":
        raise CheckError(f"{corner} {mode}: session ended early, see {folder / 'session.log'}")
    stamp.write_text(key)
    log(f"{corner} {mode}: session done in {seconds:.0f} s")
    return folder


def check_log(text, folder):
    """Stop on any tool warning that the check does not expect."""
    unexpected = []
    for line in text.splitlines():
        if not re.match(r"(Warning|Error)", line):
            continue
        # Physical-only cells have no Liberty and link as empty boxes
        match = re.match(r"Warning \d+: .* module (\S+) not found\. Creating black box", line)
        if match and re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            continue
        # clk and ring_clk are asynchronous
        if re.match(r"Warning \d+: No common period was found between clocks", line):
            continue
        unexpected.append(line)
    if unexpected:
        shown = "\n".join(unexpected[:10])
        raise CheckError(f"{len(unexpected)} unexpected tool messages in {folder / 'session.log'}:\n{shown}")


def read_figures(folder):
    figures = {}
    path = folder / "figures.txt"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in FIGURE_KEYS:
            raise CheckError(f"{path}: unreadable line '{line}'")
        figures[words[0]] = words[1]
    return figures


def read_check_setup(path):
    """Return the counts and names of the check_setup warnings."""
    counts = {"unconstrained": 0, "unclocked": 0}
    names = {"unconstrained": [], "unclocked": []}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?)\.$",
                         line)
        if match:
            current = "unconstrained" if match.group(2).startswith("unconstrained") else "unclocked"
            counts[current] = int(match.group(1))
        elif line.startswith("  ") and current:
            names[current].append(line.strip())
        else:
            raise CheckError(f"{path}: unreadable line '{line}'")
    for kind in counts:
        if counts[kind] != len(names[kind]):
            raise CheckError(f"{path}: {counts[kind]} {kind} counted, {len(names[kind])} listed")
    return counts, names


def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif line.strip() and not line.startswith(" "):
            raise CheckError(f"{path}: unreadable line '{line}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise CheckError(f"{path}: no annotation counts")
    return counts


def read_endpoints(path):
    """Return (slack, line) for every endpoint of a report_checks -format end."""
    rows = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(.*?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", line)
        if match:
            rows.append((float(match.group(4)), line.rstrip()))
    return rows


def run_sessions(args, out, modes):
    """Run the sessions of the given modes at every corner, one thread each."""
    for path in (args.top_netlist, args.tile_netlist, args.sdc):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    spefs, missing = parasitics(args)
    if missing:
        log("DEVELOPMENT RUN: parasitics missing for " + ", ".join(missing))
    corners = args.corners.split()
    libs = {corner: liberty_files(args, corner, out) for corner in corners}
    jobs = [(corner, mode) for corner in corners for mode in modes]
    folders = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {pool.submit(run_session, args, corner, mode, libs[corner], spefs, out): (corner, mode)
                   for corner, mode in jobs}
        errors = []
        for future in concurrent.futures.as_completed(futures):
            try:
                folders[futures[future]] = future.result()
            except CheckError as error:
                errors.append(str(error))
    if errors:
        raise CheckError("\n".join(errors))
    return folders, missing


def merge(failures):
    """Join failures, listing once the sessions that share a cause."""
    places = {}
    for failure in failures:
        cause, _, place = failure.partition(" at ")
        places.setdefault(cause, []).append(place)
    return "; ".join(f"{cause} at {', '.join(where)}" if where[0] else cause for cause, where in places.items())


def format_slack(value):
    return "no path" if value is None else f"{value:.1f}"


def judge(args, folders, missing):
    report = []
    failures = []
    rows = []
    worst = {"setup": None, "hold": None}
    limits = {"setup": args.min_setup_slack, "hold": args.min_hold_slack}
    for (corner, mode), folder in sorted(folders.items(), key=lambda item: (CORNERS.index(item[0][0]), item[0][1])):
        figures = read_figures(folder)
        checks, names = read_check_setup(folder / "unconstrained.txt")
        annotation = read_annotation(folder / "annotation.txt")
        unloaded = len((folder / "annotation_unloaded.txt").read_text().split())
        if int(figures["tiles"]) < 1:
            raise CheckError(f"{corner} {mode}: no instance of {args.tile} in {args.top}")
        row = [corner, mode]
        for kind in ("setup", "hold"):
            value = None if figures[f"{kind}_wns"] == "none" else float(figures[f"{kind}_wns"])
            row += [format_slack(value), f"{float(figures[kind + '_tns']):.1f}", figures[kind + "_violations"]]
            if value is not None and (worst[kind] is None or value < worst[kind][0]):
                worst[kind] = (value, f"{corner} {mode}")
            if value is not None and value < limits[kind]:
                failures.append(f"{kind} slack {value:.1f} ps at {corner} {mode} (limit {limits[kind]:g})")
        row += [str(checks["unconstrained"]), str(checks["unclocked"]), str(annotation["unannotated"] - unloaded),
                str(annotation["partially unannotated"]), str(unloaded), (folder / "seconds.txt").read_text().strip()
                if (folder / "seconds.txt").is_file() else "-"]
        rows.append(row)
        for kind, text in (("unconstrained", "unconstrained endpoints"), ("unclocked", "unclocked register pins")):
            if checks[kind]:
                failures.append(f"{checks[kind]} {text} at {corner} {mode}")
                report.append(f"\nFirst {text} at {corner} {mode}")
                report += [f"  {name}" for name in names[kind][:PATH_COUNT]]
        unannotated = annotation["unannotated"] - unloaded + annotation["partially unannotated"]
        if unannotated and not missing:
            failures.append(f"{unannotated} drivers without full parasitics at {corner} {mode}")
        for kind in ("setup", "hold"):
            endpoints = sorted(read_endpoints(folder / f"{kind}_endpoints.txt"))[:PATH_COUNT]
            report.append(f"\nWorst {kind} endpoints at {corner} {mode} (slack in ps)")
            report += [f"  {line}" for _, line in endpoints] or ["  no constrained path"]

    header = ["corner", "mode", "setup WNS", "setup TNS", "setup viol", "hold WNS", "hold TNS", "hold viol",
              "unconstr", "unclocked", "unannot", "partial", "no load", "seconds"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    table = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    intro = [
        f"Flat timing of {args.top} with {args.tile} netlists, SDC {args.sdc}, clocks propagated",
        f"Top netlist {args.top_netlist}",
        f"Tile netlist {args.tile_netlist}",
        f"Top SPEF {args.top_spef or 'none'}, tile SPEF {args.tile_spef or 'none'}",
        "Setup and hold are judged at every corner in both modes. Slack, TNS and delays are in ps.",
        "Unconstrained endpoints, unclocked register pins and drivers without parasitics fail at every corner.",
        "Unannotated drivers without any load (no load) are listed in each session's annotation_unloaded.txt"
        " and not judged.",
    ]
    if missing:
        intro.append("DEVELOPMENT RUN: parasitics missing for " + ", ".join(missing)
                     + ", so annotation is reported and not judged.")
    intro += ["", *table]
    figure = ", ".join(f"worst {kind} {format_slack(worst[kind][0] if worst[kind] else None)} ps"
                       f"{' at ' + worst[kind][1] if worst[kind] else ''}" for kind in ("setup", "hold"))
    if missing:
        figure += " (DEVELOPMENT RUN, no parasitics for " + ", ".join(level.split()[0] for level in missing) + ")"
    for kind in ("setup", "hold"):
        if worst[kind] is None:
            failures.append(f"no {kind} path timed at any corner")
    return intro, report, failures, figure


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy with OpenSTA")
    add_input_arguments(parser)
    parser.add_argument("--min-setup-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--min-hold-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--modes", default=" ".join(MODES))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "flat_sta_report.txt"
    report_path.unlink(missing_ok=True)
    try:
        folders, missing = run_sessions(args, out, args.modes.split())
        summary, details, failures, figure = judge(args, folders, missing)
    except Exception as error:
        message = str(error).splitlines()[0] if str(error) else type(error).__name__
        report_path.write_text(f"ERROR {error}\n")
        print(str(error), file=sys.stderr)
        print(f"FAIL flat-sta: {message}")
        return 1
    verdict = f"FAIL flat-sta: {merge(failures)}" if failures else f"PASS flat-sta: {figure}"
    report_path.write_text("\n".join(summary + details + ["", verdict]) + "\n")
    print("\n".join(summary))
    log(f"report {report_path}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
