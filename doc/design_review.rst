RXDSP design review
===================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan and kept only faults it could
show with a failing case. Each finding changed the plan as stated, and each is
covered by a testbench run (``+test=NAME`` of ``tb/rxdsp_tb.sv``) or by a step
of the implementation flow. Rows R2-1 to R2-5 come from a second reading of
the plan against the requirements, after the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Echo alignment one cycle off: the newest usable transmit symbol for the sample of cycle n is from n-2, not n-3, and the LMS pairing was open, so an update could pair an error with an uncorrelated symbol.
     - high
     - One alignment table in port cycles, used by model and RTL (specification, Adaptation). Tap 0 uses cycle n-2-B, and the LMS pairs e[s] with the symbol the tap applied to sample s - c. The AFE latency must be at least two cycles (integration notes).
     - ``echo``: model and RTL agree on a channel whose first echo tap is exactly two cycles after ``tx_copy``, and the residual falls below the level stated in the verification notes.
   * - DR-2
     - Back-to-back configuration writes change the data under a four-phase transfer in flight, so a seed can mix two writes or a load can be lost.
     - high
     - A configuration write that finds a transfer in flight holds ``apb_pready`` low until it is acknowledged.
     - ``config``: back-to-back writes of every seed, then LOAD, and write/LOAD/write ordering, checked cycle by cycle against the model.
   * - DR-3
     - presetn in mid-transfer lets clk_dsp load data lines that have returned to defaults. The same holds for status under rst_dsp_n.
     - high
     - Transfer data sits in a holding register that the sender's reset does not clear, so a transfer completes with its own data or is dropped.
     - ``preset``: presetn at each phase of a configuration transfer. ``dsp_reset``: rst_dsp_n at each phase of a status transfer. Each is followed by an access in the first pclk cycle after the reset.
   * - DR-4
     - A capture read in flight at rst_dsp_n waits for ever, or returns mixed bits with OKAY.
     - high
     - The pclk side watches its copy of the clk_dsp reset during any access that needs clk_dsp and ends it with ``apb_pslverr`` and zero data.
     - ``capture``: rst_dsp_n at 16 points of a capture read, every fourth with clk_dsp stopped during the reset.
   * - DR-5
     - After rst_dsp_n alone the loops restart from reset values or run on defaults before the configuration arrives, and no frame decodes.
     - medium
     - RUN stays 0 (loops frozen, phase code held, ``rs_valid`` low) until the walker's CONFIG_DONE, which loads every seed once. ``STATUS.DSP_RESET_SEEN`` records the reset.
     - ``dsp_reset``: rst_dsp_n alone in mid-traffic after training, with the link recovering to the model's output.
   * - DR-6
     - Capture status is stale right after ARM, so firmware reads the old capture with OKAY.
     - medium
     - ARM sets ``BUSY`` at once, and only a status transfer carrying that arm's sequence bit clears it. Reads while busy end with ``apb_pslverr``.
     - ``capture``: ARM followed at once by a status read and a capture read (``apb_pslverr``), then read-back of words in each bank against the driven data.
   * - DR-7
     - A frame offset counted in cycles starts a frame only at bit 0 of a cycle, so two of three alignments never decode.
     - medium
     - Offset counted in pairs (0 to 1,499). The packer starts a symbol at bit 0, 3 or 6.
     - ``framing``: offsets whose first bit is bit 0, 3 and 6 of a cycle, and both pair phases.
   * - DR-8
     - Lane 0 takes both indices from one register edge, so its 9:1 selection is two steps and the loop is seven steps, not six.
     - low
     - Seven steps budgeted. The decision-loop report starts at lane 0's 9:1 selection.
     - ``make decision-loop``: flat slow-corner report of the decision loop on the routed layout (``runs/excerpts/decision_loop.txt``, +1.177 ns).
   * - DR-9
     - SRAM channels of 50 um with 20 um halos on both sides leave two rows for about 18,600 um2 of channel logic.
     - high
     - Halo 20 um on the outer sides and about 2 um on the pin side, channel about 60 um (about 12 rows). Read data multiplexed per pair in the channel.
     - ``make floorplan-check`` on the placed design (halos, channel, orientation), and sign-off timing of the SRAM read paths.
   * - DR-10
     - With the SRAMs in the southeast, RS registers sat 2.5 to 2.8 mm from the clock pin, over the 2.7 ns insertion limit.
     - medium
     - SRAM column in the northeast, RS pins at the south end of the east edge, gates of at most 64 flops.
     - ``make clock-report``: insertion delay and skew at the slow corner with derate on the routed layout (1.801 ns, 0.199 ns).
   * - DR-11
     - SRAM read margin given as 0.8 ns, and hold into the macros of 1.05 to 1.38 ns with clock slew.
     - low
     - Margin stated as 0.6 ns, read registers beside the pins, ``A_CLK`` slew under about 0.15 ns, hold padding sized for 1.2 ns.
     - Sign-off setup and hold of the SRAM pins at the slow and fast corners (slack check, run 5).
   * - R2-1
     - The FFE taps, H1, H2 and the level all adapt with nothing fixing the scale. Halving all of them leaves the decisions unchanged and halves the error, so with noise the cursor tap drifts down and y shrinks towards rounding.
     - high
     - The cursor tap is not adapted and holds its seed (specification, Adaptation), so the rest adapt to a fixed scale.
     - ``sweep`` and the FFE check of ``config``: with the FFE loop running at cursors 1, 2 and 3, ``STAT_FFE`` of the cursor tap stays at its seed.
   * - R2-2
     - With cursor 1, LMS on FFE tap 0 drives the mean of e[s-1]d[s] to zero, which is half of the Mueller-Muller output. After a phase step the taps re-equalize at the new phase and the detector loses its restoring output, so the phase drifts.
     - high
     - The taps ahead of the cursor keep their seeds too. Only the taps after the cursor adapt.
     - The same check: the taps at and ahead of the cursor stay at their seeds while the taps after it move. The stored cases ``lock``, ``relock`` and ``drift`` close the timing loop through an AFE model in the Python model, check that it locks and holds, and are replayed on the RTL. With tap 0 adapting, the same lock case failed, the phase running through the whole UI (verification notes, Timing-loop lock).
   * - R2-3
     - rst_dsp_n alone during a capture would leave BUSY set for ever, and presetn alone clears BUSY while the capture still writes, so a capture read meets a write at a single-port SRAM and returns a wrong word with OKAY.
     - medium
     - ``DSP_RST_P`` clears BUSY (the capture is aborted). A capture read that clk_dsp takes while a capture writes, or in the cycle after it, is refused there and ends with ``apb_pslverr``.
     - ``capture``: an aborted capture, and presetn alone in mid-capture followed by a read while the capture writes (``apb_pslverr``, zero data) and a correct read after it ends.
   * - R2-4
     - The pclk copy of the clk_dsp reset was asserted asynchronously and read as data by pclk flops, so flops ending one access could disagree (OKAY with bad data) or go metastable.
     - medium
     - Two more pclk flops, set by presetn and untouched by rst_dsp_n, carry the copy into the APB logic, which now sees it change only at pclk edges.
     - ``dsp_reset`` and the model's cycle-exact comparison of the retimed copy, with a one-cycle rst_dsp_n pulse that must still be seen; sign-off crossings (a listed two-flop synchronizer).
   * - R2-5
     - Configuration writes while clk_dsp is in reset had no stated fate, so the first could raise a request that never completes and later ones could fail or be dropped.
     - medium
     - Already settled in the interface specification: such writes update the pclk register and complete at once, the walker carries them, and LOAD and ARM end with ``apb_pslverr``.
     - ``config``: a seed written while clk_dsp is in reset and carried by the walker, and LOAD and ARM refused in reset.

ECO 1 review
------------

The slicer-error monitor of ECO 1 was reviewed twice, each time by a reviewer
who had no part in it. The first round read the plan against the requirements,
the released specification and the RTL, and found ER-1 to ER-5. The fix column
of those rows gives what the specification and the interface specification now
state. The second round read those two documents (sections Slicer-error monitor
and ECO 1 layout, and the monitor's rows of the interface) against the plan,
the released design and the patched RTL, and found ER-6 onwards. Each later row
gives its failing case and the change that was made.

The ECO's own targets that the last column names (``eco1-long-runs``,
``eco1-own-checks``, ``eco1-paths``) belong to release 1.1, commit ecb4db6.
Since ECO 1 was folded into the sources, the same runs cover the monitor at
the head on the block's own RTL and netlists: ``make long-runs`` for the long
runs and ``make own-checks`` for scan shift and the clock report. The paths
report of ER-8 stands as recorded in the run record ECO 1 sign-off, since
release 1.2 is a full layout in which those paths are ordinary ones.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - ``CTRL.MSE_WINDOW`` was placed at bits 26:24, but the configuration transfer carries bits 23:0 only. Firmware writes W = 7, the pclk register reads back 7, the clk_dsp copy keeps 0, and windows end every 4,096 cycles instead of 524,288.
     - medium
     - The field is ``CTRL[23:21]`` (interface specification, Registers), inside the 24 bits that the transfer, the walker and the read-back carry.
     - ``mse_window`` (W written and read back, and the windows at W = 0, 1 and 2 timed against the model by the window follower) and ``config`` (W from 7 to 0 read back), in the sign-off bench. ``mse_sizes`` (a window at each W from 3 to 7) and ``mse_long`` on the patched RTL and both ECO netlists, in ``make eco1-long-runs``.
   * - ER-2
     - "Behind one clock gate" could not be built. ``u_mse`` alone has more clk_dsp flops than the 64 a gate may drive, the status flops load on other enables, and the accumulator changes every cycle while the mean changes once a window.
     - medium
     - Gates by enable (specification, Slicer-error monitor, Implementation): ``u_count_gate`` (28 flops) and ``u_sum_gate`` (49) on ``RUN``, ``u_result_gate`` (24) on the window end, ``u_mse_hold_gate`` (24) on the status load, ``u_status_mse_gate`` (24, pclk) on the status take, and three new flops on each existing ``CTRL`` gate. Each new gate drives one strong buffer and leaf buffers of at most eight flops, and hangs on a release branch with a spare load (ECO 1 layout, step Clock).
     - The own clock report on the ECO layout (``make eco1-own-checks``), the sign-off's electrical checks, and the list of the ECO's gates and flop counts in run record 13.
   * - ER-3
     - The SNR conversion took the PAM3 power as 2L^2/3. The 3B2T table never sends (0,0), so with scrambled data a symbol is 0 with probability 1/4, the power is 3L^2/4, and every SNR read 0.51 dB low.
     - medium
     - Signal power 3L^2/4 from the demap table, stated for scrambled data. SNR = 10 log10(12 L^2 / MEAN), which at L = 66 gives 52 at 30 dB and 3,298 at 12 dB (interface specification, Slicer-error monitor).
     - ``make mse-check``: the model's mean against the channel generator's own noise power at 25.8 and 14.4 dB, and the reads of ``mse_noise`` and ``mse_long``, each within its derived tolerance.
   * - ER-4
     - The clip at 63 was said to catch decision errors. A wrong decision has its error folded inside half a level (L = 66, a 0 sent with noise +40 is decided +1 with e = -26), so the monitor is decision-directed and reads low at poor SNR.
     - low
     - The clip is stated to bound the square to 12 bits and to limit outward impulses. The monitor is stated to be decision-directed, with about 1.35% wrong decisions and a mean about 0.2 dB low at 12 dB.
     - The same model check at 14.4 dB, which measured a decision-directed bias of -0.002 dB there. The 0.2 dB at 12 dB is the plan's figure and was not measured.
   * - ER-5
     - A window count modulo 256 returns to 0 every 256 windows (8.4 ms at W = 0), where it reads as "no window since reset", so firmware discards a valid mean.
     - low
     - ``WINDOWS`` counts 1 to 255 and wraps from 255 to 1, so 0 only means that no window has ended since clk_dsp reset.
     - ``mse_wrap`` (257 windows at W = 0) and ``mse_long`` on the patched RTL and both ECO netlists (``make eco1-long-runs``). Both are too long for the sign-off bench.
   * - ER-6
     - Nothing says which window describes the link after a change. (1) The first window after ``RUN`` rises at edge r holds ``ERR@r`` to ``ERR@(r+7)``, which come from the pipeline's fill: ``ERR@r`` used the reset level (128), the echo taps were 0 up to ``ERR@(r+6)``, and samples up to ``ERR@(r+7)`` were taken at phase code 0, the AFE's code-to-sample delay being two cycles. These can add up to 8 x 3,969 to S, which is 124 units at W = 0, so a 30 dB link (52) can read 176 (24.7 dB) with ``WINDOWS`` = 1. (2) A LOAD of refreshed echo seeds taken in mid-window gives a window of which half is before and half after. With 131 (26 dB) before and 52 after, firmware reads 91 (27.6 dB) on the first new ``WINDOWS`` and judges the refresh at 1.6 dB instead of 4 dB. The status is up to about 200 ns old, so the first change that firmware sees after a command can even be a window that ended before the command was taken.
     - medium
     - Specification and interface specification: a mean covers cycles c to c+N-1 and reaches ``STAT_MSE`` at most about 200 ns after edge c+N+2. After clk_dsp reset, and after any command that changes the link (``LOAD``, or a ``CTRL`` or ``GAIN`` write), firmware reads ``WINDOWS`` once the access has completed and 300 ns have passed, and uses the second window that ends after that read. The first window after clk_dsp reset (``WINDOWS`` going from 0 to 1) is never used. No RTL change.
     - Every ``STAT_MSE`` read of the bench is compared with the model, which holds the fill of the first window, in ``mse_rules`` and the replay of ``mse_reset`` (first windows after ``RUN`` rises). The firmware rule itself is text of the specification and the integration notes.
   * - ER-7
     - The rule for a ``CTRL`` write in mid-window fails at one edge. The RTL latches W at edge c+2 from the copy of cycle c+1, and a write taken at edge t updates the copy at t. A write of W = 7 taken at edge r+1, during the first window (c = r, W = 0), therefore gives that window W = 7, so it ends after 524,288 cycles. "Does not change the running window", and the interface row "the running window keeps its W", predict an end after 4,096 cycles, a testbench written from them fails, and so does a simulation of the patched monitor alone.
     - low
     - Specification: "A window whose first cycle is c takes W from the copy of cycle c+1. A CTRL write taken at edge c+1 or earlier applies to window c, and one taken later applies from the next window." The interface row states the same edge. No RTL change.
     - ``mse_window``: a write aimed at edge c+1 applies to the running window and one at c+2 waits for the next, and the window follower confirms the edges on the model.
   * - ER-8
     - The specification says that the holding-register load is the only new path across the block in one cycle. The patch also sends the clk_dsp copy of W from ``u_regs.u_dsp`` (north centre) to ``u_mse.shift`` (south, beside ``ERR``), and ``RUN`` to the enables of ``u_count_gate`` and ``u_sum_gate``. The gates' clock pins arrive early by their own delay (one strong and one leaf buffer), so these enable checks have less time than a flop path of the same length. The statement is what the plan relies on to say that the monitor's place cannot touch timing across the block, and it leaves these three paths out.
     - low
     - Specification, Implementation: name the three new paths that cross the block (result into the holding slice, 24 bits; W copy into ``u_mse``, 3 bits; ``RUN`` into two gate enables). The ECO's run record reports their setup slack from the sign-off timing. No RTL change.
     - ``make eco1-paths`` on the ECO layout with the sign-off run's slow-corner SPEF, with its figures in run record 13.
   * - ER-9
     - The release's clk_dsp chains are 3 x 469 and 4 x 468 flops, within one flop of each other as the floorplan check holds them. The scan step cuts the 128 new flops into runs of 19, 19, 18, 18, 18, 18, 18 in chain order and then places each run by wire length alone. Unless both 19-flop runs land on 468-flop chains (6 of the 21 possible pairs of chains), the chains end two flops apart: with both on 469-flop chains they are 488, 488, 487 and 4 x 486. The plan's "chains stay balanced" then fails, and so would the floorplan check's chain rule run on the ECO layout.
     - low
     - Specification, ECO 1 layout, step Scan: each run is sized after its link is chosen, from its chain's release length, so that the clk_dsp chains end within one flop of each other (the 469-flop chains take 18, two 468-flop chains take 19 and two take 18, giving 5 x 487 and 2 x 486). The 27 pclk flops take chain 7 (643 to 670). The same change is made in the ECO's scan script.
     - The ECO's scan step (chains 0 to 6 at 487 or 486 flops, chain 7 at 670) and ``make eco1-own-checks`` (scan shift through every chain of the ECO layout). The floorplan check's chain rule was not run on the ECO layout.
   * - ER-10
     - The interface specification says "for another level, scale MEAN by (L/66)^2", and ``MEAN`` is the register field throughout. At L = 33 and 30 dB the register reads 13. Scaled by 1/4 it becomes 3.25, which the table gives as 42 dB, 12 dB too high. The table's column must be scaled instead, or the register by (66/L)^2.
     - low
     - Interface specification: "For another level, multiply the table's MEAN column by (L/66)^2, or use the formula."
     - Text of the interface specification. No test.
   * - ER-11
     - The decision-directed bias is given only at 12 dB ("about 0.2 dB, and less at higher SNR"), but the table starts at 10 dB. With Gaussian noise, thresholds at L/2 and the clip at 63, the mean reads 0.35 dB low at 11 dB and 0.57 dB low at 10 dB. At a true 10.0 dB the register reads about 4,590, which the table gives as 10.6 dB.
     - low
     - Interface specification: give the bias for the table's lowest rows (about 0.35 dB at 11 dB and 0.6 dB at 10 dB, the SNR reading high), or start the table at 12 dB.
     - Text of the interface specification. The 0.35 and 0.6 dB are computed for Gaussian noise and were not measured.
   * - ER-12
     - Three statements of the interface specification fail under a one-domain reset. (1) "presetn alone: MSE_WINDOW and STAT_MSE read 0 until the next transfer". ``CTRL.MSE_WINDOW`` reads 0 until firmware writes ``CTRL`` again, not until a status transfer. (2) "RUN is 0: STAT_MSE stays 0". While ``rst_dsp_n`` is asserted, ``RUN`` is 0 and ``STAT_MSE`` keeps the last transfer, which can be non-zero. (3) "WINDOWS is 0 only until the first window after clk_dsp reset ends". After presetn alone it reads 0 until the next status transfer, although windows have ended.
     - low
     - Interface specification, rows and paragraph reworded: ``CTRL.MSE_WINDOW`` reads 0 from presetn until written. ``STAT_MSE`` reads 0 from presetn until the next status transfer. While clk_dsp is in reset it keeps the last transfer, and the first transfer after the reset carries 0.
     - ``mse_window`` (presetn alone: ``STAT_MSE`` reads 0 and ``CTRL`` 0x11F in the first pclk cycle after it), ``mse_rules`` (rst_dsp_n alone: the read right after it keeps the last pair) and the replay of ``mse_reset``.

Checked and found sound in the second round:

* The window edges of the patched RTL agree with the specification. The first
  window holds cycles r to r+N-1, results change at edge c+N+2, W comes from
  cycle c+1, and the lane is (k - r) mod 6. A simulation of the patched monitor
  alone, with lanes 0 to 5 carrying errors 1 to 6 at W = 0, gave ``MEAN`` = 242
  at edges r+4,098 and r+8,194, as computed for 683 or 682 samples a lane.
* Widths: the 31-bit sum at W = 7 (at most 2,080,899,072), the 19-bit count,
  the 16-bit mean (at most 63,504) and the clip of e = -2,048 to 63.
* ``CTRL[23:21]`` is carried by the pclk register, the configuration value,
  the walker's item and the clk_dsp copy, and reads back. ``STAT_MSE`` is at
  index 0x04E (0x138).
* ``MEAN`` and ``WINDOWS`` share one gate, one holding slice and one pclk
  slice, so they always cross as a pair. A load at the edge at which the
  result changes carries the previous pair.
* Flop counts: 28, 49 and 24 in ``u_mse``, 24 holding, 3 clk_dsp ``CTRL``, 24
  pclk status and 3 pclk ``CTRL`` (128 clk_dsp, 27 pclk), with no gate above 64
  flops. The largest, ``u_sum_gate``, needs seven or eight leaf buffers, within
  the limit of eight.
* Every row of the SNR table is 12 x 66^2 / 10^(SNR/10), rounded.
* Size: the patched monitor synthesized alone has 647 cells and 9,881 um2 with
  101 flops. With scan flops, the holding and status flops and the clock
  buffers, we estimate the ECO at about 800 cells and 16,000 um2, inside the
  stated 1,500 cells and 26,000 um2. The netlist-basis utilization goes from
  54.0% to about 54.7%.

Power revision review
---------------------

The power revision (release 1.2) was reviewed in one round by a reviewer who
had no part in it, against the requirements, the plan, the locked limits, the
sign-off command's help and the released design. Each row gives the failing
case, the change that was made to the plan, and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The clock-tree lever asked for leaves of 16 to 24 sinks. The kit's Liberty and the environment constraints limit every output to a fanout of 8, clock nets included, and sign-off's electrical check holds clocks to it, so every such leaf fails.
     - high
     - Leaves stay at 8 sinks or fewer, and are filled toward that: clusters over 300 um instead of 60 um, and a tree slew aim of 0.22 ns instead of 0.15 ns (specification, Clock tree).
     - Sign-off's electrical check in runs 18 and 19. The clock buffers by level and the sinks per leaf of every try, before and after, in the run records Power revision: the tries and Release 1.2 (``make clock-tree``).
   * - PR-2
     - Glitch work and gating of held loops were counted toward ``power_mw``. Sign-off's power check counts no glitches, the workload runs with every loop adapting, and a held loop already stops its coefficient clock, so neither moves the figure.
     - high
     - Neither is part of the saving. Both would count only in the operating configuration, and neither was done.
     - The operating configuration's power before and after (``make opconfig-power``, stored case ``steady`` from ``CTRL[4:0]`` = 0x07), in the run record Release 1.2.
   * - PR-3
     - The listed levers could not reach the target: 4.3 mW was needed, the tree and repair gave at most 4.0 mW, the repair lever's premise was wrong (the setup margin was already 0), and the breakdown was release 1.0's.
     - high
     - The echo transmit delay line became a circular buffer written one word a cycle. The repair lever asked where the 4,300 rebuffer cells come from. The breakdown was taken again from sign-off's own table on the same workload.
     - The power table by class and by register unit (``make power-table``) of release 1.1, of the folded RTL (run 16), of each try (the run record Power revision: the tries) and of the release (runs 18 and 19).
   * - PR-4
     - Hold repair capped near the skew fails hold. The ADC inputs, timed from the clock pin with a minimum input delay of 0, need about 1.7 ns of padding set by the insertion delay, and the SRAM data and address pins need 1.05 to 1.22 ns set by the macro.
     - medium
     - Hold repair pads each endpoint to its own requirement with the flow's 0.10 ns margin, as before. The lower insertion delay of the new tree cut the padding of the ADC inputs, and it counts in the clock-tree lever.
     - Sign-off's hold at the fast corner in both modes in runs 18 and 19, and the hold and delay cells with their power at each try.
   * - PR-5
     - The plan said releases 1.0 and 1.1 stay buildable from tags, but the project had no tags, and at those commits ``make signoff`` now fails the lock, since the locked testbench and limits have moved on.
     - medium
     - Releases are named by commit (5a02cb3, ecb4db6). ``make`` at those commits rebuilds their GDS and views, and runs 11 and 14 stand as their sign-off record, made against the lock of their time.
     - Run record 15: release 1.1 rebuilt from ecb4db6 into an empty build folder, both final DEFs byte for byte those of run 14.

Compact derivative review
-------------------------

The plan for the compact derivative (release 1.3) was reviewed in one round
against the requirements, the plan, the locked limits, the sign-off command's
help and release 1.2's project files. Each row gives the failing case, the
change that was made to the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The shared sign-off file held both levels' settings and also ``rxdsp``'s layout files, its frozen interface and ``extra_rules = false``. Included files cannot override each other, so a compact configuration either ends in a configuration error or signs off ``rxdsp``'s layout, and either fails the frozen check. The Makefile's single layout, sign-off and view folders would let the compact layout overwrite ``rxdsp``'s DEF.
     - high
     - ``signoff/rxdsp_common.toml`` keeps only what both levels share. ``[files]`` def and gds, ``[frozen]`` and ``[decks]`` are in each level's own file. ``make LEVEL=rxdsp_compact`` selects the compact settings and its own ``build/pnr-compact``, sign-off, check and view folders.
     - The release run of both levels (run record Release 1.3), with ``rxdsp``'s final DEF digest equal to run 19's (``make release-1.2-digest``, seen to fail on an edited copy in run 20).
   * - CR-2
     - The plan claimed every limit of ``rxdsp`` at about 66% starting utilization, where the floorplan script and the CI floorplan check stop above 58%.
     - high
     - The compact level's own bound of 70% is derived in the specification (section Compact derivative). The floorplan stop reads each level's setting, and the floorplan check holds each level to its own outline and bound from ``--level``. Utilization stays out of the locked limits.
     - The CI floorplan check on both levels (``floorplan-check``, ``compact-floorplan-check``). Run 20 shows the check fail on each level's layout under the other level's bound, and the floorplan stop fail on the compact netlist with ``rxdsp``'s 58%.
   * - CR-3
     - Local density was given over an area that counted the column's south halo, and the fallback of using the rest of the die-area goal is empty (7,368 um2, one row or 12 site columns).
     - high
     - Figures corrected in the specification. The first layout is the example outline with the spares through global route, judged on overflow by layer, the congestion map and the picture before routing. An overflow is fixed at its cause, and a goal missed after three well-founded attempts stays pending.
     - Run record 20 (first compact layout): the router's usage and congestion by layer, the congestion map (``make congestion-map``) and the layout picture, before and after.
   * - CR-4
     - The extra DRC rules could not run as planned: a variant that includes the shared file and sets ``extra_rules = true`` ends in a configuration error, and one that leaves it out skips the rules with a note and still reads as a passed drc.
     - medium
     - ``[decks]`` left the shared file. ``signoff/rxdsp_extra_rules.toml`` and ``signoff/rxdsp_compact_extra_rules.toml`` set ``extra_rules = true`` under names of their own, and ``make extra-rules`` runs drc alone into its own folder.
     - The extra-rules drc run of each level, with its log lines, in run record 21.
   * - CR-5
     - Spare flops outside the chains fail the floorplan check ("every scan flop is in a chain"), and plain spare flops would leave a register that no chain reaches once a metal fix uses it.
     - medium
     - Spare flops are scan flops on clk_dsp behind a spare clock gate, placed after the first global placement and stitched with the others. Only the spare gates and ties are dont_touch and outside the chains. The gate's enable is on ``scan_en`` and its test enable tied low, the reverse of the plan, because the timer takes a clock gate whose enable is tied low as stopped even when its test enable is high, and left the spare flops untimed in shift (run 20).
     - The scan shift simulation through every chain of the compact layout (``make LEVEL=rxdsp_compact scan-shift``, in ``make signoff``), the CI scan check of the placed compact layout (``compact-ci-scan``) and the floorplan check's chain items.

ECO 2 review
------------

The plan for ECO 2 (offset-binary ADC samples on ``rxdsp_compact``, release
1.4) was reviewed in one round against the requirements, the released RTL,
testbench, model and flow, run records 13 and 21 and the sign-off command's
help, and found EC-1 to EC-6. The specification's ECO sections (specification,
section ECO 2, and the interface's Input coding by level) were then reviewed
in a second round by a reviewer who had no part in them, against the plan, the
patches, the ECO stage's scripts and its first layout, and found ES-1 to ES-9.
Each row gives the failing case, the change that was made, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The model and the bench's reference model taking offset binary would break the stored cases, which ``rxdsp`` and ``rxdsp_compact`` share and CI checks against the generator, and the reference, fed from its own clean samples, would disagree with the design in every latency trial.
     - high
     - The model, the generator, the stored cases and the reference stay in two's complement. Only the patched testbench converts, at the port of the design under test.
     - Every run of the bench (the cases run among them) on the patched RTL and on the ECO's synthesized and final netlists (sign-off's bench and gate-level runs of ``rxdsp_compact_eco2``); the cases check in CI, unchanged; the unpatched bench on ``rxdsp_compact`` (that level's sign-off). Run record 23.
   * - EC-2
     - A plain incremental detailed route on the routed database also moves neighbouring nets and clock trunks, so ``nets_rerouted`` at most 24 fails, the mask list grows and clock arrivals move on a layout with little slack and power in hand.
     - high
     - Only the changed nets are routed, in a scratch session from the DEF in which every other net is special with its shapes as special wiring, and their wiring is spliced into release 1.3's DEF (``flow/eco2.tcl``, ``scripts/eco_splice.py``). The splice fails if a cell, a pin or the connection of an untouched net differs.
     - Sign-off's frozen check with ``nets_rerouted`` at most 24 (14) and ``clock_tree`` kept; the mask list; setup, hold, power and clock figures before and after in run record 23; the splice seen to fail on a moved cell and a rewired net.
   * - EC-3
     - The router's incremental global route records only the nets changed after it starts, so reconnecting first leaves the new connections without routes.
     - low
     - The stage starts the incremental route, reconnects, destroys the touched nets' wires, ends it and routes, within the held-net session.
     - The stage's report (``reports/eco2.rpt``): the nets routed equal the nets touched by the change.
   * - EC-4
     - An antenna on a new wire fixed with a diode adds a cell, and Metal5 is the top signal layer, so no jumper can go above it.
     - low
     - The route cures antennas with metal bridges only (no diode, no repeater), and a violation on Metal5 is rerouted.
     - Sign-off's antenna check and ``cells_added`` of 0 on the ECO layout (run record 23).
   * - EC-5
     - A new directed case would exceed the twelve runs that sign-off allows.
     - low
     - The directed check of the coding sits inside the patched capture run.
     - The capture run of the patched bench on the RTL and both netlists; the patched bench seen to fail on the unpatched RTL and on a copy that inverts bit 6 of lane 2 (run record 23).
   * - EC-6
     - The mask list's failing input was a GDS with a moved or added cell, which sign-off's base-layer check already judges on the DEF.
     - low
     - The mask list is seen to fail on a GDS whose base layers differ.
     - The mask list's failing run in run record 23.
   * - ES-1
     - Special wiring has no non-default rule, so the first ECO route ran new wires 0.22 um from the clock root on Metal5 and 0.215 um from a clock net on Metal4, inside the tree's rule spacing (0.44 and 0.56 um). The final check warned at 6 places and clk_dsp insertion grew by about 10 ps, which the frozen clock-tree check, judging cells, places and sinks, does not see.
     - medium
     - In the scratch session the held shapes of nets under a non-default rule grow by the rule's spacing less the layer's, and the stage fails when the final check finds metal inside such a spacing (``eco2-ndr-check``).
     - ``eco2-ndr-check`` in the ECO stage, seen to fail on the first route; the clock report before and after (run record 23).
   * - ES-2
     - The specification steered to groups 00 and 01, while each port buffer already drives 600 to 700 um to hold chains beside the ``adc_q`` flops and the stage takes groups 10 and 11.
     - medium
     - The specification describes the hold chains, names the groups and cells taken, the lane mapping and why ``inv4`` serves two lanes.
     - The stage's report and ``make adc-input-slack`` before and after (run record 23).
   * - ES-3
     - The section Capture buffer still said bits 47:0 are ``afe_adc_data`` as at the port, which is wrong for the ECO level's MSBs.
     - low
     - The sentence states the inversion at ``rxdsp_compact_eco2``.
     - The directed port-code check in the patched capture run.
   * - ES-4
     - The specification asked for a mutant that drops the inversion to fail, but the sign-off mutants are drawn at random.
     - low
     - The two failing runs are named: the patched bench on the unpatched RTL, and on a copy that inverts bit 6 of a lane.
     - Both runs, with their messages, in run record 23.
   * - ES-5
     - The specification named the global router's jumpers for antennas, while the stage relies on the detailed router's metal bridges.
     - low
     - The specification matches the stage.
     - Sign-off's antenna check and ``cells_added`` of 0.
   * - ES-6
     - The interface did not say which views change, so a chip top could keep release 1.3's netlist or Liberty with release 1.4's GDS.
     - low
     - The interface states that the LEF keeps ``rxdsp_compact``'s size, obstructions and pins, checked pin by pin (``make lef-compare``), and that every other view comes from release 1.4; the integration notes give the ECO's port timing and why the LEF's pins come in another order.
     - ``make LEVEL=rxdsp_compact_eco2 lef-compare`` and the view checks of the level in the release run (run record 24).
   * - ES-7
     - ``own-checks`` named a mask-list target that did not exist, the failing input had no target, and the expected list was not given.
     - low
     - ``make mask-list`` is in the Makefile and the own checks. The specification gives the expected layers (Metal1 to Metal5 and Via1 to Via4 at most).
     - ``make LEVEL=rxdsp_compact_eco2 mask-list`` in the own checks, and its failing run on a copy with one cell moved (run record 23).
   * - ES-8
     - The specification said the patched copy's netlist serves the equivalence checks only, but it is also the netlist of the gate-level runs, the size check and CI's early sign-off.
     - low
     - Reworded.
     - Sign-off's gate-level runs of the level, and ``eco2-ci-early`` in CI.
   * - ES-9
     - The database read back from the spliced DEF has no dont_touch on the spares, so a later repair could resize or remove them.
     - low
     - ``flow/eco2_load.tcl`` sets dont_touch again on the spare gates, the taken inverters, the ties and the tie nets.
     - The count of dont_touch spares in the ECO database against the stage's spare report (run record 23).

One-SRAM derivative review
--------------------------

The plan for ``rxdsp_sram2048`` (one RM_IHPSG13_1P_2048x64_c2_bm_bist,
release 1.5) was reviewed in one round against the requirements, the released
RTL, testbench, model, constraints and flow, the kit's SRAM views and the
sign-off command's help, and found SR-1 to SR-5. The specification's new
sections (specification, section One-SRAM derivative, with the changed
sentences of Capture buffer and Capture-read handshake and the table of
levels, and the interface's introduction and Input coding by level) were then
reviewed in one round by a reviewer who had no part in them, against the plan,
the level's RTL, constraints, layout settings and first layout, the kit's
views and the sign-off command's help, and found SS-1 to SS-12. The reviewer
simulated both capture units and traced the refuse window; they did not check
IR drop, power, the clock tree, DRC, LVS, scan or the hand-off views. Each row
gives the failing case, the change that was made, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The plan put the ``presetn``-in-a-read case and a full read-back into an extra bench of the level. Sign-off leaves extra benches out of a release run and uses them only for coverage and mutants, so the case that supports the two-cycle exception would never run in the run that signs off release 1.5; a 2,048-word read-back would also add about 49,000 cycles to every mutant run.
     - medium
     - The cases nearest the exception's condition run as the level's own short simulation of its RTL with the assertions on (``tests/sram2048/read_tb.sv``, ``make sram2048-read-sim``), one of the level's own checks in ``make signoff``, which fails when it fails. No full read-back.
     - ``sram2048-read-sim`` in the own checks of the release run (run record 27) and in CI; each assertion seen to fail on a copy that breaks its condition (``make sram2048-mutants``, run record 26).
   * - SR-2
     - The plan put the two-cycle exception in ``func``. The layout stages read ``constraints/layout.sdc``, which does not source ``func.sdc``, so placement, tree and route repair would time ``A_DOUT`` to the read-data register in one cycle, about -1.8 ns on 64 endpoints inside the macro, and buffer for nothing. In a shared file the exception would match nothing in the released levels and fail CI's flow check.
     - medium
     - The exception stands in ``constraints/sram2048/read_path.sdc``, which the level's ``func.sdc`` and ``layout.sdc`` in ``constraints/sram2048/`` source and synthesis reads through the functional one. Shift and the released levels' SDC are unchanged.
     - The level's placed and routed timing reports, with no ``A_DOUT`` path among the worst paths (run record 25); sign-off's exceptions check with the reasons (run record 26); CI's flow check on the released levels, unchanged.
   * - SR-3
     - The compact level's spare grid on the example core gives 33 groups, not 32, and keeps four in the rows within about 27 um of the macro's pin edge, which the plan keeps for the capture registers.
     - low
     - Groups keep 40 um clear of the pin edge across the macro's width (``spare_macro_pin_rows``). The specification states the 29 groups that the grid gives.
     - The floorplan check's spare item on the level's placed layout, seen to fail with a group moved under the edge; the layout figures' spare listing (run record 25).
   * - SR-4
     - The example die was given as 1,718,162 um2; 1,495.20 x 1,149.12 um is 1,718,164 um2, which leaves three site columns and no row under the goal.
     - low
     - The figure is 1,718,164 um2 in the specification's section One-SRAM derivative, Outline.
     - Sign-off's goals check on ``die_area_um2`` (run records 26 and 27).
   * - SR-5
     - The plan did not say which AFE the level pairs with.
     - low
     - The specification and the interface state that the level is for a PHY die whose AFE codes two's complement, as releases 1.2 and 1.3; the offset-binary die stays with release 1.4.
     - The table of levels (specification, ECO 2, Levels) and the interface's Input coding by level; the released testbench, two's complement, passes on the level's RTL and netlists.
   * - SS-1
     - The timing table put capture word ``w``'s write at ``E+w+3`` (release 1.3) and ``E+w+2`` (this level), one edge early in both columns, and against the text's own arm-after-read edge.
     - medium
     - The table gives ``E+w+4`` and ``E+w+3``.
     - The read simulation checks on the macro's pins that word ``w`` of every capture is written at ``E+w+3``, word 0 at ``E+3`` in all 48 captures and word 2047 at ``E+2050`` in the 44 that run to their end; a copy expecting ``E+w+2`` failed (run record 26).
   * - SS-2
     - ``a_load_two_edges_after_read`` fired falsely in the simulator after a ``rst_dsp_n`` pulse shorter than a cycle inside the cycle after the macro's read edge: the pipeline was cleared, the reset was gone by the next sampled edge, and the read two edges back still counted.
     - medium
     - The assertion counts the read only when the reset was also high at the edge between.
     - The short ``rst_dsp_n`` run of the read simulation (``make sram2048-read-sim-dsp-reset``): pulses of 0.7 to 30.3 ns at 24 points of a read in each of four rounds, 1,152 in all, with no assertion firing. It passes. Both failing copies are still caught.
   * - SS-3
     - The specification pointed to a Verification section that did not exist, claimed the assertions ran in every simulation, and the copies script did not require ``a_load_only_after_read`` to fire.
     - medium
     - Section One-SRAM derivative, Verification gives the runs, cases and which simulations carry the assertions (not sign-off's mutant runs, not the gate-level runs). The copies script requires each assertion by name.
     - ``make sram2048-mutants`` and ``make sram2048-read-sim`` (run record 26).
   * - SS-4
     - The refuse window's reason (the last word reaches its SRAM three edges after the capture counter) is wrong for this level, where it is two.
     - low
     - The section Capture-read handshake gives each level's reason: here a read taken in the cycle after the capture ends meets the last write at the select.
     - The read simulation's sweep of reads taken at every edge around a capture's end.
   * - SS-5
     - The west part was given as 754.9 um wide; it is 1,476.00 - 804.48 = 671.52 um.
     - low
     - Corrected to 671.5 x 1,134.0 um.
     - The layout figures of the level.
   * - SS-6
     - The one-cycle miss was given as about -1.8 ns, the plan's estimate; routed, it is about -2.5 ns.
     - low
     - The specification gives the figure of the final layout, -1.87 ns with the 140 registers under the pin edge; the -2.5 ns came from the first layout, which left them up to 450 um away.
     - ``make LEVEL=rxdsp_sram2048 read-path``, one of the level's own checks: +6.130 ns of setup over two cycles at the slow corner and +3.012 ns of hold at the fast one on the final layout, -1.870 ns with release 1.3's functional SDC (run record 26).
   * - SS-7
     - The floorplan text expected the capture registers under the pin edge without fencing them; the first layout left half of them elsewhere. The Capture buffer section still described a channel.
     - low
     - A placement region of six rows holds the 140 registers and their two clock gates; the floorplan check fails any of them more than 30 um below the edge. The Capture buffer sentence names the rows.
     - The floorplan check on the level's placed layout, seen to fail on the first layout (70 of 140 inside), in the own checks and CI.
   * - SS-8
     - "An arm taken with a read is refused" and "read_busy keeps the next read off the macro until R+5" were wrong.
     - low
     - A read taken with an arm is refused; the next ``read_start`` can rise in cycle ``R+5`` at the earliest.
     - The read simulation's closest access after a read and closest arm behind a read.
   * - SS-9
     - Two level names were split inside their literals in the table of levels.
     - low
     - The table is a list table.
     - The documents build without warnings.
   * - SS-10
     - The spare keep-out read as applying to every group, but it covers the macro's width only.
     - low
     - The specification says so and gives the split (21 groups in the west part, 8 in the strip).
     - The layout figures' spare listing.
   * - SS-11
     - The utilization bound of 70% had no derivation for this level.
     - low
     - Derived from the first layout (65.6% placed, 67.8% routed).
     - The floorplan stop and the floorplan check with their bound.
   * - SS-12
     - The History gave no commit for release 1.4.
     - low
     - Added (d40f5c6); release 1.5's commit follows at the release.
     - None; document only.
