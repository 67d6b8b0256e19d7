#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generates the test vectors from fixed seeds
# ============================================================================

import argparse
import os
import sys
import time

import numpy

import irc_model as model

# ============================================================================
# Channel draw
# ============================================================================

ESTIMATE_RMS      = 0.125
SYMBOL_LEVEL      = 0.25
SNR_DB            = (10.0, 11.0, 12.0, 13.0, 14.0, 15.0)
CHANNEL_SEED      = 7001
ALTERNATE_SEED    = 7002
SYMBOL_SEEDS      = (7100, 7101, 7102)
SYMBOL_NEIGHBORS  = ((0,), (0, 1), (0, 1, 2, 3))
FULL_SCALE        = 1 << 15
QUIET_NOISE       = (1 << 24) - 1

SETS = {
    "zero":           [],
    "serv6":          ["serv_%d" % bundle for bundle in range(model.BUNDLES)],
    "serv6_j0":       ["@serv6", "join_0"],
    "serv6_j0_j1":    ["@serv6_j0", "join_1"],
    "serv6_j0_j1_l0": ["@serv6_j0_j1", "leave_0"],
    "serv6_j0_alt":   ["@serv6_j0", "join_0_alt"],
    "serv6_j0_l3":    ["@serv6_j0", "leave_3"],
    "serv6_alt0":     ["@serv6", "serv_0_alt"],
    "partial":        ["serv_0", "serv_2"],
    "partial_j0":     ["@partial", "join_0"],
    "full":           ["@serv6", "join_0", "join_1", "join_2", "join_3"],
    "serv6_j0_l0":    ["@serv6_j0", "leave_0"],
    "serv6_j0_alt0":  ["@serv6_j0", "serv_0_alt"],
    "rejoin":         ["@serv6_j0_j1_l0", "join_0", "join_2", "join_3"],
    "rejoin_lead":    ["@rejoin", "join_0_alt", "leave_2", "leave_3", "join_2"],
    "partial_zero":   ["@partial", "serv_1_zero"],
    "partial_rank1":  ["@partial", "join_0", "serv_1_rank1", "leave_0"],
    "rank1_low":      ["@partial", "serv_1_rank1"],
    "last_leave":     ["@serv6_j0_alt", "join_1", "join_2", "join_3", "leave_3"],
}

# Sets whose messages are applied at another SCHUR_FLOOR than the reset value
FLOORS = {
    "rank1_low": 256,
}


def sequence(name):
    result = []
    for item in SETS[name]:
        result += sequence(item[1:]) if item.startswith("@") else [item]
    return result


def quantize(values):
    scaled = numpy.round(values * FULL_SCALE)
    peak = numpy.max(numpy.abs(numpy.concatenate([scaled.real.ravel(), scaled.imag.ravel()])))
    if peak > FULL_SCALE - 1:
        sys.exit("draw saturates 16 bits (peak %d)" % peak)
    return scaled / FULL_SCALE


def port_correlation(rng):
    coefficient = rng.uniform(0.4, 0.8) * numpy.exp(1j * rng.uniform(-numpy.pi, numpy.pi))
    distance = numpy.subtract.outer(numpy.arange(model.PORTS), numpy.arange(model.PORTS))
    matrix = numpy.where(distance <= 0, coefficient ** numpy.abs(distance),
                         numpy.conj(coefficient) ** numpy.abs(distance))
    return numpy.linalg.cholesky(matrix)


def correlated(rng, correlation, columns, low_db, high_db):
    white = (rng.standard_normal((model.PORTS, columns)) + 1j * rng.standard_normal((model.PORTS, columns)))
    gains = 10 ** (rng.uniform(low_db, high_db, columns) / 20)
    return ESTIMATE_RMS * (correlation @ white) * gains


def channel_draw(seed):
    rng = numpy.random.default_rng(seed)
    serving = numpy.zeros((model.BUNDLES, model.PORTS, model.SERVING_LAYERS), dtype=complex)
    neighbor = numpy.zeros((model.BUNDLES, model.PORTS, model.NEIGHBOR_SLOTS), dtype=complex)
    for bundle in range(model.BUNDLES):
        correlation = port_correlation(rng)
        serving[bundle] = correlated(rng, correlation, model.SERVING_LAYERS, -2.0, 2.0)
        neighbor[bundle] = correlated(rng, correlation, model.NEIGHBOR_SLOTS, -3.0, 1.0)

    gain = 2 * ESTIMATE_RMS ** 2 / 10 ** (numpy.array(SNR_DB) / 10)
    noise = [int(round(value * (1 << 16))) for value in gain]
    return {"serving": quantize(serving), "neighbor": quantize(neighbor), "noise": noise}


def qpsk(rng, shape):
    return SYMBOL_LEVEL * ((1 - 2 * rng.integers(0, 2, shape)) + 1j * (1 - 2 * rng.integers(0, 2, shape)))


def symbol_draw(index, channel):
    rng = numpy.random.default_rng(SYMBOL_SEEDS[index])
    neighbors = list(SYMBOL_NEIGHBORS[index])
    users = qpsk(rng, (model.SUBCARRIERS, model.SERVING_LAYERS))
    others = qpsk(rng, (model.SUBCARRIERS, model.NEIGHBOR_SLOTS))
    received = numpy.zeros((model.SUBCARRIERS, model.PORTS), dtype=complex)

    for bundle in range(model.BUNDLES):
        rows = slice(bundle * model.BUNDLE_SUBCARRIERS, (bundle + 1) * model.BUNDLE_SUBCARRIERS)
        deviation = SYMBOL_LEVEL * numpy.sqrt(channel["noise"][bundle] / (1 << 16))
        noise = deviation * (rng.standard_normal((model.BUNDLE_SUBCARRIERS, model.PORTS))
                             + 1j * rng.standard_normal((model.BUNDLE_SUBCARRIERS, model.PORTS)))
        received[rows] = (users[rows] @ channel["serving"][bundle].T
                          + others[rows][:, neighbors] @ channel["neighbor"][bundle][:, neighbors].T
                          + noise)
    return quantize(received), users

# ============================================================================
# Messages
# ============================================================================

def integer_pairs(values):
    return [(int(round(value.real * FULL_SCALE)), int(round(value.imag * FULL_SCALE))) for value in values]


def serving_message(channel, bundle):
    estimates = [integer_pairs(row) for row in channel["serving"][bundle]]
    return model.encode_serving(bundle, channel["noise"][bundle], estimates), estimates


def join_message(channel, slot):
    estimates = integer_pairs(channel["neighbor"][:, :, slot].reshape(-1))
    return model.encode_join(slot, estimates), estimates


def build_messages(channel, alternate):
    messages = {}
    for bundle in range(model.BUNDLES):
        messages["serv_%d" % bundle] = serving_message(channel, bundle)
    messages["serv_0_alt"] = serving_message(alternate, 0)
    for slot in range(model.NEIGHBOR_SLOTS):
        messages["join_%d" % slot] = join_message(channel, slot)
        messages["leave_%d" % slot] = (model.encode_leave(slot), None)
    messages["join_0_alt"] = join_message(alternate, 0)
    silent = [[(0, 0)] * model.SERVING_LAYERS for port in range(model.PORTS)]
    messages["serv_1_zero"] = (model.encode_serving(1, 0, silent), silent)
    # Eight full-scale layers of one direction, alternating in sign, with no
    # noise: the Gram matrix has rank one and every stage saturates.
    rank_one = [[(-FULL_SCALE, FULL_SCALE - 1) if layer % 2 == 0 else (FULL_SCALE - 1, -FULL_SCALE)
                 for layer in range(model.SERVING_LAYERS)] for port in range(model.PORTS)]
    messages["serv_1_rank1"] = (model.encode_serving(1, 0, rank_one), rank_one)
    messages["serv_1_quiet"] = (model.encode_serving(1, QUIET_NOISE, silent), silent)
    messages["type_4"] = ([(True, False, 4 << 124)], None)
    return messages


def check_message(name, lines, estimates, noise):
    solver = model.Solver()
    for line in lines:
        solver.receive(*model.parse_beat(line))
    header = model.parse_beat(lines[0])[2]
    slot = (header >> 116) & 3
    if name.startswith("serv"):
        bundle = (header >> 120) & 7
        decoded = (solver.serving[bundle], solver.noise[bundle], solver.valid_mask())
        expected = (estimates, noise[bundle], 1 << bundle)
    elif name.startswith("join"):
        decoded = (solver.neighbor[slot], solver.table)
        expected = (estimates, [slot])
    elif name.startswith("type"):
        if solver.event_mask() != 1 << model.EVENT_FORMAT:
            sys.exit("message %s does not raise a format error alone" % name)
        return
    else:
        decoded = (solver.events[model.EVENT_IGNORED],)
        expected = (1,)
    if decoded != expected or solver.events[model.EVENT_FORMAT] or solver.header is not None:
        sys.exit("message %s does not decode to its estimates" % name)

# ============================================================================
# Files
# ============================================================================

README = """\
.. ============================================================================
.. README.rst
.. Generated test vectors of the combiner
.. ============================================================================

========================
Sumas-IRC test vectors
========================

1 Origin
========

Every file in this directory is generated by the reference model from fixed
seeds, with this command run from the top of the repository::

    python3 model/make_cases.py tests/cases

The files are not edited by hand. A change of the model or of the draw is made
in model/ and the directory is generated again. Generation was run with
Python {python} and numpy {numpy}.

2 Files
=======

The files are hexadecimal, one word a line, readable by ``$readmemh``. They are
listed below.

=====================  ======  ========  ==========================================
File                   Words   Bits      Content
=====================  ======  ========  ==========================================
msg/NAME.hex           1-65    130       {{est_first, est_last, est_data}} a beat
sym/NAME.hex           27,648  32        {{Q, I}} of port p of subcarrier s at 32s+p
sets/NAME.hex          768     64        lane q, address bundle*32+port at 192q+a
out/SET__SYM.hex       3,456   64        north beat k of subcarrier s at 4s+k
status/NAME.txt        3       4, 6, 5   neighbor mask, bundle valid, events
=====================  ======  ========  ==========================================

3 Message sequences
===================

Each weight set is the state after its messages are applied in order from a
core reset. The sequences are listed below.

=================  ================================================================================
Set                Messages
=================  ================================================================================
{sets}
=================  ================================================================================

4 Symbols
=========

A symbol is the sum of the eight serving layers, each carrying QPSK of
component amplitude {level}, the neighbor-cell layers below with their own QPSK,
and white noise at the variance of each bundle's header, quantized to 16 bits.
The neighbor layers of each symbol are listed below.

======  ==================
Symbol  Neighbor slots
======  ==================
{symbols}
======  ==================
"""


def readme(directory):
    sets = "\n".join("%-17s  %s%s" % (name, ", ".join(sequence(name)) or "none",
                                       ", at SCHUR_FLOOR %d" % FLOORS[name] if name in FLOORS else "")
                     for name in SETS)
    symbols = "\n".join("sym_%d   %s" % (index, ", ".join(str(slot) for slot in slots))
                        for index, slots in enumerate(SYMBOL_NEIGHBORS))
    text = README.format(python=sys.version.split()[0], numpy=numpy.__version__, sets=sets,
                         symbols=symbols, level=SYMBOL_LEVEL)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)


def status_text(solver):
    return ("// neighbor mask\n%x\n// bundle valid\n%02x\n// events, status bits 4:0\n%02x\n"
            % (solver.mask, solver.valid_mask(), solver.event_mask()))


def sample_words(samples):
    pairs = integer_pairs(samples.reshape(-1))
    return [model.pack_complex(pair, 16) for pair in pairs]


def replay(names, files, floor=model.DEFAULT_FLOOR):
    solver = model.Solver(floor)
    for name in names:
        for line in files[name]:
            solver.receive(*model.parse_beat(line))
    return solver

# ============================================================================
# Generation
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the test vectors.")
    parser.add_argument("directory", help="output directory, normally tests/cases")
    arguments = parser.parse_args()
    start = time.time()
    for part in ("msg", "sym", "sets", "out", "status"):
        os.makedirs(os.path.join(arguments.directory, part), exist_ok=True)

    channel = channel_draw(CHANNEL_SEED)
    alternate = channel_draw(ALTERNATE_SEED)

    files = {}
    for name, (beats, estimates) in build_messages(channel, alternate).items():
        path = os.path.join(arguments.directory, "msg", name + ".hex")
        with open(path, "w") as handle:
            handle.write("".join(model.beat_line(beat) + "\n" for beat in beats))
        files[name] = model.read_words(path)
        noise = [0] * model.BUNDLES if name.endswith(("zero", "rank1")) else (alternate if name.endswith("alt") else channel)["noise"]
        if name.endswith("quiet"):
            noise = [QUIET_NOISE] * model.BUNDLES
        check_message(name, files[name], estimates, noise)

    symbols = {}
    for index in range(len(SYMBOL_SEEDS)):
        name = "sym_%d" % index
        symbols[name] = sample_words(symbol_draw(index, channel)[0])
        model.write_words(os.path.join(arguments.directory, "sym", name + ".hex"), symbols[name], 8)

    for name in SETS:
        solver = replay(sequence(name), files, FLOORS.get(name, model.DEFAULT_FLOOR))
        words = solver.weight_set()
        model.write_words(os.path.join(arguments.directory, "sets", name + ".hex"), words, 16)
        with open(os.path.join(arguments.directory, "status", name + ".txt"), "w") as handle:
            handle.write(status_text(solver))
        for symbol, samples in symbols.items():
            path = os.path.join(arguments.directory, "out", "%s__%s.hex" % (name, symbol))
            model.write_words(path, model.lane_outputs(words, samples), 16)

    readme(arguments.directory)
    print("generated %s in %.1f s" % (arguments.directory, time.time() - start))


if __name__ == "__main__":
    main()
