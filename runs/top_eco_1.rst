=============================================
Run record: top ECO 1 (trial, route stopped)
=============================================

The ECO target ``make top-eco`` (``flow/scripts/top_eco.tcl``) on the routed
database of run top_route_2 and its flow extraction (``6_final.odb`` and
``6_final.spef`` of the base variant), with the partition views of run
chan_eco_1. The four repair sessions ran on 4 threads, one corner and one
mode each; the route session ran on 6. The detailed route had not converged
when it was stopped for time (2 violations left), so this run has no GDS, no layout picture and
no sign-off run. The target is not part of ``make signoff``.

Repair sessions
===============

Each session reads the routed extraction for every net that it holds and
the placement estimate for the nets that the repairs make. The figures are
the sessions' own, in ps.

.. list-table:: Repair sessions of run top_eco_1
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells
   * - Slew and capacitance, SS
     - 1,319 slew and 12 capacitance violations
     - 151 pins still over the limit
     - 1,247 buffers in 1,190 nets, 222 resized
   * - Setup, func, SS
     - -129.4, 152 endpoints
     - +10.9
     - 3 buffers in, 5 out, 53 resized (42 threshold swaps)
   * - Hold, func, SS
     - -85.6 (``u_regs.fe_wait/SI``)
     - +8.1
     - 7 buffers
   * - Hold, shift, SS
     - -144.1, 1 endpoint
     - +13.3
     - 7 buffers
   * - Hold, func, FF
     - -46.5, 241 endpoints
     - +5.0
     - 194 buffers
   * - Hold, shift, FF
     - +0.4 with ``scan_en`` held; 259 endpoints with it free
     - +5.0
     - 275 buffers

In all 1,728 cells were added. Legalization moved cells by 0.2 um on
average and 35.5 um at most. The 151 pins left over the slew limit lie on
nets that the session's placement estimate did not see as too long, such as
this one, whose routed wire of 93 um on the lower layers gives 264 ps of
wire delay::

  wire29858/Y (BUFx12_ASAP7_75t_R)            31.6   53.4  874.5
  wire29857/A (BUFx12_ASAP7_75t_R)            58.8   16.8  891.3
  wire29857/Y (BUFx12_ASAP7_75t_R)   55.4 fF  26.5   55.5  946.7
  _35241_/A1 (AO222x2_ASAP7_75t_R)           792.0  264.0 1210.8

Two earlier forms of the sessions stopped in ``repair_design`` with
RSZ-0074 (a route tree to 31 of the 32 pins of ``net29259``), once timing
the global routes stored with the database and once with a fresh global
route; hence the extraction with placement estimates.

Route session
=============

6,209 cells were added, changed or moved, and their 10,731 nets were routed
globally again. A first form routed only those nets in detail among the
standing wires. Its violations went from 54,238 to 11,543, 7,645 and 5,814,
and the router then stopped on DRT-0206 (a broken connectivity check on net
``_25984_``). The committed form takes the wires off every signal net and
routes the whole top again in detail. Its violations after each pass,
against the full route of run top_route_2, are given in the following
table.

.. list-table:: Detailed-route violations by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - top_route_2
     - 31,008
     - 8,965
     - 6,962
     - 1,584
     - 743
     - 514
     - 355
     - 248
     - 134
     - 97
     - 85
   * - top_eco_1
     - 46,106
     - 14,466
     - 11,058
     - 5,748
     - 5,070
     - 4,582
     - 4,375
     - 3,977
     - 3,810
     - 3,566
     - 2,898

After pass 6 the violations stood on M2 to M5, most of them shorts and
end-of-line keep-outs::

  Viol/Layer        M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl          0      0      0    180      0    109      0      0
  EOL              103      0    114      0     95      0     39     12
  Metal Spacing     87      0    131      0     40      0     34     11
  Short            460     53    541     12    282     10    127     40
  eolKeepOut       486      0    431      0    583      0    237     63

From pass 11 the violations fell faster (1,345, 744, 537, 245, 211, 112,
148, 67, 43, 30, 30, 13 and 5 by pass 23), and from pass 32 they stood at
2 for more than 25 passes. The run was stopped for time in pass 58, with 2
violations, before its antenna check, final report and GDS.

What this run shows
===================

* On the routed extraction the top's setup and hold misses repair with few
  cells (setup with 3 buffers and 53 resized cells, hold with 485 buffers),
  and most slew misses with about 1,250 buffers.
* Those 1,728 cells, placed among the routed cells, make the whole top
  harder to route than the flow's own route of run top_route_2: 32 passes
  to reach 2 violations against 18 to reach 2 there, on 6 threads against
  10. The next
  form should repair slew on the global-route parasitics before detailed
  routing, where the flow already repairs setup and hold, so that only the
  last few cells remain for an ECO on the routed database.
