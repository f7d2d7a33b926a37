=====================================================================
Run record: rebuild 5, make signoff from a clean checkout of ae7c1c5
=====================================================================

``make signoff`` from a clean checkout of ae7c1c5 stopped, on two machines,
in the top's fourth ECO round (flow variant ``eco_4``): one session of
top_eco.tcl exited with an error (``make[2]: *** [Makefile:839: run] Error
1`` from the flow's ``run`` target, then the round's rule). The round's
recipe sent each session's output to its log alone and printed nothing of
it, and that log is not at hand, so the cause of the stop has not been read.
After the stop ``make sim`` failed at ``sim-reset`` on the missing top
netlist, so its other parts did not run, ``make checks-bad`` failed on the
missing top figures, and ``make sim-scan-bad`` printed ``FAIL  chain 2:
... pattern never arrived (1275 unknown output bits)`` and ``FAIL  scan
flush, chan: 16 passed, 1 failed``, the lines that its case must give (the
lines at hand do not say whether that step passed).

This run is ``make signoff`` again from a fresh clone of ae7c1c5, in a build
folder of its own, at the make defaults (``CHAN_CORES=8``,
``TOP_CORES=4``, ``TOP_ROUTE_CORES=10``, ``TOP_ECO_ROUTE_CORES=6``,
``SIGNOFF_CORES=6``), to reach that round and read the session's log. A
whole ``make signoff`` takes longer than one working session (the
partition about 3 h 20 min to its ECO, the top about 3 h 30 min to its
routed database and about 1 h 40 min for each ECO round), so the run spans
sessions where its build folder survives.

Steps, 30 December (UTC):

* 21:08: ``make chan-final CHAN_CORES=8`` from the clean clone, and
  ``make signoff`` chained after it.
