#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Netlist difference of a functional ECO, as router commands
# ============================================================================

# Compares the released synthesis netlist with the one synthesized from the
# patched copy. Synthesis does not map unchanged logic the same way twice,
# so nets are matched by function over the same leaves: ports and the
# outputs of registers, clock gates and macros, by instance and pin. Random
# patterns propose a match and an SMT solver proves it. An input pin of a
# register, clock gate, macro or output port whose function changed is cut
# over to a new cone, which reuses every net of the released layout with
# the same function and copies only the gates that have none. Clock pins of
# new registers are left to the ECO stage, which hangs them on the tree, and
# a register that the patched copy no longer has is named for the stage to
# take out of its scan chain.

import argparse
import ast
import gzip
import random
import re
import subprocess
import sys
from collections import Counter

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def liberty_functions(paths):
    """Output function of each combinational cell, as a Python expression."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if found and re.search(r"direction\s*:\s*output", pin_body):
                    expression = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def function_of(master):
    return re.sub(r"x\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$", "", master)


def is_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


def is_boundary(master):
    return not is_cell(master) or master.startswith(("DFF", "SDF", "ICG", "ASYNC"))


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", re.M)


def port_bits(text):
    ports = {}
    for direction, width, name in PORT.findall(text):
        if width:
            high, low = [int(value) for value in width.strip()[1:-1].split(":")]
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def net_name(text):
    return text.strip().lstrip("\\").strip()


def pin_bits(pin, value, pins):
    """A connection, a concatenation of bits going to a bus pin's bits."""
    value = value.strip()
    if value.startswith("{"):
        items = [net_name(item) for item in value[1:-1].split(",")]
        return {f"{pin}[{len(items) - 1 - index}]": item for index, item in enumerate(items)}
    if pin not in pins and f"{pin}[0]" in pins:
        return {f"{pin}[0]": net_name(value)}
    return {pin: net_name(value)}


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.ports = port_bits(text)
        self.instances = {}
        self.driver = {}
        self.inputs = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            if master not in directions:
                sys.exit(f"eco_patch: no view of {master} ({name})")
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                pins.update(pin_bits(pin, value, directions[master]))
            self.instances[name] = (master, pins)
            inputs = []
            for pin, net in sorted(pins.items()):
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif net:
                    inputs.append((pin, net))
            self.inputs[name] = inputs
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)


class Signatures:
    """Hash-consed structural signatures shared by both netlists."""

    def __init__(self):
        self.table = {}

    def key(self, item):
        return self.table.setdefault(item, len(self.table))

    def of_netlist(self, netlist):
        memo = {}
        sys.setrecursionlimit(100000)

        def of_net(net):
            if net in memo:
                return memo[net]
            if net not in netlist.driver:
                sys.exit(f"eco_patch: net {net} has no driver")
            name, pin = netlist.driver[net]
            if name == "port":
                value = self.key(("port", pin))
            else:
                master, _ = netlist.instances[name]
                if is_boundary(master):
                    value = self.key(("state", name, pin))
                elif is_tie(master):
                    value = self.key(("tie", function_of(master), name))
                else:
                    value = self.key((function_of(master), pin,
                                      tuple((input_pin, of_net(input_net))
                                            for input_pin, input_net in netlist.inputs[name])))
            memo[net] = value
            return value

        for net in netlist.driver:
            of_net(net)
        return memo, of_net

# ----------------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------------
def leaf_of(netlist, net):
    name, pin = netlist.driver[net]
    if name == "port":
        return ("port", pin)
    master = netlist.instances[name][0]
    if is_boundary(master):
        return ("state", name, pin)
    return None


class Simulation:
    """Random patterns on the leaves, shared by both netlists by leaf name."""

    def __init__(self, functions):
        self.functions = functions
        self.leaf_values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.Random(repr(key)).getrandbits(PATTERNS)
        return self.leaf_values[key]

    def code(self, master, pin):
        if (master, pin) not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            self.compiled[(master, pin)] = compile(self.functions[master][pin].strip(), master, "eval")
        return self.compiled[(master, pin)]

    def of_netlist(self, netlist):
        values = {}

        def of_net(net):
            if net in values:
                return values[net]
            leaf = leaf_of(netlist, net)
            if leaf is not None:
                value = self.leaf(leaf)
            else:
                name, pin = netlist.driver[net]
                master = netlist.instances[name][0]
                inputs = {input_pin: of_net(input_net) for input_pin, input_net in netlist.inputs[name]}
                if is_tie(master):
                    value = MASK if master.startswith("TIEHI") else 0
                else:
                    value = eval(self.code(master, pin), {}, inputs) & MASK
            values[net] = value
            return value

        for net in netlist.driver:
            of_net(net)
        return values


def smt_expression(expression, names):
    """A Python expression of the cell's inputs, as SMT-LIB."""
    def emit(node):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {emit(node.left)} {emit(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {emit(node.operand)})"
        if isinstance(node, ast.Name):
            return names[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        raise ValueError(ast.dump(node))
    return emit(ast.parse(expression.strip(), mode="eval").body)


def write_blif(index, netlist, nets, functions, leaves):
    """The cones of some nets of one netlist, over the shared leaf inputs."""
    names = {}
    lines = []
    covers = {}

    def name_of(net):
        if net in names:
            return names[net]
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            names[net] = leaves.setdefault(leaf, f"l{len(leaves)}")
            return names[net]
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        inputs = [(input_pin, name_of(input_net)) for input_pin, input_net in netlist.inputs[name]]
        names[net] = f"m{index}n{len(names)}"
        if is_tie(master):
            lines.append(f".names {names[net]}" + ("\n1" if master.startswith("TIEHI") else ""))
            return names[net]
        key = (master, pin, tuple(input_pin for input_pin, _ in inputs))
        if key not in covers:
            code = compile(functions[master][pin].strip(), master, "eval")
            rows = []
            for row in range(1 << len(inputs)):
                values = {input_pin: (row >> bit) & 1 for bit, (input_pin, _) in enumerate(inputs)}
                if eval(code, {}, values) & 1:
                    rows.append("".join(str((row >> bit) & 1) for bit in range(len(inputs))) + (" 1" if inputs else "1"))
            covers[key] = rows
        lines.append(".names " + " ".join([input_name for _, input_name in inputs] + [names[net]]))
        lines.extend(covers[key])
        return names[net]

    outputs = []
    for number, net in enumerate(nets):
        source = name_of(net)
        lines.append(f".names {source} o{number}\n1 1")
        outputs.append(f"o{number}")
    return lines, outputs


def abc_equal(pairs, netlists, functions, work):
    """True when ABC's combinational equivalence check proves every pair equal."""
    sys.setrecursionlimit(100000)
    leaves = {}
    bodies = []
    for side in (0, 1):
        index = pairs[0][side][0]
        lines, outputs = write_blif(index, netlists[index], [pair[side][1] for pair in pairs], functions, leaves)
        bodies.append((lines, outputs))
    paths = []
    for side, (lines, outputs) in enumerate(bodies):
        path = f"{work}.{side}.blif"
        with open(path, "w") as handle:
            handle.write(f".model side{side}\n.inputs {' '.join(sorted(leaves.values()))}\n")
            handle.write(f".outputs {' '.join(outputs)}\n")
            handle.write("\n".join(lines) + "\n.end\n")
        paths.append(path)
    try:
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -C 100000 {paths[0]} {paths[1]}"],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired):
        return False
    return "Networks are equivalent" in result.stdout


def prove_equal(pairs, netlists, functions, work, jobs=1):
    """For each pair of (netlist index, net), 'equal', 'different' or 'unknown'."""
    if not pairs:
        return []

    # A large set of pairs goes first to one combinational equivalence check,
    # which proves the usual case at once; the SMT solver then judges each
    # pair only where that check fails.
    if len(pairs) > 1000 and abc_equal(pairs, netlists, functions, work):
        return ["equal"] * len(pairs)
    lines = ["(set-option :timeout 20000)"]
    declared = {}
    leaves = {}

    def name_of(index, net):
        netlist = netlists[index]
        key = (index, net)
        if key in declared:
            return declared[key]
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[leaf]} Bool)")
            declared[key] = leaves[leaf]
            return declared[key]
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        names = {input_pin: name_of(index, input_net) for input_pin, input_net in netlist.inputs[name]}
        if is_tie(master):
            body = "true" if master.startswith("TIEHI") else "false"
        else:
            body = smt_expression(functions[master][pin], names)
        declared[key] = f"n{len(declared)}"
        lines.append(f"(define-fun {declared[key]} () Bool {body})")
        return declared[key]

    checks = []
    for first, second in pairs:
        checks.append((name_of(*first), name_of(*second)))

    # The checks are shared out over several solver processes, each with
    # every definition.
    jobs = max(1, min(jobs, len(checks)))
    shares = [checks[index::jobs] for index in range(jobs)]
    processes = []
    for index, share in enumerate(shares):
        path = f"{work}.smt2" if jobs == 1 else f"{work}.{index}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for left, right in share:
                handle.write(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)\n")
        try:
            processes.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE,
                                              stderr=subprocess.PIPE, text=True))
        except OSError as error:
            sys.exit(f"eco_patch: the SMT solver did not run: {error}")
    answers = [None] * len(checks)
    for index, process in enumerate(processes):
        try:
            output, errors = process.communicate(timeout=1800)
        except subprocess.TimeoutExpired as error:
            for other in processes:
                other.kill()
            sys.exit(f"eco_patch: the SMT solver did not run: {error}")
        share_answers = output.split()
        if len(share_answers) != len(shares[index]) \
                or any(answer not in ("sat", "unsat", "unknown") for answer in share_answers):
            sys.exit(f"eco_patch: unexpected solver output: {output[:200]} {errors[:200]}")
        answers[index::jobs] = share_answers
    return [{"unsat": "equal", "sat": "different", "unknown": "unknown"}[answer] for answer in answers]

# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------
def cone(netlist, nets):
    """Gates and nets behind some nets, back to registers, macros and ports."""
    gates = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        if name == "port" or is_boundary(netlist.instances[name][0]):
            continue
        gates.add(name)
        stack.extend(input_net for _, input_net in netlist.inputs[name])
    return gates, seen


def sinks(netlist):
    """Input pins of registers, clock gates and macros, and output ports."""
    found = {}
    for name, (master, _) in netlist.instances.items():
        if is_boundary(master):
            for pin, net in netlist.inputs[name]:
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched copy")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports that the layout rewires (scan outputs)")
    parser.add_argument("--clock-pin", action="append", default=["CLK"])
    parser.add_argument("--reuse", choices=("released", "layout"), default="released",
                        help="netlist whose nets the new cones may reuse")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="SMT solver processes at once")
    parser.add_argument("--behind-port-buffers", action="store_true",
                        help="reuse the net behind an input port's buffer rather than the port's own")
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    functions = liberty_functions(arguments.liberty)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    layout = Netlist(arguments.layout, directions)
    netlists = (released, patched)

    simulation = Simulation(functions)
    released_value = simulation.of_netlist(released)
    patched_value = simulation.of_netlist(patched)

    # A released net can serve where the layout still has its driver, with
    # the same function; the layout may have resized it. A layout that is
    # itself an ECO's no longer follows its synthesis gate by gate, so there
    # the layout's own nets serve.
    serving = {}
    if arguments.reuse == "released":
        source_netlist = released
        for net, value in released_value.items():
            name, pin = released.driver[net]
            if name != "port":
                if name not in layout.instances:
                    continue
                master = released.instances[name][0]
                if not is_boundary(master) and function_of(layout.instances[name][0]) != function_of(master):
                    continue
                if is_tie(master):
                    continue
            serving.setdefault(value, []).append(net)
    else:
        source_netlist = layout
        for net, value in simulation.of_netlist(layout).items():
            name, _ = layout.driver[net]
            if name != "port" and is_tie(layout.instances[name][0]):
                continue
            serving.setdefault(value, []).append(net)
    source_netlists = (source_netlist, patched)

    # Every port of a level meets a buffer first, so a new cone takes the
    # net behind it where the caller asks for that.
    if arguments.behind_port_buffers:
        for nets in serving.values():
            nets.sort(key=lambda net: source_netlist.driver[net][0] == "port")

    # ------------------------------------------------------------------------
    # Sinks whose function changed, and registers that are new
    # ------------------------------------------------------------------------
    released_sinks = sinks(released)
    new_registers = []
    candidates = []
    for (name, pin), net in sorted(sinks(patched).items()):
        if name == "port" and any(re.fullmatch(pattern, pin) for pattern in arguments.skip_port):
            continue
        if name != "port" and name not in released.instances:
            if name not in new_registers:
                new_registers.append(name)
            continue
        if (name, pin) not in released_sinks:
            sys.exit(f"eco_patch: {name}/{pin} is not in the released netlist")
        candidates.append((name, pin, net, released_sinks[(name, pin)]))

    for name in new_registers:
        master = patched.instances[name][0]
        if not master.startswith("DFF"):
            sys.exit(f"eco_patch: new instance {name} is not a plain flop")

    removed_registers = sorted(name for name, (master, _) in released.instances.items()
                               if master.startswith("DFF") and name not in patched.instances)
    for name in removed_registers:
        if name not in layout.instances:
            sys.exit(f"eco_patch: removed register {name} is not in the layout")

    # A sink whose cone has the same gates over the same leaves in both
    # netlists needs no proof; a large partition has thousands of them.
    signatures = Signatures()
    released_signature, _ = signatures.of_netlist(released)
    patched_signature, _ = signatures.of_netlist(patched)

    cut_over = []
    to_prove = []
    for name, pin, net, released_net in candidates:
        if patched_value[net] != released_value[released_net]:
            cut_over.append((name, pin, net))
        elif patched_signature[net] != released_signature[released_net]:
            to_prove.append((name, pin, net, released_net))
    verdicts = prove_equal([((1, net), (0, released_net)) for _, _, net, released_net in to_prove],
                           netlists, functions, arguments.tcl + ".sinks", arguments.jobs)
    for (name, pin, net, released_net), verdict in zip(to_prove, verdicts):
        if verdict == "unknown":
            sys.exit(f"eco_patch: no proof for {name}/{pin}")
        if verdict == "different":
            cut_over.append((name, pin, net))
    for name in new_registers:
        for pin, net in patched.inputs[name]:
            if pin not in arguments.clock_pin:
                cut_over.append((name, pin, net))
    for name, pin, _ in cut_over:
        if pin in arguments.clock_pin and name != "port":
            sys.exit(f"eco_patch: the clock of {name} changed, which this stage does not patch")

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------
    # Each needed net is a released net of the same function, proved, or the
    # output of a copied gate. A match that the proof refutes is dropped and
    # the cones are built again.
    refuted = set()
    while True:
        new_gates = {}
        source = {}
        matches = []

        def resolve(net):
            if net in source:
                return
            value = patched_value[net]
            match = next((candidate for candidate in serving.get(value, [])
                          if (net, candidate) not in refuted), None)
            if match is not None:
                name, pin = source_netlist.driver[match]
                source[net] = ("existing", name, pin)
                matches.append((net, match))
                return
            name, pin = patched.driver[net]
            if name == "port":
                sys.exit(f"eco_patch: input port {pin} is not in the released netlist")
            master = patched.instances[name][0]
            if is_boundary(master):
                if name not in new_registers:
                    sys.exit(f"eco_patch: {name} feeds a new cone but is not in the layout")
                source[net] = ("new", name, pin)
                return
            # A cell with two outputs, as a full adder, is copied once.
            if name in new_gates:
                source[net] = ("new", new_gates[name][0], pin)
                return
            gate = f"{arguments.prefix}_gate_{len(new_gates)}"
            new_gates[name] = (gate, master)
            source[net] = ("new", gate, pin)
            for _, input_net in patched.inputs[name]:
                resolve(input_net)

        for _, _, net in cut_over:
            resolve(net)
        to_check = [(net, match) for net, match in matches
                    if leaf_of(patched, net) is None or leaf_of(patched, net) != leaf_of(source_netlist, match)]
        verdicts = prove_equal([((1, net), (0, match)) for net, match in to_check],
                               source_netlists, functions, arguments.tcl + ".cones", arguments.jobs)
        failed = False
        for pair, verdict in zip(to_check, verdicts):
            if verdict != "equal":
                refuted.add(pair)
                failed = True
        if not failed:
            break

    # ------------------------------------------------------------------------
    # Router commands
    # ------------------------------------------------------------------------
    nets = {}
    for net, (kind, _, _) in source.items():
        if kind == "new":
            nets[net] = f"{arguments.prefix}_net_{len(nets)}"

    def net_ref(net):
        kind, name, pin = source[net]
        if kind == "existing":
            if name == "port":
                return f"{{port {pin}}}"
            return f"{{pin {{{name}}} {pin}}}"
        return f"{{net {nets[net]}}}"

    lines = ["# Generated by flow/common/eco_patch.py from the two synthesis netlists; do not edit."]
    for name in new_registers:
        lines.append(f"eco_add_cell {{{name}}} {patched.instances[name][0]}")
    for gate, master in new_gates.values():
        lines.append(f"eco_add_cell {gate} {master}")
    for net, new_name in nets.items():
        _, name, pin = source[net]
        lines.append(f"eco_add_net {new_name} {{{name}}} {pin}")
    for original, (gate, master) in new_gates.items():
        for pin, net in patched.inputs[original]:
            lines.append(f"eco_connect {gate} {pin} {net_ref(net)}")
    for name, pin, net in cut_over:
        if name == "port":
            lines.append(f"eco_cut_over_port {pin} {net_ref(net)}")
        else:
            lines.append(f"eco_cut_over {{{name}}} {pin} {net_ref(net)}")
    for name in removed_registers:
        lines.append(f"eco_remove_register {{{name}}}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    # Bounds of the change: every gate behind a changed pin, in the patched
    # netlist and in the layout, as if nothing were shared.
    patched_gates, patched_nets = cone(patched, [net for _, _, net in cut_over])
    layout_sinks = [layout.instances[name][1][pin] for name, pin, _ in cut_over
                    if name in layout.instances and pin in layout.instances[name][1]]
    layout_gates, layout_nets = cone(layout, layout_sinks)

    masters = Counter(function_of(master) for _, master in new_gates.values())
    reused = sum(1 for value in source.values() if value[0] == "existing")
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by flow/common/eco_patch.py\n")
        handle.write(f"released cells          {len(released.instances)}\n")
        handle.write(f"patched cells           {len(patched.instances)}\n")
        handle.write(f"sinks compared          {len(candidates)}\n")
        handle.write(f"sinks for the solver    {len(to_prove)}\n")
        handle.write(f"sinks proved unchanged  {len(candidates) - sum(1 for item in cut_over if item[0] not in new_registers)}\n")
        handle.write(f"new registers           {len(new_registers)}\n")
        handle.write(f"removed registers       {len(removed_registers)}\n")
        handle.write(f"new gates               {len(new_gates)}\n")
        handle.write(f"pins cut over           {len(cut_over)}\n")
        handle.write(f"released nets reused    {reused}\n")
        handle.write(f"matches refuted         {len(refuted)}\n")
        handle.write(f"new nets                {len(nets)}\n")
        handle.write(f"patched cone gates      {len(patched_gates)}\n")
        handle.write(f"patched cone nets       {len(patched_nets)}\n")
        handle.write(f"layout cone cells       {len(layout_gates)}\n")
        handle.write(f"layout cone nets        {len(layout_nets)}\n")
        handle.write("new gates by function   " + " ".join(f"{name}:{count}" for name, count in sorted(masters.items())) + "\n")
        for name in new_registers:
            handle.write(f"register                {name}\n")
        for name in removed_registers:
            handle.write(f"removed register        {name}\n")
        for name, pin, _ in cut_over:
            handle.write(f"cut over                {name}/{pin}\n")


if __name__ == "__main__":
    main()
