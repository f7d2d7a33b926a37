=======================================================
Run record: make signoff from a clean clone (signoff_3)
=======================================================

The first layout of the RTL and constraints of review findings 38 to 41: the
up FIFO that keeps a read's halves together, the aged VERIFY at rank 1, the
divided and forwarded clocks one ``clk_core`` cycle after ``clk_media`` in
both levels' SDCs, and the top's ``clk_reg`` balance and crossing pairs.

The partition's stages were started with ``make chan-eco`` at 21:38 UTC in a
fresh clone of commit a218701 with a build folder of its own, with the make
defaults (``CHAN_CORES=8``). That commit holds the partition's RTL and
constraints as they stand at the end of this record's working session:
``git diff a218701`` shows no change under ``rtl/``, in the partition's SDCs,
``flow/msch_chan/``, ``flow/chan.mk`` or the partition's flow scripts. The
rest of ``make signoff`` is to be taken up in the same build folder at a later
commit, which keeps the partition's stages, since their inputs are the same.

Partition to its routed database
================================

* Synthesis and floorplan: 52% utilization at placement entry (4,302 um2 of
  cells with the scan swap), as in runs signoff_1 and signoff_2.
* Hold repair after the tree step: 1,778 buffers in functional mode at FF
  (from -143.24 ps), 119 in shift mode at FF (from -44.07 ps), 7 in
  functional mode at SS and none in shift mode at SS; 1,904 in all against
  1,909 in run signoff_1.
* Detailed route (8 threads): 13,911, 2,795, 2,222, 166, 22, 10, 3, 3 and
  0 violations, 215,362 um of wire, in 3 h 28 min against 98.8 min in run
  signoff_2. The first three passes took 31, 54 and 42 min while the
  project's CI and testbench runs shared the machine, and the last one, on
  the router's stubborn tiles with 3 violations left (2 M4 spacing, 1 M2
  short), took 32 min. The routed database has 4,917 um2 of cells, 60% of
  the core (59.0% in run signoff_1).
* The layout picture of the routed partition before its ECO is
  runs/images/msch_chan_signoff_3.png.

Partition ECO
=============

The ``make chan-eco`` of 21:38 UTC reached the ECO at 01:41 UTC. It was
stopped as the ECO's slow session began and started again at 01:42 UTC with
``CHAN_CORES=14``, since nothing else was left to run beside it (the ECO
repeats exactly across thread counts, run signoff_2); the ECO's rule starts
from the routed database each time.

* Slow session: setup -114.39 ps at SS on the routed extraction at its start
  (-78.85 ps in run signoff_2), hold +22.31 ps at SS; 2 far-load splits,
  45 slew buffers on 41 nets, 13 cells resized and 40 cells swapped to SLVT;
  +7.98 ps on the session's estimate at its end.
* The worst setup path of the routed partition before the ECO, read with
  ``msch_chan_report.tcl`` on its database and flow extraction at SS
  (140 failing ``clk_core`` endpoints, TNS -7,934.7 ps), runs from the
  intake's bank register through the line compare into a bank queue's wait
  mask. A weak NAND4 drives a long wire, and the capture clock is 41.8 ps
  earlier than the launch clock::

    Fanout    Cap   Slew  Delay   Time   Description
                          231.8  231.8   clock network delay (propagated)
         6    4.9   72.0   88.1  319.9 ^ u_in.in_bank[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    9.1  356.8  183.6  672.5 v _31622_/Y (NAND4xp25_ASAP7_75t_R)
         1    1.9  231.7  166.7  839.2 ^ _31627_/Y (NOR5xp2_ASAP7_75t_R)
                   111.0   15.7 1341.7 ^ g_bank[6].u_bank_q.g_entry[1].entry_wait_slot[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          190.0 1301.0   clock network delay (propagated)
                               -114.4   slack (VIOLATED)

  The NAND4's slew is over the 320 ps limit. The slow session's slew repair
  found 44 violations; whether this net was among those it mended, and the
  path after the ECO, were not read.
* Fast session: hold -44.55 ps at FF at its start, 24 hold buffers, +10.05 ps
  on the estimate; 117 nets changed.
* The first route attempt stopped on a pin without an access point
  (DRT-1231) in its first pass, ``u_in.g_write[20].tag[6]$_DFF_P_/D``, a
  data pin this time rather than a scan pin as in runs signoff_1 and
  signoff_2. The make rule's retry routes that pin's net afresh in the
  next attempt.
* The second attempt's fast session started again from the routed
  database. Its detailed route began at about 02:00 UTC and ended its first
  pass with 3,320 violations (3,322 in run signoff_2's third attempt),
  with no stop.

Partition ECO, second working session
=====================================

The build folder survived the end of the first working session. The ECO was
started again at 03:27 UTC on 28 December with ``make chan-eco`` at the make
default (``CHAN_CORES=8``), so that the top's flow could run beside it; the
rule starts from the routed database, and the routed base was kept.

* Slow and fast sessions: the same figures as at 14 threads (setup
  -114.39 to +7.98 ps, 2 far-load splits, 45 slew buffers, 13 cells resized,
  40 cells swapped to SLVT; hold -44.55 to +10.05 ps, 24 hold buffers,
  117 nets changed).
* Detailed route: the first attempt stopped on DRT-1231 at the same data pin
  as at 14 threads (``u_in.g_write[20].tag[6]$_DFF_P_/D``). The second ran
  3,320, 917, 793, 48, 8, 5, 5 and 0 violations; its last pass, on the
  router's stubborn tiles with 5 violations left, took about 35 minutes.
* ``msch_route_check.py``: 0 of 31,739 signal nets open. The ECO's rule
  ended at 06:42 UTC, 3 h 15 min after its start.
* The layout picture of the routed ECO (before the swaps below, which change
  no wire) is runs/images/msch_chan_signoff_3.png.

Partition sign-off, first run
-----------------------------

``signoff run signoff/msch_chan.toml --record -j 6`` on that database
(06:44 UTC): ``slack`` failed on one path, setup -1.9 ps at SS in
functional mode, ``dn_kind[1]`` to ``mask[579]/D`` (1 of 14,383 endpoints).
The path passes a port buffer, seven gates of the down-bus decode and a hold
buffer (``hold6014``, HB4xp67, 119.4 ps) in front of the register, whose
hold at FF through its D pin was +99.6 ps. The flow's own extraction of the
same database read +6.49 ps for the worst setup path at SS, so sign-off's
extraction read this path about 8 ps slower. Every other check that had run
passed (placement, grid, size, structure, design, lvs, electrical,
parasitics, corners, equiv); the run was stopped at 06:55 UTC, before its
remaining checks, since the fix below changes the database.

Fix (commit 9491295): the ECO's rule now keeps its routed result and first
extraction (``6_eco_routed.odb`` and ``.spef``), and a second stage swaps
to SLVT the cells of every path still under 10 ps at SS on that extraction,
reads hold at FF in functional mode, and writes the database again for the
final report and GDS. For this build the routed result was taken from the
files of the first report (``6_final.odb`` and ``6_final.spef`` copied to
``6_eco_routed.*``, the same files that the new rule writes), and ``make
chan-eco`` ran the second stage alone (06:55 to 07:01 UTC)::

  [INFO FLW-0782] eco: setup round 1, 4 endpoints under 10 ps, 22 swaps
  [INFO FLW-0774] eco: 22 cells swapped to SLVT on paths under 10 ps
  [INFO FLW-0775] eco: worst hold slack 9.89 ps at the fast corner after the swaps

Setup at SS on the flow's extraction went from +6.49 to +14.37 ps.
``make chan-eco-swap-check-bad`` (commit 50fff53) in the same build reads
the first stage's slow-session database with the routed base's extraction,
as the fast session does, and stopped as it should::

  [INFO FLW-0775] eco: worst hold slack -44.55 ps at the fast corner after the swaps
  [ERROR FLW-0776] eco: the swaps leave hold at -44.55 ps at the fast corner

The routed base itself reads +4.50 ps there, so a first form of the target
on the routed base passed the check; it was changed before it landed.

Partition sign-off
------------------

``signoff run signoff/msch_chan.toml --record -j 6 --out
build/signoff/msch_chan_record`` on the swapped database (07:03 to 07:32
UTC, 6 threads): SIGNOFF PASS, 27 checks passed (``record`` not applicable
while it records). ``runs/signoff.csv`` holds its figures, so the
partition's ``record`` check is renewed for this partition. Excerpts of the
run's report (``build/signoff/msch_chan_record/report.json``):

* Setup at SS +14.4 ps, ``u_in.in_bank[2]`` to
  ``g_bank[6].u_bank_q.wait_on[2]/D`` (the intake's bank register into a
  bank queue, the path class of the worst path before the ECO); hold at FF
  +9.9 ps, ``g_bank[1].u_bank_q.g_entry[1].entry_wait_slot[4]`` to the next
  entry's scan input, in both modes; hold at SS +24.7 ps (functional) and
  +29.5 ps (shift); output hold at FF +10.9 ps (``phy_wdata[7]``).
* Clocks: 7,139 clock pins; ``clk_core`` mean arrival 211.5 ps at SS and
  138.8 ps at FF; port-register skew 16.2 ps at SS (limit 55.6 ps); clock
  skew 31.3 ps; clock slew 29.0 ps at TT (limit 60 ps).
* Electrical: no pin over; worst slew 304.1 ps at SS (``_42414_/B``, limit
  320 ps), worst load 16.47 fF at FF (limit 23.04 fF).
* Routing: 0 of 31,739 signal nets open, 0 rule violations, 0 shorts;
  LVS (the kit has no deck: metal and vias traced to the cells' pins) 0 of
  31,741 nets open.
* DRC: the deck's 258 rules, 0 violations (17,595 markers in the rules
  that stock blocks break too are not judged); IR drop 0.29% (VDD) and
  0.28% (VSS); 5.875 mW on the workload at TT.
* Cell area 4,894.0 um2 on a core of 8,200.1 um2 (59.7%; the report's
  utilisation figure reads 60.0%). Synthesis 28,013 cells, 7,139
  registers.
* Equivalence with the synthesised netlist and with the RTL (383 outputs,
  7,141 registers, ``scan_en`` = 0), bench 15 of 15, gate-level simulation
  24 of 24, coverage 99.76% of lines and 99.68% of branches, mutants 28 of
  30 and 20 of 20 (survivors 14 and 21, as documented in the plan).


The top beside the partition's ECO
==================================

The top's flow was started at 03:26 UTC in the same clone with
``make top-grt TOP_CORES=4`` and ``TOP_CHAN_ODB`` and ``TOP_CHAN_SPEF`` set
to the routed partition before its ECO (``base/6_final.odb`` and its
extraction), so that its views came from a partition with the same outline,
pins and clock tree as the ECO's. ``make signoff`` writes the views again
from the ECO's database (step ``top-chan-views``) before the top's ECO, which
then reads the final views; the stages before it keep the earlier ones.

First tree (commit 2bfa6cc)
---------------------------

* Synthesis to placement: 03:26 to 03:57 UTC.
* The tree step left the top's sinks at 362.5 to 683.3 ps at SS on the
  placement estimate, 561 of 9,687 outside the window of 394.3 to 475.1 ps
  (``FLW-0759``); the partition pins stood at 298.2 to 299.0 ps.
* Hold repair after the tree at FF: 5,985 buffers in functional mode (from
  -144.51 ps, 1,731 endpoints) and 508 in shift mode, against 2,975 and 561
  in run top_grt_10.
* Global route: no overflow. The trim found the top's registers at -39.5 to
  397.3 ps from the partitions' mean before it, and left them at -41.9 to
  207.0 ps, 298 over 30 ps (run top_grt_10: -43.7 to 59.7 ps, 205 over
  30 ps). ``clk_reg`` against the middle of its 63 partners after the trim:
  -69.0 ps at SS (pairs up to 86.5 ps) and +56.5 ps at FF (pairs up to
  74.0 ps).
* Setup at SS on the global routes before repair: -240.0 ps, 1,805 failing
  ``clk_core`` endpoints, TNS -148.7 ns (``top_timing.tcl`` on the trimmed
  database). The worst path runs from the down bus's ``east_kind[1]``,
  clocked at 499.9 ps, through two hold buffers and the down-bus decode into
  ``u_chan2/dn_data[241]``, clocked at 265.9 ps at the pin.

Cause. The late registers sit in column 3 of the spine. In ``4_1_cts.odb``
the 31 leaves at x 520 to 530 um that clock column 3's up-bus merge
registers (``u_spine_up.merge_data`` and the like, placed there by
``top_spine_place.tcl``) hang on two leaves (``clkbuf_leaf_206`` and
``_213``) and a level-5 buffer at x 379 to 397 um, through nets of about
130 um: the tree builder's deepest branch points on the east side stood
there. The tree step's late-leaf feed cannot mend them, since it judges a
candidate net by the arrival at its driver, 130 um away. This first tree
was stopped in its setup repair on the global routes at 05:03 UTC.

Fix (commit c74b853): after the balance, each free leaf still more than
25 ps after the registers' mean at SS is fed from a branch buffer of its
column and side of the middle line, fed from the column's trunk tap, with
delay buffers in front of it for its leaves' mean.

Second tree (commit c74b853)
----------------------------

The stages from the tree step on were run again from the same placement at
05:04 UTC (``4_cts.odb`` and the global-route files moved out of the way;
the placement's inputs are unchanged). The tree step's figures::

  [INFO FLW-0769] top clock trunk: 4 column branches from the trunk taps, 17 delay buffers; leaves' mean against the registers' 3n 17 leaves -85.5 to 2.6 ps, 2n 9 leaves -107.1 to 1.9 ps, 2s 10 leaves -94.2 to -5.3 ps, 3s 15 leaves -96.1 to -8.7 ps
  [INFO FLW-0759] top clock trunk: pins 298.2 to 299.0 ps, window 394.3 to 475.1 ps, top sinks 362.5 to 482.6 ps, 59 of 9687 outside

* Hold repair after the tree at FF: 3,081 buffers in functional mode (from
  -143.89 ps, 1,432 endpoints) and 509 in shift mode.
* Global route: no overflow after 10 extra iterations, 2,008,363 um.
* The trim on the global routes (mean of SS and FF, from the partitions'
  mean)::

    [INFO FLW-0810] top clock trim: before trim, registers -46.4 to 60.9 ps about -14.9 ps from the partitions' mean (slow -2.3, fast -27.5), 1 over 30 ps, SRAMs -44.2 to 27.2 ps
    [INFO FLW-0810] top clock trim: whole tree, registers -42.2 to 76.9 ps about 0.3 ps from the partitions' mean (slow 16.4, fast -15.7), 255 over 30 ps, SRAMs -28.2 to 43.2 ps
    [INFO FLW-0810] top clock trim: after trim, registers -27.3 to 41.5 ps about -0.5 ps from the partitions' mean (slow 15.8, fast -16.8), 4 over 30 ps, SRAMs -28.2 to 24.4 ps
    [INFO FLW-0816] top clock trim: clk_reg registers against the middle of their 63 partners slow -102.6 ps (pairs up to 115.2 ps), fast 32.3 ps (pairs up to 43.2 ps), 2 delay buffers added
    [INFO FLW-0816] top clock trim: clk_reg registers now slow -67.4 ps (pairs up to 80.0 ps), fast 67.5 ps (pairs up to 78.3 ps)

* Repair on the global routes, each session with one corner loaded: slew
  and capacitance at SS, 370 buffers on 246 nets; setup in functional mode
  at SS from -239.36 to -5.36 ps (67 buffers, 13 clones, 35 pin swaps);
  hold at FF, 635 buffers in functional mode (from -32.60 ps, 448
  endpoints) and 2 in shift mode; shift-mode hold at SS met (+18.55 ps).
  Run top_grt_10 had gone from -176.7 to +0.54 ps. The stage ended at
  06:31 UTC.
* Detailed route (``make top-final TOP_ROUTE_CORES=7``, 7 threads beside the
  partition's ECO, its sign-off and the project's CI) from 06:31 UTC:
  26,585, 6,188, 4,606, 652, 254, 210, 193, 111, 94, 94, 32, 24, 3, 3, 1,
  1 and 0 violations in 17 passes, 1,870,880 um of wire, 1 h 51 min
  (run top_route_7: 43.1 min at 8 threads; the first pass alone took
  33.5 min here). Fill, extraction and the final report followed (the
  flow's static IR drop read 1.03% on VDD and 1.78% on VSS, with its
  own supply points; the top's sign-off has not run).
* ``top_timing.tcl`` on the routed top (flow extraction, functional mode,
  partition views of the routed base): setup -72.3 ps at SS (475 of 25,463
  ``clk_core`` endpoints, TNS -7.37 ns), hold -34.5 ps at FF (254
  endpoints). The paths were not read; they are for the ECO rounds.
* The layout picture of the routed top before its ECO is
  runs/images/yuma_msch_signoff_3.png.

Top ECO rounds and sign-off, third working session
===================================================

The build folder survived again. At 15:05 UTC on 28 December ``make
signoff`` was started in the clone at commit 8af187c (``git pull`` brought
nothing new; the partition's inputs are those of its sign-off above):

* ``chan-final`` and ``chan-eco``: nothing to do.
* ``signoff-chan`` beside the next steps (``signoff run
  signoff/msch_chan.toml -j 6``, no ``--record``): SIGNOFF PASS, 28 passed,
  with the figures of the recorded run (setup +14.365 ps, hold +9.887 ps,
  5.875 mW, 4,894 um2 of cells); DRC took 27 min on 36 of 104 windows.
* ``top-chan-views`` (15:05 to 15:10 UTC) wrote the views from the
  partition's ECO database and its extraction, one session a corner: the
  three Liberty views and the three insertion files changed, the LEF did
  not.
* ``top-final``: nothing to do (the top's stages through its routed database
  keep the views of the routed base, as above).
* ``top-eco`` from 15:10 UTC, six rounds at the make defaults (repair
  sessions at 4 threads, route sessions at 6).

Round 1 (variant ``eco_1``, 15:10 to 16:51 UTC), on the routed base with
the final views:

* slow_func: start setup -73.14 ps at SS; 8 clock repeaters for 6 register
  clock pins over 60 ps of slew; 48 repeaters for 43 loads and 124
  crossings (BUFx16f); repair_design 228 buffers on 214 nets (215 slew
  violations); setup repair removed 65 buffers, added 9 and resized 605
  cells (587 threshold swaps): +20.20 ps on the estimate of the changed
  nets.
* slow_shift: no hold violation. fast_func: hold -34.24 ps at FF with the
  partition outputs' margin, 333 endpoints, 523 hold buffers, +5.01 ps.
  fast_shift: 13 and then 2 hold buffers (``scan_en`` margin), +5.01 ps.
* route: 2,274 cells added, changed or moved, 1,953 nets routed again;
  13,068, 691, 418, 49, 5 and 0 violations, 52.6 min in the router (the
  route session 68 min). Final report and GDS to 16:51 UTC.

Round 2 (variant ``eco_2``, 16:51 to 18:05 UTC), on round 1's extraction:

* slow_func: start setup -74.86 ps at SS, 27 failing ``clk_core``
  endpoints, all down-bus data inputs of ``u_chan1`` and ``u_chan5``
  (``top_timing.tcl`` on round 1: ``u_spine_dn.west_data[149]`` to
  ``u_chan1/dn_data[149]``, where a BUFx3 took 150.8 ps into 33.5 fF and
  the BUFx5 after it 180.0 ps). 20 repeaters for 17 loads and 20
  crossings; 40 buffers on 58 nets; 55 threshold swaps: +20.56 ps on the
  estimate.
* fast_func: hold -0.23 ps at FF, 33 hold buffers, +5.03 ps; fast_shift:
  1 hold buffer.
* route: 230 cells, 235 nets; 2,548, 66, 19 and 0 violations, 39.2 min in
  the router.

Change (commit 4b59705): every round is now the variant ``eco_N`` and
``eco`` a link to the last round's folders, set at each ``top-eco``, so
that a run with another ``TOP_ECO_ROUNDS`` keeps the rounds that stand.
At about 1 h 40 min a round on this machine, six rounds and the sign-off do
not fit one working session. ``make signoff`` was stopped at 18:05 UTC as
round 3 began; the clone was brought to 4b59705 and ``make top-eco
TOP_ECO_ROUNDS=2`` (with ``TOP_CHAN_ODB`` and ``TOP_CHAN_SPEF`` as
``make signoff`` sets them) set ``eco`` to round 2. The rules of rounds 1
and 2 are the same at both commits. From 18:06 UTC ``make signoff-top`` and
``make sim`` ran with the same variables, beside each other.

Sign-off of round 2
-------------------

``signoff run signoff/yuma_msch.toml -j 12`` (no ``--record``), 18:06 to
19:25 UTC: SIGNOFF FAIL, 26 passed; failed routing, slack, electrical and
record.

.. list-table:: Sign-off of round 2
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fail: setup -77.4 ps at SS in functional mode,
       ``u_spine_dn.west_data[65]`` to ``u_chan5/dn_data[65]``, 5 of 26,365
       endpoints, -155.2 ps in all; setup +142.0 ps at TT and +188.3 ps
       at FF; shift mode +942.7 ps at SS; hold +1.3 ps at FF, +11.3 ps at
       TT and +17.8 ps at SS in both modes
   * - electrical
     - fail: slew, 10 pins over 320 ps at SS (9 at TT, 8 at FF) in both
       modes, worst ``place34132/A`` 438.1 ps
   * - routing
     - fail: 2 M7 spacing violations between ``clk_trunk_tap0_out`` and
       ``net38056`` at (132.960, 155.435) um; the keep-out round the trunk
       covers M6 alone
   * - record
     - fail: setup -0.077 ns against the recorded 0.022 ns (the recorded
       figures are of run top_eco_6's top)
   * - clocks, drc, lvs, ir, power, crossings, equiv, rtl, gatesim,
       bench, coverage, mutants and the rest
     - pass; DRC in 366 of 1,830 windows (71 min), 141,540 stock markers not
       judged; 140.28 mW

Cause read on round 2's database (OpenROAD, not committed): the four nets
behind the worst slew and setup pins are each driven by one crossing
repeater, a BUFx16f that the ECO places where a load's line from its
driver crosses an SRAM (``eco_cross_rep_111``, ``_114``, ``_84`` and
``_108``), over 122 to 207 um of half-perimeter to their loads at x about
250 um (``place34132``, ``place34059``, ``_42351_``, ``wire52041``). On
the path above, ``eco_cross_rep_114`` drives 38.5 fF and the next stage
reads 255.2 ps, wire included. The repair sessions judged those nets on
the placement estimate (+20 ps); the routed wires came out far slower.
Round 1's worst path had the same form. Round 3 found setup -77.43 ps at
SS on round 2's own extraction (as sign-off read) and repeated or resized
13 crossings again. The wires' layers and routes were not read.

Simulations on round 2's netlists (``make sim``, beside the sign-off, pass):
four-state reset 22 of 22 on the RTL and on the netlists; divider phase 66
of 66 on both (80 ``clk_media`` pulses in reset at power-on, 24 after scan
exit as expected, 0 bits changed at power-on); scan flush 17 of 17 in the
partition and 148 of 148 at the top.

Round 3 (variant ``eco_3``) was started at 18:31 UTC with ``make
.../eco_3/6_final.gds TOP_ECO_ROUNDS=3``, beside the sign-off: setup
-77.43 ps at SS at its start, +20.04 ps on the estimate after 5
repeaters, 13 crossings, 9 buffers and 11 swaps; 6 hold buffers at FF;
48 cells and 60 nets to route again; 669, 22, 11, 1, 1 and 0 violations,
46.3 min in the router; final report and GDS at 19:53 UTC. ``eco`` still
links round 2, and round 3 has no sign-off run. ``top_timing.tcl`` on round
3 (flow extraction, which read round 2 at -77.43 ps where sign-off read
-77.4 ps): setup -26.0 ps at SS in functional mode, 1 of 25,463
``clk_core`` endpoints, on the same path as sign-off's worst of round 2;
``eco_cross_rep_114`` drives 38.6 fF and the next stage, now an SLVT
BUFx5, reads 207.3 ps with its wire. Slew was not read on round 3.

Flat timing on round 2 (``make checks`` with the same variables, from
19:32 UTC, beside round 3 and the project's CI; functional mode at SS, on
sign-off's extraction of both levels). Functional mode at SS:

* setup -93.1 ps (``u_chan5/mask[321]``, behind the failing input above),
  TNS -935.8 ps; hold +17.8 ps.
* ``clk_reg`` crossing pairs at the top, first read on a routed top: 608
  pairs from ``clk_reg`` to ``clk_core`` within 19.4 ps and 68 from
  ``clk_core`` to ``clk_reg`` within 5.5 ps, against 100 ps (``clk_reg``
  registers at 459.6 to 461.3 ps, the top's ``clk_core`` registers at
  400.2 to 493.5 ps).
* The partitions' pairs: at most 21.6 ps inside a partition and 63.8 ps
  through the hierarchy (``u_chan7``, ``clk_core`` to ``clk_media``).
* ``clk_core`` at the partitions' registers 421.8 to 472.2 ps.

Functional mode at FF: setup +188.3 ps, hold +1.2 ps (``phy3_wdata[7]``);
``clk_reg`` pairs within 25.1 ps (608 pairs from ``clk_reg``, worst
``u_regs.fe_addr[2]`` to ``u_regs.core_rdata[28]``) and 24.5 ps (68 pairs
to ``clk_reg``); the partitions' pairs at most 26.7 ps inside a partition
and 48.5 ps through the hierarchy.

``make checks`` stopped on ``check-flat-timing``, which fails on the
setup above (shift mode: hold +15.6 ps at SS and +1.3 ps at FF, setup
met). ``make -k checks`` then ran the rest on the same figures:

* ``check-clocks`` passes: ``clk_core`` insertion 493.5 ps at SS and
  348.8 ps at FF (at most 595 ps), skew through the hierarchy 93.3 ps at SS
  and 69.6 ps at FF (at most 100 ps), ``clk_reg`` 461.3 ps, each
  partition's skew at most 29.0 ps.
* ``check-crossing-skew`` passes, the top's ``clk_reg`` pairs included
  (figures above).
* ``check-vt`` passes (SLVT 12.6% of the partition's cells, 3.7% of the
  top's), ``check-ir`` passes (0.291% + 1.102% = 1.393%, at most 3%),
  ``check-clock-slew`` and the divider structure pass.
* ``check-utilization`` stopped on a missing input, ``eco/2_floorplan.odb``:
  it read the top's placement entry from the ECO's variant, which holds no
  floorplan. Fix (commit e6f80be): it reads ``base/2_floorplan.odb``. Run
  again: partition 52.1% at entry (at most 58%), top 51.3% (at most 52%),
  53.6% in round 2's layout; both pass, and ``check-utilization-bad``
  still fails on its case. The utilization row left signoff/pending, and
  the top's misses above (slack, electrical, routing, record and the flat
  timing) each have a row there.

Not run on this layout: ``make views``, ``make checks-bad`` (but
``check-utilization-bad``) and ``make sim-scan-bad``. The layout
picture of round 2 is runs/images/yuma_msch_signoff_3_eco_2.png.

Fourth working session: long nets from M4 up, round 4
=====================================================

The build folder survived again, with rounds 1 to 3. From 21:03 UTC on
28 December, ``signoff run signoff/yuma_msch.toml --only routing -j 4`` and
``--only timing -j 4``, each with an ``--out`` of its own, read round 3 (with
``eco`` linked to it by ``make top-eco TOP_ECO_ROUNDS=3``):

* slack: setup -26.0 ps at SS in functional mode, 1 of 26,365 endpoints,
  ``u_spine_dn.west_data[65]`` to ``u_chan5/dn_data[65]``; the other 41
  items pass, hold included.
* electrical: 4 pins over the 320 ps slew limit in each mode and corner,
  worst ``place34132/A`` 437.2 ps at SS and ``wire52041/A`` 365.4 ps.
* routing: 3 M7 spacing violations at ``clk_trunk_tap0_out``, 2 with
  ``net38056`` (as on round 2) and 1 with ``eco_cross_rep_117_out`` at
  (132.960, 134.288) um.

Cause, read on round 3's database in OpenROAD (scripts not committed):

* ``eco_cross_rep_114_out`` runs 113.8 um on M2, 61.2 um on M3 and 26.3 um
  on M4 to M7; ``eco_cross_rep_111_out`` (the net of ``place34132/A``)
  110.2 um on M2 and 57.8 um on M3. Both drivers stand at x 129 to 130 um
  in the gap between ``u_wbuf0`` and ``u_wbuf4``, and their loads at x 251
  to 252 um; the stored guides take the first net down to y 113.4 um, under
  the SRAM row, and 89 um along it on M2.
* Over ``u_wbuf4`` (33 by 47 um) the standing wires use 8,342 um of M6, a
  third of its tracks, so M6 over the SRAMs is not full.
* The route session's global route reports 0.05% usage: it does not count
  the standing wires and takes the lowest free layers. A trial global
  route on round 3 with four nets' wires taken off gave
  ``eco_cross_rep_108_out`` and ``net42188`` 166.4 and 106.6 um of M2
  guides with the flow's layers, and 167.0 and 103.7 um of M4 with the
  signal layers from M4 up; nets made special kept their guides through a
  second global route.
* The platform's layer values give M2 and M3 3.9 and 3.1 times M6's
  resistance per um, and 2.3 and 1.8 times M4's.

Change (commit 7bec150): the first repair session lists the signal nets
whose pins span at least 40 um, that have no wire or at least 20 um of wire
below M4, and that lie on a path under 60 ps of setup slack or have a load
over 250 ps of slew at SS after the setup repair. The route session routes
those nets globally first, alone, with the signal layers from M4 up, and
then the other nets with the flow's layers while the listed nets keep their
guides. The keep-out ring round the trunk and the re-route of the trunk's
neighbours now cover M7 as well as M6. On round 3 the list held 226 nets
at 30 ps and 898 at 60 ps.

Round 4 (variant ``eco_4``, ``make top-eco TOP_ECO_ROUNDS=4`` with the
partition's ECO database as ``make signoff`` sets it, 21:26 to 23:08 UTC,
at commit 7bec150; rounds 1 to 3 stand from the earlier commits):

* slow_func: start setup -26.04 ps at SS on round 3's extraction; 7
  crossings, 4 slew buffers on 28 nets, 1 buffer removed, 6 cells resized
  (5 threshold swaps): +20.05 ps on the estimate. 887 nets listed (840 on
  784 paths under 60 ps, 47 over 250 ps of slew).
* Hold: no violation in any of the four sessions (+5.03 ps at FF with the
  margins).
* route: 11 cells added, changed or moved; 912 nets routed again (887
  listed, 12 beside the trunk on M6 and 8 on M7, 311 keep-out
  obstructions). The first global route gave the listed nets 74,812 um of
  guides, 4,785 um on M1 to M3 (the pins' stacks). Detailed route 8,465,
  218, 99, 10, 11, 4, 4 and 0 violations, 62.0 min in the router; after
  it, no net within the trunk rule's spacing on M6 or M7, and the listed
  nets' wires are 66,068 um, 2,424 um of them on M1 to M3.
* ``top_timing.tcl`` on round 4 (flow extraction, functional mode, SS):
  setup -17.0 ps, 1 of 25,463 ``clk_core`` endpoints; the down-bus inputs
  behind the crossing repeaters no longer appear among the worst
  (next: ``u_ckpt.restore_counts[4]`` +16.8 ps, ``u_chan2/dn_data[111]``
  +18.1 ps). The failing path is a configuration bit broadcast along the
  north partitions' edge::

    Fanout    Cap   Slew  Delay   Time   Description
                          494.1  494.1   clock network delay (propagated)
         3    4.2   56.4   82.1  576.2 v cfg_t_pulse[3]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
         2   20.5   95.6   49.5  625.7 ^ _30997_/Y (INVx4_ASAP7_75t_R)
         3   13.0   43.7   83.8  709.5 ^ place37768/Y (BUFx6f_ASAP7_75t_R)
         1   23.9   87.3   67.2  776.7 ^ place37767/Y (BUFx5_ASAP7_75t_R)
         2   14.5  120.3  119.8  896.5 ^ place37766/Y (BUFx2_ASAP7_75t_R)
         1   17.3  144.3  116.0 1012.5 ^ place37765/Y (BUFx2_ASAP7_75t_R)
         2   13.3  110.8  119.6 1132.0 ^ place37764/Y (BUFx2_ASAP7_75t_R)
         1   17.8  147.2  114.0 1246.1 ^ place37763/Y (BUFx2_ASAP7_75t_R)
         1    8.1   70.8  106.4 1352.5 ^ place37762/Y (BUFx2_ASAP7_75t_R)
                   71.8    4.9 1357.4 ^ u_chan3/cfg_t_pulse[3] (msch_chan)
                          251.8 1362.8   clock network delay (propagated)
                                -17.0   slack (VIOLATED)

  Five of its nets were listed and routed again: ``net37762`` to
  ``net37764`` now run 53 to 72 um of M4 each, where on round 3
  ``net37762`` and ``net37764`` ran 69.8 and 73.0 um of M2. The five BUFx2
  stages from the placement's repair drive 33 to 72 um each at 106 to
  120 ps. Why the path lost slack against round 3 has not been
  established.
* The layout picture of round 4 is
  runs/images/yuma_msch_signoff_3_eco_4.png.

``signoff run signoff/yuma_msch.toml --record -j 12`` on round 4 was
started at 02:02 UTC on 29 December, with ``make sim``, then ``make -k
checks`` (from 02:18 UTC) and ``make sim-scan-bad`` (from 02:42 UTC)
beside it. At 02:58 UTC:

* Sign-off, checks ended so far: slack fails on the path above alone
  (setup -17.0 ps at SS in functional mode, 1 of 26,365 endpoints; the
  other 41 items, hold included, pass). electrical passes on every pin
  (no slew over 320 ps) and fails only on its pending row, which names
  round 2's slew misses and must go; the row is removed. parasitics,
  power, corners, macros, rtl, mutants, IR drop, LVS, equivalence,
  gate-level simulation, bench, coverage, crossings, grid, placement,
  structure, design and size pass. Routing, DRC, clocks and record had
  not ended.
* ``make sim`` passes on round 4's netlists: four-state reset 22 of 22 on
  the RTL and the netlists, divider phase 66 of 66 on both, scan flush
  17 of 17 in the partition and 148 of 148 at the top (67,299 of 67,299
  scan flops in chains).
* ``make sim-scan-bad`` passes: the scan flush fails on its case (16
  passed, 1 failed in the partition, as the rule expects).
* ``make -k checks`` was in its shift-mode flat timing.

Fifth working session: round 5 and the top's sign-off
======================================================

The build folder survived again, with rounds 1 to 4 and ``eco`` linked to
round 4. Round 4's sign-off run of the fourth session had in fact ended its
routing check before the stop: it passed every item and failed only on its
pending row, so that row and the slack and record rows left signoff/pending
ahead of round 5's sign-off run (commit be912f3).

Round 5 (variant ``eco_5``, ``make top-eco TOP_ECO_ROUNDS=5`` with the same
partition database, 03:49 to 05:34 UTC on 29 December, at commit 23124c3):

* slow_func: start setup -17.03 ps at SS on round 4's extraction; 1 clock
  repeater (``dn_tag[25]``, 68.2 ps of clock slew), 2 crossings, 12 slew
  buffers on 16 nets, 3 threshold swaps: +21.37 ps on the estimate. 47 nets
  listed (45 on 316 paths under 60 ps, 2 over 250 ps of slew).
* Hold: 2 hold buffers at FF in functional mode (+5.04 ps with the
  margins); none in the other sessions.
* route: 39 cells added, changed or moved; 102 nets routed again (47
  listed, 12 beside the trunk on M6 and 2 on M7, 311 keep-out
  obstructions). Detailed route 1,805, 68, 24, 1, 1 and 0 violations,
  55.8 min in the router at 6 threads; after it, no net within the trunk
  rule's spacing on M6 or M7, and the listed nets' wires are 3,963 um,
  398 um of them on M1 to M3.
* The layout picture of round 5 is
  runs/images/yuma_msch_signoff_3_eco_5.png.

``signoff run signoff/yuma_msch.toml --record -j 11`` on round 5 was started
at 05:39 UTC at commit be912f3, with ``make sim``, ``make -k checks``,
``make views`` and ``make sim-scan-bad`` beside it:

* slack passes, 42 of 42 items: setup +22.7 ps at SS
  (``u_spine_dn.west_data[251]`` to ``u_chan1``), +145.6 ps at TT and
  +192.0 ps at FF in functional mode; hold +2.2 ps at FF
  (``u_spine_dn.west_data[130]`` to ``u_wbuf4.u_sram.u_ram``), +16.6 ps at
  SS, both modes.
* electrical passes every item (13 of 13); parasitics, corners, macros,
  equivalence, RTL, mutants, power, LVS, gate-level simulation, bench,
  coverage, crossings, grid, placement, structure, design and size pass;
  static IR drop 0.99% on VDD.
* routing passes every item (no M6 or M7 spacing violation at the trunk),
  DRC passes (3 of 3 items, all windows, 4,312 s), clocks, exceptions,
  constrained and sdc pass. The record check wrote 17 figures to
  runs/signoff.csv. The run ended with SIGNOFF PASS, 29 passed (not
  applicable: frozen, antenna, rebuilt, faults, record).
* ``make sim`` passes on round 5's netlists: four-state reset 22 of 22 on
  the RTL and the netlists, divider phase 66 of 66 on both, scan flush
  17 of 17 in the partition and 148 of 148 at the top.
* ``make sim-scan-bad`` passes: the partition's scan flush fails on its
  case (16 passed, 1 failed), as the rule expects.
* ``make views`` passes: 37 items, every view present and whole.
* ``make -k checks`` (run again once sign-off had written its report, which
  check-ir reads) fails on flat timing alone: setup -1.2 ps at SS in
  functional mode (total -2.4 ps) at ``u_chan1/mask[251]``, the path from
  ``u_spine_dn.west_data[251]`` whose partition input the sign-off reads at
  +22.7 ps. Flat, the launching register's clock arrives at 488.7 ps and
  the capturing one at 395.8 ps; the path holds three top hold buffers
  (98.5 ps) and one in the partition (``hold7682``, 115.7 ps). Hold +16.6 ps
  at SS and +1.2 ps at FF, shift mode +15.6 and +1.3 ps. Clocks pass
  (``clk_core`` through the hierarchy 93.6 ps at SS and 70.1 ps at FF,
  insertion 493.4 ps), crossing skew passes in all eight partitions (worst
  63.8 ps through the hierarchy at ``u_chan7``) and for the top's
  ``clk_reg`` pairs (-18.2 and -7.2 ps at SS, 25.8 and -25.2 ps at FF),
  Vt (top 3.8% SLVT), IR drop (0.291% + 1.102%), clock slew and
  utilization (51.3% at entry) pass.
* ``make -k checks-bad`` passes: each check fails on its case.

Status at the time of this record
=================================

At 07:45 UTC on 29 December both levels are signed off on the present RTL
and constraints: the partition by its run of the third session and the top
by round 5's run (SIGNOFF PASS, 29 checks, with ``--record``). The
project's flat timing misses by 1.2 ps at SS on one down-bus path into
``u_chan1``, and stays in signoff/pending. ``make signoff`` has not run
from one commit to its end: the top's rounds ran at commits 4b59705 to
23124c3 in one build folder.

Sixth working session
=====================

The machine was replaced before the sixth working session, and the build
folder did not come back: the databases of both levels, rounds 1 to 5, the
extractions, the sign-off reports and the hand-off views written from
round 5 are gone, with the logs. What stands of this run is this record,
its pictures, and the figures that the two sign-off runs with ``--record``
wrote to runs/signoff.csv. Nothing above was measured again.

The two bench runs of the mends were run once more on the RTL before each
mend, with the present bench (``signoff run signoff/yuma_msch.toml --only
bench -j 2`` in two copies of commit 89e6931, each with one file taken back
to the parent of its mend's commit):

* ``rtl/msch_sched.sv`` as before commit 9351f43: bench fails, 6 of 16
  runs pass. ``test=write_under_reads`` fails with "channel 2: no VERIFY of
  bank 7 within 27 clk_ca cycles of its PULSE"; the die model's bound stops
  nine other runs in the same way, ``test=read_halves`` among them.
* ``rtl/msch_chan_out.sv`` as before commit e2e84b9: bench fails, 15 of 16
  runs pass. ``test=read_halves`` alone fails with "channel 3: write tag 112
  kind 2 left between the two halves of read tag 115".
