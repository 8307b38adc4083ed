RXDSP verification
==================

The top-level testbench ``rxdsp_tb`` (tb/rxdsp_tb.sv) drives the ``rxdsp``
ports from a channel model and an APB master, and compares every output port
in every cycle with a reference model (tb/rxdsp_model.sv) written from the
specification and the interface specification alone. The model has the ports
of the block and implements the datapath, the adaptation loops, the framing,
the capture buffer, the slicer-error monitor, the register block, the walker,
the three four-phase handshakes and the reset synchronizers register by
register, so it predicts each port cycle-exactly. A second instance of the
model, fed the unperturbed samples, serves the latency measurement.

Clocks and stimulus
-------------------

``clk_dsp`` takes its period from ``+period_ns`` (8 ns in every run) and
``pclk`` runs at 20 ns with its rising edges at 20k+3 ns, so no pclk edge meets
a clk_dsp edge and the crossings resolve the same way in the design and in the
model. Inputs change 1 ns (clk_dsp side) or 2 ns (APB) after their clock edge,
and reset edges fall half a nanosecond away from any clock edge.

The channel model works in ADC LSB:

* far end: random bits through the 3B2T table, 40 LSB per level, ISI of 2 LSB
  (one symbol ahead), 8 and -3 LSB (one and two symbols behind)
* echo: random ternary ``tx_copy`` through ten taps of 24, -12, 7, -4, 3, -2,
  1, 1, 0 and -1 LSB, the first tap exactly two cycles after the transmit
  symbol appears on the port (plus the AFE bulk delay the echo run sets)
* code 10 on about one ``tx_copy`` lane in 256, never within a few cycles of a
  clk_dsp reset release
* a DC offset of 2 LSB, noise of -1, 0 or +1 LSB from ``$urandom``, and 8-bit
  clipping
* a DC step per lane (``lane_step``), 2 LSB a lane in the monitor runs and 0
  elsewhere

The APB master stays within APB3 but is otherwise hostile. Reads carry
random ``apb_pwdata``. While ``apb_psel`` is low, ``apb_paddr`` (a register
address in half of the cycles), ``apb_pwrite`` and ``apb_pwdata`` take new
random values in every pclk cycle, so a register whose enable does not wait
for a completed write loads a wrong value. Each access is followed by 0 to 3
idle pclk cycles, except where a run needs two accesses back to back or a reset
placed against a transfer. These bus values come from a generator of their
own, so the channel sees the same random stream whatever the APB traffic.

With cursor 1 the trained coefficients follow in closed form: ``OFF`` = 4,
``F0`` = -6, ``F1`` = 128, ``H1`` = 16, ``H2`` = -6, ``L`` = 80 and
``W_j`` = 8 times the echo tap. The bench writes them as seeds where a run
starts from a trained link.

What is compared
----------------

* ``afe_phase_code``, ``rs_symbol``, ``rs_valid`` and ``rs_frame_start`` at
  every falling edge of clk_dsp, from the first assertion of ``rst_dsp_n`` on.
* ``apb_pready`` at every falling edge of pclk while ``presetn`` is low and in
  every cycle of an access phase.
* ``apb_pslverr`` and ``apb_prdata`` in the cycle in which an access completes.
  Capture words that the specification calls undefined (before the first
  capture, after an aborted capture) are not compared.

Both resets start released and fall at 41.5 ns, so that the internal resets
see a falling edge even where a two-state simulator starts every flop at 0.
A run fails on any mismatch, on a bench check, on an APB access that waits
more than 5,000 pclk cycles, or at the 5 ms watchdog. Its last line is
``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

====================== =========== ==================================================================
plusargs               review      checks
====================== =========== ==================================================================
+test=workload         DR-1        trained link with every loop running, decoded RS stream equal to
                                   the far-end bits, RS payload per cycle over eight whole frames,
                                   then the timing-recovery latency (below)
+test=echo             DR-1        echo canceller trained from zero seeds with the far end silent and
                                   the level seed at 511 (every decision 0, so the error is the bare
                                   residual), residual read over APB for every tap, link with the far
                                   end on, then an AFE bulk delay of 5 cycles with ``ECHO_DELAY`` = 5
+test=config           DR-2        reset values, every address read twice in a row before and after
                                   every register is written, unlisted and read-only addresses,
                                   ``CTRL`` with each cursor and pair phase read back, all seeds
                                   written back to back then ``LOAD``, each load bit alone,
                                   write/``LOAD``/write ordering, W1C, ``LOAD``, ARM and capture read
                                   with pslverr under ``DSP_RST_P``, an ARM decided in the last cycle
                                   of ``DSP_RST_P`` (pslverr, ``BUSY`` stays 0), a seed written in
                                   reset and carried by the walker, then the FFE loop alone at
                                   cursors 1, 2 and 3 with every tap seeded away from its trained
                                   value and ``STAT_FFEk`` read twice 300 cycles apart (the cursor
                                   tap and the taps ahead of it keep their seeds, every tap after
                                   the cursor has moved), ``CTRL`` with W from 7 down to 0 read
                                   back
+test=preset           DR-3        presetn asserted at 14 points of a configuration transfer in
                                   mid-traffic, each followed by an access in the first pclk cycle
                                   after the reset, the defaults replayed, coefficients kept
+test=dsp_reset        DR-3, DR-5  rst_dsp_n at 14 points of the status handshake in mid-traffic,
                                   each followed by an access in the first pclk cycle after it, or
                                   for ``LOAD`` and ARM in the last cycle of ``DSP_RST_P`` (all
                                   refused with pslverr), then the walker, the seed load and the link
                                   checked against the far-end bits, then a pulse of one clk_dsp
                                   cycle between two pclk edges (``DSP_RESET_SEEN`` set, walker
                                   active, offset seed loaded, link back)
+test=capture          DR-4, DR-6  ARM followed at once by a CAP_STATUS read and a capture read
                                   (pslverr), re-arm in mid-capture, ten words across the four banks
                                   checked against the driven samples and cycle tags, auto-increment,
                                   rst_dsp_n at 16 points of a capture read (every fourth with
                                   clk_dsp stopped during the reset), presetn 300 cycles into a
                                   capture followed by a capture read while words are written
                                   (pslverr, zero data, ``CAP_ADDR`` kept, ``CAP_DATA_HI`` 0) and,
                                   after the capture, words around that read checked against the
                                   driven samples, an aborted capture
+test=framing          DR-7        frame offsets 300, 301 and 302 (first bit 0, 3 and 6 of a cycle),
                                   1001 and 1499, each with pair phase 0 and 1, the stream compared
                                   with the far-end bits, and offset 1500 (no frame start)
+test=sweep +seed=1                the eight step gains on every loop at once with KP and KI stepped
                                   through their odd (seed 1) or even (seed 2) values, the integrator
                                   loaded at either limit with ``KI`` = 0, then 60 random
                                   steps of gains, freeze bits, cursors, pair phase, bulk delay,
                                   frame offset and seeds (a fifth of them at the saturation limits)
                                   with loads, every status register read after each step
+test=sweep +seed=2                the same with the other KP and KI values and other random steps
+test=cases                        the stored cases of the Python model, replayed pin for pin (below)
+test=mse_window       ER-1        W = 2 taken at edge c+1 of a window (applies to it), W = 1 taken at
                                   edge c+2 of a later window (waits for the next), W = 3 to 7
                                   written and read back, windows of W = 0 and 2 timed, then presetn
                                   alone with windows counted and a ``STAT_MSE`` read in the first
                                   pclk cycle after it (0), ``CTRL`` back at 0x11F
+test=mse_rules                    presetn held for 4,500 cycles after rst_dsp_n (``RUN`` at 0 for
                                   more than a window), a window with every loop frozen and the level
                                   seed at 511 (every decision 0, most errors clipped), a ``CTRL``
                                   write in mid-window, rst_dsp_n alone in a window of W = 1 with a
                                   ``STAT_MSE`` read in the first pclk cycle after it, the walker's
                                   W = 1 in the first window after ``RUN``, the timing loop frozen
                                   alone, presetn alone in mid-window with a read in the first pclk
                                   cycle after it (the running window keeps W = 1, the next takes the
                                   walker's 0), and a status load on the edge at which that window
                                   ends
====================== =========== ==================================================================

The twelve runs are the most that sign-off takes. Three long runs of the
monitor are made outside it (section Slicer-error monitor). Every read-out of
the status registers, ``STAT_MSE`` included, also reads back ``CTRL``,
``GAIN``, ``FRAME`` and ``ECHO_SEL``.

The echo residual limit is 16 (in ``W`` units, a quarter of an ``x`` LSB, so
two ADC LSB) on every tap. The link checks allow no bit error over their
stretch of 700 to 2,500 cycles.

The latency is measured on the design. The timing loop runs alone with
``KP`` = 0 and ``KI`` = 15, and before each of 40 trials ``P`` is loaded at a
code boundary (0x02000). One cycle's six samples are then replaced for the
design and the first model, while the second model gets the clean ones. The
latency is the smallest number of cycles from the port cycle of the
perturbed samples to the first cycle in which the design's
``afe_phase_code`` differs from the second model's.

Results
-------

On the RTL (``rtl/*.sv`` with the clock gate and SRAM models of the PDK) every
run passes in Verilator. Times are Verilator's, without the build, one run at a
time on a busy machine with other simulations beside it.

==================== ========= ======== ========
run                  cycles    seconds  result
==================== ========= ======== ========
workload             10,498    0.81     pass
echo                 15,586    1.23     pass
config               16,751    0.92     pass
preset               19,706    1.28     pass
dsp_reset            36,821    2.92     pass
capture              21,568    1.40     pass
framing              20,536    1.70     pass
sweep, seed 1        33,846    2.78     pass
sweep, seed 2        32,099    2.64     pass
cases                325,245   19.45    pass
mse_window           26,583    2.11     pass
mse_rules            25,358    1.39     pass
sign-off runs                  38.6
mse_sizes            1,020,718 94.6     pass
mse_wrap             1,053,486 96.2     pass
cases, mse_long      2,061,140 107.7    pass
==================== ========= ======== ========

``mse_window``, ``mse_rules``, ``config`` and the three long runs also pass in
the four-state simulator. Before the monitor, the ten runs of the time passed
in Verilator from a random initial state (``--x-initial unique``,
``+verilator+rand+reset+2``) and in the four-state simulator as well.

================================ ==============
figure                           value
================================ ==============
``rs_bits_per_cycle``            9.000
``tr_latency_cycles``            8
RTL lines reached                1,040 of 1,044
RTL branches reached             374 of 379
================================ ==============

Coverage is sign-off's (run record ECO 1 sign-off). The one branch of the
monitor that it misses is the wrap of ``WINDOWS`` from 255 to 1, which only
``mse_wrap`` and ``mse_long`` reach. Without the monitor the bench reached 983
of 987 lines and 346 of 350 branches.

The monitor made the bench 27% longer. On the same RTL and machine the bench
before the monitor, with its ten runs, took 30.3 s, and the twelve runs take
38.6 s. ``mse_noise`` and
``mse_reset`` add 58,405 cycles (3.9 s) to ``cases``, and the two new runs
3.5 s. The extra ``STAT_MSE`` read moves each run's random stream, so
``sweep`` draws other steps and runs longer. In sign-off the bench took 47.1 s
(run record ECO 1 sign-off), above the 40 s that sign-off asks for, and this
is still open.

A code mutant of the timing loop (the integrator term shifted by 3 instead of
4) failed eight of the nine runs that the bench then had.

Mutation check
--------------

Sign-off draws 30 mutants from the whole design and 20 from its control logic.
The runs catch 28 of the 30 (at least 26 are needed) and all 20 of the control
mutants. Three of them were caught only once the APB master was made hostile and
these checks were added:

* ``CTRL.CURSOR`` written with every value and read back (a stuck cursor bit
  in the pclk register)
* an ARM decided in the last cycle of ``DSP_RST_P`` (an ARM that took effect
  although it completed with pslverr)
* ``FRAME`` read back after reads and idle cycles with random ``apb_pwdata``
  (a ``FRAME`` enable that did not wait for a write)

Two of the 30 survive, the same two with and without the monitor, and the
three mutants drawn in ``u_mse`` were caught or proved equivalent. Neither
survivor can change any port while the inputs keep to
the interface specification, so no run can catch them:

============================================ ===============================================
mutant                                       why no port shows it
============================================ ===============================================
``TIMING_SEED_INTEG`` copy loaded in every   The copy then runs ahead of a take or holds an
clk_dsp cycle without a take while ``HOLD``  item that was dropped. Only presetn and
carries its index (take inverted in the      ``DSP_RST_P`` drop a transfer, both restart the
clock-gate enable)                           walker, and the walker carries the seed before
                                             ``CONFIG_DONE`` and before a write or ``LOAD``
                                             can start a transfer. Every load therefore sees
                                             the right seed.
bit 5 of the scaled FFE sum inverted in the  The 14-bit compare with 511 depends on bits 13
positive saturation compare                  and 9 to 12 only.
============================================ ===============================================

The draw on release 1.9's ``rxdsp`` landed on seven mutants of the frequency
measurement, all caught: the mark's operand select, a share's step decode,
the step counter's clock-gate enable, the first mark, the 16-cycle tick and
the settling count by the ``cases`` run, ``mse_window`` or the workload, and
the 256-mark threshold stuck at 1 by ``preset`` (run 33). On release 1.8 the
draw's four measurement mutants were caught by the ``cases`` run (run 32).

Two earlier survivors are now settled by sign-off itself. The SRAM read enable
held high during writes is set aside by its rule for RAM pins. It could only
show where a read meets a write of the same pair, and the clk_dsp side now
refuses such a read before it reaches the SRAMs. The first stage of the
capture-read acknowledge synchronizer without reset is proved equivalent.

Model choices
-------------

Where the specification leaves the cycle open, the model makes these choices:

* The status holding register is loaded, and its request raised, at every
  clk_dsp edge at which ``SREQ`` and ``SACK_S2`` are both 0, with the values
  held in the cycle before that edge. The pclk side copies it at the edge at
  which ``SREQ_S2`` is 1 and its acknowledge is 0, which is also where
  ``BUSY`` and ``DONE`` are updated. An ARM at the same edge wins over the
  done report, and ``DSP_RST_P`` wins over both. ``DONE`` survives
  ``DSP_RST_P``.
* A capture read that is not refused raises its request at the edge that ends
  the setup phase, or later if the request and the synchronized acknowledge
  of the previous read have not both fallen by then. The word is taken at the
  first pclk edge with request and ``ACK_S2`` both 1, and the access completes
  one cycle later.
* ``STAT_DEMAP_INVALID`` counts the pairs of ``D@k`` at edge ``k+1``, and
  ``STAT_TX_INVALID`` the lanes of ``TX_Q@k`` at edge ``k+1``. Framing uses
  ``FRAME_OFFSET``, ``PAIR_PHASE`` and ``RUN`` of cycle ``k`` for ``D@k``.
* The status ``capture active`` bit is 1 in the cycles in which words are
  written, ``E`` to ``E+2047``.
* The reset synchronizer behind ``DSP_RST_P`` is set by ``rst_dsp_n`` and by
  the synchronized presetn, and its two retiming flops by the synchronized
  presetn only.
* A capture read is refused when the capture-active bit is 1 at the clk_dsp
  edge that takes its request. The refusal comes back with the same latency as
  a word (acknowledge at the fourth clk_dsp edge). The interface
  specification does not say what ``CAP_DATA_HI`` and ``CAP_ADDR`` hold after
  a refused read. The model takes ``CAP_DATA_HI`` as 0, as after a read that
  ``DSP_RST_P`` ends, and leaves ``CAP_ADDR`` unchanged.
* A write to ``ECHO_SEEDj`` with ``j`` >= N completes at once, like an unlisted
  address.

Python model and stored cases
-----------------------------

A second reference model, in Python (``model/``), was written from the
specification and the interface specification without the RTL or the
testbench's model. Like the SystemVerilog model it holds every register of
both clock domains and updates each at its own clock edge, but it runs both
clocks on one time line exactly as the testbench generates them (clk_dsp rising
at 4 + 8k ns, pclk at 3 + 20m ns), so it predicts the crossings as well as the
datapath. It uses the standard library only.

The generator ``model/channel.py`` runs the model closed-loop. Its channel
has the testbench's figures (far end of 40 LSB with 2, 8 and -3 LSB of ISI, the
ten echo taps with the first exactly two cycles after the transmit port, 2 LSB
of offset and noise of -1 to +1 LSB from its own seeded generator), and its
APB master follows a script, waiting for ``apb_pready`` as the model drives it
and placing random values on the idle bus. Each case is written under
``tests/cases/<case>/`` as files that ``$readmemh`` reads. Every file starts
with a comment that gives the command which wrote it, and none may be edited
by hand. ``make cases`` rewrites them, and ``make cases-check`` writes them
again under ``build/`` and fails on any difference.

=============== ============== ==========================================================
file            one row per    fields
=============== ============== ==========================================================
``length.hex``                 clk_dsp cycles, then pclk cycles
``dsp_in.hex``  clk_dsp cycle  [60] ``rst_dsp_n``, [59:48] ``tx_copy``,
                               [47:0] ``afe_adc_data``
``apb_in.hex``  pclk cycle     [47] ``presetn``, [46] ``psel``, [45] ``penable``,
                               [44] ``pwrite``, [43:32] ``paddr``, [31:0] ``pwdata``
``dsp_out.hex`` clk_dsp cycle  [18:12] ``afe_phase_code``, [11] ``rs_frame_start``,
                               [10] ``rs_valid``, [9:0] ``rs_symbol``
``apb_out.hex`` pclk cycle     [38:36] whether ``apb_pready``, ``apb_pslverr`` and
                               ``apb_prdata`` count, [33] ``apb_pready``,
                               [32] ``apb_pslverr``, [31:0] ``apb_prdata``
=============== ============== ==========================================================

The clk_dsp outputs count in every cycle. ``apb_pready`` counts while
``presetn`` is low and in every cycle of an access phase, ``apb_pslverr`` in
the cycle in which an access completes, and ``apb_prdata`` in the completing
cycle of a read, except for a capture word that the interface specification
calls undefined.

=========== ======== =============================================================
case        cycles   contents
=========== ======== =============================================================
link        5,545    start-up, seeds near the trained values with the offset,
                     echo, DFE and timing loops running, frame offset 300,
                     unlisted and read-only addresses, ``ECHO_SEED`` and
                     ``ECHO_SEL`` past N, W1C, ARM with a capture read while
                     ``BUSY`` (pslverr), a re-arm in mid-capture, words read
                     across the buffer with the wrap at 2,047, capture reads back
                     to back, a refused read followed by ``CAP_DATA_HI``
dsp_reset   5,500    ``rst_dsp_n`` alone for 10 cycles with a ``GAIN`` transfer in
                     flight, ``LOAD`` (pslverr) in the first pclk cycle after it
                     and then W1C and a seed written under ``DSP_RST_P``,
                     ``STATUS`` and a capture read, the walker and the seed load, ``rst_dsp_n`` alone in a capture read (pslverr) with a
                     ``STATUS`` read in the first pclk cycle after it, and a pulse
                     of one clk_dsp cycle in a transfer
preset      5,760    ``presetn`` alone 300 cycles into a capture with a ``GAIN``
                     transfer in flight, a ``STATUS`` read in the first pclk cycle
                     after it, the defaults replayed with the coefficients kept, a
                     capture read refused by clk_dsp (pslverr, ``CAP_ADDR`` kept,
                     ``CAP_DATA_HI`` 0), words read after the capture, then
                     ``presetn`` alone while a capture read waits for its word,
                     with a capture read in the first pclk cycle after it
sweep       8,390    cursors 0 to 3, both pair phases, bulk delays up to 31, step
                     gains up to 7 with a range of KP and KI, frame offsets 0, 301,
                     1,499 and 1,500, each seed at a saturation limit, five
                     negative level seeds
lock        5,535    the AFE's sampling phase follows ``afe_phase_code``, the
                     timing loop at the reset gains pulled in from a quarter UI
                     late with the echo and DFE loops running, checked for lock by
                     the generator (see Timing-loop lock)
relock      5,695    the same AFE and loops, locked from the start, then the AFE's
                     own phase 3/16 UI earlier and the loop locking again
drift       7,520    the same AFE and loops with the far end's symbol clock 200 ppm
                     slow, the code wrapping six times
steady      222,785  the same AFE with the far end 150 ppm fast, start-up from 256
                     capture words, training, averaged seeds and the pair phase
                     from the (0, 0) counter, then 200,172 cycles in the operating
                     configuration (see Operating configuration)
=========== ======== =============================================================

Two more stored cases, ``mse_noise`` and ``mse_reset``, and the long case
``mse_long`` exercise the slicer-error monitor (section Slicer-error monitor).

The run ``+test=cases`` reads each case in turn, starts it on a multiple of
40 ns so that both clocks keep the phases the model used, and drives the
clk_dsp pins 1 ns and the APB pins 2 ns after their edges. Every case begins
with both resets asserted. The outputs are compared at the falling edges with
the expected files and, as in the other runs, with the SystemVerilog model, so
each output is checked three ways. A mismatch prints a line such as::

    CASE MISMATCH sweep, clk_dsp cycle 2997: rs_symbol expected 00000011, got 00000010

Each case ends with its count of mismatches, and the run passes only when
every case has none.

We ran the first four cases on the RTL in the two-state simulator from flops
at zero, at one and at random values, in the four-state simulator, and through
the sign-off bench check with the other nine runs. All pass with no mismatch
against either model. With ``lock`` and ``relock`` added, the sign-off bench
check passed with no mismatch in any case, and its ten runs took 32.4 s of
simulation together.

The timing loop's rounded shifts and factor of 256 (specification, Timing
recovery) were put into both models and the cases ahead of the RTL. Until the
RTL followed, the sign-off bench check failed every run on ``afe_phase_code``,
the first mismatch in ``workload`` at cycle 1,322 (code 01 against the model's
02), and ``config`` also on the reset value of ``GAIN`` (0x00C6_0000 against
0x0003_0000). To show that nothing else moved, we ran the nine other runs on
the old RTL against a copy of the SystemVerilog model with the old loop filter
and reset value. Every one passed except ``config``, which failed on the
``GAIN`` reset check alone. With the RTL changed, every run and all seven
cases pass with no mismatch against either model (sign-off run 9, ten runs in
29.9 s together). The case ``steady`` takes the replay run to 266,840 cycles.
It passes with no mismatch in Verilator (10.9 s for the run, of which about
7.5 s are ``steady``, and 26.8 s for all ten runs in the sign-off bench check),
from a random initial state, and in the four-state simulator (9.1 s). With
it, sign-off's coverage (983 of 987 lines, 346 of 350 branches) and mutants
(28 of 30, 20 of 20 control) were unchanged.

Two checks were seen to fail on bad input. With one ``apb_prdata`` value in
``link/apb_out.hex`` and one ``rs_symbol`` value in ``sweep/dsp_out.hex`` edited in a copy of the cases,
the run gave::

    CASE MISMATCH link, pclk cycle 706: apb_prdata expected 52584402, got 52584401
    CASE MISMATCH sweep, clk_dsp cycle 2997: rs_symbol expected 00000011, got 00000010
    BENCH FAIL cases: 2 errors

With one character of ``preset/dsp_in.hex`` edited in the checkout,
``make cases-check`` ended with::

    Files tests/cases/preset/dsp_in.hex and build/cases-check/preset/dsp_in.hex differ
    cases: committed cases differ from the generator (make cases rewrites them)

These disagreements were found and settled:

* A capture read right after another. Raised at the edge that ends the setup
  phase, as the interface specification's timing details say, the request of
  the second read met the acknowledge of the first, still high on pclk, and the
  Python model took the old word two cycles early. The SystemVerilog model
  raises the request only once the previous request and its synchronized
  acknowledge have fallen, and the RTL's ``apb_pready`` matches it cycle for
  cycle. The Python model now does the same, and the ``link`` case reads back
  to back.
* The level clamp. Both models clamped ``L`` in every cycle in which the DFE
  loop ran, where the RTL clamps it only when its vote is not 0, which is what
  the interface specification meant by a negative seed staying until the
  first update. No case loaded a negative level seed, so nothing showed it.
  ``sweep`` now loads five, both models hold ``L`` on a zero vote, and the
  wording of the timing details is exact. Before the fix of the SystemVerilog
  model the replay gave 5,039 mismatches against it (the first at cycle
  22,434 of the run, ``rs_symbol`` 3bb against 3df) and none against the
  expected files. A variant of the Python model that clamps on every cycle
  changes the expected ``sweep`` outputs, so the case tells the two apart.
* A case that starts the simulation. With the resets falling 5 ns after time 0
  and every flop starting at 0, the RTL gave 545 to 564 mismatches in the first
  case only (``rs_symbol`` for about 330 cycles after ``RUN`` rose, and
  ``STAT_DEMAP_INVALID``), where both models agreed. Started from
  ones or random values, or as the second case, it matched. A two-state
  simulator sees no falling edge of an internal reset that starts asserted, so
  we take these to be registers that see no clock edge in reset and keep 0
  (the RTL was not read to find them). The replay therefore starts at 80 ns,
  after the resets have been seen released, as the other runs do.

Where the documents leave a choice open, the Python model takes these readings,
and every one that the cases reach agrees with the RTL:

* The outputs and every register of a domain take their reset values as soon
  as its reset port falls. The clk_dsp datapath registers, whose reset values
  no port shows, reset to 0.
* The ``apb_pready`` register of a waiting write is loaded from the values
  held before its edge, so it rises at the first pclk edge before which the
  walker is idle and ``REQ`` and ``ACK_S2`` are 0. An access whose setup
  phase fell in the last cycles of the presetn synchronizer is served like one
  whose setup phase has just ended.
* ``DONE`` rises only on a status transfer that ends a ``BUSY`` period, so
  ``CAP_STATUS`` reads 0 after a reset until a capture ends.
* A capture read refused at once because of ``BUSY`` leaves ``CAP_DATA_HI``
  unchanged.
* ``L`` is clamped to 0 to 511 only in a cycle in which its vote is not 0,
  as the interface specification's timing details now say. ``sweep`` loads
  five negative level seeds with the loops running.
* clk_dsp refuses a capture read taken from the edge that takes the arm to
  the edge after the first one that sees the capture inactive (E to E + 2,049).
  With the testbench's clocks, the take edges of both handshakes fall only on
  clk_dsp edges 0 and 2 modulo 5, so no read can be taken at E + 2,049. None
  can be taken at E either, since no arm can be written while a read waits.
  The cases therefore cannot tell this reading from the SystemVerilog
  model's (E + 1 to E + 2,048). Reads taken at E + 2,048 and
  E + 2,050 after ``presetn`` alone were tried and agree on all three.

Timing-loop lock
----------------

In the case ``lock`` the generator closes the timing loop through a model of
the AFE. The far end is a smooth pulse, a three-pole low-pass response with a
time constant of 0.5 UI and a peak of 40 LSB. It is kept as integers in
1/16 LSB at every eighth of a UI (``model/afe.py``) and interpolated in
integers to 1/128 UI, so the generator writes the same bytes on every run. At
whole UI from the peak the pulse is 10.9 LSB one UI ahead, then 40, 25.1, 9.3,
2.7 and 0.7 LSB. The sample of symbol ``s`` is taken ``(code - 64) / 128`` UI
after the peak of that symbol's pulse, where ``code`` is the
``afe_phase_code`` of the cycle two before the one in which the sample is
presented. The echo keeps its ten symbol-spaced taps, as with a transmitter
clocked from the same phase as the ADC, and the offset and noise are those of
the other cases.

The direction of the code follows from the detector. Once the DFE has taken the
first postcursor into ``H1``, the mean of ``z`` is about ``-6 E[d^2] g`` with
``g = F0 p(t) + F1 p(t - 1)``, the precursor that the FFE leaves when it
samples at ``t`` UI from the pulse peak. On the rising edge of the pulse ``g``
grows with ``t``, so a late sample gives a negative ``z``, which lowers ``P``
and the code. The loop corrects only if a lower code samples earlier, which is
the convention now required in the integration notes (section AFE). We take the
channel's best code to be the code at which ``g`` changes sign. With the seeds
below that is code 65, one code after the pulse peak.

The script seeds the trained values for code 65 (``F0`` = -35, ``F1`` = 128,
``L`` = 66, ``H1`` = 45, ``H2`` = 17, the offset and the echo) and the phase at
code 97, a quarter UI late. It writes ``GAIN`` with the reset gains (``KP`` =
3, ``KI`` = 0), which the generator reads from the register map's reset value,
loads every loop and runs the echo, DFE and timing loops for 4,000 cycles, with
the offset and FFE loops held as in the reset cases. The status registers are
read in the middle and at the end. The generator then checks the phase code and
the decisions, and fails without writing the case unless all of these hold:

================================ ===============================================
limit                            value
================================ ===============================================
window                           within 4 codes of the best code (1/32 UI)
band                             within 6 codes of the best code, from the
                                 settling cycle on
settling cycle                   the first cycle within the window after the
                                 last one outside the band, at most 600
                                 cycles after the loops start
range                            codes 16 to 111 throughout, away from the wrap
decisions                        every decision from the settling cycle on
                                 equals the far-end symbol
================================ ===============================================

================================ ===============================================
result                           value
================================ ===============================================
settling cycle                   146 cycles after the start
code after settling              best -5 to best +4
codes reached                    60 to 96
decisions after settling         23,124, no error
================================ ===============================================

Every 500 cycles from the start the code minus the best code was +31 -4 -3 +0
-2 -1 -1 +0. The settling limit of 600 cycles leaves a factor of 4 for a weaker
detector. With the old arithmetic no gain settled in less than about 4,000
cycles, and the reset gains never locked.

The case ``relock`` starts with the phase seeded at the best code and, 1,000
cycles later, moves the AFE's own phase 24 codes (3/16 UI) earlier, so the
best code becomes 89 and the loop pulls in from the early side, where the
detector is weaker. The same limits count from the jump, and the loop runs
3,000 cycles after it. The code settled 108 cycles after the jump, then stayed
from best -4 to best +4 (codes 65 to 93 in all), with no error in 17,352
decisions. Every 500 cycles it was -24 +2 +0 -2 -1 -1 from the best code.

The specification (Timing recovery, Loop gains) derives the reset gains from
the detector gain ``K``, about 3 per code here. The cursor seed of 255 doubles
``y``, the error and ``K`` (6.0 measured), so it stands for the upper end of
the range the gains were chosen for. The gains we tried in the lock case:

============ ==================== ==============================================
KP, KI       settling cycle       code minus best after settling
============ ==================== ==============================================
3, 0         146                  -5 to +4 (the stored case)
3, 1         153                  -4 to +4
4, 1         1,012                -5 to +0
4, 2         285                  -4 to +4
3, 0         80                   -4 to +4, with ``F1`` = 255 and ``F0`` = -70
4, 2         150                  -4 to +5, with ``F1`` = 255 and ``F0`` = -70
============ ==================== ==============================================

Frequency offset
~~~~~~~~~~~~~~~~

In the case ``drift`` the far end's symbol clock runs 200 ppm slow against
the AFE's reference clock, the largest offset two ends of 100 ppm each can
have. We run the slow side because the code then rises, and while the integrator charges the
loop lags and samples early, where the detector is weaker (a mean ``z`` of
+41.6 at 16 codes early against -49.9 at 16 codes late). The sample of slot
``s`` is taken at ``128 s + u - 64`` codes of the reference, counted from the
start of the loop, which is ``(128 s + u - 64)(1 - 0.0002)`` codes of the far
end's UI. Here ``u`` is the code unwrapped: a step from 127 to 0 adds one, as
the integration notes (section AFE) require of the ADC clock, so every
far-end symbol is sampled exactly once. The pulse is interpolated linearly
between its table points. The other figures are those of ``lock``.

The loop starts at the best code with ``I`` = 0. To follow the far end,
``I >>> 4`` must add ``768 x 2^13 x 0.0002 / 0.9998`` = 1,258.5 LSB of ``P`` a
cycle, so ``I`` must settle at 16 x 1,258.5 + 7.5 = 20,144, where 7.5 makes up
for the floor of the shift. The generator checks the window, the band and the
settling cycle as in ``lock``, but on the sampling phase against the best
phase of the nearest far-end symbol, since the code keeps moving. It allows
2,000 cycles to settle, requires the mean of ``I`` over the last 3,000 cycles
to lie within 400 of 20,144, compares every decision from the settling cycle
on with the far-end symbol, and fails if any far-end symbol is sampled twice
or skipped.

================================ ===============================================
result                           value
================================ ===============================================
settling cycle                   792 cycles after the start
phase after settling             best -5.6 to best +1.5 codes
integrator, last 3,000 cycles    mean 20,161 (19,618 to 20,622)
decisions after settling         31,248, no error
far-end symbols sampled twice    none
or skipped
================================ ===============================================

Every 500 cycles from the start the phase minus the best phase was -0 -6 -3
-2 -1 -1 -1 -1 +0 -1 -0 -1 codes. Outside the stored case, with the same
channel:

* at +200 ppm (the code falling) the phase settled in 532 cycles, then stayed
  from -3.1 to +5.3 codes, ``I`` averaged -20,114 against -20,121, and 32,808
  decisions had no error
* at ``KP`` = 4, ``KI`` = 2 the phase error reached -25 codes, settled only
  after 1,879 cycles, and one of 24,726 decisions was wrong
* with ``F1`` = 255 and ``F0`` = -70 the phase settled in 277 cycles, and one
  of 34,338 decisions was wrong, so ``drift`` would fail with these seeds
* with an AFE that samples every slot at the code as it stands, so that a
  wrap repeats a far-end symbol, the check failed as it must::

      drift: FAIL 6 far-end symbols sampled twice or skipped
      drift: FAIL 2 decision errors after the phase settled
      cases failed their checks, nothing written for them: drift

Failing input
~~~~~~~~~~~~~

The check was seen to fail on bad input. In a copy of the model under
``build/`` whose detector sum is negated (one line of ``datapath.py``), the
generator ended with exit status 1, wrote no ``lock`` folder and printed::

    lock: best code 65, codes 0 to 127, not settled; code minus best every 500 cycles: +32 -49 -45 -39 -51 -42 -52 -47
    lock: FAIL phase code reached 0 to 127, within 16 of the wrap
    lock: FAIL phase code not within 4 of the best code 65, and within 6 from then on, by 600 cycles after the start
    cases failed their checks, nothing written for them: lock

Review case R2-2 needs the FFE loop running, which the lock cases hold. We
ran the lock case once more with only the offset loop held, with the model and
with a copy whose FFE loop also adapts tap 0, ahead of the cursor. With the
specified rule ``F0`` stays at -35 and the phase settles as before (145
cycles, best -5 to +4, no error in 23,130 decisions). Run for 10,000 cycles it
shows one decision error in 59,130, from the random walk of ``F2`` against
``H1`` (see Operating configuration). With tap 0 adapting, ``F0`` moved from
-35 to -1 by the end, the detector lost its restoring output and the phase ran
through the whole UI. The check printed::

    lock: best code 65, codes 0 to 127, not settled; code minus best every 500 cycles: +31 -8 -29 -49 +60 +38 +16 -48
    lock: FAIL phase code reached 0 to 127, within 16 of the wrap
    lock: FAIL phase code not within 4 of the best code 65, and within 6 from then on, by 600 cycles after the start

Operating configuration
-----------------------

Each sign-sign loop moves a coefficient by ``2^G`` in every cycle in which
its vote is not 0, and ``G`` = 0, one LSB, is the smallest step. How far a
loop walks at that step depends on how hard its vote pulls it back. Running
a loop only in bursts would change how fast it walks but not how far, since
its steps and its pull shrink together.

We ran the case ``steady`` (below) with each choice of held loops, from a
copy of the generator under ``build/`` with the freeze bits changed. Every
run has the same channel, seeds and start-up and differs only in
``CTRL[4:0]`` over the last 200,172 cycles (1,201,032 decisions), and in the
first row also in training. The slicer margin is the half level less the
error towards the nearest other decision, in ``y`` units, where the half
level is 33.

=================== ======= =========== ============ ==============================
held loops          errors  of them on  smallest     walk of the running
(``CTRL[4:0]``)             a clipped   margin       coefficients (trained value)
                            sample      (unclipped)
=================== ======= =========== ============ ==============================
none (0x00, also    544     99          -7 (-7)      ``OFF`` -27 to 32 (4), ``F2``
in training)                                         -136 to -23 (0), ``H1`` -35 to
                                                     30 (45), ``L`` 38 to 67 (66)
FFE (0x04)          637     7           -8 (-8)      ``OFF`` -22 to 34
offset, FFE (0x05)  6       6           -2 (2)       ``W`` -20 to +17 about the
                                                     trained taps
offset, echo, FFE   4       4           -6 (6)       ``L`` 59 to 74, ``H1`` 38 to
(0x07), the case                                     52 (45), ``H2`` 10 to 24 (17)
also DFE (0x0F)     0       0           0 (10)       timing loop only
=================== ======= =========== ============ ==============================

The causes, loop by loop:

* FFE taps after the cursor. At cursor 1, ``y[s]`` takes ``F2 x[s-2]``. The
  sample ``x[s-2]`` holds the symbol that ``d[s-1]`` decides at its pulse peak
  (40 LSB) and the cursor symbol one UI ahead of its peak (10.9 LSB), so a
  step of ``F2`` adds 0.625 ``F2`` to the first postcursor and 0.17 ``F2`` to
  the cursor. ``H1`` takes the first back within a few cycles, so the error
  hardly changes along ``F2`` and ``H1`` together and nothing holds them. With
  every loop running, the means over the run were ``F2`` -79.7, ``F3`` 15.7,
  ``H1`` -2.1, ``H2`` -4.2 and ``L`` 52.7. From the pulse, those FFE taps
  predict ``H1`` = 45 + 0.625 ``F2`` + 0.17 ``F3`` = -2.1, ``H2`` = 17 + 0.39
  ``F2`` + 0.625 ``F3`` = -4.4 and ``L`` = 66 + 0.17 ``F2`` = 52.4. The DFE
  has followed the FFE closely, and the eye has shrunk with the level. At
  cursor 1 the FFE loop has no tap that the DFE lacks, so it is held from
  the seed load on.
* Offset. The vote is the sign of the sum of the signs of the six ``x``. Three
  symbols in four are +1 or -1, and their samples keep their sign whatever the
  offset, so they only add noise. Only zero-level samples that the residual
  ISI leaves near zero pull back. With the DFE and FFE held (``CTRL[4:0]`` =
  0x0C), the mean vote was -0.0087 per half LSB of offset error (+0.092 at
  -10, -0.088 at +10), and the vote was not 0 in 79% of cycles. A walk of unit
  steps with that pull has a standard deviation of about
  ``sqrt(0.79 / (2 x 0.0087))`` = 6.7, and ``OFF`` went from -24 to 33. With
  the DFE running it went from -22 to 34, so the walk is the loop's own and
  does not come from the DFE. The offset from a capture does not walk, and
  the loop runs in training only.
* Echo. Every tap walks about 18 ``W`` units (two ADC LSB) either way, and
  holding the echo canceller at its averaged taps raised the smallest margin
  on unclipped samples from 2 to 6.
* DFE. Its votes use every symbol, so it pulls back harder than the offset,
  and yet ``L``, ``H1`` and ``H2`` each walk about 7 either way. Holding it as
  well raised the smallest margin from 6 to 10. The DFE must follow the level
  and the postcursors, so it keeps running, and no smaller step exists.

The operating configuration therefore holds the offset, echo and FFE loops
(``CTRL[4:0]`` = 0x07) with every step gain 0 and the reset gains of the
timing loop (integration notes, section Operating configuration).

The case ``steady`` uses the AFE channel of ``drift`` with the far end's symbol
clock 150 ppm fast, so the code falls and wraps from 0 to 127 about every
1,100 cycles. Its script follows the start-up of the integration notes: a
capture of 2,048 cycles, 256 words read over APB for the offset and echo
seeds, the FFE, DFE and phase seeds in closed form as in ``lock``, training
with the offset, echo, DFE and timing loops, twelve sweeps of ``STAT_ECHO``
and ``STAT_OFFSET`` whose means become the seeds, the pair phase from
``STAT_DEMAP_INVALID``, then the operating configuration for 200,172 cycles
with a status read-out every 25,000 cycles. The generator fails without
writing the case unless all of these hold:

================================ ===============================================
limit                            value
================================ ===============================================
settling cycle                   as in ``drift``, at most 2,000 cycles after the
                                 training loops start
far-end symbols                  none sampled twice or skipped
decision errors in the operating none, except where the ADC sat at either end
configuration                    of its range in one of the four samples that
                                 reach the decision
integrator                       mean over the operating configuration within
                                 400 of the -15,090 that 150 ppm needs
================================ ===============================================

================================ ===============================================
result                           value
================================ ===============================================
generator seed                   18
settling cycle                   407 cycles after the training loops start
decision errors in training      15 (allowed, no data flows)
operating configuration          200,172 cycles, 1,201,032 decisions
decision errors                  4, all four on clipped samples
samples at the ADC's limits      1,296
smallest slicer margin           -6, and 6 on unclipped samples
phase from the best phase        -3.9 to +1.8 codes
integrator                       mean -15,090 against -15,090
(0, 0) pairs counted             0, at pair phase 0
``OFF`` seed                     7 from the capture, 5 averaged (4 trained)
echo seeds                       up to 25 from the trained taps from the
                                 capture (tap 10, 25 against 0), within 2
                                 averaged
running coefficients             ``L`` 59 to 74, ``H1`` 38 to 52, ``H2`` 10
                                 to 24, ``I`` -15,734 to -14,493
================================ ===============================================

The four errors come from the channel and not from the loops. The far end
reaches 88.7 LSB for a run of equal symbols and the echo 55 LSB, so with the
offset of 2 LSB the ADC input can reach about 147 LSB against a range that
ends at 127. About one sample in 900 is clipped, and an error follows when a
clip meets a narrow margin. With every loop held but the timing loop, no clip
led to an error. Setting the gain ahead of the ADC is the AFE's part, and the
case keeps the channel of the other closed-loop cases.

The checks were seen to fail on bad input:

* In a copy of the model under ``build/`` whose operating configuration
  leaves the offset loop running (``CTRL[4:0]`` = 0x04), the generator ended
  with exit status 1, wrote no ``steady`` folder and printed::

      steady: FAIL 630 decision errors in the operating configuration on samples that the ADC did not clip
      cases failed their checks, nothing written for them: steady

* With one ``rs_symbol`` in ``steady/dsp_out.hex`` and one ``apb_prdata`` in
  ``steady/apb_out.hex`` edited in a copy of the cases, the replay gave::

      CASE MISMATCH steady, clk_dsp cycle 150000: rs_symbol expected 0000025a, got 0000025b
      CASE MISMATCH steady, pclk cycle 89066: apb_prdata expected 00000046, got 00000045
      case steady: 222785 clk_dsp cycles, 89114 pclk cycles, 2 mismatches
      BENCH FAIL cases: 2 errors

* With one character of ``steady/dsp_in.hex`` edited in the checkout,
  ``make cases-check`` ended with::

      Files tests/cases/steady/dsp_in.hex and build/cases-check/steady/dsp_in.hex differ
      cases: committed cases differ from the generator (make cases rewrites them)

Slicer-error monitor
--------------------

Models
~~~~~~

Both models and the monitor's tests were written from the specification
(section Slicer-error monitor) and the interface specification, without the
monitor's RTL. The SystemVerilog model holds the monitor on clk_dsp, register
by register:

* a lane counter that is 0 in the first cycle in which ``RUN`` is 1 and steps
  through 0 to 5 in every later cycle, selecting one lane of ``ERR``
* the sample ``min(|e|, 63)``, squared and added to a 64-bit sum
* a window position counter, with W taken from the clk_dsp copy of
  ``CTRL[23:21]`` in the window's second cycle and kept to the window's end
* a two-stage end pipeline, so that ``MEAN = floor(S / 2^(8+W))`` and
  ``WINDOWS`` (1 to 255, then 1) change together at edge c+N+2
* nothing runs while ``RUN`` is 0, and clk_dsp reset clears all of it

The status holding register has a slot for ``{WINDOWS, MEAN}``. It is loaded
at the same edges as every other slot, copied by the status take and read as
``STAT_MSE`` at 0x138, and presetn clears it with the other status registers.
The pclk ``CTRL`` keeps bits 23:21 (write mask 0x00FF_131F), so the field
reads back and travels with every ``CTRL`` transfer and walker item.

The Python model's monitor (``model/monitor.py``) runs inside its clk_dsp side
in the same way, and the model's status registers carry the pair with the
other status fields. We take "the edge on which a window ends" to be the edge
at which ``MEAN`` and ``WINDOWS`` change, ``c + N + 2``, so a status holding
register loaded at that edge carries the previous pair. With the monitor in
the model, the eight earlier cases were written again and compared with
``diff -r``, and every file was identical. None of them writes ``CTRL[23:21]``
or reads 0x138.

Bench
~~~~~

Every status read-out reads ``STAT_MSE``, so each run compares the monitor
with the model, and ``config`` writes ``CTRL`` with W from 7 down to 0 and
reads each back. In the monitor runs the channel's ``lane_step`` makes the six
lanes' errors differ, so a lane taken out of turn changes ``MEAN``.

A follower watches the model at every falling edge of clk_dsp and checks each
window that ends:

* its length against 2^(12+W), with W the value that the bench wrote before
  the window's second cycle. A window that starts within 40 cycles after an
  ordinary write or the walker's ``CTRL`` item is not judged, since the bench
  does not know the edge that takes it.
* ``WINDOWS`` against the number of windows since clk_dsp reset, wrapping
  from 255 to 1
* that a status load at the edge on which the window ends carries the
  previous window's pair

The design is held to the model by the ``STAT_MSE`` reads. Around a window's
end the bench reads back to back from 40 or 60 cycles before the model's
result edge to as many after it.

A ``CTRL`` write is taken at the third clk_dsp edge after the pclk edge at
which it completes. With our clocks only two clk_dsp edges in five can be
reached, so the bench aims a write only at a window whose edge c+1 or c+2 is
one of them. The follower checks that the model took each aimed write at its
edge.

``mse_window`` and ``mse_rules`` run in the sign-off bench (section Runs).
``mse_rules`` covers W = 1 there, so every bit of W except bit 2 is timed in
sign-off. We tried presetn at positions 4,000 to 4,014 of its window in
``mse_rules``. Only 4,013 and 4,014 put a status load on the result edge of
the next window, and the run uses 4,015, which does too. The run fails if no
status load falls on a result edge, so a change of the bench that moves it
shows. In ``mse_rules`` the clipped window reads ``MEAN`` = 42,724 against
2,346 and 2,272 for the trained ones. In ``mse_window`` the trained windows
read 1,353 to 1,372 and the first, which holds the start-up, 4,425.

Long runs
~~~~~~~~~

Windows of W = 3 to 7 and the wrap of the count take about a million cycles
each, ``mse_long`` two million and the two long ``presetn`` cases 299,000 and
249,000, against about 35,000 for a whole sign-off run, so five runs stay
outside the sign-off bench:

========================== ========== ======================================================
plusargs                   review     checks
========================== ========== ======================================================
+test=mse_sizes            ER-1       one window at each of W = 3 to 7
+test=mse_wrap             ER-5       257 windows at W = 0, the count from 255 to 1
+test=cases +case=mse_long ER-1, ER-5 the Python model's ``mse_long``, W = 1 to 7 and the wrap
+test=cases                           ``presetn`` alone at +200 ppm, ``CTRL`` and ``FRAME``
+case=preset_hold_fast                written 2 ms after the walker
+test=cases                           the same at -200 ppm with ``ECHO_DELAY`` 17, written
+case=preset_hold_slow                1.6 ms after the walker
========================== ========== ======================================================

``make long-runs`` runs the five on the RTL, the synthesized netlist and the
final netlist side by side, and passes only when each simulation exits with
status 0 and ends with ``BENCH PASS``. ``make signoff`` runs it after the
sign-off command, followed by the model check with ``mse_long``.

Stored cases
~~~~~~~~~~~~

The monitor cases use the testbench's channel with more noise: the centred sum
of 12 one-bit terms (3 LSB^2) or of 8 three-bit terms (42 LSB^2), drawn from
the channel's own generator. The sum is close to Gaussian and its power is
exact. The link starts from the trained values of the closed form (``L`` = 79,
the nearest to the 79.25 that the FFE gives) with every loop held but the
timing loop (``CTRL[4:0]`` = 0x0F), which this channel ignores. Holding the
DFE keeps its walk out of the mean, so the mean can be compared with the
noise (see Model check).

============= ========= ======= ======= ==================================================
case          cycles    size    seconds contents
============= ========= ======= ======= ==================================================
``mse_noise`` 21,215    0.69 MB 11      about 14.4 dB at the slicer, W = 0, ``STAT_MSE``
                                        polled over five windows, the four after the seed
                                        load within 1 dB of the noise
``mse_reset`` 37,190    1.21 MB 18      W = 1 from the second window, ``rst_dsp_n`` alone
                                        for 10 cycles in the third window with a
                                        ``STAT_MSE`` read in the first pclk cycle after it
                                        (the last pair kept), ``RUN`` falling and rising
                                        at the walker's ``CONFIG_DONE``, ``STAT_MSE``
                                        reading 0, the first window after it at W = 1 from
                                        the walker, then ``presetn`` alone in the second
                                        window with a ``STAT_MSE`` read in the first pclk
                                        cycle after it (0), ``CTRL.MSE_WINDOW`` read back
                                        as 0, the running window ending at W = 1 and the
                                        next at W = 0
``mse_long``  2,061,030 67.2 MB 850     about 25.8 dB, W = 1 to 7 and back to 0, each
                                        written in mid-window and read back, one window at
                                        each size, then windows of 4,096 cycles until
                                        ``WINDOWS`` wraps from 255 to 1, with ``STAT_MSE``
                                        polled throughout
============= ========= ======= ======= ==================================================

Sizes are of the five files, and the times are those of
``python3 model/channel.py --out build-model/<folder> <case>`` on a loaded machine.
``mse_noise`` and ``mse_reset`` are stored in ``tests/cases/`` and replayed by
``+test=cases`` with the other eight. ``mse_long`` is too large to store, so
``make`` writes it under ``build/cases-long/`` whenever the model changes.
``mse_long`` holds the longest needs at once. A window at W = 7 is 524,288
cycles, and the wrap needs 256 windows since the last clk_dsp reset. Seven of
those are the windows at W = 1 to 7, so the case has the least number of
cycles that shows both, 2,060,288 from the first ``RUN`` cycle. The three
cases match the Python model's files and the SystemVerilog model pin for pin.

The generator fails, and writes nothing for a case, unless the case shows its
events. In every case each result must lie exactly ``N + 2`` edges after the
start of its window, and every ``STAT_MSE`` read must equal the pair that its
status transfer carried. In addition:

* ``mse_noise``: at least four windows after the seed load, each read over APB
  and within 1 dB of the noise.
* ``mse_reset``: a window abandoned by the reset, ``RUN`` falling and rising,
  the first read after the reset showing the count from before it, ``STAT_MSE``
  read as 0 before the first new window, ``STATUS.RUN`` read as 0, the first
  window starting with ``RUN`` and at W = 1, the window running at presetn
  ending at W = 1 and the next at W = 0, and ``CTRL.MSE_WINDOW`` read as 0
  after presetn.
* ``mse_long``: a completed window at every W, each result read within 64
  cycles, the readback of every W written, every change of the clk_dsp
  ``W`` taken in mid-window and applied from the next window, a read of 255
  followed by 1 with no 0 after the first window, and a status holding
  register loaded on a result edge whose transfer a ``STAT_MSE`` read shows
  with the previous pair.

The status handshake loads the holding register every 20 cycles, and every
window is a multiple of 4 cycles, so whether loads meet result edges is set
once, by the phase in which ``RUN`` rises. ``mse_long`` holds ``rst_dsp_n``
to cycle 36 instead of 24, which puts one result in five at W = 0 on a load
edge. With the usual 24 no load ever met a result edge, and the first run of
the generator failed with::

    mse_long: FAIL no STAT_MSE read of a status loaded on the edge of a result

For the same reason no case has a load one edge after a result, which would
need a second phase in one run.

The case checks were seen to fail. A copy of the model under ``build-model/``
whose ``CTRL`` mask drops bits 23:21, as a field that the configuration
transfer does not carry would, gave::

    mse_reset: FAIL first window after the clk_dsp reset does not start as RUN rises with W = 1
    mse_reset: FAIL the window running at presetn did not complete with W = 1
    cases failed their checks, nothing written for them: mse_reset

A shortened ``mse_long`` that stopped after W = 1 and twelve windows failed
on the six missing sizes and on the wrap, and found three results with a load
on their edge, all three read with the previous pair.

Model check
~~~~~~~~~~~

``python3 model/mse_check.py`` compares the monitor with the generator's
own noise. It runs the model at both noise levels with W = 2 (16,384 cycles)
for five windows, leaves out the first because it holds the start-up, and
also reads every ``STAT_MSE`` value out of the stored ``mse_noise``, and out
of ``mse_long`` where ``--long-case`` names the folder that ``make`` wrote it
to (``make mse-check-long``). Without that option, as ``make mse-check`` runs
it in CI, it prints that it left ``mse_long`` out. It exits with status 1 on any miss, a missing case file or a
short run.

The expected mean, in 1/16 ``y^2``, is 16 times the sum of:

* the noise at the slicer. ``x`` is twice the ADC sample and ``y`` sums
  ``F_k x / 128``, so the noise power is ``4 sum(F_k^2) / 128^2`` = 4.009 times
  the ADC noise power with ``F`` = (-6, 128, 0, 0).
* the residual ISI. The FFE leaves 0.25 of precursor, 79.25 against ``L`` =
  79 and 16.28 against ``H1`` = 16, which gives 0.179 ``y^2`` over symbols
  whose mean square is 3/4.
* the rounding of ``y``, 1/12 ``y^2``.

The tolerance of one window of ``N`` samples comes from the variance of the
mean of ``N`` clipped squares. The monitor takes every seventh sample, and the
noise passes only ``F0`` and ``F1``, so the samples are independent and the
variance of the mean is ``var(e^2) / N``. For a sum of uniform terms
``var(e^2) = 2 sigma^4 + kappa4``, where the fourth cumulant ``kappa4`` is
negative (about -0.16 ``sigma^4`` here). We allow 4 standard deviations, plus
one unit for the floor in ``MEAN``. For the mean of the four windows the
statistical part is halved.

The decision-directed term is bounded from the wrong decisions that the
generator counts against the far end's symbols. A wrong decision moves the
error of its own sample by ``L`` and those of the next two by ``H1`` and
``H2``. With the squares clipped at 63, the first changes by at most
``2 x 63 x L - L^2`` = 3,713 and the other two by 2,272 and 792, and the
monitor takes at most one of the three. The bound is 16 times the rate of
wrong decisions times their sum. The clip itself cannot act on a correct
decision, because the noise is bounded. At the higher level it reaches at
most 28 LSB, 58.6 ``y`` at the slicer and under 60 with the residual ISI and
the rounding, so the clip enters only through wrong decisions and is inside
the same bound. Both runs counted no error above 63.

Results of ``python3 model/mse_check.py`` (65 s):

====================== ================= ==================== ======== ======================
run                    expected MEAN     windows              mean     tolerance of the mean
                       (SNR at L = 79)
====================== ================= ==================== ======== ======================
3 LSB^2, model, W = 2  196.6 (25.8 dB)   194 to 200           196.2    5.2
42 LSB^2, model, W = 2 2,698.1 (14.4 dB) 2,658 to 2,708       2,678.8  162.5, of which 104.2
                                                                       from wrong decisions
``mse_long`` reads     196.6             185 to 208 (255      196.2    17.7 a window
                                         windows, W = 0 to 7)
``mse_noise`` reads    2,698.1           2,663 to 2,762 (4    2,707.5  230.1 a window
                                         windows)
====================== ================= ==================== ======== ======================

The window tolerance is 9.3 and 115.6 units at W = 2, and 17.7 and 230.1 at
W = 0, which the stored reads are held to whatever their W. The floor of
residual ISI and rounding is 4.2 units at both levels.

The decision-directed bias at 14.4 dB, measured as the monitor's mean against
the same clipped squares formed with the far end's symbols, is -1.3 units
(-0.05%, -0.002 dB), with 63 wrong decisions in 65,536 samples. The noise
has lighter tails than a Gaussian one, and wrong decisions that push the
next errors outward through ``H1`` partly cancel the fold, so the figure is
far below the 0.2 dB at 12 dB given for firmware.

An earlier version of ``mse_noise`` ran with the DFE (``CTRL[4:0]`` = 0x07,
level seed 80) and read 2,847 to 2,933 against 2,694 of noise. The walk of ``L``, ``H1`` and
``H2`` adds about 6% (0.25 dB) in the operating configuration.

The check was seen to fail. A copy of the model under ``build-model/`` with
the sum shifted by ``9 + W`` instead of ``8 + W`` halved every mean, and the
check ended with exit status 1::

    FAIL quiet: window 2 MEAN 100 outside 196.6 +- 9.3
    FAIL noisy: mean of the windows 1339.2 outside 2698.1 +- 162.5
    mse check: FAIL

Run before ``mse_long`` was written, it also failed on the missing file::

    FAIL mse_long: [Errno 2] No such file or directory: '.../tests/cases/mse_long/apb_in.hex'

Bench checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the monitor's bench checks was seen to fail on a bad input. We built a
copy of the bench and model under ``build/`` in which a plusarg switches in
one fault at a time, and ran it on the RTL in the four-state simulator
(``mse_wrap`` in Verilator):

==================================================== ============ ===========================================
fault                                                run          first failure
==================================================== ============ ===========================================
clip at 62                                           mse_rules    ``STAT_MSE`` 0001a407, model 0001a01d
lanes rotated from lane 1                            mse_window,  ``STAT_MSE`` 00020540, model 00020549
                                                     mse_rules
W taken in the window's first cycle                  mse_window   model window of 4,096 cycles, W = 2
W taken in the window's third cycle                  mse_window   ``STAT_MSE`` 00030556, model 00020540
``MEAN`` shifted by 9 + W                            mse_rules    ``STAT_MSE`` 0001a407, model 00015203
``WINDOWS`` wrapping from 255 to 0                   mse_wrap     model window count 0 after 256 windows
pclk ``CTRL`` without bits 23:21                     config,      ``CTRL`` 00e0001f, model 0000001f, and the
                                                     mse_window   aimed write never taken
status slot loaded with the new pair                 mse_rules    status loaded at a window's end does not
                                                                  carry the previous window
monitor running while ``RUN`` is 0                   mse_rules    model window ended before RUN
window one cycle long                                mse_window   model window of 4,097 cycles, W = 0
monitor stopped by ``FRZ_TIMING``                    mse_rules    watchdog
``WINDOWS`` kept through clk_dsp reset               mse_rules    ``STAT_MSE`` 00000000, model 00xx0000
``STAT_MSE`` kept through presetn                    mse_window   ``STAT_MSE`` 00000000, model 00030556
``CTRL`` reset value with W = 1                      mse_rules    ``STAT_MSE`` 0001a407, model 00000000
write aimed one edge late (bench)                    mse_window   CTRL write taken at edge 1318, aimed at 4768
no window judged (bench)                             mse_rules    only 0 window lengths checked
presetn at position 4,000 (bench)                    mse_rules    no status load at a window's end
read-back compared with another W (bench)            mse_window   CTRL read back 00000100 after writing ...
``CTRL`` after presetn expected with W = 1 (bench)   mse_rules,   CTRL 0000011f after presetn
                                                     mse_window
==================================================== ============ ===========================================

The fault that froze the monitor with the timing loop ended in the watchdog,
since the bench waits for a window end that the model never reaches. A first
form of ``mse_window`` had no presetn, and ``mse_rules`` applies presetn while
``STAT_MSE`` is still 0 after the clk_dsp reset, so a model that kept
``STAT_MSE`` through presetn passed both. The presetn step at the end of
``mse_window`` was added for it.

Not checked
-----------

* ``scan_out``, ``scan_en``, ``scan_mode`` and ``scan_in``: the runs hold the
  scan inputs at 0, and after stitching ``scan_out`` shows a chain's last flop.
  The scan shift test covers them.
* ``apb_prdata`` and ``apb_pslverr`` outside the completing cycle, and
  ``apb_pready`` outside an access phase, which the interface specification
  leaves open.
* The timing loop's lock is checked in four stored cases, a pull-in, a
  phase step, a far end 200 ppm slow and, over a long stretch, one 150 ppm
  fast, in the Python model's closed loop, and the replay holds the RTL to
  the same phase code. The testbench's
  own channel still ignores the phase code. Not checked are AFE delays other
  than 2 cycles, other pulses than the cases use, and gains other than the
  reset gains in closed loop (section Timing-loop lock lists those we tried
  outside the cases).
* An AFE that repeats or skips a sample at the code's wrap. The block has no
  input that marks one, so the integration notes (section AFE) exclude such
  an AFE, and no case models it.
* The operating configuration in a changing channel. The case ``steady``
  holds the channel fixed apart from its frequency offset, so it shows the
  walk of the running loops over 1.2 million decisions, but not how the DFE
  follows a change of level or postcursors. The refresh of the held offset
  and echo (integration notes, section Operating configuration) is in no
  case. Error rates below about one in a million decisions, cursors other
  than 1 (at cursor 0 the FFE's tap 3 lies beyond the DFE's reach), other
  pulses, and the testbench's own channel in this configuration are not
  checked either. The case's remaining errors come from ADC clipping, which
  the AFE's gain must settle.
* The refused capture read in the cycle after the last capture write. The
  specification refuses it, since the last word is still on its way to its
  SRAM, and so does the RTL. The model refuses only at edges at which the
  capture writes, and the bench reads well inside a capture, so the two agree
  on every read the bench makes but that one cycle is not compared.
* The phase drift of review case R2-2 was shown once, not in a stored case:
  with the FFE loop running, a copy of the model that adapts tap 0 drifts
  through the whole UI and the model holds lock (section Timing-loop lock).
  The two lock cases hold the FFE loop, because its post-cursor taps
  random-walk against ``H1`` and leave decision errors, so the bench checks
  only the rule that prevents the drift (the taps at and ahead of the cursor
  hold their seeds).
* The long runs of the monitor (windows of W = 3 to 7, the count's wrap and
  ``mse_long``) are outside the sign-off bench. Sign-off's gate-level runs,
  coverage and mutants do not see them, so a sign-off mutant in the decode of
  bit 2 of W or in the wrap survives, and the wrap is a branch that sign-off's
  coverage misses. ``make long-runs`` runs them on the RTL and both netlists.
* ``mse_long`` is not stored, since it holds 67 MB. ``make`` writes it under
  ``build/cases-long/`` (about 850 s), ``make cases-check`` leaves it out, and
  ``make mse-check`` says that it left it out.
* The monitor cases and the model check hold the DFE. With the DFE running, as
  in the operating configuration, an earlier version of ``mse_noise`` read
  about 0.25 dB higher (section Model check), and the decision-directed bias
  of 0.2 dB at 12 dB given for firmware is the specification's figure, not
  measured.
* A ``CTRL`` write taken at edge c of a window. The aimed writes at c+1 and
  c+2 land on windows whose W in force is 0, and the writes in the cases are
  taken well inside a window.
* A status load one edge after a result edge, and windows at W other than 0
  that end on a load edge, in the cases.
* A channel that changes during a window, and the frozen timing loop in the
  cases (``mse_rules`` has it on the testbench's channel).
* The mean against the testbench channel's own noise (ER-3 and ER-4). That is
  the Python model's check, and the testbench's channel is not built for it.

Power revision: echo canceller against release 1.1
--------------------------------------------------

The power revision replaces the echo canceller's shifted transmit delay line
with a circular buffer and keeps every other unit as it was. Release 1.1 is
commit ecb4db6 with ECO 1's RTL patch applied, which ``make`` extracts under
``build/release-1.1/``. Two checks hold the working tree to it.

Echo unit bench
~~~~~~~~~~~~~~~

``make echo-unit`` runs ``tests/echo_unit/echo_unit_tb.sv``. The release's
``rxdsp_echo`` is copied from the release commit with its package and clock
gate wrapper, renamed with a ``_release`` suffix, and runs beside the
``rxdsp_echo`` of the working tree. Both get the same inputs, which change 1 ns
after each rising edge, and ``tx_q``, ``echo_estimate``, ``coef_selected`` and
``tx_invalid_count`` are compared at every falling edge, in reset too.

=================== ===========================================================
input               stimulus
=================== ===========================================================
``tx_copy``         random words, so code 10 appears in a quarter of the lanes,
                    and one word in 16 with code 10 in every lane
``echo_delay``      held for 1 to 8 cycles or up to 400, changed in every cycle
                    for up to 96 cycles, or stepped through all 32 values up
                    and back down
``rst_n``           none in the first 50,000 cycles, so that
                    ``STAT_TX_INVALID`` saturates, then one reset in about
                    3,000 cycles, asserted between edges for 1 to 6 rising
                    edges and released 1 ns after one; a quarter end before any
                    edge. The delay changes at three releases in four and
                    again in the next cycle
``run``, ``freeze`` segments of up to 2,000 cycles with ``run`` 1 in seven of
                    eight and ``freeze`` 1 in one of six, and ``freeze``
                    flipped alone in one cycle in 64
``gain``,           drawn anew for each segment, ``cursor`` in one segment in
``cursor``          four
``load``, ``seed``  a load in one cycle in 600, a new seed in one in 300
``echo_select``     0 to 31 in every cycle, so taps 16 to 31 read 0
``errors``          each lane 0 in one cycle in four, otherwise random
``scan_en``         0
=================== ===========================================================

The bench draws its numbers from a generator of its own, so a seed gives the
same run in every simulator. It passes only when no output differed, every
delay from 0 to 31 was seen out of reset, a reset ran, the read-back
coefficient moved, and the invalid count saturated (in runs of 100,000
cycles or more). ``ECHO_UNIT_SEED`` and ``ECHO_UNIT_CYCLES`` (1 and 300,000)
set the run, and ``ECHO_UNIT_RTL`` names another file for the unit under
test.

==================================== ======== ========== ===================
unit under test                      seeds    seconds    result
==================================== ======== ========== ===================
working tree (release 1.1's text)    1        6.1        pass
circular buffer, power-echo b8aafb6  1 to 5   5.0 to 6.9 pass
the same in Verilator 5.046          1        6.0        pass, same counts
with gated write data, d9f6ad7       1        7.8        pass
==================================== ======== ========== ===================

With seed 1 the bench printed::

    echo unit: seed 1, 300000 cycles, 85 resets, 191221 delay changes (47 at a reset release, 64 one cycle after)
    echo unit: delays seen 11111111111111111111111111111111, 475 loads, 2506 coefficient moves seen at the readback, 14155 cycles with the invalid count saturated
    echo unit: PASS

Verilator cannot read the PDK's clock gate model, which is built on a UDP,
so that run used a latch model of ``sg13g2_slgcp_1`` written for it under
``build/``. It took 19 s to build.

The bench was seen to fail on four copies under ``build/``, each with one
change. In each the simulator ended with exit status 1 after
``echo unit: FAIL``.

===================================================== ========== =============
change                                                first      cycles with a
                                                      mismatch   mismatch
===================================================== ========== =============
release's line, select ``echo_delay + 1``             22         291,970
circular buffer, select ``P - B`` for ``P + 1 - B``   22         290,171
circular buffer, pointer wrapping after slot 28       35         280,062
circular buffer, slots reset to 010101                12         37,447
===================================================== ========== =============

For the select one short, the log began::

    echo unit: mismatch in cycle 22 (delay 6, rst_n 1)
    echo unit:   coef_selected    040, release fc0 (select 1)

Unit equivalence
~~~~~~~~~~~~~~~~

``make unit-equivalence`` proves every module but ``rxdsp_echo`` equal to
its release 1.1 version. Synthesis builds the release module alone, and the
equivalence checker proves the head RTL and the release RTL each equal to
that netlist, so the two texts are equal through it. The units that a module
instantiates are black boxes on both sides, except the clock gate, SRAM and
synchronizer wrappers, which are read in whole and also have proofs of their
own. The top is proved with every unit boxed, so its connections to
``rxdsp_echo`` are compared at the box pins. Units with a reset are compared
from a reset held for 4 cycles, as in the block's own proof. The clock gate
and SRAM wrappers hold no register and are compared register by register.
``rxdsp_pkg`` holds no logic: the target says whether its text is the
release's, and the units that import it show any change that matters.

============================ ========= ==================================
RTL                          seconds   result
============================ ========= ==================================
working tree                 65        14 of 14 proved
power-echo b8aafb6           69        14 of 14 proved
d9f6ad7                      78        14 of 14 proved
============================ ========= ==================================

``rxdsp_ffe`` takes about half of the time (32 to 36 s), ``rxdsp_timing``
and ``rxdsp_dfe`` 6 to 9 s each, the rest 1 to 5 s.

It was seen to fail on two copies of ``rtl/`` under ``build/`` with one change
each (``UNIT_EQ_RTL``), and ended with exit status 2 from make:

* ``rxdsp_demap`` with ``fill + start_bit > 4'd10`` for ``>=``::

      unit equivalence: rxdsp_demap NOT PROVED, head RTL against the release netlist: NOT-EQUIVALENT (exit 1), first at PO: rs_symbol[0] (index 0) (2 s)
      unit equivalence: 13 proved, 1 not proved (82 s)

* ``rxdsp`` with ``u_echo.freeze`` taken from ``freeze[2]`` for ``freeze[1]``::

      unit equivalence: rxdsp NOT PROVED, head RTL against the release netlist: NOT-EQUIVALENT (exit 1), first at PO: u_echo.freeze (index 0) (2 s)
      unit equivalence: 13 proved, 1 not proved (81 s)

Not checked
~~~~~~~~~~~

* The echo unit bench runs on RTL only. The netlists of the power revision
  are left to the locked testbench and the stored cases.
* Scan: ``scan_en`` is 0 throughout the bench. The unit proofs leave it free.
* The unit proofs start from reset and do not judge glitches on clocks and
  resets. Clock and reset inputs are found by their names, so a unit with a
  clock or reset of another name needs that name added.
* A module that is new in the working tree fails ``unit-equivalence`` as not
  in release 1.1, also when only ``rxdsp_echo`` instantiates it.
* The write data of each buffer word is ANDed with the word's write, only to
  save power (specification, Transmit copy). With that enable held at 1 the
  word takes the same value, since its clock runs only in its write cycle, so
  a mutant there cannot be seen at any port or in the unit bench. Sign-off
  draws its mutants at random over all modules, and such a draw would stand
  as a survivor.

Power figures
~~~~~~~~~~~~~

Sign-off's power check gives the workload's figure (``test=workload``, every
loop adapting). ``make opconfig-power`` runs the same check alone with
``signoff/rxdsp_opconfig.toml``, whose workload is the stored case ``steady``
(``+test=cases +case=steady``) counted from 178.0 to 978.0 us. ``CTRL`` is
written 0x107 at 177.8 us in that case, so the window holds 100,000 cycles of
the operating configuration, with the offset, echo and FFE loops held. No
limit applies to it. ``make power-table`` sums the per-instance table of
either run by class and, for registers, by unit (``scripts/power_table.py``).
That script stops with exit status 1 on a row that is not a number or a cell
that fits no class, and was seen to do both on edited copies of a table.


Compact derivative
------------------

``rxdsp_compact`` has the RTL, synthesized netlist and testbench of
``rxdsp``, so the function checks (bench, coverage, mutants, RTL against the
netlist) repeat those of ``rxdsp`` in its own sign-off run. What is new is the
layout and the spare cells, which these checks cover:

============================ ====================================================
check                        what it holds on the compact level
============================ ====================================================
sign-off, whole              equivalence of the final netlist with the RTL
                             (``scan_en`` and ``scan_mode`` at 0), the gate-level
                             runs on the final netlist, timing in both modes with
                             the spare flops timed in shift, and every layout
                             check
scan shift                   ``make LEVEL=rxdsp_compact scan-shift``: all eight
                             chains of the final netlist, the 64 spare flops
                             among them, shifted through and compared bit for bit
unknown control outputs      the same bench on the compact level's synthesized
                             netlist, which is ``rxdsp``'s
floorplan check              outline, bound, SRAM column, grid, pins and chains of
                             the placed layout, every spare flop in a chain
pin comparison               the final DEF's signal pins against release 1.2's
long monitor runs            ``mse_long``, ``mse_sizes`` and ``mse_wrap`` on the
                             compact final netlist
CI                           the placed compact layout: constraints in every mode,
                             the early sign-off, the floorplan check and scan shift
============================ ====================================================

Not checked
~~~~~~~~~~~

* The spare gates have tied inputs and open outputs, so no simulation can see
  them. Equivalence and the structure check take them as dead logic.
* The spare flops take only scan data, and only in shift. Their capture of a
  functional value and their reset are left to the metal fix that uses them.
* The spare flops' functional timing is not judged, since the functional mode
  holds their clock gate shut.

ECO 2: offset-binary ADC samples
--------------------------------

``rxdsp_compact_eco2`` differs from ``rxdsp_compact`` in one line of RTL and
six reconnected spare inverters. Its design file names a copy of ``rtl/`` and
``tb/`` under ``build/eco2`` with ``eco/eco2/rtl.patch`` and
``eco/eco2/tb.patch`` applied, so its own sign-off runs the bench, coverage,
mutants and the RTL check on the patched copy, and the gate-level runs and the
equivalence check on that copy's synthesized netlist and on the final one.

The patched testbench inverts each lane's MSB on the way into the design
under test and nowhere else. The model, the reference model, the channel
generator and the stored cases stay in two's complement, so every run and
every stored case of release 1.3 replays with the same expected outputs. The
directed check sits in the capture run, the bench's sixth:

* On the second arm, 100 cycles after the ARM, the bench drives 25 cycles of
  port codes: 0x00, 0x7F, 0x80 and 0xFF on each lane in turn with the other
  lanes at 0x80, then 0x01, 0x3E, 0x7E, 0x81, 0xC2 and 0xFE on lanes 0 to 5
  at once.
* It finds the capture from the transmit copies of words 0 to 2 alone, so
  that the codes are reached even when the samples are converted wrongly,
  and reads the 25 words back over APB.
* Each lane must read -128, -1, 0 and +127 for the four codes, and -127, -66,
  -2, 1, 66 and 126 for the six at once. A miss names the lane, the port code,
  the capture word and the value read.

The capture run grows from 21,568 to 22,258 cycles. The patched bench's runs
are byte for byte the unpatched bench's on the unpatched RTL, the capture run
aside.

============================ ====================================================
check                        what it holds on the ECO level
============================ ====================================================
sign-off, whole              the bench and the gate-level runs on the patched
                             copy, its synthesized netlist and the final netlist;
                             equivalence of the final netlist with the patched
                             copy's netlist and the RTL check against the
                             patched RTL; the frozen check against release 1.3's
                             compact DEF with the ECO's goals; every layout check
failing copies               the patched bench on the unpatched RTL, and on a
                             copy that inverts bit 6 of lane 2 in place of
                             bit 7, each seen to fail (run record 23)
unpatched bench              ``rxdsp_compact``'s own sign-off runs the unpatched
                             bench on the unpatched RTL
scan shift                   all eight chains of the ECO's final netlist (the
                             chains are release 1.3's)
unknown control outputs      the same bench on the patched RTL and its
                             synthesized netlist
ADC input slack              ``make adc-input-slack``: setup and hold of every
                             ``afe_adc_data`` input on the ECO layout and on
                             release 1.3's, with each level's sign-off parasitics
mask list                    ``make mask-list``: only metal and via layers differ
                             from release 1.3's compact GDS
long monitor runs            ``mse_long``, ``mse_sizes`` and ``mse_wrap`` with the
                             patched bench on the patched RTL and both netlists
CI                           lock, design file and bench of the ECO level, and
                             the early sign-off on its synthesized netlist
============================ ====================================================

Not checked
~~~~~~~~~~~

* The ECO level's bench covers the conversion only through the capture run
  and through every other run's outputs. No run drives offset-binary codes
  with the unpatched RTL's coding expected, since that is the failing copy.
* The spare flops stay untried: ECO 2 needs none, so their capture, reset and
  functional timing are still left to the fix that uses them.

One-SRAM derivative
-------------------

``rxdsp_sram2048`` has its own design file (``design_sram2048.json``): the
released RTL with the capture unit and the SRAM wrapper replaced. Its own
sign-off therefore runs the released testbench, coverage, mutants and the RTL
check on the level's RTL, and the gate-level runs and the equivalence check on
its own synthesized and final netlists. The testbench and its reference model
are release 1.3's, unchanged, and pass on all three, ``apb_pready`` compared
every cycle: the level is release 1.3 cycle for cycle at the ports.

============================ ====================================================
check                        what it holds on the one-SRAM level
============================ ====================================================
sign-off, whole              the released bench on the level's RTL and on its
                             synthesized and final netlists; coverage and
                             mutants drawn on the level's RTL; equivalence and
                             the RTL check; the two-cycle exception's reason;
                             every layout check
read simulation              ``make sram2048-read-sim``
                             (``tests/sram2048/read_tb.sv``): the cases nearest
                             the exception on the level's RTL with the
                             assertions on; one of the level's own checks, so
                             ``make signoff`` fails with it, and a CI step
failing copies               ``make sram2048-mutants``: a copy of the capture
                             unit whose read-data register loads one edge early
                             trips ``a_load_two_edges_after_read`` and
                             ``a_load_only_after_read``; a copy that accesses the
                             macro in the cycle after a read trips
                             ``a_no_access_after_read``; a copy of the register
                             block that lets a refused read's request reach
                             clk_dsp fails the poll case
read path                    ``make read-path``: the two-cycle read on the final
                             layout, setup at the slow corner and hold at the
                             fast one, and no ``A_DOUT`` path among the 20
                             worst; one of the level's own checks
scan shift                   all eight chains of the final netlist
unknown control outputs      the same bench on the level's RTL and synthesized
                             netlist
floorplan check              outline, bound, the one macro and its halos, the
                             TopMetal1 pairs, no spare group under the pin edge,
                             the 140 capture registers within 30 um of it, pins
                             and chains
long monitor runs            ``mse_long``, ``mse_sizes`` and ``mse_wrap`` on the
                             level's RTL and both netlists
CI                           lock, design file and bench of the level, the early
                             sign-off on its synthesized netlist, its floorplan
                             check and the read simulation
============================ ====================================================

Read simulation
~~~~~~~~~~~~~~~

The testbench makes both clocks and moves pclk's rising edges against
clk_dsp's (0.1, 7.9, 3.0 and 5.5 ns after a clk_dsp edge, one round each).
Every port cycle carries a pattern that names the cycle and the capture, so
each captured word can be predicted and a stale one is caught. From the
handshakes of the specification it predicts the edge that takes each arm and
each read and the edge at which each access completes, and it watches the
macro's pins. Its cases are ``presetn`` at 36 points of a read in each round,
back-to-back reads and an arm behind a read with no idle cycle, reads taken at
every edge from ``E+2046`` to ``E+2052`` around a capture's end, an arm
behind a refused read, and ``CAP_DATA_LO`` read back to back as the poll while
``BUSY`` is 1. On the macro's pins it checks that no access follows a
read in the next cycle, that the read-data register loads two edges after each
read, and that word ``w`` of a capture is written at ``E+w+3``. The README
beside it gives each case and check.

A second run of the same testbench, ``make sram2048-read-sim-dsp-reset``,
pulls ``rst_dsp_n`` alone low for 0.7 to 30.3 ns at 24 points of a read in each
round. Up to release 1.5 it failed on 26 of 1,152 points, as did release
1.3's RTL on the same points: each was the next ``CAP_DATA_LO`` read
completing 80 ns early on a stale acknowledge of the capture-read handshake.
With the repaired register block (section Short resets and presetn alone) it
passes on every point, and so does ``make four-sram-read-sim-dsp-reset``, the
same case with four 512x64 macros. Both are own checks and CI steps.

Not checked
~~~~~~~~~~~

* The release 1.3 reference model refuses reads taken at the edges ``E+1`` to
  ``E+2048`` of a capture, one edge narrower at each end than the
  specification's window (``E`` to ``E+2049``), which the RTL keeps. The
  released testbench cannot reach either edge, so the two agree on every run;
  the read simulation checks the specification's window.
* The read simulation reads the capture unit's internal names
  (``u_capture.u_sram.u_ram``, ``u_capture.read_word``) for its pin checks, and
  runs on the RTL only, without timing.
* An early load shows at the macro's pins only when the new word differs from
  the last one.
* A read taken at the same edge as an arm cannot be reached through the ports.

Short resets and presetn alone
------------------------------

Release 1.6 repairs two faults that were seen at the ports. A ``rst_dsp_n``
pulse shorter than the time ``DSP_RST_P`` takes to withdraw a request let
clk_dsp take that request again after its reset, and ``presetn`` alone froze
the timing loop long enough for a far end 200 ppm off to slip a symbol. A test
that fails on each was added before the repair (commit cacdae7), and both
models follow the specification's new text.

Short-pulse testbench
~~~~~~~~~~~~~~~~~~~~~

``tests/reset_pulse/config_pulse_tb.sv`` puts ``rst_dsp_n`` pulses of 1 to
40 ns at every offset of a configuration transfer (the ``CONFIG_DONE`` and
``DFE_SEED_H1`` items of the walker, ``LOAD``, an arm and a configuration
write), at five pclk phases, and checks at the ports that the walker's replay
configures the block. Its README gives the checks and what is not covered.

============================== ============================ ======================
run                            register block of release    register block of
                               1.5 (commit fdcf459)         release 1.6
============================== ============================ ======================
``make reset-pulse-sim``       232 of 2,266 points fail     0 fail
(every sixth offset)
full sweep                     1,331 of 13,600 fail         0 fail
(``reset-pulse-sim-full``)
``make sram2048-read-sim-``    26 of 1,152 fail             0 fail
``dsp-reset``
============================== ============================ ======================

The failed points are ``CONFIG_DONE`` with ``RUN`` = 0, after which
``STAT_H1`` and ``STAT_PHASE`` read 0 instead of the walker's seeds, and the
arm, which started a capture after the reset. A stale take of the other
transfers carries the value that the replay writes again, so it cannot be seen
at the ports. CI runs the default step on the three RTLs (``rxdsp``, ECO 2's
copy and ``rxdsp_sram2048``), and the own checks run the full sweep.

Stored case preset_drift
~~~~~~~~~~~~~~~~~~~~~~~~

The generator locks a link with the far end 200 ppm off and ``ECHO_DELAY`` 5,
the channel's echo at that delay, in the operating configuration with
``PAIR_PHASE`` 1 and ``FRAME_OFFSET`` 301. It pulses ``presetn`` alone for one
pclk cycle, and firmware writes ``CTRL`` and ``FRAME`` as soon as
``DSP_IN_RESET`` is 0. It judges the link in the model's closed loop and
refuses to write the case if a far-end symbol is sampled twice or skipped, the
phase is more than 6 codes out after the rewrite, an unclipped decision is
wrong before ``presetn`` or after the rewrite, ``STAT_DEMAP_INVALID`` grows,
or the RS frames after the rewrite do not carry the far end's bits.

============================================ ================ ================
figure                                       frozen loop      frozen loop
                                             holds P (1.5)    ramps (1.6)
============================================ ================ ================
phase while the walker runs                  slips through    -7.5 to -2.3
                                             the wrap         codes
phase after the rewrite                      -35.2 to +3.1    -3.7 to +1.3
symbols sampled twice or skipped             1                0
(0,0) pairs in 500 cycles after              99               0
whole frames with the far end's bits after   0 of 2           2 of 2
result                                       refused          written
============================================ ================ ================

The case has 4,935 clk_dsp cycles and is replayed in the sign-off testbench's
``cases`` run. The replay is open-loop, since the stored samples do not follow
the block's code, so on the release 1.5 RTL it fails only on
``afe_phase_code``, from the walker's ``CTRL`` item on. The same generator
passed at +200 and -200 ppm with ``ECHO_DELAY`` 0, 5, 17 and 31 and two seeds,
and refused all 16 with the old loop (88 to 107 (0,0) pairs), in runs that
were not stored.

Stored cases that changed
~~~~~~~~~~~~~~~~~~~~~~~~~

Every stored case was written again by the generator. Its status reads
changed, because the status request's synchronizer now leaves reset two pclk
edges later, with the synchronizer of ``DSP_RST_P``. ``link``, ``dsp_reset``,
``mse_noise`` and ``mse_reset`` poll ``STATUS``, so their inputs and lengths
changed too. In ``sweep`` (803 rows of ``afe_phase_code`` and 5 ``STAT_PHASE``
reads) and ``mse_reset`` (``afe_phase_code`` from ``presetn`` on) the frozen
loop now ramps with ``I >>> 4``. ``preset`` keeps its datapath outputs, since
``I`` stays between -27 and 9 there. The testbench's ``mse_rules`` run
releases ``presetn`` five cycles earlier, so that a status load still lands on
a window's end.

Not checked
~~~~~~~~~~~

* The short-pulse testbench places its pulses with names inside ``u_regs``,
  so it runs on the RTL only. Pulses that start before a request rises, and
  pulses over 40 ns, are not swept.
* The status handshake's repair is checked only through the freshness of
  ``STAT_TX_INVALID`` in the short-pulse testbench and the stored cases. No
  test was written that shows the hazard on the release 1.5 block (a pclk
  take within setup of the holding register's reload, or a stale take that
  reports an aborted capture as done).
* Only +200 ppm with ``ECHO_DELAY`` 5 is stored. The long holds after
  ``presetn`` alone are checked by the long runs (section Frozen timing loop).
* The unit proofs against release 1.1 leave out the register block and the
  timing loop, which changed on purpose. The testbench judges both.
* The AFE model applies every code change at once. The integration notes now
  ask the AFE to apply a change of more than one code one code a cycle, and
  that is not modelled.

Frozen timing loop
------------------

A frozen timing loop ramps at ``FREQ``, the frequency that it measured while
it ran (specification, section Frozen loop). The cases below judge it in the
model's closed loop, as ``preset_drift`` does, and the replay holds the RTL
to the model pin for pin. The figures are the generator's on the release 1.9
model (run record Release 1.9).

====================== ============================================= ==========================
case                   stimulus                                      result
====================== ============================================= ==========================
``freeze_hold``        0 ppm, ``I`` seeded 1,600 off, 16,000 cycles  code 64 to 64, F2 mean
                       running, then ``CTRL[4:0]`` = 0x1B with the   -76.7, written and stored
                       DFE taps and F2, F3 cleared, 20,000 cycles
``refreeze``           +200 ppm, ``ECHO_DELAY`` 9, ``I`` seeded      phase -1.3 to -0.3 and
                       1,600 off, 9,000 cycles running, frozen for   -2.1 to -0.8 codes in
                       300, running for 5,000, frozen for 3,000      the freezes, stored
``preset_hold_fast``   ``presetn`` alone at +200 ppm after 36,000    phase -2.7 to +1.1 codes
                       cycles of a link trained from seeds,          in the hold, long run
                       ``ECHO_DELAY`` 5, ``FRAME`` and ``CTRL``
                       written 250,000 cycles (2 ms) after the
                       walker
``preset_hold_slow``   the same at -200 ppm, ``ECHO_DELAY`` 17,      phase -2.7 to +1.5 codes,
                       written 200,000 cycles (1.6 ms) after         long run
``quick_preset_fast``  Start-up steps 1 to 8 with no wait between    ``FREQ`` 0.34 LSB a cycle
                       them (step 8 6,220 cycles after step 5),      off, phase -13.5 to +1.2
                       +200 ppm, ``ECHO_DELAY`` 9, ``presetn`` 3,800 codes, long run
                       cycles after step 8, rewrite 2 ms after the
                       walker
``quick_preset_slow``  the same at -200 ppm, ``ECHO_DELAY`` 23,      ``FREQ`` 0.10 off, phase
                       ``presetn`` 1,200 cycles after step 8,        -6.3 to +1.1 codes, long
                       rewrite 1 ms after the walker                 run
====================== ============================================= ==========================

The ``presetn`` cases check that no far-end symbol is sampled twice or
skipped, that no decision on an unclipped sample is wrong before ``presetn``
or after the rewrite, that ``STAT_DEMAP_INVALID`` does not grow, that whole
frames after the rewrite carry the far end's bits, and the integrator after
the rewrite. The quick cases leave out whole frames before ``presetn``, which
need not fit between step 8 and ``presetn``. In the quick cases step 6 reads
``STAT_ECHO`` and ``STAT_OFFSET`` once a status round, a dozen rounds a tap,
and step 7 tries both pair phases with ``STAT_DEMAP_INVALID`` read 150 and
650 cycles after each write. ``refreeze`` lets the loop run between its
freezes for longer than the measurement settles, and the generator checks
that bound (more than 1,536 running cycles), so its second freeze ramps at
the fit that went on through the restart. ``freeze_hold`` and ``refreeze``
are replayed in the sign-off bench's ``cases`` run, and the four long cases,
written under ``build/``, in the long runs on the RTL and both netlists of
every level. A copy of the RTL with one position share shifted by one bit
more failed ``refreeze`` with 94 mismatches (run record Release 1.9).

``scripts/quick_preset_sweep.py`` runs the quick case in the model with
random parameters (+200 or -200 ppm, ``ECHO_DELAY`` 0 to 31, ``presetn`` 700
to 4,800 cycles after step 8, rewrite 125,000 to 250,000 cycles after the
walker) and applies its checks. The channel's generator (a SplitMix64
counter) gives seeds that lie close together streams that are shifted
copies of each other, and the channel's draws fall into step after a few
symbols: the channels of seeds 1000 to 1010 carry the same far-end symbols
from symbol 86 on. The sweep at seeds 1000 to 1047 therefore ran 48 sets of
parameters on nearly one far end and one noise sequence, and its errors were
not independent. With ``--spread`` each run's channel takes its seed times
2^32, so that no two runs share a draw. On the release 1.9 model (run record
Release 1.9):

* Seeds 1000 to 1047 as given: 48 of 48 passed, ``FREQ`` at most 1.21 LSB a
  cycle off and the phase at most 31.2 codes off in the holds. Release 1.8
  passed 43 of them. Its five misses froze on a result 1.41 to 2.36 LSB a
  cycle off and slipped a symbol when they locked again, after a drift past
  half a UI, while runs that drifted by up to 47.6 codes kept their
  alignment. Their errors were all of one sign because the runs shared a far
  end. Three of the five froze on the first result, which ends before step
  8, so step 8's load, which the release 1.8 notes named, cannot have set
  their errors.
* Seeds 1000 to 1095 spread: 94 of 96 passed. No run slipped a symbol;
  ``FREQ`` was at most 1.59 LSB a cycle off and the phase at most 41.8 codes
  off in the holds. Both misses failed a check before ``presetn``, in the
  500 cycles after step 8's load of the averaged offset and echo taps:
  ``STAT_DEMAP_INVALID`` grew by one in seed 1041, whose sampling phase
  stayed outside the case's window for 81 cycles after the load, and by one
  in seed 1067, with three wrong decisions on unclipped samples. Step 6 takes
  a dozen status rounds a tap, and no run with more was made.

``scripts/freq_error.py`` measures ``FREQ``'s error after the same start-up
for detector gains of about 1.5, 3 and 6, with spread channels; its figures
are in the specification (section Frozen loop).

Not checked
~~~~~~~~~~~

* Holds longer than 2 ms are not run.
* A ``presetn`` in the first 5,632 running cycles after step 5 ramps at the
  seed of ``I`` (0 in Start-up) and loses the alignment within a few hundred
  cycles; no case runs it. Start-up's rules let firmware take steps 5 to 8
  in about 5,000 cycles (a dozen status rounds for each of 16 taps and one
  wait of 500 cycles), so such a ``presetn`` can come after step 8.
* The detector gains of 1.5 and 6 come from scaling the FFE seeds in the
  model (cursor 64 and 255); the sweep and the stored cases run the
  channel's own gain of about 3.
* A far end whose frequency changes while the loop is frozen is not modelled.
