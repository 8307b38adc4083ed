Compact derivative: whole sign-off and the extra DRC rules
==========================================================

The second compact layout (run 20, commit d477180) was signed off whole from
the working copy, first without and then with ``--record``, since
``runs/signoff.csv`` had no row for the new level. The first run failed only
on the record check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxdsp_compact: run once with --record, and commit it
    SIGNOFF FAIL rxdsp_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The run with ``--record`` (``signoff run signoff/rxdsp_compact.toml -j 8
--record``) wrote the level's 16 rows, which the record check does not
compare in that run, and ended::

    SIGNOFF PASS rxdsp_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed in both runs, and they gave the same figures::

    figures: bench_rs_bits_per_cycle=9 bench_tr_latency_cycles=8 bench_cycles=10498 synth_cells=38121
             die_area_um2=1.8426e+06 core_area_um2=1.7967e+06 cell_area_um2=6.5793e+05
             wire_length_um=2.3933e+06 power_mw=38.564 period_ns=8 setup_slack_ns=0.12872
             hold_slack_ns=0.092005 timed_endpoints=24947 ...

The frozen check held ports and pin order to release 1.1's interface (2 of 2
items), and the project's pin comparison held every signal pin's layer, edge,
offset and shape to it. The own checks passed on the compact layout (``make
LEVEL=rxdsp_compact own-checks``: floorplan, pins, scan shift through all
eight chains with the 64 spare flops, unknown control outputs, clock report,
decision loop), and so did the hand-off checks on its views (``make
LEVEL=rxdsp_compact views handoff-check``, 2 of 2). The operating
configuration took 36.00 mW (``make LEVEL=rxdsp_compact opconfig-power``).

Two of the project's checks were changed for the spare flops, whose clock
gate the functional mode holds shut:

* The clock report left the 64 spare flops out of clk_dsp's registers and
  first failed on their clock pins, which have no arrival in function. It
  now leaves out register clock pins without arrival only if they belong to
  spare flops, says how many it left out, and fails on any other. With one
  spare flop renamed in a copy of the database it failed::

      clock report: clk_dsp, 64 register clock pins stopped in this mode, 1 of them not spare flops
      clock report: clk_dsp stops at extra_00_flop0/CLK

* The CI check of the placed design failed every unconstrained endpoint of
  each mode. The functional mode leaves the 115 scan inputs into and out of
  the spare flops untimed, so an endpoint now fails when no sign-off mode
  times it, as in sign-off, and the flow's own constraints must still time
  every endpoint. The check had also missed the timer's singular form
  ("There is 1 unconstrained endpoint"), which hid one endpoint of the shift
  mode (the reset retimer's first stage, timed in function). With
  ``scan_mode`` set to 1 in a copy of the functional constraints it
  failed::

      check: FAIL 1 endpoints are timed in neither mode
      u_regs.u_dsp_reset_retime.stage1$_DFF_PP0_/D

The same check found the spare cells' supply pins open in the placed
database: the floorplan connects the supplies before the spares exist, and
only the routing stage connected theirs. The spare script now connects
them when it places them. The final DEF came out byte for byte the same
(sha256 19f7b1e1...6ed1).

While the compact CI steps were first tried, a compact step called from a
make of ``rxdsp`` took ``rxdsp``'s layout folder from the environment and
placed the compact netlist into ``build/pnr``. Only the floorplan and
placement databases of the working folder were overwritten (``rxdsp``'s final
DEF kept run 19's digest). A make now takes a level's folders from the
command line or from the level, never from the environment, and a make of
the other level names that level's folders (commit 9ced18c).

The extra DRC rules
-------------------

Each level's variant (``signoff/rxdsp_extra_rules.toml``,
``signoff/rxdsp_compact_extra_rules.toml``: the locked limits, the shared
file, the level's files and ``[decks] extra_rules = true``) was run once on
the level's final GDS with ``make extra-rules`` (``--only drc -j 4``, each
into its own folder). ``rxdsp``'s GDS is release 1.2's, since its DEF
rebuilds byte for byte. Both runs passed with no marker, and neither printed
the note that a run with ``extra_rules = false`` prints ("the kit's extra
rules were not run"). The kit's extra decks ran as six processes, whose logs
list 292 rules, each with 0 errors. Four of the processes run one or two
rules each (LU.a, LU.c, LU.c1, LU.d, LU.d1), and the other two the rest:

=============== ============ ============= ===========================
level           drc          time          extra rules, markers
=============== ============ ============= ===========================
rxdsp           3 of 3 items 2,220 s       292, none
rxdsp_compact   3 of 3 items 1,972 s       292, none
=============== ============ ============= ===========================

``excerpts/extra_rules.txt`` holds the lines. No marker was found, so
``rxdsp``'s flow and DEF stay as they are.

Figures
-------

Release 1.2 (run 19) against the compact level (this run):

==================================== ====================== ======================
figure                               rxdsp                  rxdsp_compact
==================================== ====================== ======================
die                                  1,693.92 x 1,304.10 um 1,547.52 x 1,190.70 um
                                     2,209,040 um2          1,842,632 um2
core                                 2,158,681 um2          1,796,662 um2
utilization, floorplan               55.0%                  66.0%
utilization, placed                  56.8%                  68.8%
utilization, final                   58.0%                  70.0%
local density outside the column     41.8% placed,          56.5% placed,
and its halo                         43.3% final            58.2% final
global route, tracks over the        1,108 (none over the   2,127 (none over the
adjusted capacity                    real capacity)         real capacity)
wirelength, global route / routed    3,117,010 / 2,320,490  3,184,426 / 2,393,300
                                     um                     um
setup slack, slow corner             +0.547 ns              +0.129 ns
hold slack, fast corner              +0.083 ns              +0.092 ns
decision loop                        +0.815 ns              +0.551 ns
clk_dsp insertion / skew (own)       1.598 / 0.201 ns       1.647 / 0.197 ns
clock buffers                        852                    884
sinks per leaf, clk_dsp / pclk       5.98 / 5.09            5.63 / 4.60
power, workload                      38.02 mW               38.56 mW
power, operating configuration       35.50 mW               36.00 mW
rebuffer cells                       4,586, 2.27 mW         4,470, 2.34 mW
fanout and slew buffers              1,179, 0.48 mW         1,092, 0.39 mW
hold and delay cells                 411, 0.29 mW           527, 0.31 mW
spare cells                          none                   512 (below)
IR drop, VDD / VSS                   0.152% / 0.102%        0.12% / 0.12%
worst VDD point                      (10.56, 1,296.54) um,  (44.88, 1,183.14) um,
                                     west end of the top    top row, between the
                                     row                    first two strap pairs
cells (no fill)                      45,047                 45,361
==================================== ====================== ======================

Power by class on the workload, in mW (``make power-table``):

==================== =========== ========= =========== =========
class                cells, 1.2  mW, 1.2   cells,      mW,
                                           compact     compact
==================== =========== ========= =========== =========
flops                4,082       16.14     4,146       16.34
logic                32,811      13.10     33,028      13.19
clock-tree buffers   852         5.16      884         5.31
rebuffer cells       4,586       2.27      4,470       2.34
fanout and slew      1,179       0.48      1,092       0.39
hold and delay       411         0.29      527         0.31
clock gates          150         0.31      182         0.37
SRAMs                4           0.18      4           0.18
port buffers         149         0.09      141         0.13
==================== =========== ========= =========== =========

The compact figures count the spare cells: 64 flops (0.02 mW), 352 gates
among the logic (no switching), 32 clock gates (0.06 mW) and 64 ties. Spare
cells by kind: ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1`` 64
each, ``sg13g2_inv_4``, ``sg13g2_mux2_1``, ``sg13g2_a21o_1``, ``sg13g2_buf_2``
and ``sg13g2_buf_8`` 32 each, ``sg13g2_slgcp_1`` 32, ``sg13g2_sdfrbpq_1`` 64,
and ``sg13g2_tielo`` and ``sg13g2_tiehi`` 32 each (``make LEVEL=rxdsp_compact
layout-figures``).

Of the 0.54 mW that the compact level takes above release 1.2, 0.08 mW is
the spare clock gates and the spare flops' leakage. The rest came with the
denser placement: the routed wire is 3% longer, the tree has 32 more
buffers (0.15 mW more), and flops and logic take 0.1 to 0.2 mW more each. We
did not break it down further. The goal is met with 0.14 mW in hand, which
is less than the tree alone moved between placements of the same settings in
run 17. The flow repeats exactly, so the release run rebuilds this layout.

The insertion delay grew by 49 ps, where the plan expected it to fall with
the closer far corner. The leaves are less full (5.63 sinks a leaf on
clk_dsp against 5.98), with 93 leaves of one or two sinks against 26. Setup
slack fell to +0.129 ns, and the decision loop keeps +0.551 ns.

Not done
--------

* No attempt was made to win back the 0.54 mW, since the goal is met.
* The spare flops are timed only in shift. Their functional timing is the
  metal fix's to prove when one is taken into use.
