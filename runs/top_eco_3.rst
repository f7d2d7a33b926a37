======================================================
Run record: top ECO 3 (ECO rounds on run top_route_7)
======================================================

The top ECO on the routed database of run top_route_7
(``base/6_final.odb`` and the flow's extraction ``6_final.spef``), with the
signed-off partition of run chan_eco_3, in a worktree of its own with a copy
of run top_route_7's build folder. Before it, sign-off's timing group ran on
run top_route_7's database as it stood, to see every miss at once.

Sign-off's timing group on run top_route_7 (before the ECO)
===========================================================

``signoff run`` with ``--only timing -j 4`` on a copy of the configuration
that names run top_route_7's ``base/6_final.odb`` and ``6_final.gds``
(SIGNOFF PARTIAL, 22 min): corners, parasitics, sdc, constrained and
exceptions pass; slack, clocks and electrical fail.

.. list-table:: Sign-off timing of run top_route_7 before the ECO
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, func, SS
     - -46.0 ps, 50 of 26,365 endpoints
     - ``u_spine_dn.west_valid`` to ``u_chan0/dn_data[224]`` (as the flow's
       extraction read it)
   * - hold, func, FF
     - -17.2 ps, 224 endpoints
     - ``u_regs.fe_wdata[10]`` to ``cfg_resume_wait[10]``
   * - hold, shift, FF
     - -11.4 ps, 157 endpoints
     - ``u_spine_dn.west_data[224]`` to ``u_wbuf0`` ``wd_in[224]``
   * - clock slew, TT
     - 242.2 ps against 60 ps, 2 of 10,255 register clock pins
     - ``u_regs.resume_q[7]``, 95.6 um from the tree net that clocks it, no
       clock buffer within 60 um
   * - port skew, TT and FF
     - 58.2 and 63.5 ps against 55.6 ps, 1 of 568 port registers
     - the same register
   * - slew, SS
     - 82 pins over 320 ps, worst 476 ps
     - ``scan_repeater_378/A``

Setup by class at SS on the flow's extraction (a probe of the paths within
100 ps of failing, ``find_timing_paths`` one path an endpoint): from the top
into the partitions 44 endpoints fail (worst -46 ps), from the partitions to
the top 1 (-10 to 0 ps) with 17 more within 10 ps, inside the top 6. The
launch registers of the worst paths (``u_spine_dn``) are clocked at 508 to
510 ps against the top's mean of 473.4 ps, and the partitions' pins at 248
to 256 ps (run top_route_7's record). Shifting the trunk would trade the
first class against the second, so the ECO repairs the paths.

Changes to the ECO
==================

* Legalization moves only what the repairs added or resized: every other
  placed cell is locked around ``detailed_placement`` (FLW-0834). In the
  trial of session 9 about 1,200 new cells had moved about 3,900 others.
* The setup repair may take SLVT cells (FLW-0835); hold repair takes none.
* Register clock pins over 60 ps of slew at SS on the extraction get SLVT
  repeaters every 40 um along the straight line from their driver
  (FLW-0836..0839, ``TOP_ECO_CLOCK_SLEW``, ``TOP_ECO_CLOCK_SPAN``); the
  partitions' and SRAMs' clock pins are left to the trunk.
* The route session routes every net without wires (FLW-0840), takes a full
  global route after the touched nets lose their wires and stops on a net
  with neither wires nor guides (FLW-0842, FLW-0843).
* Rounds (``TOP_ECO_ROUNDS``, default 2): the second round repairs on the
  first round's own extraction; the last round is the flow variant ``eco``.

Attempts
========

.. list-table:: ECO attempts on run top_route_7
   :header-rows: 1

   * - Attempt
     - Commit
     - Result
   * - 1
     - c3530b6 (locked legalization)
     - repairs as in session 9 (setup -18.2 ps, 821 + 9 hold buffers);
       2,650 nets routed again (5,850 in session 9), 6,161 -> 0 violations
       in 20 min, then FLW-0792: nets left unrouted; no database. Read then:
       one net without wires outside the touched set (net21555, guarded
       since 6a5bfd5 by FLW-0840); attempt 3 showed the wider cause
   * - 2
     - 42fb493, 9dc7e10 (SLVT, clock repeaters)
     - first session stopped on ODB-0372 at ``u_chan0/clk_core`` (the
       repeater step took a partition's clock pin); then on FLW-0836 (a
       look-up by the unescaped pin name)
   * - 3
     - 6bcb31a
     - setup +10.15 ps after the first session with 4 buffers and 32 cells
       resized (31 to SLVT); 6 clock repeaters for 4 register clock pins;
       routed, then FLW-0792 again: 1,211 nets without wires or guides
   * - 4
     - dcbfbbc
     - full global route before the detailed route
