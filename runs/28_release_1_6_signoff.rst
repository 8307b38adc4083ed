Release 1.6: the four levels signed off
=======================================

Release 1.6 repairs two faults seen at the ports. A ``rst_dsp_n`` pulse
shorter than the time ``DSP_RST_P`` takes to withdraw a request let clk_dsp
take that request again after its reset (a configuration transfer, the
walker's ``CONFIG_DONE`` with ``RUN`` = 0, an arm, or a capture read whose
acknowledge completed the next read early), and ``presetn`` alone froze the
timing loop for the walker's 655 cycles, in which a far end 200 ppm off
slipped a symbol. The register block now sends clk_dsp copies of its
requests that the clk_dsp reset's synchronizer on pclk clears at once, and
clears the status request's synchronizer the same way. A frozen timing loop
keeps advancing ``P`` by ``I >>> 4`` (commit 9d15113). Both tests were added
first and failed on the release 1.5 RTL (commit cacdae7).

The RTL change reaches every level, so no level keeps an earlier release's
layout and the digests that held ``rxdsp``, ``rxdsp_compact`` and ECO 2 to
releases 1.2, 1.3 and 1.4 cannot hold. Each level was laid out again with its
own settings and floorplan on a new machine with an empty ``build/``, and
signed off whole from the working copy, one level at a time, with ``make
LEVEL=... signoff-level SIGNOFF_ARGS=--record`` at commit 823d4c8 (the flow
and test files are those of 5f7b67c). The sign-off wrote each level's rows of
``runs/signoff.csv``. ``make final-digest`` now holds each level's final DEF
to the one of this run, byte for byte, and ECO 2's stage holds its base, the
compact DEF, to the compact digest first.

Tests before and after the repair
---------------------------------

================================== ======================= ======================
run                                release 1.5 RTL         release 1.6 RTL
================================== ======================= ======================
``make reset-pulse-sim``           232 of 2,266 points     0 fail
                                   fail
full sweep (own check)             1,331 of 13,600 fail    0 fail
one-SRAM short ``rst_dsp_n`` read  26 of 1,152 fail        0 fail
same case, four SRAMs              26 of 1,152 fail        0 fail
stored case ``preset_drift``       refused by the          written; replays with
                                   generator (one symbol   0 mismatches
                                   slipped, 99 (0,0)
                                   pairs); the replay
                                   fails on
                                   ``afe_phase_code``
sign-off testbench, 16 runs        pass                    pass, after the stored
                                                           cases were written
                                                           again
================================== ======================= ======================

The stored cases' changes are named in the verification notes (section Short
resets and presetn alone).

Power of the compact level
--------------------------

The first layouts of the repaired RTL came out at 38.59 mW for ``rxdsp`` and
38.84 mW for ``rxdsp_compact`` against the goal of at most 38.7 mW (38.02 and
38.56 in releases 1.2 and 1.3). The synthesized netlist had moved by up to 200
cells of a kind against release 1.5's, for 52 more cells and the same area,
and the compact level's logic class rose from 13.19 to 13.50 mW. Three tries on the compact level, each judged by sign-off's power
and slack checks:

================================================ ========= ======== ========
try                                              power mW  setup ns hold ns
================================================ ========= ======== ========
default netlist, release 1.5's settings          38.84     +0.251   +0.079
power priced at 6 in placement and repair        38.78     +0.387   +0.031
power priced at 10                               39.53     +0.147   +0.023
setup slack given back for power at global route 38.80     +0.194   +0.083
netlist synthesized with ``-power 1``            38.63     +0.492   +0.077
================================================ ========= ======== ========

At a price of 10 the router inserted 1,194 cells that hold early inputs back
against glitches, which sign-off's zero-delay power does not
count. The price and the slack given back were taken out of the flow again.
The power-priced netlist on ``rxdsp`` gave 38.78 mW, with 850 such
cells and two hold misses of 9 ps at SRAM data inputs, so ``rxdsp`` keeps the
default netlist and the compact level (with ECO 2's copy) synthesizes with
``-power 1`` into ``build/synth-compact`` (commit 6bfb62f). The two levels
therefore no longer share a netlist.

ECO 2 on the new compact layout
-------------------------------

The ECO stage first stopped in detailed routing: the held wiring shut in the
output pins of ``spare_11_inv1_a`` and ``spare_11_inv1_b`` (no
access point). The stage now also routes every signal net whose Metal1 or
Metal2 wiring crosses a reconnected spare, grown by one track, and writes the
routed and touched nets one name a word, since the splice missed names with
brackets in Tcl's braces (commit 14e50df). On the power-priced compact layout
three nets crossed the spares, and the splice reported::

    eco splice: 11 nets rewired and rerouted, 6 new nets, 46545 nets in build/pnr-eco2/5_eco2.def
    eco2: no wire inside the spacing of a non-default rule

Results
-------

================================ ============== ============== ============== ==============
figure                           ``rxdsp``      compact        ECO 2          one-SRAM
================================ ============== ============== ============== ==============
sign-off                         PASS, 30       PASS, 30       PASS, 30       PASS, 30
power on the workload (mW)       38.59          38.63          38.68          37.06
power, operating configuration   36.07          36.00          36.05          34.64   
setup, slow corner (ns)          +0.498         +0.492         +0.492         +0.605
hold, fast corner (ns)           +0.082         +0.077         +0.077         +0.092
clk_dsp insertion, skew (ns)     1.797, 0.184   1.667, 0.239   1.667, 0.239   1.391, 0.157
decision loop (ns)               +0.814         +0.665         +0.665         +1.152
static IR drop VDD, VSS          0.152%,        0.118%,        0.118%,        0.065%,
                                 0.101%         0.118%         0.118%         0.057%
synthesized cells                38,173         39,112         39,146         37,211
mutants caught                   28 of 30,      28 of 30,      28 of 30,      28 of 30,
                                 20 of 20       20 of 20       20 of 20       20 of 20
line, branch coverage            1,078/1,082,   1,078/1,082,   1,078/1,082,   1,051/1,055,
                                 399/404        399/404        399/404        391/396
own checks                       8 of 8         6 of 6         9 of 9         11 of 11
hand-off checks                  2 of 2         2 of 2         2 of 2         2 of 2   
level's time                     54 minutes     40 minutes     77 minutes     78 minutes
================================ ============== ============== ============== ==============

Final DEFs, held by ``make final-digest``:

=================== =====================
level               sha256
=================== =====================
``rxdsp``           fe20c57b...4ffdb
``rxdsp_compact``   98216c7b...98606
ECO 2               4e1e5e85...fd600
``rxdsp_sram2048``  5f33f677...eb3a
=================== =====================

Every level's own checks passed, with the full short-pulse sweep and the short
``rst_dsp_n`` read runs among them. The two mutant survivors of ``rxdsp`` and
the compact level are the two that every released level has (``take`` of the
integrator seed's clock gate and ``ffe`` ``scaled[33]``, verification notes,
Mutation check), and the one-SRAM level's are the same two. The one-SRAM
level's two-cycle read has +6.112 ns of setup and +3.008 ns of hold on the
final layout (``make read-path``), and ECO 2's ADC MSB inputs have
+1.606 ns of setup and +0.471 ns of hold against 2.924 and 0.290 ns on the
compact level. The compact level's utilization at the floorplan is 69.1%
against its own bound of 70%, from 66.0% with release 1.3's netlist, since the
power-priced netlist is larger.

CI
--

``.ci/run`` in a fresh clone of 823d4c8 passed all 26 steps in 848 s (14.1
minutes), with the five chains side by side and this run's first level on the
same machine. The three function chains, with coverage and mutants, took 679 s
(``rxdsp``), 732 s (ECO 2) and 683 s (one-SRAM level).

Not run
-------

* The clean-clone release run (``make signoff`` with ``--release`` and the
  lock beside it) was not run, for lack of time. The final DEFs are held by
  digest, so that run must rebuild these layouts byte for byte.
* The kit's extra DRC rules (``make extra-rules``) ran on ``rxdsp``'s GDS
  with no error (292 rules, ``excerpts/extra_rules.txt``). On the compact,
  ECO 2 and one-SRAM GDS they were started beside this run but had not
  finished when the work stopped, and were stopped unfinished.
