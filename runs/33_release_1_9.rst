Release 1.9: the frequency from a line fit
==========================================

Release 1.8 ramped a frozen timing loop at ``FREQ``, the difference of two
block sums of ``P``'s marks against one reference block, over spans of
2,048, 4,096, 8,192 and then 16,384 cycles. A freeze thus ramped at the
slope over the last power-of-two span, whatever the loop had run since. In
its sweep of the quick presetn case 5 of 48 runs slipped a symbol after the
rewrite. This run records why that sweep's figures were not what they
seemed, the new measurement, and the layouts and whole sign-off of the four
levels.

The sweep's channels
--------------------

The channel's generator seeds a SplitMix64 counter with the seed times its
increment, so the stream of seed ``s + d`` is the stream of ``s`` moved on by
``d`` draws. A channel's draws per cycle depend on the data (an extra draw
for a zero symbol), and two such streams fall into step after a few
symbols. A comparison of the far-end symbols of ``Channel(seed)`` over 3,000
cycles (18,002 symbols, a Python line under ``/var/cache``, not kept) found
seeds 1000 and 1001 equal throughout, 1002 equal from symbol 20 and 1010
from symbol 86, while seeds 1047, 5 and 123457 matched seed 1000 in 34% of
the symbols, as chance gives. The 48 runs of release 1.8's sweep (seeds 1000
to 1047) therefore ran one far end and one noise sequence, nearly, under 48
sets of parameters, and the five misses, all off to one side, shared it.
Three of them froze on the first result, which ends before step 8, so step
8's load, which run 32 named as the cause, cannot have set their errors.

``scripts/quick_preset_sweep.py --spread`` (commit edf508b) gives each run's
channel its seed times 2^32, and ``scripts/freq_error.py`` (4d91f78, with the
fix of bf8d00b) does the same for its 120 runs.

With 120 independent channels (40 for each detector gain of about 1.5, 3
and 6) the release 1.8 model's ``P`` was traced at every 16th cycle from
step 5 to 45,000 cycles after it (scripts under ``/var/cache``, not kept),
and estimators of the slope were compared offline at every 128th cycle from
6,920 to 12,300 cycles after step 5, the window of ``presetn`` in the quick
case, against the 2 ms budget of 48 codes (1.57 LSB of ``P`` a cycle):

=================================== ============ ============ ============
runs with a time in the window      K = 1.5      K = 3        K = 6
whose 2 ms drift passes 48 codes
=================================== ============ ============ ============
release 1.8's ``FREQ``              16 of 40     11 of 40     11 of 40
least-squares line through every    8 of 40      0 of 40      0 of 40
mark up to that time
a Python copy of the recursive fit  7 of 40      1 of 40      1 of 40
built here
=================================== ============ ============ ============

The misses at the gain of 1.5 come from the loop's pull-in, which at
-200 ppm can still leave the phase 10 to 15 codes off 2,000 cycles after
step 5, inside the first marks. After 25,000 cycles the largest error of
release 1.8's ``FREQ`` was 2.41 LSB a cycle, in one run at the gain of 1.5,
whose reference block held that pull-in; the recursive fit's was 0.81.

The measurement
---------------

A least-squares line through every mark needs a division by a cubic in the
count of marks. A recursive fit needs none: at the ``n``-th mark the line's
position and slope move by the innovation times ``2(2n-1)/(n(n+1))`` and
``6/(n(n+1))``, which give the least-squares line exactly. Commit 3cfc375
takes each gain as two shifts of the innovation, chosen by ``n``'s octave and
the two bits below its leading one, and stops ``n`` at 1,023
(specification, Frozen loop). The first version did the update in one cycle
with four shifters and eight adders and synthesized to 40,888 cells against
38,850; the committed RTL runs it through one shifter and one adder in the
six cycles after a mark, and synthesized to 38,749 cells, 4,221 of them
registers (4,262 in release 1.8). The Python model and the bench model apply
the update at the mark, and ``FREQ`` reads the slope only at the next mark,
so the replay holds the RTL exactly.

The stored cases ``freeze_hold``, ``mse_reset`` and ``refreeze`` were written
again, and all 13 stored cases and the four long presetn cases passed on the
RTL in the simulator before any layout. A copy of the RTL with the second
quarter's first position share shifted by one bit more failed ``refreeze``
with 94 mismatches and passed ``freeze_hold``, whose far end is on
frequency. On the new model:

================================= ================================= =================================
figure                            ``quick_preset_fast``             ``quick_preset_slow``
================================= ================================= =================================
``FREQ`` at the freeze, release   1.02 LSB a cycle off              0.64 off
1.8
phase in the hold, release 1.8    -33.8 to +3.6 codes               -13.6 to +1.8 codes
``FREQ`` at the freeze            0.34 off                          0.10 off
phase in the hold                 -13.5 to +1.2 codes               -6.3 to +1.1 codes
================================= ================================= =================================

The quick presetn sweep passed 48 of 48 runs at seeds 1000 to 1047 as given
(release 1.8: 43), and 94 of 96 at seeds 1000 to 1095 spread. No run slipped
a symbol. The two misses of the spread sweep failed a check before
``presetn``: an invalid pair in the 500 cycles after step 8, with three wrong
decisions on unclipped samples in one of them (verification notes, Frozen
timing loop). ``scripts/freq_error.py`` gave the table in the specification's
section Frozen loop.

Layouts
-------

Every level was laid out from the new RTL with the committed flow. Three
layouts needed changes before they passed, and sign-off's power, slack,
electrical and clocks checks (``signoff run ... --only``) judged each try:

================================== ========== ========== ==========
workload power (mW), setup, hold   ``rxdsp``  compact    one-SRAM
(ns)
================================== ========== ========== ==========
release 1.8, run 32                38.297     38.549     37.950
line fit, one clock gate (3cfc375) 38.480,    39.025     n/a
                                   +0.503,
                                   +0.050
the adder isolated (e9b3687)       38.326,    38.744,    n/a
                                   +0.172,    +0.240,
                                   +0.084     +0.046
a gate for each group (the RTL     38.252,    39.000,    38.278,
of this release)                   +0.224,    +0.315,    +0.433,
                                   +0.074     +0.065     +0.084
placement density 0.68 (0c8b5fa)   n/a        38.575,    n/a
                                   +0.471,
                                   +0.084
================================== ========== ========== ==========

* On the first layouts, from commit 3cfc375, ``rxdsp``'s sign-off run gave
  SIGNOFF PASS (30 passed, 38.48 mW) and its own checks 8 of 8 before it was
  stopped, but the compact level took 39.03 mW.
  By class against run 32 the logic there was 0.38 mW up. Between marks the
  fit's adder had ``P[19:6]`` as its first operand, and ``P`` moves every
  cycle, so the adder and its multiplexer switched all the time. Commit
  e9b3687 holds the operands on the line and the slope between marks.
* On ``rxdsp`` the flops then drew 16.53 mW against 16.50 in release 1.8
  with 41 fewer of them: one gate opened all 117 fit registers in seven of
  every sixteen cycles. Commit 135adb2 gives the step counter, count and
  ``FREQ``, innovation, line and slope a gate each, and ``rxdsp`` came to
  38.25 mW (flops 16.44, clock network 5.55, logic 13.08 mW).
* The compact level stayed over the goal of 38.7 mW on both netlists. Its
  leaf-cluster span was tried again from one placement of each: 400, 425,
  475 and 500 um gave 38.84, 38.69, 38.75 and 38.97 mW on the second netlist
  (400 and 425 missed setup by 0.20 and 0.30 ns), and 350, 400, 475 and
  550 um gave 38.89, 39.36, 38.87 and 38.92 on the third (400 missed setup
  by 0.10 ns). Aiming the leaves at 0.21 or
  0.22 ns instead of 0.20 changed nothing in the tree. The same netlist took
  0.75 mW more on the compact level than on ``rxdsp``, and for the cells that
  both layouts share the difference was in switching (+0.61 mW), spread over
  many nets: the placer had spread the units over the 70% full core. Global
  placement's density was then tried from that netlist: 0.58 gave 39.18 mW,
  0.66 38.85, 0.68 38.58 and 0.70 38.48 (hold +0.007 ns). 0.68 was kept
  (commit 0c8b5fa); the level places at 69.2% against its bound of 70%, and
  the committed flow gave the try's DEF byte for byte.

ECO 2 was applied to the new compact layout with its committed scripts: the
same six spares of groups 10 and 11, 15 nets rewired and rerouted and 6 new
in its splice. The digests of the four final DEFs are in the Makefile
(commits 3b154cc and b04dcfd).

Whole sign-off
--------------

Each level was signed off whole from the working copy, one at a time, with
``make LEVEL=... signoff-level SIGNOFF_ARGS=--record``: ``rxdsp`` at 3b154cc,
then the compact level, ECO 2 and the one-SRAM level at b04dcfd, which adds
the compact level's placement density and the digests. The runs took 49, 27,
28 and 26 minutes; ``rxdsp``'s wrote ``mse_long`` and the four long presetn
cases again, since the model had changed.

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
sign-off                         PASS, 30       PASS, 30       PASS, 30       PASS, 30
power on the workload (mW)       38.252         38.575         38.597         38.278
power, operating configuration   35.928         36.300         36.322         36.082
(mW)
setup, slow corner (ns)          +0.224         +0.471         +0.471         +0.433
hold, fast corner (ns)           +0.074         +0.084         +0.084         +0.084
clk_dsp insertion, skew (ns,     1.773, 0.155   1.726, 0.234   1.725, 0.234   1.474, 0.161
own check)
clock slew, typical corner (ps)  106            114            114            103
decision loop (ns)               +0.930         +1.166         +1.166         +0.874
static IR drop VDD, VSS (%)      0.072, 0.062   0.121, 0.122   0.121, 0.122   0.066, 0.072
utilization floorplan, placed,   55.6, 57.3,    66.8, 69.2,    as compact     65.0, 67.3,
final (%)                        58.6           70.7                          68.7
synthesized cells                38,754         38,754         39,394         39,487
mutants caught                   28 of 30,      28 of 30,      28 of 30,      29 of 30,
                                 20 of 20       20 of 20       20 of 20       20 of 20
line, branch coverage            1,204/1,208,   1,204/1,208,   1,204/1,208,   1,177/1,181,
                                 474/479        474/479        474/479        466/471
own checks                       8 of 8         6 of 6         9 of 9         11 of 11
long runs                        21 passed      14 passed      21 passed      21 passed
hand-off checks                  2 of 2         2 of 2         2 of 2         2 of 2
================================ ============== ============== ============== ==============

Every final DEF equals its digest (``make final-digest``), and the netlists
of ``rxdsp`` and the compact level from their own synthesis folders are the
same file. ECO 2 rerouted 21 nets by sign-off's count and changed no cell;
its ADC MSB inputs have +1.206 ns of setup and +0.287 ns of hold against
+2.555 and +0.320 ns on the compact level, its masks to make again are
Metal2 to Metal5 and Via1 to Via4, and its LEF equals the compact level's
pin for pin. The one-SRAM level's two-cycle read has +6.075 ns of setup and
+3.005 ns of hold. The long runs passed on each level's netlists, and on the
RTL of ``rxdsp``, ECO 2 and the one-SRAM level. The draws on ``rxdsp``, the
compact level and ECO 2 left the two survivors that every level has
(verification notes, Mutation check); the one-SRAM level's draw left one of
them. The global routes left 194 (``rxdsp``), 455 (compact) and 4 (one-SRAM)
gcell edges above the router's adjusted capacity (521, 991 and 3 in run 32),
and sign-off's routing and DRC checks passed.

The kit's extra DRC rules (``make extra-rules``) ran on the release 1.9 GDS of
every level, two or three at a time beside the whole sign-offs, and found no
marker: ``rxdsp`` in 52 minutes, the one-SRAM level in 50, the compact level
in 42 and ECO 2 in 37 (``excerpts/extra_rules.txt``).

CI (``.ci/run``) passed all 26 steps from a fresh clone of b04dcfd in 11.3
minutes, at low priority beside ``rxdsp``'s sign-off.

Not run
-------

* The clean-clone release run (``make signoff`` with ``--release``) was run
  for neither release 1.8 nor 1.9. One was started for release 1.8 in this
  session and stopped after ``rxdsp``'s sign-off and own checks had passed,
  to make room for release 1.9's runs; no commit is tagged.
* The spread sweep's two misses stand (an invalid pair in the 500 cycles
  after step 8), and their cause was not looked into. A ``presetn`` before
  ``FREQ`` follows the fit after step 5 was not run.
* The estimator comparison used scripts and traces under ``/var/cache``
  that are not kept; ``scripts/freq_error.py`` and the sweep reproduce the
  figures of the design as built.
* The compact level's tries of density and span were made from one
  placement each and judged by sign-off's power, slack, electrical and
  clocks checks only; the chosen one was then signed off whole.
