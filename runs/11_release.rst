Release 1.0
===========

Release 1.0 is commit 5a02cb3. It was cloned into an empty folder outside the
working copy, with no ``build/`` at all, and ``make signoff`` was run there
with eight jobs and the machine otherwise idle. The target rebuilt synthesis
and every layout stage to GDS, ran the sign-off command with ``--release``,
then the project's own checks, ``make views`` and ``make handoff-check``. The
whole target took 32 minutes 34 seconds and ended with exit status 0.

::

    SIGNOFF PASS rxdsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks: 4 passed, 0 failed
    hand-off checks: 2 passed, 0 failed

The lock check is not applicable in the clone, since its folder has no locked
copy beside it. In the working copy it passed in run 10 on the same limits
file. The record check compared 16 figures with ``runs/signoff.csv`` from
run 10, and every one was equal. The final DEF is byte for byte the DEF of
run 10, so the release repeats that layout exactly.

Since run 10 the release adds the stored case ``steady`` to the testbench's
replay (1,201,032 decisions in the operating configuration, 4 errors, each on
a sample that the ADC clipped), the stand-alone hand-off SDC and the checks of
the views. The bench, coverage, mutants and the gate-level runs of both
netlists all passed with it. The bench's ten runs took 36.8 s of simulation
together on the RTL, against 29.9 s in run 9.

=========================================== ====================== ==================
figure                                      release (run 11)       limit
=========================================== ====================== ==================
setup slack, func, slow corner              +0.700 ns              0
hold slack, func and shift, fast corner     +0.061 ns              0
static IR drop, VDD and VSS                 0.0715%, 0.0806%       3%
die area                                    2,209,040 um2          2,210,000 um2
synthesized cells (sign-off count)          36,690                 93,000
power on the workload                       41.8 mW
DRC and router markers, LVS                 0 and 0, clean         0
mutants caught                              28/30, 20/20           26, 14
line and branch coverage                    983/987, 346/350       90%
clk_dsp insertion delay and skew            1.895 ns, 0.171 ns     2.7 ns, 0.6 ns
decision loop                               +0.893 ns              0
scan shift                                  8 chains, 0 wrong bits
control outputs after reset                 4,334 samples, 0
                                            unknown
hand-off SDC against the project SDC        0.1 ps without CRPR    0.5 ps
view check, worst slack difference          16 ps                  25 ps
view check, worst latency difference        86 ps (slow, clk_dsp   120 ps there
                                            late)
=========================================== ====================== ==================

The hand-off views in the clone's ``build/views/`` are the GDS, the LEF, the
netlist, the Liberty model and SPEF of each corner, and the SDC of each mode at
each corner. ``runs/excerpts/`` holds the sign-off summary, the clock and
decision-loop reports and the hand-off check lines of this run.

Not run: the kit's extra DRC rules (a release of over 10,000 cells leaves them
out) and the density rules. Nothing is listed in ``signoff/pending``.
