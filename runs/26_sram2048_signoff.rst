One-SRAM derivative: whole sign-off
===================================

The second layout of run 25 (commit 47c607f, with the frozen start file of
fc6022a) was rebuilt from an empty ``build/`` on a new machine at commit
0348750 and signed off whole with ``make LEVEL=rxdsp_sram2048 signoff-level
SIGNOFF_ARGS=--record``. The final DEF came out byte for byte that of run 25
(sha256 03501086...65ec1). The sign-off wrote the level's 17 rows of
``runs/signoff.csv`` (commit c5c3c67), which the release run compares with,
and ended::

    figures: bench_rs_bits_per_cycle=9 bench_tr_latency_cycles=8 bench_cycles=10498 synth_cells=37378
             die_area_um2=1.7182e+06 core_area_um2=1.6738e+06 cell_area_um2=6.3088e+05
             wire_length_um=2.1052e+06 power_mw=37.608 period_ns=8 setup_slack_ns=0.35755
             hold_slack_ns=0.082471 timed_endpoints=23158 exceptions=12 excepted_endpoints=11246
             max_delays_ns=68 multicycles=3
    SIGNOFF PASS rxdsp_sram2048: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check compared the level's limits with the lock (3 of 3 items). The
goals hold with ``die_area_um2`` 1,718,164 (at most 1,720,000) and
``power_mw`` 37.61 (at most 38.7). The frozen check held ports, pin order and
outline to the level's start file, and the exceptions check passed with the
two-cycle read's reasons.

The rest of ``signoff-level`` passed as well: the own checks 8 of 8 (floorplan
and scan, pin comparison with 0 differences, scan shift through all eight
chains, unknown control outputs, clock report, decision loop, layout figures
and the read simulation), the power table, the tree's figures, the operating
configuration's power (35.01 mW), the long monitor runs on the RTL and both
netlists, the views, and the hand-off checks 2 of 2.

The hand-off SDC
----------------

The views and the hand-off SDC were first written from ``constraints/func.sdc``,
which is release 1.3's and lacks the two-cycle read. The Liberty models hold
no internal path, but the hand-off SDC, which a chip top uses to time the
block flat, would have timed ``A_DOUT`` in one cycle. Commit 0f62869 makes the
views, the hand-off SDC, the SDC check, the clock and decision-loop reports
and the ADC input report read the level's own functional SDC (``FUNC_SDC``,
the file that synthesis reads). The other levels read the same file as
before. The views of this run were written after that change, and the level's
functional hand-off SDC carries both ``set_multicycle_path`` lines with their
reason::

    set_multicycle_path -setup 2 -through [get_pins u_capture.u_sram.u_ram/A_DOUT*] -to [get_cells u_capture.read_word*]
    set_multicycle_path -hold 1 -through [get_pins u_capture.u_sram.u_ram/A_DOUT*] -to [get_cells u_capture.read_word*]

The read path
-------------

``make LEVEL=rxdsp_sram2048 read-path`` (commit b162f4d) times the read from
the macro's clock through ``A_DOUT`` into ``u_capture.read_word`` on the final
layout with the sign-off run's parasitics, one corner a session, and became
the level's ninth own check::

    read path: slow_1p08V_125C setup, worst slack 6.130 ns over 64 bits of read_word
    read path: slow_1p08V_125C setup, 0 timed paths through A_DOUT end elsewhere
    read path: slow_1p08V_125C setup, 0 of the 20 worst paths pass A_DOUT
    read path: fast_1p32V_m40C hold, worst slack 3.012 ns over 64 bits of read_word

``A_DOUT`` arrives at 10.55 ns, 9.52 ns of it in the macro with the 5%
derate, against a required time of 16.68 ns. With release 1.3's functional SDC
in place of the level's the check failed, at -1.870 ns and with all 20 worst
paths through ``A_DOUT``.

Mutants
-------

The sign-off's own draw (seed 1) caught 48 of 54 mutants, with 4 equivalent
and the two survivors that every released level has (``take`` of the
integrator seed, ``ffe`` ``scaled[33]``). Two of them hit the level's new
files (``read_word[63]`` stuck at 1 and ``stage2_word[44]`` inverted at the
macro's ``A_DIN``), and both were caught. Two more draws ran on the level with
``signoff run signoff/rxdsp_sram2048.toml --only mutants --seed N``, each into
its own folder:

===== ====== ======== =========== ========= ======== ==========================
seed  drawn  caught   equivalent  set aside survived in the level's new files
===== ====== ======== =========== ========= ======== ==========================
1     54     48       4           0         2        2, both caught
2     52     49       1           1         1        4: 3 caught, 1 set aside
3     51     47       1           0         3        3, all caught
===== ====== ======== =========== ========= ======== ==========================

The mutant set aside in seed 2 inverts address bit 0 at the macro's
``A_ADDR``, which swaps pairs of words for writes and reads alike. The
survivors were handled as follows:

* Seed 2, ``u_echo.write_pointer`` without its reset (released RTL). The echo
  unit bench caught it: ``make echo-unit`` with that copy failed with 288,098
  of 300,000 cycles differing from release 1.1, since the pointer starts
  unknown.
* Seed 3, ``capture_busy`` stuck at 0 in the register block's
  ``read_request_start``: a read refused at once while ``BUSY`` is 1 still
  sends its request to clk_dsp, and the first read after ``BUSY`` falls can
  complete on that request's acknowledge. The read simulation gained a case
  for it (commit 87ea904): ``CAP_DATA_LO`` read back to back after an ARM, each
  refused at once, then a whole read. The copy now fails in two of the four
  rounds, 40 ns early, and is the third failing copy of ``make
  sram2048-mutants``.
* Seed 3, ``u_regs.u_dsp.read_start`` without its reset, and
  ``capture_writing`` without ``capture_arm | capture_active``. We found no
  port sequence that shows either (tests/sram2048/README.rst gives the
  reasoning). Neither has a test, and neither was proved equivalent.

The failing copies
------------------

``make sram2048-mutants`` at commit 87ea904::

    mutant load_early: caught by a_load_two_edges_after_read
    mutant access_after_read: caught by a_no_access_after_read
    mutant busy_request: caught by the testbench
    unmodified rtl/sram2048/rxdsp_capture.sv: passed

It failed with the wrong assertion name expected for ``load_early`` and with a
message that ``busy_request`` does not print. The read simulation's new check
of every capture write (word ``w`` at ``E+w+3``) failed with 30 reports on a
copy of the testbench that expected ``E+w+2``.

The short rst_dsp_n run
-----------------------

``make LEVEL=rxdsp_sram2048 sram2048-read-sim-dsp-reset`` pulls ``rst_dsp_n``
alone low for 0.7 to 30.3 ns at 24 points of a ``CAP_DATA_LO`` read in each of
four rounds, each point with the next read at the same and at a rewritten
``CAP_ADDR``. It fails on 26 of 1,152 points, and release 1.3's RTL fails on
the same points with the same messages (``make
sram2048-read-sim-dsp-reset-release13``)::

    sram2048 read: dsp reset, failed points with CAP_ADDR unchanged: 6 10 10 0 0, with CAP_ADDR written: 0 0 0 0 0 (by phase)
    sram2048 read: dsp reset, interrupted reads 624 refused and 528 with their word, next reads 26 early and 0 late, 0 with the interrupted read's word
    sram2048 read: FAIL, 26 of 1152 points, 26 errors

After a pulse shorter than a clk_dsp cycle, the clk_dsp side leaves reset
while the pclk request of the read is still up, takes it and acknowledges it
after the pclk side has dropped it. That acknowledge completes the next
``CAP_DATA_LO`` read 80 ns early, with the word of the unchanged ``CAP_ADDR``.
A ``CAP_ADDR`` write or ``CAP_DATA_HI`` read in between outlasts the stale
acknowledge, so no word of another address reached the bus. The handshake is
the released register block's, so the run stays failing as a listed miss. No
capture unit assertion fired in it.

The extra DRC rules
-------------------

``make LEVEL=rxdsp_sram2048 extra-rules`` (``--only drc -j 8``, with
``[decks] extra_rules = true``) ran once on the level's final GDS, the one of
this run, into its own folder, and passed in 1,334 s with no marker. The
kit's extra decks ran as six processes, whose logs list 292 rules, each with
0 errors (``excerpts/extra_rules.txt``). The macro is a black box there, as
in the other levels, and the density rules were not run.

CI
--

``.ci/run`` in a fresh clone of c5c3c67 passed all 21 steps in 916 s
(15.3 minutes), with the level's lock, design file and bench, its early
sign-off on the synthesized netlist, its floorplan check and the read
simulation among them. Part of the time the level's long runs and two mutant
draws ran beside it. Nothing was moved out of CI.

Figures
-------

The compact level (run 21) against the one-SRAM level (this run):

==================================== ====================== ======================
figure                               rxdsp_compact          rxdsp_sram2048
==================================== ====================== ======================
die                                  1,547.52 x 1,190.70 um 1,495.20 x 1,149.12 um
                                     1,842,632 um2          1,718,164 um2
core                                 1,796,662 um2          1,673,784 um2
macro area                           600,410 um2, four      491,634 um2, one
                                     512x64                 2048x64
utilization, final                   70.0%                  67.1%
local density outside the macros     58.2%                  54.0%
and their halos, final
global route, tracks over the        2,127                  15
adjusted capacity (none over the
real capacity)
wirelength, global route / routed    3,184,426 / 2,393,300  2,862,524 / 2,105,227
                                     um                     um
setup slack, slow corner             +0.129 ns              +0.358 ns
hold slack, fast corner              +0.092 ns              +0.082 ns
read path over two cycles            one-cycle read, not    +6.130 ns setup,
                                     timed on its own       +3.012 ns hold
decision loop                        +0.551 ns              +0.498 ns
clk_dsp insertion / skew (own)       1.647 / 0.197 ns       1.375 / 0.152 ns
clock buffers                        884                    809
sinks per leaf, clk_dsp / pclk       5.63 / 4.60            5.68 / 5.13
power, workload                      38.56 mW               37.61 mW
power, operating configuration       36.00 mW               35.01 mW
rebuffer cells                       4,470, 2.34 mW         4,235, 2.09 mW
fanout and slew buffers              1,092, 0.39 mW         957, 0.42 mW
hold and delay cells                 527, 0.31 mW           381, 0.24 mW
spare cells                          32 groups, 448 and 64  29 groups, 406 and 58
                                     ties                   ties
IR drop, VDD / VSS                   0.12% / 0.12%          0.07% / 0.07%
worst VDD point                      (44.88, 1,183.14) um,  (328.80, 94.50) um,
                                     top row, between the   south rows of the
                                     first two strap pairs  west part
cells (no fill)                      45,361                 43,582
==================================== ====================== ======================

Power by class on the workload, in mW (``make power-table``):

==================== =========== ========= =========== =========
class                cells,      mW,       cells,      mW,
                     compact     compact   one-SRAM    one-SRAM
==================== =========== ========= =========== =========
flops                4,146       16.34     3,919       16.02
logic                33,028      13.19     32,670      13.20
clock-tree buffers   884         5.31      809         4.98
rebuffer cells       4,470       2.34      4,235       2.09
fanout and slew      1,092       0.39      957         0.42
hold and delay       527         0.31      381         0.24
clock gates          182         0.37      176         0.36
SRAMs                4           0.18      1           0.07
port buffers         141         0.13      167         0.22
==================== =========== ========= =========== =========

The level has 227 fewer flops, since the four macros' input stages, pair
multiplexers and bank registers are gone (run record 25). The tree is 0.27 ns
shorter with 75 fewer buffers, and setup slack rose to +0.358 ns. Of the
0.95 mW saved, the tree gives 0.33 mW, the flops 0.32 mW, the rebuffer cells
0.25 mW and the macros 0.11 mW, and the goal is met with 1.09 mW in hand. The
worst IR drop point moved from the compact level's top row at the west end to
the south rows of the west part, which ``u_echo`` fills.

The global router's over-adjusted tracks fell from 2,127 to 15, in 6 gcells
at the macro's southwest corner (run record 25). The detailed router left no
violation.

Not done
--------

* Two survivors of seed 3 have neither a test nor a proof (above).
* The short ``rst_dsp_n`` run fails as described, on this level and on
  release 1.3's RTL.
* The compact level's read path was not timed on its own for the table.
* The port buffers take 0.09 mW more than in the compact level (167 cells
  against 141); this was not traced.
