#!/usr/bin/env python3
# ============================================================================
# ir_share.py
# IR-drop shares of the top and its partitions
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys

import layout

# ============================================================================
# Shares
# ============================================================================
CORE_PCT = 3.0
PHY_RAIL_PCT = 2.0
PHY_RAIL = "VDDPHY"
PHY_GROUND = "VSS"
GROUND_NETS = {"VSS"}

DROP_TEXT = re.compile(r"^\s*(?P<share>[-+\d.eE]+) % \(at most [-+\d.eE]+\), (?P<millivolts>[-+\d.eE]+) mV at (?P<instance>\S+) \(")


class Missing(Exception):
    pass


# ============================================================================
# Sign-off reports
# ============================================================================
class Run:
    def __init__(self, level, folder):
        self.level = level
        self.folder = pathlib.Path(folder)
        path = self.folder / "report.json"
        if not path.is_file():
            raise Missing(f"no sign-off report {path}")
        try:
            self.report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"{path} cannot be read ({error})")
        self.path = path
        if self.report.get("early"):
            raise Missing(f"{path} is an early run, with no power or IR drop")
        checks = self.report.get("checks") or {}
        for name in ("power", "ir"):
            if name not in checks:
                raise Missing(f"{path} has no {name} check (not run: {', '.join(self.report.get('not_run', [])) or 'none'})")

    def figure(self, name):
        value = (self.report.get("figures") or {}).get(name)
        if not isinstance(value, (int, float)):
            raise Missing(f"{self.path} has no figure {name}")
        return float(value)

    def drops(self):
        """{net: (share in %, drop in V, worst instance)} from the ir check's drop items."""
        found = {}
        for item in self.report["checks"]["ir"].get("items", []):
            name = item.get("name", "")
            if not name.startswith("drop/"):
                continue
            parsed = DROP_TEXT.match(item.get("text", ""))
            if not parsed:
                raise Missing(f"{self.path}: ir item {name} holds no drop ({item.get('text', '')!r})")
            found[name[len("drop/"):]] = (float(parsed["share"]), float(parsed["millivolts"]) / 1e3, parsed["instance"])
        if not found:
            raise Missing(f"{self.path}: the ir check measured no supply net ({'; '.join(self.report['checks']['ir'].get('notes', []))})")
        return found

    def drop(self, net):
        drops = self.drops()
        if net not in drops:
            raise Missing(f"{self.path}: the ir check has no drop on {net}")
        return drops[net]

    def pin_drop(self, net, instance):
        """Worst drop in % at the instance's supply pins, from the voltage file, or None with no file."""
        share, _, worst = self.drop(net)
        stem = re.sub(r"[^\w.!-]", "_", net)
        path = self.folder / "ir" / f"{stem}.voltage.csv"
        if not path.is_file():
            return None
        voltages = {}
        with open(path, newline="") as stream:
            try:
                for row in csv.DictReader(stream):
                    row = {key.strip(): value.strip() for key, value in row.items() if key}
                    voltages.setdefault(row["Instance"].replace("\\", ""), []).append(float(row["Voltage"]))
            except (KeyError, ValueError, AttributeError):
                raise Missing(f"{path} has no Instance and Voltage columns of numbers")
        if instance not in voltages:
            raise Missing(f"{path} holds no supply pin of {instance}")
        if worst not in voltages:
            raise Missing(f"{path} holds no pin of {worst}, where the ir check found the worst drop")
        if share <= 0:
            return share

        # The supply is recovered from the worst pin, whose share the report
        # gives to five digits, since its millivolts have only three.
        if net in GROUND_NETS:
            supply = max(voltages[worst]) * 100 / share
            return 100 * max(voltages[instance]) / supply
        supply = min(voltages[worst]) / (1 - share / 100)
        return 100 * (supply - min(voltages[instance])) / supply


# ============================================================================
# Checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff",
                        help="folder with LEVEL/report.json of each level's whole sign-off run")
    parser.add_argument("--build", default="build")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this DEF for the level instead of its final layout in the build folder")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take the level's sign-off run from this folder instead of REPORTS/LEVEL")
    arguments = parser.parse_args()

    def pairs(option, entries):
        chosen = {}
        for entry in entries:
            level, _, path = entry.partition("=")
            if level not in layout.LEVELS or not path:
                parser.error(f"{option} {entry}: give LEVEL=PATH with LEVEL one of {', '.join(layout.LEVELS)}")
            chosen[level] = path
        return chosen

    layouts = pairs("--layout", arguments.layout)
    folders = pairs("--report", arguments.report)

    passed = 0
    failed = 0

    def verdict(ok, name, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def judge(name, measure):
        """A missing report, section or figure fails the item."""
        try:
            ok, detail = measure()
        except (Missing, layout.LayoutError, OSError) as error:
            ok, detail = False, str(error)
        verdict(ok, name, detail)

    # Reports
    runs = {}
    for level in layout.LEVELS:
        try:
            runs[level] = Run(level, folders.get(level) or pathlib.Path(arguments.reports) / level)
            verdict(True, f"report/{level}", f"{runs[level].path}, verdict {runs[level].report.get('verdict')}")
        except Missing as error:
            verdict(False, f"report/{level}", str(error))

    def run(level):
        if level not in runs:
            raise Missing(f"no whole sign-off run of {level}")
        return runs[level]

    # Partition copies at the top
    try:
        top_layout = layouts.get(layout.TOP) or layout.find_layout(arguments.build, layout.TOP)
        _, _, top_macros = layout.census(top_layout)
    except (layout.LayoutError, OSError, ValueError) as error:
        top_macros = {}
        verdict(False, "instances", str(error))
    copies = {level: top_macros.get(level, []) for level in layout.PARTITIONS}
    phy_copies = top_macros.get(layout.PHY, [])
    if top_macros:
        found = all(copies.values()) and phy_copies
        listed = "; ".join(f"{master}: {' '.join(names) or 'none'}" for master, names in list(copies.items()) + [(layout.PHY, phy_copies)])
        verdict(bool(found), "instances", f"{listed} in {top_layout}")

    # Drops inside each partition
    partition_nets = {}
    for level in layout.PARTITIONS:
        try:
            partition_nets[level] = sorted(run(level).drops())
        except Missing as error:
            verdict(False, f"{level}/drop", str(error))

    # Both levels added
    def core_sum(level, instance, net):
        own = run(level).drop(net)[0]
        at_pins = run(layout.TOP).pin_drop(net, instance)
        if at_pins is None:
            at_pins = run(layout.TOP).drop(net)[0]
            where = "the top's worst drop, with no voltage file"
        else:
            where = f"the top's drop at the pins of {instance}"
        total = own + at_pins
        return total <= CORE_PCT, f"{total:.4g} % (at most {CORE_PCT:g}): {own:.4g} % inside {level} and {at_pins:.4g} % from {where}"

    for level in layout.PARTITIONS:
        for instance in copies[level]:
            if level not in partition_nets:
                verdict(False, f"core/{instance}", f"not added up, since the drops inside {level} are not known")
            for net in partition_nets.get(level, []):
                judge(f"core/{instance}/{net}", lambda level=level, instance=instance, net=net: core_sum(level, instance, net))

    # PHY rail and its ground return
    def phy_sum(instance):
        top = run(layout.TOP)
        rail = top.pin_drop(PHY_RAIL, instance)
        ground = top.pin_drop(PHY_GROUND, instance)
        words = "at its pins"
        if rail is None or ground is None:
            rail = top.drop(PHY_RAIL)[0] if rail is None else rail
            ground = top.drop(PHY_GROUND)[0] if ground is None else ground
            words = "the worst of each net, with no voltage file"
        total = rail + ground
        return total <= PHY_RAIL_PCT, f"{total:.4g} % (at most {PHY_RAIL_PCT:g}): {rail:.4g} % on {PHY_RAIL} and {ground:.4g} % on {PHY_GROUND}, {words}"

    for instance in phy_copies:
        judge(f"phy/{instance}/{PHY_RAIL}+{PHY_GROUND}", lambda instance=instance: phy_sum(instance))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
