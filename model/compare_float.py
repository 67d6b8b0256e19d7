#!/usr/bin/env python3
# ============================================================================
# compare_float.py
# Fixed-point weights and outputs against floating point
# ============================================================================

import argparse
import os
import sys

import numpy

import irc_model as model
import make_cases as cases

# ============================================================================
# Bounds
# ============================================================================

WEIGHT_BOUND_DB    = -60.0
OUTPUT_BOUND_DB    = -60.0
SINR_LOSS_BOUND_DB = 0.05
SATURATED_BOUND    = 8

MATCHED = {"serv6_j0": "sym_0", "serv6_j0_j1": "sym_1", "full": "sym_2"}

# ============================================================================
# Floating-point reference
# ============================================================================

def float_weights(solver, bundle):
    size = solver.size()
    estimates = numpy.array([[complex(*solver.estimate(bundle, port, position)) for position in range(size)]
                             for port in range(model.PORTS)]) / (1 << 15)
    gram = estimates.conj().T @ estimates + solver.noise[bundle] / (1 << 16) * numpy.eye(size)
    return numpy.linalg.inv(gram)[:model.SERVING_LAYERS] @ estimates.conj().T


def complex_words(words, count):
    real, imag = model.complex_fields(words, count, 16)
    return real + 1j * imag


def fixed_weights(words):
    values = complex_words(words, 2).reshape(model.LANES, model.ADDRESSES, 2)
    return values.transpose(0, 2, 1).reshape(model.SERVING_LAYERS, model.ADDRESSES) / (1 << 13)


def decibels(error, reference):
    return 10 * numpy.log10(numpy.sum(numpy.abs(error) ** 2, axis=0) / numpy.sum(numpy.abs(reference) ** 2, axis=0))


def sinr_db(outputs, symbols):
    gain = numpy.sum(outputs * symbols.conj(), axis=0) / numpy.sum(numpy.abs(symbols) ** 2, axis=0)
    error = outputs - gain * symbols
    return 10 * numpy.log10(numpy.abs(gain) ** 2 * numpy.mean(numpy.abs(symbols) ** 2, axis=0)
                            / numpy.mean(numpy.abs(error) ** 2, axis=0))

# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the fixed-point model with a floating-point MMSE-IRC.")
    parser.add_argument("directory", nargs="?", default="tests/cases", help="generated test vectors")
    parser.add_argument("--corrupt", action="store_true", help="flip bit 6 of every real weight before comparing")
    arguments = parser.parse_args()

    def path(*parts):
        return os.path.join(arguments.directory, *parts)

    messages = {name[:-4]: model.read_words(path("msg", name)) for name in os.listdir(path("msg"))}
    samples = {}
    for index in range(len(cases.SYMBOL_SEEDS)):
        name = "sym_%d" % index
        samples[name] = [int(word, 16) for word in model.read_words(path("sym", name + ".hex"))]
    channel = cases.channel_draw(cases.CHANNEL_SEED)
    symbols = {"sym_%d" % index: cases.symbol_draw(index, channel)[1] for index in range(len(samples))}

    failures = []
    sinr_lines = []
    print("Error of the fixed-point model against floating point, dB (output: worst symbol)")
    print("%-16s %7s  %s  %s" % ("set", "weights", " ".join("%6s" % ("out %d" % layer) for layer in range(8)),
                                 "saturated"))
    for name in cases.SETS:
        solver = cases.replay(cases.sequence(name), messages)
        bundles = [bundle for bundle in range(model.BUNDLES) if solver.valid[bundle]]
        if not bundles:
            continue

        words = [int(word, 16) for word in model.read_words(path("sets", name + ".hex"))]
        if arguments.corrupt:
            words = [word ^ (1 << 6) ^ (1 << 38) for word in words]
        columns = numpy.concatenate([numpy.arange(bundle * model.PORTS, (bundle + 1) * model.PORTS)
                                     for bundle in bundles])
        reference = numpy.zeros((model.SERVING_LAYERS, model.ADDRESSES), dtype=complex)
        for bundle in bundles:
            reference[:, bundle * model.PORTS:(bundle + 1) * model.PORTS] = float_weights(solver, bundle)
        error = fixed_weights(words) - reference
        weight_db = decibels(error[:, columns].ravel(), reference[:, columns].ravel())

        rows = numpy.concatenate([numpy.arange(bundle * model.BUNDLE_SUBCARRIERS,
                                               (bundle + 1) * model.BUNDLE_SUBCARRIERS) for bundle in bundles])
        worst = numpy.full(model.SERVING_LAYERS, -numpy.inf)
        saturated = 0
        for symbol, sample_list in samples.items():
            received = complex_words(sample_list, 1).reshape(model.SUBCARRIERS, model.PORTS) / (1 << 15)
            expected = numpy.zeros((model.SUBCARRIERS, model.SERVING_LAYERS), dtype=complex)
            for bundle in bundles:
                block = slice(bundle * model.BUNDLE_SUBCARRIERS, (bundle + 1) * model.BUNDLE_SUBCARRIERS)
                expected[block] = received[block] @ reference[:, bundle * model.PORTS:(bundle + 1) * model.PORTS].T
            beats = model.lane_outputs(words, sample_list)
            outputs = complex_words(beats, 2).reshape(model.SUBCARRIERS, model.SERVING_LAYERS) / (1 << 15)

            # Saturated outputs follow the stated clamp, so they are counted, not measured.
            clean = (numpy.maximum(numpy.abs(outputs.real), numpy.abs(outputs.imag)) < 32767 / 32768)[rows]
            saturated += int(numpy.sum(~clean))
            error = numpy.where(clean, outputs[rows] - expected[rows], 0)
            worst = numpy.maximum(worst, decibels(error, numpy.where(clean, expected[rows], 0)))

            if MATCHED.get(name) == symbol:
                fixed = sinr_db(outputs, symbols[symbol])
                loss = numpy.max(sinr_db(expected, symbols[symbol]) - fixed)
                sinr_lines.append("%-16s %-6s %s %7.3f" % (name, symbol, " ".join("%6.2f" % value for value in fixed),
                                                          loss))
                if loss > SINR_LOSS_BOUND_DB:
                    failures.append("%s on %s loses %.3f dB of SINR" % (name, symbol, loss))

        print("%-16s %7.1f  %s  %9d" % (name, weight_db, " ".join("%6.1f" % value for value in worst), saturated))
        if weight_db > WEIGHT_BOUND_DB:
            failures.append("%s weight error %.1f dB" % (name, weight_db))
        if numpy.max(worst) > OUTPUT_BOUND_DB:
            failures.append("%s output error %.1f dB" % (name, numpy.max(worst)))
        if saturated > SATURATED_BOUND:
            failures.append("%s has %d saturated outputs" % (name, saturated))

    print()
    print("SINR of the fixed-point output against the sent symbols, dB, and loss against floating point")
    print("%-16s %-6s %s %7s" % ("set", "symbol", " ".join("%6s" % ("out %d" % layer) for layer in range(8)), "loss"))
    print("\n".join(sinr_lines))
    print()
    print("Bounds: weights %.0f dB, outputs %.0f dB, SINR loss %.2f dB, %d saturated outputs a set" % (
        WEIGHT_BOUND_DB, OUTPUT_BOUND_DB, SINR_LOSS_BOUND_DB, SATURATED_BOUND))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
