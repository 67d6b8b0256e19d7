#!/usr/bin/env python3
# ============================================================================
# gds_variant.py
# GDS copy with threshold twins swapped or one cell moved
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

LVT_CELL = re.compile(r"^(\w+_ASAP7_75t_)L(\$\d+)?$")
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)(\$\d+)?$")
INSTANCE_NAME = 1


def instance_name(instance):
    name = instance.property(INSTANCE_NAME)
    return str(name) if name is not None else f"at {instance.trans.disp}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", type=int, default=0, help="LVT cells, of as many masters, given their RVT twin")
    parser.add_argument("--move", type=int, default=0, help="sites by which one other cell moves to the right")
    parser.add_argument("--site", type=float, required=True, help="site width, um")
    arguments = parser.parse_args()

    # Editable, so that a changed instance leaves the others in place
    layout = db.Layout(True)
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        print(f"gds variant: {arguments.gds} has no cell {arguments.top}")
        return 1
    top = layout.cell(arguments.top)
    instances = sorted(top.each_inst(), key=instance_name)

    # One instance of each of the first logic cell masters whose RVT twin
    # the layout holds already
    swapped = []
    masters = set()
    for instance in instances:
        if len(swapped) == arguments.swap:
            break
        found = LVT_CELL.match(instance.cell.name)
        if not found or FILL_CELL.match(instance.cell.name) or instance.cell.name in masters \
                or not layout.has_cell(found.group(1) + "R"):
            continue
        twin = layout.cell(found.group(1) + "R")
        masters.add(instance.cell.name)
        print(f"gds variant: {instance_name(instance)} from {instance.cell.name} to {twin.name}")
        instance.cell_index = twin.cell_index()
        swapped.append(instance_name(instance))
    if len(swapped) < arguments.swap:
        print(f"gds variant: only {len(swapped)} LVT masters of {arguments.top} have an RVT twin in the layout")
        return 1

    # The first logic cell by name that was not swapped
    if arguments.move:
        step = round(arguments.move * arguments.site / layout.dbu)
        for instance in instances:
            name = instance.cell.name
            if KIT_CELL.search(name) and not FILL_CELL.match(name) and instance_name(instance) not in swapped:
                print(f"gds variant: {instance_name(instance)} ({name}) moved by {arguments.move} sites, "
                      f"{step * layout.dbu:.3f} um")
                instance.transform(db.Trans(step, 0))
                break
        else:
            print(f"gds variant: no logic cell in {arguments.top}")
            return 1

    layout.write(arguments.out)
    print(f"gds variant: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
