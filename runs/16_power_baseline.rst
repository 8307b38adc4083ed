Power baseline: the folded RTL through the release flow
=======================================================

Before any power change, the folded RTL (commit b45106b: release 1.1's
function, with the monitor in ``rtl/``) was taken from synthesis to GDS with
the release flow as it stood, and signed off whole from the working copy
(``signoff run signoff/rxdsp.toml -j 8``, without ``--release``). The run
took 81 minutes on a machine that was also running the layout tries, most of
it in the RTL check.

::

    SIGNOFF FAIL rxdsp (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults
            fail power_mw: 43.214 (at most 38.7)

Both failures were expected. ``goals`` holds the new power goal, and
``record`` compares with run 10's figures, from which the design has moved
(cells, area, endpoints and power). The frozen check was added to the
configuration after this run began. Run alone on the same layout, it passed
ports, pins, pin order and outline against release 1.1's (4 of 4 items).

Figures
-------

================================ ================== ==================
figure                           release 1.1        folded, run 16
                                 (run 14)
================================ ================== ==================
power on the workload            43.03 mW           43.21 mW
power, operating configuration   40.34 mW           40.42 mW
setup slack, slow corner         +0.198 ns          +0.605 ns
hold slack, fast corner          +0.060 ns          +0.077 ns
clk_dsp insertion, skew (own)    1.947, 0.221 ns    1.885, 0.191 ns
decision loop                    +0.781 ns          +0.907 ns
IR drop, VDD and VSS             0.076%, 0.084%     0.072%, 0.075%
logic cells                      37,509             37,509
final utilization                58.0%              57.7%
clock buffers                    1,289              1,284
================================ ================== ==================

Power by class, in mW, from sign-off's per-instance table (``make
power-table``):

==================== =========== ========= =========== =========
class                cells, 1.1  mW, 1.1   cells, 16   mW, 16
==================== =========== ========= =========== =========
flops                4,077       19.33     4,077       19.33
logic                31,882      13.32     31,891      13.10
clock-tree buffers   1,289       6.64      1,284       7.12
rebuffer cells       4,281       2.45      4,064       2.51
fanout and slew      1,001       0.41      776         0.35
hold and delay       569         0.35      596         0.29
port buffers         151         0.17      158         0.16
clock gates          90          0.17      90          0.17
SRAMs                4           0.18      4           0.18
==================== =========== ========= =========== =========

Registers by unit, in mW: ``u_echo`` 7.80 and 7.84 (1,006 flops),
``u_dfe`` 4.32 and 4.29 (574), ``u_ffe`` 2.97 and 3.04 (360),
``u_adc_front`` 1.16 and 1.11 (118), ``u_regs`` 0.82 and 0.80 (1,297),
``u_timing`` 0.61 and 0.58, ``u_demap`` 0.60 and 0.62, ``u_capture`` 0.57
and 0.59, ``u_mse`` 0.46 and 0.45.

Why 43.21 and not 43.03
-----------------------

The function and the registers are the same, and the register power agrees
to 0.01 mW. The difference is the clock tree, 0.48 mW more. Release 1.1's
tree was release 1.0's, built for its 3,922 registers, with the ECO's 155
flops hung on spare loads of existing leaves. The full rebuild clusters all
4,077 registers afresh at the 60 um diameter, and got 835 clk_dsp leaves with
4.15 sinks on average: 98 more buf_4 leaves than release 1.1 (4.59 against
4.23 mW) and its buf_16 cells 0.29 mW dearer. The logic and repair cells of
the new placement took 0.3 mW less, which leaves +0.18 mW in all.

The tree (``make clock-tree``) had 1,042 clk_dsp buffers in 10 levels and
242 pclk buffers, with 4.15 and 3.59 sinks a leaf:

=========================== =====================================================
clk_dsp level                buffers
=========================== =====================================================
1 to 4                       1, 1, 1, 4
5 to 10                      14, 17, 38, 137, 440, 389
=========================== =====================================================

This run is the baseline of the tries in run record 17.
