#!/usr/bin/env python3
# ============================================================================
# eco_spare_map.py
# Netlist difference mapped onto spare cell functions
# ============================================================================

# A metal-only change can use only the functions of the spare set. The new
# gates of the netlist difference are taken apart into AND, OR and NOT by
# their Liberty functions and covered again with the spare functions, the
# fewest cells first. Every net that the difference names keeps its
# function, so the cut-over pins see the same logic. New registers become
# spare flops, whose only output is inverted like the synthesis' own.

import argparse
import ast
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import liberty_functions  # noqa: E402

# ----------------------------------------------------------------------------
# Spare functions
# ----------------------------------------------------------------------------
SPARE_PINS = {
    "inv":   (["A"], "Y"),
    "buf":   (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2":  (["A", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "ao22":  (["A1", "A2", "B1", "B2"], "Y"),
    "xor2":  (["A", "B"], "Y"),
}
FLOP_MASTERS = {"DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"}


def master_base(master):
    return master.split("_ASAP7_75t_")[0]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def read_patch(path):
    commands = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            commands.append(tcl_words(line))
    return commands


def tcl_words(text):
    """Splits a line of the patch into words, braces kept as nested lists."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            inner = text[position + 1:end]
            words.append(tcl_words(inner) if " " in inner else inner)
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def braced(word):
    if isinstance(word, list):
        return "{" + " ".join(braced(item) for item in word) + "}"
    return "{" + word + "}" if any(c in word for c in " $[]") else word

# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
class Node:
    """AND, OR, NOT or a leaf signal."""
    table = {}

    def __new__(cls, kind, *args):
        key = (kind, args)
        if key not in Node.table:
            node = super().__new__(cls)
            node.kind = kind
            node.args = args
            Node.table[key] = node
        return Node.table[key]


def leaf(name):
    return Node("leaf", name)


def negate(node):
    return node.args[0] if node.kind == "not" else Node("not", node)


def binary(kind, nodes):
    nodes = list(nodes)
    while len(nodes) > 1:
        paired = [Node(kind, nodes[i], nodes[i + 1]) for i in range(0, len(nodes) - 1, 2)]
        if len(nodes) % 2:
            paired.append(nodes[-1])
        nodes = paired
    return nodes[0]


def from_python(tree, pins):
    if isinstance(tree, ast.Expression):
        return from_python(tree.body, pins)
    if isinstance(tree, ast.Name):
        return pins[tree.id]
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return negate(from_python(tree.operand, pins))
    if isinstance(tree, ast.BinOp) and isinstance(tree.op, (ast.BitAnd, ast.BitOr)):
        kind = "and" if isinstance(tree.op, ast.BitAnd) else "or"
        operands = []
        stack = [tree]
        while stack:
            item = stack.pop()
            if isinstance(item, ast.BinOp) and isinstance(item.op, type(tree.op)):
                stack.extend([item.right, item.left])
            else:
                operand = from_python(item, pins)
                if operand not in operands:
                    operands.append(operand)
        return binary(kind, operands)
    raise ValueError(f"unsupported function term {ast.dump(tree)}")

# ----------------------------------------------------------------------------
# Covering
# ----------------------------------------------------------------------------
# cover(node, positive) returns (cells, recipe): the cell count of the
# cheapest cover and how to build it. A node wanted in the other polarity
# than its cover gives costs one inverter.
memo = {}


def plain_and(node, kind):
    return node.kind == kind and node.kind in ("and", "or")


def cover(node, positive):
    key = (node, positive)
    if key in memo:
        return memo[key]
    memo[key] = (1 << 20, None)
    options = []
    if node.kind == "leaf":
        options.append((0, ("wire", node)) if positive else (1, ("inv", [(node, True)])))
    elif node.kind == "not":
        options.append(cover(node.args[0], not positive)[:1] + (("same", node.args[0], not positive),))
    else:
        left, right = node.args
        inner = "and" if node.kind == "or" else "or"
        # Two-input gate, either polarity of its inputs
        if node.kind == "and":
            options.append(gate("nand2", [(left, True), (right, True)], positive, False))
            options.append(gate("nor2", [(left, False), (right, False)], positive, True))
        else:
            options.append(gate("nor2", [(left, True), (right, True)], positive, False))
            options.append(gate("nand2", [(left, False), (right, False)], positive, True))
        # AND-OR and OR-AND gates of four inputs; a lone term takes two pins
        parts = [list(child.args) if plain_and(child, inner) else [child, child] for child in (left, right)]
        if node.kind == "or":
            inputs = [(parts[0][0], True), (parts[0][1], True), (parts[1][0], True), (parts[1][1], True)]
            options.append(gate("ao22", inputs, positive, True))
            options.append(gate("aoi22", inputs, positive, False))
        else:
            inputs = [(parts[0][0], True), (parts[0][1], True), (parts[1][0], True), (parts[1][1], True)]
            options.append(gate("oai22", inputs, positive, False))
    best = min(options, key=lambda option: option[0])
    memo[key] = best
    return best


def gate(function, inputs, positive, gives_positive):
    cost = 1 + sum(cover(node, polarity)[0] for node, polarity in inputs)
    recipe = ("gate", function, inputs)
    if positive != gives_positive:
        return cost + 1, ("inv", [(recipe, None)])
    return cost, recipe

# ----------------------------------------------------------------------------
# Emission
# ----------------------------------------------------------------------------
class Builder:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.nets = {}
        self.built = {}
        self.lines = []
        self.count = 0

    def new_cell(self, function):
        name = f"{self.prefix}_spare_{self.count}"
        self.count += 1
        self.cells.append((name, function))
        self.lines.append(f"eco_take_spare {name} {function}")
        net = f"{name}_y"
        self.lines.append(f"eco_add_net {net} {{{name}}} {SPARE_PINS[function][1]}")
        return name, net

    def signal(self, node, positive):
        """Net name of the node in the wanted polarity, built once."""
        key = (node, positive)
        other = (node, not positive)
        if key not in self.built:
            if other in self.built and cover(node, positive)[0] > 1:
                name, net = self.new_cell("inv")
                self.lines.append(f"eco_connect {name} A {{net {self.built[other]}}}")
                self.built[key] = net
            else:
                self.built[key] = self.realise(cover(node, positive)[1], node, positive)
        return self.built[key]

    def realise(self, recipe, node, positive):
        kind = recipe[0]
        if kind == "wire":
            return self.nets[recipe[1]]
        if kind == "same":
            return self.signal(recipe[1], recipe[2])
        if kind == "inv":
            source, polarity = recipe[1][0]
            if polarity is None:
                input_net = self.realise(source, node, not positive)
            else:
                input_net = self.signal(source, polarity)
            name, net = self.new_cell("inv")
            self.lines.append(f"eco_connect {name} A {{net {input_net}}}")
            return net
        _, function, inputs = recipe
        input_nets = [self.signal(source, polarity) for source, polarity in inputs]
        name, net = self.new_cell(function)
        for pin, input_net in zip(SPARE_PINS[function][0], input_nets):
            self.lines.append(f"eco_connect {name} {pin} {{net {input_net}}}")
        return net

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    commands = read_patch(args.patch)

    gates = {}
    flops = {}
    drivers = {}
    inputs = {}
    cut_overs = []
    for words in commands:
        verb = words[0]
        if verb == "eco_add_cell":
            name, master = words[1], words[2]
            if master_base(master) in FLOP_MASTERS:
                flops[name] = master
            elif master in functions and len(functions[master]) == 1:
                gates[name] = master
            else:
                sys.exit(f"eco_spare_map: {name} is a {master}, which no spare can build")
        elif verb == "eco_add_net":
            drivers[words[1]] = (words[2], words[3])
        elif verb == "eco_connect":
            inputs.setdefault(words[1], {})[words[2]] = words[3]
        elif verb == "eco_cut_over":
            cut_overs.append(words[1:])
        else:
            sys.exit(f"eco_spare_map: {verb} has no place in a metal-only change")

    builder = Builder(args.prefix)
    external = Counter()

    def reference_node(reference):
        kind, name = reference[0], reference[1]
        if kind == "net" and name in drivers and drivers[name][0] in gates:
            return gate_node(drivers[name][0])
        key = " ".join(braced(word) for word in reference)
        node = leaf(key)
        builder.nets.setdefault(node, None)
        external[key] += 1
        return node

    def gate_node(name):
        master = gates[name]
        (pin, expression), = functions[master].items()
        pins = {pin_name: reference_node(reference) for pin_name, reference in inputs[name].items()}
        return from_python(ast.parse(expression.strip(), mode="eval"), pins)

    # Leaves keep their references: a reused pin or net of the layout, or
    # the output net of a new register.
    lines = []
    for name, master in flops.items():
        lines.append(f"eco_take_spare {braced(name)} flop")
    for net, (driver, pin) in drivers.items():
        if driver in flops:
            if pin != "QN":
                sys.exit(f"eco_spare_map: {driver} drives {net} from {pin}; spare flops have QN only")
            lines.append(f"eco_add_net {net} {braced(driver)} QN")

    targets = []
    for instance, pin, reference in cut_overs:
        targets.append((instance, pin, reference_node(reference)))
    for node in list(builder.nets):
        reference = tcl_words(node.args[0])
        if reference[0] == "net" and reference[1] in drivers:
            builder.nets[node] = reference[1]
        else:
            builder.nets[node] = None

    # A reused layout pin or net becomes a net reference of its own once the
    # stage resolves it, so leaves are emitted as they stand.
    for node in builder.nets:
        if builder.nets[node] is None:
            builder.nets[node] = "@" + node.args[0]

    for instance, pin, node in targets:
        net = builder.signal(node, True)
        lines_needed = builder.lines
        lines_needed.append(f"eco_cut_over {braced(instance)} {pin} {{net {net}}}")

    body = []
    for line in builder.lines:
        body.append(resolve(line))
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/common/eco_spare_map.py from {args.patch}; do not edit.\n")
        for line in lines + body:
            handle.write(line + "\n")

    used = Counter(function for _, function in builder.cells)
    used["flop"] = len(flops)
    with open(args.report, "w") as handle:
        handle.write("# Generated by flow/common/eco_spare_map.py\n")
        handle.write(f"{'difference gates':24s} {len(gates):6d}\n")
        handle.write(f"{'difference registers':24s} {len(flops):6d}\n")
        handle.write(f"{'spare cells':24s} {sum(used.values()):6d}\n")
        handle.write(f"{'by function':24s} {' '.join(f'{key}:{used[key]}' for key in sorted(used))}\n")
        for name, master in gates.items():
            handle.write(f"gate {name} {master} {functions[master]}\n")
    print(f"eco_spare_map: {len(gates)} gates and {len(flops)} registers take "
          f"{sum(used.values())} spares ({' '.join(f'{key}:{used[key]}' for key in sorted(used))})")


def resolve(line):
    """Writes a leaf's own reference where the builder named it by '@'."""
    start = line.find("{net @")
    if start < 0:
        return line
    depth = 0
    for end in range(start, len(line)):
        depth += {"{": 1, "}": -1}.get(line[end], 0)
        if depth == 0:
            break
    return line[:start] + "{" + line[start + 6:end] + "}" + line[end + 1:]


if __name__ == "__main__":
    main()
