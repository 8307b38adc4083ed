RXDSP specification
===================

The RXDSP is the 1000BASE-T1 receive DSP of a single-port automotive Ethernet
PHY. Every 125 MHz cycle it takes six 8-bit ADC samples (750 MBd PAM3), removes
the ADC offset, cancels the echo of its own transmitter, equalizes with a
four-tap feed-forward equalizer (FFE) and a two-tap loop-unrolled decision
feedback equalizer (DFE), recovers timing with a Mueller-Muller detector that
steers the AFE interpolator, and demaps the decisions into 10-bit Reed-Solomon
symbols for the PCS. Four 512x64 SRAMs capture 2,048 cycles of raw samples and
transmit symbols for firmware start-up training, and a slicer-error monitor
averages the squared slicer error so that firmware can read the link's SNR.
Configuration and status are on an APB3 slave in its own clock domain.

The block is hardened flat on IHP SG13G2 as the level ``rxdsp``. This document
is the plan: it fixes the function bit-exactly, the clocks and resets, the
floorplan and the budgets. Ports and registers are in the interface
specification.

Notation
--------

We number clk_dsp rising edges. Cycle ``k`` is the clock period that starts at
edge ``k``, and ``R@k`` is the value register ``R`` holds in cycle ``k`` (it was
loaded at edge ``k``). An input presented on a port in cycle ``n`` is loaded
into the input register at edge ``n+1``.

The six symbols of a cycle are lanes 0 to 5, lane 0 the earliest. Symbols are
numbered ``s = 6n + i`` for lane ``i`` of port cycle ``n``, and ``s - 1`` of
lane 0 is lane 5 of the previous cycle.

* ``sat_w(v)`` clamps ``v`` to the ``w``-bit two's-complement range.
* ``v >>> k`` is an arithmetic right shift (rounds towards minus infinity).
* ``sgn(v)`` is +1, 0 or -1 for positive, zero or negative ``v``.
* A PAM3 symbol or decision is -1, 0 or +1.

Number formats
--------------

========== ======== ================================================================
quantity   width    meaning
========== ======== ================================================================
``a``      8 s      ADC sample, two's complement
``x``      10 s     front-end output, units of half an ADC LSB
``OFF``    10 s     offset coefficient, units of ``x``
``W_j``    12 s     echo coefficient of tap ``j``, units of a quarter of an ``x`` LSB
``F_k``    9 s      FFE coefficient of tap ``k`` (0 to 3), 128 is 1.0
``y``      10 s     FFE output, equalized sample
``H1, H2`` 10 s     DFE taps, units of ``y``
``L``      10 s     PAM3 level, units of ``y``, adapted within 0 to 511
``e``      12 s     slicer error, exact (never saturates)
``z``      16 s     Mueller-Muller detector output, exact
``I``      20 s     loop-filter integrator
``P``      20 u     phase accumulator, modulo 2^20
========== ======== ================================================================

The echo canceller has ``N = 16`` taps (``ECHO_TAPS``). The span may lie
within 16 to 32 without changing throughput or any other figure here, and
trial synthesis sets it nearest the planned 31,000 cells. The first synthesis,
at 24 taps, gave 43,527 cells, of which the echo canceller took about 17,600
(about 700 a tap), so we set the lower end of the range.

The requirements estimate about 31,000 cells. At 16 taps, the end of the span
nearest that estimate, the frozen netlist has 36,690 cells by the sign-off
size check, so the planned size is corrected to about 37,000 cells. With the
slicer-error monitor, release 1.1 has 37,509 cells by the same check. The
sign-off size check is a different bound. It holds the synthesized netlist to
1.5 times a planned-size figure of 62,000 cells, which was set at twice the
estimate on purpose, because synthesis settings alone move a count by about
half. The check therefore catches a runaway netlist (above 93,000 cells) and
does not restate the estimate. The floorplan's utilization bound (section
Floorplan) is the tighter limit on growth.

Datapath
--------

The table gives, for the samples presented in port cycle ``n``, the register
that holds each result and the cycle in which it holds it. The stage names are
used below.

===== ============= =================== =======================================
stage register      holds in cycle      contents
===== ============= =================== =======================================
1     ``ADC_Q``     n+1                 ``a`` of the six lanes
2     ``X``         n+2                 ``x`` of the six lanes
3     FFE partial   n+3                 implementation's choice
4     ``Y``, flags  n+4                 ``y`` and 18 slicer flags per lane
5     ``D``         n+5                 decisions
6     ``ERR``       n+6                 errors
7     ``DET``       n+7                 detector output ``z``
8     ``P``         n+8                 phase accumulator; drives the phase code
===== ============= =================== =======================================

Transmit copy
~~~~~~~~~~~~~

``tx_copy`` lane ``i`` (bits ``2i+1:2i``) is coded 00 = 0, 01 = +1, 11 = -1.
The code 10 is read as 0 and counted in ``STAT_TX_INVALID``. ``TX_Q@k`` holds
the six symbols presented in port cycle ``k-1``.

The bulk delay ``B`` (``CTRL.ECHO_DELAY``, 0 to 31) selects the delayed
transmit word ``b@k``, the six symbols presented in port cycle
``k - 1 - B@(k-1)``. ``B@(k-1)`` is the value of the configuration copy one
cycle earlier, so ``b@k`` can be selected ahead of time. The delayed symbol
stream is ``bsym(6k + i)`` = lane ``i`` of ``b@k``.

``TX_Q`` is a register of its own. The 30 older words sit in a circular
buffer that is written one word a cycle: slot ``P`` (the write pointer, 0 to
29) takes ``TX_Q`` at the end of the cycle, so slot ``(P - j) mod 30`` holds
``TX_Q@(k-j)``. A delay of 0 selects the port, 1 selects ``TX_Q``, and 2 or
more selects slot ``(P + 1 - B) mod 30``. Each word is clocked only in its
write cycle, through two clock gates of six flops, and its data inputs are
gated by the same write, because a flop whose clock is stopped still draws
power on every change of its data input. The buffer resets to zero, as the
shifted line of releases 1.0 and 1.1 did, so both read alike from reset on.

Front end (stages 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The echo estimate for the samples that sit in ``ADC_Q`` in cycle ``n+1`` is
computed over cycles ``n-1`` and ``n`` from the coefficients held in cycle
``n-1``::

    E[6n+i] = sum over j = 0 .. N-1 of  W_j@(n-1) * bsym(6(n-1) + i - j)
    x[6n+i] = sat_10( 2*a[6n+i] - OFF@(n+1) - sat_15(E[6n+i] >>> 2) )

The estimate register holds ``sat_15(E >>> 2)``, which clips only at 32 taps
when every product is +2048, and then leaves ``x`` unchanged. The newest
transmit symbol used for the sample of port cycle ``n`` (tap 0, ``B``
= 0) was presented in port cycle ``n-2``. The AFE must therefore place the first
echo tap at least two cycles after the transmit symbol is presented on
``tx_copy``.

FFE (stages 3 and 4)
~~~~~~~~~~~~~~~~~~~~

The four coefficients are shared by the six lanes::

    acc[s] = sum over k = 0 .. 3 of  F_k@(n+2) * x[s-k]       (21 bits, exact)
    y[s]   = sat_10( (acc[s] + 64) >>> 7 )

``x[s-k]`` of an earlier cycle is the ``X`` value of that cycle. With the cursor
tap ``c`` (``CTRL.CURSOR``, default 1), ``y[s]`` mainly carries the symbol
sampled as ``x[s-c]``.

Speculative slicers (stage 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each assumed pair of earlier decisions ``(p, q)``, with ``p`` standing for
``d[s-1]`` and ``q`` for ``d[s-2]``, the threshold registers hold::

    TH[p][q]@k = p*H1@(k-1) + q*H2@(k-1) + (L@(k-1) >>> 1)
    TL[p][q]@k = p*H1@(k-1) + q*H2@(k-1) - (L@(k-1) >>> 1)

In cycle ``n+3`` each lane compares its ``y`` with the 18 thresholds held in
that cycle. The flags loaded into stage 4 are ``hi[p][q] = y > TH[p][q]`` and
``lo[p][q] = y < TL[p][q]`` (signed compares, 12 bits). The speculative result
is ``r[p][q] = +1`` if ``hi``, else -1 if ``lo``, else 0.

Decision chain (stage 5)
~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``n+4``::

    d[s] = r_s[ d[s-1] ][ d[s-2] ]

where lane 0 takes ``d[s-1]`` and ``d[s-2]`` from lanes 5 and 4 of ``D@(n+4)``,
lane 1 takes ``d[s-2]`` from lane 5 of ``D@(n+4)``, and every other index comes
from the lanes to its left in the same cycle. The six lanes and the lane-5 and
lane-4 registers form the decision loop, which must close in one cycle with no
timing exception.

Error (stage 6)
~~~~~~~~~~~~~~~

In cycle ``n+5``, from ``y`` of stage 4 delayed one cycle and the coefficients
held in cycle ``n+5``::

    e[s] = y[s] - L@(n+5)*d[s] - H1@(n+5)*d[s-1] - H2@(n+5)*d[s-2]

Timing recovery (stages 7 and 8)
--------------------------------

The Mueller-Muller detector sums over the six lanes of the errors held in cycle
``n+6``::

    z = sum over i = 0 .. 5 of ( e[s]*d[s-1] - e[s-1]*d[s] ),   s = 6n+i

``e[6n-1]`` is lane 5 of the previous cycle's errors. The proportional-integral
loop filter has shift gains ``KP`` and ``KI`` (``GAIN``). In every cycle ``k``
in which the timing loop runs::

    I@(k+1) = sat_20( I@k + rnd(DET@k, KI) )
    P@(k+1) = ( P@k + rnd(256*DET@k, KP) + (I@k >>> 4) ) mod 2^20

``rnd(x, m)`` is ``x / 2^m`` rounded to the nearest integer with halves away
from zero. ``rnd(x, 0)`` is ``x``, and for ``m`` > 0 it is
``(x + 2^(m-1)) >> m`` when ``x`` >= 0 and ``-((-x + 2^(m-1)) >> m)`` when
``x`` < 0. ``256*DET`` is formed at its full 24 bits before the shift, and the
proportional term is added modulo 2^20 like the rest of the sum. ``I >>> 4`` is
an arithmetic shift and keeps its floor. While ``RUN`` is 0, ``I`` and ``P``
hold. While the loop is frozen (``FRZ_TIMING`` = 1) with ``RUN`` = 1, ``I``
holds and ``P`` advances by the learned frequency ``FREQ`` each cycle (section
Frozen loop), so the code follows the far end's clock. ``afe_phase_code`` is
``P[19:13]`` straight from the register.

A sample presented in port cycle ``n`` therefore moves ``afe_phase_code`` first
in port cycle ``n+8``: the timing-recovery latency is 8 cycles against the
specification's bound of 9.

Loop gains
~~~~~~~~~~

One code is 2^13 LSB of ``P``. The factor 256 lets the proportional gain run
from 256 LSB of ``P`` per detector unit (``KP`` = 0) down to 2^-7 (``KP`` =
15). Without it the largest proportional step was ``DET`` LSB, 1/8,192 of a
code per unit, and the loop could be neither fast nor damped. Both shifts round
to nearest because a floor shift loses ``(2^m - 1) / 2^(m+1)`` LSB a cycle on
average. In the integrator that loss accumulates, and the loop could only hold
where the detector's mean made up for it. With halves away from zero the
rounding has no bias for a detector output of symmetric distribution. The floor
of ``I >>> 4`` costs a constant 15/32 LSB of ``P`` a cycle, which the
integrator absorbs as an offset of 7.5.

Near lock the mean of ``z`` is ``-K e`` for a sampling phase ``e`` codes late.
In the channel of the verification notes (section Timing-loop lock), with
``F0`` = -35, ``F1`` = 128 and the DFE adapting, ``K`` is 3.0. It was measured
as the mean of ``z`` over 2,800 cycles with the phase held 4 and 8 codes either
side of the best code. ``K`` scales with the cursor tap and the pulse, so the
gains must hold for ``K`` from 1.5 to 6. Per cycle, the proportional path
corrects a fraction ``a = K / 2^(KP+5)`` of the phase error, and the integrator
path adds ``b = K / 2^(KI+17)`` per cycle squared. The loop latency is 10
cycles, the block's 8 and the AFE's 2. Because ``10 a`` is small the loop is
treated as continuous, with natural frequency ``wn = sqrt(b)`` (radians a cycle)
and damping ``a / (2 sqrt(b))``.

We chose ``KP`` = 3 and ``KI`` = 0, the reset value of ``GAIN``:

=================================== ========= ========= =========
figure                              K = 1.5   K = 3     K = 6
=================================== ========= ========= =========
proportional gain ``a`` per cycle   0.0059    0.0117    0.0234
natural frequency                   67 kHz    95 kHz    135 kHz
damping                             0.87      1.22      1.73
closed-loop bandwidth (-3 dB)       153 kHz   271 kHz   505 kHz
phase lost to the latency at the    4.4 deg   7.8 deg   14.5 deg
bandwidth
=================================== ========= ========= =========

A larger ``KP`` lowers the bandwidth, but the loop must also follow a frequency
offset. 1000BASE-T1 allows each end's clock 100 ppm, so the far end's symbol
clock can be 200 ppm off the AFE's reference clock, and the code must ramp
to make up the difference. The code then moves 0.154 codes a cycle,
which the integrator holds at ``I`` = 16 x 0.154 x 2^13 + 7.5, about 20,140. In
the transient after the offset appears, the phase error peaks at about
``0.37 v / wn`` for a ramp of ``v`` codes a cycle. At ``KP`` = 3, ``KI`` = 0 that
is 17 codes for ``K`` = 1.5. At ``KP`` = 4, ``KI`` = 2 it would be 34 codes, past
the detector's range of about 32 codes, so the loop could slip a UI. The
integrator holds up to 4 codes a cycle (5,200 ppm).

In the model the chosen gains lock from a quarter UI off in about 150 cycles,
take up a 200 ppm offset in about 800 and then hold the phase within 6 codes
(verification notes, section Timing-loop lock).

Frozen loop
~~~~~~~~~~~

A frozen loop must go on following the far end's clock, for milliseconds after
``presetn`` alone and for as long as firmware holds it. ``I`` cannot serve as
that rate. With ``KI`` = 0 it moves by the whole detector output every cycle
and wanders by several hundred around its mean, so the ``I >>> 4`` of one cycle
can be 30 LSB of ``P`` a cycle off, a symbol in about 35,000 cycles. The block
therefore measures ``P``'s mean advance while the loop runs and keeps it as
``FREQ`` (24 bits, two's complement, 8 fraction bits):

* A restart of the measurement is a cycle in which the loop does not run, or
  a timing load. The first cycle after it in which the loop runs is running
  cycle 0. Running cycles 0 to 1,535 are left to the loop's settling.
* Running cycle 1,536 takes the first mark of ``P[19:6]``, and every 16th
  running cycle after it the next.
* A line is fitted to the marks. Its position ``L`` (24 bits, modulo 2^24) is
  in units of 2^-10 of ``P[19:6]`` and its slope ``S`` (32 bits, two's
  complement), the advance a mark, in units of 2^-18. Every mark adds one to
  the count ``n`` of marks since the last timing load, which stops at 1,023.
  The first mark after a restart sets ``L`` to 2^10 times the mark. At each
  later mark, with the innovation ``r = 2^10 mark - (L + (S >>> 8))`` (24
  bits, modulo 2^24), ``L`` becomes ``L + (S >>> 8) + A`` and ``S`` becomes
  ``S + B``, where ``A`` and ``B`` are floor shifts of ``r`` and of
  ``w = 2^8 r`` set by ``n`` after the mark (table below).
* A restart keeps ``S`` and ``n``, so after a freeze the fit goes on with the
  gains that it had reached. A timing load sets ``S`` to 2^12 times the seed
  of ``I`` and ``n`` to 0. Reset clears ``L``, ``S`` and ``n``.
* At every mark with ``n`` at 256 or more before the mark, ``FREQ`` takes
  ``S >>> 8``, the slope from before the mark's update. With the loop running
  from a timing load on, that is first the mark at running cycle 5,632. A
  timing load sets ``FREQ`` to 16 times the seed of ``I``, and ``FREQ``
  changes at no other time. Reset sets it to 0.
* While the loop is frozen with ``RUN`` = 1, ``P`` advances each cycle by
  ``FREQ >>> 8`` plus the carry of an 8-bit fraction register that adds
  ``FREQ[7:0]``. The fraction register is cleared by reset and by a timing
  load.

For ``2^j <= n < 2^(j+1)`` (``j`` from 2 to 9) the shares depend on the two
bits ``q`` of ``n`` below its leading one:

================= ============================================ ============================================== ========================
``n``             ``A``                                        ``B``                                          gains, times 2^j and 4^j
================= ============================================ ============================================== ========================
2                 ``r``                                        ``w``                                          1 and 1 (exact)
3                 ``r - (r >>> 2)``                            ``w >>> 1``                                    0.75 and 0.5
``q`` = 0         ``(r >>> (j-2)) - (r >>> (j+1))``            ``(w >>> (2j-2)) + (w >>> (2j+1))``            3.5 and 4.5
``q`` = 1         ``(r >>> j) + (r >>> (j-1))``                ``(w >>> 2j) + (w >>> (2j-1))``                3 and 3
``q`` = 2         ``(r >>> (j+1)) + (r >>> (j-1))``            ``(w >>> (2j+2)) + (w >>> (2j-1))``            2.5 and 2.25
``q`` = 3         ``(r >>> (j+3)) + (r >>> (j-1))``            ``(w >>> (2j-1)) - (w >>> (2j+2))``            2.125 and 1.75
================= ============================================ ============================================== ========================

The gains of a least-squares line through the first ``n`` marks, taken
recursively, are ``2(2n-1) / (n(n+1))`` for the position and ``6 / (n(n+1))``
for the slope. The shares come within 6% of them at the middle of each
quarter octave, and within 25% across it, so ``S`` is close to the
least-squares slope through every mark since the last timing load. Above
``n`` = 1,023 the gains stay where they are, and the fit forgets old marks
over about a thousand marks. A shift of the innovation times 2^8 serves
both: ``r >>> k`` is bits 31 to 8 of ``w >>> (k+8)``. The RTL takes a mark's
update through one adder in the six cycles after the mark (the innovation,
the prediction, two position shares, two slope shares), and each register
group has its own clock gate, opened only in the cycles that write it.
``FREQ`` reads ``S``
only at the next mark, 16 cycles on, and a timing load drops an update in
progress, which changes nothing that the load does not set again.

``FREQ``'s error comes from the jitter of ``P`` and, at the start of the fit,
from the loop's pull-in. In the model, after a start-up with no wait between
its steps and a far end 200 ppm fast or slow, the errors were as below
(``scripts/freq_error.py``, 40 runs for each detector gain, each with a far
end and noise of its own; run record Release 1.9). A frozen loop drifts by
the error times the hold, ``250,000 x error / 8,192`` codes in 2 ms. In the
model's presetn sweeps loops that locked again from up to 47.6 codes off kept
their alignment, and the runs that slipped had drifted past half a UI (64
codes), which slips one whatever the loop does (verification notes, Frozen
timing loop).

============ ============= ============= ============= ===================
after step 5 K = 1.5       K = 3         K = 6         runs past 48 codes
(cycles)     rms, largest  rms, largest  rms, largest  in 2 ms, of 40 each
============ ============= ============= ============= ===================
5,700        4.46, 25.95   1.09, 2.83    0.86, 1.79    17, 6, 4
6,920        2.76, 16.01   0.70, 2.39    0.72, 1.67    9, 1, 1
8,200        1.90, 11.05   0.48, 1.19    0.50, 1.09    1, 0, 0
10,000       1.19, 6.98    0.38, 0.87    0.31, 1.05    1, 0, 0
12,300       0.81, 4.70    0.26, 0.64    0.23, 0.71    1, 0, 0
16,000       0.46, 2.61    0.18, 0.42    0.16, 0.38    1, 0, 0
20,000       0.26, 1.48    0.12, 0.26    0.13, 0.30    0, 0, 0
36,400       0.07, 0.14    0.08, 0.20    0.07, 0.16    0, 0, 0
============ ============= ============= ============= ===================

The errors are in LSB of ``P`` a cycle; the far end at 200 ppm moves ``P`` by
1,258 LSB a cycle. The gains of 1.5 and 6 come from FFE seeds scaled to a
cursor of 64 and 255 in the model's channel, whose own gain is about 3. At
the gain of 1.5 the loop's pull-in from ``I`` = 0 at -200 ppm can still run
past running cycle 1,536, with the phase 10 to 15 codes off at 2,000, and
the fit's first marks carry it.

So in the model a hold of 2 ms keeps the alignment from 8,200 cycles after
step 5 at the gains of 3 and 6, and from 20,000 cycles at every gain. An
earlier hold keeps it for about 48 codes of drift at the largest errors
above: at the gain of 3 about 1.1 ms at 5,700 cycles and 1.3 ms at 6,920, at
the gain of 1.5 about 0.3 ms at 8,200 and 1.2 ms at 16,000.

The innovation is a 24-bit difference, which holds a step of up to half a
UI a mark, 4 codes a cycle, the range of ``I >>> 4``. ``S`` holds 2^12 times
that range in 32 bits.

Adaptation
----------

Every loop (offset, echo, FFE, DFE, timing) has an APB seed, a load command, a
freeze bit and a shift gain. A loop *runs* in cycle ``k`` when the block is
running (``RUN@k``, see Resets) and its freeze bit in the configuration copy is
0. The four sign-sign loops take a vote over the six lanes in a cycle and move
each coefficient by one step ``2^G`` in the direction of the vote, or not at all
when the vote is 0. Every coefficient saturates at its range (``L`` at 0 and
511).

Offset
    In every cycle ``k`` in which it runs:
    ``OFF@(k+1) = sat_10(OFF@k + sgn(sum_i sgn(x_i@k)) * 2^G_OFF)``, where
    ``x_i@k`` are the six values in ``X``.

The other three sign-sign loops act in cycle ``k = n+6`` on the errors of the
samples of port cycle ``n`` (``e[s]`` with ``s = 6n+i``):

DFE
    ``L`` moves by the vote ``sum_i sgn(e[s])*d[s]``, ``H1`` by
    ``sum_i sgn(e[s])*d[s-1]``, and ``H2`` by ``sum_i sgn(e[s])*d[s-2]``, each
    with step ``2^G_DFE``.

FFE
    Tap ``t`` moves *against* the vote ``sum_i sgn(e[s])*sgn(x[s-t])`` with step
    ``2^G_FFE``, for the taps after the cursor only (``t > CURSOR@k``). The
    cursor tap is not adapted, since it sets the loop gain that ``L`` is
    measured against: with it free, every tap, ``H1``, ``H2`` and ``L`` could
    shrink together and the error with them. The taps ahead of the cursor
    (``t < CURSOR@k``) keep their seeds too. Their LMS would drive the mean of
    ``e[s-1]*d[s]`` to zero, which is half of the timing detector's output, so
    after a phase step the equalizer would re-equalize at the new phase and the
    detector would lose its restoring output.

Echo
    Tap ``j`` moves by the vote ``sum_i sgn(e[s])*bsym(s - c - 6 - j)`` with
    step ``2^G_ECHO``, where ``c = CURSOR@k``. That is the transmit symbol that
    tap ``j`` applied to sample ``s - c``, whose residual ``e[s]`` mainly
    carries. This alignment table in port cycles is used by the model and the
    RTL alike:

    ===================================== ===========================================
    event                                 port cycle or symbol
    ===================================== ===========================================
    transmit symbol ``u`` presented       ``m``
    sample ``s`` presented                ``n``
    tap ``j`` applied to sample ``s``     ``bsym(s - 6 - j)``, from ``n - 2 - B`` on
    error ``e[s]`` held in ``ERR``        ``n + 6``
    echo update of tap ``j`` by ``e[s]``  ``bsym(s - c - 6 - j)``
    ===================================== ===========================================

Timing
    ``I`` and ``P`` as above.

A load command for a loop sets its coefficients to the seeds of the
configuration copy at the edge at which the command is taken (the timing loop
loads ``P`` and ``I``). A load wins over an update at the same edge.
Coefficient registers are clock-gated and their gates open only in cycles in
which the loop runs (a zero vote leaves the value unchanged) and on loads.

Demapping and framing
---------------------

IEEE Std 802.3, IEEE Standard for Ethernet, Clause 97 (1000BASE-T1), defines
the 3B2T mapping and the Reed-Solomon frame of 450 10-bit symbols that the PCS
decodes. The table below is the one this block uses. It was not compared with
the standard's mapping, so it must be matched to the PCS before the block is
used on silicon.

The demapper takes the decisions ``D@k`` and pairs them. With ``PAIR_PHASE`` = 0
the pairs of a cycle are lanes (0,1), (2,3), (4,5); with 1 they are (lane 5 of
the previous cycle, lane 0), (1,2), (3,4). The pair ``(dA, dB)`` gives the
value ``v = 3*(dA+1) + (dB+1)`` and three bits:

======= ===== ===== ===== ===== ======= ===== ===== =====
pair    -1,-1 -1,0  -1,+1 0,-1  0,0     0,+1  +1,-1 +1,0
======= ===== ===== ===== ===== ======= ===== ===== =====
bits    000   001   010   011   000 (*) 100   101   110
======= ===== ===== ===== ===== ======= ===== ===== =====

(+1,+1) gives 111. The pair (0,0) never occurs in a valid stream. It gives 000
and, in cycles in which ``RUN`` is 1, is counted in ``STAT_DEMAP_INVALID``.
``STAT_TX_INVALID`` counts the lanes of ``TX_Q`` coded 10 in every cycle. Both
counters saturate at 0xFFFF. The three pairs of a cycle, in lane
order and each with its most significant bit first, form the cycle's nine-bit
stream.

Pairs are numbered modulo 1,500 by the pair counter ``PCNT``. ``PCNT`` is 0 in
the first cycle in which ``RUN`` is 1 and grows by 3 each cycle, so the pairs
of cycle ``k`` are ``PCNT``, ``PCNT+1`` and ``PCNT+2``. A frame of 450 RS
symbols is 4,500 bits, 1,500 pairs or exactly 500 cycles, and starts at the
pair whose number equals ``FRAME_OFFSET``. Its first bit is therefore bit 0, 3
or 6 of a cycle's stream. A ``FRAME_OFFSET`` of 1,500 or more never matches.

The packer cuts the stream into 10-bit symbols, first bit in ``rs_symbol[9]``,
and emits at most one symbol per cycle:

* Until the first frame start it discards the stream.
* In a cycle with a frame start at bit ``sp``, bits 0 to ``sp-1`` are appended
  to the buffer. If the buffer then holds 10 bits or more, the oldest 10 are
  emitted and the rest discarded; fewer are discarded. The buffer is then
  loaded with bits ``sp`` to 8, and the next symbol emitted is marked with
  ``rs_frame_start``.
* In any other cycle after the first frame start, the nine bits are appended,
  and if the buffer holds 10 or more, the oldest 10 are emitted.

The buffer never holds more than 18 bits. In steady state nine symbols leave in
every ten cycles, so ``rs_valid`` is high 90% of the time and the block carries
exactly 9 bits per cycle (1,125 Mb/s).

Timing: the demap register is loaded in cycle ``k+1`` from ``D@k``, the packer
register in ``k+2``, and the east-edge output registers that drive ``rs_*`` in
``k+3``. ``rs_symbol`` and ``rs_frame_start`` are 0 in any cycle in which
``rs_valid`` is 0.

Capture buffer
--------------

A capture writes 2,048 consecutive words, one a cycle, into the four SRAMs in
address order (bank = address[10:9]), or into the one 2048x64 SRAM of the level
``rxdsp_sram2048`` (section One-SRAM derivative). Word ``w`` of a capture armed by a command
taken at edge ``E`` holds ``ADC_Q@(E+w)`` in bits 47:0 (``afe_adc_data`` of
port cycle ``E+w-1``, with each lane's MSB inverted at the level
``rxdsp_compact_eco2``), ``TX_Q@(E+w)`` in bits 59:48 (the raw ``tx_copy``), and
the cycle tag ``CC@(E+w)`` in bits 63:60, where ``CC`` is a 4-bit counter that
counts every clk_dsp cycle from 0 after reset. A new arm restarts the capture at
address 0. Firmware reads the buffer once the capture is done (see the interface
specification). The write, read and hold paths sit in the channel beside the
SRAM pins, or in ``rxdsp_sram2048`` in the rows under the macro's pin edge.

Slicer-error monitor
--------------------

In operation the offset, echo and FFE loops are held after training, so
firmware needs a measure of the slicer error to decide when to refresh them
and to report link quality. The unit ``u_mse`` (``rxdsp_mse``) averages the
squared slicer error over a window and returns the mean with the status
transfer, where ``STAT_MSE`` shows it. The window is
``N = 2^(12+W)`` cycles, with ``W`` in ``CTRL.MSE_WINDOW`` (0 to 7, so 4,096 to
524,288 cycles or 33 us to 4.2 ms).

Let ``r`` be the first cycle after clk_dsp reset in which ``RUN`` is 1. In
every cycle ``k >= r`` the monitor takes one lane of ``ERR@k``, lane
``(k - r) mod 6``, so one squarer serves the six lanes. Over a window the
lanes differ by at most one sample. The sample is the error's magnitude clipped
to 63::

    s[k] = min(|e|, 63)

The clip bounds the square to 12 bits and limits the weight of outward
impulses at the outer levels. It does not catch wrong decisions. A wrong
decision has its error folded back inside half a level (with ``L`` = 66, a 0
sent with noise +40 is decided +1 with ``e`` = -26), so the monitor is
decision-directed and reads low at poor SNR (section Signal-to-noise ratio).

Windows follow each other with no gap. The first holds the samples of cycles
``r`` to ``r+N-1``, and each later one the ``N`` cycles after its predecessor.
A window whose first cycle is ``c`` takes its ``W`` from the clk_dsp copy of
``CTRL.MSE_WINDOW`` in cycle ``c+1``, and keeps it to its end. With ``S`` the
sum of ``s[k]^2`` over its ``N`` cycles, the window's result is::

    MEAN    = floor(S / 2^(8+W))        = floor(16 S / N)
    WINDOWS = WINDOWS + 1, from 255 to 1

``MEAN`` is the mean of the clipped square in 1/16 of a ``y`` unit squared
(at most 63,504), and ``WINDOWS`` counts completed windows 1 to 255 and wraps
from 255 to 1, so that 0 only means that no window has completed since clk_dsp
reset. Both change together at edge ``c+N+2`` and are 0 until the first window
ends.

Rules:

* While ``RUN`` is 0 no window runs, and ``MEAN`` and ``WINDOWS`` keep their
  reset values. ``RUN`` falls only with clk_dsp reset, which also clears them,
  and the first window starts again in the first cycle in which ``RUN`` is 1.
* The freeze bits have no effect on the monitor. With the timing loop frozen
  the errors are still those of the decisions taken, and they are measured.
* A window takes ``W`` from the clk_dsp copy of cycle ``c+1``. A ``CTRL``
  write taken at edge ``c+1`` or earlier therefore applies to the window that
  starts in cycle ``c``, and one taken later applies from the next window.
* clk_dsp reset alone abandons the running window and clears ``MEAN``,
  ``WINDOWS`` and the clk_dsp copy of ``W``. The walker replays ``CTRL`` before
  ``CONFIG_DONE``, so ``W`` is back before the first window starts. The pclk
  side keeps the last transferred ``STAT_MSE`` until the next status transfer,
  which carries the cleared values.
* presetn alone returns ``CTRL.MSE_WINDOW`` to 0, and ``STAT_MSE`` reads 0
  until the next status transfer. The clk_dsp side runs on. The walker's
  ``CTRL`` item sets the clk_dsp ``W`` to 0, which applies from the next
  window like any ``CTRL`` write.
* The status holding register loads at edge ``k+1`` the values of cycle ``k``,
  as for every status field. A load at the edge at which a window ends
  therefore carries the previous window's pair, and the next transfer the new
  one. ``MEAN`` and ``WINDOWS`` always travel as a pair of the same window.

A mean covers cycles ``c`` to ``c+N-1`` and reaches ``STAT_MSE`` at most about
230 ns after edge ``c+N+2``. A window can straddle a change of the link. The
first window after ``RUN`` rises holds the pipeline's fill (the reset level,
echo taps at 0 and samples at phase code 0 in its first eight cycles), which
can add 124 units at ``W`` = 0. A window in which a ``LOAD`` is taken holds
both states. Firmware therefore never uses the first window after clk_dsp
reset, and after a command that changes the link (``LOAD``, or a ``CTRL`` or
``GAIN`` write) it waits until the access has completed and 300 ns have
passed, reads ``WINDOWS``, and uses the second window that ends after that
read.

Signal-to-noise ratio
~~~~~~~~~~~~~~~~~~~~~

The 3B2T table never sends the pair (0,0). With scrambled data every other pair
is equally likely, so a symbol is 0 with probability 1/4 and ±1 with 3/8 each,
and the signal power at the slicer is ``3 L^2 / 4`` (about 3,270 ``y^2`` at the
trained level ``L`` of about 66). This assumes scrambled data. The SNR that a
register value stands for is::

    SNR = 10 log10( (3 L^2 / 4) / (MEAN / 16) ) = 10 log10( 12 L^2 / MEAN ) dB

At ``L`` = 66 one register unit is about 0.09 dB at 30 dB, so 1 dB is resolved
over the whole range. The interface specification gives the table for
firmware. At 12 dB about 1.35% of decisions are wrong and the mean reads about
0.2 dB low, which firmware must allow for near the lower end.

Implementation
~~~~~~~~~~~~~~

``u_mse`` sits beside the ``ERR`` registers of ``u_dfe``, off the decision loop
and the timing-recovery path, and each ``ERR`` net has it as one more load. A
lane multiplexer, the clip and a registered magnitude form the first stage,
the square the second, and a 31-bit accumulator the third. The last cycle of a
window is decided a cycle ahead. ``MEAN`` is taken from the accumulator's sum
through a shift by ``8+W``. Only the 24-bit result travels to ``u_regs``,
through its own slice of the status holding register.

Three of the monitor's paths cross the block in one cycle: the 24-bit result
into the holding slice (south to north), the clk_dsp copy of ``W`` from
``u_regs.u_dsp`` into ``u_mse`` (3 bits, north to south), and ``RUN`` into the
enables of ``u_count_gate`` and ``u_sum_gate``. The gate enables are checked
against a clock that arrives early by the gate's own buffers, so they have
less time than a flop path of the same length. In release 1.1 the three had
at least 4.2 ns of setup slack at the slow corner (run record ECO 1 sign-off,
section Paths across the block).

=============================== ===== ===================================================
register group                  flops clock gate and enable
=============================== ===== ===================================================
lane, start, count, last,          28 ``u_mse.u_count_gate``, ``RUN``
latched ``W``
magnitude, square, sum             49 ``u_mse.u_sum_gate``, ``RUN``
``MEAN``, ``WINDOWS``              24 ``u_mse.u_result_gate``, window end
status holding slice               24 ``u_regs.u_dsp.u_mse_hold_gate``, status load
pclk ``STAT_MSE``                  24 ``u_regs.u_status_mse_gate``, status take
``CTRL.MSE_WINDOW``, pclk           3 ``u_regs.u_ctrl_gate``, with the rest of ``CTRL``
``CTRL.MSE_WINDOW``, clk_dsp        3 ``u_regs.u_dsp.u_ctrl_gate``, with the rest of ``CTRL``
=============================== ===== ===================================================

The counter and accumulator gates share an enable but stay two cells, so that
no gate drives more than 64 flops. The monitor's 128 clk_dsp flops are
stitched into chains 0 to 6 and its 27 pclk flops into chain 7, like every
other flop of their clock.

Clocks, resets and crossings
----------------------------

``clk_dsp`` (125 MHz) enters at the southwest corner pin from the AFE divider.
``pclk`` (50 MHz) is asynchronous to it. Both run at 25 MHz in scan shift.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock, so the internal reset falls at the second rising
edge of the clock after the port rises. ``scan_mode`` takes every internal
reset straight from its port.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

Registers live in the pclk domain. Each configuration write, load command or
arm is sent to clk_dsp as one transfer of (register index, 32-bit data) over a
four-phase handshake. The index and data sit in a pclk holding register that
presetn does not clear, so a transfer in flight at a one-domain reset completes
with its own data or is dropped, never with reset values.

=============================== ===============================================
clock edge                      action (values before the edge)
=============================== ===============================================
pclk, a transfer starts         ``HOLD`` <= (index, data), ``REQ`` <= 1
clk_dsp                         ``REQ_S1`` <= ``REQ``, ``REQ_S2`` <= ``REQ_S1``
clk_dsp, ``REQ_S2 & !ACK``      the transfer is *taken*: ``ACK`` <= 1, the copy
                                or command acts
clk_dsp, ``!REQ_S2 & ACK``      ``ACK`` <= 0
pclk                            ``ACK_S1`` <= ``ACK``, ``ACK_S2`` <= ``ACK_S1``
pclk, ``REQ & ACK_S2``          ``REQ`` <= 0
=============================== ===============================================

A transfer may start only at a pclk edge with ``REQ`` = 0 and ``ACK_S2`` = 0.
The clk_dsp side keeps a copy of every configuration register. A taken write
updates the copy at that edge. A taken load command loads the seeds at that
edge.

The configuration walker replays the whole configuration in a fixed order:
``CTRL``, ``GAIN``, ``FRAME``, ``OFFSET_SEED``, ``DFE_SEED_H1``,
``DFE_SEED_H2``, ``DFE_SEED_LEVEL``, ``TIMING_SEED_PHASE``,
``TIMING_SEED_INTEG``, ``FFE_SEED0`` to ``FFE_SEED3``, ``ECHO_SEL``,
``ECHO_SEED0`` to ``ECHO_SEED{N-1}``, a capture-sequence item (index of
``CAP_CTRL``, arm bit 0, the current sequence bit), and last ``CONFIG_DONE``
(index 0x3FF). At each pclk edge at which the walker is active, the clk_dsp
reset copy ``DSP_RST_P`` is 0 and a transfer may start, the walker starts its
next item. It goes idle once ``CONFIG_DONE`` has started. An item carries the
register's value including a write that completes at the same pclk edge, so
such a write is never lost. The walker is active
from presetn, and becomes active again, from its first item, whenever
``DSP_RST_P`` is 1.

``DSP_RST_P`` is the pclk side's copy of the clk_dsp reset. A reset
synchronizer on pclk is set at once by ``rst_dsp_n`` low (and by the internal
pclk reset) and cleared through two pclk flops. Two further pclk flops, which
the internal pclk reset sets and ``rst_dsp_n`` does not touch, carry its output
into the APB logic, and their output is ``DSP_RST_P``. The APB logic therefore
sees the clk_dsp reset change only at pclk edges. ``DSP_RST_P`` rises at the
second pclk edge after ``rst_dsp_n`` falls and falls at the fourth after it
rises. After presetn it falls at the sixth pclk edge after presetn rises, and
the walker starts at the seventh. A pulse of ``rst_dsp_n`` of any width is
seen, since the synchronizer holds it for at least two edges. While
``DSP_RST_P`` is 1, ``REQ`` is held at 0, so a transfer in flight is dropped.

clk_dsp leaves a short reset before ``DSP_RST_P`` has withdrawn ``REQ``, so
clk_dsp does not sample ``REQ`` itself. It samples a second flop,
``REQ_D``, which is set and cleared at the same pclk edges as ``REQ`` but which
the reset synchronizer above clears at once, together with the clk_dsp reset.
When the synchronizer releases, ``DSP_RST_P`` is still 1 for two edges and holds
both at 0. A transfer raised before a clk_dsp reset is therefore never taken
after it, whatever the width and phase of the ``rst_dsp_n`` pulse. ``STATUS``
and the APB logic see ``REQ``.

Status handshake
~~~~~~~~~~~~~~~~

Status returns the same way in the other direction. Whenever its handshake is
idle, the clk_dsp side loads a status holding register (coefficients, phase
code, integrator, the selected echo tap, counters, capture state, ``RUN``, and
the monitor's ``MEAN`` and ``WINDOWS``)
and raises its request. The pclk side copies it into the status registers when
it takes the transfer. A full round takes about 160 ns, so a status read is at
most about 230 ns old. The clk_dsp reset clears the request, and the same reset
synchronizer that clears ``REQ_D`` clears the request's synchronizer on pclk at
once, so a request raised before a clk_dsp reset is never taken while the
holding register reloads after it.

Capture-read handshake
~~~~~~~~~~~~~~~~~~~~~~

A capture read sends the word address to clk_dsp over a third four-phase
handshake. The clk_dsp side reads the SRAM and returns the 64-bit word in a
holding register that stays stable while its acknowledge is up. Its
acknowledge rises at the fourth clk_dsp edge after the edge at which it takes
the request (request register, pair address register, SRAM, read-data
register). The level ``rxdsp_sram2048`` reads its SRAM one edge earlier and
keeps the word two cycles on its way to the read-data register, so its
acknowledge comes at the same edge. ``apb_pready`` is low until the word has
been taken. The returned
word carries an error flag. A request that the clk_dsp side takes while a
capture is writing is refused: the SRAMs are not read, the flag is set, and the
access completes with ``apb_pslverr`` and zero data. Both capture units
refuse a request taken at edges ``E`` to ``E+2049``, where ``E`` is the edge
that takes the arm. In the four-SRAM levels the last word
reaches its SRAM three edges after it leaves the capture counter. In
``rxdsp_sram2048`` it reaches the macro two edges after, but a read taken in
the cycle after the capture ends puts ``read_start`` in the cycle of the last
write, and the write wins at the select, so that cycle is refused there too. A refused read acknowledges
at the same fourth edge as an accepted one, leaves ``CAP_ADDR`` unchanged and
clears ``CAP_DATA_HI``. The capture goes on
undisturbed. This can only happen after presetn alone, which clears ``BUSY``
while a capture may still run.

The read request is built like ``REQ``. clk_dsp samples a copy that the reset
synchronizer of ``DSP_RST_P`` clears at once when ``rst_dsp_n`` falls. The APB
logic's request falls at the pclk edge after the one at which ``DSP_RST_P``
rises, as ``REQ`` does, and the read completes there with ``apb_pslverr``. A read in flight at a clk_dsp reset is
therefore never taken again after the reset, and every read that returns a
word waits for the word of its own request.

One-domain resets
~~~~~~~~~~~~~~~~~

``rst_dsp_n`` alone
    ``RUN`` is 0 from reset. Every coefficient returns to its default, every
    loop is frozen, ``afe_phase_code`` holds its reset value (0), ``PCNT`` is
    held at 0 and ``rs_valid`` stays low. The pclk side sees ``DSP_RST_P``,
    sets the sticky ``STATUS.DSP_RESET_SEEN``, drops any configuration
    transfer in flight, ends any access that needs clk_dsp with
    ``apb_pslverr`` and zero data, aborts a capture (``CAP_STATUS.BUSY`` falls)
    and restarts the walker. When the walker's ``CONFIG_DONE`` is taken with
    ``RUN`` = 0, every loop loads its seeds once and ``RUN`` becomes 1 at that
    edge.

``presetn`` alone
    The registers return to their defaults and the walker carries the defaults
    to clk_dsp. ``CONFIG_DONE`` taken with ``RUN`` = 1 does nothing, so the
    coefficients keep their adapted values. The freeze bits return to 1, so
    every loop stops adapting until firmware clears them. The frozen timing
    loop ramps at its measured frequency ``FREQ`` (section Frozen loop), so
    the code follows a far end up to 200 ppm off and the block keeps its
    symbol alignment while firmware writes ``CTRL`` and ``FRAME`` again, for
    as long as ``FREQ``'s error allows. In the model that is 2 ms from
    20,000 cycles after Start-up's step 5 at every detector gain and from
    8,200 cycles at the gains of 3 and 6, and less before (section Frozen
    loop; integration notes, section Refresh).

``RUN`` is what makes the first power-up behave like ``rst_dsp_n`` alone: the
seeds load once the whole configuration has arrived.

Scan
----

Scan flops are ``sg13g2_sdfrbpq_1``, swapped in after the floorplan and stitched
by location after the first global placement. There are eight chains: chains 0
to 6 on clk_dsp and chain 7 on pclk, so no chain mixes clocks. ``scan_en``
opens every clock gate, and ``scan_mode`` bypasses the reset synchronizers. No
chain ends on a synchronizer's first stage. The RTL carries the scan ports,
with ``scan_out`` tied low until stitching. The reset bypass is a gate-level
multiplexer that could glitch while ``scan_mode`` changes. ``scan_mode`` is
static in both operation and test, and is changed only with both resets
asserted.

Floorplan
---------

The outline was fixed at RTL freeze from the frozen scan netlist. Its 36,690
cells fill 564,311 um2 when every flop is counted at the area of its scan twin,
and the four SRAMs of 784.48 x 191.34 um add 600,410 um2. At a starting
utilization of 54% and 1.3:1 this gives the core and die below, which the
floorplan settings hold as numbers. A new netlist therefore no longer moves
the die, the pins or the hand-off LEF.

============================ ==================================================
item                         size
============================ ==================================================
core                         1,674.72 x 1,288.98 um (3,489 sites by 341 rows)
core to die margin           9.60 um east and west (20 sites), 7.56 um north
                             and south (2 rows)
die                          1,693.92 x 1,304.10 um, 2,209,040 um2
============================ ==================================================

The floorplan script reports the utilization that the netlist gives in this
outline and stops with an error above 58%. The floorplan check in CI holds the
placed design, with its port buffers, ties and electrical repairs, to the same
bound. The frozen netlist gives 54.0% at the floorplan, 55.5% placed and 57.1%
routed (sign-off runs 10 and 11). To see that the bound leaves a layout that still closes, the same
netlist was laid out once in a core shrunk to 1,616.16 x 1,243.62 um, which
gives 57.9% at the floorplan: it reached 61.7% after the repairs at global
route, with no overflow, +0.37 ns of setup and +0.10 ns of hold slack there,
and the detailed router left no violation. The bound thus admits about 7%
more cells than the frozen netlist, which is what a change of synthesis
settings alone can add, and a netlist that grows beyond it needs a new
outline and a new review of the floorplan. Release 1.7's RTL placed at 58.0% and release 1.8's at
58.1% with synthesis at medium effort; from release 1.8 ``rxdsp`` is
synthesized at high effort, which gives 55.7% at the floorplan and 57.5%
placed (run record Release 1.8).

================= ===========================================================
region            contents
================= ===========================================================
northeast         SRAM column, flush with the north and east core edges: two
                  facing pairs, the lower macro of each pair mirrored (MX) so
                  both face a shared channel of about 60 um that holds the
                  write, read-data and multiplexing registers of the capture
southwest         ``u_adc_front``, ``u_dfe`` and ``u_timing`` beside the AFE
                  pins and the clock corner, and ``u_mse`` beside the ``ERR``
                  registers of ``u_dfe``
south centre      ``u_ffe``
southeast         ``u_demap`` and the RS output registers at the south end of
                  the east edge, below the SRAM column
west, northwest   ``u_echo``, under the ``tx_copy`` pins
north centre      ``u_regs``, under the APB and scan pins
================= ===========================================================

The units are not fenced, and the placer departs from this table where the
data flow pulls harder than the pins. In the layout of release 1.2 (README
picture), which placement priced for power as well, ``u_echo`` fills the
south, ``u_ffe`` the west centre and ``u_dfe`` the northwest, with
``u_timing`` and ``u_adc_front`` between them and ``u_mse`` north of centre.
The AFE pins still meet ``u_adc_front`` and ``u_echo`` at the southwest, and
no path between units has failed timing, so the departure was kept.

Every input port drives one buffer beside its pin. The hand-off model lumps
the net behind each pin into one capacitance, which holds only for a short
net. Timing-driven placement may buffer an input next to its loads before the
port buffers are added, and that buffer then stands as the port's, so after
the tree's repairs every input's single buffer that lies over 50 um from its
pin is moved back beside it and kept there. In release 1.2 this moved the 12
``tx_copy`` buffers from ``u_echo``, 0.5 mm to the south.

Macros keep a halo of 20 um on their outer sides and about 2 um on the pin
side, so each channel holds about 12 rows. The column is about 805 x 925 um:
four macros of 191.34 um, two channels of 60 um and 40 um between the pairs.

The channels were left without soft blockages: the placer filled them with
569 and 662 cells of the capture block and only 23 others, so nothing had to be
kept out.

Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip.

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps. The TopMetal1 straps are also the block's supply pins.

=================== ============ ============ ====================================
layer               width        pitch        connection
=================== ============ ============ ====================================
Metal1 rails        0.44 um      3.78 um      to every TopMetal1 strap of the net
                                              by a stack of Via1 to TopVia1
Metal5, core        2.00 um      151.2 um     to every TopMetal1 strap of the net
                                 a net
Metal5, over SRAMs  2.00 um      20 um a net  the macros' Metal4 pins below and
                                              the TopMetal1 straps above
TopMetal1           2.20 um      75.6 um a    the block's supply pins
                                 net
=================== ============ ============ ====================================

VDD and VSS alternate, so a TopMetal1 strap of the other net lies every
37.8 um, and there are 22 straps of each net. In the core the first Metal5
strap is VSS, 32.13 um above the core edge, with VDD 71.82 um above it. Each
lies midway between two rails, so that no rail's via stack of either net
passes under it. West of the SRAM column the core straps end at the column's
halo.

We size the grid for 50 mA a net. The sign-off run's workload takes 42.5 mW
at the typical corner, and the router's estimate with every net toggling 0.2
times a cycle gives 53.9 mW at the slow corner, which is 50 mA at 1.08 V.

* TopMetal1 straps. Each of the 22 straps of a net carries about 2.3 mA, and
  TopMetal1 allows 15 mA per um, so electromigration asks for 0.15 um. The
  width of 2.2 um is set by the vias instead: it holds the two TopVia1 cuts of
  each rail's stack and leaves room for the chip's TopVia2 cuts of 0.9 um. At
  a pitch of 75.6 um (20 rows) a rail between two stacks of its net drops
  0.04 mV at the middle, and the stacks take 2.2 um in 37.8 um, or 6%, of the
  Metal2 and Metal4 tracks. A wider pitch would return some of those tracks,
  which global routing does not need, so we keep the pitch that also lets a
  chip grid at 75.6 um join every strap.
* Via stacks. Each net has 2,722 stacks from its rails to TopMetal1, so a
  stack carries about 18 uA. A stack has five Via1 cuts at the kit's DC limit
  of 0.4 mA each and two TopVia1 cuts at 1.4 mA each, so it runs below 1% of
  its limit, and the rails need no intermediate strap to share the current.
* Metal5 core straps. They tie the TopMetal1 straps of a net together across
  the core, so that the grid stays a mesh where the chip joins its TopMetal2
  to only some of the block's straps. If every other TopMetal1 strap of a net
  were left unfed, each unfed strap's 2.3 mA (50 mA over 22) would cross to
  its two neighbours over the 8 Metal5 straps of the net, 0.14 mA each way.
  At 2 mA per um of width, electromigration asks for 0.07 um. The 2.0 um
  width is set by resistance instead: a 75.6 um run at 0.103 ohm a square is
  3.9 ohm, which drops 0.55 mV (0.05% of the supply) at that current. The
  rails share that path, since they join every TopMetal1 strap of their net.
  Fed at 187 points a net (every other TopMetal1 strap, at a 75.6 um pitch of
  the chip's straps), sign-off gave 0.100% on VDD and 0.113% on VSS with the
  Metal5 core straps, against 0.103% and 0.113% without them, so their part
  in the static drop is small. We keep them as the plan's second path between
  the supply pins: their cost in routing and timing was nil (run 10 of the
  run records).
* Metal5 tracks. With its spacing a 2.0 um strap covers six tracks of
  0.42 um, so the pair in each 151.2 um (360 tracks) takes 3.3% of Metal5.
  Global routing already holds back 15% of that layer for wires it cannot
  foresee.

Static IR drop must stay within 3% per rail, measured with ideal supplies at
the block's TopMetal1 pins. At the chip the drop of the chip's own grid down to
those pins adds to it, so the chip's budget must leave the block its 3%.

Clock tree
----------

The farthest loads, the upper SRAM channel, are about 2.2 mm from the corner
pin. We planned a trunk on Metal4 and Metal5 east along the south edge and
north along the west edge, with a branch to the two SRAM channels, at about
0.35 ns/mm for an estimated insertion delay of 1.9 to 2.1 ns. The tree
builder, with its root buffer at the corner pin, clusters of at most 8 sinks
(the kit's fanout limit), a 60 um cluster diameter and a skew bound of 0.4 ns,
reached 1.70 ns of insertion delay at the slow corner with derate on the first
layout. That leaves about 1 ns of the 2.7 ns limit, so the trunk is kept as
the fallback and was not built. Skew must stay within 0.6 ns. Every clock gate
drives at most 64 flops and no gate is deeper than one level.

From release 1.2 the leaves are filled toward their 8 sinks. A 60 um cluster
left about four sinks a leaf, and the leaves' switching and their buffers
were 15% of the block's power. The clusters now span up to 300 um, and the
tree aims at 0.22 ns of clock slew at the slow corner (set in the layout
constraints) instead of 0.15 ns. Sign-off holds register clock pins to 150 ps
at the typical corner, which is about 200 ps at the slow one, and the tree
reaches about three quarters of its aim. The SRAMs sit on leaves of their own
and keep their clock slew under 0.1 ns. The run record Power revision gives
the buffers by level and the sinks per leaf of each try.

SRAM read data (6.45 to 6.48 ns after ``A_CLK`` at the slow corner, 6.8 ns with
derate, setup 0.32 ns) is registered in the channel beside the pins, within one
leaf buffer of the macros' clock pins. That leaves about 0.6 ns before skew.
``A_CLK`` slew is kept under about 0.1 ns since address hold grows with it,
and hold padding into the macros is sized for 1.2 ns.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast
corner:

============================= =====================================================
item                          budget
============================= =====================================================
clk_dsp                       8.0 ns, uncertainty 0.24 ns setup, 0.05 ns hold
pclk                          20.0 ns, uncertainty 0.6 ns setup, 0.05 ns hold
scan shift                    40 ns on both clocks
``afe_adc_data``              input 3.2 ns, against the clock pin
``afe_phase_code``            output 3.2 ns, against the clock pin
``tx_copy``                   input 4.0 ns
``rs_*``                      output 4.0 ns
``apb_*``                     input and output 9 ns
clk_dsp insertion delay       at most 2.7 ns
clk_dsp skew                  at most 0.6 ns
decision loop                 one cycle, no exception
timing-recovery latency       at most 9 cycles (8 planned)
============================= =====================================================

The AFE ports are timed against the clock pin, so the tree's insertion delay is
spent out of their budgets. The other ports count from the mean arrival at their
registers. Minimum input and output delays are 0 ns, so the ADC inputs need
about 1.7 ns of hold padding at the fast corner, which still leaves about 2 ns
of setup slack.

Power
-----

Power is judged on the sign-off workload (the testbench's ``workload`` run,
every loop adapting) at the typical corner with extracted parasitics, and
must stay at or below 38.7 mW, 10% under release 1.1's 43.0 mW. Glitches are
not counted. The operating configuration (``CTRL[4:0]`` = 0x07, stored case
``steady``) is measured the same way with no limit.

Registers clocked in every cycle dominate, at about 7.5 uW each in the
datapath, followed by the datapath logic and the clock tree. Three measures
serve the goal:

* The transmit buffer is written one word a cycle through its own clock gates,
  with gated write data (section Transmit copy).
* The tree fills its leaves toward eight sinks (section Clock tree).
* Placement, the tree and timing repair price power with the workload's port
  activity, a window of 2,050 cycles of training from the ``workload`` run on
  the RTL, and setup repair gives slack beyond its target back for area and
  power. The setup repair after global route leaves the activity aside, since
  with it the repair held early inputs back against glitches with about 950
  cells, which the zero-delay figure counts only as cost (run record Release
  1.7).
* The timing loop's frequency measurement (section Frozen loop) clocks its
  mark registers only in every 16th running cycle, its block registers and
  ``FREQ`` only at a block's end or a load, and the frozen ramp's fraction
  register only while the loop is frozen, each through a clock gate of its
  own.

Gating the held loops further and restructuring arithmetic for glitches do
not move the workload's figure, since a held loop already stops its
coefficient clock and glitches are not counted, so neither was done.

Compact derivative
------------------

A cost-down version of the PHY die reserves 16% less area for the receive
DSP. The level ``rxdsp_compact`` lays the RTL of ``rxdsp`` out in a smaller
outline, with spare cells in the base layers for later metal-only fixes. The
RTL, ``design.json`` and the testbench are the ones of ``rxdsp``, so the two
levels have the same function bit for bit. Up to release 1.5 both were laid
out from one synthesized netlist. From release 1.6 the compact level has a
synthesis of its own. Release 1.6 priced switching power in it, because its
power goal had the least margin; from release 1.7 it runs at the higher
effort instead, which gives the smaller netlist, because the release 1.7
timing loop took the level over its utilization bound at the medium effort
(section Outline below, tools notes). Both levels are signed
off side by side, each with its own layout settings (``flow/rxdsp_compact.tcl`` is read after the shared
``flow/settings.tcl``), sign-off configuration and build folders.

Outline
~~~~~~~

The netlist fills 586,147 um2 with every flop counted at its scan twin's area,
and the SRAMs add 600,410 um2, so 1,186,557 um2 in all. At about 66% starting
utilization and 1.3:1 this asks for 1,528.8 x 1,176.0 um, which we round down
to whole sites and rows. Release 1.2's margins of 20 sites and 2 rows are
kept.

============================ ==================================================
item                         size
============================ ==================================================
core                         1,528.32 x 1,175.58 um (3,184 sites by 311 rows),
                             1,796,666 um2
die                          1,547.52 x 1,190.70 um, 1,842,632 um2
goal                         at most 1,850,000 um2 of die
utilization at the floorplan 66.0%
utilization bound            70%, for the floorplan stop and the floorplan
                             check
============================ ==================================================

The goal leaves 7,368 um2 of die beyond this outline, which is one row or 12
site columns, so the outline cannot grow to relieve congestion. The bound of
70% follows from the first layout: placement added port buffers, ties, electrical
repairs and the spare cells and reached 68.8%, and the bound leaves 1.2
points above that, as 58% does above the 56.8% that ``rxdsp`` places at.
Utilization is not among the locked limits, since the sign-off command
measures it over the bounding box of the cells.

The release 1.7 timing loop adds 165 registers and about 19,000 um2 of placed
cells. At the medium synthesis effort the level then placed at 70.2%, over
the bound, and the CI floorplan check failed. The bound and the outline stay
as derived; the level's synthesis runs at the higher effort, whose netlist is
12,900 um2 smaller, and it places at 69.6% (run record Release 1.7).

The SRAM column is release 1.2's, flush with the north and east core edges.
With its halo it covers about 804 x 945 um, from x = 723.8 um to the east core
edge and from y = 237.8 um to the north core edge (core coordinates), so it
leaves a west part of 723.8 x 1,175.6 um and a strip of 804.5 x 230.2 um under
the column. Outside the column and its halo there are about 1,036,000 um2 of
rows for about 620,000 um2 of cells, a local density of about 60% where
release 1.2 had about 44%.

The units are not fenced, as in ``rxdsp``. We expect the same regions as in
the table of the section Floorplan: the front end, timing recovery and DFE
toward the AFE pins and the clock corner, ``u_regs`` under the APB pins,
``u_demap`` and the RS output registers in the strip by the RS pins, and the
capture registers in the channels.

Pins
~~~~

Every signal pin keeps its edge, layer, shape and offset from the southwest
die corner, so the AFE and PCS wiring of the chip top carries over. The south
row (``clk_dsp``, ``afe_*``) is unchanged. The north row keeps its x offsets
(11.52 to 597.12 um) and moves with the north edge to y = 1,190.70 um, and
ends west of the column's halo at 733.4 um. The RS pins keep their offsets of
49.56 to 95.76 um from the south end of the east edge, below the column.
``make pin-compare`` holds each level's final DEF to release 1.2's pins.

Power grid
~~~~~~~~~~

Layers, widths, via rules and the Metal5 straps are release 1.2's (section
Power grid). TopMetal1 keeps its pitch of 75.6 um a net, but the two nets no
longer alternate. In release 1.2 the straps alternate every 37.8 um, so the
rails of one net end up to 74 um beyond the last strap of that net, and its
worst static drop sat at such a rail end, at the ``tx_copy`` buffers in the
northwest corner. In the compact level each VSS strap has its VDD strap
5.0 um to the east (a gap of 2.8 um), and the 21 pairs are centred on the
core, 8.16 um from its west edge. Every rail end then lies within 13.2 um of a
strap of its own net, and the farthest point of a rail from its net stays
37.8 um, as before. Each of the 21 straps of a net carries about 2.4 mA at
50 mA a net, against 2.3 mA in release 1.2.

Spare cells
~~~~~~~~~~~

Spare cells are placed in groups on a grid of 8 columns by 6 rows over the
core. A grid point is kept when both rows of its group fit outside the SRAMs
and their halos, which leaves 32 groups: 24 in the west part, 4 in the strip
and 4 in the channel of the lower SRAM pair. A group holds two rows:

============================== ===== ============================================
cell                           count connection
============================== ===== ============================================
``sg13g2_nand2_1``             2     inputs to the group's tie-low net, output
                                     open
``sg13g2_nor2_1``              2     the same
``sg13g2_inv_1``               2     the same
``sg13g2_inv_4``               1     the same
``sg13g2_mux2_1``              1     the same
``sg13g2_a21o_1`` (AND-OR)     1     the same
``sg13g2_buf_2``               1     the same
``sg13g2_buf_8``               1     the same
``sg13g2_slgcp_1``             1     ``CLK`` on clk_dsp, ``GATE`` on ``scan_en``,
                                     ``SCE`` low
``sg13g2_sdfrbpq_1``           2     clocked by the group's gate, ``D`` low,
                                     ``RESET_B`` high, ``SCE`` on ``scan_en``,
                                     stitched into a clk_dsp chain
``sg13g2_tielo``,              1, 1  the group's ties
``sg13g2_tiehi``
============================== ===== ============================================

The 32 groups hold 448 cells besides their 64 ties, 1.2% of the block's
logic cells. They are placed after the first global placement and before
the scan stitch, on legal sites, and fixed, so that the second placement moves
the logic around them. The gates and ties are dont_touch and stay outside the
chains. The flops are not dont_touch, because the tree builder must reach
them through their gate, and they are stitched like every other flop, so a
fix that takes one into use keeps full scan. The clock gate passes the clock
only in shift, so the spare flops draw no clock power in function.

The gate latches ``GATE`` or ``SCE``, so either pin can hold it open in
shift. We put ``scan_en`` on ``GATE`` and tie ``SCE`` low, the reverse of
the usual test connection, because the timer takes a clock gate whose
``GATE`` is tied low as stopped whatever ``SCE`` is. With ``GATE`` tied low
the spare flops were untimed in shift as well, and the 52 scan inputs that
they drive were unconstrained in both modes (run 20). A metal fix that takes
a group's flops into use moves ``scan_en`` to ``SCE`` and puts its enable on
``GATE``.

Clock tree
~~~~~~~~~~

The root stays at the southwest corner, and up to release 1.6 the tree
settings were release 1.2's. The far corner of the column is about 2.7 mm from the clock pin,
against 2.96 mm in release 1.2, so we expected a shorter insertion delay. It
came out 49 ps longer (1.647 ns at the slow corner, run 21), with the leaves
less full than in release 1.2 (5.63 sinks a leaf on clk_dsp against 5.98),
and well within the limit of 2.7 ns.

The compact level aims its leaves at 0.20 ns at the slow corner and lets a
leaf cluster span up to 450 um (``flow/rxdsp_compact.tcl``). From the layout
constraints' 0.22 ns the tree aimed at 169 ps, which came to 104 ps at the
typical corner against sign-off's 150 ps, so the tree was sized beyond
need; with 0.20 ns the typical-corner slew is about 120 ps. At the tree's
default span of 300 um the leaves of clk_dsp held 6.1 sinks on average on
the release 1.8 placement (707 buffers, 39.05 mW on the workload). At 450 um
they hold 6.9 (533 leaves, 637 buffers), and the level takes 38.55 mW
against the goal of at most 38.7 mW (run record Release 1.8). The other
levels keep release 1.2's settings, since they meet the goal with them.

Release 1.9's netlist at the same settings took 39.00 mW, and spans of 350
to 550 um 38.87 to 39.36, so the tree was not what moved. The compact core is
70% full, and at the shared global-placement density of 0.62 the placer
spread the units over it; the same netlist on ``rxdsp`` took 38.25 mW, and
most of the difference was switching on longer nets. The compact level
therefore places at a density of 0.68, which took the workload to 38.58 mW
with setup and hold met (run record Release 1.9).

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture registers of a pair sit in the channels between the macros, but
the placer need not keep each in its own pair's channel: in one trial layout a
write-data register of the upper pair stood in the lower pair's channel, and
its net, with a scan connection, ran about 2 mm. Detailed routing can make
such a net longer than its global route, and sign-off's slow corner takes 1.12
times the extraction rules' capacitance. On the first release 1.7 layout one
such output came to 300.6 fF against its limit of 300 fF, where the router's
own figures met it. From release 1.7 the compact level therefore repairs its
routed database before the final stage (``flow/5_repair.tcl``): against the
router's own extraction, with 12% of each capacitance limit in hand, moving
only new and resized cells and routing only the changed nets. On the release
1.7 layout it resized one cell and added one buffer (run record Release 1.7).
ECO 2 starts from the compact final DEF, after this repair.

ECO 2: offset-binary ADC samples
--------------------------------

The cost-down PHY die pairs the compact derivative with an AFE whose ADC codes
each sample in offset binary, where 0x80 is zero, 0x00 is -128 and 0xFF is
+127. The level ``rxdsp_compact_eco2`` (release 1.4) takes these samples. The
base layers of the compact derivative are fixed, so the level is built on the
routed compact database as a metal-only change, with the spare cells that were
placed for such fixes. ``rxdsp`` and ``rxdsp_compact`` keep two's-complement
inputs. Up to release 1.5 the base was release 1.3's compact layout. Release
1.6 lays the compact level out again from the repaired RTL, and the same ECO
stage is applied to that layout. The three levels are
built and signed off side by side.

Conversion
~~~~~~~~~~

An offset-binary code becomes the two's-complement code of the same value
when its MSB is inverted. Each lane's MSB, ``afe_adc_data[8i+7]`` for i = 0
to 5, is inverted ahead of the ADC input register ``adc_q`` (``ADC_Q`` in
section Datapath). From ``adc_q`` on, the level sees exactly the values of
release 1.3 for the same samples: offset and echo removal, the capture buffer as read
over APB, every loop and the status registers. Firmware does not change.

* The reset value of ``adc_q`` is unchanged.
* The scan path of ``adc_q`` is unchanged. The inverter sits on the port side
  of ``D``, and the flops keep their ``D`` and ``SCD`` wiring in shift.

In the RTL the change is one line of ``rxdsp_adc_front``: ``adc_q`` loads
``afe_adc_data`` with bits 7, 15, 23, 31, 39 and 47 inverted. ``rtl/`` and
``tb/`` stay those of release 1.3, so the line is kept as a patch
(``eco/eco2/rtl.patch``) that the build applies to a copy under ``build/``.
That copy is synthesized with the release's synthesis script. Its netlist is
the level's synthesized netlist for the equivalence check, the gate-level
runs, the size check and the early sign-off in CI. The layout does not use it.

Levels
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - item
     - ``rxdsp``
     - ``rxdsp_compact``
     - ``rxdsp_compact_eco2``
     - ``rxdsp_sram2048``
   * - release
     - 1.2
     - 1.3
     - 1.4
     - 1.5
   * - die (um)
     - 1,693.92 x 1,304.10
     - 1,547.52 x 1,190.70
     - as release 1.3
     - 1,495.20 x 1,149.12
   * - capture SRAMs
     - four 512x64
     - four 512x64
     - four 512x64
     - one 2048x64
   * - RTL
     - ``rtl/``
     - ``rtl/``
     - a copy of ``rtl/`` under ``build/`` with ``eco/eco2/rtl.patch``
     - ``rtl/`` with its own capture unit and wrapper, from ``design_sram2048.json``
   * - ADC coding
     - two's complement
     - two's complement
     - offset binary
     - two's complement
   * - spare cells
     - none
     - 32 groups, all free
     - six inverters taken
     - 29 groups, all free
   * - built by
     - synthesis and the layout flow
     - the same RTL, synthesized for power, in its own outline and grid
     - the ECO stage on the routed compact database
     - its own synthesis and layout

Netlist change
~~~~~~~~~~~~~~

Six spare inverters are taken into use. No cell is added, removed, moved or
resized. For each MSB the output net of its port buffer is cut from its loads
and connected to the input of a spare inverter, whose input leaves the
group's tie-low net (``spare_NN_lo``). The inverter's output then drives the
loads that were cut off.

Each port buffer sits at the south edge beside its pin and drives a net of
600 to 700 um to the first of the hold delay cells in front of its ``adc_q``
flop. The hold chains and the ``adc_q`` flops lie at x = 437 to 630 um and
y = 302 to 355 um. For each MSB we take the group nearest that path, and of
the candidates (groups 00 to 03 in the south row, 08 to 11 in the row above)
groups 10 and 11 lie next to the hold chains. With the inverter there, the
long net keeps the port buffer of release 1.3 as its driver and nearly its
length, and each inverter drives a short net of at most about 130 um into the
first hold cell. The stage takes:

======== =================== ===================== ==============================
MSB      port buffer         spare                 new net, to
======== =================== ===================== ==============================
bit 7    ``input8141``       ``spare_10_inv4``     ``eco2_msb_7``, ``hold10894``
bit 15   ``input8102``       ``spare_10_inv1_b``   ``eco2_msb_15``, ``hold10885``
bit 31   ``input8120``       ``spare_10_inv1_a``   ``eco2_msb_31``, ``hold10900``
bit 23   ``input8111``       ``spare_11_inv1_b``   ``eco2_msb_23``, ``hold10888``
bit 39   ``input8128``       ``spare_11_inv1_a``   ``eco2_msb_39``, ``hold10882``
bit 47   ``input8137``       ``spare_11_inv4``     ``eco2_msb_47``, ``hold10879``
======== =================== ===================== ==============================

A group holds two ``sg13g2_inv_1`` and one ``sg13g2_inv_4``, so each group's
``inv4`` takes the lane with the longest new net (bits 7 and 47). Groups 10
and 11 have no inverter left. A NAND2 or NOR2 with its inputs joined is the
fallback inverter, should a spare's pins prove unreachable. A metal-only
change cannot resize, so a timing or slew miss is answered with another spare,
never with a new cell. The spares left by kind are listed in the run record
and the integration notes.

Layout
~~~~~~

The ECO stage starts from the routed compact database, which make rebuilds,
and first checks its final DEF digest against the compact level's sign-off.
There
is no placement, buffering, resizing, diode or filler change, because each of
them adds or moves a cell.

Only the changed nets are routed, and every other net is held. An incremental
detailed route of the whole database also moves neighbouring nets and clock
trunks, whatever is marked fixed. In ECO 1 this left 1,867 nets with other
wires and the decision loop 0.11 ns slower (run record ECO 1 sign-off). The
stage therefore loads the DEF into a scratch session in which every unchanged
net is special, with its shapes as special wiring. The changed nets are routed
there, and their wiring is spliced into the patched DEF. Note that the
reconnection must come after the incremental global route has started,
because the router records only the nets changed after that. A database or
DEF is saved after each step.

Special wiring carries no non-default rule. The clock tree's nets are routed
at the spacing of their rule, which is wider than the layer's own, so in the
scratch session their held shapes are grown by the difference. A first route
without this ran new wires 0.22 um from the clock root on Metal5, inside the
rule's spacing, and the clock's insertion grew by about 10 ps. The stage now
fails when the final check finds metal inside such a spacing.

A new wire that breaks the antenna rule is fixed in metal, by the detailed
router's metal bridges or by a route with a shorter low-layer segment. A diode
or a repeater is never used, since each is a cell. Metal5 is the top signal
layer, so a violation on it is rerouted.

The DEF carries no dont_touch, so the stage sets it again on the spare gates,
the taken inverters, the ties and the tie nets when it reads the spliced DEF
back into a database.

At most 24 nets may be rerouted: the six port-buffer nets, the six inverter
outputs, the tie-low nets of the groups used, and a few nets that the router
must open. A held net that has to open is released alone and recorded. A
signal net whose Metal1 or Metal2 wiring crosses a reconnected spare, grown by
one track, is released in the same way, because its held shapes can shut in
the spare's pins. The
stage writes the count of rerouted nets, taken from the spliced DEF.

Sign-off
~~~~~~~~

The level has its own sign-off configuration and locked limits, which are
those of ``rxdsp_compact``, and its own layout, sign-off and view folders under
``build/``. Its design is the patched copy and its synthesized netlist is that
copy's, so these two settings stand in each level's own configuration, not in
the shared file. The equivalence check compares the final netlist with the
patched copy's synthesized netlist, and the RTL checks read the patched RTL.

The locked limits carry the die area and power goals of ``rxdsp_compact``,
and the level's configuration adds the ECO's own goals. The frozen check
starts from the compact final DEF and holds:

* the base layers, since the change is metal-only,
* the clock tree, since the compact level's port budgets and hold rest on its
  arrivals,
* the ports, pins, pin order and outline, since the cost-down die's top is
  wired to them,
* TopMetal1 and TopVia1, which carry only the supply grid.

============================================ ======================
goal                                         bound
============================================ ======================
cells added, removed, resized or moved       0 each
nets rerouted                                at most 24
die area                                     at most 1,850,000 um2
power on the sign-off workload               at most 38.7 mW
============================================ ======================

The compact layout of release 1.3 took 38.56 mW, so the six inverters and
their wires had 0.14 mW in hand. Release 1.6's figures are in its run record
(Release 1.6: the four levels signed off).

Masks
~~~~~

A layer-by-layer XOR of the ECO's GDS against the compact GDS
(``make LEVEL=rxdsp_compact_eco2 mask-list``) lists the layers that differ,
which are the masks to be made again. Only metal and via layers may differ.
We expect Metal1 to Metal5 and Via1 to Via4 at most, since TopMetal1 and
TopVia1 carry only the supply grid and the frozen check holds them. The list
from the run goes into the integration notes. To show that the comparison
works, it is run once against a copy of the compact GDS with one cell moved,
and must fail there.

Verification
~~~~~~~~~~~~

The model, the channel generator, the stored cases and the testbench's
reference model stay two's complement. They describe the block from ``adc_q``
on, and ``rxdsp`` and ``rxdsp_compact`` still replay them. Only the patched
testbench (``eco/eco2/tb.patch``) converts, by inverting each lane's MSB on
its way into the port of the design under test. Every case of release 1.3
therefore replays on the patched RTL and on the level's netlists with the same
expected outputs, and the unpatched testbench still runs on
``rxdsp_compact``.

The testbench already has the twelve runs that sign-off allows, so the
directed check of the coding sits inside the patched capture run:

* 0x00, 0x7F, 0x80 and 0xFF at the port on each lane in turn,
* six distinct codes on the six lanes at once.

Read from the capture buffer over APB, 0x00, 0x7F, 0x80 and 0xFF must come
back as -128, -1, 0 and +127, each in the lane that carried it. The patched
testbench must fail on the unpatched RTL (the inversion dropped) and on a copy
that inverts bit 6 of a lane instead. Both runs are recorded in the run
record, since the sign-off mutants are drawn at random and need not hit the
inversion.

One-SRAM derivative
-------------------

The level ``rxdsp_sram2048`` holds the capture buffer in one
RM_IHPSG13_1P_2048x64_c2_bm_bist instead of four 512x64 macros. There is one
macro to test and repair instead of four, 108,800 um2 less macro area
(491,634 against 600,410 um2), no bank multiplexing, and a smaller outline.
At the ports it is release 1.3 cycle for cycle: the capture depth, the word
layout, the register map, ``apb_pready`` and the refuse window do not change,
and the testbench and its reference model of release 1.3 pass on it
unchanged. It is for a PHY die whose AFE codes two's complement, as for
releases 1.2 and 1.3; the offset-binary die stays with release 1.4.
``rxdsp``, ``rxdsp_compact`` and ``rxdsp_compact_eco2`` stay exactly as
released and are built and signed off beside it. The table in section ECO 2,
Levels, compares the four levels.

Macro and read timing
~~~~~~~~~~~~~~~~~~~~~

The macro is 784.48 x 626.70 um, with every signal pin within 45.5 um of its
south edge. Its byte masks are tied to ones, its BIST inputs to zero and
``A_DLY`` to one, behind the level's own wrapper ``rxdsp_sram2048``. The
address is the capture address [10:0].

The kit's slow Liberty gives 9.0 ns from ``A_CLK`` to ``A_DOUT`` (6.42 ns for
the 512x64), about 9.45 ns with the 5% derate, so a read cannot complete in the
8.0 ns period. Its write setup and hold are the 512x64's.

Release 1.3 registers the macro inputs in the channel, so with ``read_start``
high in cycle ``R`` the input stage loads at edge ``R+1``, the macro reads at
``R+2``, and ``read_data`` and ``read_done`` load at ``R+3``. This level drops
that input stage for every access. The macro's enable, write enable, address
and write data come straight from the registers that fed it (the capture
pipeline's last stage, and ``read_start`` and ``read_address`` of the register
block) through the write/read select, where a write wins. Every access, write
or read, reaches the macro one edge earlier than in release 1.3:

============================ ================== ==================
event                        release 1.3        ``rxdsp_sram2048``
============================ ================== ==================
``read_start`` high          cycle ``R``        cycle ``R``
macro reads                  edge ``R+2``       edge ``R+1``
read-data register loads     edge ``R+3``       edge ``R+3``
``read_done`` rises          edge ``R+3``       edge ``R+3``
capture word ``w`` written   edge ``E+w+4``     edge ``E+w+3``
============================ ================== ==================

Writes and reads keep their order against each other, so the captured words,
the read results and the refuse window are those of release 1.3. The
read-data register is enabled by the second stage of the read pipeline, as in
release 1.3, which gives the read two cycles from ``A_CLK`` through ``A_DOUT``.

Two-cycle exception
~~~~~~~~~~~~~~~~~~~

The path from the macro's clock through ``A_DOUT`` to the read-data register
``u_capture.read_word`` has ``set_multicycle_path -setup 2`` and ``-hold 1``,
with its reason, in ``constraints/sram2048/read_path.sdc``. The level's
functional SDC and its layout SDC both source it, since the layout stages read
the layout SDC and not the functional one. Timed in one cycle, the path misses
by 1.87 ns on the final layout (run record 26), all of it inside the macro, and repair
would chase it. Shift has 40 ns and no exception. The
released levels' SDC does not source the file, because the exception would
match nothing there. Every other macro path keeps one cycle.

The exception holds only while both of these hold:

* the macro is not accessed in the cycle after a read, so ``A_DOUT`` stays
  stable over both cycles, and
* the read-data register loads exactly two edges after the edge at which the
  macro reads, and at no other edge.

Three assertions in the capture unit state them: ``a_no_access_after_read``,
``a_load_two_edges_after_read`` and ``a_load_only_after_read``. They run in
every simulation of the level's RTL, which is sign-off's testbench runs and
the level's own read simulation (section Verification below). Sign-off's
mutant runs read the RTL without assertions, and the gate-level runs have
none. Each assertion is seen to fail on a copy of the unit that breaks its
condition: the load one edge early trips both load assertions, and an access
in the cycle after a read trips ``a_no_access_after_read``. The register block already keeps the condition. APB transfers
are sequential and a read holds ``apb_pready`` low until its word returns, so
no second read or arm can follow within that cycle. The next ``read_start``
can rise in cycle ``R+5`` at the earliest, so the macro's next read is at
``R+6`` or later. A read taken with an arm is refused, and an arm taken a
cycle after a read writes first at ``R+4``, after the load at ``R+3``. A ``presetn`` reset in a
read comes nearest, because ``presetn`` alone lets a read reach clk_dsp while
a capture runs; it is one of the cases of the level's own short simulation
(section Verification below).

Selection
~~~~~~~~~

The testbench instantiates ``rxdsp`` and overrides no parameter, so the level
is chosen by its own design file, ``design_sram2048.json``. It lists the
released files with two replaced: ``rtl/sram2048/rxdsp_capture.sv`` (the
module ``rxdsp_capture`` for one macro) and ``rtl/sram2048/rxdsp_sram2048.sv``
(the wrapper). ``rxdsp``'s RTL, design file and synthesized netlist do not
change. The level has its own synthesis (``build/synth-sram2048``), with
``constraints/sram2048/func.sdc``, and its own layout, sign-off, check and view
folders.

Outline
~~~~~~~

Release 1.3's routed cells take 657,925 um2 with the spares. The macro with a
20 um halo on its west side and 2 um on its pin side covers 804.48 x
628.70 um = 505,776 um2. At about 1.3:1 with the compact level's margins of 20
sites and 2 rows, a core of 300 rows and 3,075 sites leaves 1,168,008 um2 of
rows beside the macro, a local density of about 56% (compact: 58%).

============================ ==================================================
item                         size
============================ ==================================================
core                         1,476.00 x 1,134.00 um (3,075 sites by 300 rows),
                             1,673,784 um2
die                          1,495.20 x 1,149.12 um, 1,718,164 um2
goal                         at most 1,720,000 um2 of die
utilization at the floorplan 63.3% with the macro
utilization bound            70%, for the floorplan stop and the floorplan
                             check
============================ ==================================================

The goal leaves 1,836 um2 of die beyond this outline: three site columns, and
not one row, so the outline cannot grow to relieve congestion. The bound of
70% follows from the first layout, which placed at 65.6% (with every flop at
its scan twin's area) and routed at 67.8%: it leaves 2.2 points above the
routed figure, as the compact level's bound leaves 1.2 above its 68.8%.

Floorplan
~~~~~~~~~

The macro sits flush with the north and east core edges, unrotated, with its
pins facing south, a 20 um halo on its west side and 2 um on its pin side. It
leaves a west part of 671.5 x 1,134.0 um and a strip of 804.5 x 505.3 um under
the macro.

The registers that drive the macro and load its word sit in the six rows just
under the pin-side halo (y = 487.62 to 510.30 um, die coordinates), across the
macro's width: ``stage2_word``, ``stage2_address``, ``stage2_valid``,
``read_word`` and the clock gates of the two words, 142 instances. The rows are
a placement region that holds these instances and that other cells may still
use. Without it the placer left half of the 140 registers outside, up to
450 um from the pin edge (run record 25). The floorplan check fails when one of
the 140 lies more than 30 um below the pin edge. ``read_start`` and
``read_address`` of the register block drive the enable and address through the
select from where the register block sits; the address had 5 ns to spare in
release 1.2, and these paths are timed in one cycle.

The other units are not fenced, as in the compact level, and take the places
the placer gives them. ``u_demap`` and the RS output registers sit in the strip
by the east RS pins.

Every signal pin keeps the compact level's edge, layer and offset from the
southwest die corner. The north row ends at 597.12 um, west of the macro's
halo at 681.1 um. ``make pin-compare`` holds the level's final DEF to release
1.2's pins.

The grid is the compact level's (Metal1 rails, Metal5 straps, denser Metal5
straps across the macro's Metal4 supply pins, TopMetal1 straps in VSS-VDD
pairs 5.0 um apart at a pitch of 75.6 um a net). On the narrower core there
are 20 pairs, centred 17.5 um from the west core edge.

Spare cells follow the compact level's recipe on the same grid of 8 by 6 over
the core. A group is kept when it lies outside the macro and its halo, and,
across the macro's width, more than 40 um below its pin edge, which keeps the
capture registers' rows free. The four grid points of the row just under the
pin edge fall away, and 29 groups are left, with 406 cells besides their 58
ties: 21 in the west part and 8 in the strip.

The clock root stays at the southwest corner. The macro's one ``A_CLK`` lies
about 1.1 mm east and 0.5 mm north of it.

Verification
~~~~~~~~~~~~

The testbench and its reference model of release 1.3 run unchanged on the
level's RTL, its synthesized netlist and its final netlist. They compare
``apb_pready`` with the model every cycle, and they already read across the
former bank edges (511/512, 1023/1024, 1535/1536 and 2047/0), so no full
read-back is added.

Sign-off leaves an extra bench out of a release run, so the cases nearest the
exception's condition run as the level's own short simulation of its RTL with
the assertions on (``tests/sram2048/read_tb.sv``, ``make sram2048-read-sim``).
It is one of the level's own checks, so ``make signoff`` fails when it fails,
and a CI step. Its cases are:

* ``presetn`` in a read, at points from the read's setup phase to its return,
* an arm and a second read as close behind a read as the register block lets
  them, at four phases of pclk against clk_dsp,
* reads taken at every edge around a capture's end, refused and accepted,
* ``CAP_DATA_LO`` read back to back as the poll while ``BUSY`` is 1, each
  refused at once, and the first read after ``BUSY`` falls.

It also checks on the macro's pins that each capture writes its first word at
``E+3`` and its last at ``E+2050``, that no access follows a read in the next
cycle, and that the read-data register loads two edges after each read.
``make sram2048-mutants`` runs it on two copies of the capture unit, which must
each fail on their own assertions.

A separate run of the same testbench (``make sram2048-read-sim-dsp-reset``)
pulls ``rst_dsp_n`` alone low for 0.7 to 30.3 ns at points of a read. Every
read that returns a word must return the word of its own request. The run
passes and is among the level's own checks.

History
-------

Release 1.0 (commit 5a02cb3) had no slicer-error monitor. Release 1.1 (commit
ecb4db6) added it as a scripted ECO on the routed database of release 1.0, and
the run records ECO 1 layout and ECO 1 sign-off describe how it was built and
signed off. Release 1.2 is the power revision, laid out afresh from the
folded RTL (run records Power baseline, Power revision: the tries, and Power
revision: whole sign-off). Release 1.3 (commit a345deb) added the compact
derivative ``rxdsp_compact`` beside ``rxdsp`` (run records Compact
derivative: the first layout, Compact derivative: whole sign-off and the
extra DRC rules, and Release 1.3). Release 1.4 adds ``rxdsp_compact_eco2``,
a metal-only change of release 1.3's compact layout for an AFE that codes its
samples in offset binary (section ECO 2: offset-binary ADC samples); it is
commit d40f5c6 (run record Release 1.4). Release 1.5 (commit 87ea904, run
record Release 1.5) adds ``rxdsp_sram2048``, the capture buffer in one
2048x64 SRAM (section One-SRAM derivative). Release 1.6 repairs the
handshakes after a short ``rst_dsp_n`` (section Configuration handshake) and
keeps a frozen timing loop's frequency (section Timing recovery), so that
every level is laid out and signed off again from the repaired RTL (run
record Release 1.6: the four levels signed off). Release 1.7 measures the
running timing loop's frequency and ramps a frozen loop at it (sections
Timing recovery and Frozen loop), and every level is laid out and signed off
again (run records Release 1.7: the frozen timing loop, every level laid out
again, and Release 1.7: the compact clock tree for power). Release 1.8 leaves the
loop's settling out of the frequency measurement and gives its first result
5,648 running cycles after a restart, and every level is laid out and signed
off again (run record Release 1.8). Release 1.9 replaces that measurement's
block sums with a recursive line fit through every mark since the last
timing load, whose slope ``FREQ`` follows from 5,632 running cycles after the
load (section Frozen loop), and every level is laid out and signed off again
(run record Release 1.9).
