#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py
# Frozen table of an ECO's sign-off configuration
# ============================================================================

# Reads the ECO stage's change report and prints the [frozen] table: the
# start layout, what must stay, and the cells that the ECO removed, which
# are excepted by name. Sign-off does not count fillers among the start
# cells, and an exception that matches no change fails, so the fillers
# that gave way to new cells are named only in the reason.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the released layout")
    parser.add_argument("--changes", required=True, help="change report of the ECO stage")
    parser.add_argument("--name", required=True, help="file name of the table")
    arguments = parser.parse_args()

    removed = []
    registers = []
    fillers = 0
    moved = None
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("removed filler "):
                fillers += 1
            elif line.startswith("removed "):
                removed.append(words[1])
            elif line.startswith("scan chain loses "):
                registers.append(words[3])
            elif line.startswith("start cells moved"):
                moved = int(words[-1])
    if moved is None:
        sys.exit("eco_frozen: the change report has no count of moved cells")
    if moved != 0:
        sys.exit(f"eco_frozen: {moved} start cells moved")

    names = [name.replace("\\", "") for name in removed]
    print("# " + "=" * 76)
    print(f"# {arguments.name}")
    print("# Frozen layout of the ECO, generated")
    print("# " + "=" * 76)
    print()
    print("# Written by flow/common/eco_frozen.py from the ECO stage's change report;")
    print("# make writes it again after every ECO run.")
    print()
    print("[frozen]")
    print(f'start  = "{arguments.start}"')
    print('keep   = ["ports", "pins", "pin_order", "outline", "placement"]')
    print("except = [")
    for name in names:
        print(f'    "{name}",')
    print("]")
    if registers:
        what = (f"the {len(removed)} named cells ({len(registers)} of them registers that the patched RTL no "
                f"longer has, taken off their scan chains)")
    else:
        what = f"the {len(removed)} named gates and buffers"
    print(f'reason = "{what} drove only the logic that the ECO replaced and '
          f'were removed; {fillers} fillers gave way to the new cells, and the holes beside them were filled again"')


if __name__ == "__main__":
    main()
