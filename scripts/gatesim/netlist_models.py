#!/usr/bin/env python3
import argparse
import os
import re
import sys

PORTS = 8


def fail(message):
    print(f"top-rate-switch-sim: FAIL, {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?m)(^|\s)//.*$", " ", text)


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for name, body in re.findall(r"(?ms)^\s*module\s+([^\s(#;]+)\s*\(.*?\)\s*;(.*?)^\s*endmodule\b", text):
        ports = {}
        cells = {}
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
                width = 1
                if match.group(2) is not None:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1
                for port in match.group(4).split(","):
                    ports[port.strip()] = (match.group(1), width)
                continue
            if head in ("wire", "reg", "assign", "supply0", "supply1", "tri"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
            if match is None:
                fail(f"unparsed statement in module {name} of {path}: {statement[:120]}")
            cell = match.group(1)
            entry = cells.setdefault(cell, [0, False])
            entry[0] += 1
            entry[1] = entry[1] or bool(match.group(3).strip())
            instances[match.group(2)] = cell
        modules[name] = {"ports": ports, "cells": cells, "instances": instances}
    return modules


def rtl_ports(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"(?ms)^module\s+%s\b.*?\)\s*\(\s*(.*?)\);" % re.escape(top), text) \
        or re.search(r"(?ms)^module\s+%s\s*\(\s*(.*?)\);" % re.escape(top), text)
    if match is None:
        fail(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(1)):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    return ports


def compare_ports(what, netlist, rtl):
    wrong = []
    for name in sorted(set(netlist) | set(rtl)):
        if netlist.get(name) != rtl.get(name):
            wrong.append(f"{name} netlist {netlist.get(name)} rtl {rtl.get(name)}")
    if wrong:
        fail(f"{what} ports differ from the RTL: " + "; ".join(wrong[:8]))


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"(?m)^\s*module\s+([^\s(#;]+)", handle.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--port-rtl", required=True)
    parser.add_argument("--cells", required=True, help="models written from Liberty")
    parser.add_argument("--icg", required=True, help="the clock gate model of sim/")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # levels and binding
    top = read_netlist(args.top_netlist)
    port = read_netlist(args.port_netlist)
    if "bmtx" not in top:
        fail(f"no module bmtx in {args.top_netlist}")
    if "bmtx_port" not in port:
        fail(f"no module bmtx_port in {args.port_netlist}")
    if "bmtx_port" in top:
        fail(f"{args.top_netlist} defines bmtx_port itself, so the partition netlist cannot be bound")
    partitions = sorted(name for name, cell in top["bmtx"]["instances"].items() if cell == "bmtx_port")
    if partitions != [f"u_port{n}" for n in range(PORTS)]:
        fail(f"partition instances in the top netlist are {partitions}, u_port0 to u_port{PORTS - 1} expected")
    compare_ports("bmtx", top["bmtx"]["ports"], rtl_ports(args.top_rtl, "bmtx"))
    compare_ports("bmtx_port", port["bmtx_port"]["ports"], rtl_ports(args.port_rtl, "bmtx_port"))

    # cell models
    known = module_names(args.cells)
    for path in args.model:
        known |= module_names(path)
    with open(args.icg) as handle:
        icg_text = handle.read()
    icg_name = re.search(r"(?m)^\s*module\s+(\w+)", icg_text).group(1)
    used = {}
    counts = {}
    for level, modules, name in (("top", top, "bmtx"), ("partition", port, "bmtx_port")):
        logic = 0
        for cell, (count, wired) in modules[name]["cells"].items():
            if cell == "bmtx_port":
                continue
            used[cell] = used.get(cell, False) or wired
            if wired:
                logic += count
        counts[level] = logic
    missing = []
    models = []
    for cell, wired in sorted(used.items()):
        if cell in known:
            continue
        if cell.startswith("ICG"):
            # liberty gives clock gates no function, so every size takes the latch model of sim/
            models.append(re.sub(r"\b%s\b" % icg_name, cell, icg_text))
        elif not wired:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(models))
    total = counts["top"] + PORTS * counts["partition"]
    print(f"netlists: top {counts['top']} cells, partition {counts['partition']} cells, "
          f"{total} with {PORTS} partitions, ports match the RTL")


if __name__ == "__main__":
    main()
