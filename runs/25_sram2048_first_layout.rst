One-SRAM derivative: the first layout
=====================================

We synthesized the level's own RTL (commit 3d90b9b) with its constraints and
took it through the layout flow in the example outline of the plan (core
1,476.00 x 1,134.00 um, die 1,495.20 x 1,149.12 um), with the compact level's
settings, grid and spare recipe and the macro flush with the north and east
core edges (commit 1c687fe). We judged it at global route before routing it.
The flow reached GDS in about two minutes, and a whole sign-off of that first
layout ran once as a trial. One fault came from the judgment and one from the
trial; the second layout (commit 47c607f) mends the first, and commit fc6022a
the second.

Before any of it, ``rxdsp``'s synthesized netlist was made again with the
changed synthesis script (the level's SRAM master and the constraints folder)
and is byte for byte the one before, and ``rxdsp`` and ``rxdsp_compact`` were
rebuilt with the changed floorplan and spare scripts: both final DEFs equal
release 1.2's (fdb63a45...899d) and release 1.3's (19f7b1e1...6ed1). They
were rebuilt again after the pin-edge rows of the second layout, with the same
digests.

Synthesis
---------

37,379 cells, 3,861 of them registers, against 38,125 and 4,082 for the
released netlist: the four macros' input stages, pair multiplexers and bank
registers go away. The first synthesis read no constraint at all: the level's
``func.sdc`` sources ``constraints/func.sdc``, which synthesis could not read
from the level's subfolder, with only a warning, and the netlist was built for
area with no path timed. The synthesis script now lets the SDC read
``constraints/`` (tools notes).

At global route
---------------

No gcell edge was over its real track count. The router's usage by layer and
the tracks over the adjusted capacity after its extra passes, from ``make
groute-layers`` on each level's clock-tree database:

========= ============== ============== ============== ============== ============== ==============
layer     compact usage  compact over   first usage    first over     second usage   second over
========= ============== ============== ============== ============== ============== ==============
Metal2    40.4%          946            40.8%          5              42.0%          5
Metal3    39.2%          728            33.6%          12             33.6%          5
Metal4    31.6%          225            34.4%          2              34.7%          1
Metal5    25.1%          228            22.5%          4              21.4%          4
total     31.3%          2,127          30.0%          23             29.7%          15
========= ============== ============== ============== ============== ============== ==============

The first routes overflowed by 2,187 tracks (compact: 9,455), and the
wirelength at global route was 2,884,017 um (compact: 3,184,426). No part of
the die was above what the detailed router can fill (compact: 0.6%).

``make congestion-map`` on the first layout (``sram2048_congestion_first.png``
in ``excerpts/``) shows 10 gcells over the adjusted capacity, worst 116%, all
at the macro's southwest corner (x 698 to 713 um, y 490 to 518 um), where the
west halo meets the pin-side rows. The nets there are the read-data and write
registers' (``read_word``, ``stage2_word``) and the register block's
``read_return``, which turn the corner on their way to ``u_regs`` west of the
macro. The pin edge itself was clear.

Placement
~~~~~~~~~

``sram2048_layout_first.png`` is the picture of the first placement.
``u_capture``'s write registers spread from the pin edge toward the AFE
corner: of the 140 registers that drive the macro or load its word, 70 lay in
the rows under the pin edge (12 of 64 ``stage2_word``, 1 of 11
``stage2_address``, none of ``stage2_valid``, 57 of 64 ``read_word``), and the
farthest 450 um from it. The plan puts them in the rows under the pin edge.
``u_demap`` and the RS output registers sat in the strip by the RS pins,
``u_dfe`` in the strip under the macro, ``u_echo`` and ``u_ffe`` in the west.

The second layout puts the 140 registers and the clock gates of the two words
in a region of six rows under the pin-side halo (y = 487.62 to 510.30 um),
across the macro's width, which other cells may use too. The floorplan check
now fails when one of them lies more than 30 um below the pin edge; on the
first layout it fails with 64 of 140 inside that bound, and on the second it
passes with 140, the worst 23.5 um from the edge. The second layout's
congestion map (``sram2048_congestion.png``) shows 6 gcells over the adjusted
capacity, worst 140% on a vertical edge of capacity 5, at the same corner.

Timing and area
~~~~~~~~~~~~~~~

The flow's own reports (setup at the slow corner, hold at the fast one, ns):

==================== ========== ========== ========== ==========
stage                first      first      second     second
                     setup      hold       setup      hold
==================== ========== ========== ========== ==========
placement            +0.28      -0.68      +0.22      -0.72
global route         +0.13      +0.10      +0.16      +0.10
final                +0.14      +0.09      +0.14      +0.08
==================== ========== ========== ========== ==========

No ``A_DOUT`` path is among the worst paths of any stage's setup report, so
the layout SDC carries the two-cycle exception (specification, One-SRAM
derivative, Two-cycle exception). The worst placed path runs from
``scan_mode`` into ``u_echo``. The hold figures at placement are before hold
repair. The cell area was 1,134,292 um2 at global route on the first layout
(67.8% of the core with the macro) and 1,122,510 um2 on the second (67.1%).
The tree at the clock-tree stage: clk_dsp insertion 1.417 ns and skew
0.322 ns on the first layout, 1.378 and 0.336 on the second, the macro's clock
pin at 1.095 and 1.042 ns. Both routed with no violation in the detailed
router. The spare grid gave 29 groups, none within 40 um of the pin edge.

The trial sign-off
------------------

``signoff run signoff/rxdsp_sram2048.toml -j 8 --release`` on the first layout
(1,231 s to the LVS check, 2,000 s in all) passed 29 checks: setup +0.363 ns,
hold +0.060 ns, power 38.534 mW on the workload, die 1,718,164 um2, the bench
on the level's RTL and both netlists and the mutants with the two survivors
that the released levels have. Two failed:

* ``frozen``: the start file (release 1.1's interface) holds the four 512x64
  macros, which the level's LEF set cannot read. The level now has its own
  start file with its one macro in their place
  (``signoff/release_1_1_interface_sram2048.def``, written by ``make
  release-1.1-interface-sram2048``); the frozen check then passed on the
  same layout.
* ``record``: the level had no row in ``runs/signoff.csv``; the next whole
  run records one.

The exceptions check passed with the note that the multicycle paths need the
project's own proof or assertion, which the capture unit's assertions and the
read simulation give.
