Fixed outline, Metal5 core straps and the whole sign-off run
=============================================================

The locked limits now carry the outline of RTL freeze as a goal (die area at
most 2,210,000 um2). Until this run the floorplan sized the core from whatever
netlist it read, so every synthesis change moved the die and the pins. The
core is now fixed in the floorplan settings at 1,674.72 x 1,288.98 um, the
size that 54% of the frozen scan netlist gave, and the floorplan stops when a
netlist fills more than 58% of it (specification, Floorplan).

The grid had Metal5 straps only over the SRAMs, and in the standard-cell area
every rail climbed straight to TopMetal1. The core now has Metal5 straps of
2.0 um at 151.2 um for each net, midway between rails, joined to every
TopMetal1 strap of their net (specification, Power grid). The first attempt
centred each strap on a rail of its own net. The grid generator then found
the other net's via stacks under the straps' crossings with the TopMetal1
straps and stopped (PDN-0179, "Unable to repair all channels"). Midway
between two rails, no stack of either net lies under a strap.

The flow scripts were read again for steps that could be skipped:

* The scan swap and the scan stitch were sourced only if their files existed.
  Both are now sourced plainly, and the stage sums name them directly.
* The scan chain report fell back on a fixed path, the ECO extracted its own
  parasitics when the sign-off run's were missing, the hand-off views did the
  same, and the tree builder's skew bound was optional. Each now stops instead.
* The plan keeps the SRAM clock slew under 0.15 ns for address hold, but the
  layout held clock pins only to the library's limit. The layout constraints
  now set 0.15 ns on every clock path.

A trial layout of the same netlist in a core shrunk to 57.9% starting
utilization (1,616.16 x 1,243.62 um) reached 61.7% after repair at global
route with no overflow, +0.37 ns setup and +0.10 ns hold there, and no
violation after detailed routing. It supports the 58% bound and was not kept.

``make signoff`` on commit c0f84b0 (the layout of every later commit of this
record is the same) gave

::

    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================== ============== ============== ==================
figure                                      before (run 9  after (run 10) limit
                                            layout)
=========================================== ============== ============== ==================
die area                                    2,209,040 um2  2,209,040 um2  2,210,000 um2
utilization at floorplan, placed, final     54.0, 55.5,    54.0, 55.5,    58% (floorplan and
                                            57.2%          57.1%          placed)
setup slack, func, slow corner (WNS)        +0.609 ns      +0.700 ns      0
TNS                                         0              0              0
hold slack, func and shift, fast corner     +0.071 ns      +0.061 ns      0
static IR drop, VDD                         0.0713%        0.0715%        3%
static IR drop, VSS                         0.0697%        0.0806%        3%
global-route overflow                       0              0              0
edges over the adjusted capacity (tracks)   466 (1,360)    356 (1,045)
DRC and router markers                      0 and 0        0 and 0        0
clk_dsp insertion delay (own check)         1.762 ns       1.895 ns       2.7 ns
clk_dsp skew (own check)                    0.194 ns       0.171 ns       0.6 ns
decision loop (own check)                   +0.671 ns      +0.893 ns      0
power on the workload                       42.5 mW        41.8 mW
=========================================== ============== ============== ==================

The IR figures before come from ``signoff run --only grid,power,ir`` on the
run 9 layout, rebuilt on this machine from commit 27f0c34. Sign-off feeds
each net along the whole length of its TopMetal1 straps, so the Metal5 straps
change little there. VSS rose because the cells moved: its worst point is a
cell at (794, 114) um in the new placement. The router's own analysis, fed the
same way, gave VDD 0.42% and VSS 0.48% before, and 0.34% and 0.47% after.

To see what the Metal5 straps carry, both layouts were also fed the way a
chip grid would feed them: at 187 points a net, on every other TopMetal1 strap
where a TopMetal2 strap of the same net would cross it every 75.6 um (a
configuration of our own in ``build/``, ``--only power,ir``). The drop was
0.103% on VDD and 0.113% on VSS without the core straps, and 0.100% and
0.113% with them. The rails already join every TopMetal1 strap of their net,
so the straps' part in the static drop is small. They are kept as the plan's
second path between the supply pins, since they cost neither routing nor
timing here.

The edges over the adjusted capacity are the global router's count against
the capacity left after its layer adjustments. Every one of them still had
free tracks, so there was no overflow in either run.

The project's own checks passed on the same layout: eight scan chains with no
wrong bit, 4,334 samples with no unknown control output, clk_dsp insertion
1.895 ns and skew 0.171 ns, and the decision loop at +0.893 ns. The hand-off
checks (``make handoff-check``) passed on the views of this run. They were
run by hand, since the sign-off target was still without them when the run
started.

Not run: the kit's extra DRC rules (left out above 10,000 cells, printed on
every run) and the density rules.
