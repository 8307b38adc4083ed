Release 1.4
===========

Release 1.4 is commit d40f5c6: release 1.2's ``rxdsp`` and release 1.3's
``rxdsp_compact`` as they were, and ECO 2's ``rxdsp_compact_eco2`` beside
them. It was built and signed off in two steps, in one clone with no
``build/`` at the start, and not in a single ``make signoff``.

The clean-clone run
-------------------

Commit 0bca71b was cloned into an empty folder outside the working copy, and
``make signoff`` was run there with eight jobs. It synthesized the RTL,
wrote the workload's activity window and took ``rxdsp`` and then
``rxdsp_compact`` through layout, sign-off with ``--release``, the own
checks, the power table, the tree's figures, the operating configuration's
power, the long monitor runs and the hand-off views with their checks, and
``rxdsp``'s model check with ``mse_long``. Both passed, and both final DEFs
are the releases' byte for byte::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp: 38.02 mW;  operating configuration 35.50 mW
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed
    mse check: pass
    release 1.2 digest: build/pnr/6_final.def equals run 19's
    SIGNOFF PASS rxdsp_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp_compact: 38.56 mW;  operating configuration 35.99 mW
    long run: mse_long, mse_sizes and mse_wrap on final: 3 passed
    hand-off checks: 2 passed, 0 failed
    release 1.3 digest: build/pnr-compact/6_final.def equals run 22's

All three sign-offs of this run show ``lock`` as not applicable: the clone
stood in a folder with no lock beside it, so the locked limits and testbench
were not compared with the project in this run. The working copy's runs
(record 23) compared them; release 1.5's run (record 27) stands its clone
beside the lock.

The ECO stage then built ECO 2's layout, whose final DEF is run 23's byte for
byte (sha256 9fda6216...3a28), and passed its clock-spacing check. ECO 2's
sign-off stopped at once, 98 minutes into the run::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco2/design.json
    SIGNOFF FAIL rxdsp_compact_eco2 (not signed off): 0 passed; failed: design, bench, ...

The ECO's layout reads release 1.3's DEF, not the patched copy, so nothing
before sign-off had made the copy or its synthesized netlist. The working
copy had them from earlier steps, which hid the missing prerequisite. Commit
d40f5c6 makes the copy and the netlist prerequisites of the level's
sign-off, operating-configuration power, extra rules, long runs and
unknown-output check. Its files differ from 0bca71b's in the Makefile, the
picture target and its script, and records and documents. The recipes of
the first two levels are unchanged.

The ECO level
-------------

The same clone was moved to d40f5c6, and the ECO level's part of ``make
signoff`` was run there alone (``make LEVEL=rxdsp_compact_eco2 ...
signoff-level``, as ``make signoff`` calls it). Make found the three layouts
up to date, wrote the patched copy and synthesized it, and ran:

::

    release 1.3 digest: build/pnr-compact/6_final.def equals run 22's
    eco design: build/eco2/design.json names 16 sources and 2 bench files
    SIGNOFF PASS rxdsp_compact_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    power table rxdsp_compact_eco2: 38.57 mW;  operating configuration 36.01 mW
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed
    lef compare: build/views-eco2/rxdsp.lef equals build/views-compact/rxdsp.lef: 184 pins, size and
    obstructions line for line, the pins in another order

The step took 2,741 s (46 minutes) and ended with exit status 0. The record
check compared the level's figures with run 23's rows (18 of 18 items), the
goals check held the four cell counts at 0, ``nets_rerouted`` at 14,
``power_mw`` at 38.575 and ``die_area_um2`` at 1,842,632 (9 of 9 items), and
the frozen check found no change of base layers, clock tree, ports, pins, pin
order, outline, TopMetal1 and TopVia1 (8 of 8). The own checks were the
floorplan check, the pin comparison, scan shift through all eight chains,
unknown control outputs, the clock report, the decision loop, the ADC input
slack against release 1.3's and the mask list (Metal2 to Metal5 and Via1 to
Via4 again). The long monitor runs used the patched testbench on the patched
RTL, its synthesized netlist and the final netlist.

A whole clean-clone ``make signoff`` of d40f5c6 would take about 160
minutes, which did not fit before this landing, so the three levels were
not signed off in one uninterrupted run of the release commit.

Before and after
----------------

Release 1.3's compact level against ECO 2, from the release run (the
figures equal run 23's, since the layouts are the same files):

=================================== =============== ===============
figure                              release 1.3     ECO 2
=================================== =============== ===============
setup slack, worst (ns)             +0.129          +0.129
hold slack, worst (ns)              +0.092          +0.092
ADC inputs, setup, worst (ns)       +2.657          +2.460
ADC inputs, hold, worst (ns)        +0.293          +0.292
ADC MSBs, setup, worst (ns)         +2.657          +2.460
ADC MSBs, hold, worst (ns)          +0.306          +0.317
power, workload (mW)                38.564          38.575
power, operating configuration (mW) 35.99           36.01
IR drop, VDD and VSS (%)            0.12 and 0.12   0.12 and 0.12
clk_dsp insertion, skew (ns)        1.647, 0.197    1.647, 0.197
decision loop (ns)                  +0.551          +0.551
cells placed                        45,362          45,362
cells added, removed, resized,      n/a             0, 0, 0, 0
moved
nets rerouted                       n/a             14
spare gates used                    none            4 inv1, 2 inv4
spare gates left                    64 inv1, 32     60 inv1, 30 inv4, 64 NAND2,
                                    inv4, 64 NAND2, 64 NOR2, 32 each of MUX2,
                                    64 NOR2, 32     A21O, BUF2 and BUF8
                                    each of MUX2,
                                    A21O, BUF2 and
                                    BUF8
spare flops and clock gates used    none            none
=================================== =============== ===============

``excerpts/`` holds the ECO level's lines from this run under names starting
with ``eco2_``: the sign-off summary, the power tables, the tree's figures,
the clock report, the decision loop, the ADC input slack of both layouts,
the mask list, the long runs and the hand-off checks. The first two levels'
excerpts stay those of run 22, whose DEFs this run rebuilt byte for byte.

CI
--

CI (``.ci/run``) passed all 17 steps from a fresh clone of d40f5c6 in 1,224 s
(20.4 minutes), run at low priority beside the ECO level's sign-off. Its
ECO steps are ``eco2-ci-function`` (lock, design and bench of the ECO level)
and ``eco2-ci-early`` (the early sign-off on the patched copy's synthesized
netlist). An earlier CI run on 12da7cc failed one step, ``ci-function``,
because the Makefile defined the comma that joins the check names after the
line that used it, so ``--only`` got ``lock,design,benchcoveragemutants``.
Commit 0bca71b fixed it.

Not run or weak
---------------

* The release was not one ``make signoff`` from a clean clone of its commit:
  the first two levels come from the clean-clone run of 0bca71b, and the ECO
  level from the same clone at d40f5c6.
* The kit's extra DRC rules are left out of the release run above 10,000
  cells, as sign-off does. Runs 21 and 23 ran them once on each level's GDS,
  which are the release's layouts.
* The RTL check, bench, coverage and mutants of ``rxdsp`` and
  ``rxdsp_compact`` run on the same RTL and netlist, so the release run does
  them twice.
* The lock check is not applicable in the clone, which has no locked copy
  beside it. In the working copy it passed on the same files in run 23.
