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
