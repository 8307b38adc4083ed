Release 1.2
===========

Release 1.2 is commit 7916783. It was cloned into an empty folder outside the
working copy, with no ``build/`` at all, and ``make signoff`` was run there
with eight jobs. The target synthesized the RTL, wrote the workload's activity
window, laid the block out to GDS, ran sign-off with ``--release``, the own
checks, the power table and the tree's figures, the operating configuration's
power, wrote ``mse_long`` and ran the long monitor runs and the model check
with it, and wrote the hand-off views and checked them. The whole target took
57 minutes and ended with exit status 0::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 4 passed, 0 failed
    power table rxdsp: 38.02 mW from build/signoff/rxdsp/power/instances.tsv
    figures: power_mw=35.497                      (operating configuration)
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    mse check: pass
    hand-off checks: 2 passed, 0 failed

The lock check is not applicable in the clone, since its folder has no locked
copy beside it. In the working copy it passed on the same files in run 18.
The final DEF is byte for byte that of the working copy's layout priced in run
record 18 (``fdb63a45...``). The record check compared 16 figures with
``runs/signoff.csv`` and found each within its bound, the goals check held
``power_mw`` at 38.022 mW to the locked 38.7 mW, and the frozen check found 0
changes of ports, pins, pin order and outline against release 1.1's. The RTL
check took 33 minutes, with 218 of 13,561 compare points resting on random
cycles as in earlier runs.

Before and after
----------------

Release 1.1 is run 14 on ecb4db6, with its per-instance power table and its
operating configuration priced from that run's build.

==================================== ================ ================
figure                               release 1.1      release 1.2
==================================== ================ ================
power on the workload                43.03 mW         38.02 mW
power, operating configuration       40.34 mW         35.50 mW
setup slack, slow corner             +0.198 ns        +0.547 ns
hold slack, fast corner, both modes  +0.060 ns        +0.083 ns
clk_dsp insertion delay, own check   1.947 ns         1.598 ns
clk_dsp skew, own check              0.221 ns         0.201 ns
decision loop                        +0.781 ns        +0.815 ns
clock buffers (clk_dsp, pclk)        1,289            852 (679, 173)
clk_dsp tree levels                  10 (run 16)      8
sinks per leaf, clk_dsp and pclk     about 4          5.98 and 5.09
hold and delay cells                 569, 0.35 mW     411, 0.29 mW
rebuffer cells                       4,281, 2.45 mW   4,586, 2.27 mW
IR drop, VDD and VSS                 0.076%, 0.084%   0.152%, 0.102%
logic cells                          37,509           38,111
final utilization                    58.0%            58.0%
line and branch coverage             1,040/1,044,     1,056/1,060,
                                     374/379          386/391
mutants caught                       28/30, 20/20     28/30, 20/20
==================================== ================ ================

The IR drop doubled on VDD but stays far below 3%. Its worst point is the
``tx_copy`` input buffers, which now sit beside their pins at the northwest
corner of the core, at the ends of the rails.

Power by class, in mW, on the workload and in the operating configuration:

==================== =========== ========= =========== ========= ========= =========
class                cells, 1.1  mW, 1.1   cells, 1.2  mW, 1.2   op., 1.1  op., 1.2
==================== =========== ========= =========== ========= ========= =========
flops                4,077       19.33     4,082       16.14     18.36     15.18
logic                31,882      13.32     32,811      13.10     12.35     12.14
clock-tree buffers   1,289       6.64      852         5.16      6.04      4.79
rebuffer cells       4,281       2.45      4,586       2.27      2.32      2.10
fanout and slew      1,001       0.41      1,179       0.48      0.41      0.44
hold and delay       569         0.35      411         0.29      0.35      0.29
port buffers         151         0.17      149         0.09      0.18      0.10
clock gates          90          0.17      150         0.31      0.15      0.29
SRAMs                4           0.18      4           0.18      0.18      0.18
==================== =========== ========= =========== ========= ========= =========

Registers by unit on the workload, in mW, release 1.1 to 1.2 (flops):
``u_echo`` 7.80 to 4.90 (1,006 to 1,011, with 64 gates at 0.16 mW),
``u_dfe`` 4.32 to 4.22, ``u_ffe`` 2.97 to 2.98, ``u_adc_front`` 1.16 to
1.05, ``u_regs`` 0.82 to 0.79, ``u_demap`` 0.60 to 0.61, ``u_timing`` 0.61 to
0.56, ``u_capture`` 0.57 to 0.59, ``u_mse`` 0.46 to 0.44. In the operating
configuration the echo unit's flops take 4.08 mW.

The tree of clk_dsp has 679 buffers in levels of 1, 1, 1, 3, 14, 66, 326 and
267, and 201 of its 590 leaves hold 8 sinks. pclk has 173 buffers in 5
levels.

The views' LEF equals release 1.1's in every line but the antenna figures of
the pins, which follow the new wires behind them: the same outline, pins,
pin layers and shapes, supply stripes and obstructions.

``runs/excerpts/`` holds this run's sign-off summary, power tables, clock
report and tree figures, decision-loop report, long runs and hand-off check
lines.

CI (``.ci/run``) passed all 11 steps from a fresh clone of 7916783 in 13.5
minutes, while this run was going.

Not run: the kit's extra DRC rules and the density rules. Nothing is listed in
``signoff/pending``.
