# ============================================================================
# netlist.py
# Level netlists and their cell counts
# ============================================================================

import pathlib
import re
from collections import Counter

LEVELS = ["irc_lane", "irc_solver", "sumas_irc"]
TOP = "sumas_irc"
PARTITIONS = ["irc_lane", "irc_solver"]
PHY = "frontend_phy"

# Latest netlist first
STAGES = ["final.v", "routed.v", "placed.v"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SLVT_CELL = re.compile(r"_SL$")
FILLER_CELL = re.compile(r"^FILLER")
TAP_CELL = re.compile(r"^TAPCELL")
DECAP_CELL = re.compile(r"^DECAP")

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def find_netlist(build, level):
    for stage in STAGES:
        path = pathlib.Path(build) / level / stage
        if path.is_file():
            return path
    raise NetlistError(f"no netlist of {level} in {build}/{level} ({', '.join(STAGES)})")


def module_text(path, name):
    text = pathlib.Path(path).read_text()
    for body in text.split("endmodule"):
        found = MODULE.search(body)
        if found and found.group(1).lstrip("\\") == name:
            return body[found.end():]
    raise NetlistError(f"{path} holds no module {name}")


def instances(path, name):
    """[(master, instance)] of the module."""
    body = module_text(path, name)
    return [(master, instance.lstrip("\\")) for master, instance in INSTANCE.findall(body) if master not in KEYWORDS]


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


def census(path, name):
    """Counts by kind, SLVT cells among the counted ones, and macro instances by master."""
    kinds = Counter()
    slvt = 0
    macros = {}
    for master, instance in instances(path, name):
        kind = kind_of(master)
        kinds[kind] += 1
        if kind == "cell" and SLVT_CELL.search(master):
            slvt += 1
        if kind == "macro":
            macros.setdefault(master, []).append(instance)
    return kinds, slvt, macros
