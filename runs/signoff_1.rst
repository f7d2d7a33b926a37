=======================================================
Run record: make signoff from a clean clone (signoff_1)
=======================================================

``make signoff`` with the make defaults (``CHAN_CORES=8``, ``TOP_CORES=4``,
``TOP_ROUTE_CORES=10``, ``TOP_ECO_ROUTE_CORES=6``, six top ECO rounds,
``SIGNOFF_CORES=6``, ``SIGNOFF_TOP_CORES=12``) in a fresh clone of commit
e8a5759 with a build folder of its own, started at 03:00 UTC. It is the
first clean build with the partition's ``xp`` gates free (run chan_xp_1).
The partition reached a clean detailed route; its ECO routed clean on the
third attempt but left one net open, so ``chan-eco`` failed, and every top
step after it failed for want of the partition's final database. The run
was stopped at 07:25 UTC, when the partition's sign-off, started beside the
top's steps, had begun the ECO again.

Partition to its routed database
================================

.. list-table:: Run signoff_1, partition (flow figures; SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Figure
     - Run chan_clock_1 (the base of the signed-off partition), where read
   * - Synthesis
     - 27,975 cells, 3,742.8 um2
     - 29,840 cells, 4,325.1 um2
   * - Placement entry (after the scan swap, 7,125 scan flops)
     - 4,263 um2, 52.0% of the 8,200.1 um2 core
     - 4,845 um2, 59.1%
   * - After placement
     - 27,987 cells, 4,335.1 um2, 52.9% (equal to run chan_xp_1 at 4 threads)
     - 28,366 cells, 4,762.8 um2, 58.1%
   * - Setup repair after the tree
     - 1,455 endpoints under the 40 ps margin; 2 buffers, 86 cells resized
       (64 threshold swaps), 4 pin swaps; the margin reached
     - not read
   * - Hold buffers after the tree (func FF, func SS, shift FF, shift SS)
     - 1,794, 3, 112, 0 (1,909 in all); hold +10.0 ps at FF
     - 2,567, 13, 468, 25 (3,073 in all); +10.0 ps
   * - Global route
     - no overflow, 278,983 um, 2 extra iterations
     - no overflow
   * - Detailed route (8 threads)
     - 13,714, 2,815, 2,373, 130, 47, 12, 9, 2, 2, 0 violations, 96 min
     - 12,777, 2,035, 1,613, 73, 1, 1, 0
   * - Routed database
     - 31,187 cells, 4,834.5 um2, 59.0% of the core
     - 64.6% in the final layout of run chan_eco_3

The ``HB`` delay cells, freed with the ``xp`` gates, took the hold repair
from 3,073 to 1,909 buffers, and the routed area from 64.6% to 59.0%.

Partition ECO
=============

``make chan-eco`` (two sessions: the slow corner's repairs, then the fast
corner's hold repair and the route):

* Slow session, on the flow's extraction: setup -78.85 ps and hold +26.47 ps
  at the start; 6 nets split at their far loads (net5432: 58 of 72 loads
  over 272 ps), slew repair 37 buffers on 32 nets and 10 cells resized, 247
  cells swapped to SLVT for 196 endpoints under 5 ps; setup +19.82 ps.
* Fast session: hold -15.02 ps, 29 hold buffers, +10.15 ps; 350 nets routed
  again. The detailed route stopped twice on a pin without an access point
  (DRT-1231): ``u_sched.bank_wait[4][1]$_DFFE_PP_/SE`` in the first
  iteration of the first attempt and ``u_out.g_entry[2].data[135]$_DFF_P_/SI``
  in the third iteration of the second, each an attempt of about 25 to 40
  minutes. The third attempt, with both pins' nets routed again (352 nets),
  ran 3,408, 905, 839, ..., 0 violations.
* ``msch_route_check.py`` on the third attempt's database: 1 of 31,208 signal
  nets open, ``_04822_``, with ``_36747_/B2`` not reached. The make target
  failed there.

Causes
======

* The open net: the slow session's slew repair resized ``_36747_`` from
  ``OAI22xp33_ASAP7_75t_R`` to ``OAI22xp5_ASAP7_75t_R`` (read from the base
  database and ``eco/6_0_eco_slow.odb``). The two share the outline but not
  the pin shapes, and the ECO compared cells by outline and place only, a
  rule made when the only same-outline change was a threshold swap, so the
  cell's nets kept their wires and the one on ``B2`` no longer reached the
  pin. The ECO now compares cells by master without the threshold suffix
  (``_R``, ``_L``, ``_SL``), as the top's ECO does (commit 27f3b2e).
* The stops on ``SI`` and ``SE`` pins: a trial of the top's ECO on a fresh
  route (a worktree at e8a5759 with run chan_eco_3's partition views, six
  route threads) stopped twice the same way, on ``dn_tag[31]$_DFF_P_/SI`` and
  ``dn_tag[32]$_DFF_P_/SI``. Read against the start and the last repair
  session's database, new data repeaters, a crossing driver
  (``eco_cross_rep_3``) and a resized gate stood within 2 um and two rows of
  both flops. A rule that routed again the nets of every scan flop within
  2 um and two rows of a cell that was added, resized or moved (commit
  27f3b2e) was tried on the same round with the stopped pins' list emptied:
  it took 3,392 nets of 1,401 flops beside 1,352 changed cells, and the
  route stopped again, on ``u_host_out.g_buffer[0].g_entry[1].data_q[166]``
  ``$_DFF_P_/SI``, a flop with no changed cell within 4 um and five rows. The
  rule was taken out again (commit af34d5c); the cause of these stops
  is not known. Both ECOs now allow six route attempts instead of three.
  The third attempt of the first trial, which had run past its global route,
  was lost when the worktree's scripts were replaced while it ran (the
  OpenSTA ``source`` reads a script as it goes, STA-0341).
* On that trial round the global route of the ECO stopped with GRT-0116 on
  an overflow of 28 (M6 9, M7 18, M2 1), near the trunk's keep-out; the
  top's ECO global route now allows overflow and leaves it to the detailed
  route (commit 27f3b2e). With it the round ran 50 extra global-route
  iterations and went on to the detailed route (5,792 nets, 21,934
  violations after the first iteration) before the stop above.
* The partition's ECO with commit 27f3b2e (the neighbours' nets and the
  comparison by master) was run on run signoff_1's routed partition in a
  worktree (9 threads): the same slow session (setup +19.82 ps), 29 hold
  buffers, 155 changed cells, 1,632 neighbours' nets of 704 scan flops,
  1,922 nets routed again. The detailed route did not stop: 8,077, 1,322,
  1,145, 64, 1, 1, 0 violations in 72 min, and ``msch_route_check.py`` found
  0 of 31,208 signal nets open. Its result was not signed off; the
  neighbours' rule had been taken out by then (see above), so no later
  commit builds this database.

What was not done
=================

No top step of this run ran. The partition's ECO without the neighbours'
rule (commit 5123bba) belongs to run signoff_2.
