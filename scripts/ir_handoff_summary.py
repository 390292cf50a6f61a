#!/usr/bin/env python3
"""Hand-off IR figures: reads the report of each level and workload that flow/ir_handoff.tcl wrote, and the
drop maps of the top, and writes a summary with each level's share and the two levels' sum against the
specification's budget. Fails when a report or picture is missing or can't be read; the budgets are
stated, not judged (the sign-off command judges the functional drop, and own-ir the shift drop)."""

import argparse
import os
import re
import struct
import sys

RAILS = ("VDD", "VSS")
LEVELS = ("sju_tile", "sju_cluster")
WORKLOADS = ("func", "shift")
SUPPLY_MV = 700.0
SCALE = 1.25
# the specification: functional drop at the workload per level, and 3% per rail at 1.25 times the power
FUNC_LIMIT = {"sju_tile": 0.8, "sju_cluster": 1.6}
TOTAL_LIMIT = 3.0
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


class Unreadable(Exception):
    pass


def field(text, key, path, pattern=r"(.+)"):
    match = re.search(rf"^{re.escape(key)}:\s*{pattern}\s*$", text, re.M)
    if match is None:
        raise Unreadable(f"{path}: no '{key}' line")
    return match.groups() if len(match.groups()) > 1 else match.group(1).strip()


def read_report(path, level, workload):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    text = open(path).read()
    if field(text, "level", path) != level or field(text, "workload", path) != workload:
        raise Unreadable(f"{path} is not the report of {level} at {workload}")
    report = {
        "layout": field(text, "layout", path),
        "activity": field(text, "activity", path),
        "feed": field(text, "feed", path),
        "power_mw": float(field(text, "power_total_mw", path, NUMBER)),
        "sram_estimate": field(text, "rests_on_sram_estimate", path).startswith("yes"),
        "sram_note": field(text, "rests_on_sram_estimate", path),
    }
    for rail in RAILS:
        mv = float(field(text, f"{rail} drop_mv", path, NUMBER))
        pct = float(field(text, f"{rail} drop_pct", path, NUMBER))
        scaled = float(field(text, f"{rail} drop_pct_at_1.25x", path, NUMBER))
        x, y = (float(value) for value in field(text, f"{rail} worst_at_um", path, NUMBER + r"\s+" + NUMBER))
        nearest = field(text, f"{rail} nearest_instance", path)
        if mv < 0 or abs(pct - 100.0 * mv / SUPPLY_MV) > 0.001 + 1e-3 * pct \
                or abs(scaled - SCALE * pct) > 0.001 + 1e-3 * scaled:
            raise Unreadable(f"{path}: the {rail} drop in mV and percent disagree")
        if not nearest or nearest.startswith(" at"):
            raise Unreadable(f"{path}: no instance near the worst {rail} drop")
        report[rail] = {"mv": mv, "pct": pct, "x": x, "y": y, "nearest": nearest,
                        "inside": field(text, f"{rail} inside_block", path),
                        "block": field(text, f"{rail} nearest_block", path)}
    return report


def check_png(path):
    """A readable PNG: signature, header and a picture of some size."""
    if not os.path.isfile(path):
        raise Unreadable(f"picture {path} is missing")
    with open(path, "rb") as file:
        head = file.read(33)
    if len(head) < 33 or head[:8] != b"\x89PNG\r\n\x1a\n" or head[12:16] != b"IHDR":
        raise Unreadable(f"picture {path} is not a PNG")
    width, height = struct.unpack(">II", head[16:24])
    if width < 200 or height < 100 or os.path.getsize(path) < 5000:
        raise Unreadable(f"picture {path} is too small to show a map ({width} x {height})")
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the folder of the reports and pictures")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    errors = []
    reports = {}
    for level in LEVELS:
        for workload in WORKLOADS:
            try:
                reports[level, workload] = read_report(
                    os.path.join(arguments.dir, f"{level}_{workload}.txt"), level, workload)
            except (Unreadable, ValueError, OSError) as error:
                errors.append(str(error))
    pictures = []
    for workload in WORKLOADS:
        for rail in RAILS:
            path = os.path.join(arguments.dir, f"sju_cluster_{workload}_{rail}.png")
            try:
                width, height = check_png(path)
                pictures.append(f"{os.path.basename(path)} ({width} x {height})")
            except (Unreadable, OSError) as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL hand-off IR figures: {error}")
        return 1

    lines = ["# Static IR drop for the hand-off: both levels, both workloads",
             f"# supply {SUPPLY_MV / 1000:.1f} V; percent of the supply; 'at 1.25x' is the drop at 1.25 times the power",
             ""]
    for workload in WORKLOADS:
        name = "functional workload" if workload == "func" else "shift, half the registers toggling"
        lines.append(f"## {name}")
        for level in LEVELS:
            report = reports[level, workload]
            estimate = " [rests on the 3 mW SRAM estimate]" if report["sram_estimate"] else ""
            lines.append(f"{level}: power {report['power_mw']:.2f} mW{estimate}")
            for rail in RAILS:
                figures = report[rail]
                where = f"at ({figures['x']:.2f}, {figures['y']:.2f}) um, nearest {figures['nearest']}"
                if level == "sju_cluster":
                    where += f"; block: {figures['block'] if figures['inside'] == 'none' else 'inside ' + figures['inside']}"
                verdict = ""
                if workload == "func":
                    limit = FUNC_LIMIT[level]
                    verdict = f", {'within' if figures['pct'] <= limit else 'OVER'} {limit}% at the workload"
                lines.append(f"  {rail}: {figures['mv']:.2f} mV, {figures['pct']:.3f}% "
                             f"({SCALE * figures['pct']:.3f}% at 1.25x){verdict}; {where}")
        for rail in RAILS:
            tile = reports["sju_tile", workload][rail]["pct"]
            top = reports["sju_cluster", workload][rail]["pct"]
            total = SCALE * (tile + top)
            lines.append(f"  both levels, {rail}: {total:.3f}% at 1.25x "
                         f"({'within' if total <= TOTAL_LIMIT else 'OVER'} {TOTAL_LIMIT:.0f}%); "
                         f"tile share {100 * tile / (tile + top):.0f}%, top share {100 * top / (tile + top):.0f}%")
        lines.append("")
    lines.append("pictures: " + ", ".join(pictures))
    lines.append("figures resting on the 3 mW SRAM estimate: " + ", ".join(
        f"{level} {workload}" for (level, workload), report in reports.items() if report["sram_estimate"]))
    text = "\n".join(lines) + "\n"
    with open(arguments.summary, "w") as file:
        file.write(text)
    print(text, end="")
    print(f"PASS hand-off IR figures: 4 reports and {len(pictures)} pictures read, summary {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
