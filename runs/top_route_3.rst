==========================================================
Run record: top route 3 and 4 (detailed route, unfinished)
==========================================================

Two detailed routes of the top ``yuma_msch`` on its new clock structure, both
with the partition of run chan_eco_3 (its views for timing and its GDS for
the merge). Neither reached the end of detailed routing, extraction or
sign-off in this record. The SRAM view is typical only, so any figure that
involves the SRAMs is an estimate.

1 Run top_route_3
=================

Meant as the detailed route of run top_grt_4's repaired database, started at
16:40 UTC with::

  make -f flow/top.mk -o <4_cts.odb> -o <grt_unrepaired.odb> -o <5_1_grt.odb> top-final \
    TOP_ROUTE_CORES=6 TOP_CORES=4

in a worktree at commit d0a92bb. The ``-o`` paths were given relative to the
checkout while the rules name them by absolute path, so make did not skip
them: it ran global route again from the tree database (the tree step of
run top_grt_4 run again at commit d0a92bb, which gives the same tree) and
all repairs after it, with the partition views of the first finished ECO of
run chan_clock_1 (insertion 184.8 ps at SS). The run is therefore a repeat
of run top_grt_4 at d0a92bb followed by its detailed route.

.. list-table:: Global route and repair of run top_route_3 (SS unless named)
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - no overflow after 19 extra iterations; M2 at 30.5% of its tracks
   * - Slew and capacitance repair
     - 412 slew and 1 capacitance violations, 665 buffers, 12 resized; 2
       pins left
   * - Setup repair, func
     - -268.4 ps to -70.8 ps (2,049 endpoints before), 82 buffers, 805
       resized (657 threshold swaps), 7 clones
   * - Hold repair, FF, func and shift
     - 2,690 and 27 buffers, +5.0 ps
   * - Hold, shift, SS
     - +7.3 ps, no buffer

The detailed router's violations after each pass, on 6 threads, were::

  42018 14985 13265 6940 5902 5354 5016 4788 4596 3747 2626 1911 1541 1316 1158
  958 677 2854

about 10 to 20 minutes a pass while run top_route_4 routed beside it. The
run was stopped at 20:37 UTC after the 18th pass, whose count rose from 677
to 2,854: it had routed for four hours without converging, its database
repeats the register tree that run top_grt_5 replaces, and the memory was
needed for the flat check of section 3.
Shorts and end-of-line spacing on M2 to M4 made up most of them, spread over
the die. Run top_route_2 reached no violation in 54.5 minutes on 10
threads.

2 Run top_route_4
=================

The detailed route of run top_grt_5's repaired database (its register tree
on SLVT cells and trimmed on its global routes), started at 19:15 UTC in a
worktree at commit b129365 with the same command, absolute ``-o`` paths for
every stage up to ``5_1_grt.odb`` and the partition views, and 8 route
threads. ``make -n`` showed only the route, fill, final and GDS steps. Its
violations after each pass were::

  43081 15344 13627 7461 6454 5789 5441 4990 4410 4072 3094 2367 1755 1385 1136

It was still routing when this record was written (21:48 UTC), and it ends
with the session.

3 Flat check on run top_grt_5
=============================

With no routed top, the flat check ran on run top_grt_5's global-route
database, read with placement parasitics (``make check-crossing-skew
check-clocks check-flat-timing doc-tables CHECK_ESTIMATE=1`` with
``CHECK_TOP_ODB`` on that database and the partition's netlist and SS and FF
extraction from the sign-off run of run chan_eco_3, 4 threads, at commit
1e34ac6). Its figures are estimates, as given in the following table.

.. list-table:: Flat check on run top_grt_5 with run chan_eco_3 (placement parasitics at the top)
   :header-rows: 1

   * - Check
     - Result
   * - Crossing skew, every partition
     - pass at SS and FF; worst 25.5 ps in a partition, 86.5 ps through the
       hierarchy (``u_chan6``, SS)
   * - Skew through the hierarchy, ``clk_core``
     - 114.3 ps at SS, 108.3 ps at FF (fail, 100 ps); top registers 407.1 to
       506.0 ps at SS against the partitions' 492.3 to 521.4 ps
   * - Setup, func, SS
     - -75.6 ps at ``u_chan7/pulse_limit[2]`` (TNS -172.5 ps)
   * - Hold, SS and FF (both modes)
     - -19.1 ps at SS (``u_host_out.g_skid[1].data_q[109]/SI``), -33.2 ps at
       FF (``u_chan2/div_clear_q/D``)
   * - Crossing hold at FF
     - -8.9 ps (``u_chan1``) and -5.0 ps (``u_chan6``), ``clk_core`` into
       ``clk_media``
   * - Forwarded clocks
     - the eight ``phy*_clk_media`` and the eight ``phy*_clk_ca`` ports
       rise within 1.7 ps of each other at both corners

The placement estimate leaves out the detours of the register tree's
branch nets, which the trim of run top_grt_5 makes up for with delay, so the
top's registers read early here; on the global routes run top_grt_5 read
95.8 ps (SS) and 96.4 ps (FF) through the hierarchy. The tables of
doc/tables/ were written by this run.

4 What is open
==============

* Neither route has finished; no extraction, timing, clock report, layout
  picture or sign-off of a routed top exists on the new clock structure.
* The routes converge at about a fifth fewer violations a pass, against
  run top_route_2's convergence within an hour. The cause was not
  investigated in this record.
