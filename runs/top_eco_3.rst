======================================================
Run record: top ECO 3 (ECO rounds on run top_route_7)
======================================================

The top ECO on the routed database of run top_route_7
(``base/6_final.odb`` and the flow's extraction ``6_final.spef``), with the
signed-off partition of run chan_eco_3, in a worktree of its own with a copy
of run top_route_7's build folder. Before it, sign-off's timing group ran on
run top_route_7's database as it stood, to see every miss at once.

Sign-off's timing group on run top_route_7 (before the ECO)
===========================================================

``signoff run`` with ``--only timing -j 4`` on a copy of the configuration
that names run top_route_7's ``base/6_final.odb`` and ``6_final.gds``
(SIGNOFF PARTIAL, 22 min): corners, parasitics, sdc, constrained and
exceptions pass; slack, clocks and electrical fail.

.. list-table:: Sign-off timing of run top_route_7 before the ECO
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, func, SS
     - -46.0 ps, 50 of 26,365 endpoints
     - ``u_spine_dn.west_valid`` to ``u_chan0/dn_data[224]`` (as the flow's
       extraction read it)
   * - hold, func, FF
     - -17.2 ps, 224 endpoints
     - ``u_regs.fe_wdata[10]`` to ``cfg_resume_wait[10]``
   * - hold, shift, FF
     - -11.4 ps, 157 endpoints
     - ``u_spine_dn.west_data[224]`` to ``u_wbuf0`` ``wd_in[224]``
   * - clock slew, TT
     - 242.2 ps against 60 ps, 2 of 10,255 register clock pins
     - ``u_regs.resume_q[7]``, 95.6 um from the tree net that clocks it, no
       clock buffer within 60 um
   * - port skew, TT and FF
     - 58.2 and 63.5 ps against 55.6 ps, 1 of 568 port registers
     - the same register
   * - slew, SS
     - 82 pins over 320 ps, worst 476 ps
     - ``scan_repeater_378/A``

Setup by class at SS on the flow's extraction (a probe of the paths within
100 ps of failing, ``find_timing_paths`` one path an endpoint): from the top
into the partitions 44 endpoints fail (worst -46 ps), from the partitions to
the top 1 (-10 to 0 ps) with 17 more within 10 ps, inside the top 6. The
launch registers of the worst paths (``u_spine_dn``) are clocked at 508 to
510 ps against the top's mean of 473.4 ps, and the partitions' pins at 248
to 256 ps (run top_route_7's record). Shifting the trunk would trade the
first class against the second, so the ECO repairs the paths.

Changes to the ECO
==================

* Legalization moves only what the repairs added or resized: every other
  placed cell is locked around ``detailed_placement`` (FLW-0834). In the
  trial of session 9 about 1,200 new cells had moved about 3,900 others.
* The setup repair may take SLVT cells (FLW-0835); hold repair takes none.
* Register clock pins over 60 ps of slew at SS on the extraction get SLVT
  repeaters every 40 um along the straight line from their driver
  (FLW-0836..0839, ``TOP_ECO_CLOCK_SLEW``, ``TOP_ECO_CLOCK_SPAN``); the
  partitions' and SRAMs' clock pins are left to the trunk.
* The route session routes every net without wires (FLW-0840), takes a full
  global route after the touched nets lose their wires and stops on a net
  with neither wires nor guides (FLW-0842, FLW-0843).
* Rounds (``TOP_ECO_ROUNDS``, default 2): the second round repairs on the
  first round's own extraction; the last round is the flow variant ``eco``.

Attempts
========

.. list-table:: ECO attempts on run top_route_7 (commits of this worktree)
   :header-rows: 1

   * - Attempt
     - Commit
     - Result
   * - 1
     - c3530b6 (locked legalization)
     - repairs as in session 9 (setup -18.2 ps, 821 + 9 hold buffers);
       2,650 nets routed again (5,850 in session 9), 6,161 -> 0 violations
       in 20 min, then FLW-0792: nets left unrouted; no database. Read then:
       one net without wires outside the touched set (net21555, guarded
       since 6a5bfd5 by FLW-0840); attempt 3 showed the wider cause
   * - 2
     - 42fb493, 9dc7e10 (SLVT, clock repeaters)
     - first session stopped on ODB-0372 at ``u_chan0/clk_core`` (the
       repeater step took a partition's clock pin); then on FLW-0836 (a
       look-up by the unescaped pin name)
   * - 3
     - 6bcb31a
     - setup +10.15 ps after the first session with 4 buffers and 32 cells
       resized (31 to SLVT); 6 clock repeaters for 4 register clock pins;
       routed, then FLW-0792 again: 1,211 nets, all made by the repair
       sessions, had neither wires nor guides after the incremental global
       route; a full global route of the kept database routed them in 17 s
   * - 4
     - dcbfbbc, then later commits for later rounds (below)
     - the rounds below

Rounds
======

Each round is ``make -f flow/top.mk top-eco`` with the earlier rounds' GDS
given by ``-o``, 4 threads for the repair sessions and 8 for the route
(10 in round 4, 6 in the trial of round 5). Figures at the start of a round are on the last round's
routed extraction; "after" figures are the repair sessions' own, with the
placement estimate for the nets they made.

.. list-table:: ECO rounds on run top_route_7
   :header-rows: 1

   * - Round (variant, commit)
     - Start (setup SS / hold FF)
     - First session
     - Hold sessions
     - Route session
   * - 1 (eco_1, dcbfbbc)
     - -46.0 / -21.9 ps
     - 6 clock repeaters (BUFx4, 4 pins); slew: 369 buffers on 428 nets,
       53 resized; setup: 4 buffers, 32 resized (31 threshold swaps), +10.15 ps
     - 2 + 821 + 9 hold buffers, +5.0 ps
     - 3,133 cells, 2,596 nets; 13,147 -> 666 -> 439 -> 20 -> 1 -> 1 -> 0
       violations, 16.8 min on 8 threads, 18.0 GB peak
   * - 2 (eco_2, dcbfbbc)
     - -41.7 / -3.7 ps
     - slew: 20 buffers, 4 resized; setup: 1 buffer, 99 threshold swaps,
       +10.28 ps
     - 95 + 1 hold buffers, +5.0 ps
     - 413 cells, 408 nets (the swapped cells' nets among them); 0
       violations, 13.7 min, 19.5 GB peak
   * - 3 (eco_3, 267a7e9)
     - -61.3 / +6.4 ps
     - the 6 clock repeaters resized to BUFx12f; slew: 3 buffers, 1 resized;
       setup: 4 threshold swaps, +11.61 ps
     - 7 hold buffers, +5.0 ps
     - 34 cells, 43 nets; stopped on DRT-1231 at
       ``u_host_out.g_buffer[0].g_entry[0].tag_q[9]/D``, run again by the
       make target with that pin's net (44 nets): 0 violations, 15.0 min
   * - 4 (eco; first session at bfa9132, the others at bd21640 with the
       same repair code)
     - -35.0 / +6.1 ps
     - ``u_regs.resume_q[7]``'s repeater chain moved one tree level up
       (42.9 ps after the mean at SS by the session's own measure, 3.5 ps
       before it after the move); 10 data repeaters for 8 loads over 288 ps;
       slew: 2 buffers, 1 resized; setup: 20 threshold swaps, 2 pin swaps, 1
       buffer removed, +20.11 ps
     - 2 hold buffers, +5.0 ps
     - 33 cells, 35 nets; 423 -> 9 -> 7 -> 0 violations, 13.0 min on 10
       threads, 17.5 GB peak; the trunk's M6 and M7 wires widened in place
       from 64 to 96 nm (FLW-0851, since taken out)

Round 3's start (-61.3 ps, on round 2's routes) came from a configuration
net into ``u_chan3/cfg_pulse_limit[0]`` whose route after round 2 carried
83.9 fF and 1,563.6 ps of slew at the partition pin; round 4's start
(-35.0 ps, on round 3's routes) from ``u_chan4/dn_half``, where round 3 had
swapped cells of the path to SLVT and their nets were routed again, one of
them growing from 31.4 to 36.5 fF. A swap between the kit's threshold
flavours keeps outline and pin shapes, so since 2d7848f such a cell stays
locked and its nets keep their wires.

Sign-off on the rounds
======================

* Round 1 (``--only timing``, 4 threads): setup -41.7 ps at SS (9
  endpoints, ``u_spine_dn.west_valid`` to ``u_chan1/dn_data[33]``), hold
  -3.7 ps at FF (2 endpoints, ``u_wbuf3`` ``ce_in``), 30 pins over the slew
  limit at SS (worst ``scan_out_72_buffer/A``, 585.8 ps), clock slew passes;
  port skew 74.5 ps at SS, 62.3 ps at TT and 56.1 ps at FF at
  ``u_regs.resume_q[7]`` (limit 55.6 ps).
* Round 2 (whole run, 6 threads, SIGNOFF FAIL, 64 min for drc): 24 checks
  pass, among them bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, lvs, power, ir,
  sdc, constrained, exceptions, corners, parasitics, levels and goals.
  Fail: slack (setup -61.3 ps at ``u_chan3/cfg_pulse_limit[0]``, 2
  endpoints; hold passes at +3.0 ps), electrical (2 pins: ``wire36818/A``
  345 ps, ``wire41638/A`` 321 ps, limit 320 ps), clocks (port skew at
  ``u_regs.resume_q[7]`` as above), record (the figures of run top_route_2
  stand in runs/signoff.csv) and drc: rule M6.W.3 (a width across an M6
  wire that is an even multiple of the 32 nm minimum) at 8 places near the
  spine's middle line, at (264.88, 149.52), (265.10, 149.52) and (397.34,
  149.46) um among them, in the 366 of 1,830 windows that the deck read. The
  trunk's rule of double width (64 nm) is the cause; the flow's rule is now
  96 nm (981cb9d). The fourth round widened the routed trunk's wires in
  place (bd21640), which its sign-off run showed to be wrong (below);
  taken out at 6bb43ff.
* Round 4 (whole run, ``signoff run signoff/yuma_msch.toml -j 8 --record``
  in the worktree, started 14:16 UTC; the worktree has no lock folder beside
  it, so lock read N/A there): layout picture
  ``runs/images/yuma_msch_eco_3.png``.

  .. list-table:: Sign-off of the fourth round
     :header-rows: 1

     * - Check
       - Result
     * - size, structure, placement, design, crossings, grid, coverage,
         bench, equiv, macros, power, parasitics, corners, gatesim, rtl,
         lvs, ir, constrained, exceptions, sdc, mutants
       - pass
     * - electrical
       - every item passes; the check failed only on the pending row of run
         top_route_2's misses, which nothing fails under any more (row
         removed)
     * - clocks
       - every item passes (port skew and clock slew at every corner); the
         check failed only on its stale pending row (removed)
     * - slack
       - setup -17.3 ps at SS, 1 of 26,365 endpoints:
         ``u_spine_dn.west_kind[1]`` to ``u_chan4/dn_half``; hold passes
     * - routing
       - 60 spacing violations on M6 and 7 on M7 between trunk nets and
         other nets (``_01429_`` and ``clk_trunk_west_out`` at 148.508,
         149.984 um, ``clk_trunk_tap0_out`` and ``u_wbuf4.ram_rd[78]`` at
         132.800, 130.160 um among them): the in-place widening brought the
         trunk's edges within the layers' spacing of wires that the router
         had placed closer than the rule's spacing
     * - drc
       - pass in the 366 of 1,830 windows that the deck read (44.6 min):
         M6.W.3 is gone with the widened trunk
     * - levels, goals
       - pass
     * - record
       - N/A: the run wrote its 17 figures to runs/signoff.csv (copied to
         the repository), which held run top_route_2's

  Verdict: SIGNOFF FAIL, 24 checks passed; failed routing, and clocks and
  electrical on their stale pending rows alone; open slack. With the
  pending rows as the repository now holds them (electrical and clocks rows
  removed, a routing row added) the same results would read SIGNOFF OPEN.

  The routing failure is this round's own doing: the router had kept the
  rule's 64 nm from the trunk's edges only where its own cost model asked
  for it, so a wire widened after routing is no safe fix. The trunk must be
  routed again with the 96 nm rule (a fresh detailed route, or an ECO step
  that routes the trunk nets again within their band), which no run has
  done yet.

Checks and simulations on the fourth round
==========================================

In the worktree, with run chan_eco_3's partition:

* ``make -k -j4 -f flow/checks.mk check-flat-timing check-clocks
  check-crossing-skew`` on sign-off's netlist and extraction of the fourth
  round: clocks pass (``clk_core`` 503.4 ps through both levels at SS and
  350.4 ps at FF, limit 595 ps; skew through the hierarchy 75.6 ps at SS and
  73.5 ps at FF, limit 100 ps, budget 95 ps; skew in each partition 27.2 ps
  at most); crossing skew passes in all eight partitions (tables in
  doc/tables, ``make doc-tables``); flat timing fails on one item: setup
  -68.7 ps at SS in functional mode at ``u_chan7/resume_wait[6]``
  (-4,436.0 ps in all), while every hold item passes (worst +2.4 ps at FF)
  and shift mode passes. The flat setup miss lies on a path that the
  partition's timing view does not show to the top (the top's sign-off
  reads -17.3 ps); it was not read further.
* ``make -f flow/sim.mk sim-dividers SIM_DESIGNS=netlist SIM_SEEDS=1,2,3``
  with the fourth round's ``6_final.v``: 42 of 42 (430 s); ``sim-scan
  SIM_SCAN_LEVELS=top``: 73 chains, 148 of 148 (270 s); ``sim-reset
  SIM_DESIGNS=netlist``: 22 of 22 (141 s).

Fifth round (trial)
===================

A fifth round in a worktree of its own (links to the earlier rounds, a copy
of the fourth), with ``TOP_ECO_SETUP_MARGIN=40``, stopped twice in its first
session's setup repair with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``: once in a pin swap (ca5f851), then, with
pin swaps left out (``-skip_pin_swap``, e97564c), in a clone move. The rounds before had swapped pins and inserted and removed buffers
without a fault. Not explained; no fifth-round database exists.

Detailed route with the 96 nm trunk rule (trial, run top_route_8)
==================================================================

At 15:00 UTC, in a worktree of its own at commit 72e05db (the flow's trunk
rule at 96 nm), run top_grt_10's global route (copied from run top_route_7's
build folder) went into ``make -f flow/top.mk <earlier targets by -o>
top-final TOP_CORES=4 TOP_ROUTE_CORES=8``: 10 nets on the rule (FLW-0787).
Detailed-route violations by pass: 25,615; 5,105; 3,638; 642; 486; 419;
406; 337; 297; 91; 21; 21; then 3 in passes 12 to 20, 2, 1 in passes 22 to
27, and 0 after pass 28 (43.1 min on 8 threads, 15.9 GB peak), against
run top_route_7's 25,383; 5,150; 3,397; ... 0 after 37 passes with the
64 nm rule. The trunk at 96 nm routes clean. Its final report (extraction)
and GDS were still running at the session's stop, so no timing, ECO or
sign-off figure of this route exists; it is the base for the next ECO
rounds.

Next
====

* Run top_route_8 (the trunk at 96 nm, routed clean): its extraction, ECO
  rounds from one commit, and sign-off.
* The last setup miss (``u_chan4/dn_half``, -17.3 ps) and the flat check's
  setup miss: the ECO's estimate of the nets it changes reads low against
  their routes by 37 to 71 ps on the critical paths; the down-bus launch
  registers sit about 31 ps after the top's mean clock arrival.
* The crash of the repair in a fifth round.
