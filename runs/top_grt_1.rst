====================================
Run record: top global route 1
====================================

Top ``yuma_msch`` from the database of clock tree run 2 (record top_cts_1),
taken through ``make top-grt`` on 4 threads with the flow's global router
(layer adjustment 0.25 on M2 to M7, clock nets M4 to M7). Incremental repair
at global route is switched off, because it would time both corners in one
session. No detailed routing was started.

Results
=======

Pin access took 6 minutes. The first pass left overflow, and the router's
extra iterations reduced it only slowly, at 1 to 4.5 minutes each. The
overflow reported every five iterations is given in the following table.

.. list-table:: Global-route overflow by iteration
   :header-rows: 1

   * - Iteration
     - Congested bins
     - Total overflow (tracks)
   * - 5
     - 3,295
     - 6,563
   * - 10
     - 1,405
     - 3,551
   * - 15
     - 769
     - 1,298
   * - 20
     - 610
     - 958
   * - 25
     - 700
     - 833

After 30 iterations the router began to take the non-default rules off the
clock nets (GRT-0273), first on the egress buffers' gated clocks::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
  clknet_0_u_host_out.g_buffer\[5\].g_entry\[0\].entry_clk

It then started a further round of extra iterations. The run was stopped by
hand after 1 hour 45 minutes, without a global-route database.

Of the 700 congested bins at iteration 25, 669 are horizontal (M2, M4, M6),
and almost all lie between x = 100 and 200 um and y = 125 and 225 um, which
is the host logic between the checkpoint SRAMs and column 0. Most bins are
one track over::

  violation type: Horizontal congestion
    comment: capacity:26 usage:27 overflow:1

Diagnosis
=========

The placed top routed globally without overflow in run top_place_2, with the
highest bin at 108% beside the column-0 strip. The clock tree added 1,411
clock nets with double spacing, and hold repair added 11,303 buffers, most of
them in the egress return buffers (1,769 scan hops) and on the SRAM inputs,
which sit in that same area. The fix is to cut the hold buffers there (gated
branches balanced, as ``top_clock_trunk.tcl`` now does, and scan hops kept
within a clock leaf) and to lower the placement density of the egress
buffers, before global routing is tried again.

Not run
=======

Detailed routing, antenna repair after detailed routing, fill, extraction,
the GDS and the routed clock and timing reports. Timing at global route was
not reported, since the route did not finish.
