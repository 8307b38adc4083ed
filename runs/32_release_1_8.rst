Release 1.8: the frequency measurement without the settling
===========================================================

Release 1.7 ramped a frozen timing loop at ``FREQ``, the difference of two
consecutive blocks of 4,096 running cycles, the first block starting at the
restart of the measurement. After Start-up's step 5 that first block held
the loop's pull-in, while ``I`` rose from 0 and the code lagged, so the first
result (8,208 running cycles after step 5) was too steep by a few LSB of
``P`` a cycle, and a freeze before it ramped at 16 times the seed of ``I``
(0). A ``presetn`` alone soon after a start-up with no wait between its
steps, with ``CTRL`` and ``FRAME`` written again 1 to 2 ms after the
walker, then lost the link. This run records the tests that fail on
release 1.7, the new measurement, the layout changes that it needed and the
whole sign-off of the four levels from the working copy.

Tests first
-----------

Commit f4b6ad1 adds two long cases to the stored-case generator,
``quick_preset_fast`` and ``quick_preset_slow`` (verification notes, Frozen
timing loop). On the release 1.7 model the generator refused both:

================================= ================================= =================================
figure                            ``quick_preset_fast``             ``quick_preset_slow``
================================= ================================= =================================
far end, ``ECHO_DELAY``           +200 ppm, 9                       -200 ppm, 23
step 8 after step 5               6,220 cycles                      6,220 cycles
``presetn`` after step 8          3,802 cycles                      1,202 cycles
rewrite after the walker          250,032 cycles                    125,028 cycles
release 1.7: ``FREQ`` at the      3.01 LSB a cycle off              the seed's 0 (1,258.5 off)
freeze
release 1.7: symbols sampled      811, 102 (0,0) pairs in 500       151, 90 (0,0) pairs in 500
twice or skipped                  cycles after the rewrite          cycles after the rewrite
release 1.8: ``FREQ``             1.02 off                          0.64 off
release 1.8: phase in the hold    -33.8 to +3.6 codes, no slip      -13.6 to +1.8 codes, no slip
================================= ================================= =================================

``scripts/quick_preset_sweep.py`` ran the same case with random parameters
(+200 or -200 ppm, ``ECHO_DELAY`` 0 to 31, ``presetn`` 700 to 4,800 cycles
after step 8, rewrite 125,000 to 250,000 cycles after the walker). Seeds
1000 to 1023 on a copy of the release 1.7 model under ``/var/cache``: 3 of 24
passed. On the release 1.8 model, seeds 1000 to 1047: 43 of 48 passed.

================ ========= =============== ============== ================ ===========
seed             far end   ``presetn``     hold (cycles)  ``FREQ`` off     drift, by
                           after step 8                   (LSB a cycle)    error x hold
================ ========= =============== ============== ================ ===========
1000             -200 ppm  1,139           171,463        -2.22            46 codes
1011             +200 ppm  3,961           246,745        -1.41            42 codes
1024             -200 ppm  1,237           245,629        -1.48            44 codes
1027             -200 ppm  3,081           217,015        -1.56            41 codes
1031             -200 ppm  1,393           191,483        -2.36            55 codes
================ ========= =============== ============== ================ ===========

In each of the five misses the first far-end symbol sampled twice or
skipped came after the ``CTRL`` write, while the loop locked again; the
passing runs drifted by up to 37 codes in their holds. Every miss is off to
the same side (``P``'s slope too small), as is the mean of the second and
third results below: those results' reference block lies before step 8,
whose load of the averaged offset and echo taps moves the loop's lock point.

The measurement
---------------

Long runs of the model's locked loop (18 runs of 60,000 cycles with the
far end at +200 and -200 ppm and FFE seeds for detector gains of about 1.5,
3 and 6, scripts under ``/var/cache``, not kept) showed that the error of a
slope between two block means falls about as the span between the blocks
grows and hardly depends on the gain, and that a reference block that
starts before about 1,500 running cycles after a start from ``I`` = 0 is
biased by the pull-in at the lowest gain. With the same data, the
least-squares slope over windows of 6,144 cycles was off by up to 1.52 LSB
a cycle, against 1.67 for two blocks of 2,048 cycles 4,096 apart in the same
windows. The new
measurement (commit ba1d4d1) therefore leaves the first 1,536 running cycles
out, uses blocks of 2,048 cycles, and takes results over spans of 2,048,
4,096, 8,192 and then 16,384 cycles from one reference block, so that the
first result comes 5,648 running cycles after a restart and the later ones
sharpen (specification, Frozen loop). Earlier tries of the settling, in the
quick start-up with the first result at the second block, gave at the
lowest gain a largest first-result error of 84 LSB a cycle with 1,024
cycles of settling, 5.5 with 1,536, 19 with 2,048 and 6.9 with 2,560 (24
runs each; the large ones are a pull-in still running in the reference
block). 1,536 was kept.

``scripts/freq_error.py`` (72 runs, all with five results) gave the table in
the specification's section Frozen loop.

The bench's cycle model, the Python model and the RTL changed alike. The
stored cases ``freeze_hold``, ``refreeze`` and ``mse_reset`` were written
again, and ``refreeze`` now runs the loop 5,000 cycles between its freezes.
Sign-off's function checks on the RTL (lock, design, bench 16 of 16,
coverage, mutants) passed before the layouts, and both quick cases replayed
on the RTL with no mismatch.

Layouts
-------

All four levels were laid out from the new RTL with the committed flow, and
sign-off's slack, electrical and power checks were run on each before any
whole sign-off (``signoff run ... --only``):

============================ ========== ========== ========== ==========
first layout                 ``rxdsp``  compact    ECO 2      one-SRAM
============================ ========== ========== ========== ==========
setup, hold (ns)             +0.225,    +0.287,    +0.287,    +0.552,
                             +0.055     +0.104     +0.104     +0.106
power on the workload (mW)   38.562     39.049     39.072     37.950
============================ ========== ========== ========== ==========

Two of them needed a change:

* The compact level and ECO 2 were over the power goal of at most 38.7 mW.
  By sign-off's per-instance power, against run 30, the clock network rose
  by 0.61 mW (1,092 cells against 1,024) and the rebuffer cells by 0.25 mW.
  The tree builder's log gave 707 clk_dsp buffers and 601 leaves, 6.1 sinks
  a leaf, against 641 and 540 in run 30: the same sinks, in smaller leaf
  clusters. A leaf cluster is filled up to the fanout limit of 8 or to a
  span, and giving the span explicitly as 300 um built the same tree, so 300
  um is its default here. From the same placement, judged by sign-off's
  power check on each final DEF: 100 um 39.18 mW (811 buffers), 200 um
  38.67 (668), 300 um 39.05 (707), 450 um 38.55 (637 buffers, 533 leaves of
  6.9 sinks), 600 um 39.56 (705, insertion 1.48 to 1.90 ns at the tree
  builder's figures). The figure does not fall steadily with the span, and
  450 um, the fullest leaves of the tries, was kept (commit c5002ac):
  sign-off's slack, electrical and clocks checks passed on that try, setup
  +0.332 ns, hold +0.063 ns, and the tree builder's skew was 377 ps against
  its bound of 0.4 ns. The compact level built again with the committed flow
  gave that try's DEF byte for byte.
* ``rxdsp``'s first whole sign-off (working copy at ba1d4d1 with the
  first layout) gave SIGNOFF PASS (30 passed), but its own floorplan check
  failed: the placed cells filled 58.1% of the core against the bound of
  58% (58.0% in run 29). Synthesis at the higher effort, which the compact
  level already used, gave 38,850 cells against 40,091 and 1,140,917 against
  1,154,741 um2 with the SRAMs by synthesis's own estimate, placed at 57.5%,
  and its layout passed sign-off's power, slack, electrical and clocks
  checks: 38.297 mW, setup +0.459 ns, hold +0.063 ns (commit 829f452,
  ``tools/README.rst``). The committed flow gave that layout's DEF byte for
  byte.

ECO 2 was applied to the new compact layout with its committed scripts: the
same six spare inverters of groups 10 and 11, 14 nets rewired and rerouted
and 6 new in its splice. The one-SRAM level needed no change. The digests
of the four final DEFs went into the Makefile (commit 3ce3a50).

Whole sign-off
--------------

Each level was signed off whole from the working copy, one at a time, with
``make LEVEL=... signoff-level SIGNOFF_ARGS=--record``: the compact level at
3ce3a50, then ECO 2, ``rxdsp`` and the one-SRAM level at 9b81e0e, which adds
only documents and ``scripts/freq_error.py``. The runs took 25, 35, 30 and
30 minutes.

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
sign-off                         PASS, 30       PASS, 30       PASS, 30       PASS, 30
power on the workload (mW)       38.297         38.549         38.579         37.950
power, operating configuration   35.715         36.048         36.078         35.372
(mW)
setup, slow corner (ns)          +0.459         +0.332         +0.331         +0.552
hold, fast corner (ns)           +0.063         +0.063         +0.063         +0.106
clk_dsp insertion, skew (ns,     1.678, 0.188   1.964, 0.504   1.964, 0.504   1.454, 0.179
own check)
clock slew, typical corner (ps)  104            114            114            109
decision loop (ns)               +0.806         +1.243         +1.243         +0.783
static IR drop VDD, VSS (%)      0.160, 0.105   0.116, 0.121   0.116, 0.121   0.069, 0.076
utilization floorplan, placed,   55.7, 57.5,    67.0, 69.7,    as compact     65.2, 67.5,
final (%)                        58.7           71.0                          69.1
synthesized cells                38,846         38,846         40,077         39,595
mutants caught                   28 of 30,      28 of 30,      28 of 30,      28 of 30,
                                 20 of 20       20 of 20       20 of 20       20 of 20
line, branch coverage            1,166/1,170,   1,166/1,170,   1,166/1,170,   1,139/1,143,
                                 434/439        434/439        434/439        426/431
own checks                       8 of 8         6 of 6         9 of 9         11 of 11
long runs                        21 passed      14 passed      21 passed      21 passed
hand-off checks                  2 of 2         2 of 2         2 of 2         2 of 2
================================ ============== ============== ============== ==============

Every final DEF equals its digest (``make final-digest``). The compact
level's and ``rxdsp``'s netlists from their own synthesis folders are the
same file, since both run the same settings on the same RTL. The compact
level's leaf clusters cost it skew: 0.504 ns by the own clock report against
its limit of 0.6 ns, where run 30 had 0.238 ns; sign-off's clocks check,
which holds the ports' skew and the slew, passed. ECO 2 rerouted 19 nets by
sign-off's count and changed no cell; its ADC MSB inputs have +1.677 ns of
setup and +0.262 ns of hold against +2.755 and +0.300 ns on the compact
level, its masks to make again are Metal2 to Metal5 and Via1 to Via4, and its
LEF equals the compact level's pin for pin. The one-SRAM level's two-cycle
read has +6.172 ns of setup and +2.967 ns of hold. The long runs
(``mse_long``, ``mse_sizes``, ``mse_wrap``, ``preset_hold_fast``,
``preset_hold_slow``, ``quick_preset_fast`` and ``quick_preset_slow``)
passed on each level's netlists, and on the RTL of ``rxdsp``, ECO 2 and the
one-SRAM level. The mutant draws' control mutants in the frequency
measurement were caught by the ``cases`` run; the two survivors are the two
that every level has (verification notes, Mutation check). The global routes
left no gcell over its real capacity; detailed routing ended with no
violation.

The kit's extra DRC rules (``make extra-rules``) ran on the release 1.8 GDS of
every level, two at a time beside the whole sign-offs, and found no marker:
``rxdsp`` in 52 minutes, the one-SRAM level in 48, the compact level in 44
and ECO 2 in 43 (``excerpts/extra_rules.txt``).

CI (``.ci/run``) passed all 26 steps from a fresh clone of 9b81e0e in 12.9
minutes, at low priority beside ECO 2's sign-off.

Not run
-------

* The clean-clone release run (``make signoff`` with ``--release``) was not
  run for release 1.8; no commit is tagged.
* The sweep's five misses stand (verification notes, Frozen timing loop), and
  a ``presetn`` before the first result after step 5 was not run.
* The sign-off bench's run times were not measured against the design file's
  40 s.
