ECO 2: layout and sign-off
==========================

ECO 2 takes six spare inverters into the MSB inputs of the compact layout, so
that ``rxdsp_compact_eco2`` reads offset-binary ADC samples (specification,
section ECO 2). The stage starts from release 1.3's compact final DEF, which
make rebuilt and held to run 22's digest (``make release-1.3-digest``), and
the level was signed off whole twice from the working copy, both times with
``--record`` since ``runs/signoff.csv`` had no row for it. The first layout
came from the stage before the clock-spacing fix, the second from the stage
of commit 6dc4141, whose rows ``signoff.csv`` keeps.

The stage
---------

The held-net session (``flow/eco2.tcl``) read the DEF, found each MSB's port
buffer and its one load, and held 45,360 nets as special wiring. It took
groups 10 and 11, which lie beside the hold chains in front of the ``adc_q``
flops, since each port buffer already drives a 600 to 700 um net to those
chains::

    bit    port_buffer          inverter         buffer_net       inverter_net       loads
    7      input8141            spare_10_inv4    net8141          eco2_msb_7         hold10894/A
    15     input8102            spare_10_inv1_b  net8102          eco2_msb_15        hold10885/A
    31     input8120            spare_10_inv1_a  net8120          eco2_msb_31        hold10900/A
    23     input8111            spare_11_inv1_b  net8111          eco2_msb_23        hold10888/A
    39     input8128            spare_11_inv1_a  net8128          eco2_msb_39        hold10882/A
    47     input8137            spare_11_inv4    net8137          eco2_msb_47        hold10879/A
    spares used: sg13g2_inv_1 4
    spares used: sg13g2_inv_4 2
    spares left: sg13g2_inv_1 60, sg13g2_inv_4 30, sg13g2_nand2_1 64, sg13g2_nor2_1 64,
                 sg13g2_mux2_1 32, sg13g2_a21o_1 32, sg13g2_buf_2 32, sg13g2_buf_8 32
    (and the 32 clock gates, 64 spare flops and 64 ties, none used)

The routed and the touched nets were the same 14: the six port-buffer nets,
the six new inverter nets and ``spare_10_lo`` and ``spare_11_lo``. The
session routed them in 6 s. The splice (``scripts/eco_splice.py``) found
cells, pins and every other net's connections unchanged and wrote
``5_eco2.def``, which the final stage read back. Reading it back set
dont_touch again, as the spare stage had, on 416 spare cells (32 groups of 11
gates and 2 ties, the six taken inverters among them) and the 64 tie nets
(``reports/eco2_load.rpt``). The whole stage, final stage
and GDS took under a minute.

The session's router reported 700 or so markers, all between held shapes.
Held wiring loses the merge of a net's own shapes, and patches widened by a
grid step for DEF, so the session's markers say nothing about the route. The
final stage's check on the spliced layout found none::

    check_drc: 0 violations.

Clock spacing
-------------

The first layout ran ``net8111`` and ``net8128`` for about 200 um on Metal5
0.22 um from the clock root, and ``net8141`` for about 83 um on Metal4
0.215 um from a clock net, where the tree's non-default rule asks 0.44 and
0.56 um. Special wiring carries no rule, so the session had seen the clock
nets at the layers' own spacing. The final check warned at 6 places, which
sign-off does not judge, and the flow's clock report moved::

    first layout   clock clk_dsp  registers  3480  insertion 1.565 ns  skew 0.346 ns
    release 1.3    clock clk_dsp  registers  3480  insertion 1.555 ns  skew 0.346 ns

The held shapes of the 28 nets under a non-default rule now grow by the
rule's spacing less the layer's, and ``make eco2-ndr-check``, part of the
stage, fails on the warning. On the first layout's log it failed::

    eco2: FAIL, new wires lie inside the spacing of a non-default rule (build/pnr-eco2/logs/final.log)

The second layout passes it, and its clock report is release 1.3's.

Sign-off
--------

Both runs ended ``SIGNOFF PASS rxdsp_compact_eco2: 30 passed; not applicable:
rebuilt, levels, faults, record``. The second run's frozen check, against
release 1.3's compact final DEF::

    PASS  frozen       8 of 8 items passed
          base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes,
          pin_order 0 changes, outline 0 changes, layer/TopMetal1 0 changes, layer/TopVia1 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 14

``equiv`` compared the final netlist with the patched copy's synthesized
netlist and ``rtl`` with the patched RTL, and both passed. The bench, the
gate-level runs from the four starts and the mutants ran on the patched copy.
The mutants left the two survivors that release 1.3 has (verification notes,
Mutation check). The antenna check passed with no cell added.

=================================== =============== =============== ===============
figure                              release 1.3     first layout    ECO 2
=================================== =============== =============== ===============
setup slack, worst (ns)             +0.129          +0.129          +0.129
hold slack, worst (ns)              +0.092          +0.092          +0.092
ADC MSB inputs, setup (ns)          +2.657          not run         +2.460
ADC MSB inputs, hold (ns)           +0.306          not run         +0.317
power, workload (mW)                38.564          38.576          38.575
clock power (mW)                    5.623           5.628           5.624
IR drop, worst (%)                  0.119           0.120           0.120
mean clk_dsp arrival, slow (ns)     1.4506          1.4640          1.4509
cells, placed                       45,362          45,362          45,362
cells added, removed, resized,      n/a             0, 0, 0, 0      0, 0, 0, 0
moved
nets rerouted                       n/a             14              14
wire length (um)                    2,393,277       2,393,711       2,393,729
spare inverters left (inv1, inv4)   64, 32          60, 30          60, 30
=================================== =============== =============== ===============

The ADC input figures are from ``make LEVEL=rxdsp_compact_eco2
adc-input-slack``, which times every ``afe_adc_data`` input of both layouts
with each level's sign-off parasitics. The MSBs lost 0.07 to 0.30 ns of setup
to the inverter and the new wire, and every input keeps more than 2.4 ns
against its 3.2 ns budget:

================== ============== ============== ============== ==============
input              setup, 1.3     setup, ECO 2   hold, 1.3      hold, ECO 2
================== ============== ============== ============== ==============
afe_adc_data[7]    2.874          2.803          0.338          0.317
afe_adc_data[15]   2.864          2.561          0.321          0.370
afe_adc_data[23]   2.657          2.566          0.375          0.354
afe_adc_data[31]   2.975          2.729          0.306          0.339
afe_adc_data[39]   2.704          2.460          0.355          0.364
afe_adc_data[47]   2.797          2.646          0.335          0.336
================== ============== ============== ============== ==============

The power goal keeps 0.125 mW in hand (38.575 against 38.7). The patched
copy's synthesized netlist has 38,306 cells against 38,121 for release 1.3's,
which only the equivalence and gate-level checks read.

Picture
-------

.. image:: excerpts/eco2_wires.png
   :width: 640

``make LEVEL=rxdsp_compact_eco2 eco-picture`` (``scripts/eco_picture.py``)
draws the wire that the change added, by layer (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 red), and the wire it removed, in grey, over the cell
outlines of the window from x = 40 to 720 um and y = 0 to 380 um of the die.
The six port-buffer nets used to climb from the pins at the south edge to the
hold chains near y = 350 um. Now each runs to its inverter in group 10 (near
x = 480 um) or 11 (near x = 670 um) at y = 299 um, and a short net continues
to the first hold cell. The picture is written again from the two GDS files
and fails when no wire in the window differs.

Masks
-----

``make LEVEL=rxdsp_compact_eco2 mask-list`` compared the ECO's GDS with
release 1.3's compact GDS, layer by layer, in 328 s::

    mask list: 34 layers compared, 8 differ (4 metal, 4 via, 0 base) in 328 s
    mask list: masks to make again: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
    mask list: PASS, only metal and via layers differ

On a copy of the compact GDS with one ``sg13g2_inv_1`` moved 2.88 um it
failed::

    mask list: 34 layers compared, 8 differ (3 metal, 0 via, 5 base) in 241 s
    mask list: FAIL, base layers differ: Activ.drawing(1/0) GatPoly.drawing(5/0) Cont.drawing(6/0) pSD.drawing(14/0) NWell.drawing(31/0)

It also passed a byte copy (no layer differs) and a copy with a Metal2 path
moved and a Via1 cut added (Metal2 and Via1 listed), and failed on a missing
file. The GDS itself is not byte for byte repeatable, since the writer stamps
its date into the library header, so the layers are compared, not the files.

Own checks and views
--------------------

``make LEVEL=rxdsp_compact_eco2 own-checks`` passed 8 of 8: the floorplan
check (on release 1.3's placed design, which the ECO keeps), the pin
comparison (182 of 182 pins as release 1.2's), scan shift through all eight
chains of the ECO's final netlist, unknown control outputs on the patched RTL
and its netlist, the clock report (clk_dsp insertion 1.647 ns, skew 0.197 ns,
as release 1.3), the decision loop (+0.551 ns), the ADC input slack and the
mask list. The hand-off views were written and their checks passed 2 of 2
(view check worst differences 0.075, 0.048 and 0.034 ns at the slow, typical
and fast corners).

The LEF comparison first compared the files byte for byte and failed: the
ECO's LEF lists VDD and VSS first, since its database is read back from DEF,
which lists them first, where release 1.3's lists them last. Sorted, the two
files have the same lines. ``scripts/lef_compare.py`` now compares the size,
header and obstructions line for line and every pin block by name::

    lef compare: build/views-eco2/rxdsp.lef equals build/views-compact/rxdsp.lef: 184 pins, size and
    obstructions line for line, the pins in another order

It failed on copies with one VDD rectangle moved by 0.01 um, with the size
changed and with a pin's header line removed.

Extra DRC rules
---------------

The kit's extra rules ran once on the ECO's final GDS (``make
LEVEL=rxdsp_compact_eco2 extra-rules``, ``--only drc -j 4`` in its own folder),
as run 21 did on the other two levels, and found nothing in 2,212 s::

    PASS  drc          3 of 3 items passed, 2212 s
    extra0.log 194 rules, 0 with markers ... extra5.log 93 rules, 0 with markers

``excerpts/extra_rules.txt`` holds the lines of all three levels.

Checks seen to fail
-------------------

* The patched testbench on the unpatched RTL (the inversion dropped) and on a
  copy that inverts bit 6 of lane 2 in place of bit 7 (``48'h80_80_80_40_80_80``)::

      mutant a, capture:  BENCH FAIL capture: 19175 errors
                          lane 0, port code 00: capture word 98 reads 0, expected -128   (150 such lines)
      mutant a, workload: BENCH FAIL workload: 17617 errors
      mutant b, capture:  BENCH FAIL capture: 18198 errors
                          lane 2, port code 80: capture word 98 reads -64, expected 0   (25 such lines, all lane 2)
      mutant b, workload: BENCH FAIL workload: 17206 errors

  The capture lines were printed with ``+report=1000000``. At the bench's
  default limit of 20 messages the model mismatches fill the printout first,
  and the port-code misses are only counted in the error total.
* The splice, on a routed DEF with ``spare_10_inv4`` moved one site, on one
  with a connection of ``net1008`` dropped, and without the technology LEF::

      eco splice: FAIL COMPONENTS differ between the base DEF and the routed one
      eco splice: FAIL net net1008 is not touched but its connections changed
      eco splice: FAIL net eco2_msb_15 uses vias that neither the DEF nor the LEFs define: ['Via1_XY', 'Via1_YY', 'Via2_YX']

* The ADC input check, with a copy of the constraints that sets the inputs'
  maximum delay to 7.5 ns::

      adc inputs: FAIL, 48 inputs untimed or with negative slack

* ``eco2-ndr-check`` on the first layout, as above.

Not run or weak
---------------

* The held-net session's own marker count cannot judge the route, so the
  final stage's check, sign-off's routing, antenna, drc and lvs checks and
  the clock-spacing check are what judge it.
* Only six MSB inverters were tried: no fallback NAND2 or NOR2 was needed.
* The first layout's ADC input slack was not measured.
* The spare flops and clock gates stay untried.
