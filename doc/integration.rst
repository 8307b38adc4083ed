RXDSP integration notes
=======================

``rxdsp`` is delivered as one hardened level with four capture SRAMs inside
it. These notes list what the chip top must provide and what it receives.

Views
-----

``make views`` builds the hand-off views from the routed database under
``build/views/``:

============================ =================================================
view                         contents
============================ =================================================
``rxdsp.gds``                layout with the kit's cells and SRAMs merged
``rxdsp.lef``                abstract: size, pins, obstructions on Metal1 to
                             Metal5, supply pins on TopMetal1
``rxdsp_<corner>.lib``       timing model at the slow, typical and fast corner,
                             each written in a session of its own
``rxdsp.v``                  final netlist with scan stitched
``rxdsp_<corner>.spef``      parasitics extracted from the final layout
``rxdsp_func.sdc``,          constraints of the two modes
``rxdsp_shift.sdc``
============================ =================================================

Outline and pins
----------------

The die is 1,693.92 x 1,304.10 um (2,209,040 um2) and was fixed at RTL freeze,
so a later netlist keeps the same outline and pins. The AFE lies to the
southwest, so the block's southwest corner should face it, and the PCS lies
north and east. Signal pins are 0.30 x 1.00 um on Metal2 on the north and south
edges and 1.00 x 0.30 um on Metal3 on the east edge. Positions are along the
edge from the die's southwest corner, and each bus runs from bit 0 upwards.

================== ======= ======= ===================== ========================
pins               edge    layer   position (um)         pitch
================== ======= ======= ===================== ========================
``clk_dsp``        south   Metal2  19.20                 n/a
``afe_adc_data``   south   Metal2  57.60 to 283.20       4.80
``afe_phase_code`` south   Metal2  307.20 to 336.00      4.80
``tx_copy``        north   Metal2  11.52 to 64.32        4.80
APB                north   Metal2  83.52 to 467.52       4.80
``pclk``,          north   Metal2  486.72 to 496.32      4.80
``presetn``,
``rst_dsp_n``
scan               north   Metal2  515.52 to 597.12      4.80
``rs_symbol``,     east    Metal3  49.56 to 95.76        4.20
``rs_valid``,
``rs_frame_start``
``VDD``, ``VSS``   over    TopMet- 22 vertical straps a  75.6 a net
                   the die al1     net, 2.2 um wide
================== ======= ======= ===================== ========================

The LEF abstract gives the exact shapes. The pin positions above come from the
routed layout of the release run, and the order within each row is fixed by the
floorplan script.

Supply, IR drop and keep-outs
-----------------------------

* The block's grid ends on TopMetal1, whose vertical straps are its supply
  pins. The chip's grid must run horizontal TopMetal2 straps across the block
  and join each TopMetal1 strap where it crosses, with TopVia2 arrays. The
  block's Metal5 straps keep its grid a mesh even if only every other strap
  of a net is joined (specification, Power grid).
* The static IR-drop limit of 3% per rail is the block's own, measured with
  ideal supplies at its TopMetal1 pins. The drop of the chip's grid down to
  those pins adds to it, so the chip's budget must leave the block its 3% and
  take its own share from what remains of the chip's total. The block's
  figure is in the README.
* The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid.
  Nothing of the chip may be placed or routed over the block's outline on
  those layers. TopMetal2 over the block carries the chip's grid and may also
  carry the chip's signals.
* The block keeps 9.60 um east and west and 7.56 um north and south between
  its die edge and its rows, so the chip's cells may abut the outline.

Clocks and resets
-----------------

* ``clk_dsp`` comes from the AFE divider at 125 MHz. The AFE ports are timed
  against the block's clock pin, so the block's insertion delay (at most
  2.7 ns) is already inside their 3.2 ns budgets. The other ports count from
  the mean clock arrival at their registers.
* ``pclk`` is asynchronous to ``clk_dsp``. The block synchronizes every
  crossing itself.
* ``rst_dsp_n`` and ``presetn`` may be asserted at any time and released
  asynchronously. Each may be asserted alone. What that does is in the
  specification, section One-domain resets.
* In scan shift both clocks run at 25 MHz with ``scan_mode`` and ``scan_en``
  at 1. ``scan_mode`` must stay 0 in functional operation.

AFE
---

* The first echo tap of the AFE must lie at least two clk_dsp cycles after the
  transmit symbol is presented on ``tx_copy``. The bulk delay ``ECHO_DELAY``
  moves the canceller's window later by up to 31 cycles.
* ``afe_phase_code`` changes at most once a cycle, straight from a register.
  It is 0 in reset and until the configuration has arrived after a clk_dsp
  reset.
* The interpolator must move the ADC sampling instant by 1/128 UI per code
  step, and a larger code must sample later. The timing loop gives negative
  feedback only in this direction. The derivation is in the verification
  notes, section Timing-loop lock.
* The code is the top of a phase accumulator taken modulo 2^20, so it wraps
  between 127 and 0. The AFE must take a change across the wrap as a step of
  one code and not as a jump of one UI. The ADC clock, and ``clk_dsp``, which
  the AFE divides from it, must follow the code, so that the ADC takes exactly
  one sample of every far-end symbol. With the far end 200 ppm off the AFE's
  reference the code wraps about every 830 cycles. The block has no input
  that marks a repeated or skipped sample, so an AFE that samples on a fixed
  reference clock and repeats or drops a sample at the wrap cannot serve it
  (verification notes, section Timing-loop lock).
* A code step moves one ``clk_dsp`` edge by 1/128 UI (10.4 ps), well inside
  the clock's setup uncertainty of 240 ps.
* The AFE's delay from a code to the first samples it sets adds to the
  block's 8 cycles of timing-recovery latency. The loop was checked with a
  delay of 2 cycles (the code presented in cycle n sets the samples
  presented in cycle n+2), so a longer delay must be checked again.
