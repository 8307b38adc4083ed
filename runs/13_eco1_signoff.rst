ECO 1 sign-off
==============

Run 13 is the first whole sign-off of ECO 1, on commit bec737c with the
patched testbench, written with ``--record`` so that ``runs/signoff.csv`` holds
the ECO's figures for the release run. The layout is the one of run record 12
after the routed repair. The own checks, the long monitor runs, the paths
report and the views followed on the same layout::

    SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 4 passed, 0 failed
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    mse check: pass (mse_long included)
    hand-off checks: 2 passed, 0 failed

The frozen check held the release's ports, pins, pin order, outline and
placement against the release DEF: 1,083 cells added, 0 moved, 0 resized, and
the 9 removed cells listed under ``frozen.except``. 1,867 nets carry other
wires than in the release, most of them routed again by the router around the
new cells.

Before and after
----------------

========================================= ====================== ======================
figure                                    release 1.0 (run 11)   ECO 1 (run 13)
========================================= ====================== ======================
setup slack, func, slow corner            +0.700 ns              +0.198 ns, on the new
                                                                 adder into ``MEAN``
hold slack, fast corner                   +0.061 ns              +0.060 ns
power on the workload                     41.8 mW                43.0 mW
static IR drop, VDD and VSS               0.072%, 0.081%         0.076%, 0.084%
synthesized cells (sign-off count)        36,690                 37,509
placed cells                              43,120                 44,194
registers                                 3,922 and 4 SRAMs      4,077 and 4 SRAMs
utilization, final                        57.1%                  58.0%
cell area                                 632,084 um2            650,914 um2
clk_dsp insertion delay and skew          1.895 ns, 0.171 ns     1.947 ns, 0.221 ns
(own check)
decision loop (own check)                 +0.893 ns              +0.781 ns
line and branch coverage                  983/987, 346/350       1,040/1,044, 374/379
mutants caught                            28/30, 20/20           28/30, 20/20
bench, sign-off runs                      10 runs, 36.8 s        12 runs, 47.1 s
DRC and router markers, LVS               0 and 0, clean         0 and 0, clean
========================================= ====================== ======================

The worst setup path of the ECO is the new one that the routed repair aimed at
(``u_mse.sum`` through the 31-bit adder and the shift into ``u_mse.mean``). The
repair's own extraction gave it more than its 0.35 ns margin, and sign-off's
slow-corner extraction, with 12% more capacitance, 0.198 ns. The release's own
worst path, the SRAM read into ``u_capture``, did not move: a timing session
of our own with each run's slow-corner SPEF read 0.680 ns for it in both
layouts (sign-off adds its own settings and read 0.700 ns in run 11). The decision loop
lost 0.11 ns: the loop itself is untouched, but its clock arrivals and some of
its nets' routes moved with the change around it.

The new branch not covered in the sign-off bench is the wrap of ``WINDOWS``
from 255 to 1 (``rxdsp_mse.sv`` line 124). It is covered by ``mse_wrap`` and
``mse_long`` in the long runs, which the sign-off bench cannot hold. The two
surviving mutants are the release's two, in ``u_regs.u_dsp`` and ``u_ffe``
(verification notes, Mutation check). The three mutants drawn in ``u_mse``
were caught or proved equivalent.

Clock gates of the ECO
----------------------

Each new gate drives one ``buf_16`` and leaf ``buf_4`` of at most eight flops,
hung on a release branch with a spare load (specification, ECO 1 layout):

=================================== ====== ============ ================================
gate                                flops  leaf buffers branch
=================================== ====== ============ ================================
``u_mse.u_count_gate``              28     4            ``clknet_leaf_3_clk_dsp``
``u_mse.u_sum_gate``                49     8            ``clknet_0__00362_``
``u_mse.u_result_gate``             24     4            ``clknet_leaf_7_clk_dsp``
``u_regs.u_dsp.u_mse_hold_gate``    24     4            ``clknet_leaf_7_clk_dsp``
``u_regs.u_status_mse_gate``        24     4            ``clknet_leaf_6_pclk``
=================================== ====== ============ ================================

The three new ``CTRL`` flops on each side joined leaf nets of the release's
``CTRL`` gates, none of which then drove more than eight loads. The latest
arrival at a clk_dsp register rose from 1.895 to 1.947 ns and the skew from
0.171 to 0.221 ns, against limits of 2.7 and 0.6 ns.

Paths across the block
----------------------

``make eco1-paths`` times the three new paths that cross the block, with the
sign-off run's slow-corner SPEF::

    eco1 paths: result into the holding slice   24 pins  worst setup slack  5.334 ns
    eco1 paths: W copy into the monitor          3 pins  worst setup slack  4.217 ns
    eco1 paths: RUN into the gate enables        2 pins  worst setup slack  5.368 ns

Scan
----

Chains 0 to 4 hold 487 flops and chains 5 and 6 hold 486, with 18 or 19 new
flops each, and chain 7 holds 670 with the 27 new pclk flops. The scan shift
through every chain of the final netlist compared every bit with none wrong.

Not run
-------

* The kit's extra DRC rules and the density rules, as for the release.
* The floorplan check's chain rule on the ECO layout. The ECO's scan step
  reports the chain lengths above.
* ``mse_sizes``, ``mse_wrap`` and ``mse_long`` are not in the sign-off bench,
  so gate-level sign-off, coverage and mutants do not see them. The long runs
  repeat them on the RTL and both netlists in the simulator.
