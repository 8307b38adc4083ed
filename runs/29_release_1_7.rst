Release 1.7: the frozen timing loop, every level laid out again
================================================================

Release 1.6 kept a frozen timing loop ramping by ``I >>> 4``, the integrator
of the cycle in which the freeze took effect. With ``KI`` = 0 ``I`` moves by
the whole detector output every cycle and wanders by several hundred around
the far end's frequency, so that value is up to about 30 LSB of ``P`` a cycle
off. After ``presetn`` alone the walker's reset ``CTRL`` item freezes the
running loop, and at 200 ppm the code drifted from the far end by 0.5 to 1.3
UI before a firmware write that came 0.8 to 2 ms later, and the loop then
locked a symbol or a pair off. A loop that firmware froze on a far end on
frequency walked off it by up to 32 codes in 20,000 cycles.

Release 1.7 measures ``P``'s mean advance while the loop runs and ramps a
frozen loop by it (specification, section Frozen loop): ``P[19:6]`` marked
every 16 running cycles and unwrapped, 256 marks summed a block, and ``FREQ``
the difference of the last two blocks' sums shifted right by 6. The tests
came first (commit f3e96fc), the change in commit d5b4656, and two further
commits put the measurement's block registers and the ramp's fraction
register behind clock gates of their own (d036805, 82330f2).

The work was done on a new machine with an empty ``build/``. Each level was
laid out again with its own settings and floorplan and signed off whole from
the working copy, one level at a time, with ``make LEVEL=...
signoff-level SIGNOFF_ARGS=--record``.

Tests before and after the change
---------------------------------

================================ ========================== =========================
run                              release 1.6 RTL            release 1.7 RTL
================================ ========================== =========================
stored case ``freeze_hold``      refused by the generator:  written; replays with
                                 code 64 to 51, F2 mean     0 mismatches
                                 -81.7
long case ``preset_hold_fast``   refused: 606 symbols       written; passes on the
(+200 ppm, 2 ms)                 sampled twice or skipped   RTL and both netlists
long case ``preset_hold_slow``   refused: 409 symbols       written; passes on the
(-200 ppm, 1.6 ms)               sampled twice or skipped,  RTL and both netlists
                                 98 (0,0) pairs after
================================ ========================== =========================

The cases ``preset_drift``, ``sweep`` and ``mse_reset`` were written again,
since their phase codes after a freeze follow the new ramp. The verification
notes (section Frozen timing loop) give the checks of each case and the
comparison of estimators that chose the block length.

A mutant that survived
----------------------

``rxdsp``'s sign-off drew one control mutant of the new measurement that no
run caught: ``block_valid`` stuck at 1 under ``mark_count == 255``, which
takes the first block after a restart as a slope against the last sum from
before the restart. Only a freeze between one and two blocks after a restart
shows it. The stored case ``refreeze`` (commit 6508f85) freezes the loop for
300 cycles, lets it run for 6,000 and freezes it for 3,000 at +200 ppm. On
the RTL it replays with 0 mismatches; with the mutant written into a copy of
``rxdsp_timing.sv`` it had 4,164 mismatches from cycle 16,697, just after the
second freeze, while ``freeze_hold`` passed with the same mutant. ``rxdsp``'s
whole sign-off below ran before this case was added.

Layout changes
--------------

Setup repair after global route. The first layouts of the release 1.7 RTL
came out at 38.87 to 38.92 mW on ``rxdsp``, against the goal of 38.7 mW. The
setup repair on global routes, priced with the workload's activity, had
inserted 909 to 977 cells that hold early inputs back against glitches,
which sign-off's zero-delay power counts only as cost. That repair now runs
without the activity, and hold repair keeps it (commits 4a2add8 and c3f45aa).
On the same netlist ``rxdsp`` then took 38.30 mW.

Synthesis of the compact level. The measurement adds 165 registers (82 to
247 in ``u_timing``). The CI run of the earlier commits failed the compact
level's floorplan check: at the medium synthesis effort the level placed at
70.2% against its own bound of 70% (cells 660,500 um2), where release 1.6
placed at 69.1% (641,383 um2). The placement's own repairs were the same in
both (+4.4% of cell area at its first timing-driven pass, +4.5% in release
1.6), so the growth is the RTL's. Keeping the placer from its early repairs,
and a power-priced netlist, did not help: the placer reported 70.6% and
71.0% against 70.7% for the medium netlist. At the higher effort
the netlist is 12,900 um2 smaller and the level places at 69.6%, so the
compact level and ECO 2 now synthesize at that effort (commit 3681cfd).

Power of the compact level. Sign-off's power check on the new compact layout
gave 38.75 mW. Against release 1.6's compact level (38.63 mW) the clock tree
buffers take 5.56 mW against 5.28, the registers 16.41 against 16.36 and the
port buffers 0.18 against 0.11, while the rebuffer cells fell from 2.51 to
2.22 mW. ``rxdsp``'s tree of the same RTL takes 5.19 mW. Two tries, judged by
sign-off's power and slack checks on the compact level:

=================================================== ========= ======== =======
try                                                 power mW  setup ns hold ns
=================================================== ========= ======== =======
flow as committed                                   38.747    +0.132   +0.064
spare slack given to power after global route       38.749    +0.133   +0.062
the same after the tree and after global route      38.703    +0.170   +0.054
=================================================== ========= ======== =======

Before the synthesis effort changed, on the first compact layouts of this
RTL, the power-priced netlist of release 1.6's compact flow gave 39.20 mW and
the default netlist 38.90 mW (commit 4a2add8), so the power price was
dropped from the compact synthesis.

Neither try closes the goal, and ECO 2 adds its six inverters on top, so both
levels' ``power_mw`` goals stand in ``signoff/pending`` with their figures
and the flow was left as committed.

The compact level's electrical check
------------------------------------

The compact level's first whole sign-off of the release 1.7 layout (digest
a8dca398) stopped at the electrical check, in both modes at the slow
corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture.g_pair[0].sram_write_data[30]$_DFF_PP0_/Q 300.6 fF (at most 300)

The router's own extraction met the limit; sign-off's slow corner takes 1.12
times the rules' capacitance. A first fix kept 12% of each capacitance limit
in hand in the repair after global route. That moved the placement and left
``sram_write_data[45]`` of the same pair at 347.7 fF (311.3 fF at the typical
corner), at 38.80 mW: its register stood in the lower pair's channel, and the
net, with its scan connection, ran from x = 749 um to the core's east edge
in the upper channel. That fix was taken out again. The compact level now
repairs its routed database instead (commit 0c5e995): the router's own
extraction, 12% of each capacitance limit in hand, only new and resized cells
moving and only changed nets routed again. On the first layout it found two
outputs within the margin, resized one cell and inserted one buffer, and
detailed routing ended with no violation. Sign-off's electrical, slack, power,
antenna and routing checks then passed on it (setup +0.132 ns, hold +0.064
ns, 38.748 mW). The whole sign-off below is of this layout.

Results
-------

Each level was signed off whole from the working copy with ``make
LEVEL=... signoff-level SIGNOFF_ARGS=--record``: ``rxdsp`` at c3f45aa (bench
of 12 stored cases), the one-SRAM level at 4e8b710, and the compact level and
ECO 2 at 0c5e995 (bench of 13 stored cases, with ``refreeze``). The files that
changed between these commits are read by no level but the compact level and
ECO 2 (their synthesis effort and routed repair), plus the stored case and
documents.

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
sign-off                         PASS, 30       OPEN, 29       OPEN, 29       PASS, 30
                                                (power goal)   (power goal)
power on the workload (mW)       38.30          38.75          38.78          37.98
power, operating configuration   35.84          36.36          36.39          35.52
setup, slow corner (ns)          +0.552         +0.132         +0.130         +0.288
hold, fast corner (ns)           +0.056         +0.064         +0.064         +0.088
clk_dsp insertion, skew (ns)     1.827, 0.275   1.682, 0.229   1.682, 0.229   1.548, 0.171
decision loop (ns)               +0.966         +1.090         +1.090         +0.536
static IR drop VDD, VSS          0.168%,        0.085%,        0.085%,        0.072%,
                                 0.111%         0.103%         0.104%         0.067%
synthesized cells                40,057         38,737         38,768         39,155
utilization, placed (own check)  58.0%          69.6%          as compact     67.2%
mutants caught                   28 of 30,      28 of 30,      28 of 30,      28 of 30,
                                 19 of 20       20 of 20       20 of 20       20 of 20
line, branch coverage            1,138/1,142,   1,138/1,142,   1,138/1,142,   1,111/1,115,
                                 423/428        423/428        423/428        415/420
own checks                       8 of 8         6 of 6         9 of 9         11 of 11
hand-off checks                  2 of 2         2 of 2         2 of 2         2 of 2
================================ ============== ============== ============== ==============

The two mutant survivors of every level are the two that every released level
has (``take`` of the integrator seed's clock gate and ``ffe`` ``scaled[33]``,
verification notes, Mutation check). ``rxdsp``'s third, mutant 107
(``block_valid``), was drawn again on the compact level and ECO 2 and caught
by ``refreeze`` in the ``cases`` run. The one-SRAM level's two-cycle read has
+6.098 ns of setup and +3.008 ns of hold on the final layout. ECO 2 rerouted 20
nets (15 rewired and rerouted in its splice, 6 new), and its ADC MSB inputs
have +1.571 ns of setup and +0.205 ns of hold against +2.668 and +0.218 ns on
the compact level. The long runs (``mse_long``, ``mse_sizes``, ``mse_wrap``,
``preset_hold_fast``, ``preset_hold_slow``) passed on every level's RTL and
netlists (the compact level: its netlists). The global routes left no gcell
over its real capacity.

The kit's extra DRC rules (``make extra-rules``) ran to an end on ``rxdsp``'s
GDS with no marker (272 rule categories in the maximum rule set's report, 53
minutes), and on the compact level's (42 minutes) and the one-SRAM level's
(45 minutes) with no marker either. On ECO 2's GDS they were not run.

``rxdsp`` was signed off whole a second time at ba6d9a9 (``signoff run
signoff/rxdsp.toml --record``), with ``refreeze`` in the bench and the same
final DEF, which make rebuilt and held to its digest first: SIGNOFF PASS, 30
passed, the same power, slack and IR figures, 28 of 30 and 20 of 20
mutants, mutant 107 caught by ``cases``. The bench's RTL runs took 40.3 s
against 36.9 s with 12 cases.

Final DEFs, held by ``make final-digest``:

=================== =====================
level               sha256
=================== =====================
``rxdsp``           e5ab9f65...eacfb
``rxdsp_compact``   d41e3025...4b152
ECO 2               f9d0ae2c...7eef3
``rxdsp_sram2048``  1068a58f...379f9
=================== =====================

The layouts repeat exactly: ``rxdsp``'s final DEF, built before the synthesis
effort of the compact level was changed, was built again by the own checks
after that change (the tools file is among every stage's inputs) and came out
byte for byte the same, and so did rebuilds of ``rxdsp`` and the one-SRAM
level from global route on, after a flow edit that left their commands the
same (the global-route margin above, since taken out).

CI
--

``.ci/run`` in a fresh clone of ba6d9a9 passed all 26 steps in 523 s (8.7
minutes), with no other run on the machine. The compact floorplan check,
which the CI run of the earlier commits failed at 70.2%, passed at 69.6%. The
three function chains, with the bench of 13 stored cases, coverage and
mutants, took 417 s (``rxdsp``), 421 s (ECO 2) and 400 s (one-SRAM level).

Not run
-------

* The clean-clone release run (``make signoff`` with ``--release``): the
  compact level's and ECO 2's power goals are open, so it could not pass.
* The kit's extra DRC rules on ECO 2's GDS.
* Holds after ``presetn`` alone longer than 2 ms, and a far end whose
  frequency changes while the loop is frozen.
* Further analysis of the compact clock tree's power.

