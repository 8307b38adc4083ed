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

Placement at the top
--------------------

* The AFE lies to the southwest, so the block's southwest corner should face it.
  ``clk_dsp`` enters at that corner.
* The PCS lies north and east. ``tx_copy``, APB and scan pins are in the west
  half of the north edge, and the RS output at the south end of the east edge.
* The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply
  straps and pins. TopMetal2 is free for the chip's grid, which should join the
  block's TopMetal1 straps from above.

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

Operating configuration
-----------------------

Once trained, the block runs with the DFE and timing loops adapting and the
offset, echo and FFE loops held. Every step gain stays at 0, which moves a
coefficient by one LSB, and the timing loop keeps its reset gains:

================= ============== ==============================================
register          value          meaning
================= ============== ==============================================
``CTRL[4:0]``     0x07           ``FRZ_OFFSET``, ``FRZ_ECHO`` and ``FRZ_FFE``
                                 set, ``FRZ_DFE`` and ``FRZ_TIMING`` clear
``CTRL[9:8]``     1              cursor on FFE tap 1
``GAIN``          0x0003_0000    ``G_OFF``, ``G_ECHO``, ``G_FFE`` and ``G_DFE``
                                 0, ``KP`` 3, ``KI`` 0 (the reset value)
================= ============== ==============================================

``PAIR_PHASE``, ``ECHO_DELAY`` and ``FRAME_OFFSET`` belong to the link and the
AFE, not to this choice.

The reasons are in the verification notes (section Operating configuration).
In short:

* A step of 0 is already the smallest a sign-sign loop can take, so a loop
  whose vote says little about its own error walks over many LSB, and only
  holding it stops that.
* At cursor 1 the FFE taps after the cursor repeat ``H1`` and ``H2``. Left
  running, they drift along with the DFE taps and take the level from 66 down
  to about 53, so the FFE loop stays held from the seed load on.
* The offset loop learns only from the zero-level samples near zero. It walks
  about 30 half-LSB either way and then causes several hundred errors in a
  million decisions, so it runs in training only.
* The echo taps walk about two ADC LSB each at step 1. Held at their averaged
  values they leave the slicers about 4 more of margin (in ``y`` units).
* The DFE must follow the level and the post-cursors, and the timing loop the
  frequency offset, so both keep running.

Start-up
~~~~~~~~

Firmware brings the link up in this order:

===== ========================================= ==================================================
step  registers                                 purpose
===== ========================================= ==================================================
1     release ``presetn`` and ``rst_dsp_n``,    the walker carries the defaults, ``RUN`` rises and
      poll ``STATUS`` until ``RUN`` is 1 and    every loop is frozen
      ``WALKER_ACTIVE`` and ``DSP_IN_RESET``
      are 0
2     ``CAP_CTRL.ARM`` = 1, poll ``CAP_STATUS`` 2,048 cycles of ADC samples and transmit symbols
      until ``DONE``, then ``CAP_ADDR`` = 0 and
      ``CAP_DATA_LO``, ``CAP_DATA_HI`` for each
      word
3     ``OFFSET_SEED``, ``ECHO_SEEDj``,          seeds trained by firmware: ``OFF`` from twice the
      ``FFE_SEEDk``, ``DFE_SEED_H1``,           mean of the samples, each echo tap from the
      ``DFE_SEED_H2``, ``DFE_SEED_LEVEL``,      correlation of the samples with the transmit
      ``TIMING_SEED_PHASE``,                    symbols, the FFE, DFE and phase from the far
      ``TIMING_SEED_INTEG`` = 0                 end's pulse as firmware estimates it
4     ``GAIN`` = 0x0003_0000, ``FRAME``,        every loop takes its seed
      ``LOAD`` = 0x1F
5     ``CTRL[4:0]`` = 0x04                      training: offset, echo, DFE and timing loops run
6     ``ECHO_SEL`` = j, then ``STAT_ECHO`` and  averages of ``OFF`` and of every echo tap over
      ``STAT_OFFSET``, for every tap, a dozen   the walk
      times
7     ``STAT_DEMAP_INVALID`` twice, 500 cycles  the pair phase whose count does not grow
      apart, and ``PAIR_PHASE`` toggled if it
      grew
8     ``CTRL[4:0]`` = 0x07, then                the operating configuration
      ``OFFSET_SEED`` and ``ECHO_SEEDj`` = the
      averages, then ``LOAD`` = 0x03
===== ========================================= ==================================================

In step 6, ``STAT_ECHO`` must be read at least two status transfers (about
200 ns) after the ``ECHO_SEL`` write, or it may still show the previous tap.
In step 8 the loops are held before their averages are loaded, because writes
and load commands reach clk_dsp in the order written. A load after the
freeze therefore puts the averages in place with no step on top of them.

The link carries no data before step 8. The stored case ``steady`` follows
these steps, reading 256 of the captured words and taking the FFE, DFE and
phase seeds from its channel model (verification notes, section Operating
configuration).

Refresh
~~~~~~~

The ADC offset and the echo path change slowly with temperature, and held
loops do not follow them. Firmware refreshes them while the link runs:

* ``OFF`` from a new capture, which does not disturb the link. Firmware writes
  twice the mean of the samples to ``OFFSET_SEED`` and loads it with
  ``LOAD`` = 0x01. The offset loop is not run while the link carries data.
* The echo taps by clearing ``FRZ_ECHO`` (``CTRL[4:0]`` = 0x05), averaging as
  in step 6, setting ``FRZ_ECHO`` again and loading the averages with
  ``LOAD`` = 0x02. With the echo loop running, the case's smallest margin
  on unclipped samples fell from 6 to 2, and no error came from anything
  but ADC clipping.

We have not measured how fast the offset or the echo drift, so the refresh
interval is left to the system.

After ``presetn`` alone the freeze bits return to 1 and every loop stops with
its coefficients kept, so firmware writes ``CTRL`` again. After ``rst_dsp_n``
alone the coefficients return to the seeds that the walker carries and the
phase seed is stale, so firmware starts again from step 2.

Power
-----

The static IR drop limit of 3% per rail is the specification's for this block.
At the chip top the drop of the chip's own grid adds to the block's, so the top
must budget its share from what remains of the chip's total. The block's own
figure is in the README.
