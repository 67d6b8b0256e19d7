#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Trace stitched scan chains through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)x\w+_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# ============================================================================
# Netlist reading
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def parse_range(tokens, position):
    """Reads [msb:lsb] at position; returns (msb, lsb, next position)."""
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return msb, lsb, position + 5


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, module):
    """Reads one connection expression; returns (bits, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            msb, lsb, next_position = parse_range(tokens, position + 1)
            return bits_of(token, (msb, lsb)), next_position
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return bits_of(token, module.widths.get(token)), position + 1


def parse_netlist(text, modules):
    tokens = list(tokens_of(text))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]

        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    position += 1
            position += 2
            continue

        if token == "endmodule":
            module = None
            position += 1
            continue

        if module is None:
            position += 1
            continue

        # Declarations
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                msb, lsb, position = parse_range(tokens, position)
                width = (msb, lsb)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    module.widths[tokens[position]] = width
                position += 1
            position += 1
            continue

        if token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            module.assigns.extend(zip(left, right))
            position += 1
            continue

        # Instance: MASTER NAME ( .PIN(expression), ... );
        master = token
        name = tokens[position + 1]
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = parse_expression(tokens, position, module)
            pins[pin] = bits
            position += 1
        module.instances.append((master, name, pins))
        position += 2


# ============================================================================
# Flattening
# ============================================================================

class Nets:
    """Union of net names that hierarchy and assignments join."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent.get(name, name)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    nets = Nets()
    cells = []

    def visit(module, prefix):
        for left, right in module.assigns:
            if left is not None and right is not None:
                nets.join(prefix + left, prefix + right)
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for port, bits in pins.items():
                    inner = bits_of(port, child.widths.get(port))
                    for outer_bit, inner_bit in zip(bits, inner):
                        if outer_bit is not None:
                            nets.join(prefix + outer_bit, path + "/" + inner_bit)
                visit(child, path + "/")
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1 and bits[0] is not None:
                        connections[pin] = prefix + bits[0]
                cells.append((master, path, connections))

    visit(modules[top], "")
    return nets, cells


# ============================================================================
# Chain tracing
# ============================================================================

def trace(modules, top, chain_count):
    nets, cells = flatten(modules, top)
    failures = []

    # Loads of each net that carry a chain onward
    loads = {}
    scan_flops = []
    spare_flops = 0
    for index, (master, path, pins) in enumerate(cells):
        # Spare flops stand apart, with every input on their cluster's tie
        # net, until a change takes one into use and drives its output.
        if path.rsplit("/", 1)[-1].startswith("spare_") and "QN" not in pins:
            if SCAN_FLOP.match(master):
                spare_flops += 1
                tie = pins.get("SI", "")
                if not tie.rsplit("/", 1)[-1].startswith("spare_"):
                    failures.append(f"spare flop {path} has its scan input on {tie or 'no net'}")
            continue
        if SCAN_FLOP.match(master):
            scan_flops.append(index)
            entry = "SI"
        elif BUFFER.match(master) or INVERTER.match(master):
            entry = "A"
        elif LATCH.match(master):
            entry = "D"
        elif PLAIN_FLOP.match(master):
            failures.append(f"flop without scan: {path} ({master})")
            continue
        else:
            continue
        if entry in pins:
            loads.setdefault(nets.find(pins[entry]), []).append(index)

    outputs = {}
    for index in range(chain_count):
        outputs[nets.find(f"scan_out[{index}]")] = index

    def step(net, inverted):
        """Follows buffers, inverters and latches to the next flop or output."""
        found = []
        pending = [(net, inverted, 0)]
        while pending:
            current, parity, depth = pending.pop()
            root = nets.find(current)
            if root in outputs:
                found.append(("output", outputs[root], parity))
            for index in loads.get(root, []):
                master, path, pins = cells[index]
                if SCAN_FLOP.match(master):
                    found.append(("flop", index, parity))
                elif depth < 64 and ("Y" in pins or "Q" in pins):
                    following = pins.get("Y", pins.get("Q"))
                    pending.append((following, parity ^ bool(INVERTER.match(master)), depth + 1))
        return found

    chains = []
    on_chain = {}
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        chain_last = None
        inverted = False
        length = 0
        end = None
        while True:
            found = step(net, inverted)
            if len(found) != 1:
                where = cells[chain_last][1] if length else f"scan_in[{index}]"
                if not found:
                    failures.append(f"chain {index}: ends after {length} flops at {where} without a scan output")
                else:
                    names = ", ".join(cells[item[1]][1] if item[0] == "flop" else f"scan_out[{item[1]}]"
                                      for item in found[:4])
                    failures.append(f"chain {index}: forks after {where} to {names}")
                break
            kind, target, inverted = found[0]
            if kind == "output":
                end = target
                break
            if target in on_chain:
                failures.append(f"chain {index}: {cells[target][1]} already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            chain_last = target
            length += 1
            # The scan flops drive QN only, so each one inverts.
            inverted = not inverted
            net = cells[target][2].get("QN")
            if net is None:
                failures.append(f"chain {index}: {cells[target][1]} has no QN net")
                break
        if end is not None and end != index:
            failures.append(f"chain {index}: scan_in[{index}] reaches scan_out[{end}]")
        if end is not None and length == 0:
            failures.append(f"chain {index}: no flop between scan_in and scan_out")
        chains.append((index, length, inverted, end is not None))

    missing = [cells[index][1] for index in scan_flops if index not in on_chain]
    if missing:
        failures.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, first {missing[0]}")

    return chains, len(scan_flops), failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameters", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, help="chains that the level must bring out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            parse_netlist(handle.read(), modules)
    if arguments.top not in modules:
        print(f"scan chains: no module {arguments.top} in the netlists")
        return 1

    # One chain for each bit of the scan input port
    width = modules[arguments.top].widths.get("scan_in", (0, 0))
    chain_count = abs(width[0] - width[1]) + 1 if width else 1

    chains, flop_count, failures = trace(modules, arguments.top, chain_count)
    if arguments.chains is not None and chain_count != arguments.chains:
        failures.append(f"{chain_count} scan inputs, not {arguments.chains}")

    # Parameters of the shift harness
    lengths = ", ".join(str(length) for _, length, _, _ in chains)
    inversions = ", ".join("1'b1" if inverted else "1'b0" for _, _, inverted, _ in chains)
    longest = max(length for _, length, _, _ in chains)
    with open(arguments.parameters, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inversions}}};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {longest + 64};\n")

    # Report
    with open(arguments.report, "w") as handle:
        handle.write(f"{'Chain':<8}{'Flops':>8}{'Inverted':>10}{'Complete':>10}\n")
        for index, length, inverted, complete in chains:
            handle.write(f"{index:<8}{length:>8}{'yes' if inverted else 'no':>10}{'yes' if complete else 'no':>10}\n")
        handle.write(f"scan flops {flop_count}, on chains {sum(chain[1] for chain in chains)}\n")
        for failure in failures:
            handle.write(f"FAULT {failure}\n")
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
