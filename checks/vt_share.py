#!/usr/bin/env python3
# SLVT share over both levels

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
# Taps, fillers and decaps have no signal pin and come in one Vt only, so
# they are left out of the share, which would otherwise move with the empty
# area of the layout.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "wand", "wor"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def log(text):
    print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlist(path):
    """Return {module: Counter(master)} for a structural Verilog netlist."""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    module = None
    index = 0

    def skip_to_semicolon(start):
        position = start
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise CheckError(f"{path}: statement at token {start} has no ';'")
        return position + 1

    def skip_group(start):
        if tokens[start] != "(":
            raise CheckError(f"{path}: expected '(' after '{tokens[start - 1]}'")
        depth = 0
        position = start
        while position < len(tokens):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0:
                return position
        raise CheckError(f"{path}: unbalanced parentheses from token {start}")

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            if module is not None:
                raise CheckError(f"{path}: module inside {module}")
            module = tokens[index + 1]
            modules[module] = Counter()
            index = skip_to_semicolon(index)
        elif token == "endmodule":
            if module is None:
                raise CheckError(f"{path}: endmodule without module")
            module = None
            index += 1
        elif module is None:
            raise CheckError(f"{path}: '{token}' outside a module")
        elif token in DECLARATIONS:
            index = skip_to_semicolon(index)
        elif re.match(r"\\|[A-Za-z_]", token):
            master = token.lstrip("\\")
            index += 1
            if tokens[index] == "#":
                index = skip_group(index + 1)
            if not re.match(r"\\|[A-Za-z_]", tokens[index]):
                raise CheckError(f"{path}: no instance name after {master} in {module}")
            index = skip_group(index + 1)
            if tokens[index] != ";":
                raise CheckError(f"{path}: instance of {master} in {module} does not end with ';'")
            modules[module][master] += 1
            index += 1
        else:
            raise CheckError(f"{path}: unexpected '{token}' in {module}")
    if module is not None:
        raise CheckError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def count_level(name, modules, macros, stack=()):
    """Return Counter of vt tags, physical cells and macros below module name."""
    if name in stack:
        raise CheckError(f"module {name} instantiates itself")
    totals = Counter()
    for master, count in modules[name].items():
        match = CELL.match(master)
        if master in modules:
            for key, value in count_level(master, modules, macros, stack + (name,)).items():
                totals[key] += count * value
        elif match and PHYSICAL.match(match.group(1)):
            totals["physical"] += count
        elif match:
            totals[match.group(2)] += count
        elif master in macros:
            totals["macro"] += count
        else:
            raise CheckError(f"{master} in {name} is neither a kit cell, a known macro nor a module")
    return totals


def share(counts):
    cells = counts["L"] + counts["R"] + counts["SL"]
    return cells, (100.0 * counts["SL"] / cells if cells else 0.0)


def main():
    parser = argparse.ArgumentParser(description="SLVT share over the top and its tiles")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top", default="kickapoo_rti")
    parser.add_argument("--tile", default="rti_tile")
    parser.add_argument("--macros", default="fakeram_256x64 fakeram7_256x32")
    parser.add_argument("--max-share", type=float, default=32.0, help="percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "vt_share_report.txt"
    report_path.unlink(missing_ok=True)
    try:
        modules = {}
        for path in (args.tile_netlist, args.top_netlist):
            if not Path(path).is_file():
                raise CheckError(f"missing netlist {path}")
            log(f"reading {path}")
            for name, masters in parse_netlist(path).items():
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                modules[name] = masters
        for name in (args.top, args.tile):
            if name not in modules:
                raise CheckError(f"no module {name} in the netlists")
        macros = set(args.macros.split())
        tiles = modules[args.top][args.tile]
        if tiles == 0:
            raise CheckError(f"{args.top} has no instance of {args.tile}")
        tile = count_level(args.tile, modules, macros)
        total = count_level(args.top, modules, macros)
        top = Counter(total)
        for key, value in tile.items():
            top[key] -= tiles * value
    except Exception as error:
        report_path.write_text(f"ERROR {error}\n")
        print(f"FAIL vt-share: {error}")
        return 1

    rows = [("level", "instances", "cells", "LVT", "RVT", "SLVT", "SLVT share", "physical", "macros")]
    for label, counts, instances in ((args.top + " own cells", top, 1), (args.tile, tile, tiles),
                                     ("all levels", total, 1)):
        cells, percent = share(counts)
        rows.append((label, str(instances), str(cells), str(counts["L"]), str(counts["R"]), str(counts["SL"]),
                     f"{percent:.2f}%", str(counts["physical"]), str(counts["macro"])))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    table = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    cells, percent = share(total)
    lines = [
        f"SLVT share of {args.top} with {tiles} instances of {args.tile}",
        f"Top netlist {args.top_netlist}",
        f"Tile netlist {args.tile_netlist}",
        "Cells are standard cells of every Vt. Taps, fillers and decaps (physical) and macros are left out.",
        "The tile row counts one tile, and all levels count the top's own cells and every tile instance.",
        "",
        *table,
    ]
    figure = (f"SLVT {percent:.2f}% of {cells} cells over all levels (limit {args.max_share:g}%), "
              f"top {share(top)[1]:.2f}%, tile {share(tile)[1]:.2f}%")
    verdict = f"FAIL vt-share: {figure}" if percent > args.max_share else f"PASS vt-share: {figure}"
    report_path.write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines))
    log(f"report {report_path}")
    print(verdict)
    return 1 if percent > args.max_share else 0


if __name__ == "__main__":
    sys.exit(main())
