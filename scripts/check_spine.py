#!/usr/bin/env python3
"""Counts the global routes across the middle cut of the spine against its tracks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_settings, setting, tcl_words  # noqa: E402

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def read_geometry(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if units is None or die is None:
        raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    placed = {}
    for name, master, x, y in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        placed[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
    return dbu, [int(value) / dbu for value in die.groups()], placed


def read_segments(path, dbu):
    if not os.path.isfile(path):
        raise CheckError(f"global route segments {path} are missing")
    segments = {}
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
            segments[net] = []
        elif len(words) == 6 and net is not None:
            x1, y1, layer1, x2, y2, layer2 = words
            if layer1 == layer2:
                segments[net].append((layer1, int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu))
    if not segments:
        raise CheckError(f"no routes in {path}")
    return segments


def sram_size(path):
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} is missing")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
    if size is None:
        raise CheckError(f"LEF {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef",
                                                      "fakeram_256x128.lef"), help="SRAM LEF, for its height")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        dbu, die, placed = read_geometry(arguments.def_path)
        tile_master = setting(settings, "tile_master")
        sram_master = setting(settings, "sram_master")
        tiles = {name: (x, y) for name, (master, x, y) in placed.items() if master == tile_master}
        srams = {name: (x, y) for name, (master, x, y) in placed.items() if master == sram_master}
        if len(tiles) != 8 or len(srams) != 16:
            raise CheckError(f"found {len(tiles)} tiles and {len(srams)} SRAMs")
        index = re.compile(setting(settings, "tile_index_pattern"))
        by_index = {int(index.search(name).group(1)): position for name, position in tiles.items()}
        bank = re.compile(setting(settings, "sram_index_pattern"))
        banks = {int(bank.search(name).group(1)): position for name, position in srams.items()}
        sram_width, sram_tall = sram_size(arguments.lef)

        # the cut runs between banks 7 and 8, where the west half of the row meets the east
        cut_x = (banks[7][0] + sram_width + banks[8][0]) / 2
        lower_band = float(settings.get("lower_band_height", setting(settings, "band_height")))
        spine_bottom = min(y for name, (x, y) in srams.items()) - lower_band \
            - float(tcl_words(setting(settings, "macro_halo"))[1])
        spine_top = min(by_index[index][1] for index in range(4))
        sram_bottom = min(y for name, (x, y) in srams.items())
        sram_top = sram_bottom + sram_tall
        halo = float(tcl_words(setting(settings, "macro_halo"))[1])

        segments = read_segments(arguments.segments, dbu)
        demand = {layer: 0 for layer in PITCH}
        nets = set()
        for net, pieces in segments.items():
            for layer, x1, y1, x2, y2 in pieces:
                if layer in PITCH and y1 == y2 and spine_bottom <= y1 <= spine_top and min(x1, x2) < cut_x < max(x1, x2):
                    demand[layer] += 1
                    nets.add(net)

        # tracks: M2 and M4 in the bands only, M6 over the whole spine less its straps
        adjustment = float(setting(settings, "routing_adjustment"))
        strap = dict(zip(*[iter(tcl_words(setting(settings, "strap_m6")))] * 2))
        strap_share = 2 * (float(strap["width"]) + 0.08) / float(strap["pitch"])
        bands = (sram_bottom - halo - spine_bottom) + (spine_top - sram_top - halo)
        capacity = {
            "M2": bands / PITCH["M2"],
            "M4": bands / PITCH["M4"],
            "M6": (spine_top - spine_bottom) * (1 - strap_share) / PITCH["M6"],
        }
        failures = 0
        print(f"spine cut at x = {cut_x:.1f} um, y = {spine_bottom:.1f} to {spine_top:.1f} um: "
              f"{len(nets)} nets cross")
        for layer in PITCH:
            usable = capacity[layer] * (1 - adjustment)
            passed = demand[layer] <= usable
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} spine cut {layer}: {demand[layer]} routes on "
                  f"{capacity[layer]:.0f} tracks, {usable:.0f} after the {100 * adjustment:.0f}% reduction "
                  f"({100 * demand[layer] / usable:.0f}%)")
        total = sum(demand.values())
        usable = sum(capacity.values()) * (1 - adjustment)
        print(f"spine cut: {total} routes on {usable:.0f} usable tracks ({100 * total / usable:.0f}%)")
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL spine cut: the check could not run: {error!r}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
