Runs
====

Each row is a run that decided something. Slacks are the worst over every
mode and corner (setup at the slow corner, hold at the fast one), and come
from sign-off where the stage column says so and from the flow's own reports
otherwise. The records beside this table give the cause and fix.

=== ========== ====================== ========= ====== ========= ========= ======== ============== ============================
run commit     stage reached          setup WNS TNS    hold      GR        DRC      area           record
                                      (ns)      (ns)   (ns)      overflow  markers
=== ========== ====================== ========= ====== ========= ========= ======== ============== ============================
1   8ad4d66    synthesis, 24 taps     n/a       n/a    n/a       n/a       n/a      43,527 cells   ``01_echo_span.rst``
2   e666aae    GDS, flow reports      +0.48     0      +0.09     0         2        57% of core    ``02_first_layout.rst``
3   59089d3    sign-off, in parts     +0.576    0      +0.069    0         0        57.0%          ``03_signoff_settings.rst``
4   59089d3    sign-off function      n/a       n/a    n/a       n/a       n/a      n/a            ``04_mutants.rst``
5   9cdd094    whole sign-off: PASS   +0.613    0      +0.051    0         0        57.0%, 635,769 ``05_signoff.rst``
                                                                                    um2 of cells
6   cc4055d    GDS, flow reports      +0.61     0      +0.06     0         0        n/a            ``06_second_review.rst``
7   fb511ce    whole sign-off: PASS   +0.630    0      +0.092    0         0        56.9%, 632,282 ``07_signoff.rst``
                                                                                    um2 of cells
8   c1789d2    whole sign-off: FAIL   +0.630    0      +0.092    0         0        56.9%          ``08_signoff.rst``
               (RTL check under load)
9   5ea8899    whole sign-off: PASS   +0.609    0      +0.071    0         0        57.2%, 633,605 ``09_signoff.rst``
                                                                                    um2 of cells
10  c0f84b0    whole sign-off: PASS   +0.700    0      +0.061    0         0        57.1%, 632,084 ``10_closure.rst``
               (fixed outline, Metal5                                               um2 of cells
               core straps)
11  5a02cb3    release 1.0: PASS      +0.700    0      +0.061    0         0        57.1%, 632,084 ``11_release.rst``
               (``--release``, clean                                                um2 of cells
               checkout)
12  1764283    ECO 1 layout, sign-off -0.584 to 0      +0.060    0         0        58.0%          ``12_eco1_layout.rst``
               in parts               +0.198
13  bec737c    ECO 1 whole sign-off:  +0.198    0      +0.060    0         0        58.0%, 650,914 ``13_eco1_signoff.rst``
               PASS (``--record``)                                                  um2 of cells
14  ecb4db6    release 1.1: PASS for  +0.198    0      +0.060    0         0        58.0%, 650,914 ``14_release_1_1.rst``
               both levels                                                          um2 of cells
               (``--release``, clean
               checkout)
15  ecb4db6    release 1.1 rebuilt    n/a       n/a    n/a       n/a       n/a      n/a            ``15_release_1_1_rebuild.rst``
               to its final DEFs
16  b45106b    whole sign-off: FAIL   +0.605    0      +0.077    0         0        57.7%, 645,484 ``16_power_baseline.rst``
               (power goal, record),                                                um2 of cells
               power baseline
17  d9f6ad7    power tries, to GDS    n/a       n/a    n/a       n/a       n/a      n/a            ``17_power_tries.rst``
               and sign-off power
18  28e2fc6    whole sign-off: PASS   +0.278    0      +0.090    0         0        58.1%, 653,302 ``18_power_signoff.rst``
               (``--record``), view                                                 um2 of cells
               check FAIL
19  7916783    release 1.2: PASS      +0.547    0      +0.083    0         0        58.0%, 650,657 ``19_release_1_2.rst``
               (``--release``, clean                                                um2 of cells
               checkout)
20  d477180    compact: first layout, +0.226 to 0      +0.102 to 0         0        70.0%, 657,925 ``20_compact_first_layout.rst``
               whole sign-off FAIL    +0.129           +0.092                       um2 of cells
               (constrained); second
               layout
21  9ced18c    compact whole          +0.129    0      +0.092    0         0        70.0%, 657,925 ``21_compact_signoff.rst``
               sign-off: PASS                                                       um2 of cells
               (``--record``), extra
               DRC rules on both
               levels
22  a345deb    release 1.3: PASS for  +0.547    0      +0.083    0         0        58.0% and      ``22_release_1_3.rst``
               both levels            and       and    and                          70.0%
               (``--release``, clean  +0.129    0      +0.092
               checkout)
23  6dc4141    ECO 2 whole sign-off:  +0.129    0      +0.092    0         0        70.0%, 14 nets ``23_eco2_signoff.rst``
               PASS twice                                                           rerouted, no
               (``--record``), extra                                                cell changed
               DRC rules
24  d40f5c6    release 1.4: PASS for  +0.547,   0      +0.083,   0         0        58.0% and      ``24_release_1_4.rst``
               three levels           +0.129,          +0.092,                      70.0%, 70.0%
               (``--release``, clean  +0.129           +0.092
               clone of 0bca71b, ECO
               level at d40f5c6)
25  47c607f    one-SRAM: first and    +0.14     0      +0.08     0         0        67.1%,         ``25_sram2048_first_layout.rst``
               second layout to GDS,  (flow)           (flow)                       1,122,510 um2
               trial sign-off
26  0348750    one-SRAM whole         +0.358    0      +0.082    0         0        67.1%          ``26_sram2048_signoff.rst``
               sign-off: PASS
               (``--record``), seeds
               2 and 3 of mutants
27  87ea904    release 1.5: PASS for  +0.547,   0      +0.083,   0         0        58.0%, 70.0%,  ``27_release_1_5.rst``
               four levels            +0.129,          +0.092,                      70.0% and
               (``--release``, clean  +0.129,          +0.092,                      67.1%
               clone beside the lock) +0.358           +0.082
28  823d4c8    release 1.6 RTL, four  +0.498,   0      +0.082,   0         0        58%, 71%,      ``28_release_1_6_signoff.rst``
               levels laid out again  +0.492,          +0.077,                      71% and
               and signed off whole:  +0.492,          +0.077,                      67.1%
               PASS (``--record``,    +0.605           +0.092
               working copy)
29  c3f45aa,   release 1.7 RTL, four  +0.552,   0      +0.056,   0         0        59%, 71%,      ``29_release_1_7.rst``
    4e8b710,   levels laid out again  +0.132,          +0.064,                      71% and
    0c5e995    and signed off whole:  +0.130,          +0.064,                      68.6%
               PASS for ``rxdsp`` and +0.288           +0.088
               one-SRAM, OPEN for
               compact and ECO 2
               (power goal), working
               copy
30  bfd8f2f    compact level with its +0.087,   0      +0.046,   0         0        71.1% (both)   ``30_compact_clock_power.rst``
               tree aimed at 0.20 ns, +0.086           +0.047
               and ECO 2, signed off
               whole: PASS for both
               (``--record``, working
               copy)
31  6e07cc9    release 1.7: clean     +0.552,   0      +0.056,   0         0        as runs 29     ``31_release_1_7.rst``
               clone beside the lock, +0.087,          +0.046,                      and 30
               ``make signoff``, four +0.086,          +0.047,
               levels PASS with       +0.288           +0.088
               ``--release``
32  3ce3a50,   release 1.8 RTL, four  +0.459,   0      +0.063,   0         0        58.7%, 71.0%,  ``32_release_1_8.rst``
    9b81e0e    levels laid out again  +0.332,          +0.063,                      71.0% and
               and signed off whole:  +0.331,          +0.063,                      69.1%
               PASS (``--record``,    +0.552           +0.106
               working copy)
33  3b154cc,   release 1.9 RTL (line  +0.224,   0      +0.074,   0         0        58.6%, 70.7%,  ``33_release_1_9.rst``
    b04dcfd    fit), four levels laid +0.471,          +0.084,                      70.7% and
               out again and signed   +0.471,          +0.084,                      68.7%
               off whole: PASS        +0.433           +0.084
               (``--record``,
               working copy)
=== ========== ====================== ========= ====== ========= ========= ======== ============== ============================

``signoff.csv`` holds the figures of run 18 for ``rxdsp``, written by ``make
signoff SIGNOFF_ARGS=--record``, with the power, slack, area, wire and
endpoint figures written again from the layout of commit 1b7b284 (run record
18, The view check). Run 19 compared its figures with them. Runs 10 and 13
wrote the file for releases 1.0 and 1.1, whose commits keep their own copies.
The rows of ``rxdsp_compact`` were written by run 21 (``signoff run
signoff/rxdsp_compact.toml --record``), and those of ``rxdsp_compact_eco2`` by
the second sign-off of run 23. ``excerpts/`` holds short excerpts of
the release runs' reports, copied from ``build/signoff/rxdsp/`` and
``build/checks/``, and for the compact level from
``build/signoff/rxdsp_compact/`` and ``build/checks-compact/`` (names
starting with ``compact_``). Those whose names start with ``eco1_`` are
release 1.1's, from run 14. The congestion maps and the first compact
layout picture come from run 20. Those whose names start with ``eco2_`` are
ECO 2's, from the release run 24 (``build/signoff/rxdsp_compact_eco2/``,
``build/checks-eco2/``), but for ``eco2_stage.txt`` (the stage's report,
``build/pnr-eco2/reports/eco2.rpt``) from run 23. ``eco2_wires.png`` is
written by ``make LEVEL=rxdsp_compact_eco2 eco-picture`` from the GDS of the
compact level and of ECO 2. Those whose names start with ``sram2048_`` are the
one-SRAM level's, the congestion maps and the first layout picture from run
25 and the reports from the release run 27 (``build/signoff/rxdsp_sram2048/``,
``build/checks-sram2048/``). ``extra_rules.txt`` also holds the one-SRAM
level's run of the extra rules (run 26). The rows of ``rxdsp_sram2048`` in
``signoff.csv`` were written by run 26.

Run 28 wrote every level's rows of ``signoff.csv`` again (``make LEVEL=...
signoff-level SIGNOFF_ARGS=--record``), since the repaired RTL moved every
level's figures. The excerpts without a prefix, and those whose names start
with ``compact_``, ``eco2_`` and ``sram2048_``, were written again from run
28's logs (``build/logs`` of the working copy, ``build/checks*`` and
``build/pnr-eco2/reports/eco2.rpt``), and ``own_checks.txt`` and its kin are
new. The older excerpts that run 28 did not write again (the congestion maps,
the first layout pictures, ``eco1_``, ``eco2_wires.png`` and the one-SRAM
layout figures) are those of the runs named above. ``extra_rules.txt`` adds
run 28's extra rules on ``rxdsp``. Run 28's DRC column is sign-off's. Its global routes left no gcell over
its real capacity, and 446 (``rxdsp``), 862 (compact) and 4 (one-SRAM) gcell
edges above the router's adjusted capacity.

Run 29 wrote every level's rows of ``signoff.csv`` again, since the release
1.7 RTL moved every level's figures. The excerpts without a prefix, and those
whose names start with ``compact_``, ``eco2_`` and ``sram2048_``, were
written again from run 29's logs, the one-SRAM level's and the compact
level's layout figures too. ``extra_rules.txt`` adds run 29's extra rules.
Run 29's first compact sign-off, which failed its electrical check, is in its
record. Its global routes left no gcell over its real capacity, and 417
(``rxdsp``), 511 (compact) and 14 (one-SRAM) gcell edges above the router's
adjusted capacity.

Run 30 wrote the compact level's and ECO 2's rows of ``signoff.csv`` again.
The excerpts whose names start with ``compact_`` and ``eco2_`` were written
again from run 30's logs, with the compact layout figures, the compact
congestion map, the ECO 2 stage report and ``eco2_wires.png``;
``eco2_pin_compare.txt`` is new. ``extra_rules.txt`` adds run 30's extra
rules on both levels. The other levels' excerpts are run 29's. Its global
route left no gcell over its real capacity, and 704 gcell edges above the
router's adjusted capacity.

Run 31, the release run, wrote no row of ``signoff.csv``: its ``record``
check held every level's figures to the rows of runs 29 and 30.
``release_1_7_signoff.txt`` is its excerpt.

Run 32 wrote every level's rows of ``signoff.csv`` again, since the release
1.8 RTL moved every level's figures. The excerpts without a prefix, and those
whose names start with ``compact_``, ``eco2_`` and ``sram2048_``, were
written again from run 32's logs, ``eco2_stage.txt`` from
``build/pnr-eco2/reports/eco2.rpt`` and ``pin_compare.txt`` is new. Its
global routes left no gcell over its real capacity, and 521 (``rxdsp``), 991
(compact) and 3 (one-SRAM) gcell edges above the router's adjusted capacity.

Run 33 wrote every level's rows of ``signoff.csv`` again, since the release
1.9 RTL moved every level's figures. The excerpts without a prefix, and those
whose names start with ``compact_``, ``eco2_`` and ``sram2048_``, were
written again from run 33's logs, ``eco2_stage.txt`` from
``build/pnr-eco2/reports/eco2.rpt`` and the two ADC input tables from
``build/checks-eco2``. ``extra_rules.txt`` adds run 33's extra rules on every
level. The congestion maps and the first layout pictures are those of the
runs named above.
