Gaibandha-CAL specification
===========================

Gaibandha-CAL calibrates and decimates the four receive channels of the
radar transceiver. Each channel is a time-interleaved pair of
continuous-time sigma-delta modulators, A and B, at 320 MS/s each. One
160 MHz ``core_clk`` cycle therefore carries four samples in the order A, B,
A, B, and each sample arrives as the 15 element-select bits of its
modulator's feedback DAC. The block removes the DAC element errors, cancels
the leakage of an injected PN test signal, matches B to A in gain and
offset, and decimates by 32 to one 18-bit sample every 8 cycles per
channel. Samples are collected in a ping-pong chirp buffer and leave on a
64-bit AXI4-Stream port. A 32-bit AXI4-Lite port on ``axil_clk`` configures
the block and reads back every estimate.

The released block is one hard macro on IHP SG13G2 with three channels,
implemented flat as the level ``gaibandha_cal``. Its four-channel
derivative ``gaibandha_cal_x4`` serves all four receivers and is built in
two levels, described at the end (see Four-channel derivative). This document fixes every format, rounding point and
pipeline latency, so that the reference model in ``model/`` and the RTL
agree bit for bit. Ports and registers are listed in the interface
description (``doc/interface.rst``).

Conventions
-----------

Every register of the ``core_clk`` domain resets to zero unless a value is
given. Core edges are numbered from the first rising edge of ``core_clk`` at
which the core logic is out of reset, which is edge 0 (see Resets). "R after
edge t" is the value that register R holds between edge t and edge t+1. A
quantity "in effect at edge t" is the value that the logic sees just before
edge t. All arithmetic is two's complement.

Three operations appear throughout:

* ``rnd(v, s) = (v + 2^(s-1)) >>> s``: round half up, for ``s >= 1``.
* ``satN(v)``: clamp ``v`` to the range of an N-bit signed number.
* ``sgn(v)``: +1 for ``v > 0``, -1 for ``v < 0`` and 0 for ``v = 0``.

Coefficients taken from a wider estimate are truncated with ``>>>``.
Data leaving a stage is rounded half up and saturated.

Units. A modulator code ``n`` (0 to 15 elements selected) is the signed
level ``2n - 15``. Data words carry that level with a fixed number of
fraction bits, given with each format below as "LSB".

Channel data path
-----------------

Each channel is one instance of ``cal_channel``, a fixed pipeline with no
stalls. The latencies below are exact. The table gives the register that
holds each unit's output.

=======================  ======================================  ==============
Unit                     Output register holds                   Latency (edges)
=======================  ======================================  ==============
``select_capture``       selects and codes of mod_sel at edge t  t+1
``element_correlator``   corrected samples                       +3
``interleave_combiner``  matched samples                         +4
``cic_decimator``        one 14-bit sample per cycle             +2
``lms_canceller``        14-bit residual and its sign            +4
``halfband_decimator``   3 stages, one output every 2, 4, 8      +4 each
=======================  ======================================  ==============

Select capture
~~~~~~~~~~~~~~

Bit ``60c + 15k + e`` of ``mod_sel`` is element ``e`` (0 to 14) of sample
``k`` (0 to 3) of channel ``c``. Samples 0 and 2 come from modulator A,
samples 1 and 3 from modulator B, in time order 0, 1, 2, 3.

* Capture register ``cap`` after edge t: the 60 bits sampled at edge t.
* Decode register after edge t+1, from ``cap`` after edge t:

  - ``sel[k][e]``: the 60 bits, passed on;
  - ``code[k] = 2 * popcount(sel[k]) - 15`` (5-bit signed).

Note that the decode register resets to zero, so ``code`` after reset is 0,
not -15. The capture register also resets to zero, so the decode register
after edge 0 holds ``code = -15``.

Element correlator
~~~~~~~~~~~~~~~~~~

The correlator keeps one 24-bit estimate per DAC element: ``est_a[e]`` and
``est_b[e]``, LSB ``2^-25`` of a level, so an estimate spans -0.25 to
+0.25 level and saturates there. Sample ``k`` is corrected by the sum of
the estimates of the elements that it selected, using modulator A's
estimates for k = 0, 2 and B's for k = 1, 3. With the decode register after
edge t as input:

* E1 after edge t+1: ``part[k][g] = sum over e in group g with sel[k][e]``
  of ``est[e]``, where the groups are elements 0-4, 5-9 and 10-14 and the
  estimates are those after edge t. ``code`` is passed on.
* E2 after edge t+2: ``corr[k] = part[k][0] + part[k][1] + part[k][2]``.
* E3 after edge t+3: ``x[k] = sat14(code[k] * 512 - rnd(corr[k], 16))``.

The corrected sample ``x`` has 14 bits with LSB ``2^-9`` of a level.

Estimate update. A DAC element error enters each modulator's loop like
the input, so the loop answers it in the codes that follow. The modulators
have the noise transfer ``(1 - z^-1)^2``, so the error ``m`` of a sample
appears in the codes of the next two samples of that modulator with the
weights -2 and +1. The update removes that answer to the corrections
already applied, which leaves a loop error ``err``, and correlates
``err`` with the centred selects of the modulator's previous sample. Once
the estimates cancel the element errors, ``err`` holds only the input and
the shaped quantization noise, and neither correlates with the selects
under the operating condition of Calibration, so the estimates settle
there. A loop with another noise transfer needs other weights.

We take the DAC level of a selected element as ``1 + d[e]`` and that of
an unselected one as ``-(1 + d[e])``, where ``d[e]`` is the element error.
The estimates then settle at ``est[e] = -2 * (d[e] - mean(d)) * 2^25``,
with the mean over the 15 elements of that modulator. An element 0.5 %
above the mean of its modulator settles at -335,544, for example. The
mean acts as a gain (``code * mean(d)``), which the estimates can't follow
because their sum stays zero.

Within one modulator, the sample before sample k is sample k + 2 of the
cycle before for k = 0, 1, and sample k - 2 of the same cycle for k = 2,
3. With the decode register after edge t as input:

* Instrument line. A register ``held`` is loaded at every edge from
  ``sel[2]`` and ``sel[3]`` of the decode register, so ``held`` after edge
  t holds those of the decode register after edge t-1. I1 after edge t+1
  holds ``ins[k]``, the selects of the sample before sample k, and their
  counts ``pop[k] = popcount(ins[k])``. It takes ``ins[0]`` and ``ins[1]``
  from ``held`` after edge t, and ``ins[2]`` and ``ins[3]`` from ``sel[0]``
  and ``sel[1]`` of the decode register after edge t. I2 to I5 after edges
  t+2 to t+5 pass them on.
* U1 after edge t+3: ``code[k]`` and the applied correction ``app[k] =
  rnd(corr[k], 16)``, both from E2 after edge t+2, and ``old[k]``, the
  ``app[k]`` of U1 after edge t+2.
* U2 after edge t+4: ``e[k] = rnd(sat16(err[k]), elem_shift)`` with

  - ``err[0] = 512 * code[0] - 2 * old[2] + old[0]``,
  - ``err[1] = 512 * code[1] - 2 * old[3] + old[1]``,
  - ``err[2] = 512 * code[2] - 2 * app[0] + old[2]``,
  - ``err[3] = 512 * code[3] - 2 * app[1] + old[3]``,

  all from U1 after edge t+3, with ``elem_shift`` in effect at edge t+4
  and ``rnd(v, 0) = v``. This rounding form is that of release 1.1 of
  ``gaibandha_cal``.
* U3 after edge t+5: four step values per modulator, for b = 0 to 3 with
  ``b0 = b mod 2`` and ``b1 = b div 2``, from U2 after edge t+4 and the
  counts of I4 after edge t+4:
  ``va[b] = e[0] * (15 * b0 - pop[0]) + e[2] * (15 * b1 - pop[2])`` and
  ``vb[b] = e[1] * (15 * b0 - pop[1]) + e[3] * (15 * b1 - pop[3])``.
* At edge t+6, if ``adapt_elem`` in effect at that edge is 1, every
  estimate moves by the value that its own selects pick:
  ``est_a[e] <- sat24(est_a[e] + va[ins[0][e] + 2 * ins[2][e]])`` and
  ``est_b[e] <- sat24(est_b[e] + vb[ins[1][e] + 2 * ins[3][e]])``, with
  ``ins`` from I5 after edge t+5.

In the rounding form ``err`` is rounded half up, as every other stage
rounds. Note that this leaves the update a dead zone. The code part of
``err`` is a multiple of
512 LSB, which the rounding never splits for ``elem_shift`` up to 9, so
only the part that the estimates' own corrections add (``-2 app + old``)
is rounded, and it drops out while it is under ``2^(elem_shift - 1)`` LSB
(1/32 level at ``elem_shift`` 5). Small estimates therefore get no pull
back toward their targets, and with a perfect DAC they wander (see
Calibration).

Remainder form. Both macros remove the dead zone by error feedback
(``gaibandha_cal`` from release 1.2, ``gaibandha_cal_x4`` and its
partition ``cal_channel`` from release 2.1).
U2 divides ``err`` by ``2^sh`` and keeps what the division leaves in a
remainder register per modulator, ``rem_a`` and ``rem_b`` (15 bits,
unsigned, reset to 0), which goes into that modulator's next sample. A
4-bit register ``sh`` is loaded from ``elem_shift`` at every edge and
resets to 0. With U1, ``sh`` and the remainders after edge t+3, U2 after
edge t+4 holds, for modulator A:

* ``w[0] = err[0] + rem_a`` and ``e[0] = sat15(floor(w[0] / 2^sh))``,
* ``w[2] = err[2] + (w[0] mod 2^sh)`` and ``e[2] = sat15(floor(w[2] / 2^sh))``,
* ``rem_a = w[2] mod 2^sh``,

and the same for modulator B with samples 1 and 3 and ``rem_b``. ``mod``
is the non-negative remainder (``-5 mod 4 = 3``). ``elem_shift`` is thus
in effect at edge t+3 in this form, one edge earlier in the pipeline than
in the rounding form, and a write of ``STEP`` reaches the estimates one
edge later. ``w`` lies within -13,440 to 13,440 + 2^15 - 1. The
saturation of ``e`` to 15 bits acts only in the sample after ``elem_shift``
drops to 0 or 1 while a remainder of a larger shift is held (from 15 to 0,
``e`` could reach 46,207). Otherwise, over any run the sum of ``e * 2^sh``
differs from the sum of ``err`` by the change of the remainder alone, less
than ``2^sh``, so no part of the loop error is lost. The remainders run whether or not ``adapt_elem`` is set. When
``elem_shift`` changes, the remainder left by the old shift goes whole into
the next ``w`` and is divided by the new shift. The registers add 34
flip-flops per channel.

A 32-bit accumulator per element, whose top 24 bits are the estimate and
into which the step value is placed by ``elem_shift`` without rounding,
also removes the dead zone and met the acceptance in the model, but its
RTL came to 135,691 cells and 67.9 % of the frozen core of the released
level, and it would need about 59,000 um2 and 240 flip-flops more per
channel, beyond the partition's budgets of about 13,000 um2 and 217
flip-flops. In ``gaibandha_cal`` the remainder form is a functional ECO on
release 1.1's routed database (see the release notes). In ECOs of a
released level the RTL and scripts of the release stay as they are, the
change is a patch that make applies to a copy, and the ECO has a sign-off
configuration of its own with the same limits.

For each modulator the factors ``15 * b - pop`` of its 15 elements add to
zero, so the 15 steps of one update add to zero. The estimates keep a zero
sum while none saturates, and can't follow the signal or a gain, which
move every element alike. An update is 6 edges after its decode register,
and the estimates it changes are used by E1 from the next edge on. The
update doesn't read the LMS residual.

=================  ======================================  ==============
Value              Range                                   Signed width
=================  ======================================  ==============
``app``, ``old``   -1,920 to 1,920                         12 bits
``err``            -13,440 to 13,440 (``sat16`` never      15 bits
                   clips)
``e``              -13,440 to 13,440 at ``elem_shift`` 0   15 bits
                   (remainder form: -13,440 to 16,383)
``va``, ``vb``     -403,200 to 403,200                     20 bits
                   (remainder form: -491,490 to 491,490)
=================  ======================================  ==============

The bounds follow from 15 estimates of at most ``2^23`` in magnitude and
codes of at most 15. The RTL keeps about 750 flip-flops for ``held``, I1
to I5 and U1 to U3, forms ``err`` with three-input adders and a rounding
shifter per sample, the step values with two small products by ``pop``
and four adders per modulator, and per element only a 4:1 multiplexer of
20 bits in front of the saturating adder.

Interleave combiner
~~~~~~~~~~~~~~~~~~~

The combiner keeps an offset ``off`` (24-bit, LSB ``2^-19`` of a level) and
a gain correction ``gain`` (24-bit, LSB ``2^-23``, so -1 to +1). It corrects
B samples and passes A samples with the same delay. With E3 after edge t as
input:

* C1 after edge t+1: ``a[k] = x[k]`` for k = 0, 2; ``b[k] = x[k] - (off
  >>> 10)`` (16-bit) for k = 1, 3; ``gq = gain >>> 8`` (16-bit), all from
  values after edge t.
* C2 after edge t+2: ``ph[k] = b[k] * gq[15:8]`` (signed high byte) and
  ``pl[k] = b[k] * gq[7:0]`` (unsigned low byte); ``a``, ``b`` passed on.
* C3 after edge t+3: ``p[k] = ph[k] * 256 + pl[k]``, which equals
  ``b[k] * gq``.
* C4 after edge t+4: ``y[k] = sat14(b[k] + rnd(p[k], 15))`` for k = 1, 3
  and ``y[k] = a[k]`` for k = 0, 2.

Estimation runs on the C4 outputs in windows of 256 cycles, so that
offsets and gain errors much smaller than a code step still move the
estimates. With ``y`` after edge t:

* ``eo = (y[0] + y[2]) - (y[1] + y[3])`` and
  ``eg = (|y[0]| + |y[2]|) - (|y[1]| + |y[3]|)``.
* An 8-bit window counter ``win`` counts every edge from reset, so it
  holds ``(t + 1) mod 256`` after edge t and the estimates move at edges
  255, 511 and so on.
* At edge t+1, if ``win`` after edge t is 255: when ``adapt_comb`` in
  effect at edge t+1 is 1,
  ``off <- sat24(off - sgn(acc_o + eo) * 2^(15 - offset_shift))`` and
  ``gain <- sat24(gain + sgn(acc_g + eg) * 2^(15 - gain_shift))``, with
  ``offset_shift`` and ``gain_shift`` in effect at that edge; in every case
  ``acc_o`` and ``acc_g`` are cleared. Otherwise ``acc_o <-
  acc_o + eo`` and ``acc_g <- acc_g + eg``.

The accumulators are 26 bits wide and can't overflow. ``sgn`` of an exact
zero leaves the estimate unchanged.

CIC decimator
~~~~~~~~~~~~~

The four C4 outputs of a cycle are the consecutive samples ``z[4t]`` to
``z[4t+3]`` (C4 after edge t). The fourth-order CIC by 4 is computed in
polyphase form as the 13-tap filter ``h = 1, 4, 10, 20, 31, 40, 44, 40,
31, 20, 10, 4, 1`` (gain 256):

``sat14(rnd(sum over j = 0..12 of h[j] * z[4t + 3 - j], 8))``

in the CIC register after edge t+2. The canceller calls the CIC register
after edge n ``d(n)``, so this sample is ``d(t+2)``. Samples from before
reset count as zero.
The output keeps the 14-bit format with LSB ``2^-9``.

PN generator
~~~~~~~~~~~~

Each channel has a 23-bit Fibonacci LFSR for ``x^23 + x^18 + 1``. Its
enable ``pn_enable[c]`` and seed come from the register file. At each edge:

* while the enable in effect is 0: ``lfsr <- seed``, ``pn <- 0``, ``act <-
  0``;
* while it is 1: ``lfsr <- {lfsr[21:0], lfsr[22] ^ lfsr[17]}``, ``pn <-
  lfsr[22]``, ``act <- 1``.

The LFSR loads the ``PN_SEED`` register of the ``axil_clk`` domain
directly, with no core copy in between, so the seed in effect at edge t is
that register's value after edge t-1. The register can't hold zero, so the
LFSR never locks, not even at edge 0, where the enable copy is still zero
and the LFSR loads the programmed seed. A seed written at edge A is loaded
from edge A+1. ``pn_out[c]`` is driven by the ``pn`` register, so it is
low while the generator is disabled. A history shift register keeps ``pn``
and ``act`` of the last 27 edges. We write ``P(t)`` for ``pn`` after edge t,
taken as +1 for 1 and -1 for 0, and ``A(t)`` for ``act`` after edge t.

LMS canceller
~~~~~~~~~~~~~

The canceller removes the PN leakage from ``d(n)``, the CIC register after
edge n. It has 16 taps ``w[k]`` (24-bit, LSB ``2^-17`` of a level). Tap k
multiplies ``P(n - 11 - k)``, because the PN bit reaches the CIC output 11
edges after ``pn_out`` at the earliest. Sample n is "active" when ``A(n - 11
- k)`` is 1 for all 16 taps, that is, when every PN bit in its window was
sent while the generator was enabled.

* L1 after edge n+1: ``d(n)``, the 16 PN bits ``P(n - 11 - k)`` and the
  active flag.
* L2 after edge n+2: four partial sums, ``ps[g] = sum over k = 4g..4g+3 of
  P(n - 11 - k) * w[k]``, with the taps after edge n+1.
* L3 after edge n+3: ``ysum = ps[0] + ps[1] + ps[2] + ps[3]``.
* L4 after edge n+4: the residual ``r(n) = sat14(d(n) - rnd(ysum, 8))`` if
  the sample is active, else ``r(n) = d(n)``; its sign ``s(n) = +1`` if
  ``r(n) >= 0``, else -1; and the update flag ``u(n)``, which is the active
  flag and ``adapt_lms`` in effect at edge n+4.
* At edge n+5, if ``u(n)``: ``w[k] <- sat24(w[k] + s(n) * P(n - 11 - k) *
  2^(23 - min(lms_shift, 23)))`` for every k, in one cycle, with
  ``lms_shift`` in effect at edge n+5.

A sample therefore updates the taps with its own error 5 edges after it
enters the filter at L1, counting the entry edge and the update edge (the
bound is 7). While PN is disabled the residual is the CIC sample unchanged
and the taps hold, so slow radar signals are not cancelled and the loop
estimates survive a measurement without PN. When the enable changes,
samples whose window mixes enabled and disabled bits are treated as
inactive.

The sign register is kept in four copies, each feeding four taps. The
copies are equal and must survive synthesis.

Halfband decimators
~~~~~~~~~~~~~~~~~~~

Three identical halfband filters decimate by 2 each, with the 11 taps
``3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3`` (gain 512), computed by shift
and add. With ``u1[n] = r(n)`` and every sample before reset zero:

* H1: ``v1[m] = sat16(rnd(sum over j of h[j] * u1[2m - j], 7))`` in the H1
  output register after edge 2m + 8. LSB ``2^-11``.
* H2: ``v2[m] = sat17(rnd(sum over j of h[j] * v1[2m - j], 8))`` after
  edge 4m + 12. LSB ``2^-12``.
* H3: ``v3[q] = sat18(rnd(sum over j of h[j] * v2[2q - j], 8))`` after edge
  8q + 16, with a strobe that is high only after that edge. LSB ``2^-13``.

``v3[q]`` is the channel's output sample q. Sample 0 is produced after edge
16, and sample q after edge 8q + 16, exactly one every 8 cycles.

Calibration
~~~~~~~~~~~

Software calibrates a channel by running its loops one after another, each
alone and under the condition that its estimator needs, and then clears the
adapt bits so that the estimates hold. The element loop goes first, because
its corrections change the samples that the other two loops see. PN stays
on afterwards, so the held taps go on cancelling the leakage. The steps
below are not the reset values of ``STEP`` and must be written before an
adapt bit is set.

==========  ==============================  =====================  =========
Loop        Condition                       Step                   Cycles
==========  ==============================  =====================  =========
Elements    ``adapt_elem``, PN off, tone    ``elem_shift`` 6       4,000,000
            of amplitude 9 levels at 2.5
            MHz with 1 level rms of noise
LMS taps    ``adapt_lms``, PN on, input     ``lms_shift`` 22       100,000
            quiet (at most 0.3 level)
Combiner    ``adapt_comb``, PN off, tone    ``offset_shift`` 7,    400,000
            of amplitude 9 levels           ``gain_shift`` 7
==========  ==============================  =====================  =========

A loop is accepted when the rms error of its estimates, against the values
that cancel the source's errors exactly, stays at or below a quarter of the
rms of those values from the stated cycle on, for source seeds 1, 2 and 3.
The figures below come from the reference model driven by the behavioural
modulator source, whose two modulators shape their quantization noise by
``(1 - z^-1)^2``, with its defaults (PN leakage gain 0.15 through the cycle
filter 0.6, 0.3, 0.1, element errors of 0.003 rms and input noise of 0.01
level rms). Each study has a short form (``--short``) that checks the
acceptance in about a minute and fails when the update sign is flipped
(``--bad-sign``).

Element estimates
^^^^^^^^^^^^^^^^^

The estimates settle at ``-2 * (d[e] - mean(d)) * 2^25`` (see Element
correlator). For an element-error sigma of 1 % the rms of these targets is
about ``2^26 * 0.01``, or 671,089 LSB, and the draws of seeds 1 to 3 give
509,509 to 734,825 LSB.

The update needs a busy input. With a quiet input DWA repeats short select
patterns, the quantization noise then correlates with the selects of the
previous sample, and the estimates can run away. Software therefore sets
``adapt_elem`` only under the condition of the table (a tone of 9 levels
at 2.5 MHz with 1 level rms of noise, PN off), in a step of its own, and
never on a quiet input. In our quiet runs (no tone, 0.01 level rms of
noise, ``elem_shift`` 5, seeds 1 and 4) the estimates did not run away
within 3,000,000 cycles, but with 1 % element errors they were still 0.26
and 0.31 of their targets after 1,000,000 cycles, so a quiet input has no
acceptance. Without the tone, or with 2 level rms of noise, the error left
after 1,500,000 cycles was no lower than with the condition above.

The step sets both the speed of the loop and the noise that it leaves, and
a wrong step can leave more error than it removes. On seed 1 after 500,000
cycles, ``elem_shift`` 0 left 0.95 and 1.18 of the targets, no better than
the estimates at reset, and 1 and 2 left 0.35 to 0.86. No step from 0 to 8
made the estimates run away, because the loop gain per cycle is small
against the 6-edge delay of the update. Steps of 7 and above are too slow
for the stated cycles.

The run ``python3 model/study_element.py --processes 4`` (6,000,000 cycles,
model and study of commit 4c9e6cc) gave for the released level's rounding
update:

==============  ===================================  ==================
``elem_shift``  Cycles to a quarter                  Error left
==============  ===================================  ==================
4               never, 4,000,000, never              0.21, 0.18, 0.24
5               1,500,000, 1,200,000, 1,000,000      0.14, 0.13, 0.18
6               1,700,000, 2,800,000, 2,600,000      0.20, 0.16, 0.23
7               never, never, never                  0.45, 0.40, 0.49
==============  ===================================  ==================

The figures are for seeds 1, 2 and 3, each the worse of A and B. A run
reaches a quarter at the first checkpoint (every 100,000 cycles) from which
both sets stay at or below a quarter to the end, and the error left is the
mean rms error over the last quarter of the run as a fraction of the rms of
the targets.

The acceptance, fixed before this run, is a quarter from cycle 4,000,000
on at ``elem_shift`` 6 for seeds 1, 2 and 3, and an rms of each estimate
set of at most 167,772 LSB with a perfect DAC (seed 4) at every
checkpoint. That bound is a quarter of the target rms for a 1 % sigma,
which is an element error of 0.25 %. The released level meets the first
part and misses the second: with a perfect DAC the rms reached 222,312
LSB, 1.33 times the bound. What limits it is the rounding of ``err`` by
``elem_shift``. The part of ``err`` that the estimates themselves produce
is a few LSB while they are small, and the rounding drops it, so a
wandering estimate isn't pulled back. The loop error's own noise only
partly fills that dead zone. In diagnostic runs of 3,000,000 cycles the
perfect-DAC spread was about the same at ``elem_shift`` 5 and 6 and for a
tone at 2.3 MHz (100,000 to 200,000 LSB), so neither the step nor the tone
moves it. An update that accumulates the step values without rounding
(commit 82c0b2b) met both parts in the model, but its RTL does not fit
(see Element correlator).

The derivative's remainder form (release 2.1) meets both parts. The run
``python3 model/study_element.py --form remainder`` (model and study of
commit f7a633a, 1,155 s on four processes) gave:

==============  ===================================  ==================
``elem_shift``  Cycles to a quarter                  Error left
==============  ===================================  ==================
4               never, 4,000,000, never              0.21, 0.18, 0.23
5               1,500,000, 1,100,000, 1,000,000      0.14, 0.13, 0.18
6               1,700,000, 2,000,000, 1,900,000      0.11, 0.10, 0.15
7               3,300,000, 4,900,000, 5,700,000      0.18, 0.19, 0.21
==============  ===================================  ==================

At ``elem_shift`` 6 every set stays within a quarter from cycle 2,000,000
on at the latest, with at most 0.15 left, and with a perfect DAC the rms of
an estimate set reached 103,241 LSB, 0.62 of the bound. At ``elem_shift``
6 and 7 the form leaves less error than the rounding did (0.15 and 0.21 at
most against 0.23 and 0.49), and at 4 and 5 about the same.

At three channels, for release 1.2, ``make study_long_eco_element`` (the
study with ``--channels 3``, 1,364 s) gave a quarter by 1.7M, 2.0M and 1.9M
cycles at ``elem_shift`` 6 for seeds 1 to 3 and 103,241 LSB with a perfect
DAC, the same figures as the derivative's, since the channels do not
interact, and ``make study_long_eco_null`` passed with element sets of
98,477, 82,327 and 92,286 LSB.

The short form (``--short``) checks the same loop at 3 % element error
with ``elem_shift`` 3, a quarter from cycle 500,000 on within 750,000
cycles and at most 503,316 LSB with a perfect DAC. It
took 127 s on four processes and gave a quarter from 175,000 to 250,000
cycles, at most 0.12 left and 218,592 LSB with a perfect DAC on the
rounding update, and on the remainder form (commit f7a633a, 149 s) a
quarter from 175,000 to 250,000 cycles, at most 0.12 left and 218,410 LSB.
With ``--bad-sign`` the estimates run to their limits and it fails, on both
forms. Because its perfect-DAC bound grows with the element error while the
spread of the dead zone does not, the short form can't show the miss of the
long form. The studies take the remainder form unless ``--form rounded`` is
given.

LMS taps
^^^^^^^^

The taps converge to the response of ``d(n)`` to ``P(n - 11 - k)``. We
compute it by passing one PN bit through the source's own leakage filter and
smoother and then through the CIC, taking the modulator at unit gain, which
it has apart from its quantization error. The source's defaults give the
taps 1011, 6464, 7405, 3656, 1010, 108 and 7, and less than 1 beyond (tap
units), with an rms of 2646 over the 16 taps. They add up to 0.15 of a
level, the leakage gain, because the chain has unit gain at DC. As a check
by hand, tap 0 sees only the first cycle of the 0.6 weight. The smoother
passes 1/2, 3/4, 7/8 and 15/16 of it to the four samples of that cycle,
which meet the CIC taps 20, 10, 4 and 1, so tap 0 is 0.15 x 0.6 x 21.94 /
256 x 2^17 = 1011.

The sign-error update moves every tap by one step in every cycle, so the
tap noise that is left grows with the square root of the step, and the time
to converge falls with it. With the input quiet, the run ``python3
model/study_lms.py --jobs 2`` (400,000 cycles, commit 1ef3778) gave:

=============  ====  ===============================  ===================
``lms_shift``  Step  Cycles to a quarter              Error left
=============  ====  ===============================  ===================
18             32    397,500, 395,000, 394,500        0.21, 0.21, 0.21
19             16    31,000, 357,000, 2,000           0.14, 0.15, 0.15
20             8     3,500, 4,000, 3,500              0.10, 0.11, 0.11
21             4     7,500, 7,500, 8,000              0.08, 0.08, 0.08
22             2     14,500, 14,500, 15,000           0.06, 0.06, 0.06
23             1     29,000, 28,500, 28,500           0.05, 0.05, 0.05
=============  ====  ===============================  ===================

The figures are for seeds 1, 2 and 3. The step is in tap units per cycle,
and the error left is the rms tap error over the last quarter of the run as
a fraction of the rms of the true taps. A run is within a quarter from the
first of its checkpoints (every 500 cycles) after which it never exceeds a
quarter again. At shifts 18 and 19 the tap noise alone still crosses a
quarter now and then, so their cycle figures mark the last such crossing
rather than the convergence. From shift 20 on the time to a quarter doubles
with every shift, and the error left falls by 1.2 to 1.3 times, a little
less than the square root of 2 that the rule gives.

We keep ``lms_shift`` 22. It leaves 6 % and is within a quarter after
15,000 cycles, so the stated 100,000 cycles keep a margin of more than six,
and the acceptance is met for all three seeds.

A large input stops the canceller from learning. With a tone of amplitude 9
the sign of the residual follows the tone nearly all the time and says
little about the leakage, so no ``lms_shift`` from 21 to 23 brought the taps
within a quarter in 1,000,000 cycles, and the error left was 0.44 to 0.74
of the rms of the true taps. With a tone of 0.3 at ``lms_shift`` 22 every
seed was within a quarter after 44,000 cycles. With a tone of 1, seed 2 was
not within a quarter in 400,000 cycles and the others took 354,000 and
380,000 cycles. This is why ``adapt_lms`` is set only while the input is
quiet, which here means a tone of at most 0.3 level.

Combiner offset and gain
^^^^^^^^^^^^^^^^^^^^^^^^

B is corrected as ``(x - off) * (1 + gain)``, so a B gain error g and a B
offset o are matched by ``off = o * 2^19`` and ``gain = (1 / (1 + g) - 1) *
2^23``. The mean of a modulator's element errors scales its output like a
gain error, so the study makes the element errors of each modulator
zero-mean and leaves the combiner only the injected B errors. Each seed
draws o between 0.05 and 0.2 of a level and g between 0.5 % and 2 %, each
with a random sign. The gain estimate compares mean magnitudes and needs a
signal well above the quantization noise, so the combiner runs on a tone of
amplitude 9 levels at 2.5 MHz with PN off. With the input quiet the offset
still converged, but the gain was not within a quarter for any seed in
1,000,000 cycles, and with a tone of 3 one seed never got there and the
others took 253,000 and 684,000 cycles.

The run ``python3 model/study_combiner.py --jobs 2`` (1,000,000 cycles, both
shifts equal, commit 1ef3778) gave:

=====  ====  ===============================  ===================
Shift  Step  Offset, cycles to a quarter      Offset error left
=====  ====  ===============================  ===================
5      1024  16,384, 18,176, 13,312           0.011, 0.010, 0.013
6      512   32,512, 36,352, 26,368           0.008, 0.008, 0.006
7      256   64,768, 72,704, 52,736           0.009, 0.009, 0.005
8      128   129,280, 145,408, 105,472        0.010, 0.011, 0.006
9      64    258,304, 290,816, 210,688        0.011, 0.012, 0.006
=====  ====  ===============================  ===================

=====  ====  ===============================  ===================
Shift  Step  Gain, cycles to a quarter        Gain error left
=====  ====  ===============================  ===================
5      1024  30,464, 17,408, 27,904           0.038, 0.069, 0.030
6      512   58,112, 26,368, 55,296           0.031, 0.040, 0.025
7      256   118,528, 51,456, 109,568          0.029, 0.027, 0.016
8      128   235,520, 119,552, 211,712         0.030, 0.018, 0.016
9      64    476,672, 226,048, 429,568         0.048, 0.012, 0.036
=====  ====  ===============================  ===================

The step is the change of an estimate per 256-cycle window, and the figures
are for seeds 1, 2 and 3. The error left is the rms error over the last
quarter of the run as a fraction of the injected value. Both estimates move
by one step in nearly every window until they arrive, so the time to a
quarter is set by the slew. Seed 1, for example, has the offset target
-86,034, and at a step of 256 three quarters of it take 253 windows of 256
cycles, or 64,768 cycles, which is the run's figure. We use shift 7 for
both. It is within a quarter after at most 118,528 cycles and leaves at
most 3 %, so the stated 400,000 cycles keep a margin of more than three,
and the acceptance is met for all three seeds.

Null test
^^^^^^^^^

With a perfect DAC, no PN leakage and no B error the estimates must stay
near zero while every loop adapts. The run ``python3 model/study_null.py
--jobs 3`` (commit a945b9b) drives the source under the element loop's
condition, a tone of amplitude 9 at 2.5 MHz with 1 level rms of noise, for
4,000,000 cycles, the element loop's calibration time. PN is
on, all three adapt bits are set and the steps are those of the table. The
output is compared with the same run without adaptation.

The LMS and combiner bounds are round figures that were set above the
largest values of an earlier run of this test (a tone alone for 600,000
cycles, on the source before its noise shaping was corrected), by 1.49
times for the gain and by more for the rest. They are kept as they were.
The element bound is the perfect-DAC bound of the element study, a quarter
of the rms that element errors of 1 % give (0.25 x 2 x 0.01 x 2^25 =
167,772 LSB), and applies to the rms of each estimate set. The output gain
must not change by more than 0.1 dB.

==================  ==========  ===============================
Quantity            Bound       Largest, seeds 1, 2, 3
==================  ==========  ===============================
LMS tap             8,192       4,004, 4,512, 3,700
Combiner offset     16,384      8,192, 8,448, 7,168
Combiner gain       16,384      12,544, 13,056, 11,776
Element set rms     167,772     214,711, 178,733, 209,478
Output gain change  0.1 dB      +0.0019, -0.0022, +0.0025 dB
==================  ==========  ===============================

The estimates are in their own units, sampled every 256 cycles, and the
output gain is the fitted amplitude of the last 4,096 output samples
against the run without adaptation.

On the released rounding the test is not met. The element sets spread to 1.07 to 1.28 times their
bound, while the other loops stay within theirs. The cause is the rounding
of the loop error. ``err`` carries the code in multiples of 512 LSB, which
a rounding by ``2^elem_shift`` (64 at ``elem_shift`` 6) never splits, so
the part that the estimates' own corrections add (``-2 app + old``) is
rounded on its own and drops out while it stays under 32 LSB, 1/16 of a
level. While the estimates are small the loop gets no feedback from them,
and with a perfect DAC they walk freely. The short form shows it directly.
Its element figures with every update sign flipped (``--bad-sign``) were
exactly those of the normal run (59,138, 84,690 and 67,934 LSB).

The derivative's remainder form meets the test. The run ``python3
model/study_null.py --form remainder`` (commit f7a633a, 636 s) kept the
element sets at 98,477, 82,327 and 92,286 LSB for seeds 1, 2 and 3, 0.59 of
the bound at most, the LMS taps at 4,004, 4,492 and 3,692, the offset at
8,704, 8,192 and 7,424, the gain at 12,288, 13,056 and 11,776, and the
output gain within 0.0024 dB. The figures of the table above are those of
the released rounding.

The short form (``--short``, 150,000 cycles) passes. With ``--bad-sign`` it
fails on the combiner offset and gain only, because the flipped taps stay
within their bound over so short a run and the element figures don't
change, as above.

Output spectrum
^^^^^^^^^^^^^^^

The figure shows the spectrum of the 18-bit output of one channel (H3, 20
MS/s, 4,096 samples, Hann window) for a tone of amplitude 9 at 2.5 MHz,
with the source's defaults, a B offset of 0.1 level and a B gain error of
1 %. The red trace has every estimate at its reset value. The blue trace
follows the calibration above, one loop at a time:

1. ``adapt_elem`` for 4,000,000 cycles on the tone with 1 level rms of
   noise added and PN off,
2. ``adapt_lms`` for 100,000 cycles on a quiet input with PN on,
3. ``adapt_comb`` for 400,000 cycles on the tone with PN off.

It is then taken with every adapt bit clear and PN on. The in-band error
is the power of everything but the tone's seven bins from 0 to 10 MHz, DC
included:

==============  ==============
Run             In-band error
==============  ==============
Adaptation off  -42.3 dBFS
Calibrated      -71.6 dBFS
==============  ==============

Before calibration the PN leakage lifts the floor across the band to
about -80 dB per bin, and the B offset shows at DC. After calibration the
floor lies near -110 dB per bin.

.. figure:: spectrum_calibration.png

   Output spectrum of one channel with adaptation off and after
   calibration. Made by ``python3 model/plot_spectrum.py --jobs 1`` (seed
   1) at commit a945b9b.

Chirp buffer
~~~~~~~~~~~~

Each channel owns two 256x32 SRAMs, a ping and a pong bank. One
controller, ``chirp_control``, is shared by all channels, so chirps start,
swap and drop in the same cycle on every channel. It holds a state (idle or
filling), the write address, the latched length, the fill-bank select, an
8-bit chirp sequence number ``seq``, and the readout's busy flag as input.

A stored word is ``{5'b0, seq[7:0], 1'b1, sample[17:0]}``: bits 17:0 are
the sample, bit 18 marks a valid sample and bits 26:19 carry the chirp's
sequence number.

The controller acts at edge 8q + 17, after each strobe, with ``capture``
and ``chirp_length`` as in effect at that edge:

1. Idle, capture 1: a chirp starts. The length ``L = chirp_length + 1`` (1
   to 256) is latched, and sample q is written at address 0 of the fill
   bank.
2. Filling, capture 0: the chirp is abandoned and nothing is written. It is
   neither counted nor delivered, and ``seq`` is kept.
3. Filling, capture 1: sample q is written at the next address.

When the write of case 1 or 3 is the L-th of the chirp, the chirp is
complete at that same edge and the controller returns to idle, so the next
sample starts the next chirp while capture stays 1. If the readout was busy
before that edge, the chirp is dropped on every channel: the drop counter
counts one, and the same bank is filled again. Otherwise the fill bank
toggles and the completed banks are handed to the readout, which becomes
busy. In both cases ``seq`` counts one, so a gap in the sequence numbers
shows a drop. A ``chirp_length`` written during a chirp takes effect from
the next chirp.

Stream readout
~~~~~~~~~~~~~~

``stream_readout`` serves the completed banks in channel order 0, 1, ...,
``NUM_CHANNELS - 1``. For each channel it reads words 0 to L-1 of that
channel's completed bank, one word per cycle, starting at the edge after
the hand-over. Beat i of a channel carries word 2i in bits 31:0 and word
2i+1 in bits 63:32. When L is odd, the last beat carries zero in bits
63:32 and ``m_axis_tkeep`` is ``8'h0F``. Otherwise ``m_axis_tkeep`` is
``8'hFF``. ``m_axis_tlast`` marks the last beat of each channel's chirp,
and ``m_axis_tdest`` carries the channel number. A channel's chirp leaves
as ``ceil(L / 2)`` beats.

The readout is busy from the hand-over until the edge at which it issues
its last SRAM read, and a chirp that completes at that same edge still sees
it busy. Read data is captured by flip-flops at the SRAM outputs with no
logic in front of them and then packed. The output stage is a registered
skid buffer, so ``m_axis_tready`` drives only flip-flop enables. Under
backpressure no new read is issued once the beats in flight fill the
buffer.

Throughput. With ``m_axis_tready`` high, the readout issues one read every
cycle, so all ``NUM_CHANNELS`` banks are read in ``NUM_CHANNELS * L``
cycles out of the 8L cycles of a chirp, and no chirp of any length is
dropped while the length stays the same. After a change to a shorter
length the first chirps can still find the readout busy with the longer
chirp before them, and are dropped. For L of 16 or more, no chirp is dropped while
``m_axis_tready`` is low for at most ``(7 - NUM_CHANNELS) * L`` cycles in
every window of 8L cycles that starts at a hand-over. The remaining L
cycles cover the read pipeline and the skid buffer.

``cycles_per_sample`` is measured in steady state with
``m_axis_tready`` high and no drops: the core cycles between the last beats
of chirps k and k + N of one channel, divided by N * L. It must not exceed
8, and the design gives exactly 8.

Register interface and clocks
-----------------------------

``axil_clk`` is ``core_clk`` divided by 2 in the clock generator, with
rising edges aligned, so every ``axil_clk`` edge is also a ``core_clk``
edge. Paths between the domains are timed by STA and carry no
synchronizers. Every field that crosses is registered on the receiving
side.

``axil_regs`` holds the configuration in the ``axil_clk`` domain. The core
copies each configuration field into a register at every core edge, so a
value written at edge A (the axil edge that completes the write handshake)
is in effect from core edge A + 2. After a core reset the copies hold zero
at edge 0, and the written values are in effect from edge 1.

Estimates, status and counters are read through a per-channel read mux in
the ``core_clk`` domain. A read returns the register's value after the edge
A at which its address was accepted, so a write accepted at that same edge
is included, and a 24-bit estimate is always read from one edge, never torn
across an update.

Resets
------

Each domain has its own active-low reset pin. ``reset_sync`` passes the pin
through two flip-flops of the domain's clock, for assertion and release
alike, so a domain enters and leaves reset on an edge of its own clock. In
``scan_mode`` the pin drives the internal reset directly. A pin that rises
before core edge k releases the core at edge k + 1, and edge k + 2 is the
core's edge 0.

Registers whose outputs the other domain samples are reset synchronously,
through their D input, with their clock gate enabled during reset. A reset
of one domain therefore changes such a register only on a clock edge, and
the other domain sees the change through a timed path. All other registers
have an asynchronous clear from the synchronized reset.

============  ==============================  ==============================
Reset         Clears                          Keeps
============  ==============================  ==============================
core alone    estimates, filters, LFSRs,      configuration, AXI4-Lite port
              chirp state, counters, stream   (writes are accepted)
              output
axil alone    configuration (to reset         every core state; the
              values), AXI4-Lite handshakes,  configuration takes its reset
              responses in flight             values at the first
                                              ``axil_clk`` edge in reset,
                                              and the core sees them from
                                              the second core edge after
                                              that, as after a write
both          all
============  ==============================  ==============================

While the core is in reset, ``m_axis_tvalid`` is low, and a read of a core
register completes with ``SLVERR`` and zero data. While ``axil_clk`` logic
is in reset, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A reset of the axil domain
alone clears ``capture``, the PN enables and the adapt bits, so the core
abandons the chirp in progress, stops PN and holds every estimate, exactly
as after such writes.

Minimum length. Both clocks must run during reset. ``core_rst_n`` must be
low for at least 4 ``core_clk`` cycles (25 ns) and ``axil_rst_n`` for at
least 4 ``axil_clk`` cycles (50 ns). Two cycles pass the synchronizer, one
clears the synchronous resets, and one is margin for the pin's own timing.
The first access after a reset is accepted at the first ``axil_clk`` edge
at which the domain is out of reset.

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``). Chains are
stitched by location after global placement, each within one clock
domain, with at most 1,000 flops per chain. In the ``shift`` mode, which
runs both clocks at 40 ns, ``scan_mode`` is held high and ``scan_en`` is
timed as an input with 10 ns against both clocks, so the tester must change
it within 10 ns of a clock edge, and the step into and out of each capture
cycle is checked at every scan-enable pin. ``scan_en`` reaches the 14,496
scan-enable pins of the flops and clock gates over a tree built after
global placement: a buffer at the port, one root buffer and four levels
below it, with at most 8 loads for each buffer. Every
register group with an enable is clocked through ``clock_gate`` around
``sg13g2_slgcp_1``, whose test enable is ``scan_en``.

Size and channel count
----------------------

The channel count is the parameter ``NUM_CHANNELS``, planned at 4 and set
by the first synthesis to the count nearest 105,000 cells. That synthesis
(slow corner, 6.25 ns) gave about 36,400 cells a channel, so four channels
came to 148,700 cells and three to 113,300, and ``NUM_CHANNELS`` is 3, with
six SRAMs. The function is complete at that count, and nothing was added
to reach a size.

The element correlator's new update (see Element correlator) adds the
instrument line, the loop error and the step values, and drops the history
of centred counts. Synthesis of the frozen RTL with the same settings
gives:

=====================  ==========  ==========  =========================
Unit                   First       Frozen      Note
=====================  ==========  ==========  =========================
element_correlator     18,545      22,007      per channel
lms_canceller          6,934       6,911       per channel
interleave_combiner    4,280       4,316       per channel
cic_decimator          1,447       1,478       per channel
halfband_decimator     3,474       3,387       three stages, per channel
select_capture         525         353         per channel
pn_generator           137         137         per channel
chirp_buffer           282         281         per channel, plus two SRAMs
stream_readout         1,007       1,014       shared
axil_regs              817         824         shared
chirp_control          305         305         shared
all                    113,300     122,977     three channels
=====================  ==========  ==========  =========================

At about 39,900 cells a channel, two channels would give 83,000 cells and
four 161,000, so three channels stay nearest 105,000.

RTL freeze
----------

The RTL is frozen at commit 66c947e, whose synthesis gives 122,977 cells
and 12,311 flops. The outline below was derived once from that netlist and
is fixed from then on: the floorplan takes these dimensions instead of
deriving them from each netlist, and it stops if a later netlist would
fill more than 66 % of the core. A change of the RTL after the freeze
needs a reason from a report, a review or a failing test, named in its
commit.

==========  =====================  ==========
Outline     Width x height (um)    Area
==========  =====================  ==========
Die         2118.24 x 1701.00      3.603 mm2
Core        2098.08 x 1678.32      3.521 mm2
==========  =====================  ==========

Floorplan
---------

The frozen netlist's cell area is 1,671,746 um2, or 1,916,937 um2 once
every flop is counted at the area of the scan flop that replaces it. With
the six SRAMs (296,931 um2) at 63 % utilization and 1.25:1, that gives the
core above (62.9 % at the freeze), with a margin of 10.08 um at the sides
and 11.34 um at the top and bottom for the pins.

The die is split into three columns of about 700 um, one per channel, with
channel 0 on the left. Data flows upward. The capture registers sit at the
bottom edge under their own 60 pins, then the correlator, combiner and CIC,
then the LMS cluster and the halfbands. The top band holds two rows of three
SRAMs (416.6 um by 118.8 um each): the upper row in R0 with its pins facing
down and the lower row in MX with its pins facing up, with a 70 um channel
between them for the read capture flops, the bank logic and
``stream_readout``. Each channel's ping SRAM is in the lower row and its
pong SRAM in the upper row, within its own column. The SRAMs block Metal1
to Metal4, so the gaps between them carry the vertical routes.

Pins: both clocks sit at the bottom-left corner, and the first 150 um of
the bottom edge carries no select pins, so the clock trunk leaves the
corner freely. Each channel's 60 ``mod_sel`` bits and its ``pn_out`` are
on the bottom edge under its column. The stream port is on the top edge
above the middle gap. AXI4-Lite, resets and scan are on the left edge.
Signals route on Metal1 to Metal5. Power uses Metal5 over the SRAMs and
TopMetal1 and TopMetal2 straps no wider than 4.5 um, so the wide-line
spacing rule of TopMetal2 can't bind.

Clock tree
----------

Both clock pins are at the bottom-left corner, so the farthest sinks (the
chirp buffers at the top right) are about 3.8 mm away in Manhattan
distance. The insertion limit of 2.7 ns holds with 5 % OCV, so the nominal
budget is 2.57 ns. The Liberty's fanout limit of 8 binds clock nets too.

``core_clk`` is built by ``flow/clock_tree.tcl`` before the tree builder
runs:

* a trunk of two ``sg13g2_buf_16`` stages, about 880 um apart, runs from
  the port to the root of the H-tree near the middle of the logic. A
  buffer costs about 0.15 ns there and 880 um of the trunk's wire about
  0.03 ns, so the trunk is kept to few, long stages;
* four H-tree levels split the sinks at their median, across x and y in
  turn, so each of the 16 taps serves about 463 sinks of the root net and
  stands at their centre. The taps and branch points lie in the logic
  below the SRAM band, and no leg of the tree runs through the gaps between
  the SRAMs;
* every SRAM has its own subtree. A root buffer in the bank channel drives
  one buffer for ``A_CLK`` and four leaf buffers of eight read capture
  flops each, and each capture leaf has an ``sg13g2_buf_2`` in front of it
  from the start, so that ``A_CLK`` leads the capture flops, because the
  SRAM read leaves about 0.29 ns of the cycle for wire and skew. The SRAM
  roots are sinks of the nearest taps, and the tree builder sees the lead
  behind them;
* the tree builder makes the leaves below the taps, and
  ``flow/clock_balance.tcl`` then puts ``sg13g2_buf_4`` stages in front of
  the early taps until they are within 0.11 ns of the latest one (13 of the
  16 taps take one to four), and more ``sg13g2_buf_2`` stages in front of a
  capture leaf if ``A_CLK`` leads it by less than 0.15 ns;
* the balance works on estimated wires before routing, with the
  capacitance and cut resistance that sign-off extracts. The closure stage
  times the routed tree on the extraction and takes the balancing buffer in
  front of a tap off if its latest sink is later than 2.62 ns, while the
  skew stays within 0.55 ns; it lists every tap with its reason.

Trunk and H-tree nets route on Metal4 and Metal5 at double width and
spacing. ``axil_clk`` gets its own tree from the tree builder, with buffers
at its root until its mean arrival meets that of ``core_clk``. The picture
of the tree as built (``make clock_picture``) is in ``doc/clock_tree.png``.

On the released layout the port reaches the taps in 1.05 to 1.59 ns at the
slow corner with OCV, of which 0.13 to 0.54 ns are balancing buffers, and
the taps' sinks in 2.08 to 2.30 ns. The measured report of the loop latency
and clock trees gives the figures of each layout. For the released layout
(built from commit 82043d3, release run ``release1_1``, on the
sign-off command's parasitics) they are, at the slow corner with 5 %
derates:

==========================  ============  =======
Figure                      Measured      Limit
==========================  ============  =======
core_clk insertion          2.297 ns      2.7 ns
core_clk skew               0.416 ns      0.6 ns
axil_clk insertion          2.211 ns
axil_clk skew               0.293 ns
SRAM A_CLK arrival          1.95-2.00 ns
==========================  ============  =======

Power
-----

Power and IR drop are judged at the slow corner (1.08 V, 125 C), so the
drop limit of 3 % is 32 mV per rail. About 14,000 flops at 160 MHz put the
first estimate near 110 mW at three channels. The sign-off command measured
180 to 183 mW on the workload run (runs ``full4`` to ``release1_1``), most of it in the
flops and the clock tree, so about 170 mA, which allows about 0.19 ohm from
the TopMetal2 pins to a cell. These runs measured a drop of 0.10 to 0.11 %
of the block's own. The macro is fed from above on its TopMetal2 straps, and its own
drop adds to that of the chip's grid, so the block keeps well inside the
limit and leaves the rest to the chip level.

Four-channel derivative
-----------------------

The derivative ``gaibandha_cal_x4`` is the same design at four channels,
with eight SRAMs. The unit RTL, the constraints of both modes and the
flow's methods are those of ``gaibandha_cal``, and the three-channel level
stays as released. At about 162,000 synthesized cells the derivative is
past the size that one flat level signs off on this machine, so it is built
in two levels:

* ``cal_channel`` is the hardened partition. It is the existing module,
  one receive channel from the select bits to the 18-bit samples and the
  estimate read mux, with no SRAM and no parameter. It is laid out once and
  placed four times. Its clock port ``clk`` carries ``core_clk``.
* ``gaibandha_cal_x4`` is the top level, macro and top module. It is a
  wrapper with no logic that sets ``NUM_CHANNELS = 4`` and 18 scan chains
  on ``gaibandha_cal``, so its GDS cell, LEF macro and Liberty cell can't be
  mistaken for the three-channel macro. It holds the four partitions, the
  eight SRAMs with the chirp buffers and their read capture,
  ``chirp_control``, ``stream_readout``, ``axil_regs``, ``core_config``,
  the reset synchronizers and the clock trees.

The partition needs scan ports of its own, so ``cal_channel`` has
``scan_in[3:0]`` and ``scan_out[3:0]``, and ``gaibandha_cal`` wires them to
its first scan ports. The RTL ties ``scan_out`` low, and the layout stitches
the chains. At three channels these ports are unread and constant, and the
synthesized netlist of ``gaibandha_cal`` is byte-equal to the frozen one.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of each level (slow corner, 6.25 ns, the partition with
its own port budgets and the top with ``cal_channel`` as a black box) gives:

========================  ==========  ========  ==============================
Unit                      Cells       Flops     Note
========================  ==========  ========  ==============================
element_correlator        22,082                per channel
lms_canceller             7,195                 per channel
interleave_combiner       4,214                 per channel
halfband_decimator        3,351                 three stages, per channel
cic_decimator             1,483                 per channel
select_capture            297                   per channel
pn_generator              138                   per channel
read mux, port buffers    1,324                 per channel
cal_channel               40,084      3,783     partition
chirp_buffer              1,152                 four, plus eight SRAMs
stream_readout            1,007
axil_regs                 1,045
chirp_control             304
other                     109                   configuration, resets
gaibandha_cal_x4          3,617       1,102     top level's own cells
all                       163,953     16,234    four partitions and the top
========================  ==========  ========  ==============================

The top level's own cells are fewer than the 6,000 that the plan gave it,
because its port buffers and clock trees are added in the layout.

Once both levels were laid out, flat timing showed the top level taking
more of some port paths than the partition's first budgets allowed (see
Timing across the hierarchy below). With the budgets set from those
measurements the partition synthesizes to 39,999 cells and 535,752 um2
(element correlator 22,009, LMS canceller 7,178, combiner 4,218, half-band
stages 3,353, CIC 1,484, select capture 299, PN generator 139, read mux and
port buffers 1,319), and both levels together to 163,613 cells. The
outline below stays as fixed from the first synthesis.

The outline follows from that synthesis by the rule of the released level:
the cell area of both levels with every flop counted at the area of
``sg13g2_sdfrbp_1`` (68.95 um2), plus the eight SRAMs, over 0.63, at
1.25:1. The partition's 534,618 um2 become 609,928 um2 with its 3,783 scan
flops, and the top's 77,990 um2 become 99,971 um2 with its 1,102. So the
core needs (4 x 609,928 + 99,971 + 8 x 49,489) / 0.63 = 4,659,669 um2,
which at 1.25:1 and rounded up to whole rows and sites gives the outline
below. It is fixed from now on, since the RTL is frozen.

==========  =====================  ==========
Outline     Width x height (um)    Area
==========  =====================  ==========
Die         2435.04 x 1954.26      4.759 mm2
Core        2414.88 x 1931.58      4.665 mm2
Partition   590.40 x 1542.24       0.911 mm2
==========  =====================  ==========

The partition's outline follows from its column. Four columns of 600 um
leave a strip of 24 um at the left edge for the clock trunks and gaps of
9.6 um between the partitions. The partition's height is what remains
under the SRAM band, with a strip of six rows at the bottom for the port
buffers and the partitions' clock branch, and a channel of about 45 um
above the partitions. The partition's core, 4.8 um inside its sides and one
row inside its top and bottom, starts at 68.4 % utilization.

Floorplan
~~~~~~~~~

Data flows upward in four columns, channel 0 on the left. Each column holds
one ``cal_channel`` macro from the bottom strip up to the channel under the
SRAM band, with its 60 select pins and its PN pin on its bottom edge,
straight above the die's own pins, and its clock pin in the middle of that
edge. The top band holds two rows of four SRAMs, centred over their
partitions, with the read capture flops, the bank logic and
``stream_readout`` in the 70 um channel between the rows. The stream pins
sit on the top edge above the gap between channels 1 and 2, and AXI4-Lite,
resets and scan on the left edge beside the band, with the clocks at the
bottom-left corner.

Every other pin of the partition is on its top edge: the configuration
inputs, ``rst_n``, ``scan_en`` and the scan ports on its left part, because
they come from the left, then ``read_data``, then ``sample`` and
``sample_valid`` under the chirp buffer. So the partition's nets leave it
upward, and the top level's own routes run in the channel above the
partitions, in the bank channel and on Metal5 over the SRAMs.

The floorplan stage counts the top level's nets whose pins lie in more than
one column, with the column boundaries in the middle of the gaps between
the partitions. At the floorplan, where only ports, partition pins and SRAM
pins are placed, 88 nets cross (73, 69 and 63 across the three
boundaries). Once the band logic is placed, 778 nets cross (365, 373 and
163), 195 of them on partition pins: the configuration and reset fan out
from the left to every partition, the estimate read data return to
``axil_regs``, and ``stream_readout`` reads all eight SRAMs. Those are far
more than the 45 um channel could carry on its own, but the channel, the
70 um bank channel and Metal5 over the SRAMs together offer about 1,000
horizontal tracks, and the global route of the top level ends with no
overflow. So the top level routes in channels around the partitions, and
the partitions keep Metal1 to Metal5 for themselves: at 68 % starting
utilization, 77 % once routed, the partition needs Metal5 of its own, and
no net of the top level crosses a partition.

Scan
~~~~

Each partition has four chains of about 946 flops, stitched by location
inside it. The top level has 18 chains, at most 1,000 flops each and each
in one clock domain (design-review finding DX-1):

==========  ============================================  ========
Chains      Path                                          Flops
==========  ============================================  ========
0 to 15     ``scan_in[4c + j]`` through chain j of        about 946
            partition c to ``scan_out[4c + j]``
16          the top level's ``core_clk`` flops            928
17          the top level's ``axil_clk`` flops            174
==========  ============================================  ========

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3 % drop limit is shared out between the levels: 1.5 % (16.2 mV at
the slow corner) from the die's TopMetal2 pins to the partitions' pins and
the top level's cells, and 1.5 % inside the partition, from its own
TopMetal1 pins. The partition has Metal1 rails and TopMetal1 straps, which
are its supply pins. The top level crosses the whole die with TopMetal2
straps no wider than 4.5 um, which join the partitions' TopMetal1 straps,
and has its own rails and TopMetal1 straps outside the partitions and
Metal5 straps over the SRAMs.

Clock trees
~~~~~~~~~~~

The partition's tree runs from ``clk`` in the middle of its bottom edge to
its 3,783 flops, with a fixed insertion delay that its timing views carry.
The top level's ``core_clk`` tree has two branches from the corner pin: one
along the bottom strip, balanced to the four partition clock pins, and a
trunk up the left strip to an H-tree in the band for the top level's own
registers and the SRAM subtrees, built as at the released level. The
band's registers are balanced to arrive when the partitions' registers do.
``axil_clk`` has its own tree up the left strip to ``axil_regs``. The
farthest sinks are about 4.35 mm in Manhattan distance from the clock
corner. The aims are those of the released level, at most 2.55 ns
insertion and 0.45 ns skew at the slow corner with OCV, against the limits
of 2.7 ns and 0.6 ns, counted over every register of both levels and every
SRAM clock pin by the project's own flat timing.

Timing across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command times the top level with the partition's Liberty
views and the partition alone. Flat timing (``make flat_timing``) reads the
final netlist and parasitics of both levels, with the partition's
parasitics once for each of the four instances, in both modes at the slow
and fast corners with 5 % OCV, and reports setup, hold, insertion and skew.

The partition's Liberty views carry a max transition at every input pin of
1.25 ns (slow), 0.80 ns (typical) and 0.45 ns (fast), the largest pin
transition that the top level of release 2.1 gives them (1.055, 0.685 and
0.375 ns) with 15 % added. Since release 2.1.1 the top level must keep its
pins below it, and its sign-off checks that from the views.

The partition's port budgets are the top level's share of each path,
counted from the mean ``core_clk`` arrival at the registers. The first
ones were estimates. ``make check_port_budgets DESIGN=gaibandha_cal_x4``
sets each budget in ``signoff/cal_channel.toml`` beside the flat slack on
the paths through the partitions' ports, and on the layouts of run
``x4_signoff`` the top level took more than five of them. They are now the
measured share with at least 0.2 ns added:

===========================  ========  ==========================================
Ports                        Budget    Top level's share, measured
===========================  ========  ==========================================
``mod_sel``, ``pn_out``      3.1 ns    2.877 ns: the specification's 2.5 ns at the
                                       die pin, the port buffer and the wire
configuration, ``rst_n``     2.5 ns    within the budget: a top register's
                                       clock-to-output and up to 2.4 mm of wire
``sample``                   4.2 ns    3.851 ns: channel 0's ``sample_valid``
                                       reaches the chirp buffers of every column
``read_data``                4.2 ns    3.868 ns to ``axil_regs`` at the left edge
``scan_in``, ``scan_out``    3.4 ns    3.12 ns in functional mode; 12.8 ns in
                                       shift mode (12.37 ns), with hold from
                                       0.1 ns ahead of the mean clock
``scan_en``                            12 ns in shift mode, the tester's 10 ns and
                                       the top level's tree
===========================  ========  ==========================================
