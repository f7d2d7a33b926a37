=====================================================================
Run record: rebuild 6, make signoff from a clean checkout of 733bcdf
=====================================================================

``make signoff CHAN_CORES=14`` from a fresh clone of 733bcdf, in a build
folder of its own, with nothing pulled into the clone after the start. The
build folder of run rebuild_5 was not on this machine, so no stage of that
run carries over. ``CHAN_CORES=14`` sets the partition's thread count
(default 8) for its whole flow; every other setting is the make default
(``TOP_CORES=4``, ``TOP_ROUTE_CORES=10``, ``TOP_ECO_ROUTE_CORES=12``,
``TOP_ECO_ROUNDS=6``, ``SIGNOFF_CORES=6``).

A whole ``make signoff`` takes longer than one working session on this
machine: the partition about 5 h 45 min at 14 threads, the top about
3 h 30 min to its routed database and then up to six ECO rounds of about
1 h 30 min to 1 h 45 min each (run signoff_3's rounds 4 and 5). The run
therefore goes on in later sessions only where its build folder survives.

Steps (UTC, 1 January)
======================

* 06:49: ``make signoff CHAN_CORES=14`` started.
* 06:49 to 09:47: ``chan-final`` (2 h 58 min; its detailed route 2 h 24 min
  at 14 threads, against about 3 h at 8 threads in rebuild 5).
* From 09:47: ``chan-eco``.

The partition
=============

Against rebuilds 4 and 5 (runs/rebuild_4.rst, runs/rebuild_5.rst), whose
partitions equal run signoff_3's:

* Detailed route of the base, violations by pass: 13,911, 2,795, 2,222,
  166, 22, 10, 3, 3 and 0, as in both.
* ECO, slow session: setup -114.39 ps at its start, hold +22.31 ps; 2 nets
  split at their far loads (``net5546`` first) and 40 cells swapped to
  SLVT, as in both.
* ECO route: the first attempt stopped on DRT-1231 at
  ``u_in.g_write[20].tag[6]$_DFF_P_/D``, as in both; the second attempt
  read 3,320, 917, 793, 48, 8, 5, 5 and 0 violations, as in both (its
  last pass ended at about 12:35).

The thread count of the partition's flow (14 here, 8 in rebuilds 4 and 5
to the end of their detailed route) did not change any figure above.

A scratch top beside it
=======================

A scratch build of the top, for diagnosis only (its own clone of 733bcdf,
``make top-final`` with ``TOP_CORES=4`` and ``TOP_ROUTE_CORES=6``), was
started at 09:50 with views of this run's routed partition base
(``TOP_CHAN_ODB`` and ``TOP_CHAN_SPEF`` of ``base/6_final``), not of its ECO
database as ``make signoff`` sets them. It ran beside the partition's ECO on
the cores that the partition's late route passes left idle. Its figures are
not of the layout that this run builds:

* Tree step (placement parasitics, SS): partition pins 298.3 to 299.7 ps,
  window 394.4 to 475.8 ps, 58 of 9,687 sinks outside; ``clk_reg``
  registers -5.1 ps from the middle of their 63 partners, largest pair skew
  13.9 ps.
* Global route: no overflow (M2 31.43%, M3 27.18% used).
* Trim on the global routes (``FLW-0810``, ``FLW-0816``): after it,
  registers -26.8 to 36.2 ps from the partitions' mean, 68 over 30 ps;
  ``clk_reg`` registers -71.6 ps from the middle of their partners at SS
  (pairs up to 102.1 ps) and +70.1 ps at FF, against -5.1 ps at the tree
  step. Why ``clk_reg`` moves by about 100 ps between the tree step and the
  global routes was not read.
* Repair on the global routes: 379 slew violations before, 0 after; setup
  at SS -167.91 ps before the setup repair and -56.40 ps after it (rebuild
  5, views of the partition's ECO database: -51.14 ps); hold +5.03 ps at FF
  in both modes after its repair, +27.30 ps at SS in shift mode.
* Its detailed route began at 11:55.

Not done
========

When this record was written (12:36) the partition's ECO had ended its
route and was in the steps after it (the swap stage and the GDS); the end
of the working session stops the run there. The partition's sign-off, the
top's whole flow, its ECO rounds, its sign-off, ``make views``, ``make
checks``, ``make sim``, ``make checks-bad`` and ``make sim-scan-bad`` had
not run on this build.
