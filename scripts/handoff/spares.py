#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare cell list of one layout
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


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
# A component may run over several lines up to its semicolon.
def spares(path):
    units = None
    rows = []
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                found = UNITS.match(line)
                if found:
                    units = int(found.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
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
    if not inside:
        sys.exit(f"spares: {path} has no COMPONENTS section")
    if units is None:
        sys.exit(f"spares: {path} has no UNITS DISTANCE MICRONS")
    if not rows:
        sys.exit(f"spares: {path} holds no spare cell")
    return units, sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("csv_path", metavar="CSV")
    arguments = parser.parse_args()

    units, rows = spares(arguments.def_path)
    with open(arguments.csv_path, "w", newline="") as out:
        out.write(f"# Spare cells written by scripts/handoff/spares.py from {arguments.def_path} "
                  f"(SHA-256 {digest(arguments.def_path)[:16]})\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["instance", "master", "x_um", "y_um", "orientation", "cluster"])
        for cluster, instance, master, x, y, orientation in rows:
            table.writerow([instance, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation, cluster])
    clusters = len({row[0] for row in rows})
    print(f"spares: {len(rows)} spare cells in {clusters} clusters, {arguments.csv_path}")


if __name__ == "__main__":
    main()
