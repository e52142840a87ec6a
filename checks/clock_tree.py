#!/usr/bin/env python3
# Clock insertion and skew across the hierarchy

import argparse
import sys
from pathlib import Path

import flat_sta
from flat_sta import CheckError, log

KINDS = {"port", "tile_pin", "flop", "macro", "unclocked"}


def read_arrivals(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "unclocked" and len(fields) == 2:
            rows.append({"kind": "unclocked", "pin": fields[1]})
            continue
        if len(fields) != 6 or fields[0] not in KINDS:
            raise CheckError(f"{path}: unreadable line '{line}'")
        kind, pin, clock, edge, early, late = fields
        rows.append({"kind": kind, "pin": pin, "clock": clock, "edge": edge,
                     "early": float(early), "late": float(late)})
    return rows


def spread(rows, origin):
    """Insertion from the origin and skew, on late arrivals."""
    ordered = sorted(rows, key=lambda row: row["late"])
    first, last = ordered[0], ordered[-1]
    mean = sum(row["late"] for row in rows) / len(rows)
    return {"count": len(rows), "min": first["late"] - origin, "max": last["late"] - origin,
            "mean": mean - origin, "skew": last["late"] - first["late"],
            "earliest": first["pin"], "latest": last["pin"]}


def judge_corner(corner, rows, args, failures):
    lines = [f"\nCorner {corner}"]
    ports = {row["clock"]: row for row in rows if row["kind"] == "port" and row["pin"] == row["clock"]}
    unclocked = [row["pin"] for row in rows if row["kind"] == "unclocked"]
    if unclocked:
        failures.append(f"{len(unclocked)} clock pins without a clock at {corner}")
        lines.append(f"  {len(unclocked)} register clock pins or ports reached by no clock, first {unclocked[0]}")

    for clock in ("clk", "ring_clk"):
        if clock not in ports:
            raise CheckError(f"{corner}: no arrival at the {clock} port")
        flops = [row for row in rows if row["kind"] == "flop" and row["clock"] == clock]
        if not flops:
            raise CheckError(f"{corner}: no flop is clocked by {clock}")
        figures = spread(flops, ports[clock]["late"])
        judged = clock == "clk"
        lines.append(f"  {clock}: {figures['count']} flops, insertion {figures['min']:.1f} to "
                     f"{figures['max']:.1f} ps (mean {figures['mean']:.1f}), skew {figures['skew']:.1f} ps"
                     + ("" if judged else ", reported only"))
        lines.append(f"    earliest {figures['earliest']}")
        lines.append(f"    latest {figures['latest']}")
        if judged:
            if figures["max"] > args.max_insertion:
                failures.append(f"clk insertion {figures['max']:.1f} ps at {corner} (limit {args.max_insertion:g})")
            if figures["skew"] > args.max_skew:
                failures.append(f"clk skew {figures['skew']:.1f} ps at {corner} (limit {args.max_skew:g})")
            clk_figures = figures

    origin = ports["clk"]["late"]
    tiles = sorted({row["pin"].split("/")[0] for row in rows if row["kind"] == "tile_pin"})
    if not tiles:
        raise CheckError(f"{corner}: no tile clock pin found")
    lines.append(f"  Tile clock pins (at the loads of each pin), limit {args.max_tile_pin:g} ps")
    worst_tile = None
    late_tiles = []
    for tile in tiles:
        loads = [row for row in rows if row["kind"] == "tile_pin" and row["pin"].startswith(tile + "/")]
        pin = max(row["late"] for row in loads) - origin
        inside = [row for row in rows if row["kind"] == "flop" and row["clock"] == "clk"
                  and row["pin"].startswith(tile + "/")]
        text = f"    {tile}: {pin:.1f} ps"
        if inside:
            figures = spread(inside, origin + pin)
            within = figures["max"] <= args.tile_insertion and figures["skew"] <= args.tile_skew
            text += (f", inside the tile {figures['count']} flops, insertion {figures['max']:.1f} ps,"
                     f" skew {figures['skew']:.1f} ps, {'within' if within else 'over'} the tile's"
                     f" {args.tile_insertion:g}/{args.tile_skew:g} ps budget")
        lines.append(text)
        if pin > args.max_tile_pin:
            late_tiles.append(tile)
        if worst_tile is None or pin > worst_tile[0]:
            worst_tile = (pin, tile)
    if late_tiles:
        failures.append(f"{len(late_tiles)} tile clock pins over {args.max_tile_pin:g} ps at {corner} "
                        f"(worst {worst_tile[0]:.1f} ps, {worst_tile[1]})")

    macros = [row for row in rows if row["kind"] == "macro"]
    if macros:
        lines.append("  SRAM clock pins, reported only")
        for row in sorted(macros, key=lambda row: row["pin"]):
            late = row["late"] - origin
            lines.append(f"    {row['pin']} ({row['clock']}): {late:.1f} ps, "
                         f"{late - clk_figures['mean']:+.1f} ps from the flops' mean")
    summary = (f"{corner} insertion {clk_figures['max']:.1f} ps, skew {clk_figures['skew']:.1f} ps, "
               f"tile pin {worst_tile[0]:.1f} ps")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew across the hierarchy")
    flat_sta.add_input_arguments(parser)
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--max-tile-pin", type=float, default=336.0,
                        help="ps, the insertion limit less the tile view's latest flop (259 ps)")
    parser.add_argument("--tile-insertion", type=float, default=330.0, help="ps, reported only")
    parser.add_argument("--tile-skew", type=float, default=35.0, help="ps, reported only")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "clock_tree_report.txt"
    report_path.unlink(missing_ok=True)
    try:
        folders, missing = flat_sta.run_sessions(args, out, ["func"])
        failures = []
        lines = [
            f"Clock arrivals of {args.top} with {args.tile} netlists in func mode, clocks propagated",
            f"Top netlist {args.top_netlist}, tile netlist {args.tile_netlist}",
            f"Top SPEF {args.top_spef or 'none'}, tile SPEF {args.tile_spef or 'none'}",
            "Arrivals are late (max) arrivals with the SDC's derates, from the port's own arrival.",
            "Skew is the latest minus the earliest flop arrival of one clock.",
            f"Limits: clk insertion {args.max_insertion:g} ps, skew {args.max_skew:g} ps, "
            f"tile clock pin {args.max_tile_pin:g} ps, at every corner. The tile's own budget below its pin,"
            " the ring_clk tree and the SRAM clock pins are reported only.",
        ]
        if missing:
            lines.append("DEVELOPMENT RUN: parasitics missing for " + ", ".join(missing))
        summaries = []
        for corner in args.corners.split():
            corner_lines, summary = judge_corner(
                corner, read_arrivals(folders[(corner, "func")] / "clock_arrivals.tsv"), args, failures)
            lines += corner_lines
            summaries.append(summary)
    except Exception as error:
        message = str(error).splitlines()[0] if str(error) else type(error).__name__
        report_path.write_text(f"ERROR {error}\n")
        print(str(error), file=sys.stderr)
        print(f"FAIL clock-tree: {message}")
        return 1
    figure = "; ".join(summaries)
    if missing:
        figure += " (DEVELOPMENT RUN, no parasitics for " + ", ".join(level.split()[0] for level in missing) + ")"
    verdict = f"FAIL clock-tree: {flat_sta.merge(failures)}" if failures else f"PASS clock-tree: {figure}"
    report_path.write_text("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines))
    log(f"report {report_path}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
