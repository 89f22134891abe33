ECO stage
=========

``flow/scripts/eco.tcl`` (``make top-eco``) runs on a copy of a routed run
against the run's own extracted parasitics. A clock stage comes first and three
timing rounds follow, each routed incrementally and extracted before the next.

Cause
-----

Run ``final`` was routed at -36.1 ps of setup at SS and -14.6 ps of hold at
FF. Its sign-off read 191.5 ps of clock slew at TT at 32 pins, and its flat
timing put the latest top register at 704 ps against a mean of 536 ps.

The first version of the stage swapped cells with ``repair_timing -sequence
vt_swap`` inside an incremental global route, and the tile lost the wires of
19 nets. We now swap each cell of the failing paths, clock tree aside, to its
SLVT twin with ``dbInst swapMaster``, which changes no wire.

The first round on ``final`` (run ``final_eco``) ended SIGNOFF FAIL with
25 checks passing, among them DRC, LVS, power (133.1 mW) and IR drop (1.49%).
Four of its misses came from the clock tree, out of reach of data-path repair:

- Port skew of 81.0 ps at SS (``u_result_unit.level[1]``), from five leaf
  buffers near the west edge, 75 to 130 um from their drivers.
- Data slew over 320 ps at 36 pins at SS, worst at the thirty ICGx1 SRAM
  clock gates (383 to 413 ps).
- Setup of -16.0 ps into ``u_result_unit.level[1]`` through five hold buffers
  (150 ps) that the late register clock had made necessary.
- A 57 ps tap delay that left ``g_tile[6]`` 42 ps after the median tile.

The second round (``final_eco2``) swapped 36 more cells (setup -8.0 ps by its
estimate) and added 64 hold and 4 slew buffers. Its detailed route stopped on
a net that it had not touched::

   [ERROR DRT-1231] Pin u_result_unit.g_entry\[0\].packet\[247\]$_DFF_P_/D does not have access point

The stage now destroys the wires of such a pin's net and routes again
(FLW-0968). That copy was stopped and the run made again with a clock stage.

Clock stage
-----------

The clock stage (``ECO_STAGE=clock``) makes four kinds of edit:

- A late leaf buffer is driven from the tree buffer higher up that brings its
  port registers nearest the mean.
- A clock gate over the slew bound is sized up (ICGx2 for all thirty).
- A tile tap delay that leaves a tile more than 30 ps after its like is removed.
- Each group of registers more than ``ECO_LEAF_REACH`` (30 um) from its leaf
  buffer gets a clock buffer of its own.

Its wires are routed and extracted before any timing repair. A first version
did both at once and timed the three moved leaves of ``final`` 142 to 153 ps
earlier without their new wires (72 to 103 ps predicted), added 1,163 hold
buffers and stopped on an assertion in OpenSTA. A buffer is taken out by
moving its loads to its input net, since ``remove_buffers`` stopped the
incremental global route with GRT-0703::

   [INFO FLW-0978] ECO: clkbuf_leaf_10_clk_regs now hangs on clknet_3_7_0_clk_regs; its latest port register is predicted at -21.1 ps from the mean (was +82.2).
   [INFO FLW-0950] ECO: 34 cells added, 170 nets rerouted.

Once extracted, every port register was within its limit. The hand-continued
``top-final_eco`` then ran two timing rounds. Round 1 left 258 router
violations through 37 passes, mostly on old wires of untouched nets, which the
incremental router does not rip up. Round 2 destroyed the wires of the 205
signal nets in the report and its router ended at 0. Hold met and port skew
passed, but setup still missed by 10.2 ps on 2 endpoints, and data slew at
5 pins at SS at the far end of 90 to 140 um nets.

Long wires
----------

The worst setup path, from ``g_tile[7]``'s ``result_valid`` to the enable of
``u_result_unit.g_entry[0].u_entry_gate``, lost 49.6 ps on the 137 um wire
into ``place15709`` and 73.9 ps on the 174 um wire into the enable. The timing
rounds now put a buffer half way along such wires with ``insert_buffer``.

``make top-eco`` from ``final`` at 196506d (run ``final_eco_split``,
``ECO_ROUNDS`` 3) split setup wires over 30 ps and slew loads beyond 60 um, all
by BUFx4f. The slew splits left no pin over the limit in the flow's report
(43 before the round). The setup splits did not help::

   eco_split_126443/Y (BUFx4f)  806.8   (31.2 ps)
   eco_split_126444/Y (BUFx4f) 1072.0   (35.5 ps)

The 49.6 ps wire took 70.5 ps with its buffer, and ``g_entry[1]`` fell from
-6.8 to -21.6 ps. The BUFx4f drove its 68 um half in 28 ps where the AND2x6
drove the other half in 11 ps. We stopped the run in round 2, and
``final_eco`` stayed the top's sign-off run in commit 783cfc4. Setup splits
now take BUFx12f (``ECO_SPLIT_SETUP_BUFFER``) on wires over 40 ps. A second
detailed route of the same guides had left all 275 violations, so they now go
to the next round's new global route. A net that stopped the router with
DRT-1231 is written to ``6_eco_access.txt`` and routed again from the start.
Every round had paid about 25 minutes for a retry on ``packet[247]/D``.

Round 1 of a whole ``make top-eco`` took over 80 minutes, so we ran the revised
round by hand on copies of ``top-final_eco``, with the Makefile's ECO variables
and a frozen copy of the script. ``top-final_eco_trial`` ran ``eco.tcl`` as in
5d29167 without the local-buffer removal, with ``6_eco_access.txt`` seeded by
hand with ``net25864``. It brought ``g_entry[0]`` to +6.6 ps and passed
``electrical`` at every corner and ``clocks`` (port skew 37.1 ps of 44.45),
with hold at +11.3, +15.5 and +7.6 ps. The 137 um wire did not gain (64.0 ps
with its BUFx12f), because it runs in the channel at x = 51 um between the
SRAM column and the tiles and its delay is the wire's own.
``top-final_eco_trial2`` ran one more round at 5d29167 on that copy and took
one buffer off the setup miss. Its whole sign-off run ended SIGNOFF OPEN with
28 checks passing, open only on ``equiv`` and ``rtl`` through the tiles' 16
rewired ``scan_in`` pins. The round's log::

   [INFO FLW-0994] ECO: rebuffer24659 taken off a setup miss (19.6 ps of delay, 121.0 ps of hold room).

make top-eco at ecfd07d
-----------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
ecfd07d whose build held copies of ``main4``, its views and ``final`` with
matching digests, so ``make`` made only the ECO copy again (2 h 52 min at
8 threads). It replaces the hand-continued ``top-final_eco``.

Round 3 found no cell to swap and no wire over 40 ps on the failing path, and
its hold buffers and rerouted nets took setup from -3.0 to -5.2 ps. Every cell
on that path is SLVT and its five wires take 12.7, 25.5, 32.9, 27.3 and
26.2 ps. The whole sign-off run::

   SIGNOFF FAIL mlp_top (not signed off): 26 passed; failed: slack; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, record

The miss (-5.19 ps, 1 of 14900 endpoints) went into ``signoff/pending`` as
``mlp_top:slack:setup/*``. LVS passes, and the tile's run ended SIGNOFF PASS.
``make signoff`` ran again in the same clone at 85dd5ca with no stage made
again, and the top ended SIGNOFF OPEN on ``equiv``, ``rtl`` and ``slack`` with
the figures unchanged.

Results
-------

Setup at SS and hold from the flow's report after each step, in ps:

===========================  ===================  ======  ==============================================================
Run and step                 Setup                Hold    Cells and nets
===========================  ===================  ======  ==============================================================
``final``                    -36.1                -14.6   before the ECO stage
``final_eco`` round 1        -16.1 (TNS -37)      -14.7   220 swaps, 34 clock, 38 slew and 593 hold buffers, 558,167 um
``top-final_eco`` clock      -79.9                -38.5   34 added, 30 resized, 170 nets, hold TNS -6,828
``top-final_eco`` round 1    -10.1 (TNS -17)      +9.5    66 swaps, 1,194 added, 2,142 nets, 258 violations
``top-final_eco`` round 2    -10.2 (2 endpoints)  +9.1    14 added, 232 nets, 0 violations, 558,940 um
``final_eco_split`` round 1  -21.6 (TNS -35.5)    +8.8    66 swaps, 58 splits (56 slew), 1,156 hold buffers, 2,207 nets, 275 violations
``top-final_eco_trial``      -11.7 (1 endpoint)   +7.6    2 setup and 28 slew splits, 17 hold buffers, 47 added, 95 nets
``top-final_eco_trial2``     +4.0                 +9.9    ``rebuffer24659`` out, 6 added, 14 nets
ecfd07d clock stage          -79.9                -38.5   the same as every clock stage from ``final``
ecfd07d round 1              -13.8                +9.8    66 swaps, 58 splits (2 setup by BUFx12f), 1,156 hold buffers, 1,230 added, 2,207 nets, 275 violations
ecfd07d round 2              -3.0                 +8.7    215 nets and ``net25864`` routed again, 2 slew splits, 4 hold buffers
ecfd07d round 3              -5.2                 +10.1   16 hold buffers, 33 nets rerouted
===========================  ===================  ======  ==============================================================

======================  ======================  ======================
Whole sign-off run      top-final_eco_trial2    top-final_eco, ecfd07d
======================  ======================  ======================
Setup SS, TT, FF (ps)   +4.0, +151.6, +219.6    -5.2, +154.3, +218.9
Hold SS, TT, FF (ps)    +11.4, +15.4, +9.9      +11.3, +15.5, +10.1
Port skew, clock slew   37.1 ps, 44.9 ps        37.2 ps, 45.0 ps
Wire, clean DRC         559,898 um, 1572 s      559,896 um, 1666 s
Power, IR drop          133.2 mW, 1.49%         133.2 mW, 1.49%
======================  ======================  ======================

What failed or went unchecked
-----------------------------

- Before ``set_dont_use`` was added, a trial of the first round ended at
  -174.7 ps, because slew repair put an HB1xp67 (652 ps of slew) on a path.
- A first split of long wires crashed OpenROAD twice while reading the pins'
  slews after ``repair_design`` and was withdrawn.
- ``eco.tcl`` was edited while the hand-continued clock stage ran, so its
  report, two rounds and GDS were made by hand with the commands of
  ``make top-eco``. The committed script does not reach the trials' result.
- The removal of hold buffers from setup misses found none in the two rounds
  of the hand-continued ``top-final_eco``.
- The setup miss of -5.2 ps stays open. ``flow/scripts/gate_room.tcl`` on
  ``top-final_eco`` reads that 10 to 15 ps of later clock at ``g_entry[0]``'s
  gate would clear it, bound by +11.2 ps of hold on scan-in pins at FF. No
  useful-skew step exists yet, so none was tried.
