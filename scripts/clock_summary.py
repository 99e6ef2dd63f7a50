#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from outline_targets import outline_target, settings_misses  # noqa: E402

# TARGETS
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
HOLD_AREA_MAX_PCT = 10.0
SLVT_MAX_PCT = 35.0
START_UTILIZATION_TOLERANCE = 0.5   # the core snaps to whole sites and rows

CLASS_LABELS = {
    "flops_clk": "flops on clk",
    "sram_search": "search SRAMs (g_search)",
    "sram_template": "template SRAMs (g_template)",
    "sram_plane": "plane SRAMs (g_plane)",
    "sram_weight": "weight SRAMs (g_weight)",
    "core_all": "all clk sinks",
    "flops_apb_pclk": "flops on apb_pclk",
}


class ReportError(Exception):
    pass


def read_corner(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing, the measurement did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise ReportError(f"{path}: incomplete, the measurement stopped early")
    corner = {"classes": {}, "utilization": {}}
    widths = {"corner": 2, "database": 2, "parasitics": 2, "class": 8, "cells": 3, "slvt": 3,
              "hold": 6, "utilization": 3}
    for line in lines[:-1]:
        fields = line.split("\t")
        key = fields[0]
        if len(fields) != widths.get(key, len(fields)):
            raise ReportError(f"{path}: line {line!r} has {len(fields)} fields")
        if key in ("corner", "database", "parasitics"):
            corner[key] = fields[1]
        elif key == "class":
            name, count, low, mean, high, skew, estimate = fields[1:]
            corner["classes"][name] = {
                "sinks": int(count), "min_ps": float(low), "mean_ps": float(mean),
                "max_ps": float(high), "skew_ps": float(skew), "estimate": estimate == "1"}
        elif key == "cells":
            corner["cells"] = {"count": int(fields[1]), "area_um2": float(fields[2])}
        elif key == "slvt":
            corner["slvt"] = {"count": int(fields[1]), "area_um2": float(fields[2])}
        elif key == "hold":
            corner["hold"] = {"count": int(fields[1]), "area_um2": float(fields[2]),
                              "named_by_repair": int(fields[3]), "delay_cells": int(fields[4]),
                              "at_scan_inputs": int(fields[5])}
        elif key == "utilization":
            corner["utilization"][fields[1]] = float(fields[2])
        else:
            raise ReportError(f"{path}: unknown line {line!r}")
    for section in ("corner", "parasitics", "cells", "slvt", "hold"):
        if section not in corner:
            raise ReportError(f"{path}: no {section} section")
    missing = set(CLASS_LABELS) - set(corner["classes"])
    if missing:
        raise ReportError(f"{path}: no figures for {', '.join(sorted(missing))}")
    return corner


def build_relative(path, build):
    if not Path(path).is_absolute():
        return path
    try:
        return str(Path(path).resolve().relative_to(build))
    except ValueError:
        return path


def check(results, name, value, limit, relation, estimate=False):
    met = value <= limit if relation == "<=" else value < limit
    results.append({"check": name, "value": round(value, 2), "limit": limit,
                    "relation": relation, "met": met, "estimate": estimate})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corners", nargs="+", type=Path, help="per-corner measurement files")
    parser.add_argument("--stage", required=True, help="database stage, for the title")
    parser.add_argument("--build", required=True, type=Path, help="build folder, to which paths are given")
    parser.add_argument("--text", required=True, type=Path)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--source", help="run and commit that the databases come from")
    parser.add_argument("--outline", required=True, type=Path, help="outline settings, for the starting utilization")
    args = parser.parse_args()

    try:
        corners = [read_corner(path) for path in args.corners]
    except ReportError as error:
        print(f"clock report: {error}", file=sys.stderr)
        return 2
    names = [corner["corner"] for corner in corners]
    if sorted(names) != ["FF", "SS"]:
        print(f"clock report: needs SS and FF, got {', '.join(names)}", file=sys.stderr)
        return 2

    # PATHS
    build = args.build.resolve()
    for corner in corners:
        corner["database"] = build_relative(corner["database"], build)
        kind, _, spef = corner["parasitics"].partition(" ")
        if kind == "SPEF":
            corner["parasitics"] = f"SPEF {build_relative(spef, build)}"

    # CHECKS
    results = []
    for corner in corners:
        tag = corner["corner"]
        for name in CLASS_LABELS:
            if name == "flops_apb_pclk":
                continue
            figures = corner["classes"][name]
            check(results, f"{tag} insertion {name}", figures["max_ps"], INSERTION_MAX_PS, "<=",
                  figures["estimate"])
        core = corner["classes"]["core_all"]
        check(results, f"{tag} skew core_all", core["skew_ps"], SKEW_MAX_PS, "<=", True)
    for corner in corners:
        corner["hold"]["share_pct"] = 100.0 * corner["hold"]["area_um2"] / corner["cells"]["area_um2"]
        check(results, f"{corner['corner']} hold cell area share", corner["hold"]["share_pct"],
              HOLD_AREA_MAX_PCT, "<")
    first = corners[0]
    cell_area = first["cells"]["area_um2"]
    slvt_pct = 100.0 * first["slvt"]["count"] / first["cells"]["count"]
    check(results, "SLVT share of cells", slvt_pct, SLVT_MAX_PCT, "<=")
    start = first["utilization"].get("start")
    if start is not None:
        planned = round(100.0 * outline_target(args.outline)[1]["utilization"], 2)
        offset = abs(start - planned)
        results.append({"check": "starting utilization", "value": round(start, 2),
                        "limit": planned, "relation": f"within {START_UTILIZATION_TOLERANCE}",
                        "met": offset <= START_UTILIZATION_TOLERANCE, "estimate": False})
    outline_misses = settings_misses(args.outline)
    results.append({"check": "outline settings at the target", "value": len(outline_misses),
                    "limit": 0, "relation": "==", "met": not outline_misses, "estimate": False})
    for message in outline_misses:
        print(f"clock report: {message}", file=sys.stderr)
    misses = [result for result in results if not result["met"]]

    # TEXT REPORT
    lines = [f"Clock report, {args.stage}", ""]
    if args.source:
        lines += [f"Generated by make clock-report (scripts/clock_report.tcl, scripts/clock_summary.py) "
                  f"from {args.source}.", ""]
    lines.append("Paths are relative to the build folder.")
    for corner in corners:
        lines.append(f"{corner['corner']}: {corner['database']}, parasitics from {corner['parasitics']}")
    lines += ["",
              "Insertion is the nominal rising arrival at each sink's clock pin, without OCV derates.",
              "Skew is the spread of insertion within a class. The fakeram models carry no internal",
              "clock latency (clock to output counts from the pin), so the SRAM clock pins were taken",
              "off the tree before it was built and hung on the register tree at register depth, as",
              "0 ps sinks balanced with the flops. Figures marked * include SRAM clock pins and rest",
              "on those models, so they are estimates.", ""]
    header = f"{'class':<30} {'corner':<6} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
    lines += [header, "-" * len(header)]
    for name, label in CLASS_LABELS.items():
        for corner in corners:
            figures = corner["classes"][name]
            mark = "*" if figures["estimate"] else ""
            lines.append(f"{label + mark:<30} {corner['corner']:<6} {figures['sinks']:>6} "
                         f"{figures['min_ps']:>7.1f} {figures['mean_ps']:>7.1f} "
                         f"{figures['max_ps']:>7.1f} {figures['skew_ps']:>7.1f}")
    lines += ["",
              f"cells {first['cells']['count']} ({cell_area:.1f} um2, macros, taps and fillers excluded)"]
    for corner in corners:
        hold = corner["hold"]
        lines.append(f"{corner['corner']} hold cells {hold['count']} ({hold['area_um2']:.1f} um2, "
                     f"{hold['share_pct']:.2f}% of cell area; {hold['named_by_repair']} named holdN by repair, "
                     f"{hold['delay_cells']} HB delay cells, {hold['at_scan_inputs']} at the scan inputs)")
    lines += [
              f"SLVT cells {first['slvt']['count']} ({slvt_pct:.2f}% of cells, "
              f"{100.0 * first['slvt']['area_um2'] / cell_area:.2f}% of cell area)",
              f"utilization now {first['utilization']['now']:.2f}%"
              + (f", at the floorplan {start:.2f}%" if start is not None else ", floorplan not given"),
              "", f"{'check':<36} {'value':>9} {'target':>12}  result", "-" * 68]
    for result in results:
        mark = "*" if result["estimate"] else ""
        target = f"{result['relation']} {result['limit']:g}"
        lines.append(f"{result['check'] + mark:<36} {result['value']:>9.2f} {target:>12}  "
                     f"{'met' if result['met'] else 'MISSED'}")
    lines += ["", f"{len(misses)} of {len(results)} targets missed" if misses else f"all {len(results)} targets met"]
    text = "\n".join(lines) + "\n"
    args.text.write_text(text)
    args.json.write_text(json.dumps({"stage": args.stage, "corners": corners, "checks": results,
                                     "missed": len(misses)}, indent=2) + "\n")
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
