=======================================================
Run record: top ECO 4 (ECO rounds on run top_route_8)
=======================================================

The top ECO on the routed database of run top_route_8 (the trunk at 96 nm,
``base/6_final.odb`` with the flow's extraction ``6_final.spef``), with the
signed-off partition of run chan_eco_3, in a worktree of its own with a copy
of run top_route_8's build folder. Before it, two causes were read on run
top_eco_3's databases.

Flat timing against the partition views
========================================

Run top_eco_3's flat check failed setup at SS by -68.7 ps at
``u_chan7/resume_wait[6]``, where the top's sign-off through the partition
views read -17.3 ps at another endpoint. A probe in ``sta`` (commit 1e08df7,
4 threads) reported the path both ways on the fourth round's sign-off netlist
and SS extraction.

.. list-table:: The path from ``cfg_resume_wait[6]`` to ``u_chan7``, SS
   :header-rows: 1

   * - Figure
     - Flat (both netlists)
     - Top with the partition's view
   * - Arrival at the partition pin
     - 1,331.7 ps, slew 744.5 ps
     - 1,331.6 ps, slew 744.5 ps
   * - Behind the pin
     - hold buffer 132.2 ps at 744.5 ps of input slew, input buffer 34.0 ps,
       hold buffer 39.9 ps, library setup 28.7 ps
     - scalar setup arc of -61.6 ps to the ``clk_core`` pin
   * - Slack
     - -68.7 ps
     - +50.6 ps

The net ``net25958`` (a BUFx5 driving three partition pins, 56.0 fF) brings
744.5 ps of slew to the pin. ``write_timing_model`` gives each input's setup
and hold as single values, taken at the edge of the partition SDC's BUFx4
driver; the partition's first cell takes 98 ps more at 744.5 ps than it did
there. The views had no slew limit on their inputs, so neither the top's
repairs nor sign-off's slew check saw such nets: on the same extraction,
1,092 of the 3,264 partition input pins read over 150 ps and 247 over
320 ps (worst 1,178.6 ps at ``u_chan3/cfg_pulse_limit[0]``); the SRAM
inputs stayed at or under 217.2 ps. From commit d67f045 every partition input
but ``clk_core`` carries a ``max_transition`` of 150 ps in the views
(top_chan_views.tcl), which keeps the first cell within about 15 ps of the
view.

Stale parasitics in the repair sessions
=======================================

Each repair session read the round's routed extraction whole after its own
steps. A net that the extraction holds then kept its routed wire after the
repairs had split its loads off: ``dn_data[1474]``, whose AO21x2 driver
now reaches a new buffer 15 um away, carried 27.62 fF from the old route
against 2.54 fF estimated, and the first session's slack read -119.8 ps
after legalization where the setup repair had ended at +20.3 ps (a probe on
this run's first round; with the placement estimate for every net it read
+17.7 ps). From commit 11966f7 each repair session drops from the extraction
every net whose pins or their cells' places changed since the round's routed
database (``spef_drop_nets.py``, FLW-0854) and estimates those.

Partition inputs in the ECO
===========================

With the views' limit, repair_design buffered the partition inputs in the
first round below, but left ``test_mode`` (a constant in both modes) at up
to 739 ps at seven partitions. From commit ed2d4a6 the data repeaters
(FLW-0846/0847) take the partitions' inputs against 135 ps, on the line to
the pin's centre; the SRAMs' inputs stay with repair_design.

A first session of this code, tried alone on run top_route_8 (not a round):
1,917 repeaters for 1,429 loads, then 491 buffers from repair_design, setup
+20.3 ps after the setup repair and +3.5 ps after legalization (both from
the session's parasitics), with 2 partition pins over 150 ps left (245.0 ps
at ``u_chan0/dn_data[53]`` and 220.9 ps at ``u_chan6/cfg_pulse_limit[0]``).

Rounds
======

Each round is ``make -f flow/top.mk top-eco`` in the worktree, the earlier
targets given by ``-o``, with 4 threads for the repair sessions and 8 for
the route. Rounds 1 to 4 ran at commit d67f045 (the views' limit, and
neither the filtered extraction nor the partition inputs' repeaters); the
fourth round's variant was then renamed ``eco_4`` and a fifth round ran with
``TOP_ECO_ROUNDS=5`` at commit bce4ffe; after its sign-off (below), a copy of
the build folder in a second worktree took the fifth round as ``eco_5`` and
ran a sixth with ``TOP_ECO_ROUNDS=6`` at commit 40a87fa (6 threads for the
route). Start figures are on the last
round's routed database and the flow's extraction (setup at SS from the
first session, hold at FF from the third); the first session's figures are
its own.

.. list-table:: ECO rounds on run top_route_8
   :header-rows: 1

   * - Round (variant, commit)
     - Start (setup SS / hold FF)
     - First session
     - Hold sessions
     - Route session
   * - 1 (eco_1, d67f045)
     - -44.4 / -21.5 ps
     - 6 clock repeaters for 4 register clock pins; 256 data repeaters for
       232 loads; slew: 1,543 misses, 2,348 buffers on 1,535 nets, 55
       resized; setup: 7 buffers, 141 threshold swaps, 3 buffers removed,
       +20.3 ps
     - 2 + 834 + 8 hold buffers
     - 5,397 cells, 5,954 nets; 24,141 -> 941 -> 649 -> 16 -> 1 -> 1 -> 0
       violations, 17.7 min, 18.3 GB peak
   * - 2 (eco_2, d67f045)
     - -32.6 / -3.1 ps
     - 17 data repeaters for 15 loads; slew: 81 misses, 76 buffers; setup:
       22 threshold swaps, 2 buffers removed, +20.8 ps
     - 109 + 1 hold buffers
     - 471 cells, 401 nets; 1,996 -> 66 -> 50 -> 0, 13.3 min, 22.4 GB peak
   * - 3 (eco_3, d67f045)
     - +3.4 / -7.6 ps
     - 3 data repeaters; slew: 17 misses, 4 buffers; setup: 6 buffers, 12
       threshold swaps, 1 clone, +20.3 ps
     - 51 hold buffers
     - 155 cells, 130 nets; 539 -> 45 -> 49 -> 14 -> 14 -> 0, 13.3 min
   * - 4 (eco_4, d67f045)
     - +19.9 / +1.4 ps
     - 2 data repeaters; slew: 15 misses, 1 buffer; setup: 1 threshold swap,
       +20.5 ps
     - 2 hold buffers
     - 10 cells, 10 nets; 203 -> 5 -> 5 -> 0, 12.2 min
   * - 5 (eco, bce4ffe)
     - +20.5 / +5.1 ps
     - 29 data repeaters for 11 loads, all at partition inputs:
       ``test_mode`` at all eight partitions (179.3 to 835.3 ps before),
       ``scan_en`` at ``u_chan5`` and two ``scan_in`` pins of ``u_chan0``,
       and one earlier repeater's input at 288.1 ps; no slew, setup or hold
       repair needed
     - none
     - 37 cells, 36 nets; 548 -> 3 -> 2 -> 0, 12.9 min, 17.0 GB peak

   * - 6 (eco, 40a87fa; in a second worktree with a copy of the build
       folder, the fifth round renamed ``eco_5``)
     - +19.7 / +5.1 ps
     - 3 data repeaters for 3 loads: ``u_chan0/scan_in[4]`` and ``[5]``
       (213.8 and 213.1 ps) now beside the pin, outside the partition, and
       one earlier repeater's input at 338.8 ps; slew: 1 buffer; setup
       +22.2 ps
     - none
     - 9 cells, 9 nets; 270 -> 8 -> 5 -> 0, 15.7 min on 6 threads, 16.5 GB
       peak

The first round did most of the work: 5,397 cells and 5,954 nets, routed
clean in 17.7 min. The setup repair's own figure stayed near +20 ps in every
round, and the routes came out 52.9, 17.4 and 0.4 ps slower than it in
rounds 1 to 3 and equal in round 4; from round 3 on the start held setup.

Sign-off on the fifth round
===========================

``signoff run signoff/yuma_msch.toml -j 8 --record`` in the worktree (a
link to the lock folder beside it, so lock passed), started 19:16 UTC. The
process was killed by the kernel for memory at about 19:35 UTC, while two
detailed routes of other ECO runs (about 16 GB each) ran beside it; no
verdict was written. The checks that had ended:

.. list-table:: Sign-off of the fifth round, checks ended before the stop
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, bench, grid, crossings,
       coverage, equiv, macros, parasitics, gatesim, corners, power, rtl
     - pass
   * - slack
     - every item of setup and hold passes in both modes at SS, TT and FF;
       the check failed only on the pending row of run top_eco_3's setup
       miss (removed)
   * - electrical
     - slew: 3 pins over at SS, 2 at TT and FF, in both modes, among them
       ``u_chan0/scan_in[4]`` at 213.8 ps and ``u_chan0/scan_in[5]`` at
       213.2 ps against the views' 150 ps; capacitance passes

Clocks, routing, drc, lvs, ir, mutants, levels and goals had not ended.

On the fifth round's final netlist (``eco/6_final.v``) with run chan_eco_3's
partition: ``make -f flow/sim.mk sim-dividers SIM_DESIGNS=netlist`` 66 of 66
(735 s), ``sim-scan SIM_SCAN_LEVELS=top`` 73 chains, 148 of 148 (241 s),
``sim-reset SIM_DESIGNS=netlist`` 22 of 22 (142 s).

Sign-off on the sixth round
===========================

``signoff run signoff/yuma_msch.toml -j 8 --record`` in the second worktree
at commit 9b8cc9b (the pending rows of run top_eco_3's setup miss and trunk
spacing removed), from 20:03 to 20:48 UTC, with nothing else heavy beside
it. Layout picture: ``runs/images/yuma_msch_eco_4.png``.

.. list-table:: Sign-off of the sixth round
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, bench, design, grid, crossings,
       coverage, equiv, parasitics, corners, power, macros, gatesim, rtl,
       lvs, ir, clocks, constrained, exceptions, sdc, mutants, levels, goals
     - pass
   * - slack
     - pass, every item: setup +22.2 ps at SS (``u_spine_dn.west_data[195]``
       to ``u_chan1``), hold +5.0 ps at FF, in both modes
   * - electrical
     - slew at SS, both modes: ``eco_wire_rep_259_1/A`` 327.7 ps and
       ``eco_wire_rep_263_1/A`` 324.4 ps against 320 ps, the repeaters that
       this round put beside ``u_chan0``'s scan inputs; their drivers, the
       fifth round's repeaters, stand about 76 um away on the far side of
       the partition; every partition input passes against the views'
       150 ps
   * - routing
     - 25 M6 spacing violations between trunk nets (``clk_trunk_centre_out``,
       ``clk_trunk_east_out``, ``clk_trunk_feed1_out``, ``clk_trunk_feed2_out``,
       ``clk_trunk_tap1_out``, ``clk_trunk_west_out``) and the nets beside
       them at y = 149.4 to 150.0 um: the trunk rule's 64 nm against the
       LEF's 72 nm beside a wire over 32 nm wide; sign-off holds a rule's
       nets to the LEF's spacing
   * - drc
     - pass in the 366 of 1,830 windows that the deck read (ended 43 min
       into the run)
   * - record
     - N/A: the run wrote its 17 figures to runs/signoff.csv (copied to the
       repository)

Verdict: SIGNOFF FAIL, 27 checks passed; failed routing and electrical.

The flow's trunk rule now keeps 72 nm (commit after this run); the trunk
must be routed again with it.

A probe in OpenROAD on sign-off's database and SS extraction of this round
swapped the two slow loads' drivers to SLVT cells of the same outline
(``wire44960``, BUFx6f, and the port buffer ``input1138``, BUFx3; no wire
changes): the two pins then read 310.1 and 293.7 ps against 320 ps, and the
worst setup (+22.2 ps) and the session's hold figure stayed as they were.
The swap was not applied to the database; it is the ECO step for these two
pins.

Checks and simulations on the sixth round
=========================================

In the second worktree, with run chan_eco_3's partition and sign-off's
netlists and extraction of the sixth round:

* ``make -k -j1 -f flow/checks.mk check-flat-timing check-clocks
  check-crossing-skew``: flat setup passes (+10.5 ps at SS in functional
  mode at ``u_chan7/mask[808]``; run top_eco_3 had -68.7 ps); flat hold
  fails at FF by -2.2 ps in functional mode at
  ``u_spine_up.merge_data[309]`` (-9.9 ps in all) and by -8.5 ps in shift
  mode with ``scan_en`` free at ``u_host_in.in_data[146]/SE`` (-200.3 ps in
  all). Clocks pass: ``clk_core`` 519.9 ps at SS and 366.0 ps at FF through
  both levels (limit 595 ps), skew through the hierarchy 96.3 ps at SS and
  90.0 ps at FF (limit 100 ps, budget 95 ps), skew in each partition
  27.2 ps at most. Crossing skew passes in all eight partitions: worst
  25.1 ps in a partition (FF) and 57.9 ps through the hierarchy (SS,
  ``u_chan3``, ``clk_core`` to ``clk_ca``); tables in doc/tables
  (``make doc-tables``).
* On the sixth round's ``eco/6_final.v``: ``sim-dividers
  SIM_DESIGNS=netlist`` 66 of 66 (417 s), ``sim-scan SIM_SCAN_LEVELS=top``
  73 chains, 148 of 148 (248 s), ``sim-reset SIM_DESIGNS=netlist`` 22 of 22
  (132 s).
