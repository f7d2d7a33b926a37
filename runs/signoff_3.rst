=======================================================
Run record: make signoff from a clean clone (signoff_3)
=======================================================

The first layout of the RTL and constraints of review findings 38 to 41: the
up FIFO that keeps a read's halves together, the aged VERIFY at rank 1, the
divided and forwarded clocks one ``clk_core`` cycle after ``clk_media`` in
both levels' SDCs, and the top's ``clk_reg`` balance and crossing pairs.

The partition's stages were started with ``make chan-eco`` at 21:38 UTC in a
fresh clone of commit a218701 with a build folder of its own, with the make
defaults (``CHAN_CORES=8``). That commit holds the partition's RTL and
constraints as they stand at the end of this record's working session:
``git diff a218701`` shows no change under ``rtl/``, in the partition's SDCs,
``flow/msch_chan/``, ``flow/chan.mk`` or the partition's flow scripts. The
rest of ``make signoff`` is to be taken up in the same build folder at a later
commit, which keeps the partition's stages, since their inputs are the same.

Partition to its routed database
================================

* Synthesis and floorplan: 52% utilization at placement entry (4,302 um2 of
  cells with the scan swap), as in runs signoff_1 and signoff_2.
* Hold repair after the tree step: 1,778 buffers in functional mode at FF
  (from -143.24 ps), 119 in shift mode at FF (from -44.07 ps), 7 in
  functional mode at SS and none in shift mode at SS; 1,904 in all against
  1,909 in run signoff_1.
* Detailed route (8 threads): 13,911, 2,795, 2,222, 166, 22, 10, 3, 3 and
  0 violations, 215,362 um of wire, in 3 h 28 min against 98.8 min in run
  signoff_2. The first three passes took 31, 54 and 42 min while the
  project's CI and testbench runs shared the machine, and the last one, on
  the router's stubborn tiles with 3 violations left (2 M4 spacing, 1 M2
  short), took 32 min. The routed database has 4,917 um2 of cells, 60% of
  the core (59.0% in run signoff_1).
* The layout picture of the routed partition before its ECO is
  runs/images/msch_chan_signoff_3.png.

Partition ECO
=============

The ``make chan-eco`` of 21:38 UTC reached the ECO at 01:41 UTC. It was
stopped as the ECO's slow session began and started again at 01:42 UTC with
``CHAN_CORES=14``, since nothing else was left to run beside it (the ECO
repeats exactly across thread counts, run signoff_2); the ECO's rule starts
from the routed database each time.

* Slow session: setup -114.39 ps at SS on the routed extraction at its start
  (-78.85 ps in run signoff_2), hold +22.31 ps at SS; 2 far-load splits,
  45 slew buffers on 41 nets, 13 cells resized and 40 cells swapped to SLVT;
  +7.98 ps on the session's estimate at its end.
* The worst setup path of the routed partition before the ECO, read with
  ``msch_chan_report.tcl`` on its database and flow extraction at SS
  (140 failing ``clk_core`` endpoints, TNS -7,934.7 ps), runs from the
  intake's bank register through the line compare into a bank queue's wait
  mask. A weak NAND4 drives a long wire, and the capture clock is 41.8 ps
  earlier than the launch clock::

    Fanout    Cap   Slew  Delay   Time   Description
                          231.8  231.8   clock network delay (propagated)
         6    4.9   72.0   88.1  319.9 ^ u_in.in_bank[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    9.1  356.8  183.6  672.5 v _31622_/Y (NAND4xp25_ASAP7_75t_R)
         1    1.9  231.7  166.7  839.2 ^ _31627_/Y (NOR5xp2_ASAP7_75t_R)
                   111.0   15.7 1341.7 ^ g_bank[6].u_bank_q.g_entry[1].entry_wait_slot[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          190.0 1301.0   clock network delay (propagated)
                               -114.4   slack (VIOLATED)

  The NAND4's slew is over the 320 ps limit. The slow session's slew repair
  found 44 violations; whether this net was among those it mended, and the
  path after the ECO, were not read.
* Fast session: hold -44.55 ps at FF at its start, 24 hold buffers, +10.05 ps
  on the estimate; 117 nets changed.
* The first route attempt stopped on a pin without an access point
  (DRT-1231) in its first pass, ``u_in.g_write[20].tag[6]$_DFF_P_/D``, a
  data pin this time rather than a scan pin as in runs signoff_1 and
  signoff_2. The make rule's retry routes that pin's net afresh in the
  next attempt.
* The second attempt's fast session started again from the routed
  database. Its detailed route began at about 02:00 UTC and ended its first
  pass with 3,320 violations (3,322 in run signoff_2's third attempt),
  with no stop.

Status at the time of this record
=================================

At 02:30 UTC the ECO's second route attempt was in its second pass, and
the end of the working session ends it. The partition's routed database and
every stage before it stay in the run's build folder, so a later session
that finds the folder takes the ECO up with ``make chan-eco`` there. Then:

* ``signoff run signoff/msch_chan.toml --record`` on the new partition, since
  ``runs/signoff.csv`` still holds run signoff_2's partition figures, and the
  renewed record committed;
* ``make signoff`` in the same folder at the commit that holds it. The
  partition's stages are kept, and the top's flow, its ECO rounds, the
  sign-off at both levels, the views, the checks and the simulations
  follow.

Not run: the partition's ECO route to its end, its route check and
sign-off, and every stage of the top.
