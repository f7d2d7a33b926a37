=====================================================================
Run record: rebuild 5, make signoff from a clean checkout
=====================================================================

``make signoff`` from a clean checkout of ae7c1c5 stopped, on two machines,
in the top's fourth ECO round (flow variant ``eco_4``): one session of
top_eco.tcl exited with an error (``make[2]: *** [Makefile:839: run] Error
1`` from the flow's ``run`` target, then the round's rule). The round's
recipe at ae7c1c5 sent each session's output to its log alone and printed
nothing of it, and that log is not at hand, so the cause of the stop has
not been read. After the stop ``make sim`` failed at ``sim-reset`` on the
missing top netlist, so its other parts did not run, ``make checks-bad``
failed on the missing top figures, and ``make sim-scan-bad`` printed
``FAIL  chain 2: ... pattern never arrived (1275 unknown output bits)`` and
``FAIL  scan flush, chan: 16 passed, 1 failed``, the lines that its case
must give.

This run is ``make signoff`` again in a build folder of its own: the
partition from a fresh clone of ae7c1c5, and the top, in the same clone
pulled to f681c33, with the mends below of the top's tree step and of the
partition views. A whole ``make signoff`` takes longer than one working
session (the partition about 7 h to the end of its ECO on this
machine, the top about 3 h 30 min to its routed database and up to six ECO
rounds after it), so the run spans sessions where its build folder
survives.

Steps (UTC)
===========

30 and 31 December:

* 21:05: ``make chan-final CHAN_CORES=8`` from the clean clone of ae7c1c5,
  ended 01:14 (4 h 9 min; its detailed route took about 3 h at 8 threads).
* 01:15: ``make chan-eco CHAN_CORES=14``. The end of the working session
  stopped it in its route's second attempt.

31 December:

* 03:54: ``make chan-eco CHAN_CORES=14`` again (the rule starts over from
  the routed base), ended 06:40 (2 h 46 min, with a scratch build of the
  top beside it at 2 threads, below).
* 06:40: the clone pulled to f681c33 and ``make signoff`` started at the
  make defaults (``TOP_CORES=4``, ``TOP_ROUTE_CORES=10``,
  ``TOP_ECO_ROUTE_CORES=12``, ``SIGNOFF_CORES=6``). Between ae7c1c5 and
  f681c33 nothing changed under ``rtl/``, ``constraints/`` or
  ``flow/msch_chan``; of the partition's flow, only the ECO's handling of a
  route attempt that stops on DRT-1231 changed (``flow/chan.mk``,
  ``msch_util.tcl``), after the partition's ECO had run. ``make -n
  chan-final chan-eco`` in the pulled clone had nothing to do.

The partition
=============

Against rebuild 4 (runs/rebuild_4.rst), whose partition equals run
signoff_3's:

* Detailed route of the base, violations by pass: 13,911, 2,795, 2,222,
  166, 22, 10, 3, 3 and 0, as in rebuild 4.
* ECO, slow session: 2 nets split at their far loads (``net5546``,
  ``net5506``) and 40 cells swapped to SLVT (``FLW-0782``: 51 endpoints
  under 5.0 ps), as in rebuild 4; setup -114.39 ps at its start.
* ECO route: the first attempt stopped on DRT-1231 at
  ``u_in.g_write[20].tag[6]$_DFF_P_/D``; the second read 3,320, 917, 793,
  48, 8, 5, 5 and 0 violations; 0 of 31,739 signal nets open; as in
  rebuild 4.
* Swap stage: 4 endpoints under 10 ps, 22 swaps; hold +9.89 ps at FF, as in
  rebuild 4.
* ``make signoff``'s ``signoff-chan`` (without ``--record``): SIGNOFF PASS
  msch_chan, 28 passed; setup +14.365 ps, hold +9.887 ps, 5.875 mW,
  4,894 um2 of cells, 215,550 um of wire, as runs/signoff.csv holds.

The top's tree step
===================

A scratch build of the top (its own clone at f1d83c3, whose top flow equals
ae7c1c5's, ``TOP_CORES=2``, with views of this run's routed partition base,
as rebuild 4 and run signoff_3 built their tops) was run to the tree step to
find where rebuild 4's partition pins spread. Its tree step (``FLW-0759``,
``FLW-0769``, ``FLW-0755``; placement parasitics, SS)::

    5 column branches, 17 delay buffers; ... 0n 15 leaves 34.7 to 34.7 ps ...
    pins 298.0 to 349.5 ps, window 394.1 to 525.6 ps, 57 of 9687 outside
    clk_trunk_tap0 output 257.2 ps, taps 1 to 3 252.2 to 253.3 ps

Branch ``0n`` came late even fed straight from its tap, got no delay
buffer, and its buffer stood at its leaves' centre, so the wire to it hung
on ``clk_trunk_tap0_out``, which also drives the clock pins of ``u_chan0``
and ``u_chan4``. Rebuild 4's trim stopped on that same kind of branch (a
branch fed straight from tap 0). Commit b5c9898 puts each branch's buffer
and its delay buffers beside the tap, so that the branch buffer drives the
wire. The same tree step again, from the same placement, with that change::

    5 column branches, 24 delay buffers; ... 0n 15 leaves -13.2 to 12.4 ps ...
    pins 298.3 to 299.0 ps, window 394.4 to 475.1 ps, 58 of 9687 outside

The scratch build went on through global route (views without the OCV of
the next section): no overflow; setup -174.49 ps at SS before the repair on
the global routes and -17.14 ps after it (rebuild 4: -35.63 ps; run
signoff_3: -6.3 ps); hold +5.01 ps in functional and +5.02 ps in shift
mode at FF after the hold repairs, and +27.95 ps at SS in shift mode.

The top at f681c33
==================

* Partition views (``top-chan-views``, 8 min, the three corners side by
  side): the OCV added to the inputs' check values (commit 2b36ed8) is at
  most 42.5 ps on setup and 33.7 ps on hold at SS (``up_ready``), 33.0 and
  24.5 ps at TT, 28.3 and 19.8 ps at FF, on 338 inputs.
* Tree step (placement parasitics, SS): pins 299.0 to 300.1 ps, window
  394.2 to 475.3 ps, top sinks 362.8 to 475.9 ps, 115 of 9687 outside; 5
  column branches, 19 delay buffers; taps 253.7 to 254.9 ps. The pins lie
  within 1.1 ps of each other, and the latest is 0.1 ps over the plan's
  300 ps, which the plan sets at SS on the extracted layout; that figure is
  read by ``make top-clocks`` on the routed rounds, which this session did
  not reach.
* ``clk_reg`` registers 1.0 ps from the middle of their 63 partners, largest
  pair skew 12.2 ps; SRAM clocks 416.3 to 475.9 ps against 415.5 ps.
* Hold repair after the tree: -183.30 ps (functional) and -181.38 ps (shift)
  at FF before it, +5.00 ps after it in both modes.
* Global route: no overflow (M2 31.60%, M3 27.34%, M6 21.16% used). Trim on
  the global routes (``FLW-0810``): registers -58.9 to 28.0 ps from the
  partitions' mean before it, -23.8 to 30.8 ps after it (2 over 30 ps),
  SRAMs -35.4 to -4.0 ps; it did not stop.
* Repair on the global routes: 293 slew violations before, 10 after;
  setup at SS -290.43 ps before the setup repair and -51.14 ps after it;
  hold at FF -27.73 ps (functional) and -4.86 ps (shift) before its repair,
  +5.00 ps after it, and +9.67 ps at SS in shift mode.
* ``top_timing.tcl`` on a copy of the repaired database (global-route
  parasitics, functional mode, SS): worst -48.8 ps, total -644.1 ps, 53 of
  25,463 ``clk_core`` endpoints failing, the 20 worst all at ``u_chan1``
  inputs (``dn_data[16]`` -48.8 ps, ``dn_half`` -20.4 ps). The worst path
  starts at ``u_spine_dn.west_valid`` (clock at 529.5 ps, against 266.4 ps
  at the capturing ``u_chan1/clk_core`` pin, no common path beyond the
  port), takes 674 ps to the pin, 135.6 ps of it at the first gate after a
  buffer of fanout 34 (``place31926``, 36.0 fF), and meets the view's
  setup value of 189.2 ps, which now holds the partition's OCV. The
  partition pins read 301.7 to 302.3 ps there (launch, late derate
  included). The top's ECO rounds repair setup again with SLVT cells and
  route long nets from M4 up.
* Detailed route began at 08:47.

End of the run
==============

The end of the working session on 31 December stopped the top's detailed
route. The build folder was not on the machine of the next working
session, so this build's top never reached its routed database, its ECO
rounds, its sign-off, ``make views``, ``make checks``, ``make sim``, ``make
checks-bad`` or ``make sim-scan-bad``. Run rebuild_6 (runs/rebuild_6.rst)
starts ``make signoff`` again from a clean clone of one commit.
