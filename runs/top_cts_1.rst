============================================
Run record: top clock tree, runs 1 to 4
============================================

Top ``yuma_msch`` from the placed database of run top_place_2, taken through
``make top-cts`` on 4 threads: the tree builder for the top's own registers,
then ``top_clock_trunk.tcl`` (spine trunk to the partitions, SRAM clocks on
the register tree, balance), setup repair, and hold repair at the fast corner
alone in each mode. The partitions are timed through views written by
``make top-chan-views`` from a partition database with its clock tree
(``4_cts`` of a partition run, placement parasitics), because the placed
partition's views carry no clock insertion and a clock pin of 693 fF. Those
views are estimates and must be written again from the routed partition.

Cause and fix
=============

In run 1, every PHY port missed by up to 714 ps at setup and 1,121 ps at
hold, and hold repair inserted 22,155 buffers on the PHY inputs before it
stopped (RSZ-0060). The partition view had a second arc from the falling
``clk_core`` edge to each forwarded clock, at minus one ``clk_core`` period::

  -1045.7 2666.5 ^ u_chan0/phy_clk_media (msch_chan)

With propagated clocks OpenSTA took that arc into the latency of the
generated PHY clocks. ``top_chan_views.tcl`` now removes the falling-edge
arcs of the forwarded clocks, since the divided clocks change only on rising
``clk_core`` edges in functional mode. The PHY slacks then became +714.6 ps
(``clk_media``) and +1978 ps (``clk_ca``) at setup, and +94.6 ps and +56.9 ps
at hold.

The stock tree clocked the SRAMs and the partitions on a macro tree of their
own. Their clock pins are now taken off ``clk_core`` before the tree builder
runs. Afterwards the partitions get a trunk along the spine. A root buffer
at the port feeds four buffers along the port row to a centre buffer between
columns 1 and 2, which feeds one buffer between columns 0 and 1 and one
between columns 2 and 3. Each of those feeds two column buffers, and each
column buffer drives its north and south partition pins. Each SRAM clock pin
is hung on the nearest leaf of the register tree. The partitions' registers
(pin arrival plus the partition's own mean insertion) were 102 ps later than
the top's registers, so three delay buffers went in front of the register
tree.

Results
=======

The clock figures of run 2 at SS and FF, placement parasitics, are given in
the following table.

.. list-table:: Clock insertion and skew, run 2, SS / FF
   :header-rows: 1

   * - Group
     - Mean insertion (ps)
     - Max insertion (ps)
     - Skew (ps)
   * - Top clk_core registers (9,328)
     - 597 / 365
     - 672 / 432
     - 124 / 108
   * - Partition clock pins
     - 374 / 267
     - 375 / 268
     - 3 / 2
   * - Partition registers (pin + 238 / 140)
     - 611 / 407
     - 613 / 408
     - 3 / 2
   * - SRAM clock pins
     - 629 / 398
     - 685 / 444
     - 135 / 104
   * - clk_reg registers
     - 917 / 554
     - 918 / 555
     - 8 / 3

The trunk breakdown at SS is about 30 ps for each buffer and 14 ps for each
88 um of wire, with eight stages from the port to the farthest pin::

  30.8 1148.5 ^ clk_trunk_root/Y (BUFx24_ASAP7_75t_L)
  52.2 1200.7 ^ clk_trunk_feed1/Y (BUFx24_ASAP7_75t_L)
  ...
  81.8 1444.8 ^ clk_trunk_west/Y (BUFx24_ASAP7_75t_L)
  47.3 1492.1 ^ clk_trunk_column0/Y (BUFx16f_ASAP7_75t_L)
  17.7 1509.8 ^ u_chan0/clk_core (msch_chan)

The timing of run 2 after hold repair is given in the following table.

.. list-table:: Slack after the tree, run 2, placement parasitics
   :header-rows: 1

   * - Check
     - func
     - shift
   * - Setup WNS / TNS at SS
     - -53.4 ps / -1,981 ps (74 endpoints)
     - +3,938 ps
   * - Hold WNS at FF
     - +5.0 ps
     - +5.0 ps
   * - PHY setup / hold (clk_media, clk_ca)
     - +714.6 / +94.6 ps, +1978 / +56.9 ps
     - met
   * - Hold buffers
     - 11,126
     - 177

Setup repair before hold repair reached -9.4 ps. The hold buffers cost the
rest, on the egress control::

  u_host_out.data_select[8]$_SDFF_PP0_/D   -53.40
  u_host_out.write_last[0]$_SDFFE_PP0P_/D  -52.24

Diagnosis
=========

The clk_core insertion through both levels is 613 ps at SS with the present
partition view (238 ps inside), against the 595 ps allowed. With the 360 ps
that the routed partition is expected to have, it will be about 735 ps. The
trunk alone takes 374 ps, since the farthest partition pin is about 630 um of
wire from the port at the west edge, and at SS a repeated M5 wire costs about
0.55 ps/um with these buffers. The top's registers must match the partition
registers, so they are delayed to the same figure.

Of the 5,317 hold misses before repair, 1,769 were scan hops in the egress
return buffers, where a chain stitched by location goes from a gated leaf to
a later free leaf. The gated branches came up to 54 ps early at SS, and the
clk_reg registers come 320 ps after the clk_core registers, behind the
divider's counter flop on a late leaf, the mux and their own tree.

Runs 3 and 4
============

Run 3 added delay buffers in front of each clock gate whose registers were
early (10 buffers, the largest offset 54 ps at SS) and moved the clk_reg
counter flop's clock pin to an earlier tree net. Run 4 also reordered the
top's scan chains by clock leaf, as the partition flow does. Both ran in a
separate build folder and stopped after hold repair. The results are given
in the following table.

.. list-table:: Hold repair by run, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - Hold WNS at FF before repair (func)
     - -217.8 ps
     - -93.9 ps
     - -29,982 ps (see below)
   * - Hold endpoints before repair (func / shift)
     - 5,317 / 172
     - 5,379 / 379
     - 1,769 / 267
   * - Hold buffers (func + shift)
     - 11,303
     - 10,000
     - 7,525
   * - Setup WNS at SS after setup repair
     - -9.4 ps
     - -62.1 ps
     - -184.3 ps (scan_out[72])
   * - clk_reg registers after clk_core
     - 239 ps
     - 174 ps
     - 174 ps

Moving the counter flop gained only 57 ps, because most of the clk_reg
delay comes after the counter (clock-to-output, the mux, a clock gate and
the clk_reg tree). The chain reorder cut the hold endpoints by two thirds but
made a scan hop from a clk_core flop into ``u_regs.reg_rdata[31]`` on
clk_reg, which the flow SDC timed at -30 ns, and it moved the end of chain 72
(clk_pass) away from its port, which failed setup by 184 ps. The reorder was
therefore taken out of the flow again. The gate delays and the counter move
stay in ``top_clock_trunk.tcl``.

Not run
=======

The views are written from a partition tree database, not the routed
partition. The clk_core skew of the top's registers (124 ps) is over the
100 ps allowed.
