=====================================
Run record: hand-off views 2
=====================================

The hand-off views of both levels, built by ``make -f flow/views.mk views``
at commit 9b8cc9b on 4 threads, in the worktree of run top_eco_4's sixth
round: the partition from run chan_eco_3's final database and sign-off run,
the top from the sixth round's ``eco/6_final.odb`` and its sign-off run. The
top is not signed off (runs/top_eco_4.rst), so these views come from the
best routed databases, not from a signed-off build.

The build took about 9 minutes. ``make check-views`` (through the top
Makefile) then passed on every line: the partition's 18, among them its
three Liberty views and its LEF, byte for byte the files that the top's
flow read (the views with the 150 ps input limit), and the top's 17: GDS,
LEF, netlist, Liberty and SPEF for SS, TT and FF, the SDC of both modes with
their sources, the PHY pin order and the run records.

``check-views`` run through ``flow/views.mk`` alone failed at the partition,
because ``--built-with`` took an empty value where the top Makefile sets
``CHAN_ABSTRACT``; the view folder that the top's flow reads by default is
now the fallback.

.. list-table:: Top views of the sixth round
   :header-rows: 1

   * - View
     - Size
   * - ``yuma_msch.gds``
     - 183.8 MB
   * - ``yuma_msch.lef``
     - 408.6 kB
   * - ``yuma_msch.v``
     - 7.8 MB
   * - ``yuma_msch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 2.24, 2.24 and 2.23 MB
   * - ``yuma_msch_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 138.7 MB each (one set of RC rules serves every corner)
   * - ``yuma_msch_func.sdc``, ``yuma_msch_shift.sdc``
     - 995.2 and 959.0 kB
   * - ``yuma_msch_pin_order.txt``
     - 87.5 kB

The views are not committed (GDS, netlists and SPEF stay out of the
repository); ``make views`` rebuilds them from the two final databases.
