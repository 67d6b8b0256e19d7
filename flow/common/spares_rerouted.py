# ============================================================================
# spares_rerouted.py
# Nets that the spare cell stage rerouted, and why
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
POINT     = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """Returns the units, the components and each net's routing text."""
    units = None
    components = {}
    routes = {}
    section = None
    name = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    routes[name] = []
                elif name is not None and re.search(r"\b(ROUTED|NEW)\b", line):
                    routes[name].append(line.strip().replace("+ ROUTED ", "").replace("NEW ", ""))
    if units is None:
        sys.exit("spares rerouted: no units in %s" % path)
    return units, components, routes


def segments(route_lines):
    """Yields layer and box of each wire segment or via point."""
    for line in route_lines:
        layer = line.split()[0]
        points = []
        for x, y in POINT.findall(line):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) == 1:
            points.append(points[0])
        for first, second in zip(points, points[1:]):
            yield layer, (min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-only", action="store_true",
                        help="only count the start nets whose wires cross a spare's place")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, _, start_routes = read_def(args.start)
    _, components, final_routes = read_def(args.final)

    spares = {}
    for name, (master, x, y) in components.items():
        if name.startswith("spare_"):
            if master not in sizes:
                sys.exit("spares rerouted: no size of %s" % master)
            width, height = sizes[master]
            spares[name] = (x, y, x + round(width * units), y + round(height * units))
    if not spares:
        sys.exit("spares rerouted: no spare cell in %s" % args.final)

    # Start wires on the lowest layers that stand over a spare's place
    crossing = {}
    for net, lines in start_routes.items():
        for layer, (x0, y0, x1, y1) in segments(lines):
            if layer not in ("M1", "M2", "V1", "V2"):
                continue
            for spare, (u0, v0, u1, v1) in spares.items():
                if x0 <= u1 and u0 <= x1 and y0 <= v1 and v0 <= y1:
                    crossing.setdefault(net, spare)
                    break
    if args.start_only:
        print("start nets with wires over a spare's place: %d" % len(crossing))
        return 0

    rows = []
    for net in sorted(set(start_routes) | set(final_routes)):
        before = start_routes.get(net)
        after = final_routes.get(net)
        if before == after or (before is None and not after):
            continue
        if before is None:
            reason = "new tie net" if net.startswith("spare_") else "new net"
        elif net in crossing:
            reason = "its start wire crossed %s" % crossing[net]
        else:
            reason = "moved by the router beside the spares"
        rows.append((net, reason))
    for net, reason in rows:
        print("%-32s %s" % (net, reason))
    print("nets rerouted: %d (%d new, %d crossed a spare, %d other); start nets over a spare: %d"
          % (len(rows), sum(1 for _, r in rows if r.startswith("new")),
             sum(1 for _, r in rows if r.startswith("its start")),
             sum(1 for _, r in rows if r.startswith("moved")), len(crossing)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
