=================================================
Run record: rebuild 3 from a clean checkout
=================================================

``make signoff CHAN_CORES=6 TOP_CORES=4 TOP_ROUTE_CORES=8
TOP_ECO_ROUTE_CORES=6 SIGNOFF_CORES=6`` from a fresh clone of commit b0d37ae
(the tree database with its hold repair as a file target), in a build
folder of its own, started at 00:45 UTC. The chain runs the partition, its
ECO, the partition views, the top, the top's ECO, both sign-off runs, the
views, the own checks and the simulations.

Partition
=========

.. list-table:: Rebuild 3 against run chan_clock_1 (the base of the
   signed-off partition of run chan_eco_3)
   :header-rows: 1

   * - Stage
     - Compared
     - Result
   * - Synthesis
     - ``1_2_yosys.v`` without the ``src`` attributes
     - identical
   * - Hold repair after the tree
     - the four sessions' logs
     - identical: 2,567, 468, 13 and 25 buffers (func and shift at FF,
       func and shift at SS), hold +10.0 ps at FF
   * - Detailed route
     - violations by pass
     - converged to 0
   * - Routed database
     - ``6_final.v``, ``6_final.def`` and ``6_final.spef`` of the base
       variant, without date and version lines
     - identical

The partition's routed database is therefore rebuilt exactly from a clean
checkout at a fixed thread count. The ECO and everything after it were still
running at this record's commit; their figures belong to a later record.

ECO and views
=============

The partition's ECO ended at 03:47 UTC (``make chan-eco``), and its views
(three sessions, one a corner) at 03:51. Compared with run chan_eco_3, the
signed-off partition, after the session that ran the chain had stopped:

.. list-table:: Rebuild 3's ECO against run chan_eco_3
   :header-rows: 1

   * - Output
     - Result
   * - ``eco/6_final.v``, ``eco/6_final.def``, ``eco/6_0_eco_pins.txt``
     - identical, byte for byte
   * - ``eco/6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``msch_chan.lef``, ``msch_chan_fast.lib``, ``msch_chan_typical.lib``,
       ``msch_chan_slow.lib``
     - identical to the views that runs top_grt_6 and later read, written
       from run chan_eco_3's database and extraction

The partition, ECO included, is therefore rebuilt exactly from a clean
checkout at 6 threads. No sign-off run was made on rebuild 3's ECO database,
since it equals the signed-off one.

Top
===

The top's flow (at b0d37ae, before the placement change at the spine's
start) was in global placement when the session stopped; it was not run on.
Its detailed route would have met the stall of run top_route_5.
