==================================
Run record: top clock tree, run 5
==================================

Top ``yuma_msch`` at commit 39474fb with the divider-stop shift register in
``msch_clk_top``, built from synthesis on 4 threads. The partitions are timed
through views written from the routed partition of run chan_route_3 and its
SPEF, one session a corner. The run went through ``make top-cts`` and was
stopped at global route.

Results
=======

Synthesis gave 33,162 cells. The floorplan script sized the core at
599.184 x 295.110 um (die 603.504 x 299.430 um) for 5,803 um2 of the top's
own cells at 52.0%. The trunk script reported the following balance at SS::

  [INFO FLW-0749] top clock trunk: registers 682.0 ps, partition pins 386.9 ps + 306.8 ps, offset 11.7 ps
  [INFO FLW-0751] top clock trunk: 6 delay buffers, final offset 11.7 ps
  [INFO FLW-0752] top clock trunk: clk_reg registers were 197.7 ps after clk_core, 1 counter flops moved, now 150.2 ps

The routed partition's own ``clk_core`` insertion is 306.8 ps at SS, so the
insertion through both levels is about 694 ps against the specification's
595 ps. Hold repair inserted 10,394 buffers in functional mode (worst hold
-100.1 ps before repair) and 567 in shift mode (-161.8 ps). Global routing
still had overflow after 22 extra iterations and was stopped, as in run
top_grt_1, to free the machine.

Diagnosis
=========

Both misses come from the trunk. It takes 387 ps to reach the partition
pins, so the top's registers are delayed to match, which puts their
insertion at 682 ps. The hold buffers of this run were not classified. In
run 2 of top_cts_1, 3,981 chains of hold buffers ended on a scan input, and
the buffers crowd the host logic where global routing overflows. The next run needs the trunk on
the upper layers with fewer, larger buffers, the scan hops ordered by clock
leaf as in the partition, and the SRAM clocks taken earlier on the register
tree.

Not run
=======

Detailed routing, GDS, extraction and the top's sign-off run.
