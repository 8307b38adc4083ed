RXDSP interface
===============

This is what is seen at the ports and registers of ``rxdsp`` and of its
derived levels ``rxdsp_compact``, ``rxdsp_compact_eco2`` and
``rxdsp_sram2048``. They behave alike at the ports and registers, cycle for
cycle, except for the coding of ``afe_adc_data`` (section Input coding by
level). ``rxdsp_sram2048`` holds the capture buffer in one SRAM instead of
four; firmware sees no difference. The function behind them is in the specification,
whose notation is used here.

Ports
-----

================== ===== ===== ========= =================== ========================================
port               dir   width clock     edge                timing (functional mode)
================== ===== ===== ========= =================== ========================================
``clk_dsp``        in    1               southwest corner    125 MHz
``rst_dsp_n``      in    1     async     north               asserted low
``afe_adc_data``   in    48    clk_dsp   south, west half    input 3.2 ns, against the clock pin
``afe_phase_code`` out   7     clk_dsp   south, west half    output 3.2 ns, against the clock pin
``tx_copy``        in    12    clk_dsp   north               input 4.0 ns
``rs_symbol``      out   10    clk_dsp   east, south end     output 4.0 ns
``rs_valid``       out   1     clk_dsp   east, south end     output 4.0 ns
``rs_frame_start`` out   1     clk_dsp   east, south end     output 4.0 ns
``pclk``           in    1               north               50 MHz, asynchronous to clk_dsp
``presetn``        in    1     async     north               asserted low
``apb_paddr``      in    12    pclk      north, west half    input 9 ns
``apb_psel``       in    1     pclk      north, west half    input 9 ns
``apb_penable``    in    1     pclk      north, west half    input 9 ns
``apb_pwrite``     in    1     pclk      north, west half    input 9 ns
``apb_pwdata``     in    32    pclk      north, west half    input 9 ns
``apb_prdata``     out   32    pclk      north               output 9 ns
``apb_pready``     out   1     pclk      north               output 9 ns
``apb_pslverr``    out   1     pclk      north               output 9 ns
``scan_en``        in    1               north               shift mode only
``scan_mode``      in    1               north               held 1 in test, 0 in function
``scan_in``        in    8               north               shift mode only
``scan_out``       out   8               north               shift mode only
================== ===== ===== ========= =================== ========================================

Lane ``i`` is ``afe_adc_data[8i+7:8i]`` and ``tx_copy[2i+1:2i]``. Every output
is driven straight from a register. ``scan_en`` and ``scan_mode`` must be 0 in
functional operation.

Port behaviour:

* ``afe_phase_code`` is ``P[19:13]``. It is 0 while clk_dsp is in reset and
  holds its value while ``RUN`` is 0. While the timing loop is frozen with
  ``RUN`` = 1 it moves at the frequency ``FREQ`` that the loop has measured
  (specification, section Frozen loop), so it holds for a far end on
  frequency. ``FREQ`` follows a line fitted to ``P`` while the loop runs,
  from 5,632 running cycles after the last timing load on, and is 16 times
  the seed of ``I`` before that. A cycle in which the loop does not run
  pauses the fit for 1,536 running cycles and keeps what it has learned.
* ``rs_valid`` is high in the cycles that carry an RS symbol, about 9 in 10.
  There is no backpressure. ``rs_frame_start`` is high with the first symbol of
  each frame. ``rs_symbol`` and ``rs_frame_start`` are 0 when ``rs_valid`` is
  low. All three are 0 while clk_dsp is in reset and until ``RUN`` is 1.
* The AFE must present the first echo tap at least two cycles after the
  transmit symbol appears on ``tx_copy``.

Input coding by level
~~~~~~~~~~~~~~~~~~~~~

For the level ``rxdsp_compact_eco2`` each lane of ``afe_adc_data`` is offset
binary. The port, its budget of 3.2 ns from the clock pin and its pin are those
of the other levels. Each lane's MSB is inverted on the way into the input
register, so the input register, the capture buffer and every register read
over APB stay two's complement at every level, and firmware is the same for
all four. ``rxdsp_sram2048`` is for a PHY die whose AFE codes two's
complement.

====================== ======= ===================
level                  release ``afe_adc_data``
====================== ======= ===================
``rxdsp``              1.2     two's complement
``rxdsp_compact``      1.3     two's complement
``rxdsp_compact_eco2`` 1.4     offset binary
``rxdsp_sram2048``     1.5     two's complement
====================== ======= ===================

The codes of a lane, on the port and as captured:

======= ================ ============= ==============
value   two's complement offset binary capture buffer
======= ================ ============= ==============
-128    0x80             0x00          0x80
-1      0xFF             0x7F          0xFF
0       0x00             0x80          0x00
+127    0x7F             0xFF          0x7F
======= ================ ============= ==============

The abstract of ``rxdsp_compact_eco2`` (LEF) has the size, obstructions and
pins of ``rxdsp_compact``'s, and the build checks them pin by pin. Every other view changes with
the metal: the netlist, GDS, parasitics and the Liberty models, whose arcs
from the six MSB inputs pass through the spare inverters. A chip top that
takes release 1.4 must take all of these from it (see the integration notes,
section ECO 2).

APB
---

The slave follows APB3 (AMBA 3 APB). Addresses are byte addresses of 32-bit
registers, and ``apb_paddr[1:0]`` is ignored. ``apb_pready`` is low while
presetn is asserted, so no access completes in reset. An access completes at
the pclk edge at which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are all
1, and a write takes effect at that edge.

Access kinds:

* Reads of configuration and status registers complete in the access phase's
  first cycle.
* A write to a configuration register, ``LOAD`` or ``CAP_CTRL`` holds
  ``apb_pready`` low while the walker is active or a transfer is in flight
  (``REQ`` or ``ACK_S2`` is 1), then completes, updates the register and starts
  its transfer at the same edge. Writes and load commands therefore reach
  clk_dsp in the order written. While ``DSP_RST_P`` is 1, a configuration
  write completes at once and only updates the pclk register (the walker will
  carry it), and a write to ``LOAD`` or ``CAP_CTRL`` completes with
  ``apb_pslverr`` and has no effect.
* A read of ``CAP_DATA_LO`` needs clk_dsp (see Capture).
* Every other access completes in the access phase's first cycle.
* A write to ``CAP_CTRL`` with ARM = 0 waits like the others but starts no
  transfer. A write to ``LOAD`` with no bit set starts a transfer that loads
  nothing.
* An access to an address not listed reads 0, ignores a write and completes
  with OKAY. A write to a read-only register is ignored. Fields read back
  zero-extended, and bits outside the fields are ignored on write.
* ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers, so
  the response is decided in the pclk cycle before the access completes. If
  ``DSP_RST_P`` rises in that last cycle, a ``LOAD`` or ``CAP_CTRL`` write
  completes with OKAY and has no effect.
* The pclk side sees every ``rst_dsp_n`` pulse, however short, two pclk edges
  after it starts (``DSP_RST_P``).

Registers
---------

Reset values are those after presetn. Signed fields are two's complement.

========= ====================== ==== ============ ===========================================
address   register               kind reset        fields
========= ====================== ==== ============ ===========================================
0x000     ``ID``                 RO   0x52584401   block identifier
0x004     ``CTRL``               RW   0x0000_011F  [0] FRZ_OFFSET, [1] FRZ_ECHO, [2] FRZ_FFE,
                                                   [3] FRZ_DFE, [4] FRZ_TIMING, [9:8] CURSOR,
                                                   [12] PAIR_PHASE, [20:16] ECHO_DELAY,
                                                   [23:21] MSE_WINDOW
0x008     ``GAIN``               RW   0x0003_0000  [2:0] G_OFF, [6:4] G_ECHO, [10:8] G_FFE,
                                                   [14:12] G_DFE, [19:16] KP, [23:20] KI
0x00C     ``LOAD``               WO   0            [0] offset, [1] echo, [2] FFE, [3] DFE,
                                                   [4] timing; reads 0
0x010     ``FRAME``              RW   0            [10:0] FRAME_OFFSET
0x014     ``OFFSET_SEED``        RW   0            [9:0] signed
0x018     ``DFE_SEED_H1``        RW   0            [9:0] signed
0x01C     ``DFE_SEED_H2``        RW   0            [9:0] signed
0x020     ``DFE_SEED_LEVEL``     RW   0x080        [9:0] signed
0x024     ``TIMING_SEED_PHASE``  RW   0            [19:0]
0x028     ``TIMING_SEED_INTEG``  RW   0            [19:0] signed
0x030+4k  ``FFE_SEEDk``          RW   see below    [8:0] signed, k = 0 to 3
0x040     ``ECHO_SEL``           RW   0            [4:0] echo tap shown in ``STAT_ECHO``
0x080+4j  ``ECHO_SEEDj``         RW   0            [11:0] signed, j = 0 to N-1
0x100     ``STATUS``             RO   0x06         [0] DSP_RESET_SEEN (sticky, write 1 to
                                                   clear, W1C), [1] DSP_IN_RESET (``DSP_RST_P``),
                                                   [2] WALKER_ACTIVE, [3] RUN (from status),
                                                   [4] CONFIG_BUSY (``REQ`` or ``ACK_S2``)
0x104     ``STAT_OFFSET``        RO   0            [9:0] ``OFF``
0x108     ``STAT_H1``            RO   0            [9:0] ``H1``
0x10C     ``STAT_H2``            RO   0            [9:0] ``H2``
0x110     ``STAT_LEVEL``         RO   0            [9:0] ``L``
0x114     ``STAT_PHASE``         RO   0            [6:0] ``afe_phase_code``
0x118     ``STAT_INTEG``         RO   0            [19:0] ``I``
0x11C     ``STAT_ECHO``          RO   0            [11:0] ``W`` of tap ``ECHO_SEL`` (0 beyond N-1)
0x120+4k  ``STAT_FFEk``          RO   0            [8:0] ``F_k``
0x130     ``STAT_TX_INVALID``    RO   0            [15:0] transmit symbols coded 10, saturating
0x134     ``STAT_DEMAP_INVALID`` RO   0            [15:0] (0,0) pairs, saturating
0x138     ``STAT_MSE``           RO   0            [15:0] MEAN, [23:16] WINDOWS
0x200     ``CAP_CTRL``           WO   0            [0] ARM; reads 0
0x204     ``CAP_STATUS``         RO   0            [0] BUSY, [1] DONE
0x208     ``CAP_ADDR``           RW   0            [10:0] word address
0x20C     ``CAP_DATA_LO``        RO   0            word bits 31:0, reads the SRAM
0x210     ``CAP_DATA_HI``        RO   0            word bits 63:32 of the last ``CAP_DATA_LO``
========= ====================== ==== ============ ===========================================

``FFE_SEED1`` resets to 0x080 (1.0) and the other FFE seeds to 0. ``GAIN``
resets with every step gain 0, ``KP`` = 3 and ``KI`` = 0. A step gain of 0
moves a coefficient by one LSB, the smallest step, and the reset value of
``GAIN`` is also the operating value. In operation ``CTRL[4:0]`` is 0x07,
with ``FRZ_OFFSET``, ``FRZ_ECHO`` and ``FRZ_FFE`` at 1 and ``FRZ_DFE`` and
``FRZ_TIMING`` at 0 (integration notes, section Operating configuration).
``ECHO_SEEDj`` for ``j`` >= N reads 0 and ignores writes. The clk_dsp
coefficient registers reset to the same values as their seeds.

``STATUS.DSP_RESET_SEEN`` is set in every pclk cycle in which ``DSP_RST_P`` is
1, so it reads 1 after presetn too. Status registers 0x104 to 0x138 and
``STATUS.RUN`` show the last status transfer. They are 0 after presetn until the first one arrives. The counters
are cleared by clk_dsp reset only.

Slicer-error monitor
--------------------

``CTRL.MSE_WINDOW`` (``W``) sets the window to 2^(12+W) clk_dsp cycles, from
4,096 (33 us) at 0 to 524,288 (4.2 ms) at 7. It travels to clk_dsp with the
rest of ``CTRL`` and applies from the next window. ``STAT_MSE.MEAN`` is the
mean of the squared slicer error, clipped at 63, over the last completed
window, in 1/16 of a ``y`` unit squared. ``STAT_MSE.WINDOWS`` counts completed
windows from 1 to 255 and wraps from 255 to 1. The clk_dsp side holds 0 only
until the first window after clk_dsp reset ends, and a change of it tells
firmware that ``MEAN`` is new. ``STAT_MSE`` reads 0 from presetn until the next
status transfer. While clk_dsp is in reset it keeps the last transfer, and the
first transfer after that reset carries 0. The specification (section
Slicer-error monitor) defines the samples and the window edges exactly.

Firmware never uses the first window after clk_dsp reset, which holds the
pipeline's fill. After a command that changes the link (``LOAD``, or a
``CTRL`` or ``GAIN`` write), it waits until the access has completed and
300 ns have passed, reads ``WINDOWS``, and uses the second window that ends
after that read, because the first can straddle the change.

Firmware converts ``MEAN`` to the SNR at the slicer with the trained level
``L`` (``STAT_LEVEL``), as ``SNR = 10 log10(12 L^2 / MEAN)`` dB. This assumes
scrambled data, whose signal power is ``3 L^2 / 4``. At ``L`` = 66:

====== ======= ====== ======= ====== =======
SNR dB MEAN    SNR dB MEAN    SNR dB MEAN
====== ======= ====== ======= ====== =======
10     5,227   18     828     26     131
11     4,152   19     658     27     104
12     3,298   20     523     28     83
13     2,620   21     415     29     66
14     2,081   22     330     30     52
15     1,653   23     262     32     33
16     1,313   24     208     34     21
17     1,043   25     165     36     13
====== ======= ====== ======= ====== =======

For another level, multiply the table's ``MEAN`` column by ``(L / 66)^2``,
or use the formula. The mean is decision-directed and reads low, so the SNR
reads high: by about 0.2 dB at 12 dB, 0.35 dB at 11 dB and 0.6 dB at 10 dB
for Gaussian noise, and by less at higher SNR.
Above about 38 dB (``MEAN`` of 8 or less) one step of the register exceeds
0.5 dB.

Capture
-------

* Writing ``CAP_CTRL.ARM`` = 1 toggles the pclk sequence bit, sets
  ``CAP_STATUS.BUSY`` at that edge and clears ``DONE``, and sends the arm with
  the new sequence bit. The clk_dsp side starts the capture at the edge at
  which it takes the arm and records the sequence bit. Writing 0 does nothing.
* Every status transfer carries the recorded sequence bit and whether a capture
  is active. ``BUSY`` falls, and ``DONE`` rises, on the first status transfer
  whose sequence bit equals the pclk one and whose capture is not active. Status
  read right after an arm is therefore never stale.
* ``DSP_RST_P`` clears ``BUSY`` and the sequence bit (the clk_dsp side resets
  its own to 0), and the walker's capture-sequence item keeps the two equal
  after presetn.
* A read of ``CAP_DATA_LO`` while ``BUSY`` is 1 or ``DSP_RST_P`` is 1 completes
  at once with ``apb_pslverr`` and zero data, and leaves ``CAP_DATA_HI``
  unchanged. Otherwise it sends ``CAP_ADDR``
  to clk_dsp, holds ``apb_pready`` low until the word returns, then completes
  with bits 31:0 and keeps bits 63:32 for ``CAP_DATA_HI``. If ``DSP_RST_P``
  rises before the word is taken, the access completes with ``apb_pslverr`` and
  zero data, and ``CAP_DATA_HI`` reads 0.
* A read of ``CAP_DATA_HI`` returns the kept bits and increments ``CAP_ADDR``
  modulo 2,048.
* The buffer's contents are undefined after a capture that ``rst_dsp_n``
  aborted, and before the first capture.
* After presetn alone ``BUSY`` is 0 while a capture may still run. A capture
  read that reaches clk_dsp while the capture writes is refused there, and
  completes with ``apb_pslverr`` and zero data. The capture is not disturbed.
  Once it has ended, reads complete normally.

Requests that can meet
----------------------

=================================================== ==========================================
case                                                outcome
=================================================== ==========================================
configuration write while a transfer is in flight   write waits (``apb_pready`` low), order kept
configuration write while the walker is active      write waits until the walker is idle
configuration write while ``DSP_RST_P`` is 1        pclk register only; the walker replays it
``LOAD`` and adaptation update at the same edge     the load wins
arm while a capture runs                            the capture restarts at address 0
capture read while ``BUSY``                         ``apb_pslverr``, zero data
capture read while a capture writes, after presetn  refused by clk_dsp: ``apb_pslverr``, zero data
``rst_dsp_n`` during a capture read                 ``apb_pslverr``, zero data
``presetn`` during a transfer                       the transfer completes with its own data or
                                                    is dropped; then the walker sends defaults
``rst_dsp_n`` during a status transfer              a transfer not yet taken is dropped; the pclk
                                                    side keeps the last complete status until
                                                    the first transfer after the reset
``STATUS.DSP_RESET_SEEN`` set and cleared together  the set wins
``RUN`` is 0                                        no window runs; the clk_dsp ``MEAN`` and
                                                    ``WINDOWS`` stay 0, and ``STAT_MSE`` shows
                                                    them from the first transfer after reset
timing loop or any other loop frozen                the monitor measures as usual
``CTRL`` write taken in mid-window                  a write taken by edge ``c+1`` of the window
                                                    that starts in cycle ``c`` applies to it;
                                                    a later one from the next window
``rst_dsp_n`` alone in mid-window                   the window is dropped and ``MEAN``,
                                                    ``WINDOWS`` and the clk_dsp ``W`` clear;
                                                    ``STAT_MSE`` keeps the last transfer until
                                                    the next one, which carries 0
``presetn`` alone in mid-window                     ``MSE_WINDOW`` reads 0 until written, and
                                                    ``STAT_MSE`` reads 0 until the next
                                                    transfer; the window runs on, and the
                                                    walker's ``W`` = 0 applies like a write
status transfer loaded at the edge a window ends    it carries the previous window's ``MEAN``
                                                    and ``WINDOWS``; the next one the new pair
=================================================== ==========================================

Timing details
--------------

The specification's handshake tables leave a few edges open. The RTL and the
testbench's model take them as follows.

* A capture read raises its request at the pclk edge that ends the access's
  setup phase, or at the first later edge before which the previous read's
  request and its synchronized acknowledge have both fallen.
* The clk_dsp side loads the status holding register at every clk_dsp edge at
  which its status request and synchronized acknowledge are both 0, from the
  values of the cycle before.
* ``CAP_STATUS.BUSY`` and ``DONE`` change at the pclk edge that takes a status
  transfer. An arm completing at the same edge wins over the done report, and
  ``DSP_RST_P`` wins over both. ``DONE`` survives ``DSP_RST_P``.
* The capture-active bit of the status is 1 in cycles ``E`` to ``E+2047``,
  whose ``ADC_Q`` and ``TX_Q`` form the words, where ``E`` is the edge that
  takes the arm.
* Both invalid counters count the values of cycle ``k`` at edge ``k+1``.
  Framing uses ``FRAME_OFFSET``, ``PAIR_PHASE`` and ``RUN`` of the same cycle
  as the decisions it pairs.
* A write to ``ECHO_SEEDj`` with ``j`` >= N completes at once, like a write to
  an unlisted address.
* ``L`` is clamped to 0 to 511 only in a cycle in which its vote is not 0, so
  a negative level seed stays through cycles with a zero vote until the first
  step.
* ``TX_Q`` resets to 0.
* ``apb_prdata`` and ``apb_pslverr`` outside the completing cycle, and
  ``apb_pready`` outside an access phase, carry no meaning.
