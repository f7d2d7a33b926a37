===========================================================
Run record: partition ECO 3, sign-off of the gated dividers
===========================================================

Partition ``msch_chan``: the routed database of run chan_clock_1 (its
``base`` results, copied unchanged into a build folder of its own) taken
through ``make chan-eco CHAN_CORES=6`` at commit 6fe1b50, then the whole
sign-off run ``signoff run signoff/msch_chan.toml -j 6 --record``. This is
the partition that the top's views and GDS come from in run top_route_3.

1 Why the ECO changed
=====================

The ECO of commit 23feca0 finished on the same database (its second detailed
route converged after a DRT-1231 stop) and its whole sign-off run failed on
two checks only:

.. list-table:: Sign-off of the ECO at commit 23feca0
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - 22 pins over the 320 ps slew limit at FF in both modes, worst
       ``_41202_/A2`` at 333.4 ps; none at SS (worst 312.3 ps)
   * - record
     - cell area 5,297 um2 and power 6.22 mW against the figures recorded
       for run chan_eco_1
   * - slack
     - setup +19.1 ps (SS), hold +9.4 ps (FF); passed
   * - the other 23 checks
     - passed

All 22 pins are loads of two nets driven by strong buffers (``net3327``, a
``BUFx24`` into 88 loads over about 40 um, and ``net3093``, 59 loads). A
session on the routed database with its SPEF read those pins at 300.3 ps at
SS and 333.4 ps at FF, while the driver's own output slew is 28.1 ps (SS)
and 15.2 ps (FF): the slew comes from the wire. The ECO's ``repair_design``
works from the placement estimate, which rates such a wire far lower, and it
found 4 other pins only. Its margin of 15% assumed that the fast corner reads
at most 1.05 times the slow figure; on these nets sign-off read 1.11 times.

2 Change
========

``msch_eco.tcl`` now reads every load of each net with at least 8 loads on
the routed extraction, before ``repair_design``, and gives the loads over
272 ps (the same margin) a ``BUFx6f`` of their own at their centre. The fast
session legalizes and routes the new cells with the hold buffers. The slow
session reported::

  [INFO FLW-0789] eco: net _02568_, 10 of 10 loads over 272 ps, buffer at 99.5 21.9
  [INFO FLW-0789] eco: net net3774, 39 of 70 loads over 272 ps, buffer at 64.1 14.3
  [INFO FLW-0789] eco: net net3327, 26 of 88 loads over 272 ps, buffer at 20.7 15.6
  [INFO FLW-0789] eco: net net3093, 33 of 59 loads over 272 ps, buffer at 22.1 19.0
  [INFO FLW-0788] eco: 4 nets split at their far loads
  [INFO FLW-0783] eco: 13 cells swapped to SLVT

The fast session added 37 hold buffers at FF with a 10 ps margin. The first
detailed route stopped on DRT-1231 at ``u_out.g_entry[3].data[151]$_DFF_P_/D``,
the same pin as in the previous ECO; the second attempt, with that pin's net
routed afresh, converged to 0 violations. The route check found 0 of 32,729
signal nets open. The ECO took about two hours on 6 threads, most of it in
the two detailed routes, which route the whole partition again.

3 Sign-off
==========

``SIGNOFF PASS msch_chan``: 26 checks passed; lock, frozen, macros, antenna,
rebuilt, levels, faults and record were not applicable (the run was made in
a worktree beside the lock, and ``--record`` wrote its figures to
runs/signoff.csv instead of comparing them). Its figures are given in the
following table.

.. list-table:: Sign-off figures of run chan_eco_3
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +19.7 ps / +159.7 ps / +222.5 ps
   * - Hold slack, func and shift, FF
     - +9.4 ps
   * - Setup slack, shift, SS
     - +5,094.9 ps
   * - Slew, capacitance
     - no pin over its limit at any corner
   * - Mean clock latency, clock skew, port skew (SS)
     - 222.9 ps, 32.6 ps, 20.0 ps
   * - Cell area, utilization (final)
     - 5,296.8 um2, 64.6% of the 8,200.1 um2 core
   * - Die area
     - 8,611.6 um2 (goal 8,612)
   * - Power on the workload, TT
     - 6.22 mW (clock 3.14 mW)
   * - Static IR drop
     - 0.27% (VDD), 0.27% (VSS), limit 1%
   * - Mutants
     - passed, with two survivors listed in the plan (section "Mutants")
   * - DRC, LVS, routing, gate-level bench
     - passed

4 Clock window
==============

``make chan-clocks`` on the ECO's database with the flow's extraction, one
corner a session, gave the following figures, in ps from the partition's
``clk_core`` pin.

.. list-table:: Register window of run chan_eco_3
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_media
     - clk_ca
     - Window, spread
   * - SS
     - 205.3 to 232.5
     - 218.6 to 227.5
     - 216.8 to 218.5
     - 205.3 to 232.5, 27.1
   * - FF
     - 135.0 to 158.3
     - 131.6 to 140.5
     - 133.8 to 135.5
     - 131.6 to 158.3, 26.7

Both corners pass the window of 260 ps with a spread of at most 60 ps. The
crossing skew within the partition is at most 24.2 ps (``clk_media`` to
``clk_core`` at FF). The forwarded clocks rise at their ports 389.7 ps
(``clk_media_phy``) and 384.6 ps (``clk_ca_phy``) after the ``clk_core`` pin
at SS, and 231.7 ps and 229.6 ps at FF.

5 What is open
==============

* Utilization at placement entry is that of run chan_clock_1 (59.1% against
  58%, judged on 2_floorplan.odb); the final layout reads 64.6% with 3,110
  hold buffers.
* The ECO's detailed route reroutes the whole partition and meets DRT-1231
  on the same pin each time; its retry loop covers it, at the cost of a
  second route.
* This partition was built from the chanclk branch's commits before the
  merge, so it is not a build of one commit from a clean checkout.
* Layout picture: runs/images/msch_chan_eco_3.png.
