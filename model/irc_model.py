#!/usr/bin/env python3
# ============================================================================
# irc_model.py
# Bit-exact reference model of the combiner
# ============================================================================

import argparse
import sys

import numpy

# ============================================================================
# Sizes and codes
# ============================================================================

PORTS              = 32
SERVING_LAYERS     = 8
NEIGHBOR_SLOTS     = 4
BUNDLES            = 6
LANES              = 4
SUBCARRIERS        = 864
BUNDLE_SUBCARRIERS = 144
ADDRESSES          = BUNDLES * PORTS
BUNDLE_WORDS       = 78
SERVING_BEATS      = 2 * PORTS
JOIN_BEATS         = ADDRESSES // 4
DEFAULT_FLOOR      = 1024

TYPE_SERVING = 1
TYPE_JOIN    = 2
TYPE_LEAVE   = 3

EVENT_REPLACED  = 0
EVENT_IGNORED   = 1
EVENT_CLAMPED   = 2
EVENT_DISCARDED = 3
EVENT_FORMAT    = 4

# ============================================================================
# Integer arithmetic
# ============================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def csat(value, width):
    return (sat(value[0], width), sat(value[1], width))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csum(values):
    total = (0, 0)
    for value in values:
        total = cadd(total, value)
    return total


def signed(field, width):
    field &= (1 << width) - 1
    return field - (1 << width) if field >> (width - 1) else field


def pack_complex(value, width):
    mask = (1 << width) - 1
    return ((value[1] & mask) << width) | (value[0] & mask)


def unpack_complex(word, width):
    return (signed(word, width), signed(word >> width, width))


def reciprocal(value):
    # A divisor of zero or below leaves the divider's quotient all ones.
    if value <= 0:
        return (1 << 23) - 1
    return min((1 << 23) - 1, (1 << 32) // value)


def tri(i, j):
    return j * (j + 1) // 2 + i

# ============================================================================
# Message encoding
# ============================================================================

def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= pack_complex(value, 16) << (32 * lane)
    return word


def unpack_lanes(word):
    return [unpack_complex(word >> (32 * lane), 16) for lane in range(4)]


def frame(words):
    return [(index == 0, index == len(words) - 1, word) for index, word in enumerate(words)]


def encode_serving(bundle, noise, estimates):
    words = [(TYPE_SERVING << 124) | (bundle << 120) | noise]
    for port in range(PORTS):
        words.append(pack_lanes(estimates[port][0:4]))
        words.append(pack_lanes(estimates[port][4:8]))
    return frame(words)


def encode_join(slot, estimates):
    words = [(TYPE_JOIN << 124) | (slot << 116)]
    for beat in range(JOIN_BEATS):
        words.append(pack_lanes(estimates[4 * beat:4 * beat + 4]))
    return frame(words)


def encode_leave(slot):
    return frame([(TYPE_LEAVE << 124) | (slot << 116)])


def beat_line(beat):
    first, last, data = beat
    return "%033x" % ((int(first) << 129) | (int(last) << 128) | data)


def parse_beat(line):
    value = int(line, 16)
    return (bool(value >> 129 & 1), bool(value >> 128 & 1), value & ((1 << 128) - 1))


def read_words(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [line for line in lines if line]


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write("".join("%0*x\n" % (digits, word) for word in words))

# ============================================================================
# Solver
# ============================================================================

class Solver:

    def __init__(self, floor=DEFAULT_FLOOR, trace_bundle=None, out=sys.stdout):
        self.floor = signed(floor, 24)
        self.trace_bundle = trace_bundle
        self.out = out
        self.reset()

    def reset(self):
        self.serving = [None] * BUNDLES
        self.noise = [None] * BUNDLES
        self.neighbor = [None] * NEIGHBOR_SLOTS
        self.mask = 0
        self.table = []
        self.valid = [False] * BUNDLES
        self.inverse = [{} for bundle in range(BUNDLES)]
        self.events = [0] * 5
        self.seeking = "reset"
        self.header = None

    # ------------------------------------------------------------------------
    # Beat parser
    # ------------------------------------------------------------------------

    def receive(self, first, last, data):
        if self.seeking:
            if not first:
                if self.seeking == "reset":
                    self.events[EVENT_DISCARDED] += 1
                return
            self.seeking = None

        if self.header is None:
            self.start(first, last, data)
            return

        self.beats.append(data)
        final = len(self.beats) == self.length
        if first or last != final:
            self.events[EVENT_FORMAT] += 1
        if final:
            self.apply()

    def start(self, first, last, data):
        kind = data >> 124
        bundle = (data >> 120) & 7
        if kind == TYPE_SERVING and bundle < BUNDLES:
            self.length = SERVING_BEATS
        elif kind == TYPE_JOIN:
            self.length = JOIN_BEATS
        elif kind == TYPE_LEAVE:
            self.length = 0
        else:
            self.events[EVENT_FORMAT] += 1
            self.seeking = "format"
            return

        if not first or last != (self.length == 0):
            self.events[EVENT_FORMAT] += 1
        self.header = data
        self.beats = []
        if self.length == 0:
            self.apply()

    def apply(self):
        header = self.header
        kind = header >> 124
        slot = (header >> 116) & 3
        self.header = None
        if kind == TYPE_SERVING:
            rows = [unpack_lanes(word) for word in self.beats]
            estimates = [rows[2 * port] + rows[2 * port + 1] for port in range(PORTS)]
            self.serve((header >> 120) & 7, header & 0xFFFFFF, estimates)
        elif kind == TYPE_JOIN:
            estimates = [value for word in self.beats for value in unpack_lanes(word)]
            self.join(slot, estimates)
        else:
            self.leave(slot)

    # ------------------------------------------------------------------------
    # Message effects
    # ------------------------------------------------------------------------

    def size(self):
        return SERVING_LAYERS + len(self.table)

    def serve(self, bundle, noise, estimates):
        self.serving[bundle] = estimates
        self.noise[bundle] = noise
        self.inverse[bundle] = {}
        for step in range(self.size()):
            self.border(bundle, step)
        self.valid[bundle] = True

    def join(self, slot, estimates):
        if self.mask >> slot & 1:
            self.events[EVENT_REPLACED] += 1
            self.remove(slot)
        self.neighbor[slot] = estimates
        self.mask |= 1 << slot
        self.table.append(slot)
        for bundle in range(BUNDLES):
            if self.valid[bundle]:
                self.border(bundle, self.size() - 1)

    def leave(self, slot):
        if not self.mask >> slot & 1:
            self.events[EVENT_IGNORED] += 1
            return
        self.remove(slot)
        self.mask &= ~(1 << slot)

    def remove(self, slot):
        position = SERVING_LAYERS + self.table.index(slot)
        for bundle in range(BUNDLES):
            if self.valid[bundle]:
                self.trim(bundle, position)
        self.table.remove(slot)

    # ------------------------------------------------------------------------
    # Gram matrix
    # ------------------------------------------------------------------------

    def estimate(self, bundle, port, position):
        if position < SERVING_LAYERS:
            return self.serving[bundle][port][position]
        slot = self.table[position - SERVING_LAYERS]
        return self.neighbor[slot][bundle * PORTS + port]

    def gram(self, bundle, row, column):
        products = (cmul(conj(self.estimate(bundle, port, row)), self.estimate(bundle, port, column))
                    for port in range(PORTS))
        entry = csat(crnd(csum(products), 14), 24)
        if row == column:
            entry = (sat(entry[0] + self.noise[bundle], 24), 0)
        return entry

    # ------------------------------------------------------------------------
    # Bordering and trimming
    # ------------------------------------------------------------------------

    def full(self, bundle, row, column):
        inverse = self.inverse[bundle]
        if row <= column:
            return inverse[row, column]
        return conj(inverse[column, row])

    def clamp(self, value):
        if value < self.floor:
            self.events[EVENT_CLAMPED] += 1
            return self.floor, True
        return value, False

    def border(self, bundle, step):
        column = [self.gram(bundle, row, step) for row in range(step + 1)]
        inverse = self.inverse[bundle]

        u = [csat(crnd(csum(cmul(self.full(bundle, row, j), column[j]) for j in range(step)), 16), 24)
             for row in range(step)]
        schur = sum(column[i][0] * u[i][0] + column[i][1] * u[i][1] for i in range(step))
        schur = sat(column[step][0] - rnd(schur, 16), 24)
        schur, clamped = self.clamp(schur)
        scale = reciprocal(schur)
        v = [csat(crnd((value[0] * scale, value[1] * scale), 16), 24) for value in u]

        updated = {}
        for j in range(step):
            for i in range(j + 1):
                entry = csat(cadd(inverse[i, j], crnd(cmul(u[i], conj(v[j])), 16)), 24)
                updated[i, j] = (entry[0], 0) if i == j else entry
        for i in range(step):
            updated[i, step] = csat((-v[i][0], -v[i][1]), 24)
        updated[step, step] = (scale, 0)
        self.inverse[bundle] = updated

        if bundle == self.trace_bundle:
            self.trace_step("border", bundle, step, step + 1, schur, scale, clamped, column)

    def trim(self, bundle, position):
        size = self.size()
        inverse = self.inverse[bundle]
        pivot, clamped = self.clamp(inverse[position, position][0])
        scale = reciprocal(pivot)
        w = {}
        for a in range(size):
            if a != position:
                value = self.full(bundle, a, position)
                w[a] = csat(crnd((value[0] * scale, value[1] * scale), 16), 24)

        updated = {}
        for b in range(size):
            for a in range(b + 1):
                if position in (a, b):
                    continue
                product = crnd(cmul(w[a], self.full(bundle, position, b)), 16)
                entry = csat((inverse[a, b][0] - product[0], inverse[a, b][1] - product[1]), 24)
                updated[a - (a > position), b - (b > position)] = (entry[0], 0) if a == b else entry
        self.inverse[bundle] = updated

        if bundle == self.trace_bundle:
            self.trace_step("trim", bundle, position, size - 1, pivot, scale, clamped, None)

    # ------------------------------------------------------------------------
    # Weights
    # ------------------------------------------------------------------------

    def weights(self, bundle):
        if not self.valid[bundle]:
            return [[(0, 0)] * PORTS for layer in range(SERVING_LAYERS)]
        size = self.size()
        result = []
        for layer in range(SERVING_LAYERS):
            row = [self.full(bundle, layer, j) for j in range(size)]
            result.append([csat(crnd(csum(cmul(row[j], conj(self.estimate(bundle, port, j)))
                                          for j in range(size)), 18), 16)
                           for port in range(PORTS)])
        return result

    def weight_set(self):
        layers = [self.weights(bundle) for bundle in range(BUNDLES)]
        words = []
        for lane in range(LANES):
            for address in range(ADDRESSES):
                bundle, port = divmod(address, PORTS)
                low = layers[bundle][2 * lane][port]
                high = layers[bundle][2 * lane + 1][port]
                words.append((pack_complex(high, 16) << 32) | pack_complex(low, 16))
        return words

    # ------------------------------------------------------------------------
    # Status and trace
    # ------------------------------------------------------------------------

    def valid_mask(self):
        return sum(1 << bundle for bundle in range(BUNDLES) if self.valid[bundle])

    def event_mask(self):
        return sum(1 << event for event in range(5) if self.events[event])

    def store_words(self, bundle):
        store = bundle // 3
        base = (bundle % 3) * BUNDLE_WORDS
        words = []
        for (i, j), value in self.inverse[bundle].items():
            words.append((base + tri(i, j), pack_complex(value, 24)))
        return store, sorted(words)

    def trace_step(self, kind, bundle, position, size, pivot, scale, clamped, column):
        write = self.out.write
        write("%s bundle %d position %d size %d\n" % (kind, bundle, position, size))
        if column is not None:
            for row, value in enumerate(column):
                write("  gram    %2d %2d  %012x  %9d %9d\n" % (row, position, pack_complex(value, 24), *value))
        write("  pivot   %06x %9d%s\n" % (pivot & 0xFFFFFF, pivot, "  clamped" if clamped else ""))
        write("  recip   %06x %9d\n" % (scale, scale))
        store, words = self.store_words(bundle)
        for address, word in words:
            value = unpack_complex(word, 24)
            write("  inverse %d %3d  %016x  %9d %9d\n" % (store, address, word, *value))

# ============================================================================
# Lane
# ============================================================================

def complex_fields(words, count, width):
    values = numpy.array([[signed(word >> (2 * width * index + shift), width)
                           for index in range(count) for shift in (0, width)]
                          for word in words], dtype=numpy.int64)
    return values[:, 0::2], values[:, 1::2]


def lane_outputs(set_words, sample_words):
    weight_real, weight_imag = complex_fields(set_words, 2, 16)
    weight_real = weight_real.reshape(LANES, ADDRESSES, 2).transpose(0, 2, 1).reshape(SERVING_LAYERS, ADDRESSES)
    weight_imag = weight_imag.reshape(LANES, ADDRESSES, 2).transpose(0, 2, 1).reshape(SERVING_LAYERS, ADDRESSES)
    sample_real, sample_imag = complex_fields(sample_words, 1, 16)
    sample_real = sample_real.reshape(SUBCARRIERS, PORTS)
    sample_imag = sample_imag.reshape(SUBCARRIERS, PORTS)

    real = numpy.zeros((SUBCARRIERS, SERVING_LAYERS), dtype=numpy.int64)
    imag = numpy.zeros((SUBCARRIERS, SERVING_LAYERS), dtype=numpy.int64)
    for bundle in range(BUNDLES):
        rows = slice(bundle * BUNDLE_SUBCARRIERS, (bundle + 1) * BUNDLE_SUBCARRIERS)
        ports = slice(bundle * PORTS, (bundle + 1) * PORTS)
        real_weights = weight_real[:, ports].T
        imag_weights = weight_imag[:, ports].T
        real[rows] = sample_real[rows] @ real_weights - sample_imag[rows] @ imag_weights
        imag[rows] = sample_real[rows] @ imag_weights + sample_imag[rows] @ real_weights

    real = numpy.clip((real + (1 << 12)) >> 13, -(1 << 15), (1 << 15) - 1) & 0xFFFF
    imag = numpy.clip((imag + (1 << 12)) >> 13, -(1 << 15), (1 << 15) - 1) & 0xFFFF
    layer_words = ((imag << 16) | real).astype(numpy.uint64)
    beats = (layer_words[:, 1::2] << numpy.uint64(32)) | layer_words[:, 0::2]
    return [int(word) for word in beats.reshape(-1)]

# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Replay estimate messages from reset through the reference model.")
    parser.add_argument("messages", nargs="*", help="message files, applied in order")
    parser.add_argument("--floor", type=int, default=DEFAULT_FLOOR, help="Schur complement floor, Q7.16")
    parser.add_argument("--trace", type=int, metavar="BUNDLE", help="print every step of this bundle")
    parser.add_argument("--set", metavar="FILE", help="write the weight set")
    parser.add_argument("--symbol", metavar="FILE", help="received samples to combine")
    parser.add_argument("--out", metavar="FILE", help="write the north beats for --symbol")
    arguments = parser.parse_args()

    solver = Solver(arguments.floor, arguments.trace)
    for path in arguments.messages:
        for line in read_words(path):
            solver.receive(*parse_beat(line))

    words = solver.weight_set()
    if arguments.set:
        write_words(arguments.set, words, 16)
    if arguments.symbol and arguments.out:
        write_words(arguments.out, lane_outputs(words, [int(line, 16) for line in read_words(arguments.symbol)]), 16)

    print("neighbor_mask  %x" % solver.mask)
    print("position_table %s" % " ".join(str(slot) for slot in solver.table))
    print("bundle_valid   %02x" % solver.valid_mask())
    print("events         %02x" % solver.event_mask())
    print("event_counts   %s" % " ".join(str(count) for count in solver.events))


if __name__ == "__main__":
    main()
