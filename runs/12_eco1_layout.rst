ECO 1 layout
============

These runs built the ECO 1 layout (the slicer-error monitor, specification
section ECO 1 layout) on the routed database of release 1.0 and judged it with
parts of the ECO's sign-off configuration, ``signoff/rxdsp_eco1.toml``. The
release testbench was still unpatched, so the function checks were left out
or failed only on the new register, as noted. Each ECO stage took under a
minute on eight threads.

The netlist change is the same in every run. The patched copy synthesizes to
37,509 cells by the sign-off size count (release 36,690), with 155 new
registers and the release's 3,922 under their own names. The router's netlist comparison
proved 4,178 nets equal, brought in 752 cells and 5 clock gates, and removed 9
release cells of the APB read multiplexer that were left without loads. Those
nine are listed under ``frozen.except``.

A sub-make broke the first two tries
------------------------------------

The first own checks on the ECO layout passed the ECO's source list to a
sub-make as ``SOURCES``. That variable also names the release's synthesis
inputs, so the sub-make resynthesized the release from the patched RTL and
rebuilt its layout, and the ECO stage then ran again on that layout. The
sign-off try that was running at the time read a mixture of both. The check
now takes its list as ``X_SOURCES``. ``make final`` rebuilt the release from the
locked RTL, and its DEF and netlist came out byte for byte those of run 11::

    1db25f768e30606f6ebb41ca9cc6dbe395daa056fc78f383a4c3ea24a9a958b3  build/pnr/6_final.def

Release cells moved by the repairs
----------------------------------

The frozen check failed its placement item::

    fail placement: 4 changes: _36368_ (was 672.96 1137.78 MX, is 672.0 1137.78 MX), rebuffer3538 ...

The databases of each step showed the four cells in place after the scan step
and moved after the repair step. The release cells were held with dont_touch
there but not locked, and the repair makes room for a new buffer by moving its
neighbours. The release cells are now locked for the repairs too, and the
stage counts release cells moved at the end (0 since).

Placement of the monitor
------------------------

At first the new cells started at the centre of the cells they connect to. The
monitor then sat halfway up the block, between the ``ERR`` registers in the
south and the status registers in the north, not beside ``ERR`` as the plan
asks. Anchoring the new registers on their siblings put them beside ``ERR``,
but spread round-robin over the free bins the counters' bits lay far apart,
and 174 cells were moved over twelve rows by legalization. Sign-off then read::

    fail setup/func/slow_1p08V_125C: -0.58369 ns (at least 0), u_mse.windows[1]$_DFF_PP0_/Q to u_mse.windows[0]$_DFF_PP0_/D

The window counter's bit drove 214 fF through a ``buf_1`` with a 1.35 ns slew.
Each group now fills the free bins nearest its siblings as one patch, in name
order, at 60% of a bin with release and new cells together. Cells displaced
over twelve rows fell to 15, and the next try missed by 54 ps on the adder
that feeds ``MEAN``::

    fail setup/func/slow_1p08V_125C: -0.053684 ns (at least 0), u_mse.sum[2]$_DFFE_PP0P_/Q to u_mse.mean[8]$_DFF_PP0_/D

The repairs before routing work on estimated wires, and on this path the flow's
own extraction read 0.26 ns more slack than sign-off. A routed repair now
follows the detailed route: new cells and changed nets only, release held, on
extracted wires, to a setup margin of 0.35 ns. It added 13 cells.

=========================== ============== ============== ==============
figure                      try 3          try 4          try 5 and 6
=========================== ============== ============== ==============
setup, func, slow corner    -0.584 ns      -0.054 ns      +0.198 ns
hold                        n/a            n/a            +0.060 ns
frozen                      pass           pass           pass
cells added                 1,091          1,070          1,083
release cells moved         0              0              0
=========================== ============== ============== ==============

Tries 5 and 6 on that layout passed every check of the logic, timing, layout
and deck groups: frozen (1,083 cells added, 0 moved, 9 removed, 0 resized,
1,867 nets routed again), slack, electrical, equivalence, structure,
crossings, placement, grid, routing, antenna, power (42.97 mW), IR drop, DRC
and LVS. The function checks wait for the patched testbench, and the whole
ECO sign-off is run 13.
