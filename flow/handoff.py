#!/usr/bin/env python3
# Hand-off views for chip integration

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
# The value at which each mode holds scan_en
SCAN_ENABLE = {"func": "0", "shift": "1"}
FAULTS = ("signal-layer", "signal-edge", "supply-layer", "unparsed", "truncated", "empty")

# Signal pin edges, as the floorplan places them: a name ending in an
# underscore is a prefix
EDGES = {
    "rti_tile": {"east": ("*",)},
    "kickapoo_rti": {"north": ("clu_", "ray_"), "south": ("hit_", "clk", "rst_n", "scan_"), "west": ("ring_",)},
}

# Supply pin layers, as the floorplan makes them: the tile's on its M6
# straps, the top's on its M8 and M9 straps. None may lie above the level's
# top supply layer in its limits file.
SUPPLY_LAYERS = {
    "rti_tile": ("M6",),
    "kickapoo_rti": ("M8", "M9"),
}


class HandoffError(Exception):
    pass


def log(text):
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


def wanted_edge(level, pin):
    for edge, names in EDGES[level].items():
        for name in names:
            if name in ("*", pin) or (name.endswith("_") and pin.startswith(name)):
                return edge
    return None


def routing_limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    if not path.is_file():
        raise HandoffError(f"no limits file {path} for {level}")
    routing = tomllib.loads(path.read_text()).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise HandoffError(f"{path} gives no [routing] top_layer and top_supply_layer")
    return routing["top_layer"], routing["top_supply_layer"]


def supply_layers(level):
    _, top_supply = routing_limits(level)
    layers = list(SUPPLY_LAYERS[level])
    high = [layer for layer in layers if metal_number(layer) > metal_number(top_supply)]
    if high:
        raise HandoffError(f"{level}: planned supply pins on {' '.join(high)}, above {top_supply}")
    return layers


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise HandoffError(f"pin shape on {layer}, which is no routing layer")
    return int(match.group(1))


# LEF reading
# Only the statements that an abstract holds are accepted; anything else
# stops the check, so that a pin that was not understood is never passed.
class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.tokens.append((token, number))
        self.position = 0
        self.macros = {}

    def fail(self, text):
        line = self.tokens[max(0, min(self.position, len(self.tokens)) - 1)][1] if self.tokens else 0
        raise HandoffError(f"{self.path}:{line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def numbers(self, words, count):
        try:
            values = [float(word) for word in words]
        except ValueError:
            self.fail(f"expected numbers, found {' '.join(words)}")
        if len(values) != count:
            self.fail(f"expected {count} numbers, found {len(values)}")
        return values

    def expect_end(self, name):
        found = self.next()
        if found != name:
            self.fail(f"END {found} closes {name}")

    def parse(self):
        ended = False
        while self.position < len(self.tokens):
            keyword = self.next()
            if ended:
                self.fail(f"{keyword} after END LIBRARY")
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword == "UNITS":
                self.units()
            elif keyword == "MACRO":
                self.macro(self.next())
            elif keyword == "END":
                self.expect_end("LIBRARY")
                ended = True
            else:
                self.fail(f"unexpected {keyword}")
        if not ended:
            raise HandoffError(f"{self.path}: no END LIBRARY, the file is cut short")
        return self

    def units(self):
        while (keyword := self.next()) != "END":
            if keyword != "DATABASE":
                self.fail(f"unexpected {keyword} in UNITS")
            self.statement()
        self.expect_end("UNITS")

    def macro(self, name):
        macro = {"name": name, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
        while (keyword := self.next()) != "END":
            if keyword == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"SIZE {' '.join(words)}")
                macro["size"] = tuple(self.numbers([words[0], words[2]], 2))
            elif keyword == "ORIGIN":
                macro["origin"] = tuple(self.numbers(self.statement(), 2))
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                self.statement()
            elif keyword == "PIN":
                pin = self.pin(self.next())
                if pin["name"] in macro["pins"]:
                    self.fail(f"pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
            elif keyword == "OBS":
                self.shapes("OBS")
            else:
                self.fail(f"unexpected {keyword} in MACRO {name}")
        self.expect_end(name)
        self.macros[name] = macro

    def pin(self, name):
        pin = {"name": name, "use": "SIGNAL", "direction": None, "shapes": []}
        while (keyword := self.next()) != "END":
            if keyword == "USE":
                pin["use"] = " ".join(self.statement())
            elif keyword == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                self.statement()
            elif keyword == "PORT":
                pin["shapes"] += self.shapes("PORT")
            else:
                self.fail(f"unexpected {keyword} in PIN {name}")
        self.expect_end(name)
        return pin

    def shapes(self, block):
        found = []
        layer = None
        while (keyword := self.next()) != "END":
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = words[0]
            elif keyword == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None:
                    self.fail("RECT before any LAYER")
                found.append((layer, *self.numbers(words, 4)))
            elif keyword == "CLASS" and block == "PORT":
                continue
            elif block == "OBS" and keyword in ("POLYGON", "VIA"):
                continue
            else:
                self.fail(f"unexpected {keyword} in {block}")
        return found


def check_lef(level, path):
    """Check an abstract against the level's floorplan rules; return a summary."""
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{path} is missing or empty")
    macros = Lef(path).parse().macros
    if list(macros) != [level]:
        raise HandoffError(f"{path} holds macros {list(macros)}, expected exactly {level}")
    macro = macros[level]
    if macro["class"] != "BLOCK":
        raise HandoffError(f"{path}: {level} is CLASS {macro['class']}, expected BLOCK")
    if not macro["size"] or min(macro["size"]) <= 0:
        raise HandoffError(f"{path}: {level} has no size")
    width, height = macro["size"]
    left, bottom = -macro["origin"][0], -macro["origin"][1]
    edges = {"west": (0, left), "east": (2, left + width), "south": (1, bottom), "north": (3, bottom + height)}
    signal_layer, _ = routing_limits(level)
    signal_limit = metal_number(signal_layer)
    planned = supply_layers(level)

    faults = []
    signals = 0
    supplies = {"POWER": [], "GROUND": []}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] in supplies:
            supplies[pin["use"]].append(name)
            if layers != planned:
                faults.append(f"supply pin {name} on {' '.join(layers)}, not {' '.join(planned)}")
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            faults.append(f"{name} has USE {pin['use']}")
            continue
        signals += 1
        high = [layer for layer in layers if metal_number(layer) > signal_limit]
        if high:
            faults.append(f"signal pin {name} on {' '.join(high)}, above {signal_layer}")
        edge = wanted_edge(level, name)
        if edge is None:
            faults.append(f"signal pin {name} has no edge in the floorplan")
            continue
        index, coordinate = edges[edge]
        off = [shape for shape in pin["shapes"] if abs(shape[1 + index] - coordinate) > 1e-6]
        if off:
            faults.append(f"signal pin {name} is off the {edge} edge")
    for use, names in supplies.items():
        if not names:
            faults.append(f"no {use} pin")
    if signals == 0:
        faults.append("no signal pin")
    if faults:
        shown = "\n  ".join(faults[:10])
        more = f"\n  and {len(faults) - 10} more" if len(faults) > 10 else ""
        raise HandoffError(f"{path}: {len(faults)} pin faults\n  {shown}{more}")
    return (f"{signals} signal pins on their edges at or below {signal_layer}, "
            f"supply pins {' '.join(supplies['POWER'] + supplies['GROUND'])} on {' and '.join(planned)}")


# Other views
def require(path):
    if not path.is_file():
        raise HandoffError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise HandoffError(f"{path} is empty")


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("ascii", "replace")


def check_gds(level, path):
    size = path.stat().st_size
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise HandoffError(f"{path} does not start with a GDSII HEADER record")
        handle.seek(max(0, size - 4096))
        tail = handle.read()
        # ENDLIB is 00 04 04 00, and a stream may be padded with zeros after it
        if not tail.rstrip(b"\x00").endswith(b"\x00\x04\x04"):
            raise HandoffError(f"{path} does not end with ENDLIB, the stream is cut short")

        # Find the level's structure name in an STRNAME record
        name = level.encode()
        record = len(name) + len(name) % 2 + 4
        pattern = record.to_bytes(2, "big") + b"\x06\x06" + name
        handle.seek(0)
        previous = b""
        while block := handle.read(1 << 22):
            if pattern in previous[-len(pattern):] + block:
                return f"{size / 1e6:.1f} MB, structure {level}"
            previous = block
    raise HandoffError(f"{path} holds no structure named {level}")


def check_liberty(level, corner, path):
    text = path.read_text()
    library = f"{level}_{corner}"
    if not re.search(rf'^\s*library\s*\(\s*"?{library}"?\s*\)', text, re.M):
        raise HandoffError(f"{path} is not library {library}")
    if not re.search(rf'^\s*cell\s*\(\s*"?{level}"?\s*\)', text, re.M):
        raise HandoffError(f"{path} has no cell {level}")
    if text.count("{") != text.count("}"):
        raise HandoffError(f"{path} has unbalanced braces, the file is cut short")
    return f"library {library}"


def verilog_ports(level, path):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise HandoffError(f"{path} has no complete module {level}")
    ports = set()
    for _, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.lstrip("\\").strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise HandoffError(f"{path}: module {level} declares no ports")
    return ports


def check_netlists(level, plain, powered, lef):
    pins = set(Lef(lef).parse().macros[level]["pins"])
    ports = verilog_ports(level, plain)
    powered_ports = verilog_ports(level, powered)
    supplies = powered_ports - ports
    if ports != pins - supplies or not supplies:
        missing = sorted((pins - supplies) ^ ports)[:5]
        raise HandoffError(f"{plain} and {powered} disagree with {lef} on the ports: {missing}")
    return f"{len(ports)} ports, as the abstract, and {' '.join(sorted(supplies))} with power pins"


def check_spef(level, path):
    text = head(path)
    if not text.startswith("*SPEF"):
        raise HandoffError(f"{path} does not start with *SPEF")
    if not re.search(rf'^\*DESIGN\s+"{re.escape(level)}"', text, re.M):
        raise HandoffError(f"{path} is not for design {level}")
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - 4096))
        tail = handle.read().decode("ascii", "replace")
    if not re.search(r"^\*END\s*$", tail, re.M):
        raise HandoffError(f"{path} does not end with *END, the file is cut short")
    return "one extraction"


def sdc_commands(path):
    text = path.read_text().replace("\\\n", " ")
    lines = (" ".join(line.split()) for line in text.splitlines())
    return Counter(line for line in lines if line and not line.startswith("#"))


def check_sdc(level, mode, path, reread, reread_log):
    text = path.read_text()
    if not re.search(rf"^current_design {re.escape(level)}$", text, re.M):
        raise HandoffError(f"{path} is not for {level}")
    if not re.search(r"^create_clock ", text, re.M):
        raise HandoffError(f"{path} creates no clock")
    value = SCAN_ENABLE[mode]
    if not re.search(rf"^set_case_analysis {value} \[get_ports {{scan_en}}\]$", text, re.M):
        raise HandoffError(f"{path} does not hold scan_en at {value}, as mode {mode} does")
    leftover = re.findall(r"^(?:\s*source\s.*|.*(?:::env|\$env\(|mean_arrival|SIGNOFF_MODE).*)$", text, re.M)
    if leftover:
        raise HandoffError(f"{path} still depends on the flow's setup: {leftover[0]}")

    # Compare with the copy that OpenSTA wrote after reading the file on its own
    require(reread)
    require(reread_log)
    log_text = reread_log.read_text()
    if not re.search(r"^read_sdc: no message$", log_text, re.M):
        raise HandoffError(f"{path} was not read back without messages, see {reread_log}")

    # Physical-only cells have no Liberty and link as empty boxes
    unexpected = [line for line in log_text.splitlines() if re.match(r"(Warning|Error)", line)
                  and not re.search(r" module (TAPCELL|FILLER|DECAP)\S* not found\. Creating black box", line)]
    if unexpected:
        raise HandoffError(f"the netlist and Liberty did not link cleanly for {path}: {unexpected[0]}")
    written, again = sdc_commands(path), sdc_commands(reread)
    if written != again:
        differ = sorted((written - again) + (again - written))
        raise HandoffError(f"{path} and its reread copy {reread} differ in {len(differ)} commands: {differ[0]}")
    return f"scan_en {value}, {sum(written.values())} commands, read back by OpenSTA alone"


# Source state
def git(tree, *arguments):
    result = subprocess.run(["git", "--no-optional-locks", "-C", str(tree), *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed in {tree}: {result.stderr.strip()}")
    return result.stdout


def source_state(tree):
    commit = git(tree, "rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git(tree, "status", "--porcelain").splitlines() if line.strip()]
    return commit, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


# Collection
def level_views(level, build):
    """(kind, corner, mode, source, name) of each view of a level."""
    folder = build / level
    views = [
        ("gds", "-", "-", folder / "6_final.gds", f"{level}.gds"),
        ("lef", "-", "-", folder / f"{level}.lef", f"{level}.lef"),
    ]
    for corner in CORNERS:
        views.append(("liberty", corner, "-", folder / f"{level}_{corner}.lib", f"{level}_{corner}.lib"))
    views += [
        ("netlist", "-", "-", folder / "6_final.v", f"{level}.v"),
        ("netlist_pg", "-", "-", folder / "6_final_pg.v", f"{level}_pg.v"),
        ("spef", ",".join(CORNERS), "-", folder / "6_final.spef", f"{level}.spef"),
    ]
    for mode in MODES:
        views.append(("sdc", "-", mode, folder / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc"))
    return views


def collect(arguments):
    build = Path(arguments.build)
    out = Path(arguments.out)
    levels = arguments.levels.split()
    if not levels:
        raise HandoffError("no level to hand off")
    commit, changed = source_state(Path(arguments.tree))
    dirty = "yes" if changed else "no"
    log(f"source {commit[:12]} in {arguments.tree}, tree {'dirty' if changed else 'clean'}")

    # Check every view before anything is copied
    rows = []
    for level in levels:
        if level not in ("rti_tile", "kickapoo_rti"):
            raise HandoffError(f"unknown level {level}")
        views = level_views(level, build)
        for view in views:
            require(view[3])
        folder = build / level
        for kind, corner, mode, source, name in views:
            if kind == "gds":
                note = check_gds(level, source)
            elif kind == "lef":
                note = check_lef(level, source)
            elif kind == "liberty":
                note = check_liberty(level, corner, source)
            elif kind == "netlist":
                note = check_netlists(level, source, folder / "6_final_pg.v", folder / f"{level}.lef")
            elif kind == "netlist_pg":
                note = "with VDD and VSS ports"
            elif kind == "spef":
                note = check_spef(level, source)
            else:
                note = check_sdc(level, mode, source, folder / f"{level}_{mode}_reread.sdc",
                                 folder / "logs" / f"8_sdc_{mode}_read.log")
            label = " ".join(word for word in (level, kind, corner, mode) if word != "-")
            log(f"PASS {label}: {note}")
            rows.append((level, kind, corner, mode, source, name))

    # Copy the views and write the manifest
    if out.exists():
        shutil.rmtree(out)
    manifest = ["file\tlevel\tkind\tcorner\tmode\tcommit\tdirty\tbytes\tsha256\tsource"]
    for level, kind, corner, mode, source, name in rows:
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != sha256(source):
            raise HandoffError(f"{target} differs from {source} after the copy")
        manifest.append("\t".join([f"{level}/{name}", level, kind, corner, mode, commit, dirty,
                                   str(target.stat().st_size), digest, str(source)]))
    (out / "MANIFEST.tsv").write_text("\n".join(manifest) + "\n")
    (out / "README.txt").write_text(readme(levels, Path(arguments.tree).resolve(), commit, changed))

    # Check that the folder holds exactly the manifest's files
    listed = {line.split("\t")[0] for line in manifest[1:]} | {"MANIFEST.tsv", "README.txt"}
    present = {str(path.relative_to(out)) for path in out.rglob("*") if path.is_file()}
    if listed != present:
        raise HandoffError(f"{out} holds {sorted(present ^ listed)} outside the manifest")
    log(f"handoff: {len(rows)} views of {' and '.join(levels)} in {out}, manifest {out / 'MANIFEST.tsv'}")


def pin_pattern(name):
    if name == "*":
        return "all"
    return f"{name}*" if name.endswith("_") else name


def readme(levels, tree, commit, changed):
    state = "clean" if not changed else f"dirty, {len(changed)} paths changed ({', '.join(changed)})"
    rules = []
    for level in levels:
        signal_layer, _ = routing_limits(level)
        edges = "; ".join(f"{', '.join(pin_pattern(name) for name in names)} {edge}"
                          for edge, names in EDGES[level].items())
        rules.append(f"| {level} | {edges}, at or below {signal_layer} | {' and '.join(supply_layers(level))} |")
    rules = "\n".join(rules)
    return f"""Kickapoo-RTI hand-off views

This folder is generated by flow/handoff.py (make handoff) and holds the
views of {' and '.join(levels)} for chip integration. Every file is listed in
MANIFEST.tsv with its level, kind, corner or mode, the commit that the build
came from, whether the working tree was dirty, its size and its SHA-256.

Commit: {commit} ({tree})
Working tree: {state}

The commit is the tree's HEAD when the folder was collected. make handoff
brings every view up to date with that tree before it collects them.

Files of each level

| File | Content |
|---|---|
| LEVEL.gds | Layout, streamed from the final DEF with the kit's cell layouts |
| LEVEL.lef | Abstract, pins and blockages |
| LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib | Timing model at each corner, each written in a session with that corner alone and without the SDC's driving cells |
| LEVEL.v | Netlist without power pins, with the taps and fillers, which have no Liberty and link as empty cells |
| LEVEL_pg.v | Netlist with VDD and VSS |
| LEVEL.spef | Parasitics of the final routing, for SS, TT and FF |
| LEVEL_func.sdc, LEVEL_shift.sdc | Constraints of each sign-off mode, resolved |

Corners and parasitics

The levels are signed off at SS, TT and FF. ASAP7 has one set of extraction
rules (rcx_patterns.rules, with one process corner), so a single SPEF is
extracted and the same file serves every corner. It carries no RC spread
between the corners, which differ only in their cell libraries.

Constraints

Each SDC file was written by write_sdc from the final database, with the SPEF
read at SS, TT and FF and the clocks propagated, after reading
constraints/LEVEL.sdc as sign-off does with SIGNOFF_MODE set to the mode.
Port budgets count from a register clock pin near the mean clock arrival.
That pin was chosen with the three corners loaded and is named with
-reference_pin, so the file needs no script or environment variable.
Sign-off reads the SDC with one corner at a time and can choose another
register of nearly the same arrival. Every file was read back by OpenSTA in
an empty environment, on LEVEL.v and the SS Liberty, without a message and
written again to the same commands. Times are in ps and capacitances in fF.

Pin rules checked in the abstracts

| Level | Signal pins | Supply pins |
|---|---|---|
{rules}
"""


# Broken copies for the self-test
def break_lef(level, source, target, fault):
    text = source.read_text()
    if fault == "empty":
        text = ""
    elif fault == "truncated":
        text = text[: len(text) // 2]
    elif fault == "unparsed":
        text = re.sub(r"(\n  PIN \S+\n)", r"\1    SUPPLYSENSITIVITY VDD ;\n", text, count=1)
    else:
        signal_layer, _ = routing_limits(level)
        if fault == "signal-layer":
            above = f"M{metal_number(signal_layer) + 1}"
            pattern = r"(USE SIGNAL ;\n(?:.*\n)*?\s*LAYER )\S+( ;)"
            text = re.sub(pattern, rf"\g<1>{above}\2", text, count=1)
        elif fault == "signal-edge":
            # Shift the first signal pin by 1 um in x and y, off its edge
            pattern = r"(USE SIGNAL ;\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)"
            text = re.sub(pattern, lambda match: match.group(1) + " ".join(
                f"{float(value) - 1.0:.3f}" for value in match.groups()[1:5]) + match.group(6), text, count=1)
        elif fault == "supply-layer":
            # One layer below the lowest planned one, so that the moved
            # shape lies on no planned layer
            below = f"M{min(metal_number(layer) for layer in supply_layers(level)) - 1}"
            pattern = r"(USE (?:POWER|GROUND) ;\n(?:.*\n)*?\s*LAYER )\S+( ;)"
            text = re.sub(pattern, rf"\g<1>{below}\2", text, count=1)
        else:
            raise HandoffError(f"unknown fault {fault}")
    if text == source.read_text():
        raise HandoffError(f"fault {fault} changed nothing in {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


# Self-test
# Each fault must fail the abstract check for its own reason, and the
# collection must stop on a broken abstract and on an empty view.
FAULT_REASONS = {
    "signal-layer": r"signal pin \S+ on M\d+, above M\d+",
    "signal-edge": r"signal pin \S+ is off the \w+ edge",
    "supply-layer": r"supply pin \S+ on M\d+( M\d+)*, not M\d+( M\d+)*",
    "unparsed": r"unexpected SUPPLYSENSITIVITY in PIN",
    "truncated": r"file ends inside a statement|no END LIBRARY",
    "empty": r"is missing or empty",
}


def expect_failure(name, command, reason):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == 0:
        raise HandoffError(f"self-test {name}: the check passed\n{output}")
    found = re.search(rf"^.*(?:{reason}).*$", output, re.M)
    if not found:
        raise HandoffError(f"self-test {name}: failed for another reason\n{output}")
    log(f"PASS self-test {name} fails: {found.group(0).strip()}")


def selftest(arguments):
    build = Path(arguments.build)
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    script = [sys.executable, str(Path(__file__).resolve())]
    for level in arguments.levels.split():
        lef = build / level / f"{level}.lef"
        log(f"PASS self-test {level} intact: {check_lef(level, lef)}")
        for fault in FAULTS:
            copy = out / f"{level}_{fault}.lef"
            break_lef(level, lef, copy, fault)
            expect_failure(f"{level} {fault}", script + ["lef", level, str(copy)], FAULT_REASONS[fault])

        # Collect from a linked copy of the build with one view broken
        for view, fault, reason in (
                (f"{level}.lef", "signal-edge", FAULT_REASONS["signal-edge"]),
                ("6_final.v", "empty", r"6_final\.v is empty")):
            copy = out / f"build_{fault}"
            if copy.exists():
                shutil.rmtree(copy)
            (copy / level).mkdir(parents=True)
            for source in (build / level).iterdir():
                (copy / level / source.name).symlink_to(source.resolve())
            (copy / level / view).unlink()
            if fault == "empty":
                (copy / level / view).write_text("")
            else:
                break_lef(level, lef, copy / level / view, fault)
            expect_failure(f"{level} collect with {view} {fault}",
                           script + ["collect", "--build", str(copy), "--out", str(out / "handoff"),
                                     "--levels", level, "--tree", arguments.tree], reason)
    log("PASS handoff-selftest: every broken abstract and the empty view fail")


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("--build", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--levels", required=True)
    gather.add_argument("--tree", default=".")
    lef = commands.add_parser("lef")
    lef.add_argument("level")
    lef.add_argument("path")
    test = commands.add_parser("selftest")
    test.add_argument("--build", required=True)
    test.add_argument("--out", required=True)
    test.add_argument("--levels", required=True)
    test.add_argument("--tree", default=".")
    arguments = parser.parse_args()

    try:
        if arguments.command == "collect":
            collect(arguments)
        elif arguments.command == "selftest":
            selftest(arguments)
        else:
            print(f"PASS {arguments.level} lef: {check_lef(arguments.level, Path(arguments.path))}")
    except HandoffError as error:
        print(f"FAIL handoff: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
