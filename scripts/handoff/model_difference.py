#!/usr/bin/env python3
# ============================================================================
# model_difference.py
# Arc changes between two releases of the top's model
# ============================================================================

import argparse
import fnmatch
import re
import sys

# Port groups of the top, as the model check names them
GROUPS = [
    ("estimates in", ["est_valid", "est_data*", "est_first", "est_last"]),
    ("estimates out", ["est_ready"]),
    ("layers in", ["layer_ready"]),
    ("layers out", ["layer_valid", "layer_data*", "layer_first"]),
    ("strobes", ["slot_strobe", "symbol_strobe"]),
    ("ring in", ["ring_in_valid", "ring_in_data*"]),
    ("ring out", ["ring_out_valid", "ring_out_data*"]),
    ("scan enable", ["scan_en"]),
    ("scan in", ["scan_in*"]),
    ("scan out", ["scan_out*"]),
    ("resets", ["rst_n", "ring_rst_n"]),
    ("clocks", ["clk", "ring_clk"]),
]

TEMPLATE = re.compile(r"^\s*lu_table_template\((\w+)\)\s*\{")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense|sdf_cond|when)\s*:\s*"?([^";]+)"?;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)")
VARIABLE = re.compile(r"^\s*(variable_[12])\s*:\s*(\w+);")
INDEX = re.compile(r'^\s*(index_[12])\("([^"]*)"\)')
ROW = re.compile(r'"([^"]*)"')


def group_of(pin):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return "other"


def numbers(text):
    return [float(word) for word in text.split(",") if word.strip()]


# ----------------------------------------------------------------------------
# Liberty arcs
# ----------------------------------------------------------------------------
# {(pin, related pin, type, sense, condition, table): table} of every timing
# group, where a table holds its variables, indices and rows. The writer
# gives each table its own template, and its values on lines of their own.
def arcs(path):
    templates = {"scalar": {"variable_1": "", "variable_2": "", "index_1": [0.0], "index_2": [0.0]}}
    found = {}
    template = None
    pin = None
    arc = None
    table = None
    text = None
    with open(path) as stream:
        for line in stream:
            match = TEMPLATE.match(line)
            if match:
                template = templates.setdefault(match.group(1), {"variable_1": "", "variable_2": "",
                                                                 "index_1": [0.0], "index_2": [0.0]})
                continue
            if template is not None and arc is None:
                match = VARIABLE.match(line) or INDEX.match(line)
                if match:
                    template[match.group(1)] = match.group(2) if match.group(1).startswith("variable") \
                        else numbers(match.group(2))
                    continue
                if line.strip() == "}":
                    template = None
                    continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if TIMING.match(line):
                arc = {"related_pin": "", "timing_type": "combinational", "timing_sense": "", "sdf_cond": "", "when": ""}
                continue
            if arc is None:
                continue
            match = ATTRIBUTE.match(line)
            if match:
                arc[match.group(1)] = match.group(2).strip()
                continue
            match = TABLE.match(line)
            if match:
                if match.group(2) not in templates:
                    sys.exit(f"model_difference: {path} has no template {match.group(2)}")
                table = dict(templates[match.group(2)], name=match.group(1))
                continue
            if table is None:
                continue
            match = INDEX.match(line)
            if match:
                table[match.group(1)] = numbers(match.group(2))
                continue
            if "values(" in line:
                text = ""
            if text is not None:
                text += line
                if ");" in line:
                    rows = [numbers(row) for row in ROW.findall(text)]
                    if len(rows) == 1 and len(table["index_1"]) > 1:
                        rows = [[value] for value in rows[0]]
                    if len(rows) != len(table["index_1"]) or any(len(row) != len(table["index_2"]) for row in rows):
                        sys.exit(f"model_difference: {path}: a {table['name']} table of {pin} does not fit its indices")
                    table["rows"] = rows
                    condition = " ".join(word for word in (arc["sdf_cond"], arc["when"]) if word)
                    key = (pin, arc["related_pin"], arc["timing_type"], arc["timing_sense"], condition, table["name"])
                    if key in found:
                        sys.exit(f"model_difference: {path} gives {' '.join(key)} twice")
                    found[key] = table
                    table = None
                    text = None
    if not found:
        sys.exit(f"model_difference: {path} holds no timing arc")
    return found


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
# Linear between the two nearest indices, and beyond the last ones along
# the outer segment, as a timer looks a table up.
def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return position, position + 1, (value - low) / (high - low)


def lookup(table, first, second):
    rows = table["rows"]
    low_1, high_1, weight_1 = segment(table["index_1"], first)
    low_2, high_2, weight_2 = segment(table["index_2"], second)

    def along_second(row):
        return rows[row][low_2] + weight_2 * (rows[row][high_2] - rows[row][low_2])

    return along_second(low_1) + weight_1 * (along_second(high_1) - along_second(low_1))


# Largest difference at the earlier table's points
def change(before, after, key):
    if (before["variable_1"], before["variable_2"]) != (after["variable_1"], after["variable_2"]):
        sys.exit(f"model_difference: {' '.join(key)} changed its table's variables")
    return max(abs(lookup(after, first, second) - lookup(before, first, second))
               for first in before["index_1"] for second in before["index_2"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="model of the earlier release")
    parser.add_argument("--after", required=True, help="model of the later release")
    arguments = parser.parse_args()

    before = arcs(arguments.before)
    after = arcs(arguments.after)

    rows = {}
    for key in sorted(set(before) | set(after)):
        group = group_of(key[0])
        row = rows.setdefault(group, {"tables": 0, "added": 0, "removed": 0, "worst": 0.0, "where": "none"})
        if key not in after:
            row["removed"] += 1
            continue
        if key not in before:
            row["added"] += 1
            continue
        row["tables"] += 1
        difference = change(before[key], after[key], key)
        if difference > row["worst"]:
            row["worst"] = difference
            condition = f" ({key[4]})" if key[4] else ""
            row["where"] = f"{key[0]} from {key[1] or '-'} {key[2]}{condition} {key[5]}"

    print(f"before: {arguments.before}")
    print(f"after:  {arguments.after}")
    print(f"{'group':<14} {'tables':>6} {'added':>5} {'removed':>7} {'largest change (ps)':>19}  table")
    for name in [name for name, _ in GROUPS] + ["other"]:
        if name not in rows:
            continue
        row = rows[name]
        print(f"{name:<14} {row['tables']:>6} {row['added']:>5} {row['removed']:>7} {row['worst']:>19.2f}  {row['where']}")


if __name__ == "__main__":
    main()
