=====================================================================
Run record: top route 6 (detailed route with the spine-start limit)
=====================================================================

The detailed route, fill, extraction and GDS of run top_grt_8's repaired
global-route database (spine start at 60%), started at 05:22 UTC with::

  make -f flow/top.mk -o <abs 3_place.odb> -o <abs 4_cts.odb> \
    -o <abs grt_untrimmed.odb> -o <abs grt_unrepaired.odb> -o <abs 5_1_grt.odb> \
    -o <abs msch_chan_slow.lib> top-final TOP_ROUTE_CORES=8 TOP_CORES=4

in a worktree at commit 5adc2d1. Run top_grt_8's tree step had hung the
``clk_reg`` divider gate behind the host egress clock gate (see
runs/top_grt_7.rst), so this layout is not a candidate for sign-off; it was
routed to learn whether the density limit lets the top's detailed route
converge, and its database then served a trial of the top ECO.

Detailed route
==============

.. list-table:: Detailed-route violations by pass, run top_route_6 against run top_route_5 (8 threads each)
   :header-rows: 1

   * - Passes
     - top_route_6
     - top_route_5
   * - 0 to 3
     - 23,977; 5,119; 3,409; 770
     - 43,081; 15,344; 13,627; 7,461
   * - 4 to 7
     - 485; 343; 283; 249
     - 6,454; 5,789; 5,441; 4,990
   * - 8 to 13
     - 114; 42; 24; 11; 11; 4
     - 4,410; 4,072; 3,094; 2,367; 1,755; 1,385
   * - 14 to the end
     - 1 in every later pass
     - 1,136; 929; 826; 4,799; stopped in pass 18

The route took 51.5 min on 8 threads (peak 17.2 GB) and ended with one
violation: metal spacing on M2 between net ``net30735`` and the edge of
SRAM ``u_wbuf4.u_sram.u_ram`` at x = 152.63 um, y = 149.65 um. Total wire
length 1,869,493 um. The density limit at the spine's start is therefore
taken as the cause of the stall and its remedy.

ECO trial on this database
==========================

The top ECO (``make -f flow/top.mk top-eco``, every earlier target given by
``-o``, at commit 3ff1644) ran its four repair sessions on this routed and
extracted database:

.. list-table:: Top ECO repair sessions on run top_route_6
   :header-rows: 1

   * - Session
     - Before
     - Repairs
     - After
   * - slow_func (SS)
     - setup -83.01 ps, 456 slew violations
     - 354 buffers on 418 nets for slew, 46 resized; setup 17 buffers, 102 resized
     - setup -25.37 ps (partition inputs ``u_chan0/dn_half`` and ``u_chan4/dn_data[39]``)
   * - slow_shift (SS)
     - hold +9.15 ps
     - none
     - hold +9.15 ps
   * - fast_func (FF)
     - hold -26.48 ps, 560 endpoints
     - 1,070 hold buffers
     - hold +5.00 ps
   * - fast_shift (FF)
     - hold +3.66 ps
     - 5 hold buffers
     - hold +5.00 ps

Setup at SS fell from -0.02 ps at global route to -83.01 ps on the routed
extraction, and hold at FF from +5.00 ps to -26.48 ps: the global route's
parasitics understate the routed ones on the spine's down-bus nets. The
route session then stopped on ODB-0372: a partition whose input pin had
moved to a hold buffer counted as a changed cell, all its nets were taken as
touched, and its clock trunk net is dont-touch. Since commit 90765bc a cell
whose pins alone moved touches the old and new nets of those pins, and a
touched dont-touch net stops the session (FLW-0830). The route session was
started again by hand on the same four repair databases with that commit.
