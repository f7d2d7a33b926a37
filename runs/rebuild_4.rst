=====================================================
Run record: rebuild 4, the partition from one commit
=====================================================

The build folder of run signoff_3 was lost with its machine. The partition
was built again, ECO and swap stage included, from a fresh clone of commit
be912f3 in a build folder of its own, and signed off again with the record.
Between a218701 and 9491295, where run signoff_3's partition was built, and
be912f3, nothing changed under ``rtl/``, in the partition's SDCs,
``flow/msch_chan/``, ``flow/chan.mk`` or the partition's flow scripts; from
be912f3 to the commit that adds this record only documents, run records
and signoff/pending changed.

Steps, 30 December (UTC):

* 00:05: ``make signoff`` was started, and its chain stopped by hand during
  ``chan-final``'s placement, whose make went on to its end, so that the
  partition's ECO could run at 14 threads with nothing beside it (the ECO
  gave the same figures at 8 and 14 threads in run signoff_3).
* ``chan-final`` at the make default (``CHAN_CORES=8``), ended 02:03.
* ``make chan-eco CHAN_CORES=14``, 02:03 to 03:11.
* ``signoff run signoff/msch_chan.toml --record -j 12``, 03:11 to 03:20,
  without ``../shared`` beside the clone (lock not applicable, 26 passed),
  and again with it, 03:24 to 03:33.
* ``make chan-clocks`` and ``make sim-scan SIM_SCAN_LEVELS=chan`` on the
  result.

Against run signoff_3's partition
=================================

.. list-table:: Rebuild 4 against the partition of run signoff_3 (figures of
   run signoff_3 from its record and from runs/signoff.csv)
   :header-rows: 1

   * - Stage
     - Rebuild 4
     - Run signoff_3
   * - Hold repair after the tree (func FF, shift FF, func SS, shift SS)
     - 1,778, 119, 7 and 0 buffers
     - the same
   * - Detailed route, violations by pass
     - 13,911, 2,795, 2,222, 166, 22, 10, 3, 3 and 0; 215,362 um
     - the same
   * - ECO, slow and fast sessions
     - 2 far-load splits, 40 cells swapped to SLVT; hold -44.55 ps at FF
       at the fast session's start, 117 nets changed
     - the same
   * - ECO route
     - first attempt stopped on DRT-1231 at
       ``u_in.g_write[20].tag[6]$_DFF_P_/D``; second attempt 3,320, 917,
       793, 48, 8, 5, 5 and 0 violations; 0 of 31,739 signal nets open
     - the same
   * - Swap stage
     - 4 endpoints under 10 ps, 22 swaps; hold +9.89 ps at FF
     - the same
   * - Sign-off with ``--record``
     - SIGNOFF PASS, 27 checks; the 15 figures it wrote leave
       runs/signoff.csv unchanged (setup +14.365 ps, hold +9.887 ps,
       5.875 mW, 4,894 um2 of cells, 215,550 um of wire)
     - SIGNOFF PASS, 27 checks, at 9491295

The sign-off run's DRC read 36 of the die's 104 windows, as in run
signoff_3.

Checks on the rebuilt partition
===============================

``make chan-clocks`` (``msch_chan_clocks.tcl`` on the final database and
its extraction, functional mode):

.. list-table:: Partition clocks, rebuild 4
   :header-rows: 1

   * - Corner
     - Clock pins, pin to register
     - Window (limit 260 ps, spread 60 ps)
     - Worst crossing skew (limit 80 ps)
   * - SS
     - 198.8 to 227.8 ps (``clk_core`` mean 211.5 ps)
     - pass, spread 29.0 ps
     - 21.6 ps, ``clk_core`` to ``clk_media``
   * - FF
     - 128.1 to 155.2 ps (``clk_core`` mean 138.8 ps)
     - pass, spread 27.1 ps
     - 24.5 ps, ``clk_media`` to ``clk_core``

``make sim-scan SIM_SCAN_LEVELS=chan``: scan flush 17 of 17, every chain.

The partition's half of the flat-timing miss
============================================

The top's flat timing on run signoff_3's fifth round fails setup by 1.2 ps
at SS at ``u_chan1/mask[251]``. On this build's final database, which
equals that run's partition, an OpenROAD probe (not kept in the repository:
the SS libraries, ``msch_chan_func.sdc``, the flow's extraction,
``report_checks -through hold7682/A``) reads the partition's part of that
path::

    Fanout    Cap   Slew  Delay   Time   Description
                      450.0  670.8 ^ input external delay
         1    2.2   18.7    5.4  676.2 ^ dn_data[251] (in)
         1    1.9   59.4   97.1  773.3 ^ hold7682/Y (HB4xp67_ASAP7_75t_R)
         6    5.7  111.0  104.4  877.7 ^ input211/Y (HB3xp67_ASAP7_75t_L)
         1    0.5   44.6   49.1  926.7 v _35679_/Y (NOR2xp33_ASAP7_75t_R)
         1    0.6   72.1   40.9  967.6 ^ _35680_/Y (AOI311xp33_ASAP7_75t_R)
                      186.7 1297.7   clock network delay (propagated)
                             262.3   slack (MET)

The input buffer ``input211`` is an HB3xp67 hold cell: the flow's port
buffering put 397 such input buffers and 383 output buffers in the
partition (global placement log).

The top
=======

``make top-final`` was started at 03:37 UTC with the views of the rebuilt
partition's routed base (``base/6_final.odb`` and its extraction), as in run
signoff_3, at ``TOP_CORES=4`` and ``TOP_ROUTE_CORES=7``. No flow file of
the top's stages before its ECO changed between c74b853, where run
signoff_3 built its top's tree, and be912f3.

* The tree step did not repeat run signoff_3's (``FLW-0769`` and
  ``FLW-0759``)::

    rebuild 4:  2 column branches, 4 delay buffers; pins 298.0 to 338.7 ps,
                window 394.1 to 514.8 ps, top sinks 362.4 to 480.8 ps, 57 of 9687 outside
    signoff_3:  4 column branches, 17 delay buffers; pins 298.2 to 299.0 ps,
                window 394.3 to 475.1 ps, top sinks 362.5 to 482.6 ps, 59 of 9687 outside

  The partition pins spread 40.7 ps at the tree step against the
  specification's 15 ps for the trunk. Where the two runs part (synthesis,
  placement or the tree step) was not read: run signoff_3's logs were lost
  with its build folder.
* Global route: no overflow.
* The trim on the global routes (``top_clock_trim.tcl``) stopped twice on
  ``ODB-0373 Attempt to connect iterm to dont_touch net
  clk_trunk_tap0_out``: a column branch fed straight from its trunk tap was
  a subtree head to be moved. Fixes: a delay chain ends at a buffer fed from
  a net that may not change (commit e1fc926; the run stopped again the same
  way), and a subtree head fed from such a net is not moved (commit
  74dbe00). With both, in the clone pulled to 74dbe00, the trim ended:
  registers -44.3 to 47.6 ps from the partitions' mean (2 over 30 ps),
  SRAMs -25.8 to 26.8 ps; ``clk_reg`` pairs up to 73.0 ps at SS and 76.9 ps
  at FF after 2 delay buffers (limit 100 ps). ``make top-final`` went on
  into the repair on the global routes at 05:04 UTC.
* Repair on the global routes at SS: setup -232.93 ps before it (1,914
  endpoints) and -35.63 ps after it (19 endpoints, worst
  ``u_chan6/dn_half``), against -6.3 ps in run signoff_3; 600 hold buffers
  in functional mode at FF, hold +5.02 ps after them. The paths were not
  read. Detailed route began at about 05:18 UTC.

Not done
========

The top's flow was in its detailed route when this record was written,
and the end of the working session stops it. Its ECO rounds, its
sign-off, ``make checks``, ``make sim`` and ``make views`` did not run on
this build.
