Compact derivative: the first layout
====================================

We took release 1.2's synthesized netlist through the layout flow in the
example outline of the plan (core 1,528.32 x 1,175.58 um, die 1,547.52 x
1,190.70 um), with the spare cells, release 1.2's settings and per-layer
adjustments, and judged it at global route before building on it. The flow
then ran on to GDS in the same minute, and the layout was signed off whole
once (``signoff run signoff/rxdsp_compact.toml -j 8``, stopped before the RTL
check, which does not read the layout). Two faults came out of that run, and
the second layout (commit d477180) mends both. This record gives the first
layout, the faults and the second layout's figures up to sign-off.

Before any of it, ``rxdsp`` was rebuilt from the split configuration and the
level settings into an empty folder (``make PNR_DIR=build/pnr-digest final``).
Its final DEF equals run 19's, sha256 fdb63a45...899d, and ``make
release-1.2-digest`` says so. On a copy with one comment line added it fails::

    release 1.2 digest: FAIL, /tmp/edited.def has 3d980a88...062a, run 19 had fdb63a45...899d

Floorplan bounds
----------------

The floorplan stop read 66.0% of the compact core (586,147 um2 of cells with
flops at their scan twins' area, 600,410 um2 of SRAMs) against the compact
bound of 70%. Each level was then held to the other's bound, and each run
failed:

* The floorplan stage on the compact netlist with ``utilization_limit`` 0.58
  stopped with "the netlist fills 66.0 % of the fixed core, above the limit
  of 58.0 %".
* ``check_floorplan.py --level rxdsp`` on the placed compact layout failed 5
  items (core outline, the three settings, and utilization 68.8% against
  58%). ``--level rxdsp_compact`` on ``rxdsp``'s placed layout failed 4 (the
  outline and the three settings; 56.8% is within 70%).

At global route
---------------

No gcell edge was over its real track count ("all have free tracks" in the
router's summary), and the detailed router later left no violation. The
router's usage by layer, and the tracks over the adjusted capacity that the
per-layer adjustments (0.65, 0.50, 0.15, 0.15 on Metal2 to Metal5) leave,
from ``make groute-layers`` on each level's clock-tree database:

========= ================= ================= ================= =================
layer     rxdsp usage       rxdsp over        compact usage     compact over
                            adjusted                            adjusted
========= ================= ================= ================= =================
Metal2    34.8%             724               40.9%             1,157
Metal3    28.3%             214               40.7%             936
Metal4    27.8%             114               31.7%             186
Metal5    19.6%             56                25.1%             365
total     25.3%             1,108             31.6%             2,644
========= ================= ================= ================= =================

The wirelength at global route was 3,196,240 um against 3,117,010 um, and
0.7% of the die was above what the detailed router can fill (0.0% in
``rxdsp``), the tightest area at the east end of the upper macro of the lower
pair, where the SRAM's pins meet the die edge.

``make congestion-map`` draws each gcell that the last pass of global route
left above its adjusted capacity (``compact_congestion_first.png`` in
``excerpts/``): 487 gcells against 203 in ``rxdsp``. They sit in two places.
The first is the west mouths of the two pair channels, where the capture
registers' data, address and read-data nets enter the channel (167 and 140
gcells in the tiles at the mouths, against 38 and 97 in ``rxdsp``). The
second is the 9.6 um strip of die east of the column, through which the nets
between the strip and the channels pass (up to 174% there, 168% in
``rxdsp``). Neither holds an overflow, and the column, its channels and the
strip under it are as the plan fixes them, so we kept them.

``compact_layout_first.png`` is the layout picture. The units took the
places they have in release 1.2 (``u_dfe`` northwest, ``u_ffe`` west
centre, ``u_echo`` south), ``u_regs`` under the APB pins, ``u_demap`` at
the RS pins and the capture registers in the channels. The flow's timing at
global route was +0.16 ns setup and +0.10 ns hold (``rxdsp``: +0.31 and
+0.10).

Utilization was 66.0% at the floorplan, 68.8% placed and 70.0% routed. The
local density of cells outside the column and its halo was 56.5% placed and
58.2% routed, against 41.8% and 43.3% in ``rxdsp`` (``make layout-figures``).

The first sign-off
------------------

Every check that ran passed but one::

    FAIL  constrained  17 of 19 items passed, 642 s
            fail endpoints/func: 52 endpoints are unconstrained: u_capture.g_pair[1].read_data[11]$_DFF_PP0_/SCD, ...
            fail endpoints/shift: 52 endpoints are unconstrained: ...

All 52 are scan inputs fed by a spare flop. The spare clock gate had
``GATE`` tied low and ``SCE`` on ``scan_en``, as planned. The timer takes a
clock gate whose enable is tied to a constant 0 as stopped whatever its test
enable is, so the spare flops had no clock in shift either. A session of the
timer on the sign-off database confirmed it. With ``GATE`` tied low the spare
flop's clock pin had no clock in shift. With ``GATE`` on ``scan_en`` and
``SCE`` tied low, the same pin had clk_dsp and the path from the flop to the
next scan input met with 39.09 ns at 40 ns. The gate latches ``GATE`` or
``SCE``, so both connections give the same circuit. Spare gates now have the
enable on ``scan_en`` and the test enable tied low (specification, Spare
cells), and ``signoff run --only constrained`` on that layout passed 19 of 19.

The run also gave 38.51 mW on the workload, 0.19 mW inside the goal, and a
static drop of 0.18% on VDD and 0.13% on VSS. The worst VDD point was the
west end of the top row (10.56, 1,183.14 um), where release 1.2's was too. With
alternating TopMetal1 straps the VDD rails there end 46 um beyond the last
VDD strap. The grid now pairs each VSS strap with a VDD strap 5 um to its
east, centred on the core, so that every rail end lies within 13.2 um of its
net (specification, Compact derivative, Power grid). The flow's own analysis,
at an activity of 0.2 on every net, gave 0.61% on VDD for the alternating
grid and 0.35% for the paired one.

The second layout
-----------------

With both changes the layout was built again (commit d477180) and signed
off whole (run 21). At global route:

================================ ================= =================
figure                           first layout      second layout
================================ ================= =================
tracks over adjusted capacity    2,644             2,127
gcells over adjusted capacity    487               406
real overflow                    none              none
flow's setup / hold at global    +0.16 / +0.10 ns  +0.14 / +0.10 ns
route
sign-off setup / hold            +0.226 / +0.102   +0.129 / +0.092
                                 ns                ns
sign-off power                   38.51 mW          38.56 mW
IR drop, VDD / VSS               0.18% / 0.13%     0.12% / 0.12%
================================ ================= =================

The map of the second layout is ``compact_congestion.png``. The first layout
was within every limit except the unconstrained scan inputs, so no placement
density, padding or channel change was tried. The outline is the plan's
example and was not enlarged.

Not done
--------

* The first layout was not routed separately from its global route: the
  flow reaches GDS in about two minutes, so it ran through and the routed
  result was read afterwards (no detailed-route violation).
* The congestion map shows edges above the adjusted capacity only. It does
  not show real overflow, of which there was none.
