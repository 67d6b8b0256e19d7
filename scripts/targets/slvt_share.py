#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT cell share of each level and the design
# ============================================================================

import argparse
import sys

import layout

LIMIT_PCT = 25.0


def share_text(slvt, cells):
    share = 100.0 * slvt / cells if cells else None
    if share is None:
        return None, f"{slvt} of {cells} cells are SLVT"
    return share, f"{slvt} of {cells} cells are SLVT, {share:.2f} % (at most {LIMIT_PCT:g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this DEF for the level instead of its final layout in the build folder")
    arguments = parser.parse_args()

    chosen = {}
    for entry in arguments.layout:
        level, _, path = entry.partition("=")
        if level not in layout.LEVELS or not path:
            parser.error(f"--layout {entry}: give LEVEL=PATH with LEVEL one of {', '.join(layout.LEVELS)}")
        chosen[level] = path

    passed = 0
    failed = 0

    def verdict(ok, name, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # Each level
    counts = {}
    for level in layout.LEVELS:
        try:
            path = chosen.get(level) or layout.find_layout(arguments.build, level)
            kinds, slvt, macros = layout.census(path)
        except (layout.LayoutError, OSError, ValueError) as error:
            verdict(False, f"slvt/{level}", str(error))
            continue
        counts[level] = (kinds["cell"], slvt, macros)
        share, text = share_text(slvt, kinds["cell"])
        excluded = f"{kinds['filler']} fillers, {kinds['tap']} taps, {kinds['decap']} decaps and {kinds['macro']} macros left out"
        verdict(share is not None and share <= LIMIT_PCT, f"slvt/{level}", f"{text}; read {path}; {excluded}")

    # Whole design
    if set(counts) != set(layout.LEVELS):
        missing = ", ".join(level for level in layout.LEVELS if level not in counts)
        verdict(False, "slvt/design", f"not counted, since {missing} could not be read")
    else:
        top_macros = counts[layout.TOP][2]
        copies = {level: len(top_macros.get(level, [])) for level in layout.PARTITIONS}
        if not all(copies.values()):
            absent = ", ".join(level for level, count in copies.items() if not count)
            verdict(False, "slvt/design", f"the top's layout places no {absent}")
        else:
            cells = counts[layout.TOP][0] + sum(copies[level] * counts[level][0] for level in layout.PARTITIONS)
            slvt = counts[layout.TOP][1] + sum(copies[level] * counts[level][1] for level in layout.PARTITIONS)
            share, text = share_text(slvt, cells)
            placed = ", ".join(f"{copies[level]} x {level}" for level in layout.PARTITIONS)
            verdict(share is not None and share <= LIMIT_PCT, "slvt/design", f"{text}; the top's own cells and {placed}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
