#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of its flow settings."""

import argparse
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


# tcl settings

def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise CheckError("unbalanced braces in a settings value")
            words.append(text[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} is missing")
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            value = tcl_words(rest)[0] if rest else ""
        else:
            value = rest.split("\n", 1)[0].strip()
        settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    return settings[name]


def glob_regex(pattern):
    expression = ""
    position = 0
    while position < len(pattern):
        character = pattern[position]
        if character == "\\" and position + 1 < len(pattern):
            expression += re.escape(pattern[position + 1])
            position += 2
            continue
        if character == "*":
            expression += ".*"
        elif character == "?":
            expression += "."
        else:
            expression += re.escape(character)
        position += 1
    return re.compile(expression + r"\Z")


# lef and def

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        macro = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and site is not None:
                macros.setdefault("SITE " + site, {"size": (float(words[1]), float(words[3])), "pins": {}, "class": "SITE"})
                site = None
            elif words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def def_sections(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            raise CheckError(f"DEF {path} has no {name} section")
        sections[name] = match.group(1)
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    sections["BLOCKAGES"] = match.group(1) if match else ""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if units is None or die is None:
        raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
    sections["dbu"] = int(units.group(1))
    sections["die"] = tuple(int(value) for value in die.groups())
    sections["rows"] = re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not sections["rows"]:
        raise CheckError(f"DEF {path} has no rows")
    return sections


def read_def(path):
    sections = def_sections(path)
    dbu = sections["dbu"]
    design = {"dbu": dbu, "die": [value / dbu for value in sections["die"]]}

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [int(value) / dbu for value in words[index + 1:index + 5]]
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for entry in sections["PINS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layers": [], "placed": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["placed"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    for entry in sections["NETS"].split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = unescape(entry.split()[1])
        connections = [(unescape(instance), pin_name)
                       for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        nets[name] = connections
    design["nets"] = nets

    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in sections["rows"]:
        rows.append((int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu, site))
    design["rows"] = rows
    design["blockages"] = [
        [int(value) / dbu for value in match]
        for match in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", sections["BLOCKAGES"])]
    return design


def unescape(name):
    return name.replace("\\", "")


def outline(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


# connectivity

def build_pin_maps(design, macros):
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    return pin_net


def direction(design, macros, instance, pin):
    master = design["components"][instance]["master"]
    return macros.get(master, {"pins": {}})["pins"].get(pin, "INPUT")


def is_sequential(master, macros):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master)) or macros.get(master, {}).get("class") == "BLOCK"


def clock_sources(design, macros, pin_net, net, group_patterns):
    sources = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port is not None:
                    sources.add(pin)
                continue
            if direction(design, macros, instance, pin) != "OUTPUT":
                continue
            master = design["components"][instance]["master"]
            if master.startswith("ICG"):
                if any(pattern.match(instance) for pattern in group_patterns):
                    sources.add(instance)
                else:
                    pending.append(pin_net.get((instance, "CLK")))
                continue
            if is_sequential(master, macros):
                continue
            for other, kind in macros[master]["pins"].items():
                if kind == "INPUT":
                    pending.append(pin_net.get((instance, other)))
    return sources


def loads_through_buffers(design, pin_net, net, depth=64):
    loads = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, level = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and pin == "A" and level < depth and \
                    re.match(r"(BUF|INV|HB|CKINV)", design["components"][instance]["master"]):
                pending.append((pin_net.get((instance, "Y")), level + 1))
            else:
                loads.append((instance, pin))
    return loads


def trace_chain(design, macros, pin_net, start_net, out_port):
    chain = []
    net = start_net
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        loads = loads_through_buffers(design, pin_net, net)
        if ("PIN", out_port) in loads:
            return chain, True
        following = [instance for instance, pin in loads
                     if pin == "SI" and design["components"][instance]["master"].startswith("SDF")]
        if len(following) != 1:
            return chain, False
        chain.append(following[0])
        net = pin_net.get((following[0], "QN"))
    return chain, False


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def check_layers(report, settings, design, required_top):
    top_layer = setting(settings, "signal_layers").split("-")[-1]
    report.item(top_layer == required_top, f"routing layers: signal layers end at {top_layer}, the limit is {required_top}")
    limit = int(required_top[1:])
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and any(int(layer[1:]) > limit for layer in pin["layers"] if layer.startswith("M"))]
    report.item(not high, f"routing layers: {len(high)} signal pins above {required_top}")


def check_utilization(report, settings, design, macros):
    target = float(setting(settings, "target_utilization"))
    tolerance = float(setting(settings, "utilization_tolerance"))
    row_area = sum(count_x * step_x * count_y * macros["SITE " + site]["size"][1]
                   for x, y, count_x, count_y, step_x, site in design["rows"])
    cell_area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"] == "BLOCK" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / row_area
    report.item(abs(utilization - target) <= tolerance + 1e-9,
                f"utilization {100 * utilization:.1f}% of the rows ({cell_area:.0f} of {row_area:.0f} um2), "
                f"target {100 * target:.0f}% within {100 * tolerance:.0f} points")


def check_chains(report, settings, design, macros, pin_net, tile_level):
    balance = float(setting(settings, "scan_balance"))
    groups = tcl_words(setting(settings, "scan_groups"))
    if len(groups) % 2:
        raise CheckError("scan_groups must pair a clock pattern with its chain bits")
    group_patterns = {}
    for pattern, bits in zip(groups[0::2], groups[1::2]):
        group_patterns[pattern] = (glob_regex(pattern), [int(bit) for bit in tcl_words(bits)])
    compiled = [regex for regex, bits in group_patterns.values()]
    exclusions = [glob_regex(pattern) for pattern in tcl_words(settings.get("scan_exclude", ""))]
    in_port = setting(settings, "scan_in_port")
    out_port = setting(settings, "scan_out_port")

    lengths = []
    stitched = set()
    for pattern, (regex, bits) in group_patterns.items():
        for bit in bits:
            start = design["pins"].get(f"{in_port}[{bit}]")
            if start is None:
                report.item(False, f"scan: port {in_port}[{bit}] is missing")
                continue
            chain, closed = trace_chain(design, macros, pin_net, start["net"], f"{out_port}[{bit}]")
            report.item(closed and chain, f"scan: chain {bit} runs from {in_port}[{bit}] to {out_port}[{bit}] "
                                          f"through {len(chain)} registers")
            crossing = []
            for instance in chain:
                sources = clock_sources(design, macros, pin_net, pin_net.get((instance, "CLK")), compiled)
                named = {name for name in sources if any(other.match(name) for other in compiled)}
                if len(named) != 1 or not regex.match(next(iter(named))):
                    crossing.append(instance)
            report.item(not crossing, f"scan: chain {bit} stays on its clock group {pattern} "
                                      f"({len(crossing)} registers elsewhere{', such as ' + crossing[0] if crossing else ''})")
            lengths.append(len(chain))
            stitched.update(chain)

    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.item(spread <= balance, f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
                                       f"spread {100 * spread:.1f}%, limit {100 * balance:.0f}%")

    loose = []
    plain = []
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("SDF") and name not in stitched:
            loose.append(name)
        if master.startswith("DFFHQN") and not any(pattern.match(name) for pattern in exclusions):
            plain.append(name)
    report.item(not loose, f"scan: {len(loose)} scan registers in no chain{', such as ' + loose[0] if loose else ''}")
    report.item(not plain, f"scan: {len(plain)} plain registers outside the exclusions{', such as ' + plain[0] if plain else ''}")


def check_tile(report, settings, design, macros):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item(abs(width - height) < 0.06, f"outline: {width:.3f} x {height:.3f} um, square")
    check_utilization(report, settings, design, macros)

    edge = setting(settings, "pin_edge")
    layer = setting(settings, "pin_layer")
    edge_y = {"bottom": die[1], "top": die[3]}[edge]
    off_edge = [name for name, pin in design["pins"].items()
                if pin["use"] == "SIGNAL" and (pin["placed"] is None or abs(pin["placed"][1] - edge_y) > 0.1)]
    report.item(not off_edge, f"pins: {len(off_edge)} ports off the {edge} edge{', such as ' + off_edge[0] if off_edge else ''}")
    wrong_layer = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layers"] != [layer]]
    report.item(not wrong_layer, f"pins: {len(wrong_layer)} ports off {layer}")

    spans = []
    groups = tcl_words(setting(settings, "pin_groups"))
    for group, patterns in zip(groups[0::2], groups[1::2]):
        regexes = [glob_regex(pattern) for pattern in tcl_words(patterns)]
        xs = [pin["placed"][0] for name, pin in design["pins"].items()
              if pin["placed"] and any(regex.match(name) for regex in regexes)]
        if not xs:
            report.item(False, f"pins: group {group} has no placed port")
            continue
        spans.append((group, min(xs), max(xs)))
    ordered = all(spans[index][2] < spans[index + 1][1] for index in range(len(spans) - 1))
    report.item(ordered, "pins: groups in order along the edge: " +
                ", ".join(f"{group} {low:.1f}-{high:.1f}" for group, low, high in spans))
    check_layers(report, settings, design, "M6")


def check_cluster(report, settings, design, macros):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.item(abs(aspect - 1.5) <= 0.075, f"outline: {width:.1f} x {height:.1f} um, aspect {aspect:.2f} against 3:2")

    def indexed(master, pattern):
        found = {}
        for name, component in design["components"].items():
            if component["master"] == master:
                match = re.search(pattern, name)
                if match is None:
                    raise CheckError(f"no index in {name}")
                found[int(match.group(1))] = (name, component)
        return found

    tiles = indexed(setting(settings, "tile_master"), setting(settings, "tile_index_pattern"))
    srams = indexed(setting(settings, "sram_master"), setting(settings, "sram_index_pattern"))
    report.item(sorted(tiles) == list(range(8)), f"tiles: {len(tiles)} found")
    report.item(sorted(srams) == list(range(16)), f"SRAMs: {len(srams)} found")
    if sorted(tiles) != list(range(8)) or sorted(srams) != list(range(16)):
        return

    boxes = {index: outline(component, macros) for index, (name, component) in tiles.items()}
    upper_ok = all(tiles[index][1]["orient"] == "N" for index in range(4))
    lower_ok = all(tiles[index][1]["orient"] == "FS" for index in range(4, 8))
    report.item(upper_ok and lower_ok, "tiles: upper row upright, lower row mirrored about X")
    rows_ok = all(boxes[index][1] >= boxes[index + 4][3] and abs(boxes[index][0] - boxes[index + 4][0]) < 0.001
                  for index in range(4))
    order_ok = all(boxes[index][2] <= boxes[index + 1][0] for index in (0, 1, 2, 4, 5, 6))
    report.item(rows_ok and order_ok, "tiles: 0 to 3 west to east above 4 to 7, column by column")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in (0, 1, 2, 4, 5, 6)]
    report.item(max(channels) <= 10.0 + 1e-6, f"channels between tiles {min(channels):.2f} to {max(channels):.2f} um, limit 10 um")

    spine_bottom = max(boxes[index][3] for index in range(4, 8))
    spine_top = min(boxes[index][1] for index in range(4))
    sram_boxes = {index: outline(component, macros) for index, (name, component) in srams.items()}
    orient_ok = all(srams[index][1]["orient"] == ("FN" if index % 2 == 0 else "N") for index in range(16))
    facing_ok = all(sram_boxes[index][2] < sram_boxes[index + 1][0] for index in range(0, 16, 2))
    report.item(orient_ok and facing_ok, "SRAMs: pairs mirrored about Y, pins facing a shared channel")
    column_ok = True
    for index, box in sram_boxes.items():
        column = index // 4
        centre = (box[0] + box[2]) / 2
        west = boxes[column][0] - 10.0 / 2 - 1e-6
        east = boxes[column][2] + 10.0 / 2 + 1e-6
        if not (west <= centre <= east and box[1] >= spine_bottom and box[3] <= spine_top):
            column_ok = False
    report.item(column_ok, "SRAMs: banks 4k to 4k+3 in the spine between tiles k and k+4")

    halo_y = float(tcl_words(setting(settings, "macro_halo"))[1])
    band_low = min(box[1] for box in sram_boxes.values()) - halo_y - spine_bottom
    band_high = spine_top - max(box[3] for box in sram_boxes.values()) - halo_y
    band = float(setting(settings, "band_height"))
    report.item(min(band_low, band_high) >= band - 0.01,
                f"spine: bands of {band_low:.1f} and {band_high:.1f} um beside the SRAM row, at least {band:.0f} um")

    macros_without_halo = [name for name, component in design["components"].items()
                           if macros.get(component["master"], {}).get("class") == "BLOCK" and not component["halo"]]
    report.item(not macros_without_halo, f"keep-outs: {len(macros_without_halo)} blocks without a halo")
    intruding = 0
    for name, component in design["components"].items():
        if macros.get(component["master"], {}).get("class") != "BLOCK" or not component["halo"]:
            continue
        x0, y0, x1, y1 = outline(component, macros)
        left, bottom, right, top = component["halo"]
        x0, y0, x1, y1 = x0 - left + 0.01, y0 - bottom + 0.01, x1 + right - 0.01, y1 + top - 0.01
        for row_x, row_y, count_x, count_y, step_x, site in design["rows"]:
            height = macros["SITE " + site]["size"][1]
            if row_x < x1 and row_x + count_x * step_x > x0 and row_y < y1 and row_y + height > y0:
                intruding += 1
    report.item(intruding == 0, f"keep-outs: {intruding} rows inside a halo")

    sides = {"left": [], "right": [], "top": []}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["placed"] is None:
            continue
        x, y = pin["placed"]
        if abs(x - die[0]) < 0.1:
            sides["left"].append(name)
        elif abs(x - die[2]) < 0.1:
            sides["right"].append(name)
        elif abs(y - die[3]) < 0.1:
            sides["top"].append(name)
    for side, key in (("left", "west_pins"), ("right", "east_pins"), ("top", "north_pins")):
        regexes = [glob_regex(pattern) for pattern in tcl_words(setting(settings, key))]
        wanted = [name for name, pin in design["pins"].items()
                  if pin["use"] == "SIGNAL" and any(regex.match(name) for regex in regexes)]
        misplaced = [name for name in wanted if name not in sides[side]]
        report.item(wanted and not misplaced,
                    f"pins: {len(wanted) - len(misplaced)} of {len(wanted)} {key.split('_')[0]} ports on the {side} edge"
                    f"{', not ' + misplaced[0] if misplaced else ''}")
    placed = sum(len(names) for names in sides.values())
    signal = sum(1 for pin in design["pins"].values() if pin["use"] == "SIGNAL")
    report.item(placed == signal, f"pins: {signal - placed} ports on the south edge or unplaced")
    check_layers(report, settings, design, "M7")


def check_tile_ports(report, settings, design, pin_net):
    in_port = setting(settings, "scan_in_port")
    out_port = setting(settings, "scan_out_port")
    pattern = setting(settings, "tile_index_pattern")
    wrong = 0
    for name, component in design["components"].items():
        if component["master"] != setting(settings, "tile_master"):
            continue
        tile = int(re.search(pattern, name).group(1))
        for chain in range(4):
            for port in (in_port, out_port):
                net = design["pins"].get(f"{port}[{4 * tile + chain}]", {}).get("net")
                if port == in_port:
                    joined = (name, f"{port}[{chain}]") in loads_through_buffers(design, pin_net, net)
                else:
                    tile_net = pin_net.get((name, f"{port}[{chain}]"))
                    joined = ("PIN", f"{port}[{4 * tile + chain}]") in loads_through_buffers(design, pin_net, tile_net)
                if not joined:
                    wrong += 1
    report.item(wrong == 0, f"scan: {wrong} tile chain ports not wired straight to their own top ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sju_tile", "sju_cluster"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs besides the platform's cells")
    arguments = parser.parse_args()

    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        if not lefs:
            raise CheckError(f"no cell LEFs in {platform}")
        macros = read_lefs(lefs + arguments.lef)
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_path)
        pin_net = build_pin_maps(design, macros)
        report = Report()
        if arguments.level == "sju_tile":
            check_tile(report, settings, design, macros)
            check_chains(report, settings, design, macros, pin_net, True)
        else:
            check_cluster(report, settings, design, macros)
            check_chains(report, settings, design, macros, pin_net, False)
            check_tile_ports(report, settings, design, pin_net)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.level}: the check could not run: {error!r}")
        return 1
    print(f"{arguments.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
