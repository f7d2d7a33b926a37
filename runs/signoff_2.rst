=======================================================
Run record: make signoff from a clean clone (signoff_2)
=======================================================

``make signoff`` with the make defaults (``CHAN_CORES=8``, ``TOP_CORES=4``,
``TOP_ROUTE_CORES=10``, ``TOP_ECO_ROUTE_CORES=6``, six top ECO rounds,
``SIGNOFF_CORES=6``, ``SIGNOFF_TOP_CORES=12``) in a fresh clone of commit
5123bba with a build folder of its own, started at 09:04 UTC. Beside it, on
other cores, the partition's ECO of the same commit ran once more on a copy
of run signoff_1's routed partition (6 threads), and one round of the top's
ECO ran on the trial route of run signoff_1 (see "Trial of the top's ECO").

Partition to its routed database
================================

The partition's stages up to its routed database gave the same files as run
signoff_1 at e8a5759: ``cmp`` finds ``base/6_final.v`` and
``base/6_final.def`` equal. The detailed route ran 13,714, 2,815, 2,373,
130, 47, 12, 9, 2, 2, 0 violations in 98.8 min (8 threads). The figures of
run signoff_1 stand for both runs (52.0% at placement entry, 1,909 hold
buffers, 59.0% of the core routed).

Partition ECO
=============

* Slow session: as in run signoff_1 (setup -78.85 to +19.82 ps, 6 far-load
  splits, 37 slew buffers, 10 cells resized, 247 cells swapped to SLVT).
* Fast session: hold -15.02 to +10.15 ps with 29 hold buffers; 363 nets
  routed again.
* The detailed route stopped twice on a pin without an access point
  (DRT-1231), on the pins of run signoff_1: ``u_sched.bank_wait[4][1]``
  ``$_DFFE_PP_/SE`` and ``u_out.g_entry[2].data[135]$_DFF_P_/SI``. The third
  attempt ran 3,322, 965, 858, 66, 23, 0 violations in 69.0 min.
* ``msch_route_check.py``: 0 of 31,208 signal nets open. The comparison by
  master (commit 27f3b2e) mended run signoff_1's open net.
* ``chan-eco`` ended at 13:29 UTC, 4 h 25 min after the start: 2 h 05 min
  to the routed database and 2 h 20 min of ECO, of which the two stopped
  attempts took about an hour.
* The same ECO on a copy of run signoff_1's routed partition at 6 threads
  stopped on the same two pins and gave a netlist and DEF equal to this
  run's (``cmp``), so the partition's ECO repeats across thread counts.

Where the stops fall
====================

Read from the databases before and after the ECO (a probe in OpenROAD, not
committed): each stopped flop is an ``SDFHx1_ASAP7_75t_L`` that the ECO did
not change, whose nets it did not route again. In the partition the nearest
changed cell stands 3.6 um and 4.0 um away (a hold buffer two rows down,
a repeater). On the top's trial round the two stopped flops
(``dn_tag[31]`` and ``dn_tag[32]``) have new ``BUFx16f`` crossing drivers
(``eco_cross_rep_1`` to ``_3``) within 1.1 to 2.5 um, one of them in the
row right above ``dn_tag[32]``. The stop comes in the router's second or
third pass, when it takes up a standing net through the flop's pin again.
The cause within the router is not known.

Trial of the top's ECO
======================

One round (``TOP_ECO_ROUNDS=1``) at 5123bba in a worktree on the top that
run signoff_1's trial had routed at e8a5759 with run chan_eco_3's partition
views (the top's flow is the same at both commits):

* Repair sessions: at the start setup -76.99 ps at SS, hold -16.50 ps at
  SS and -30.41 ps at FF (functional mode); 271 slew buffers on 249 nets,
  20 setup buffers and 236 cells resized (231 threshold swaps); hold
  buffers 9 (functional, SS), 1 (shift, SS), 863 (functional, FF) and 15
  (shift, FF); setup +20.80 ps and hold +5.00 ps at FF on the sessions'
  estimate. 2,996 cells added, changed or moved; about
  2,625 nets routed again (1,300 with their wires taken off).
* Global route: it needed 38 extra iterations and ended with no overflow
  (the trial at e8a5759 had stopped on an overflow of 28; the route now
  allows overflow).
* Detailed route: 13,555 violations after the first pass; it stopped on
  ``dn_tag[31]$_DFF_P_/SI`` and then on ``dn_tag[32]$_DFF_P_/SI``, the pins
  of run signoff_1's trial, each attempt about 30 minutes. The third
  attempt ran 13,654, 640, 490, 119, 8, 8, 0 violations; no net was left
  within the trunk rule's spacing. The round ended at 13:55 UTC (2 h 10 min
  for the round).
* ``make top-timing`` on the round's database (flow extraction, partition
  views): setup -217.2 ps at SS in functional mode (334 of 25,463
  ``clk_core`` endpoints, TNS -28.0 ns) and hold -30.3 ps at FF (257
  endpoints) against +20.8 and +5.0 ps on the repair sessions' estimate.
  The worst setup path, ``u_spine_dn.west_chan[1]`` to
  ``u_chan0/dn_data[164]``, has ``_42598_`` (NAND2x2) taking 228.6 ps into
  8.9 fF and ``_42825_`` (AO21x1) 146.4 ps into 18.4 fF with 297.4 ps of
  slew: routed wires far longer than the estimate. The worst hold path,
  ``u_spine_dn.stage1_data[116]`` to ``u_spine_dn.west_data[116]``, has its
  capture clock 86.9 ps later than its launch clock (373.5 against
  286.6 ps). Round 1 of run top_eco_4 (on run top_route_8) had read
  -44.4 ps before and -32.6 ps after its route. The cause of this round's
  gap was not looked into further; it is the first thing that the top's
  ECO rounds of this run will show.

Partition sign-off
==================

``signoff run signoff/msch_chan.toml`` beside the top's flow (6 threads,
13:29 to 13:52 UTC): SIGNOFF FAIL, 27 checks passed, ``record`` failed. The
record's figures were still those of run chan_eco_3's partition: cell area
4,840.6 against 5,296.8 um2, power 5.835 against 6.219 mW, synthesis cells
27,975 against 29,840, wire length 216,220 against 229,986 um. The whole run
was repeated with ``--record`` (13:53 to 14:11 UTC, 6 threads) in a
worktree of the same commit on the partition ECO that ran there at 6
threads, whose netlist and DEF equal this run's: SIGNOFF PASS, 27 checks
passed (``record`` not applicable while it records), with the same
figures. ``runs/signoff.csv`` holds them, so the partition's ``record``
check is renewed for the ``xp`` partition; the next ``make signoff`` run
judges it.

Excerpts of the run's report (``build/signoff/msch_chan/report.json``):

* Setup at SS +19.1 ps, ``u_sched.write_state[4][0]`` to ``alloc_wslot[2]``;
  hold at FF +6.8 ps, ``u_in.g_write[28].tag[7]`` to
  ``u_sched.resume_mark[7]/SI``; shift mode: hold +29.1 ps at SS, +6.8 ps
  at FF.
* Clocks: 7,130 clock pins; port-register skew 15.1 ps at SS for
  ``clk_core`` (limit 55.6), clock slew 24.9 ps at TT (limit 60); clock
  skew 31.0 ps; ``clk_core`` mean arrival 213.4 ps at SS, 140.6 ps at FF.
* Electrical: no pin over; worst slew 277.6 ps at SS (``_46703_/B``, limit
  320), worst load 14.77 fF (``output783/Y``, limit 23.04).
* Routing: 0 of 31,208 signal nets open, 0 rule violations, 0 shorts.
* DRC: the deck's 258 rules on 36 of the die's 104 windows, 0 violations
  (18,217 markers in 14 rules that stock blocks break too are not judged); IR drop
  0.29% (VSS) and 0.24% (VDD); 5.835 mW on the workload at TT.
* Utilization 59.4% of the core in the final layout (4,840.6 um2 of cells
  on 8,200.1 um2).
* The layout picture is runs/images/msch_chan_signoff_2.png.

The top's flow after this record
================================

Read from the run's log after this record was written (the logs and the
build folder were lost with the machine, so no further figure can be read):

* The top's flow started at 13:32 UTC with the ``xp`` partition's views.
  Its global route ended with no overflow.
* The setup repair on the global routes went from -144.89 ps to -52.83 ps at
  SS, a miss; run top_grt_10, with run chan_eco_3's partition views, had
  reached +0.54 ps. Hold after its repair was +5.01 ps. The paths behind the
  miss were not read.
* The detailed route started at about 14:50 UTC and was ended by the end of
  the working session. No later stage of this run exists.

Status at the time of this record
=================================

At 13:52 UTC, the last reading before this record, the top's flow of this
run (``make top-final``, started 13:32 UTC) was in its clock-tree stage; no top figure of this run is recorded
yet. The run was left going until the end of the working session; the rest of the chain (the top's route, six
ECO rounds, the top's sign-off, views, checks and simulations) belongs to a
later record. The partition's sign-off above used the old record, so this
run's ``make signoff`` cannot end in a pass as started: the rest of the
chain has to be taken up at a commit that holds the renewed record, with
the stages already built kept where their inputs are unchanged.
