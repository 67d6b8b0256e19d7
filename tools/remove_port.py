#!/usr/bin/env python3
# ============================================================================
# remove_port.py
# Turns an output port of a netlist into a wire
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # Port list of every module header that names the port
    header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
    found = 0

    def strip_port(match):
        nonlocal found
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) == len(names):
            return match.group(0)
        found += 1
        return match.group(1) + ",\n    ".join(kept) + match.group(3)

    text = header.sub(strip_port, text)

    # Its declaration becomes a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, declared = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text)

    if not found or not declared:
        sys.exit(f"remove_port.py: no output port {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
