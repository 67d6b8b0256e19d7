# ============================================================================
# layout.py
# Final layouts of the levels and their cell counts
# ============================================================================

import pathlib
import re
from collections import Counter

LEVELS = ["irc_lane", "irc_solver", "sumas_irc"]
TOP = "sumas_irc"
PARTITIONS = ["irc_lane", "irc_solver"]
PHY = "frontend_phy"
LAYOUT = "final.def"

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SLVT_CELL = re.compile(r"_SL$")
FILLER_CELL = re.compile(r"^FILLER")
TAP_CELL = re.compile(r"^TAPCELL")
DECAP_CELL = re.compile(r"^DECAP")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class LayoutError(Exception):
    pass


def find_layout(build, level):
    path = pathlib.Path(build) / level / LAYOUT
    if not path.is_file():
        raise LayoutError(f"no final layout of {level} ({path})")
    return path


def components(path):
    """[(master, instance)] of the DEF's COMPONENTS section."""
    found = []
    declared = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            parsed = COMPONENT.match(line)
            if parsed:
                found.append((parsed.group(2), parsed.group(1).replace("\\", "")))
    if declared is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    if len(found) != declared:
        raise LayoutError(f"{path} declares {declared} components and lists {len(found)}")
    return found


def kind_of(master):
    if not STANDARD_CELL.search(master):
        return "macro"
    if FILLER_CELL.match(master):
        return "filler"
    if TAP_CELL.match(master):
        return "tap"
    if DECAP_CELL.match(master):
        return "decap"
    return "cell"


def census(path):
    """Counts by kind, SLVT cells among the counted ones, and macro instances by master."""
    kinds = Counter()
    slvt = 0
    macros = {}
    for master, instance in components(path):
        kind = kind_of(master)
        kinds[kind] += 1
        if kind == "cell" and SLVT_CELL.search(master):
            slvt += 1
        if kind == "macro":
            macros.setdefault(master, []).append(instance)
    return kinds, slvt, macros
