Power revision: whole sign-off
==============================

The layout of try v2 (run record 17) was built in the working copy from
commit d9f6ad7's design files, with an empty ``build/synth`` and
``build/pnr``, and came out byte for byte that of the try (final DEF
``9fda638c...``). ``make signoff SIGNOFF_ARGS=--record`` then ran the whole
sign-off, which renewed ``runs/signoff.csv``, and the rest of the release
target. The working copy was at 28e2fc6 when it started, and the commits made
during the run changed only documents and records.

::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=38.009 period_ns=8 setup_slack_ns=0.27825 hold_slack_ns=0.089589 ...
    own checks: 4 passed, 0 failed

The release target then failed at its last step. The power table, the tree's
figures, the operating configuration's power, the long monitor runs (9 of 9)
and the model check with ``mse_long`` passed, the views were written and the
SDC check passed, but the view check did not::

    tx_copy                hold       0.6872     0.7133    +0.0261   0.0250  FAIL
    view check slow_1p08V_125C: FAIL, 1 of 20 figures differ, worst difference 0.0729 ns

The goals check held ``power_mw`` to the locked 38.7 mW, and the frozen check
found 0 changes of ports, pins, pin order and outline against release 1.1's
interface file. The RTL check took 31 minutes and proved all but 218 of
13,561 compare points, which rest on random cycles as in earlier runs.
Coverage and mutants are at least release 1.1's: 1,056 of 1,060 lines and
386 of 391 branches (99.6% and 98.7%, against 99.6% and 98.7%), and 28 of 30
and 20 of 20 mutants, with the same two survivors.

Before and after
----------------

Release 1.1 is run 14 on ecb4db6 (its per-instance table from that run's
build). The operating configuration is the stored case ``steady`` from
``CTRL[4:0]`` = 0x07 on (``make opconfig-power``), run on release 1.1's and
this layout.

==================================== ================ ================
figure                               release 1.1      run 18
==================================== ================ ================
power on the workload                43.03 mW         38.01 mW
power, operating configuration       40.34 mW         35.48 mW
setup slack, slow corner             +0.198 ns        +0.278 ns
hold slack, fast corner              +0.060 ns        +0.090 ns
clk_dsp insertion delay, own check   1.947 ns         1.596 ns
clk_dsp skew, own check              0.221 ns         0.191 ns
decision loop                        +0.781 ns        +0.793 ns
clock buffers                        1,289            852
sinks per leaf, clk_dsp and pclk     about 4          5.98 and 5.09
hold and delay cells                 569, 0.35 mW     426, 0.30 mW
rebuffer cells                       4,281, 2.45 mW   4,586, 2.13 mW
IR drop, VDD and VSS                 0.076%, 0.084%   0.070%, 0.078%
logic cells                          37,509           38,111
final utilization                    58.0%            58.1%
==================================== ================ ================

Power by class on the workload, in mW (``make power-table``):

==================== =========== ========= =========== =========
class                cells, 1.1  mW, 1.1   cells, 18   mW, 18
==================== =========== ========= =========== =========
flops                4,077       19.33     4,082       16.14
logic                31,882      13.32     32,810      13.02
clock-tree buffers   1,289       6.64      852         5.16
rebuffer cells       4,281       2.45      4,586       2.13
fanout and slew      1,001       0.41      1,630       0.68
hold and delay       569         0.35      426         0.30
port buffers         151         0.17      152         0.10
clock gates          90          0.17      150         0.31
SRAMs                4           0.18      4           0.18
==================== =========== ========= =========== =========

Registers by unit, in mW (flops): ``u_echo`` 7.80 to 4.90 (1,006 to 1,011),
``u_dfe`` 4.32 to 4.22, ``u_ffe`` 2.97 to 2.98, ``u_adc_front`` 1.16 to
1.05, ``u_regs`` 0.82 to 0.79, ``u_demap`` 0.60 to 0.61, ``u_timing`` 0.61
to 0.56, ``u_capture`` 0.57 to 0.59, ``u_mse`` 0.46 to 0.44.

In the operating configuration the echo unit's flops take 4.08 mW and the
tree 4.79 mW (flops 15.18, logic 12.06 in all). Release 1.1 took 18.36 mW in
flops and 6.04 mW in the tree there.

The tree of clk_dsp has 679 buffers in 8 levels (1, 1, 1, 3, 14, 66, 326,
267), with 201 of its 590 leaves at 8 sinks. 75 of its buffers sit under the
circular buffer's 60 clock gates and switch once in 30 cycles. pclk has 173
buffers in 5 levels.

The view check
--------------

The slow-corner model of ``tx_copy`` showed 26 ps more hold slack and 23 ps
less setup slack than the flat layout, against a tolerance of 25 ps that had
been derived from at most 16 ps in run 10 (integration notes, Checks of the
views). Each ``tx_copy`` pin drove one buffer 0.5 mm away in ``u_echo``,
which now lies in the south while its pins are in the north edge. Timing-driven
placement had inserted that buffer next to the loads before the port buffers
were added, and ``buffer_ports`` took it as the port's buffer. The model lumps
the routed net behind a pin into one capacitance, which misjudges the top's
driver on a 0.5 mm net by more than on the short nets that release 1.1 had at
every pin. Run 16's layout has the same buffers, so the cause is the folded
RTL's placement, not a power setting.

Commit 1b7b284 moves every input's single buffer that lies over 50 um from
its pin back beside it after the tree's repairs, and keeps it there
(specification, Floorplan). The 12 ``tx_copy`` buffers moved, and no port
net now reaches a cell over 50 um away. The tree and everything placed before
it are unchanged. The new layout, priced by sign-off's power, slack, clocks
and electrical checks and then checked by its views:

================================ ================ ================
figure                           run 18           with the port
                                                  buffers moved
================================ ================ ================
power on the workload            38.009 mW        38.022 mW
setup slack, slow corner         +0.278 ns        +0.547 ns
hold slack, fast corner          +0.090 ns        +0.083 ns
view check, slow corner          FAIL (tx_copy)   PASS, 20 figures
================================ ================ ================

The worst setup path is the same in both, from ``u_regs.u_dsp.cursor[0]``
to an echo coefficient. Repair after the tree took another course once the 12
buffers had moved, and that path gained 0.27 ns. ``runs/signoff.csv`` was renewed from the checks that
give those figures (``--only power,slack,placement,routing,constrained,exceptions
--record``), and the release run 19 signs off this layout whole.

