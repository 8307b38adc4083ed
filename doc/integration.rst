RXDSP integration notes
=======================

``rxdsp`` is delivered as one hardened level with four capture SRAMs inside
it. These notes list what the chip top must provide and what it receives.

Views
-----

``make views`` builds the hand-off views under ``build/views/`` from the final
layout and its last sign-off run:

=============================== ==================================================
view                            contents
=============================== ==================================================
``rxdsp.gds``                   layout with the kit's cells and SRAMs merged
``rxdsp.lef``                   abstract: size, pins, obstructions over the whole
                                outline on Metal1 to TopMetal1, supply pins on
                                TopMetal1
``rxdsp_<corner>.lib``          timing model at the slow, typical and fast corner,
                                each written in a session of its own
``rxdsp.v``                     final netlist with scan stitched
``rxdsp_<corner>.spef``         parasitics of the sign-off run's extraction
``rxdsp_<mode>_<corner>.sdc``   stand-alone constraints of each mode (``func``,
                                ``shift``) at each corner (section Hand-off
                                constraints)
=============================== ==================================================

Release 1.0 is commit 5a02cb3, release 1.1 is commit ecb4db6, release 1.2 is
commit 7916783, release 1.3 is commit a345deb, release 1.4 is commit d40f5c6
and release 1.5 is commit 87ea904. ``make signoff`` at any of them rebuilds
that release from a clean checkout, its GDS and views included (at 1.4 in two
steps, run record Release 1.4). Their sign-off records are the run records
Release 1.0 to Release 1.5, made against the limits of their time. Release 1.3
holds two levels, release 1.4 three and release 1.5 four. The compact level's
views are in ``build/views-compact/``, ECO 2's in ``build/views-eco2/`` and
the one-SRAM level's in ``build/views-sram2048/`` (sections Compact
derivative, ECO 2 and One-SRAM derivative).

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
  the clock's setup uncertainty of 240 ps. The code can change by up to 64
  codes in one cycle, the most that the wrap allows: a ``LOAD`` of the timing
  seed moves it to the seed's code at one edge, and the proportional step
  ``rnd(256*DET, KP)`` has no bound of its own. Moved at once by 64 codes,
  ``clk_dsp`` would lose 0.67 ns from one period, more than the setup slack of
  any level. The AFE must therefore apply a change of more than one code as
  steps of one code in consecutive ``clk_dsp`` cycles, so that no period
  shortens by more than 10.4 ps. In lock the code moves by less than
  one code a cycle (0.154 a cycle at 200 ppm).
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

In step 6, ``STAT_ECHO`` must be read at least 300 ns after the ``ECHO_SEL``
write completes, or it may still show the previous tap.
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

We have not measured how fast the offset or the echo drift. From release 1.1
firmware need not guess the interval, because ``STAT_MSE`` measures the slicer
error in operation (interface specification, section Slicer-error monitor):

* After training, firmware sets ``CTRL.MSE_WINDOW`` to 3 (262,144 cycles or
  2.1 ms, over which the mean of Gaussian noise varies by about 0.01 dB),
  keeps ``CTRL[4:0]`` at 0x07, and
  takes the second window that ends as the link's reference SNR, converted
  with ``STAT_LEVEL`` as ``10 log10(12 L^2 / MEAN)``.
* It then reads ``STAT_MSE`` whenever ``WINDOWS`` has moved on, and refreshes
  the offset and then the echo taps when the SNR has fallen by a set margin
  below the reference (1 dB is a reasonable start, about ten register steps
  at 25 dB).
* After each refresh it takes the second window that ends after the ``LOAD``
  as the new reference. A refresh that did not raise the SNR points at a
  change that the held loops cannot follow, such as the level or the
  post-cursors, which the running DFE loop tracks on its own.
* The mean is decision-directed, so below about 12 dB it reads up to 0.6 dB
  optimistic, and a value that jumps by several dB in one window is more
  likely a burst of noise than drift.

After ``presetn`` alone the freeze bits return to 1 and every loop stops with
its coefficients kept. The frozen timing loop ramps at the frequency
``FREQ`` that it measured while it ran (specification, section Frozen loop),
so the symbol alignment holds for a far end up to 200 ppm off for as long as
``FREQ``'s error allows. The measurement fits a line to ``P`` while the loop
runs, and ``FREQ`` follows the line's slope from 5,632 running cycles after
the last timing load on; before that a freeze ramps at 16 times the seed of
``I``. A freeze keeps the fit, which goes on 1,536 running cycles after the
loop runs again. The slope sharpens as the loop runs on: after a start-up as
in Start-up with no wait between the steps, the 2 ms after ``presetn`` kept
the alignment in the model from 8,200 cycles after step 5 at detector gains
of 3 and 6, and from 20,000 cycles at every gain. 94 of 96 random runs of
``presetn`` 700 to 4,800 cycles after step 8 and a rewrite 1 to 2 ms after
the walker, each with a far end of its own, passed, and none slipped a
symbol; the two misses had an invalid pair in the 500 cycles after step 8
(run record Release 1.9). Firmware therefore writes ``CTRL`` and ``FRAME``
as soon as it has restarted. ``presetn`` also returns
``FRAME_OFFSET``, ``ECHO_DELAY``, ``PAIR_PHASE`` and ``CURSOR`` to their
defaults and the walker carries them, so the frames restart at pair 0 until
``FRAME`` is written. Firmware therefore writes ``CTRL`` and ``FRAME`` again,
and every other register that it had set away from its reset value, once it
has restarted. Writes made while ``STATUS.WALKER_ACTIVE`` is 1 wait for the
walker. The link then carries data again without training. The data is wrong
until the writes are done, since the block runs with the reset
``ECHO_DELAY``, ``PAIR_PHASE`` and ``FRAME_OFFSET``. After ``rst_dsp_n``
alone the coefficients return to the seeds that the walker carries and the
phase seed is stale, so firmware starts again from step 2.

Hand-off constraints
--------------------

``make views`` writes one SDC for each mode and corner,
``rxdsp_<mode>_<corner>.sdc``, from the final layout with that corner's
parasitics. Each file stands alone. It holds the clocks, uncertainties,
derates, fanout limit, drivers and loads, case analysis, port delays and every
exception with its written reason, in the order of the block's own
constraints.

The block's constraints count the PCS, APB and scan budgets from the mean clock
arrival at the block's registers, which only the block's layout knows. The
hand-off files hold these budgets as plain delays against the block's clock
pins. The register whose arrival is nearest the mean (the reference register)
stands for the mean, exactly as in the block's own timing:

==================== ==================================================
delay                value in the hand-off SDC
==================== ==================================================
input ``-max``       budget plus the reference register's late arrival
input ``-min``       budget plus its early arrival
output ``-max``      budget minus its early arrival
output ``-min``      budget minus its late arrival
==================== ==================================================

The arrivals carry the 5% derates and the driver that the SDC puts on the clock
pin. In the functional mode the AFE ports are timed against the clock pin, so
their delays (3.2 ns and 0 ns) hold no arrival. In scan shift they count from
the mean like the other ports. Each generated file lists its own arrivals in
its first lines.

These are the figures that depend on the block's clock tree. They come from the
views of sign-off run 10 (commit c0f84b0), with that run's extraction, and
they change with every new tree:

========= ================= ========= ========== ==========
clock     corner            mean (ns) early (ns) late (ns)
========= ================= ========= ========== ==========
clk_dsp   slow_1p08V_125C   1.698     1.596      1.800
clk_dsp   typ_1p20V_25C     1.072     1.006      1.137
clk_dsp   fast_1p32V_m40C   0.719     0.669      0.768
pclk      slow_1p08V_125C   1.057     0.986      1.127
pclk      typ_1p20V_25C     0.672     0.623      0.722
pclk      fast_1p32V_m40C   0.450     0.416      0.484
========= ================= ========= ========== ==========

Because the arrivals differ by corner, each corner's SDC must go with the same
corner's Liberty model. On the layout before run 10, the fast corner's file
read at the slow corner moved the PCS and scan slack by up to 0.96 ns.

The plain form gives up one credit. An output timed from a register inside the
block shares part of its clock path with the reference register, and the
block's own timing removes the pessimism of that common path (CRPR). A plain
delay cannot carry it, so the hand-off SDC is tighter on outputs by up to
136 ps at the slow corner, 89 ps at the typical and 44 ps at the fast corner
(run 10). It is never looser.

Clock pins at the top
---------------------

``clk_dsp`` and ``pclk`` are each the root of a clock tree of the block's own,
with its root buffer at the pin. The top treats them as follows:

* The top's tree ends at the block's clock pin. The top must not buffer or
  balance anything inside the block.
* The latency inside the block is in the Liberty model. The setup, hold and
  clock-to-output arcs already contain it, so the top must not add it again,
  with ``set_clock_latency`` on the pin or otherwise.
* The model also gives that latency as the pin's minimum and maximum clock tree
  path, which grow with the slew at the pin. The top's tree builder takes them
  as the insertion delay of the pin. The PCS, APB and scan budgets hold as the
  specification states them when the neighbours' flops see their clock with the
  block's registers, at the pin's arrival plus the mean in the table above.
* The AFE ports are timed against the clock pin in the functional mode. The AFE
  must launch and capture on the ``clk_dsp`` edge as it reaches the block's pin,
  and any skew between the AFE's clock and that pin is taken from their 3.2 ns
  budgets.
* The block's figures assume an ``sg13g2_buf_4`` at each clock pin, the driving
  cell of the hand-off SDC. A weaker driver gives a slower slew and a longer
  latency inside the block, which the model's tables follow.

Checks of the views
-------------------

``make handoff-check`` runs two checks, and ``make signoff`` runs it after the
views:

* ``make sdc-check`` times the final layout with the project's constraints and
  with the hand-off ones, each in a session of its own, at every corner and in
  both modes, and compares the worst setup and hold slack of each port group.
* ``make view-check`` puts each corner's Liberty model under a top of one
  instance, applies that corner's functional SDC, and compares the worst slack
  of each port group and the earliest and latest clock arrival of each clock
  with the flat layout under the same SDC and parasitics. It then checks the
  abstract: its outline, that every pin lies on the edge that the specification
  gives it, on Metal1 to Metal5, the supply pins on TopMetal1 alone, and nothing
  on TopMetal2.

A missing file, an unread line or a missing figure fails either check. The
tolerances follow from what each comparison abstracts:

=================== ============================ ================================
comparison          tolerance                    reason
=================== ============================ ================================
sdc-check, no CRPR  0.5 ps                       both forms must give the same
                                                 slack; the delays are written to
                                                 0.1 ps
sdc-check, CRPR     hand-off slack at most       the hand-off form loses CRPR
                    0.5 ps above                 credit on outputs
view-check, slack   25 ps                        see below
view-check, latency 25 ps plus 5% of the flat    the model's clock tree paths
                    figure                       carry no OCV derate
=================== ============================ ================================

The model replaces the routed net behind each pin with its lumped capacitance,
so the driver at the top sees another load than in the flat layout. At the
clock pin this moves every arc of the clock the same way, inputs one way and
outputs the other, since the pin's driver takes 80 to 90 ps at the slow corner
and a lumped load misjudges it by a few percent. The data pins and the
interpolation in the model's slew and load tables add a few picoseconds more.
We have seen at most 16 ps on any group and corner (run 10), and 25 ps is
about one and a half times that and a tenth of the ``clk_dsp`` setup
uncertainty.

The figures of sign-off run 10, as flat slack and the model's difference
from it:

=============== ========= ========= ========= ========= ========= =========
group           setup (ns, flat)              model minus flat (ps)
--------------- ----------------------------- -----------------------------
\               slow      typ       fast      slow      typ       fast
=============== ========= ========= ========= ========= ========= =========
afe_adc_data    2.588     3.380     3.799     +2        +2        +1
afe_phase_code  1.397     2.601     3.283     -2        -2        -1
tx_copy         1.757     2.596     3.036     +2        +2        +1
rs              2.698     3.100     3.320     -3        -2        -2
apb_in          5.732     7.556     8.577     +8        +5        +6
apb_out         9.150     9.649     9.934     -16       -12       -11
scan_in         3.959     4.689     5.097     +2        +2        +1
scan_out        2.663     3.929     4.637     -3        -2        -2
=============== ========= ========= ========= ========= ========= =========

=============== ========= ========= ========= ========= ========= =========
group           hold (ns, flat)               model minus flat (ps)
--------------- ----------------------------- -----------------------------
\               slow      typ       fast      slow      typ       fast
=============== ========= ========= ========= ========= ========= =========
afe_adc_data    0.767     0.437     0.271     -2        -2        -1
afe_phase_code  2.502     1.524     0.984     +2        +2        +1
tx_copy         0.395     0.215     0.103     -2        -2        -1
rs              0.382     0.212     0.115     +2        +1        +1
apb_in          0.280     0.150     0.074     -11       -10       -10
apb_out         0.350     0.183     0.092     +13       +10       +10
scan_in         0.326     0.165     0.073     -2        -2        -1
scan_out        0.466     0.243     0.119     +11       +1        +1
=============== ========= ========= ========= ========= ========= =========

=============== ========= ========= ========= ========= ========= =========
clock latency   flat (ns)                     model minus flat (ps)
--------------- ----------------------------- -----------------------------
\               slow      typ       fast      slow      typ       fast
=============== ========= ========= ========= ========= ========= =========
clk_dsp early   1.272     0.801     0.538     +68       +43       +29
clk_dsp late    1.895     1.212     0.823     -86       -55       -37
pclk early      0.956     0.597     0.396     +60       +40       +29
pclk late       1.159     0.739     0.499     -37       -21       -11
=============== ========= ========= ========= ========= ========= =========

Note the following limits of these checks:

* The reset inputs are left out of the view check. Their bound is a
  ``set_max_delay -ignore_clock_latency``, which the model cannot keep, since
  its check arcs include the clock latency. The model showed 0.85 ns more slack
  than the flat layout at the slow corner. The block's own sign-off covers the
  bound, and the top's reset wiring adds to it.
* The model is checked in the functional mode only, since the views are written
  from the functional constraints.

Each check was seen to fail on a bad input: the slow corner's model checked
against the fast flat layout (20 of 20 figures outside the tolerance, the worst
by 2.437 ns), the fast corner's SDC timed at the slow corner (12 of 22 figures,
the worst by 0.957 ns), a LEF with ``rs_valid`` moved to the north edge, a LEF
with an unreadable line, a missing file, and a constraint without its written
reason given to the generator.

Release 1.1
-----------

Release 1.1 (commit ecb4db6) added the slicer-error monitor (``STAT_MSE`` at
0x138 and ``CTRL.MSE_WINDOW`` at ``CTRL[23:21]``) to release 1.0 (commit
5a02cb3). It was built as an ECO on the routed database of release 1.0, so
nothing changed at the pins. The figures below compare the run records Release
1.0 and Release 1.1, and the views of each.

* Outline, pins, pin layers and order, supply straps and obstructions are
  those of release 1.0. The LEF of release 1.1 is byte for byte that of 1.0.
* No cell of release 1.0 moved. 1,083 cells were added and nine removed, all
  inside the block, so the top saw only a new GDS and netlist.
* The Liberty models changed a little, and the top must time against those of
  1.1. Port groups whose worst slack at the slow corner, flat under the
  hand-off SDC, moved by more than 20 ps:

  ==================== ============ ============ =======================================
  group                1.0 (ns)     1.1 (ns)     reason
  ==================== ============ ============ =======================================
  ``apb_in`` setup     5.732        5.031        the address now also decodes the new
                                                 register and ``CTRL`` field
  ``rs`` setup         2.698        2.603        the clk_dsp mean arrival that the
                                                 budget counts from moved, and nearby
                                                 nets were routed again
  ``rs`` hold          0.382        0.454        the same
  ``tx_copy`` setup    1.757        1.732        the same
  clk_dsp late latency 1.895        1.947        the new gates and sinks on the tree
  pclk late latency    1.159        1.204        the same
  ==================== ============ ============ =======================================

  Every other group moved by 20 ps or less. At the typical and fast corners
  the same groups moved in the same direction by less, and only ``scan_out``
  hold at the typical corner moved by more than 20 ps besides (-21 ps). The
  hand-off SDC of 1.1 gives the port budgets against its own mean arrivals
  (section Hand-off constraints).
* Power on the workload rose from 41.8 to 43.0 mW, and the static IR drop from
  0.072% and 0.081% to 0.076% and 0.084% (VDD and VSS).
* Firmware gains ``STAT_MSE`` and the window field. A firmware build for 1.0
  that writes 0 to ``CTRL[23:21]`` keeps 4,096-cycle windows, which are
  harmless, and it never reads 0x138, which read 0 in 1.0.

Release 1.2
-----------

Release 1.2 is the power revision of release 1.1. The function and the
registers are release 1.1's, and the block was laid out afresh from the RTL,
so every cell moved, but the interface did not. The figures below compare
run 14 of release 1.1 with the release run of 1.2 (the run records Release
1.1 and Release 1.2), and the views of each.

* Outline, pins, pin layers and order, and the supply straps are those of
  release 1.1. Sign-off's frozen check holds ports, pin shapes, pin order and
  the die and core outline to release 1.1's final DEF and found no change, and
  the LEF of 1.2 equals that of 1.1 in every line but the pins' antenna
  figures, which follow the new wires behind the pins.
* Power on the workload fell from 43.0 to 38.0 mW, and in the operating
  configuration (stored case ``steady``) from 40.3 to 35.5 mW. The static IR
  drop went from 0.076% and 0.084% to 0.152% and 0.102% (VDD and VSS). The
  worst points are the ``tx_copy`` input buffers, which now sit beside their
  pins at the northwest corner of the core, at the end of the rails.
* The clock tree is shallower. The clock latencies of the flat layout under
  the hand-off SDC, in ns:

  =============== ============ ============ ============ ============
  clock latency   1.1, slow    1.2, slow    1.1, fast    1.2, fast
  =============== ============ ============ ============ ============
  clk_dsp early   1.274        1.058        0.538        0.473
  clk_dsp late    1.947        1.598        0.832        0.722
  pclk early      0.953        0.850        0.397        0.353
  pclk late       1.204        1.089        0.515        0.467
  =============== ============ ============ ============ ============

* The Liberty models change, and the top must time against those of 1.2.
  Every port group moved by more than 20 ps at the slow corner, since the
  block's units were placed anew. The worst slack of each group, flat under
  the hand-off SDC, in ns:

  ================ ============ ============ ============ ============
  group            setup, slow  setup, slow  hold, fast   hold, fast
                   1.1          1.2          1.1          1.2
  ================ ============ ============ ============ ============
  afe_adc_data     2.590        2.773        0.271        0.268
  afe_phase_code   1.384        1.181        0.986        1.008
  tx_copy          1.732        0.896        0.110        0.249
  rs               2.603        2.894        0.139        0.056
  apb_in           5.030        2.116        0.075        0.095
  apb_out          9.151        9.296        0.089        0.111
  scan_in          3.942        4.445        0.080        0.098
  scan_out         2.676        3.409        0.111        0.125
  ================ ============ ============ ============ ============

  ``tx_copy`` setup fell because ``u_echo`` now lies in the south while its
  pins stay in the north edge. ``apb_in`` setup fell because setup repair
  now gives slack beyond its target back for power and area, and the read
  multiplexer's path from ``apb_paddr`` to the holding register, which had
  5 ns to spare, was built of small cells. Both keep over 0.8 ns at the slow
  corner. ``rs`` hold at the fast corner fell to 56 ps, which the
  top's hold repair must respect on its side of the RS interface. The
  hand-off SDC of 1.2 gives the port budgets against its own mean arrivals
  (section Hand-off constraints).
* Firmware sees no change: the registers, their reset values and the
  monitor are release 1.1's.

Compact derivative
------------------

``rxdsp_compact`` is the RTL of ``rxdsp`` in the smaller outline of the
cost-down die (specification, Compact derivative). It has the same ports,
function, registers, clocks and budgets as ``rxdsp``, and its views have the
same file names and the same cell name (``rxdsp``), in ``build/views-compact/``.
A chip takes one level or the other. Release 1.3 (commit a345deb, run 22)
holds both. The figures below come from the compact layout of commit d477180
and its sign-off run (run 21), which the release run rebuilt byte for byte,
against release 1.2's (run 19). Section Release 1.6 gives the figures of the
layouts that replace them.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,547.52 x 1,190.70 um (1,842,632 um2) and the core 1,528.32 x
1,175.58 um, with release 1.2's margins of 9.60 um east and west and 7.56 um
north and south. Every signal pin keeps its edge, layer, shape and offset
from the southwest die corner:

================== ======= ======= ============================ ===============
pins               edge    layer   position along the edge (um) across (um)
================== ======= ======= ============================ ===============
``clk_dsp``,       south   Metal2  19.20 to 336.00, as in 1.2   y = 0
``afe_*``
``tx_copy``, APB,  north   Metal2  11.52 to 597.12, as in 1.2   y = 1,190.70
clocks and resets,                                              (1,304.10 in
scan                                                            1.2)
``rs_*``           east    Metal3  49.56 to 95.76, as in 1.2    x = 1,547.52
                                                                (1,693.92 in
                                                                1.2)
================== ======= ======= ============================ ===============

``make LEVEL=rxdsp_compact pin-compare`` holds the 182 signal pins of the
final DEF to release 1.2's (names, layers, edges, offsets and shapes) and
found no difference. The north row ends at 597.12 um, west of the SRAM
column's halo at 733.4 um, and the RS pins lie below the column.

Supply
~~~~~~

The supply pins are 42 TopMetal1 straps of 2.2 um over the full height, in
21 pairs at a pitch of 75.6 um. In each pair the VSS strap is at x = 17.76 +
75.6 k um and the VDD strap 5.0 um east of it, k = 0 to 20 (die coordinates).
Release 1.2 alternates its 22 straps of each net every 37.8 um. The chip's
TopMetal2 straps join the pairs where they cross, as for ``rxdsp``. The
static IR drop on the workload, with ideal supplies at the straps, is 0.12%
on VDD and 0.12% on VSS (0.152% and 0.102% in release 1.2). The worst points
are in the top row at the west end of the core, at (44.88, 1,183.14) um on
VDD and (42.24, 1,179.36) um on VSS, midway between the first two pairs.

Clock latency and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact tree is 49 ps longer at the slow corner than release 1.2's,
although its far corner is closer to the clock pin. The clock latencies of
the flat layout under the hand-off SDC, in ns:

=============== ============ ============ ============ ============
clock latency   1.2, slow    compact,     1.2, fast    compact,
                             slow                      fast
=============== ============ ============ ============ ============
clk_dsp early   1.058        1.161        0.473        0.513
clk_dsp late    1.598        1.647        0.722        0.738
pclk early      0.850        0.916        0.353        0.388
pclk late       1.089        1.160        0.467        0.506
=============== ============ ============ ============ ============

The worst slack of each port group, flat under the hand-off SDC, in ns:

================ ============ ============ ============ ============
group            setup, slow  setup, slow  hold, fast   hold, fast
                 1.2          compact      1.2          compact
================ ============ ============ ============ ============
afe_adc_data     2.773        2.657        0.268        0.293
afe_phase_code   1.181        1.071        1.008        0.919
tx_copy          0.896        0.791        0.249        0.313
rs               2.894        2.548        0.056        0.219
apb_in           2.116        2.558        0.095        0.102
apb_out          9.296        9.288        0.111        0.096
scan_in          4.445        3.357        0.098        0.139
scan_out         3.409        2.602        0.125        0.159
================ ============ ============ ============ ============

``tx_copy`` keeps the least setup slack, 0.79 ns at the slow corner. The top
must time against the compact level's own Liberty models and SDC, which
differ from release 1.2's in every group.

Power
~~~~~

The workload takes 38.56 mW (38.02 mW in release 1.2, goal at most
38.7 mW), and the operating configuration (stored case ``steady``) 36.00 mW
(35.50 mW in release 1.2). The spare clock gates take 0.06 mW of clock
power and the gated spare flops 0.02 mW of leakage.

Spare cells
~~~~~~~~~~~

The base layers hold 32 spare groups of 16 cells. Each group is two rows
high and 42.72 um wide: the gates and the group's two ties in the lower row,
the clock gate and two flops in the upper one. Every spare is placed and
fixed, and its name starts with ``spare_NN_`` (NN is the group).

===================================== ======= ===================================
cell, name in the group               count   state
===================================== ======= ===================================
``sg13g2_nand2_1``, ``nand2_a``,      2       inputs on the group's ``_lo`` net,
``nand2_b``                                   output open, dont_touch
``sg13g2_nor2_1``, ``nor2_a``,        2       the same
``nor2_b``
``sg13g2_inv_1``, ``inv1_a``,         2       the same
``inv1_b``
``sg13g2_inv_4``, ``inv4``            1       the same
``sg13g2_mux2_1``, ``mux2``           1       the same
``sg13g2_a21o_1``, ``ao21``           1       the same
``sg13g2_buf_2``, ``buf2``            1       the same
``sg13g2_buf_8``, ``buf8``            1       the same
``sg13g2_slgcp_1``, ``clock_gate``    1       ``CLK`` on the clk_dsp tree,
                                              ``GATE`` on ``scan_en``, ``SCE``
                                              on ``_lo``; drives ``_clock``
``sg13g2_sdfrbpq_1``, ``flop0``,      2       clocked by ``_clock``, ``D`` on
``flop1``                                     ``_lo``, ``RESET_B`` on ``_hi``,
                                              ``SCE`` on ``scan_en``, in a
                                              clk_dsp chain
``sg13g2_tielo``, ``sg13g2_tiehi``,   1, 1    drive ``_lo`` and ``_hi``,
``tie_lo``, ``tie_hi``                        dont_touch
===================================== ======= ===================================

The groups stand on a grid of 8 columns by 6 rows over the core, where a
group fits outside the SRAMs and their halos. The positions are the groups'
lower-left corners in die coordinates (``make LEVEL=rxdsp_compact
layout-figures`` lists each group's box):

================== =========================================== ==================
groups             x (um)                                      y (um)
================== =========================================== ==================
00 to 03           81.12, 272.16, 463.20, 654.24               102.06
04 to 07           845.28, 1,036.32, 1,227.36, 1,418.40        102.06, in the
                                                               strip under the
                                                               column
08 to 11           81.12, 272.16, 463.20, 654.24               298.62
12 to 15           the same                                    495.18
16 to 19           845.28, 1,036.32, 1,227.36, 1,418.40        495.18, in the
                                                               lower pair's
                                                               channel
20 to 23           81.12, 272.16, 463.20, 654.24               687.96
24 to 27           the same                                    884.52
28 to 31           the same                                    1,081.08
================== =========================================== ==================

A metal-only fix uses them in these steps:

* Choose the nearest group with the cells the fix needs, and keep to the
  gates of one group where the fix allows, so that its wires stay short.
* On the routed database, disconnect each chosen gate's inputs from the
  group's ``_lo`` net and connect them and its output to the fix's nets. An
  input left unused stays on ``_lo``.
* To take a flop into use, move ``scan_en`` from the clock gate's ``GATE``
  to its ``SCE``, and put the clock enable on ``GATE``, or ``_hi`` for a
  free-running clock. Connect ``D`` to the new logic and, if a reset is
  needed, ``RESET_B`` to the reset net in place of ``_hi``. The flop stays in
  its chain, so ``SCD`` and ``Q``'s scan load are not touched. Its ``Q`` may
  drive new loads besides.
* Route only the changed nets, with every other net held as special wiring
  in a session from the DEF and the clock nets held at their rule's spacing,
  splice their wiring into the DEF, write the GDS again, and sign the level
  off whole. ECO 2 (``flow/eco2.tcl``) is the worked example. The scan shift simulation and the
  floorplan check's chain items must pass again. The chains keep their
  order, but the new logic changes what the flops capture, so the tester's
  patterns are generated again.
* A fix that needs more than a group holds, or cells that no group has,
  needs a base-layer change.

ECO 2
-----

``rxdsp_compact_eco2`` is the compact die with ECO 2, for the cost-down PHY's
AFE, whose ADC codes each sample in offset binary (specification, ECO 2).
Its ports, pins, outline, supply grid, clock tree, registers and register map
are release 1.3's, and its views have the same file names and cell name
(``rxdsp``), in ``build/views-eco2/``. The figures below come from the layout
of commit 6dc4141 and its sign-off run (run 23), against release 1.3's
compact layout (run 21).

What changes for the chip top:

* ``afe_adc_data`` lane i is offset binary: 0x80 is zero, 0x00 is -128 and
  0xFF is +127. The AFE of the two released levels codes in two's
  complement, so an AFE must be paired with the level that matches it. The
  captured samples, the status registers and firmware are unchanged.
* The masks. Only these layers differ from release 1.3's compact GDS, by the
  layer-by-layer comparison of ``make LEVEL=rxdsp_compact_eco2 mask-list``
  (run 23): Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4. The
  base layers, Metal1, TopVia1 and TopMetal1 are release 1.3's, so their
  masks serve both levels.
* The views. The LEF has ``rxdsp_compact``'s size, obstructions and pins,
  line for line, which ``make LEVEL=rxdsp_compact_eco2 lef-compare`` checks.
  It is not the same file byte for byte: the supply pins VDD and VSS come
  first instead of last, because the ECO's database is read back from DEF,
  which lists them first. A chip top that reads pins by name sees no
  difference. The netlist, GDS, SPEF and
  Liberty models must be taken from this level. In the Liberty models the
  arcs from the six MSB inputs pass through the spare inverters, and their
  setup and hold move as in the table below. The other arcs were not compared
  with release 1.3's views.

The MSBs keep their 3.2 ns budget from the clock pin. Slack at the slow
corner (setup) and the fast corner (hold), from ``make
LEVEL=rxdsp_compact_eco2 adc-input-slack`` with each level's sign-off
parasitics:

================== ============== ============== ============== ==============
input              setup, 1.3     setup, ECO 2   hold, 1.3      hold, ECO 2
================== ============== ============== ============== ==============
afe_adc_data[7]    2.874 ns       2.803 ns       0.338 ns       0.317 ns
afe_adc_data[15]   2.864 ns       2.561 ns       0.321 ns       0.370 ns
afe_adc_data[23]   2.657 ns       2.566 ns       0.375 ns       0.354 ns
afe_adc_data[31]   2.975 ns       2.729 ns       0.306 ns       0.339 ns
afe_adc_data[39]   2.704 ns       2.460 ns       0.355 ns       0.364 ns
afe_adc_data[47]   2.797 ns       2.646 ns       0.335 ns       0.336 ns
================== ============== ============== ============== ==============

The block's worst setup and hold slack (+0.129 and +0.092 ns), clk_dsp's
insertion and skew (1.647 and 0.197 ns) and the IR drop (0.12% on each rail)
are release 1.3's. Power on the sign-off workload rose from 38.564 to
38.575 mW, against the goal of 38.7 mW.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

============ ====================== ===========================================
group        cell                   use
============ ====================== ===========================================
10           ``inv4``               ``afe_adc_data[7]``
10           ``inv1_b``             ``afe_adc_data[15]``
10           ``inv1_a``             ``afe_adc_data[31]``
11           ``inv1_b``             ``afe_adc_data[23]``
11           ``inv1_a``             ``afe_adc_data[39]``
11           ``inv4``               ``afe_adc_data[47]``
============ ====================== ===========================================

Each inverter takes its MSB's port-buffer net on ``A`` in place of the
group's ``_lo`` net and drives the first hold cell of that bit's ``adc_q``
flop from ``Y`` (net ``eco2_msb_N``). Groups 10 and 11 have no inverter left.
Left for later fixes are 60 ``inv1``, 30 ``inv4``, 64 NAND2, 64 NOR2 and 32
each of MUX2, A21O, BUF2 and BUF8, with the 32 spare clock gates and 64 spare
flops, none of which ECO 2 uses. The spare gates, the taken inverters, the
ties and the tie nets keep dont_touch in the ECO's database.

One-SRAM derivative
-------------------

``rxdsp_sram2048`` holds the capture buffer in one
RM_IHPSG13_1P_2048x64_c2_bm_bist instead of four 512x64 macros
(specification, One-SRAM derivative). Its ports, function, registers, clocks
and budgets are release 1.3's, cycle for cycle at the ports, and its views
have the same file names and the same cell name (``rxdsp``), in
``build/views-sram2048/``. It is for a PHY die whose AFE codes its samples in
two's complement, as for ``rxdsp`` and ``rxdsp_compact``. The figures below
come from its working-copy sign-off (run 26), against the compact level's
(run 21).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,495.20 x 1,149.12 um (1,718,164 um2) and the core 1,476.00 x
1,134.00 um, with the compact level's margins of 9.60 um east and west and
7.56 um north and south. Every signal pin keeps its edge, layer, shape and
offset from the southwest die corner:

================== ======= ======= ============================ ===============
pins               edge    layer   position along the edge (um) across (um)
================== ======= ======= ============================ ===============
``clk_dsp``,       south   Metal2  19.20 to 336.00, as in 1.2   y = 0
``afe_*``
``tx_copy``, APB,  north   Metal2  11.52 to 597.12, as in 1.2   y = 1,149.12
clocks and resets,
scan
``rs_*``           east    Metal3  49.56 to 95.76, as in 1.2    x = 1,495.20
================== ======= ======= ============================ ===============

``make LEVEL=rxdsp_sram2048 pin-compare`` holds the 182 signal pins of the
final DEF to release 1.1's interface (names, layers, edges, offsets and
shapes) and found no difference. The north row ends at 597.12 um, west of the
macro's halo at 681.12 um, and the RS pins lie in the strip under the macro.

The macro and its test pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro stands unrotated in the northeast corner of the core, at x = 701.12
to 1,485.60 um and y = 514.86 to 1,141.56 um (die coordinates), flush with the
north and east core edges, with its pins facing south. Its halo is 20 um on
the west side and 2 um on the pin side. The level's wrapper ties the macro's
test and mask pins: ``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*``
inputs low, ``A_BM`` high and ``A_DLY`` high. The block therefore has no
memory test port, as the released levels have none for their four macros. The
chip can test the memory only through the capture path (an ARM fills the
2,048 words from the ADC port, and ``CAP_DATA_LO`` and ``CAP_DATA_HI`` read
them back), and it cannot repair it. A chip that needs the macro's BIST or
repair needs a change of the wrapper and new ports.

The two-cycle read
~~~~~~~~~~~~~~~~~~

The macro reads in 9.0 ns at the slow corner, so the level reads it one edge
earlier than release 1.3 and loads the word two edges after the read
(specification, Macro and read timing). The path from the macro's clock
through ``A_DOUT`` to ``u_capture.read_word`` carries ``set_multicycle_path
-setup 2`` and ``-hold 1``, with its reason, and the hand-off SDC of the
functional mode repeats both lines. A chip top that times the block flat,
with its netlist and parasitics, must take those two lines from the hand-off
SDC. Timed in one cycle, the path misses by 1.87 ns at the slow corner. On the
final layout with the sign-off parasitics (``make LEVEL=rxdsp_sram2048
read-path``), the read has +6.130 ns of setup slack at the slow corner over
its two cycles and +3.012 ns of hold slack at the fast corner, and no path
through ``A_DOUT`` is among the block's 20 worst. Every other path into or
out of the macro is timed in one cycle. The exception is internal, so the
Liberty models and the port budgets do not change with it.

Supply
~~~~~~

The supply pins are 40 TopMetal1 straps of 2.2 um over the full height, in
20 pairs at a pitch of 75.6 um. In each pair the VSS strap is centred at
x = 27.10 + 75.6 k um and the VDD strap 5.0 um east of it, k = 0 to 19 (die
coordinates). The chip's TopMetal2 straps join the pairs where they cross, as
for the other levels. Denser Metal5 straps across the macro join its Metal4
supply pins (specification, One-SRAM derivative, Floorplan).

Clock latency and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_dsp tree is 0.27 ns shorter at the slow corner than the compact
level's, in a die 7% smaller and with 809 clock buffers against 884. The
clock latencies of the flat layout under the hand-off SDC, in ns:

=============== ============ ============ ============ ============
clock latency   compact,     one-SRAM,    compact,     one-SRAM,
                slow         slow         fast         fast
=============== ============ ============ ============ ============
clk_dsp early   1.161        0.910        0.513        0.403
clk_dsp late    1.647        1.375        0.738        0.612
pclk early      0.916        0.967        0.388        0.405
pclk late       1.160        1.209        0.506        0.515
=============== ============ ============ ============ ============

The worst slack of each port group, flat under the hand-off SDC, in ns:

================ ============ ============ ============ ============
group            setup, slow  setup, slow  hold, fast   hold, fast
                 compact      one-SRAM     compact      one-SRAM
================ ============ ============ ============ ============
afe_adc_data     2.657        2.879        0.293        0.237
afe_phase_code   1.071        1.180        0.919        0.997
tx_copy          0.791        1.009        0.313        0.106
rs               2.548        2.994        0.219        0.060
apb_in           2.558        1.678        0.102        0.135
apb_out          9.288        9.188        0.096        0.097
scan_in          3.357        4.342        0.139        0.128
scan_out         2.602        1.517        0.159        0.124
================ ============ ============ ============ ============

``rs`` hold at the fast corner has 60 ps in hand, the least of any group (56 ps
in release 1.2, 219 ps in the compact level), mainly because the shorter
clk_dsp tree makes the RS outputs change earlier. ``apb_in`` setup fell by
0.88 ns to 1.68 ns and ``scan_out`` setup by 1.09 ns to 1.52 ns, and
``tx_copy`` has 1.01 ns. We did not trace these moves further, since every
group meets its budget. The top must time against this level's own Liberty
models and SDC.

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload takes 37.61 mW (compact 38.56 mW, goal at most 38.7 mW), and the
operating configuration (stored case ``steady``) 35.01 mW (compact
36.00 mW). The one macro takes 0.07 mW against 0.18 mW for the four, and the
clock tree 4.98 mW against 5.31 mW. The static IR drop on the workload, with
ideal supplies at the straps, is 0.07% on VDD (0.83 mV) and 0.07% on VSS
(0.80 mV), against 0.12% on each in the compact level. The worst points are
in the west part, at (328.80, 94.50) um on VDD and (204.96, 453.60) um on VSS
(die coordinates), in the rows that ``u_echo`` fills.

Spare cells
~~~~~~~~~~~

The spare groups are the compact level's, 16 cells each in two rows, on the
same grid of 8 columns by 6 rows over the core (section Compact derivative).
A group is kept where it is clear of the macro and its halo and, across the
macro's width, more than 40 um below its pin edge, so that the rows of the
capture registers stay free. 29 groups are left, 21 in the west part and 8 in
the strip under the macro, with 406 spare cells and 58 ties:

================== =========================================== ==================
groups             x (um)                                      y (um)
================== =========================================== ==================
00 to 03           77.76, 262.56, 446.88, 631.20               98.28
04 to 07           816.00, 1,000.32, 1,184.64, 1,369.44        98.28, in the
                                                               strip
08 to 11           77.76, 262.56, 446.88, 631.20               287.28
12 to 15           816.00, 1,000.32, 1,184.64, 1,369.44        287.28, in the
                                                               strip
16 to 19           77.76, 262.56, 446.88, 631.20               476.28
20 to 22           77.76, 262.56, 446.88                       665.28
23 to 25           the same                                    854.28
26 to 28           the same                                    1,043.28
================== =========================================== ==================

The positions are the groups' lower-left corners in die coordinates (``make
LEVEL=rxdsp_sram2048 layout-figures`` lists each group's box). The nearest
group to the pin edge, 12, lies 220 um below it. A metal-only fix uses them as
in the compact level.

Release 1.6
-----------

Release 1.6 repairs the register block and the timing loop. For the chip top:

* A ``rst_dsp_n`` pulse of any width is safe during any transfer. clk_dsp
  never takes a request raised before its reset, so the walker's seeds load
  as after a long reset, and every ``CAP_DATA_LO`` read waits for its own
  word.
* After either reset the first status transfer is taken two pclk edges later
  than before, with ``DSP_RST_P``'s synchronizer. A status read stays at most
  about 230 ns old.
* The AFE must apply a change of ``afe_phase_code`` of more than one code one
  code a cycle (section AFE).

Every level was laid out again on its own floorplan, so each needs its new
GDS, netlist, LEF and Liberty views from its ``build/views*`` folder. Ports,
pins, pin order and outline are unchanged (frozen checks and the pin
comparison), and ECO 2 takes spare groups 10 and 11 as before. The compact
level now has a netlist of its own, synthesized with a price on switching
power. Figures of run 28:

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
power on the workload (mW)       38.59          38.63          38.68          37.06
setup, slow corner (ns)          +0.498         +0.492         +0.492         +0.605
hold, fast corner (ns)           +0.082         +0.077         +0.077         +0.092
clk_dsp insertion, skew (ns)     1.797, 0.184   1.667, 0.239   1.667, 0.239   1.391, 0.157
static IR drop, VDD (%)          0.152          0.118          0.118          0.065
================================ ============== ============== ============== ==============

The port groups' slacks against the hand-off SDC and the views were checked
by each level's hand-off checks (2 of 2 each) and not compared group by group
with release 1.5's.

Release 1.7
-----------

Release 1.7 repairs the frozen timing loop. For the chip top:

* After ``presetn`` alone the frozen timing loop follows the far end with the
  frequency that it measured while it ran, so firmware writes ``CTRL`` and
  ``FRAME`` again once it has restarted (section Refresh). The data is wrong
  until those writes are done.
* While the timing loop is frozen with ``RUN`` = 1, ``afe_phase_code`` keeps
  moving at that frequency (interface specification, Port behaviour). It
  holds while ``RUN`` is 0, and it holds for a far end on frequency. The AFE
  follows it as while the loop runs.
* Release 1.7's measurement gave its first result 8,208 running cycles after
  a timing load or a freeze, from a first block that held the loop's
  settling. Release 1.8 replaces it (section Release 1.8).

Every level was laid out again on its own floorplan, so each needs its new
GDS, netlist, LEF and Liberty views from its ``build/views*`` folder. Ports,
pins, pin order and outline are unchanged (frozen checks and the pin
comparison), and ECO 2 takes spare groups 10 and 11 as before. The compact
level and ECO 2 are synthesized at the higher effort, to keep the compact
level within its utilization bound, and the compact level builds its clock
tree for a slower leaf slew than the other levels, 118 ps at the typical
corner (specification, Compact derivative, Clock tree). Figures of run 29
(``rxdsp``, one-SRAM level) and run 30 (compact level, ECO 2):

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
power on the workload (mW)       38.30          38.29          38.31          37.98
setup, slow corner (ns)          +0.552         +0.087         +0.086         +0.288
hold, fast corner (ns)           +0.056         +0.046         +0.047         +0.088
clk_dsp insertion, skew (ns)     1.827, 0.275   1.660, 0.238   1.662, 0.239   1.548, 0.171
static IR drop, VDD (%)          0.168          0.082          0.082          0.072
================================ ============== ============== ============== ==============

Every level meets the power goal of 38.7 mW (run records Release 1.7: the
frozen timing loop, every level laid out again, and Release 1.7: the compact
clock tree for power). The port groups' slacks against the hand-off SDC and the views
were checked by each level's hand-off checks and not compared group by group
with release 1.6's.

Release 1.8
-----------

Release 1.8 repairs the frozen timing loop's frequency measurement. For the
chip top:

* The measurement leaves the loop's settling out and gives its first result
  5,648 running cycles after a restart (a cycle in which the timing loop does
  not run, or a timing load), then sharper ones at 7,696, 11,792 and 19,984,
  and from then on every 16,384 cycles (specification, Frozen loop). A freeze
  before the first result ramps at the previous result, or at 16 times the
  seed of ``I`` after a timing load. Firmware writes ``CTRL`` and ``FRAME``
  again as soon as it has restarted after ``presetn`` alone; how long a
  frozen loop keeps the alignment depends on how long the loop had run
  since its last restart (section Refresh).
* Ports, pins, pin order and outline are unchanged (frozen checks and the pin
  comparison), and ECO 2 takes spare groups 10 and 11 as before. Every level
  was laid out again, so each needs its new GDS, netlist, LEF and Liberty
  views from its ``build/views*`` folder. ``rxdsp`` is now synthesized at the
  higher effort, like the compact level and ECO 2, and the compact level's
  clock tree lets a leaf cluster span up to 450 um (specification,
  Floorplan; Compact derivative, Clock tree).

Figures of run 32:

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
power on the workload (mW)       38.30          38.55          38.58          37.95
setup, slow corner (ns)          +0.459         +0.332         +0.331         +0.552
hold, fast corner (ns)           +0.063         +0.063         +0.063         +0.106
clk_dsp insertion, skew (ns)     1.678, 0.188   1.964, 0.504   1.964, 0.504   1.454, 0.179
static IR drop, VDD (%)          0.160          0.116          0.116          0.069
================================ ============== ============== ============== ==============

Every level meets the power goal of 38.7 mW (run record Release 1.8). The
port groups' slacks against the hand-off SDC and the views were checked by
each level's hand-off checks (2 of 2 each) and not compared group by group
with release 1.7's.

Release 1.9
-----------

Release 1.9 takes the frozen timing loop's frequency from a line fitted to
``P`` while the loop runs. For the chip top:

* ``FREQ`` follows the fit's slope from 5,632 running cycles after a timing
  load; before that a freeze ramps at 16 times the seed of ``I``. A freeze or
  a cycle in which the loop does not run keeps the fit, which goes on 1,536
  running cycles after the loop runs again (specification, Frozen loop).
  Firmware still writes ``CTRL`` and ``FRAME`` again as soon as it has
  restarted after ``presetn`` alone (section Refresh).
* Ports, pins, pin order and outline are unchanged, and ECO 2 takes spare
  groups 10 and 11 as before. Every level was laid out again, so each needs
  its new GDS, netlist, LEF and Liberty views from its ``build/views*``
  folder.

Figures of run 33:

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
power on the workload (mW)       38.25          38.58          38.60          38.28
setup, slow corner (ns)          +0.224         +0.471         +0.471         +0.433
hold, fast corner (ns)           +0.074         +0.084         +0.084         +0.084
clk_dsp insertion, skew (ns)     1.773, 0.155   1.726, 0.234   1.725, 0.234   1.474, 0.161
static IR drop, VDD (%)          0.072          0.121          0.121          0.066
================================ ============== ============== ============== ==============

Every level meets the power goal of 38.7 mW (run record Release 1.9). The
compact level now places at a higher density than the others (specification,
Compact derivative, Clock tree), which changes nothing at its boundary. The
port groups were judged by each level's hand-off checks (2 of 2 each) and not
compared group by group with release 1.8's.

Not checked
-----------

* The Liberty models are checked in the functional mode only, since they are
  written from its constraints. The reset ports' bound of one clk_dsp period
  is not in the models, so the chip must keep it itself (section Checks of
  the views).
* The LEF obstructs the whole outline on Metal1 to TopMetal1, over the supply
  pins too. A chip router that will not land on a pin under an obstruction
  cannot reach them, so the chip's grid tool must join them.
* The abstract gives each pin's antenna figures (gate and diffusion area, and
  the partial metal inside the block), which the chip's antenna repair reads.
  They come from the router and were not compared with the GDS.
* The IR drop is the block's own, with ideal supplies along its TopMetal1
  straps. The drop with the chip's real TopMetal2 landings was not analysed.
* Flat timing of the chip with the block's netlist and parasitics was not run
  here.
* The kit's extra DRC rules ran once on the final GDS of each level
  (``make extra-rules``) and found nothing: ``rxdsp`` and ``rxdsp_compact`` in
  run 21, ``rxdsp_compact_eco2`` in run 23, ``rxdsp_sram2048`` in run 26. On
  release 1.6's layouts they ran to an end on ``rxdsp`` only (no error, run
  28), on release 1.7's layouts on every level (no error; ``rxdsp`` and
  the one-SRAM level in run 29, the compact level and ECO 2 in run 30), and
  on release 1.8's layouts on every level (no error, run 32), and on release
  1.9's on every level (no error, run 33). The
  release runs leave them out of sign-off's drc, as sign-off does above
  10,000 cells. The density rules were not run on the block.
* The AFE was modelled with a delay of 2 cycles from a phase code to its
  samples, and the channel with one pulse shape (section AFE and the
  verification notes).
