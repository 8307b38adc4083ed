Release 1.1
===========

Release 1.1 is commit ecb4db6: release 1.0 with ECO 1. It was cloned into an
empty folder outside the working copy, with no ``build/`` at all, and ``make
signoff`` was run there with eight jobs. The target rebuilt release 1.0 from
synthesis to GDS and ran its sign-off with ``--release`` and its own checks.
It then built ECO 1 on the release's routed database, ran the ECO's sign-off
with ``--release``, the own checks on the ECO layout, wrote ``mse_long`` and
ran the long monitor runs, the model check with ``mse_long``, the paths
report, the ECO's hand-off views and their checks. The whole target took 85
minutes and ended with exit status 0::

    SIGNOFF PASS rxdsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own checks: 4 passed, 0 failed
    SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 4 passed, 0 failed
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    mse check: pass
    hand-off checks: 2 passed, 0 failed

The lock check is not applicable in the clone, since its folder has no locked
copy beside it. In the working copy it passed on the same files in run 13.

The release's final DEF is byte for byte that of run 11
(``1db25f76...``), so ``make`` still rebuilds release 1.0 exactly, and the
ECO's final DEF is byte for byte that of run 13 (``8b0d2334...``). The record
check compared 16 figures of release 1.0 with run 10's and 16 of ECO 1 with
run 13's in ``runs/signoff.csv``, and every one was within its bound. The
frozen check found 0 changes of ports, pins, pin order, outline and placement
beyond the nine removed cells that ``frozen.except`` lists, and the ECO's own
goals held: 0 release cells moved and 1,083 cells added against at most 1,500.

Every figure of the ECO equals run 13's (``runs/13_eco1_signoff.rst``, with
its before-and-after table), and every figure of the release equals run 11's.
``mse_long`` was written again in the clone, 2,061,030 cycles, and read::

    mse_long: 234522 STAT_MSE reads, 255 windows after the first, MEAN 185 to 208 (mean 196.2) against 196.6 +- 17.7

``runs/excerpts/`` holds the ECO's sign-off summary, clock and decision-loop
reports, paths report, long runs and hand-off check lines of this run,
beside the release's excerpts of run 11. The ECO's views in the clone's
``build/eco1/views/`` are the GDS, the LEF (byte for byte that of release
1.0), the netlist, the Liberty model and SPEF of each corner, and the SDC of
each mode at each corner.

Not run: the kit's extra DRC rules and the density rules on either layout,
and the release's hand-off views, which release 1.1 replaces with the ECO's.
Nothing is listed in ``signoff/pending``.
