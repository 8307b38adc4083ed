Release 1.7
===========

Release 1.7 is commit 6e07cc9: the repaired timing loop on every level, with
``rxdsp`` and the one-SRAM level laid out as in run 29 and the compact level
and ECO 2 as in run 30 (run records Release 1.7: the frozen timing loop,
every level laid out again, and Release 1.7: the compact clock tree for
power). All four levels were built and signed off in one ``make signoff`` of
a clean clone.

The run
-------

Commit 6e07cc9 was cloned into an empty folder with the lock beside it, as in
the working copy, so that every sign-off compared the project's locked files
with the lock. The clone had no ``build/``. ``make signoff`` ran there with
eight jobs and ended with exit status 0 after 7,265 s (121 minutes). CI ran
at low priority beside it for its first 12 minutes, and nothing else. It
synthesized the design files, wrote the workload's activity windows, built
the four layouts (ECO 2 by its stage on the compact layout), and signed off
each level in turn with ``--release``, followed by the own checks, the power
table, the tree's figures, the operating configuration's power, the long
runs, the views with their checks and each level's digest
(``runs/excerpts/release_1_7_signoff.txt``):

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
sign-off with ``--release``      PASS, 31       PASS, 31       PASS, 31       PASS, 31
power on the workload (mW)       38.298         38.288         38.311         37.982
power, operating configuration   35.84          35.88          35.90          35.52
setup, slow corner (ns)          +0.552         +0.087         +0.086         +0.288
hold, fast corner (ns)           +0.056         +0.046         +0.047         +0.088
own checks                       8 of 8         6 of 6         9 of 9         11 of 11
hand-off checks                  2 of 2         2 of 2         2 of 2         2 of 2
final DEF                        run 29's       run 30's       run 30's       run 29's
================================ ============== ============== ============== ==============

The 31st check over the working-copy runs is ``record``, which in a release
run holds the figures to ``runs/signoff.csv``: it passed 18 of 18 items on
each level against the rows that runs 29 and 30 wrote. The long runs (``mse_long``, ``mse_sizes``,
``mse_wrap``, ``preset_hold_fast``, ``preset_hold_slow``) passed 55 of 55 on
the levels' RTL and netlists, the model check ``mse_long`` on ``rxdsp``
passed, ECO 2's masks to make again were Metal2 to Metal5 and Via1 to Via4,
and its LEF equalled the compact level's pin for pin. Each final DEF equalled
its digest byte for byte, so the layouts of runs 29 and 30 are what this
clean build gives.

Not run
-------

* The kit's extra DRC rules, which a release run leaves out of drc above
  10,000 cells; they ran on each level's GDS of the same final DEF in runs 29
  and 30 with no marker.
* Holds after ``presetn`` alone longer than 2 ms, and a far end whose
  frequency changes while the loop is frozen.
