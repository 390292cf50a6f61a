#!/usr/bin/env python3
"""Static drop of each rail in shift mode, at both levels, against the share of each level and their sum."""

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")


def drops(path):
    if not os.path.isfile(path):
        raise ValueError(f"log {path} is missing")
    text = open(path).read()
    found = {}
    for block in re.findall(r"#+ IR report #+(.*?)#{10,}", text, re.S):
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.M)
        percent = re.search(r"^Percentage drop\s*:\s*([\d.eE+-]+)\s*%", block, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V", block, re.M)
        if net is None or percent is None or worst is None:
            raise ValueError(f"an IR report in {path} has no net, percentage or worst drop")
        found[net.group(1)] = (float(percent.group(1)), float(worst.group(1)))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{path} has no IR report for {', '.join(missing)}")
    power = re.search(r"^ir: \S+ shift power ([\d.]+) mW", text, re.M)
    if power is None:
        raise ValueError(f"{path} gives no shift power")
    return found, float(power.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-log", required=True)
    parser.add_argument("--cluster-log", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of shift power that is judged")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    parser.add_argument("--tile-share", type=float, default=1.0, help="percent at the scaled power")
    parser.add_argument("--cluster-share", type=float, default=2.0, help="percent at the scaled power")
    arguments = parser.parse_args()

    try:
        tile, tile_power = drops(arguments.tile_log)
        cluster, cluster_power = drops(arguments.cluster_log)
    except (ValueError, OSError) as error:
        print(f"FAIL shift IR drop: the check could not run: {error}")
        return 1

    # a static drop is linear in the current, so the drop at the scaled power is the measured one scaled
    failures = 0
    for level, figures, power, share in (("sju_tile", tile, tile_power, arguments.tile_share),
                                         ("sju_cluster", cluster, cluster_power, arguments.cluster_share)):
        scaled = {rail: arguments.scale * figures[rail][0] for rail in RAILS}
        worst = max(RAILS, key=lambda rail: scaled[rail])
        passed = scaled[worst] <= share
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} shift IR drop {level}: {scaled['VDD']:.2f}% on VDD and "
              f"{scaled['VSS']:.2f}% on VSS at {arguments.scale} times {power:.2f} mW, share {share:.1f}%")

    total = {rail: arguments.scale * (tile[rail][0] + cluster[rail][0]) for rail in RAILS}
    worst = max(RAILS, key=lambda rail: total[rail])
    passed = total[worst] <= arguments.limit
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} shift IR drop, levels together: {total['VDD']:.2f}% on VDD and "
          f"{total['VSS']:.2f}% on VSS, limit {arguments.limit:.0f}% a rail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
