#!/usr/bin/env python3
# ============================================================================
# spares.py
# Free spare cell list of one layout
# ============================================================================

import argparse
import csv
import hashlib
import re
import sys

SPARE_NAME = re.compile(r"^spare_c(\d{3})_\w+$")
STATEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
CONNECTION = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")

# Tie outputs L and H stay on the cluster's tie nets, so they mark no use.
OUTPUTS = {"Y", "QN"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------
# A component or a net may run over several lines up to its semicolon.
def spares(path):
    units = None
    rows = []
    used = set()
    statement = ""
    section = None
    seen = set()
    with open(path) as stream:
        for line in stream:
            if section is None:
                found = UNITS.match(line)
                if found:
                    units = int(found.group(1))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                    seen.add(section)
                elif line.startswith("NETS"):
                    section = "nets"
                    seen.add(section)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "nets":
                if "spare_" in line:
                    used.update(instance.replace("\\", "") for instance, pin in CONNECTION.findall(line)
                                if pin in OUTPUTS)
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            found = STATEMENT.match(text)
            if not found:
                sys.exit(f"spares: {path}: component not understood ({text[:80]})")
            instance = found.group(1).replace("\\", "")
            if not instance.startswith("spare_"):
                continue
            name = SPARE_NAME.match(instance)
            if not name:
                sys.exit(f"spares: {instance} has no cluster number")
            placement = PLACEMENT.search(text)
            if placement is None:
                sys.exit(f"spares: {instance} is not placed")
            rows.append((int(name.group(1)), instance, found.group(2),
                         int(placement.group(2)), int(placement.group(3)), placement.group(4)))
    if "components" not in seen:
        sys.exit(f"spares: {path} has no COMPONENTS section")
    if "nets" not in seen:
        sys.exit(f"spares: {path} has no NETS section")
    if units is None:
        sys.exit(f"spares: {path} has no UNITS DISTANCE MICRONS")
    if not rows:
        sys.exit(f"spares: {path} holds no spare cell")
    unknown = sorted(used - {row[1] for row in rows})
    if unknown:
        sys.exit(f"spares: {path} connects {len(unknown)} spare outputs of no component: {' '.join(unknown[:8])}")
    return units, sorted(rows), used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("csv_path", metavar="CSV")
    parser.add_argument("--header", choices=("counts", "plain"), default="counts",
                        help="first line with the counts of listed and used spares, or without them")
    arguments = parser.parse_args()

    units, rows, used = spares(arguments.def_path)
    free = [row for row in rows if row[1] not in used]
    source = (f"scripts/handoff/spares.py from {arguments.def_path} "
              f"(SHA-256 {digest(arguments.def_path)[:16]})")

    # Plain first line, for lists without used spares
    if arguments.header == "plain":
        if used:
            sys.exit(f"spares: {arguments.def_path} has {len(used)} spares in use, which a plain header does not tell")
        header = f"# Spare cells written by {source}\n"
    else:
        header = f"# Free spare cells written by {source}, {len(free)} listed, {len(used)} in use left out\n"

    with open(arguments.csv_path, "w", newline="") as out:
        out.write(header)
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["instance", "master", "x_um", "y_um", "orientation", "cluster"])
        for cluster, instance, master, x, y, orientation in free:
            table.writerow([instance, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation, cluster])
    clusters = len({row[0] for row in rows})
    print(f"spares: {len(free)} free spare cells in {clusters} clusters, {len(used)} in use, {arguments.csv_path}")


if __name__ == "__main__":
    main()
