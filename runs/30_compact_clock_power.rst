Release 1.7: the compact clock tree for power
=============================================

Run 29 left the compact level and ECO 2 over their power goal of at most
38.7 mW: 38.748 and 38.775 mW on sign-off's workload (run record Release 1.7:
the frozen timing loop, every level laid out again). This run finds the cause
in the compact level's clock tree, changes the tree's slew aim on that level
alone (commit 0cd58c3), and signs off the compact level and ECO 2 whole again.
``rxdsp`` and the one-SRAM level are not changed; their run 29 layouts and
digests stand.

Where the power went
--------------------

Run 29's power tables (``make power-table``, sign-off's per-instance power
by class), ``rxdsp`` against the compact level of the same RTL:

=============================== ============== ==============
class (mW)                      ``rxdsp``      compact
=============================== ============== ==============
registers                       16.333         16.414
clock gates                     0.327          0.386
clock-tree buffers              5.192          5.562
rebuffer cells                  2.148          2.216
fanout and slew                 0.560          0.419
hold and delay                  0.291          0.258
port buffers                    0.091          0.177
logic                           13.177         13.137
total                           38.298         38.748
=============================== ============== ==============

The compact tree had 942 buffers against 908, and more of them large: 169
``buf_8`` and 120 ``buf_16`` (1.43 and 1.19 mW) against 148 and 124 (1.08 and
0.99 mW). The compact ``buf_8`` took 4.3 uW of internal power each against
3.2 uW on ``rxdsp``. The tree aimed at 169.4 ps at the slow corner, from the
layout constraints' ``set_max_transition -clock_path 0.22``, and sign-off read
104 ps at the typical corner, whose limit is 150 ps. The tree was sized for a
slew well inside what sign-off asks.

The port buffers' share moved with the places of the ADC inputs' hold
cells: on the compact level each ``afe_adc_data`` port buffer drives a long
net to a hold cell beside its ``adc_q`` register (21,186 um of half-perimeter
over the 48 nets), where on ``rxdsp`` the hold cell stands near the buffer
(1,840 um) and drives the long net itself, so that its power counts as a hold
cell's. Whether the compact level's ADC wiring is longer in all was not
measured, and it was not changed.

Tries
-----

Each try started from the committed compact flow in a scratch folder, with
one setting added after the level's own, and was built from floorplan to the
final stage with the same thread count. The power figure is sign-off's
power check alone (``signoff run ... --only power``) on each try's final
DEF. The first try, with nothing added, gave the committed layout's DEF byte
for byte and 38.748 mW.

========================================== ======== ========= ===============
try                                        power mW clk_dsp   tree on
                                                    buffers   clk_dsp
========================================== ======== ========= ===============
as committed (run 29)                      38.748   746       skew 317 ps,
                                                              slew 172 ps
non-default rule on every level but the    38.713   746       as committed
leaves (``-apply_ndr full``)
skew bound 0.5 ns in place of 0.4          38.591   726       skew 456 ps
tree cells drive up to 0.8 of their        38.748   746       as committed
capacitance limit
leaves aimed at 0.20 ns (``-max_slew``)    38.288   641       skew 396 ps,
                                                              slew 197 ps
the same and the non-default rule above    38.235   641       as the line
                                                              above
========================================== ======== ========= ===============

The tree's own figures (skew, largest slew at a register) are the tree
builder's at the slow corner, before routing. With the aim of 0.20 ns the
clock-tree buffers and gates fell from 5.947 to 5.482 mW, the registers from
16.414 to 16.387 mW, the rebuffer cells by 0.050 and the logic by 0.065 mW,
while the setup repair after global route, which had inserted nothing,
inserted 422 buffers (fanout buffers +0.146 mW). Sign-off's slack,
electrical and clocks checks on that try passed: setup +0.087 ns, hold
+0.046 ns, clock slew 118 ps at the typical corner.

The aim of 0.20 ns alone was kept, with 0.41 mW in hand on the compact level.
The non-default rule on more levels would save another 0.05 mW but take
more tracks on the level with the least routing room, and its timing was
not checked. The skew bound stays at the 0.4 ns of the specification's
section Clock tree. The aim applies to the compact level
and, through its layout, to ECO 2; ``rxdsp`` and the one-SRAM level keep
release 1.2's aim, since they met the goal with it (38.30 and 37.98 mW).

Results
-------

The compact level was laid out again with the committed flow, and its final
DEF equals the try's (digest ab2a4c4a...a6ef2). ECO 2 was applied again to
it: the same six spare inverters of groups 10 and 11, 14 nets rewired and
rerouted and 6 new in its splice, masks Metal2 to Metal5 and Via1 to Via4
(digest 326b044d...6cdb2).

The first whole sign-off of the compact level (working copy at 0cd58c3)
passed every check but ``goals``, which failed because the pending row of
``power_mw`` no longer covered a failure; ``signoff/pending`` was emptied
(bfd8f2f). Both levels were then signed off whole from the working copy at
bfd8f2f, one at a time, with ``make LEVEL=... signoff-level
SIGNOFF_ARGS=--record``:

================================ ============== ============== ==============
figure                           compact        ECO 2          compact,
                                                               run 29
================================ ============== ============== ==============
sign-off                         PASS, 30       PASS, 30       OPEN, 29
power on the workload (mW)       38.288         38.311         38.748
clock-tree buffers (mW)          5.091          5.092          5.562
power, operating configuration   35.88          35.90          36.36
setup, slow corner (ns)          +0.087         +0.086         +0.132
hold, fast corner (ns)           +0.046         +0.047         +0.064
clk_dsp insertion, skew (ns,     1.660, 0.238   1.662, 0.239   1.682, 0.229
own check)
clock slew, typical (ps)         118            118            104
clk_dsp buffers, sinks per leaf  641, 6.02      as compact     746, 5.60
decision loop (ns)               +1.066         +1.066         +1.090
static IR drop VDD, VSS          0.08%, 0.10%   0.08%, 0.10%   0.085%, 0.103%
utilization, final               71.1%          as compact     71.0%
mutants caught                   28 of 30,      28 of 30,      28 of 30,
                                 20 of 20       20 of 20       20 of 20
own checks                       6 of 6         9 of 9         6 of 6
hand-off checks                  2 of 2         2 of 2         2 of 2
================================ ============== ============== ==============

ECO 2 rerouted 19 nets by sign-off's count (20 in run 29) and changed no
cell. Its ADC MSB inputs have +1.631 ns of setup and +0.370 ns of hold
against +2.670 and +0.273 ns on the compact level, and its LEF equals the
compact level's pin for pin. The long runs (``mse_long``, ``mse_sizes``,
``mse_wrap``, ``preset_hold_fast``, ``preset_hold_slow``) passed on both
levels' netlists (ECO 2: also on its RTL). The global route left no gcell
over its real capacity and 704 gcell edges above the router's adjusted
capacity (511 in run 29); detailed routing ended with no violation. The two
mutant survivors are the two that every level has (verification notes,
Mutation check).

The kit's extra DRC rules ran to an end on the compact level's GDS and on
ECO 2's (``signoff run signoff/LEVEL_extra_rules.toml --only drc``, 27
minutes each, side by side with the first sign-off), with no marker. ECO 2's
was the GDS of the final DEF above; its GDS is not byte-repeatable (header
date), and make rebuilt it later from the same DEF.

Final DEFs, held by ``make final-digest``:

=================== =====================
level               sha256
=================== =====================
``rxdsp_compact``   ab2a4c4a...a6ef2
ECO 2               326b044d...6cdb2
=================== =====================

Not run
-------

* The ADC input nets' power on the compact level (the hold cells' places
  above) was not worked on.
* The tries were judged by sign-off's power check and, for the kept one,
  its slack, electrical and clocks checks; the other tries' timing was not
  checked by sign-off.
