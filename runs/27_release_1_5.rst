Release 1.5
===========

Release 1.5 is commit 87ea904: release 1.2's ``rxdsp``, release 1.3's
``rxdsp_compact`` and release 1.4's ``rxdsp_compact_eco2`` as they were, and
the one-SRAM level ``rxdsp_sram2048`` beside them. All four were built and
signed off in one ``make signoff`` of a clean clone.

The run
-------

Commit 87ea904 was cloned into an empty folder with the lock beside it, as in
the working copy, so that every sign-off compared the project's locked files
with the lock. The clone had no ``build/``. ``make signoff`` ran there with
eight jobs and ended with exit status 0 after 7,714 s (129 minutes). It
synthesized both design files, wrote the workload's activity windows, built
the three layouts and ECO 2's stage, and signed off each level in turn with
``--release``, followed by the own checks, the power table, the tree's
figures, the operating configuration's power, the long monitor runs, the
views with their checks and each level's digest or comparison::

    SIGNOFF PASS rxdsp: 31 passed; not applicable: rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp: 38.02 mW;  operating configuration 35.50 mW
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed
    mse check: pass
    release 1.2 digest: build/pnr/6_final.def equals run 19's
    SIGNOFF PASS rxdsp_compact: 31 passed; not applicable: rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    power table rxdsp_compact: 38.56 mW;  operating configuration 35.99 mW
    long run: mse_long, mse_sizes and mse_wrap on final: 3 passed
    hand-off checks: 2 passed, 0 failed
    release 1.3 digest: build/pnr-compact/6_final.def equals run 22's
    SIGNOFF PASS rxdsp_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults
    mask list: masks to make again: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
    own checks: 8 passed, 0 failed
    power table rxdsp_compact_eco2: 38.57 mW;  operating configuration 36.01 mW
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed
    lef compare: build/views-eco2/rxdsp.lef equals build/views-compact/rxdsp.lef: 184 pins, size and
    obstructions line for line, the pins in another order
    release 1.4 digest: build/pnr-eco2/6_final.def equals run 23's
    SIGNOFF PASS rxdsp_sram2048: 31 passed; not applicable: rebuilt, levels, faults
    own checks: 9 passed, 0 failed
    power table rxdsp_sram2048: 37.61 mW;  operating configuration 35.01 mW
    long run: mse_long, mse_sizes and mse_wrap on rtl, synth and final: 9 passed
    hand-off checks: 2 passed, 0 failed

Each sign-off passed its lock check (3 of 3 items), unlike run 24's, and its
record check against ``runs/signoff.csv`` (18 of 18 items for the three
released levels, 19 of 19 for the one-SRAM level). The final DEFs:

=================== ===================== ========================================
level               final DEF (sha256)    held to
=================== ===================== ========================================
rxdsp               fdb63a45...899d       run 19, by ``make release-1.2-digest``
rxdsp_compact       19f7b1e1...6ed1       run 22, by ``make release-1.3-digest``
rxdsp_compact_eco2  9fda6216...3a28       run 23, by ``make release-1.4-digest``
rxdsp_sram2048      03501086...65ec1      run 26, by the record check's figures;
                                          the same file as run 26's
=================== ===================== ========================================

The one-SRAM level's own checks were the floorplan and scan check, the pin
comparison, scan shift through all eight chains, unknown control outputs, the
clock report (insertion 1.375 ns and skew 0.152 ns on clk_dsp), the decision
loop (+0.498 ns), the layout figures, the read simulation with the poll case,
and the read path (+6.130 ns setup, +3.012 ns hold). Its figures are run 26's:
setup +0.358 ns, hold +0.082 ns, 37.61 mW, die 1,718,164 um2.

The levels took 41, 30, 29 and 29 minutes, in that order. ``rxdsp`` includes
the common synthesis and its own model check. In release 1.4's record a
clean-clone run of 0bca71b took 98 minutes to reach ECO 2's sign-off, and
release 1.3's two levels took 105 minutes.

CI
--

``.ci/run`` in a fresh clone of 36fe471, whose files differ from 87ea904 only
in records and documents, passed all 21 steps in 991 s (16.5 minutes), while
this run was signing off ``rxdsp`` beside it.

Excerpts
--------

``excerpts/`` holds the one-SRAM level's reports of this run under names
starting with ``sram2048_``: the sign-off summary, the own checks, the clock
report and tree, the decision loop, the layout figures, the pin comparison,
the read path, the read simulation, the power tables, the long runs and the
hand-off checks.

Not done
--------

* The kit's extra DRC rules are not part of the release run, as sign-off
  leaves them out above 10,000 cells. They ran once on each level's final GDS
  (runs 21, 23 and 26).
* The short ``rst_dsp_n`` run of the read simulation, a listed miss, is not
  part of ``make signoff``.
