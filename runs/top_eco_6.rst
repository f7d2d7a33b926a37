==================================================================
Run record: top ECO 6 (rounds 7 and 8 on run top_eco_4's database)
==================================================================

Two more ECO rounds on the sixth round's routed database of run top_eco_4,
in the worktree of that run: the seventh at commit 7edebce on ``eco/6_final``
(renamed ``eco_6``), the eighth at commit bbd0fa3 on the seventh's (renamed
``eco_7``), each by ``make -f flow/top.mk top-eco`` with ``TOP_ECO_ROUNDS``
one higher, so that the new round ran alone, with 4 threads for the repair
sessions and 8 for the route. The partition is run chan_eco_3's, its views
as in run top_eco_4. The starting database had rounds at three commits (run
top_eco_4), so the top's final database comes from five.

Causes read before the round
============================

On the sixth round's databases, with sign-off's extraction (probes in
OpenROAD, not committed):

* Routing: the 25 M6 spacing violations lay between six trunk nets and 13
  other nets at the spine's middle line. A search of every signal net's M6
  and M7 wires and vias within the trunk rule's spacing of a trunk wire
  found exactly those 13 nets at 72 nm, and 15 within 104 nm (72 nm and one
  minimum width).
* Electrical: both slow loads sat south of ``u_chan0`` and their drivers
  north of it (``wire44960`` at y = 294.3 um, ``input1138`` at 295.1 um;
  the partition spans y = 221.7 to 292.1 um). The halfway repeater of the
  sixth round's chain had fallen inside the partition and been legalized
  beside its load. With sign-off's SS extraction, the drivers in place as
  BUFx6f SLVT, BUFx12f, BUFx16f and BUFx24 read 310.1, 301.9, 296.1 and
  291.6 ps at ``eco_wire_rep_259_1/A`` (327.7 ps as built) and 264.3, 257.9,
  253.4 and 249.8 ps at ``eco_wire_rep_263_1/A`` (324.4 ps).
* Flat hold at FF: on the same path, the views read +7.1 ps at
  ``u_spine_up.merge_data[309]`` from ``u_chan7/up_data[53]`` (flat -2.2 ps)
  and +10.9 ps at ``u_host_in.in_data[146]/SE`` from ``scan_en`` in shift
  mode with ``scan_en`` free (flat -8.5 ps). The second difference comes
  from the SDC's port reference: ``at_mean_arrival`` takes the register
  nearest the clock's mean arrival, among all registers of both levels in
  the flat check (293.8 ps at FF on that path) and among the top's own
  registers here. The first was not read further. With the views, paths
  from partition outputs had 18, 42 and 105 endpoints under 10, 15 and
  20 ps at FF, and ``scan_en`` 23, 34 and 46 endpoints under 15, 20 and
  25 ps.

Changes in the seventh round (commit 7edebce)
=============================================

* The route session sets the trunk rule's spacing in the database to the
  flow's 72 nm where it differs and routes again every net with an M6 or
  M7 wire or via within 104 nm of a trunk wire on the same layer; the trunk
  keeps its wires (FLW-0856, FLW-0859).
* A load over its slew limit whose line from the driver crosses a partition
  or an SRAM gets no repeater chain; a buffer that drives it alone becomes a
  BUFx16f (``TOP_ECO_CROSS_CELL``), any other driver gets a BUFx16f beside
  it (FLW-0855).
* At FF, paths through the partitions' 3,112 data outputs take 15 ps more
  hold margin, and paths from ``scan_en`` (shift mode, ``scan_en`` free)
  20 ps more, as minimum delays in the repair sessions only (FLW-0860,
  FLW-0861; the SDC is unchanged).

Seventh round
=============

From 22:18 to 22:46 UTC.

.. list-table:: The seventh round (variant eco, later eco_7)
   :header-rows: 1

   * - Session
     - Result
   * - slow_func
     - start: setup +22.19 ps at SS, hold +6.66 ps at SS; no clock
       repeaters; two crossings: ``input1138`` and ``wire44960`` resized to
       BUFx16f; no chains; repair_design found 9 slew violations and changed
       no cell; no setup violation
   * - slow_shift
     - no hold violation
   * - fast_func
     - hold +5.05 ps, -9.30 ps with the partition outputs' margin; 105
       endpoints, 125 hold buffers; +5.01 ps after
   * - fast_shift
     - with ``scan_en`` free and its margin -9.12 ps, 46 endpoints, 2 hold
       buffers; +5.01 ps after
   * - route
     - 256 cells added, changed or moved; trunk rule spacing 64 to 72 nm on
       M6 and M7, 15 nets beside the trunk; 273 nets routed again (21 of
       them had wires); 1,453 -> 14 -> 6 -> 0 violations, 12.3 min;
       antenna check 0

Sign-off on the seventh round
-----------------------------

``signoff run signoff/yuma_msch.toml -j 8 --record`` in the worktree at
7edebce with the pending rows of electrical and routing removed, from 22:54
to 23:46 UTC, with the simulations and flat checks below beside it. A first
start with those rows still in place was stopped after 7 minutes, when
electrical failed only on its pending row.

.. list-table:: Sign-off of the seventh round
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, bench, design, grid, crossings,
       coverage, parasitics, corners, equiv, power, macros, gatesim, rtl,
       lvs, ir, clocks, exceptions, constrained, sdc, mutants, drc, levels,
       goals
     - pass
   * - electrical
     - pass: slew at most 124.8 ps at a partition input (``u_chan7/dn_kind[1]``,
       SS, limit 150 ps); every other pin within 320 ps
   * - slack
     - pass, every item: setup +22.3 ps at SS (``u_spine_dn.west_data[195]``
       to ``u_chan1/dn_data[195]``), hold +2.7 ps at FF
       (``u_spine_dn.west_data[79]`` to ``u_wbuf4.u_sram.u_ram/wd_in[79]``, an
       SRAM input on its typical-only view), +7.0 ps at SS
   * - drc
     - pass in the 366 of 1,830 windows that the deck read
   * - ir
     - pass: 0.67% on VDD, 1.04% on VSS (limit 2%)
   * - routing
     - fail: 16 M6 spacing violations between four trunk nets and six nets
       (``net43295`` 9 times, ``net34195``, ``net23151``, ``net40593``,
       ``u_spine_dn.west_data[225]``, ``u_spine_dn.west_data[76]``); 9 at
       the places of run top_eco_4

Verdict: SIGNOFF FAIL, 28 checks passed; failed routing.

The six nets had been routed again with the rule at 72 nm in the database,
and the router put them back at 64 nm from the trunk: ``net34195`` jogs on
M6 between ``clk_trunk_east_out`` (y = 149.600 to 149.696 um) and
``clk_trunk_centre_out`` (149.856 to 149.952 um) on the track between them
(149.760 to 149.792 um). The router keeps neither the rule's spacing nor the
LEF's table from the trunk's standing wires. The eighth round therefore
rings the trunk with obstructions (commit bbd0fa3). On the seventh round's
database, the search of that commit found exactly these 6 nets within 72 nm
of a trunk shape on M6 and 30 within 120 nm, and its 113 keep-out
obstructions touch no M6 pin of a partition, an SRAM or a port.

Checks and simulations on the seventh round
-------------------------------------------

In the worktree, with run chan_eco_3's partition and sign-off's netlists and
extraction of the seventh round:

* ``make -k -j1 -f flow/checks.mk check-flat-timing check-clocks
  check-crossing-skew``: pass. Flat setup +10.3 ps at SS
  (``u_chan7/mask[808]``); flat hold +0.7 ps at FF in both modes
  (``u_spine_up.merge_data[455]``), +7.0 ps at SS; the sixth round had
  -2.2 and -8.5 ps.
* On the seventh round's ``eco/6_final.v``: ``sim-dividers
  SIM_DESIGNS=netlist`` 66 of 66 (428 s), ``sim-reset SIM_DESIGNS=netlist``
  22 of 22 (131 s), ``sim-scan SIM_SCAN_LEVELS=top`` 148 of 148 (258 s).
* ``make views check-views``: pass (partition and top, no failure).

Eighth round
============

At commit bbd0fa3, from 23:46 to 00:24 UTC, on the seventh round's database
(``eco_7``).

.. list-table:: The eighth round (variant eco)
   :header-rows: 1

   * - Session
     - Result
   * - slow_func
     - start: setup +22.27 ps at SS, hold +7.01 ps at SS; no clock
       repeaters, no chains, no crossings; repair_design 1 buffer on 9 nets;
       no setup violation
   * - slow_shift
     - no hold violation
   * - fast_func
     - start: hold +2.69 ps (``u_wbuf4.u_sram.u_ram/wd_in[79]``, as in
       sign-off), -5.90 ps with the partition outputs' margin; 14 endpoints,
       14 hold buffers; +5.04 ps after
   * - fast_shift
     - no hold violation, also with ``scan_en`` free and its margin
       (+5.04 ps)
   * - route
     - 30 cells added, changed or moved; 30 nets beside the trunk and 113
       M6 keep-out obstructions; 60 nets routed again (45 of them had
       wires); 564 -> 29 -> 21 -> 1 -> 1 -> 0 violations, 17.4 min; after
       the obstructions were taken out, 0 nets within 72 nm of the trunk on
       M6

Sign-off on the eighth round
----------------------------

``signoff run signoff/yuma_msch.toml -j 8 --record`` in the worktree at
bbd0fa3 (pending rows as committed after this run: utilization alone), from
00:25 to 01:18 UTC, with the simulations and flat checks below beside it.
Layout picture: ``runs/images/yuma_msch_eco_6.png``; the flow's congestion
picture of the round's database: ``runs/images/yuma_msch_eco_6_congestion.png``
(``make -f flow/top.mk top-image-congestion``). runs/signoff.csv holds its
17 figures.

.. list-table:: Sign-off of the eighth round
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, crossings, grid, coverage,
       bench, parasitics, equiv, macros, corners, power, gatesim, rtl, lvs,
       ir, exceptions, constrained, sdc, mutants, levels, goals
     - pass
   * - slack
     - pass, every item. Worst paths: setup +22.0 ps at SS,
       ``u_spine_dn.west_data[195]`` to ``u_chan1/dn_data[195]`` (functional
       mode); hold +4.1 ps at FF, ``u_spine_dn.stage1_data[33]`` to
       ``u_spine_dn.west_data[33]`` (both modes); hold +7.3 ps at SS and
       +6.4 ps at TT, ``u_host_out.g_buffer[7].g_entry[0].data_q[31]`` to
       ``u_host_out.g_buffer[5].g_entry[0].data_q[31]/SI``
   * - electrical
     - pass: slew at most 122.6 ps at a partition input (``u_chan4/test_mode``
       at SS, limit 150 ps), capacitance at most 9.65 fF (limit 23.04 fF)
   * - clocks
     - pass, 19 items: clock slew 48.8 ps at TT (limit 60 ps, 10,255 pins);
       ``clk_core`` port registers at most 34.5 ps from their mean at FF
       (limit 55.6 ps, 568 registers)
   * - routing
     - pass: 0 rule violations, 0 shorts, 0 of 68,056 nets open; 1,882,032 um
       of wire, 787,480 vias
   * - drc
     - pass in the 366 of 1,830 windows that the deck read (ended 52.5 min
       into the run)
   * - ir
     - pass: 0.67% on VDD, 1.04% on VSS (limit 2%)
   * - power
     - pass: 142.76 mW on the workload, 105.26 mW of it in the SRAMs (their
       view's figure)

Verdict: SIGNOFF PASS yuma_msch, 29 checks passed; not applicable: frozen,
antenna, rebuilt, faults, record.

Checks and simulations on the eighth round
------------------------------------------

In the worktree, with run chan_eco_3's partition and sign-off's netlists and
extraction of the eighth round:

* ``make -k -j1 -f flow/checks.mk check-flat-timing check-clocks
  check-crossing-skew``: pass. Flat setup +9.1 ps at SS
  (``u_chan7/mask[808]``); flat hold +2.3 ps at FF in both modes
  (``u_chan3/up_data[154]`` to ``u_spine_up.merge_data[410]``), +7.3 ps at
  SS. ``clk_core`` 518.5 ps at SS and 364.8 ps at FF through both levels
  (limit 595 ps); skew through the hierarchy 95.6 ps at SS and 88.8 ps at
  FF (limit 100 ps, budget 95 ps); skew in each partition at most 27.2 ps.
  Crossing skew passes in all eight partitions: worst 25.1 ps in a
  partition (FF, ``u_chan0``) and 58.6 ps through the hierarchy (SS,
  ``u_chan3``, ``clk_core`` to ``clk_ca``); tables in doc/tables
  (``make doc-tables``).
* On the eighth round's ``eco/6_final.v``: ``sim-dividers
  SIM_DESIGNS=netlist`` 66 of 66 (507 s), ``sim-reset SIM_DESIGNS=netlist``
  22 of 22 (171 s), ``sim-scan SIM_SCAN_LEVELS=top`` 148 of 148 (301 s).
* ``make views check-views``: runs/views_3.rst.
* ``top_clocks.tcl`` (as ``make -f flow/top.mk top-clocks`` runs it, for
  this round's database alone, flow extraction): the eight partition
  ``clk_core`` pins at 245.6 to 252.3 ps at SS and 178.3 to 184.5 ps at FF
  (limit 300 ps, within 15 ps); the top's ``clk_core`` registers 424.7 to
  518.5 ps at SS, the SRAM clock pins 436.2 to 472.0 ps; host port
  registers at most 25.4 ps from their mean at SS.
* ``make -k -f flow/checks.mk check-utilization check-vt``, with the entry
  databases named (``CHECK_CHAN_ENTRY_ODB`` from run chan_eco_3's build,
  ``CHECK_TOP_ENTRY_ODB`` from run top_route_8's floorplan; the worktree
  holds neither at the default path, where the first try failed on the
  missing files): the top's utilization passes, 51.3% at placement entry
  and 53.5% in this round's layout (limit 52% at entry); the partition's
  fails as before, 59.1% against 58% (64.6% final); SLVT share passes, top
  3.9% (2,406 of 62,285 cells), partition 9.7%.

The flat hold path into ``u_spine_up.merge_data[410]`` was read after the
run (probes in OpenROAD, 4 threads, not committed). Through the views at FF
it reads +10.5 ps with sign-off's extraction and with the flow's, against
+2.3 ps flat: 8.8 ps of the gap lie in the partition's clock-to-output
(``u_chan3/clk_core`` to ``up_data[154]``, 177.1 ps in the view against
168.3 ps flat), the rest of the path agrees within 0.5 ps. On the seventh
round's database the same path read +18.0 ps through the views, with no hold
buffer and 52.1 ps in the AND-OR gate ``_35101_`` at the far end of the wire
from the partition pin; with the 15 ps margin that was +3.0 ps, so the
eighth round's repair gave it ``hold45099``. Routed, the buffer took the
slow edge off the gate (19.4 ps) and the path came out at +10.5 ps, 7.5 ps
faster than before the buffer and 9.5 ps below what the repair had
estimated.

The view's arc was then read in the partition's view session at FF
(``top_chan_views.tcl`` up to ``write_timing_model``, run chan_eco_3's
database and extraction, reports in place of the model): the earliest path
to ``up_data[154]`` reaches the port at 172.0 ps with the SDC's early
derate (clock 112.0 ps at ``up_data[154]$_DFF_P_/CLK``, output buffer
20.5 ps at 10 fF), the latest at 203.4 ps with the late derate. The fast
view's arcs for that pin (several ``rising_edge`` groups, all with the same
tables) read 193.0 ps at 10 fF and about 186.6 ps at the top's 4.6 fF:
close to the latest path without its late derate (203.4 / 1.05 =
193.7 ps), not the earliest (172.0 / 0.95 = 181.1 ps). The top derates that arc early (177.1 ps
at the pin's 76.5 ps of clock slew) and so reads the partition's output
later than its earliest path, by the spread between the two. This is the
cause of the gap on the partition-output class; the views were not changed
in this run.
