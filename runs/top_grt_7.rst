==========================================================================
Run record: top global routes 7 and 8 (density limit at the spine's start)
==========================================================================

Two trials of a limit on the cell density at the spine's start, against the
detailed-route stall of runs top_route_4 and top_route_5. The top
``yuma_msch`` from synthesis to its repaired global route
(``make -f flow/top.mk top-grt TOP_CORES=4 TOP_CHAN_ODB=<chan_eco_3 eco/6_final.odb>
TOP_CHAN_SPEF=<its 6_final.spef>``), the two started side by side at 04:24
UTC in worktrees of their own:

* run top_grt_7 at commit 0a64670, with ``TOP_SPINE_START_DENSITY = 75``;
* run top_grt_8 at commit 5adc2d1 (0a64670 with the setting at 60).

The partition views were written again from run chan_eco_3's ECO database
and extraction (one session a corner) and equal those of runs top_grt_5 and
top_grt_6. The SRAM view is typical only, so the figures that involve the
SRAMs are estimates.

Cause and measure
=================

Binned into 10 um tiles, the violations of run top_route_5 after its fifth
pass lie in the spine's first segment, between the write-buffer SRAM
``u_wbuf0`` (east edge at x = 113.0 um) and ``u_wbuf4`` (west edge at
152.6 um, with its pins on that edge), and up to column 1: 1,233 and 1,060 in
the tiles at x 150 um, y 170 and 180 um, 887 and 734 at x 140 and 150 um,
y 120 um, 690 and 232 at x 120 um, y 160 and 170 um (column 0's merge strip).
Against run top_route_2, whose route converged, the strip x 138 to 160 um,
y 110 to 200 um held 3,234 cells against 2,748 at global route, with 211
cells named in the checkpoint store (none in run top_route_2) and about 500
more unnamed logic cells, and up to 27%
more pins in a tile.

``top_pre_global_place.tcl`` now puts a partial placement blockage over that
segment (x 112.98 to 203.76 um, y 78.03 to 221.67 um, from the macros'
places: ``top_spine_start.tcl``) before global placement, so that the placer
fills at most the set share of its sites; ``top_post_global_place.tcl``
removes it before any cell is moved by hand or legalized.

Results
=======

.. list-table:: Runs top_grt_7 (75%) and top_grt_8 (60%) against run top_grt_5 (no limit), SS unless named
   :header-rows: 1

   * - Figure
     - top_grt_5
     - top_grt_7 (75%)
     - top_grt_8 (60%)
   * - Cells in the window x, y 100 to 200 um after placement
     - 12,041 (1,993 um2)
     - 10,865 (1,799 um2)
     - 10,266 (1,679 um2)
   * - Cells in x 138 to 160 um, y 110 to 200 um after placement
     - 2,911 (511.6 um2)
     - 2,622 (448.9 um2)
     - 2,314 (416.2 um2)
   * - Pins in the tile at x 150, y 180 um after placement
     - 1,361
     - 929
     - 558
   * - Hold buffers after the tree, func and shift at FF
     - 2,569 and 658 (func -87.2 ps before)
     - 3,102 and 573 (func -137.0 ps before)
     - 2,719 and 503 (func -76.7 ps before)
   * - Extra global-route iterations, final overflow, wirelength
     - 19, 0, 2,011,570 um
     - 9, 0, 1,996,511 um
     - 9, 0, 1,997,280 um
   * - Top registers after the trim, from the partitions' mean
     - -23.3 to 57.9 ps, 2 over 30 ps
     - -45.5 to 35.7 ps, 49 over 30 ps
     - -48.2 to 58.4 ps, 1 over 30 ps
   * - Slew and capacitance repair at global route
     - not recorded here
     - 423 buffers, 0 left
     - 425 buffers, 2 slew left
   * - Setup at global route before and after repair
     - -159.9 / -19.5 ps
     - -168.2 / -42.6 ps
     - -143.99 / -0.02 ps (1 endpoint, ``u_chan0/dn_half``)
   * - Hold buffers at global route (func at FF, shift at FF, shift at SS)
     - 375, 1, 0
     - 469, 1, 0
     - 567, 6, 0

Run top_grt_8 is taken: its setup after repair is met within 0.02 ps, its
registers meet the trim's window but one, and its hold repair grows little.
The configuration's setting is 60 from commit 2291af2 on.

Clock at global route (run top_grt_8, SS, ``top_clocks.tcl`` by hand)
=====================================================================

Partition pins 275.4 to 278.0 ps (2.7 ps apart); top ``clk_core``
registers 423.4 to 528.5 ps; SRAM clock pins 439.7 to 467.4 ps; skew through
the hierarchy 110.3 ps (run top_grt_5: 95.8 ps). The 57 ``clk_reg`` registers
arrive at 532.9 ps, 40 ps after the partitions' span (430.3 to 492.9 ps),
and set that skew.

A fault in the tree step
========================

In run top_grt_8 the tree step (``top_clock_trunk.tcl``) moved the clock pin
of the ``clk_reg`` divider's gate to the tree net nearest in arrival:
``clknet_1_1__leaf_u_host_out.egress_clk``, a net behind the host egress
clock gate ``u_host_out.u_egress_gate``. ``clk_reg`` would then stop
whenever that gate is off. The step chose among all clock nets driven by a
buffer within 40 um and did not ask whether the net was gated. Since commit
46f6343 the step takes only nets of the free ``clk_core`` tree, and since
commit 6abc5f4 it stops the session (FLW-0825) on any divider gate whose
clock does not come from ``clk_core`` through buffers and inverters alone;
``make check-divider-structure`` runs the same check on both final
databases. The check fails on run top_grt_8's tree database and on
``make check-divider-structure-bad`` (a partition divider gate hung behind a
bank clock gate), and passes on run chan_eco_3. On run top_grt_5's
global-route database the clock part alone (``check_divider_clocks`` in a
session by hand) passes; the whole check stops there first on the scan-flop
part (FLW-0719), as recorded before.

Run top_grt_8's databases therefore hold a wrong clock connection. Its
detailed route was started at 05:22 UTC (``make -f flow/top.mk top-final
TOP_ROUTE_CORES=8`` with every earlier target given by ``-o``) to learn how
the route converges with the density limit; the tree and the global route
were started again from run top_grt_8's placement with the fix at 05:34 UTC
(run top_grt_9).
