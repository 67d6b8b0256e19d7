#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare cell clusters of one level against their targets
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import layout

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Role of each cell in a cluster and its master
ROLES = {
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "buf_0": "BUFx2_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi22_0": "AOI22x1_ASAP7_75t_R",
    "oai22_0": "OAI22x1_ASAP7_75t_R",
    "ao22_0": "AO22x1_ASAP7_75t_R",
    "xor2_0": "XOR2x2_ASAP7_75t_R",
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
COMPOSITION = Counter(ROLES.values())

# Tie outputs L and H stay on the cluster's tie nets, so they mark no use.
OUTPUTS = {"Y", "QN"}

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_c(\d{3})_(\w+)$")
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")

STATEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
CONNECTION = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


class SpareError(Exception):
    pass


# ============================================================================
# Layout
# ============================================================================
def lef_sizes(paths):
    """{master: (width, height)} in um of every MACRO of the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                found = MACRO.match(line)
                if found:
                    master = found.group(1)
                    continue
                found = SIZE.match(line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
                    master = None
    if not sizes:
        raise SpareError(f"no MACRO size in {', '.join(paths)}")
    return sizes


def placed_components(path):
    """[(instance, master, x, y, orientation)] with x and y in um, and the DEF's units."""
    units = None
    found = []
    declared = None
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                parsed = UNITS.match(line)
                if parsed:
                    units = int(parsed.group(1))
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            parsed = STATEMENT.match(text)
            if not parsed:
                raise SpareError(f"{path}: component not understood ({text[:80]})")
            instance = parsed.group(1).replace("\\", "")
            placement = PLACEMENT.search(text)
            if placement is None:
                found.append((instance, parsed.group(2), None, None, None))
                continue
            found.append((instance, parsed.group(2), int(placement.group(2)), int(placement.group(3)), placement.group(4)))
    if declared is None:
        raise SpareError(f"{path} has no COMPONENTS section")
    if units is None:
        raise SpareError(f"{path} has no UNITS DISTANCE MICRONS")
    if len(found) != declared:
        raise SpareError(f"{path} declares {declared} components and lists {len(found)}")
    return [(instance, master, None if x is None else x / units, None if y is None else y / units, orientation)
            for instance, master, x, y, orientation in found]


def connected_spares(path):
    """Spare instances whose output pin is on a net of the DEF's NETS section."""
    used = set()
    seen = False
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS"):
                    seen = inside = True
                continue
            if line.startswith("END NETS"):
                break
            if "spare_" in line:
                used.update(instance.replace("\\", "") for instance, pin in CONNECTION.findall(line) if pin in OUTPUTS)
    if not seen:
        raise SpareError(f"{path} has no NETS section")
    return used


def centre(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# ============================================================================
# Checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the size of cells and macros")
    parser.add_argument("--distance", type=float, required=True, help="register to nearest cluster, um")
    parser.add_argument("--control-distance", type=float, required=True, help="control register to nearest cluster, um")
    parser.add_argument("--control", action="append", default=[], metavar="REGEX",
                        help="control register names, matched on the name without escapes")
    parser.add_argument("--share-low", type=float, required=True, help="spare area share, at least, in %%")
    parser.add_argument("--share-high", type=float, required=True, help="spare area share, at most, in %%")
    arguments = parser.parse_args()

    name = f"spares/{arguments.level}"
    passed = 0
    failed = 0

    def verdict(ok, check, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}/{check}: {detail}")

    def close():
        print(f"{passed} passed, {failed} failed")
        print(f"spares {arguments.level}: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    # Layout
    try:
        if not arguments.control:
            raise SpareError("no control register pattern given")
        control = [re.compile(pattern) for pattern in arguments.control]
        sizes = lef_sizes(arguments.lef)
        placed = placed_components(arguments.def_path)
        connected = connected_spares(arguments.def_path)
    except (SpareError, OSError, ValueError, re.error) as error:
        verdict(False, "layout", str(error))
        return close()
    print(f"spares {arguments.level}: {arguments.def_path}, {len(placed)} components")

    unsized = sorted({master for _, master, _, _, _ in placed if master not in sizes})
    if unsized:
        verdict(False, "layout", f"no LEF size of {len(unsized)} masters: {' '.join(unsized[:8])}")
        return close()
    unplaced = [instance for instance, master, x, _, _ in placed
                if x is None and (instance.startswith(SPARE_PREFIX) or REGISTER.match(master))]
    if unplaced:
        verdict(False, "layout", f"{len(unplaced)} spares or registers are not placed: {' '.join(unplaced[:8])}")
        return close()

    # Spares by cluster
    clusters = {}
    unnamed = []
    cell_area = 0.0
    spare_area = 0.0
    registers = []
    for instance, master, x, y, orientation in placed:
        area = sizes[master][0] * sizes[master][1]
        if instance.startswith(SPARE_PREFIX):
            parsed = SPARE_NAME.match(instance)
            if not parsed:
                unnamed.append(instance)
                continue
            spare_area += area
            clusters.setdefault(parsed.group(1), []).append((parsed.group(2), master, centre(sizes[master], x, y, orientation),
                                                             instance in connected))
            continue
        if layout.kind_of(master) != "cell":
            continue
        cell_area += area
        if REGISTER.match(master):
            registers.append((instance, centre(sizes[master], x, y, orientation)))

    if unnamed:
        verdict(False, "names", f"{len(unnamed)} spares without a cluster number and role: {' '.join(unnamed[:8])}")
    if not clusters:
        verdict(False, "clusters", "no spare cell in the layout")
        return close()

    # Use
    members = [member for group in clusters.values() for member in group]
    used = sum(1 for _, _, _, taken in members if taken)
    print(f"  {len(members)} spares, {used} used, {len(members) - used} free")

    # Count by master
    by_master = Counter(master for _, master, _, _ in members)
    free_by_master = Counter(master for _, master, _, taken in members if not taken)
    print(f"  {'master':<24}{'placed':>8}{'expected':>10}{'free':>8}")
    for master in sorted(set(by_master) | set(COMPOSITION)):
        expected = len(clusters) * COMPOSITION.get(master, 0)
        print(f"  {master:<24}{by_master.get(master, 0):>8}{expected:>10}{free_by_master.get(master, 0):>8}")

    # Complete clusters
    incomplete = []
    misnamed = []
    for number, members in sorted(clusters.items()):
        held = Counter(master for _, master, _, _ in members)
        if held != COMPOSITION:
            missing = COMPOSITION - held
            extra = held - COMPOSITION
            text = ", ".join([f"{count} {master} missing" for master, count in sorted(missing.items())] +
                             [f"{count} {master} extra" for master, count in sorted(extra.items())])
            incomplete.append(f"c{number} ({text})")
        roles = sorted(role for role, _, _, _ in members)
        if roles != sorted(ROLES) or any(ROLES.get(role) != master for role, master, _, _ in members):
            misnamed.append(f"c{number}")
    absent = sorted(connected - {instance for instance, _, _, _, _ in placed})
    numbers = sorted(int(number) for number in clusters)
    gaps = [f"c{number:03d}" for number in range(numbers[0], numbers[-1] + 1) if f"{number:03d}" not in clusters]
    detail = f"{len(clusters)} clusters, c{numbers[0]:03d} to c{numbers[-1]:03d}"
    if not incomplete and not gaps:
        detail += f", each with its {sum(COMPOSITION.values())} cells"
    if incomplete:
        detail += f"; incomplete: {'; '.join(incomplete[:6])}"
    if gaps:
        detail += f"; numbers missing: {' '.join(gaps[:8])}"
    if absent:
        detail += f"; on a net but not a component: {' '.join(absent[:8])}"
    verdict(not incomplete and not gaps and not absent, "clusters", detail)
    verdict(not misnamed, "names", "every spare is spare_cNNN_ROLE with the role's master" if not misnamed
            else f"roles or masters other than the cluster's list in {' '.join(misnamed[:8])}")

    # Area share
    if cell_area <= 0:
        verdict(False, "share", "no standard cell area besides the spares")
    else:
        share = 100 * spare_area / cell_area
        verdict(arguments.share_low <= share <= arguments.share_high, "share",
                f"{spare_area:.1f} um2 of spares over {cell_area:.1f} um2 of cells, {share:.2f} % "
                f"(from {arguments.share_low:g} to {arguments.share_high:g})")

    # Register distance
    centres = {}
    for number, members in clusters.items():
        centres[number] = (sum(point[0] for _, _, point, _ in members) / len(members),
                           sum(point[1] for _, _, point, _ in members) / len(members))

    def farthest(chosen, targets):
        worst = None
        for instance, (x, y) in chosen:
            distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in targets.items())
            if worst is None or distance > worst[0]:
                worst = (distance, instance, number)
        return worst

    controls = [(instance, point) for instance, point in registers if any(pattern.search(instance) for pattern in control)]
    unmatched = [pattern.pattern for pattern in control if not any(pattern.search(instance) for instance, _ in registers)]
    if unmatched:
        verdict(False, "control", f"no register matches {' '.join(unmatched)}")
    for check, chosen, bound in (("registers", registers, arguments.distance),
                                 ("control", controls, arguments.control_distance)):
        if not chosen:
            verdict(False, check, f"no {'register' if check == 'registers' else 'control register'} found")
            continue
        distance, instance, number = farthest(chosen, centres)
        verdict(distance <= bound, check,
                f"{len(chosen)} registers, farthest {instance} {distance:.2f} um from cluster c{number} (at most {bound:g})")

    # Distance to a free flop, a figure only
    free_flops = {number: centres[number] for number, members in clusters.items()
                  if any(role == "flop_0" and not taken for role, _, _, taken in members)}
    if not free_flops:
        print("  free flops: no cluster has a free flop")
    elif registers:
        distance, instance, number = farthest(registers, free_flops)
        print(f"  free flops: {len(free_flops)} of {len(clusters)} clusters, farthest register {instance} "
              f"{distance:.2f} um from cluster c{number} ({'within' if distance <= arguments.distance else 'beyond'} "
              f"{arguments.distance:g}, not checked)")

    return close()


if __name__ == "__main__":
    sys.exit(main())
