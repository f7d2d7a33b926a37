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
folder of its own, at the make defaults but for the partition's ECO
(below) (``CHAN_CORES=8``,
``TOP_CORES=4``, ``TOP_ROUTE_CORES=10``, ``TOP_ECO_ROUTE_CORES=6``,
``SIGNOFF_CORES=6``), to reach that round and read the session's log. A
whole ``make signoff`` takes longer than one working session (the
partition about 3 h 20 min to its ECO, the top about 3 h 30 min to its
routed database and about 1 h 40 min for each ECO round), so the run spans
sessions where its build folder survives.

Steps, 30 December (UTC):

* 21:05: ``make chan-final CHAN_CORES=8`` from the clean clone of ae7c1c5.
  The clone was then pulled to f75bf99 (no change under ``rtl/``,
  ``constraints/``, ``flow/scripts``, ``flow/msch_chan`` or
  ``flow/yuma_msch``; the make files changed only in what they print and in
  which of ``make signoff``'s steps run after a failed one), with ``make chan-eco
  CHAN_CORES=14`` and then ``make signoff`` chained after ``chan-final``.
  The partition's ECO gave the same figures at 8 and 14 threads in run
  signoff_3, and ``make signoff`` takes ``chan-final`` and ``chan-eco`` as
  done.
* ``chan-final`` ended at 01:14 on 31 December (4 h 9 min; its detailed
  route took about 3 h at 8 threads, where rebuild 4's took about 1 h 35
  min on another machine of the same kind).
* ``make chan-eco CHAN_CORES=14`` from 01:15.

Figures so far, against rebuild 4 (runs/rebuild_4.rst):

* Detailed route of the partition's base, violations by pass: 13,911,
  2,795, 2,222, 166, 22, 10, 3, 3 and 0, as in rebuild 4.
* Partition ECO, slow session: 2 nets split at their far loads
  (``net5546``, ``net5506``) and 40 cells swapped to SLVT, as in rebuild 4;
  setup -114.39 ps at its start (rebuild 4's record does not give that
  figure).
* Partition ECO route: the first attempt stopped on DRT-1231 at
  ``u_in.g_write[20].tag[6]$_DFF_P_/D``, as in rebuild 4; the second
  attempt read 3,320, 917 and 793 violations in its first three passes, as
  in rebuild 4, and was routing when this record was written (02:45).

Not done
========

When this record was written the partition's ECO was in its route, and
``make signoff`` had not begun its steps after it (the partition's
sign-off, the top's views, flow and ECO rounds). The top's fourth ECO
round, where the run on two machines stopped, lies about 10 h further on
at this machine's pace, beyond this working session, whose end stops every
run. Where the build folder survives, ``make signoff`` in the clone takes
up its steps from the files that stand.
