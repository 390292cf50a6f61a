"""Shared pieces of the project's own simulation checks: cell models, netlist ports and the simulator run."""

import glob
import os
import re
import shlex
import subprocess


class CheckError(Exception):
    pass


def kit_cell_models(work_dir):
    """Copies of the kit's cell models for each Vt flavour, since the kit ships the RVT files alone, with empty
    modules for the physical cells."""
    source_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(source_dir, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        raise CheckError(f"the kit's cell models are missing from {source_dir}")
    model_dir = os.path.join(work_dir, "cells")
    os.makedirs(model_dir, exist_ok=True)
    files = []
    for flavor in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            if flavor != "R":
                for ending in (" ", "(", ";"):
                    text = text.replace(f"_ASAP7_75t_R{ending}", f"_ASAP7_75t_{flavor}{ending}")
            target = os.path.join(model_dir, f"{flavor}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def module_ports(netlist, module):
    """Direction and width of each port of a module in a flat Verilog netlist."""
    if not os.path.isfile(netlist):
        raise CheckError(f"netlist {netlist} is missing")
    text = open(netlist).read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        raise CheckError(f"no module {module} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    if not ports:
        raise CheckError(f"module {module} in {netlist} declares no ports")
    return ports


def tie_inputs(ports, driven):
    """Port connections that hold every input not named in driven at 0 and leave outputs open."""
    lines = []
    for name, (direction, size) in sorted(ports.items()):
        if name in driven:
            lines.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            lines.append(f"    .{name}({size}'d0)")
    return ",\n".join(lines)


def run(template, files, top, work_dir, log_path, timeout, plusargs=()):
    """Runs the simulator command of the template on a file list; returns its exit status and output."""
    list_path = os.path.join(work_dir, f"{top}.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = template.format(files=list_path, top=top, work=work_dir)
    arguments = shlex.split(command) + list(plusargs)
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"the simulator {arguments[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(" ".join(arguments) + "\n" + result.stdout)
    return result.returncode, result.stdout
