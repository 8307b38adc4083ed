Release 1.3
===========

Release 1.3 is commit a345deb: release 1.2's ``rxdsp`` as it was, and the
compact level ``rxdsp_compact`` beside it. The commit was cloned into an empty
folder outside the working copy, with no ``build/`` at all, and ``make
signoff`` was run there with eight jobs. The target synthesized the RTL once,
wrote the workload's activity window, and then took each level in turn: its
layout to GDS, sign-off with ``--release``, the own checks, the power table
and the tree's figures, the operating configuration's power, the long monitor
runs and the hand-off views with their checks, and for ``rxdsp`` also the
model check with ``mse_long`` and the final DEF's digest against release
1.2's. The whole target took 105 minutes (6,271 s) and ended with exit status
0::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp: 38.02 mW from build/signoff/rxdsp/power/instances.tsv
    figures: power_mw=35.497                      (operating configuration)
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed
    mse check: pass
    release 1.2 digest: build/pnr/6_final.def equals run 19's
    SIGNOFF PASS rxdsp_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp_compact: 38.56 mW from build/signoff/rxdsp_compact/power/instances.tsv
    figures: power_mw=35.995                      (operating configuration)
    long run: mse_long, mse_sizes and mse_wrap on final: 3 passed
    hand-off checks: 2 passed, 0 failed

The lock check is not applicable in the clone, since its folder has no locked
copy beside it. In the working copy it passed on the same files in run 21.
Both record checks compared their level's figures with ``runs/signoff.csv``
(``rxdsp``: run 18's rows, 18 of 18 items; ``rxdsp_compact``: run 21's rows,
18 of 18 items) and found each within its bound. The goals checks held
``power_mw`` at 38.022 and 38.564 mW to the locked 38.7 mW, and
``die_area_um2`` at 2,209,040 and 1,842,632 um2 to 2,210,000 and 1,850,000.
The frozen check found no change of ports, pins, pin order and outline for
``rxdsp`` (4 of 4 items), and of ports and pin order for ``rxdsp_compact``
(2 of 2).

Both final DEFs are byte for byte those of the working copy: ``rxdsp``'s is
run 19's (fdb63a45...899d), and ``rxdsp_compact``'s is run 21's
(19f7b1e1...6ed1), so every figure of run records 19 and 21 holds for the
release. The table of run record 21 compares the two levels.

Extra DRC rules
---------------

The release run leaves the kit's extra rules out above 10,000 cells, as the
sign-off command does, and prints that note on each level. Run 21 ran them
once on each level's final GDS, which are the release's, with no marker
(``excerpts/extra_rules.txt``).

CI
--

CI (``.ci/run``) passed all 15 steps from a fresh clone of commit 266fdd4,
whose files differ from the release commit only in records and documents, in
833 s (13.9 minutes). The compact level's steps (``compact-ci-flow``,
``compact-ci-early``, ``compact-floorplan-check``, ``compact-ci-scan``) were
among them.

Excerpts
--------

``excerpts/`` holds the release run's lines for each level:
``signoff_summary.txt``, ``power_table.txt``, ``opconfig_power_table.txt``,
``clock_tree.txt``, ``clock_report.txt``, ``decision_loop.txt``,
``long_runs.txt`` and ``handoff_checks.txt`` for ``rxdsp``, and the same
names starting with ``compact_`` for ``rxdsp_compact``, with
``compact_pin_compare.txt`` and ``compact_layout_figures.txt``. The last was
written from the release run's compact DEF by ``scripts/layout_figures.py``
as of commit fbc76b5, which adds the spare groups' boxes to the
release commit's version of the script.

Not done
--------

* The RTL check, bench, coverage and mutants run once in each level's
  sign-off, on the same RTL and netlist, so the release run does them twice.
* The long monitor runs cover the compact level's final netlist only, since
  its RTL and synthesized netlist are ``rxdsp``'s.
