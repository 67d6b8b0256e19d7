#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py
# Simulation wrappers for the kit's threshold flavours
# ============================================================================

import argparse
import re
import sys

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


# ============================================================================
# Netlists and models
# ============================================================================
def netlist_masters(paths):
    """Masters instantiated in the netlists that none of them defines."""
    masters = set()
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        masters.update(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    return masters - defined


def model_headers(paths):
    """{module: [(direction, port)]} of the behavioral models."""
    headers = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            directions = {}
            for declaration in DECLARATION.finditer(match.group(4)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            headers[match.group(1)] = [(directions.get(port, "inout"), port) for port in ports]
    return headers


# ============================================================================
# Wrappers
# ============================================================================
# The kit's behavioral models exist for the regular threshold only, and the
# other flavours share their function, so each is a thin wrapper around it.
def flavour_wrappers(masters, headers):
    lines = []
    missing = []
    for master in sorted(masters):
        flavour = FLAVOUR.match(master)
        if not flavour or master in headers:
            continue
        regular = flavour.group(1) + "R"
        if regular not in headers:
            missing.append(master)
            continue
        ports = headers[regular]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"    {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"    {regular} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    masters = netlist_masters(arguments.netlists)
    text, missing = flavour_wrappers(masters, model_headers(arguments.model))
    with open(arguments.output, "w") as handle:
        handle.write(text)

    for master in missing:
        print(f"cell flavours: no model for cell {master}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
