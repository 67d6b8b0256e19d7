.. ============================================================================
.. model.rst
.. Reference model, number formats and accuracy
.. ============================================================================

===========================
Sumas-IRC reference model
===========================

1 Model
=======

The reference model describes the combining lanes and the solver bit for bit.
It takes estimate, join and leave messages as the 128-bit beats of the estimate
port, applies them to the solver state from a core reset, and gives the weight
set that the weight engine writes into the shadow banks and the north beats
that the lanes produce from a symbol of samples. Every value is an integer, so
the RTL and the testbench can be compared with it word for word. A
floating-point MMSE-IRC on the same estimates and samples measures its accuracy.

The model consists of three scripts, listed below.

============================  =====================================================
Script                        Function
============================  =====================================================
``model/irc_model.py``        model, message encoder and decoder, step trace
``model/make_cases.py``       channel draw and every file of ``tests/cases``
``model/compare_float.py``    accuracy against floating point, with bounds
============================  =====================================================

The scripts need Python 3 and numpy. Python integers carry every solver value,
and the lane products are summed in 64-bit numpy integers, which hold them
exactly.

2 Number formats
================

A fixed-point value is a two's complement integer times its LSB weight. Complex
values carry the same format in the real part (I) and the imaginary part (Q).
The formats of every stage are listed below.

==========================  ======  ====================  ==========  ===================
Quantity                    Format  Bits                  LSB         Range
==========================  ======  ====================  ==========  ===================
sample x                    Q0.15   16 I, 16 Q            2^-15       [-1, 1)
estimate H                  Q0.15   16 I, 16 Q            2^-15       [-1, 1)
noise variance s            UQ8.16  24, unsigned          2^-16       [0, 256)
Gram entry G                Q7.16   24 I, 24 Q            2^-16       [-128, 128)
inverse entry B             Q7.16   24 I, 24 Q            2^-16       [-128, 128)
vectors u, v, w             Q7.16   24 I, 24 Q            2^-16       [-128, 128)
Schur complement c, pivot   Q7.16   24                    2^-16       [-128, 128)
floor                       Q7.16   24, default 1,024     2^-16       [-128, 128)
reciprocal r                UQ7.16  23, unsigned          2^-16       [0, 128)
weight W                    Q2.13   16 I, 16 Q            2^-13       [-4, 4)
layer output y              Q0.15   16 I, 16 Q            2^-15       [-1, 1)
==========================  ======  ====================  ==========  ===================

An inverse store word holds one complex entry with Q in bits 47 to 24, I in
bits 23 to 0 and zeros above. Upper-triangle entry (i, j), i <= j, of bundle b
is in store b / 3 at address (b % 3) * 78 + j * (j + 1) / 2 + i. A weight word
and a north beat hold two layers of 16-bit Q and I each, the odd layer in the
upper half.

3 Rounding and saturation
=========================

Every product and sum is formed exactly. Rounding then adds half an LSB of
the result and shifts right arithmetically, so ties round towards plus
infinity::

    rnd(v, s) = (v + 2^(s-1)) >> s
    satN(v)   = min(2^(N-1) - 1, max(-2^(N-1), v))

Both apply to the real and imaginary parts separately, and saturation always
follows the rounding of the same step. The exact sums, their shifts and the
result widths are listed below. The sum width is the worst case over any
16-bit and 24-bit operands, so a datapath of that width never overflows.

=====================================  ==========  =====  ======
Step                                   Exact sum   Shift  Result
=====================================  ==========  =====  ======
Gram, 32 ports                         38 bits     14     24
bordering u, up to 11 terms            52 bits     16     24
Schur correction, up to 11 terms       52 bits     16     24
v = u r and w = B r                    47 bits     16     24
inverse update, one product            49 bits     16     24
weights, up to 12 positions            44 bits     18     16
lane accumulator, 32 ports             38 bits     13     16
=====================================  ==========  =====  ======

The reciprocal is the exact integer quotient floor(2^32 / c), limited to
2^23 - 1. A divisor of zero or below leaves it at 2^23 - 1. That divisor can
occur only when the floor register holds zero or a negative value, because the
floor is compared with the Schur complement as a signed 24-bit value.

4 Arithmetic
============

4.1 Gram matrix
---------------

Positions 0 to 7 of a bundle are its serving layers, and positions 8 and up are
the active neighbor slots in the order in which they joined. With H[p][i] the
estimate of port p at position i, an entry of the upper triangle is::

    G[i][k] = sat24(rnd(sum over p of conj(H[p][i]) H[p][k], 14))    i < k
    G[k][k] = (sat24(sat24(rnd(sum over p of |H[p][k]|^2, 14)) + s), 0)

4.2 Bordering
-------------

Bordering grows the k x k inverse B to k + 1 with the Gram column b_j = G[j][k],
j < k, and d = G[k][k].re. Bf is the full Hermitian matrix read from the stored
upper triangle::

    u_i    = sat24(rnd(sum over j < k of Bf[i][j] b_j, 16))
    c      = sat24(d - rnd(sum over i < k of (b_i.re u_i.re + b_i.im u_i.im), 16))
    c      = floor, if c < floor (the Schur clamped event)
    r      = min(2^23 - 1, floor(2^32 / c))
    v_i    = sat24(rnd(u_i r, 16))
    B'[i][j] = sat24(B[i][j] + rnd(u_i conj(v_j), 16))    i <= j < k
    B'[i][k] = sat24(-v_i)
    B'[k][k] = (r, 0)

The imaginary part of every new diagonal entry is set to zero. A serving
message starts from the empty inverse, where the first step gives c = d and
B' = [r].

4.3 Trimming
------------

Trimming removes position j from the n x n inverse::

    q      = B[j][j].re, raised to the floor like c
    r      = min(2^23 - 1, floor(2^32 / q))
    w_a    = sat24(rnd(Bf[a][j] r, 16))                       a != j
    B'[a][b] = sat24(B[a][b] - rnd(w_a Bf[j][b], 16))         a <= b, a, b != j

Diagonal entries again get a zero imaginary part, and positions above j then
move down by one.

4.4 Weights
-----------

A valid bundle with n positions gets::

    W[l][p] = sat16(rnd(sum over j < n of Bf[l][j] conj(H[p][j]), 18))    l = 0 .. 7

A bundle that is not valid gets zero weights. Lane q receives layers 2q and
2q + 1 of every address bundle * 32 + port.

4.5 Lane
--------

A lane forms, for each subcarrier and each of its layers::

    y[l] = sat16(rnd(sum over p of W[l][p] x[p], 13))

The weights are those of the subcarrier's bundle, which is the subcarrier
index divided by 144.

5 Messages and solver state
===========================

5.1 Encoding
------------

A message is a header beat followed by its data beats, with ``est_first`` on
the header and ``est_last`` on the final beat. The fields are listed below.
Unlisted header bits are sent as zero and ignored by the decoder.

=========  ================  ==========================================  ===========
Type       Header [127:124]  Header fields                               Data beats
=========  ================  ==========================================  ===========
serving    1                 bundle [122:120], noise variance [23:0]     64
join       2                 slot [117:116]                              48
leave      3                 slot [117:116]                              0
=========  ================  ==========================================  ===========

Within a data beat, lane m of four occupies bits 32m + 31 to 32m, as Q in the
upper and I in the lower 16 bits. Serving beat 2p carries layers 0 to 3 of
port p and beat 2p + 1 layers 4 to 7. Join beat t carries address 4t + m in
lane m, for bundle (4t + m) / 32 and port (4t + m) % 32.

5.2 Decoding
------------

The decoder counts beats by the type of the header. The count alone decides
where a message ends, and a flag on the wrong beat only raises the format
event. The beat after a complete message is a header even without
``est_first``, in which case it raises the format event. After a core reset
the decoder discards beats until one carries ``est_first``, and each discarded
beat raises the discard event. A header of an unknown type, or a serving
header of bundle 6 or 7, raises the format event once, and the beats up to the
next ``est_first`` are then dropped without a further event.

5.3 Message effects
-------------------

A message takes effect when its last beat has been received. The state is the
neighbor mask, the position table, a valid flag for each bundle, the estimate
stores and the inverses. The effect of each message is listed below.

=====================  ================================================================
Message                Effect
=====================  ================================================================
serving, bundle b      stores H and s of bundle b, rebuilds its inverse by bordering
                       over every position, then sets valid[b]
join, inactive slot    stores the slot's H for all bundles, sets its mask bit, appends
                       it to the position table, borders every valid bundle by one
join, active slot      replaced event, trims the slot from every valid bundle and the
                       table, then proceeds as for an inactive slot
leave, active slot     trims the slot from every valid bundle and the table, clears
                       its mask bit
leave, inactive slot   ignored event, nothing else
=====================  ================================================================

A join while no bundle is valid only stores the estimates and updates the mask
and table, and a later serving message includes the slot. A leave keeps the
slot's estimates in the store, where the next join of the slot overwrites
them. Each clamp of a Schur complement or a trimming pivot raises the clamped
event, so a message can raise it several times.

6 Test vectors
==============

6.1 Draw
--------

The vectors come from one channel draw and a second, alternate draw for the
replacement cases. Each bundle has its own exponential correlation across
the 32 ports, with a coefficient of random phase and a magnitude between 0.4
and 0.8. Serving and neighbor layers share the correlation of their bundle.
The parameters are listed below.

==============================  ===========================================
Parameter                       Value
==============================  ===========================================
estimate RMS, each component    0.125 (peak 0.44 in the draw)
serving layer gains             uniform, -2 to +2 dB
neighbor layer gains            uniform, -3 to +1 dB
QPSK component amplitude        0.25
SNR of a layer at one port      10, 11, 12, 13, 14, 15 dB in bundles 0 to 5
noise variance header           205, 163, 129, 103, 82, 65 LSB
seeds                           7001 draw, 7002 alternate, 7100 to 7102 symbols
==============================  ===========================================

The noise variance s is the noise power at a port over the power of a layer's
symbol, which makes G the MMSE-IRC matrix of unit-power symbols. The sample RMS
is 0.13 to 0.15 and the peak sample 0.65, so nothing saturates. The smallest
Schur complement in the generated sets is 16,574 LSB (0.25), against the floor
of 1,024, so no set raises the clamped event. The clamp is exercised with the
trace command of section 7 and a raised floor.

6.2 Generation
--------------

The vectors are generated by the command below, from the top of the
repository. It takes about 2.5 s and writes 70 files of 2.6 MB. It also
decodes every message it writes and stops if the decoded estimates, noise
variance or slot differ from the draw. That check was seen to fail on a beat
with one flipped data bit, on a missing ``est_last`` and on reordered join
beats::

    python3 model/make_cases.py tests/cases

7 Step trace
============

The command line of the model replays message files from a core reset and
prints the final mask, position table, valid flags and events. The options
are listed below.

===================  ===========================================================
Option               Effect
===================  ===========================================================
``--trace BUNDLE``   prints every bordering and trimming step of the bundle
``--floor VALUE``    sets the Schur complement floor, in LSB of 2^-16
``--set FILE``       writes the weight set
``--symbol FILE``    combines a symbol file with the weight set
``--out FILE``       writes the north beats of ``--symbol``
===================  ===========================================================

A traced step prints the Gram column as 48-bit words, the Schur complement or
pivot, the reciprocal, and then every inverse store word of the bundle with its
store and address. The words are in hexadecimal, followed by I and Q in
decimal. This example traces bundle 0 through a serving message, two joins and
a leave::

    python3 model/irc_model.py tests/cases/msg/serv_0.hex tests/cases/msg/join_0.hex \
        tests/cases/msg/join_1.hex tests/cases/msg/leave_0.hex --trace 0

8 Accuracy
==========

The comparison replays each set's messages, computes floating-point MMSE-IRC
weights from the same integer estimates and noise variance, and applies both
weight sets to the same samples. The error of the weights is taken over every
valid bundle, and that of each output layer over the valid bundles' subcarriers
in the worst of the three symbols. Outputs at the saturation limit are counted
instead of measured. The figures were produced by this command::

    python3 model/compare_float.py tests/cases

The errors against floating point are listed below, in dB relative to the
floating-point values.

=================  =======  ====================  =========
Set                Weights  Outputs, layers 0-7   Saturated
=================  =======  ====================  =========
serv6              -73.5    -76.1 to -73.9        0
serv6_j0           -73.8    -76.0 to -73.5        0
serv6_j0_j1        -73.5    -74.6 to -72.6        0
serv6_j0_j1_l0     -73.6    -75.3 to -73.4        0
serv6_j0_alt       -73.7    -75.9 to -73.6        0
serv6_j0_l3        -73.8    -76.0 to -73.5        0
serv6_alt0         -73.2    -76.0 to -73.5        2
partial            -74.4    -76.1 to -72.2        0
full               -73.5    -73.0 to -71.4        0
=================  =======  ====================  =========

The weight error is close to the quantization noise of a Q2.13 weight, so the
inverse adds little to it. The two saturated outputs come from the alternate
bundle 0 estimates, which do not match the channel of the symbols.

Where a set matches the neighbor layers of a symbol, the SINR of each output
against the sent symbols is listed below.

===========  ======  ===========================  ==================
Set          Symbol  SINR, layers 0-7             Loss against float
===========  ======  ===========================  ==================
serv6_j0     sym_0   22.71 to 25.45 dB            0.001 dB
serv6_j0_j1  sym_1   22.45 to 25.24 dB            0.001 dB
full         sym_2   22.14 to 24.27 dB            0.001 dB
===========  ======  ===========================  ==================

The command exits with status 1 when a weight error exceeds -60 dB, an output
error exceeds -60 dB, a SINR loss exceeds 0.05 dB or a set has more than eight
saturated outputs. Its ``--corrupt`` option flips bit 6 of the real part of
every weight, and the command then fails every set with weight errors near
-30 dB and SINR losses up to 0.94 dB.

The model has not yet been compared with the RTL, which the testbench does
through these vectors.
