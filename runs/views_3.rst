=====================================
Run record: hand-off views 3
=====================================

The hand-off views of both levels, built by ``make views check-views``
(through the top Makefile) at commit bbd0fa3 on 4 threads, in the worktree
of run top_eco_6, from 01:18 to 01:25 UTC: the partition from run
chan_eco_3's final database and sign-off run, the top from the eighth ECO
round's ``eco/6_final.odb`` and its sign-off run, which passed
(runs/top_eco_6.rst). The design as a whole is not signed off (the
partition's utilization at placement entry stays open), so these are the
views of the best routed databases, each of which passes its own sign-off
run.

The check ran twice (once inside ``make views``, once as the target named)
and passed each time on every line: the partition's 18, among them its three
Liberty views and its LEF, byte for byte the files that the top's flow read,
and the top's 17: GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, the
SDC of both modes with their sources, the PHY pin order and the run records.
The views of the seventh round (same commands at 7edebce) had passed as
well; they are replaced by these.

.. list-table:: Top views of the eighth round
   :header-rows: 1

   * - View
     - Size
   * - ``yuma_msch.gds``
     - 184.0 MB
   * - ``yuma_msch.lef``
     - 408.6 kB
   * - ``yuma_msch.v``
     - 7.8 MB
   * - ``yuma_msch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2.24, 2.24 and 2.23 MB
   * - ``yuma_msch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 139.0 MB each (one set of RC rules serves every corner)
   * - ``yuma_msch_func.sdc``, ``yuma_msch_shift.sdc``
     - 995.2 and 960.4 kB
   * - ``yuma_msch_pin_order.txt``
     - 87.5 kB

The views are not committed (GDS, netlists and SPEF stay out of the
repository); ``make views`` rebuilds them from the two final databases.
