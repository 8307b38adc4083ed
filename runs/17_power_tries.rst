Power revision: the tries
=========================

The goal is 38.7 mW on the sign-off workload, against 43.21 mW for the folded
RTL through the release flow (run 16). Each try below was laid out to GDS in a
scratch work tree of its own and priced by sign-off's power check alone
(``signoff run ... --only power``), with the same workload and corner as the
release. Clock-tree tries were first ranked at the tree stage by ``make
power-estimate``, which prices a layout with the activity of the last sign-off
run, and only the best went on to routing. The estimate propagates activity
into cells whose names changed, so it was used to rank, never as a figure.
The scratch trees and their commits are not kept; each try's settings are
given here.

Clock tree
----------

Run 16's tree had 1,284 buffers for 4,171 sinks, about four sinks a leaf on
both clocks. The tree builder reported that its leaves were bounded by the
slew aim and the fanout limit of 8 (``LPN-0154``), and with a 60 um cluster a
leaf rarely found eight sinks in reach. We widened the clusters on run 16's
placement and priced the tree:

==================== ========================= =========== ======== ============
cluster diameter     buffers clk_dsp / pclk    sinks per   hold     estimate of
                                               leaf        cells    tree (mW)
==================== ========================= =========== ======== ============
60 um (run 16)       1,042 / 242               4.15 / 3.59 559      7.23
150 um               706 / 152                 6.32 / 5.45 399      6.54
300 um               654 / 150                 6.79 / 5.53 382      6.28
600 um               642 / 150                 7.04 / 5.53 340      6.44
==================== ========================= =========== ======== ============

At 600 um the leaves fill a little more but their wires grow, so we took
300 um. Three other settings on the 300 um tree were priced and dropped:
buf_2 among the tree's cells (6.34 mW), no buf_16 below the root (6.25 mW,
the same within the estimate's noise) and a skew bound of 0.55 ns (6.03 mW,
but 0.15 mW more hold cells and 534 ps of skew, too close to the 0.6 ns
limit). Moving each clock gate to the centroid of its flops before the tree
(150 gates, 21 mm of moves in all) made the tree dearer (6.59 against
6.42 mW), since the gates left their enable logic and the tree had to reach
further, so it was dropped too.

The tree's slew aim was the other bound. The layout constraints held every
clock pin to 0.15 ns, set for the SRAMs' address hold. On the placement of
the D-gating try below we priced aims of 0.15, 0.20 and 0.25 ns: 6.49, 5.80 and
5.48 mW, with 1,000, 947 and 853 buffers, and the largest register slew at
105, 153 and 190 ps at the slow corner. Sign-off holds register clock pins to
150 ps at the typical corner, about 200 ps at the slow one, so we took
0.22 ns, which keeps about a sixth of that in hand. The SRAMs have leaves of
their own and stayed at 0.07 to 0.08 ns in every try.

Repair cells
------------

Run 16 has 4,064 ``rebuffer`` cells. We found where they come from by turning
off the buffers that timing-driven global placement keeps
(``-keep_resize_below_overflow 0``). The rebuffer cells fell to 766, but
electrical repair after placement then added 3,354 fanout buffers in their
place, and the estimate rose by 0.44 mW. The cells are buffer trees on the
datapath's broadcast nets (coefficient, symbol-history and select bits, each
read by every lane and tap), which the fanout limit of 8 requires, and
placement simply builds them first. A buffer's power is mostly the
switching of the pins that it drives, which the driver would switch anyway, so
they are not a saving in themselves. We kept placement as it was.

Power recovery on the routed database (``repair_timing -recover_power 100``
with a 0.1 ns setup margin, then incremental global and detailed routing) on
the try ``e3`` below resized 577 cells, 432 of them down, and moved the
workload's figure from 39.256 to 39.262 mW. The cells on paths with slack are
already small, since repair sizes for area, so this stage was left out.

Tries to GDS
------------

All tries below use the 300 um clusters.

====== ================================================ ========= ======== ======== ======== ======== =========
try    change                                           power     flops    clock    rebuffer hold and logic
                                                        (mW)      (mW)     tree     cells    delay    (mW)
                                                                           (mW)     (mW)     (mW)
====== ================================================ ========= ======== ======== ======== ======== =========
run 16 folded RTL, release flow                         43.21     19.33    7.12     2.51     0.29     13.10
e1     circular transmit buffer                         39.88     17.13    5.59     2.72     0.32     13.15
e2     e1, placement and repair price the workload's    39.65     17.00    5.61     2.53     0.32     13.14
       port activity
e3     e2, setup repair spends slack for power, a       39.26     17.01    5.53     2.12     0.34     13.19
       percent of power worth three of area
e3r    e3, power recovery on the routed database        39.26     17.01    5.54     2.12     0.34     13.19
e4     e3, buffer data gated by its word's write        38.65     16.23    5.98     2.18     0.37     12.96
v2     e4, tree slew aim 0.22 ns                        38.01     16.14    5.16     2.13     0.30     13.02
====== ================================================ ========= ======== ======== ======== ======== =========

* The circular buffer took the echo canceller's flops from 7.84 to 5.70 mW.
  Its 60 new clock gates cost 0.14 mW, and the buffer's write data and the
  wider bulk-delay select added about 540 buffer cells (0.2 mW).
* The buffer's 360 flops still took 0.89 mW (2.5 uW each) in e3, although each
  is clocked once in 30 cycles. Their data input is ``TX_Q``, which changes
  every cycle, and a stopped flop's master latch still switches with it. In e4
  each word's data is ANDed with its own write, which took the echo flops to
  4.90 mW. The AND is redundant in function, so a mutant that holds its
  enable at 1 cannot be seen at any port. This is written down in the
  verification notes.
* The workload activity (e2, e3) is a window of 2,050 cycles of training from
  the testbench's ``workload`` run on the RTL, with every loop adapting. Its
  effect lies within the tree's own variation from one placement to the next:
  e4 got 809 clk_dsp buffers where e3 got 732, on the same settings.
* v2 met timing with more in hand than its flow reports showed: sign-off gave
  +0.278 ns setup and +0.090 ns hold where the flow's last report gave +0.04
  and +0.08 ns.

v2 is the layout of commit d9f6ad7, whose whole sign-off is run 18. Its tree
has 679 clk_dsp buffers in 8 levels (10 in run 16) and 173 pclk buffers, with
5.98 and 5.09 sinks a leaf. 75 of the clk_dsp buffers sit under the
circular buffer's 60 clock gates (33 gates drive two buffers of three flops,
9 one buffer and 18 their six flops directly), where the tree builder delays
those flops to the arrival of the rest. They switch once in 30 cycles.

Not done: gating the held loops further and glitch work, which sign-off's
power check does not count on the workload (review finding PR-2), and hold
padding below its 0.10 ns margin, since hold at the fast corner had only
+0.06 to +0.09 ns in hand.
