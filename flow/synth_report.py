#!/usr/bin/env python3
"""Synthesis summary by unit."""

import json
import re
import sys


def unit_of(module, top):
    """Name the first-level instance that a uniquified module belongs to."""
    name = module.lstrip("\\")
    if name == top:
        return "(top level)"
    if "$" not in name:
        return None
    path = name.split("$", 1)[1]
    if not path.startswith(top + "."):
        return None
    rest = path[len(top) + 1:]
    # Generate block names hold dots inside brackets only
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", rest)
    if len(parts) > 1 and parts[0].startswith("g_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    stat_file, top, out_file, modules_file, area_file = sys.argv[1:6]
    with open(stat_file) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("{"):])
    modules = stat["modules"]

    units = {}
    modules_own = []
    totals = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "buffers": 0, "vt": {}}
    flop_types = {}
    for module, data in modules.items():
        unit = unit_of(module, top)
        if unit is None:
            continue
        entry = units.setdefault(unit, {"cells": 0, "area": 0.0, "flops": 0, "gates": 0})
        for cell, count in data.get("num_cells_by_type", {}).items():
            cell = cell.lstrip("\\")
            if "\\" + cell in modules:
                continue
            match = re.match(r".*_ASAP7_75t_(SL|L|R)$", cell)
            if not match:
                continue
            entry["cells"] += count
            totals["cells"] += count
            totals["vt"][match.group(1)] = totals["vt"].get(match.group(1), 0) + count
            if cell.startswith("DFFHQN"):
                flop_types[cell] = flop_types.get(cell, 0) + count
                entry["flops"] += count
                totals["flops"] += count
            if cell.startswith("ICG"):
                entry["gates"] += count
                totals["gates"] += count
            if cell.startswith(("BUF", "TIE")):
                totals["buffers"] += count
        # Module areas include their submodules
        own_area = float(data.get("area", 0.0))
        for cell, count in data.get("num_cells_by_type", {}).items():
            child = "\\" + cell.lstrip("\\")
            if child in modules:
                own_area -= count * float(modules[child].get("area", 0.0))
        entry["area"] += own_area
        totals["area"] += own_area
        own_cells = sum(count for cell, count in data.get("num_cells_by_type", {}).items()
                        if "\\" + cell.lstrip("\\") not in modules)
        path = module.lstrip("\\").split("$", 1)[-1]
        modules_own.append((path, own_cells, max(own_area, 0.0)))

    lines = [f"Synthesis of {top}", ""]
    lines.append(f"{'unit':40} {'cells':>8} {'area um2':>10} {'flops':>7} {'gates':>6}")
    for unit in sorted(units):
        entry = units[unit]
        lines.append(f"{unit:40} {entry['cells']:8d} {entry['area']:10.1f} {entry['flops']:7d} {entry['gates']:6d}")
    lines.append(f"{'total':40} {totals['cells']:8d} {totals['area']:10.1f} {totals['flops']:7d} {totals['gates']:6d}")
    lines.append("")
    logic = totals["cells"] - totals["buffers"]
    lines.append(f"cells without buffers and ties: {logic}")
    shares = ", ".join(f"{name}VT {100.0 * count / max(1, totals['cells']):.1f}%"
                       for name, count in sorted(totals["vt"].items()))
    lines.append(f"threshold voltage shares: {shares}")
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Own cells of every module instance
    detail = [f"{'module instance':60} {'cells':>8} {'area um2':>10}"]
    for path, cells, area in sorted(modules_own):
        detail.append(f"{path:60} {cells:8d} {area:10.1f}")
    with open(modules_file, "w") as handle:
        handle.write("\n".join(detail) + "\n")

    # Standard-cell area and flops for the floorplans, as a Tcl dict
    flops = " ".join(f"{cell} {count}" for cell, count in sorted(flop_types.items()))
    with open(area_file, "w") as handle:
        handle.write(f"cell_area {totals['area']:.3f} flops {{{flops}}}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
