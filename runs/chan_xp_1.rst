===================================================
Run record: partition with the xp gates (chan_xp_1)
===================================================

The partition's utilization at placement entry read 59.1% against the
specification's 58% (run chan_clock_1): synthesis had grown from 4,229 um2 at
RTL freeze, where the outline was sized, to 4,325 um2 after the RTL changes
listed in the plan's section "RTL freeze", and the scan swap adds 520 um2.
The outline is fixed, so the cells had to become smaller. Two trials ran to
placement, each in a worktree of its own at commit 5f60c7c with one setting
changed, ``make chan-place chan-report CHAN_CORES=4``:

* ``REMOVE_ABC_BUFFERS = 1``: the floorplan removes the 3,313 ABC buffers
  (237 um2), which the flow's global placement had removed at its start in
  every earlier run. The figure at the floorplan falls to 56.1%, but the
  placed design is the one of run chan_clock_1 (4,763.4 um2 against
  4,762.8 um2 after placement), and the outline was sized with those
  buffers counted. Only the stage of the measurement moved, so it was not
  taken.
* The ``xp`` gates free (``CHAN_DONT_USE`` without ``*xp*_ASAP7*``): the
  platform bars these gates, which have fewer fins at the same height, for
  their pin access. Taken, at commit e8a5759, with the partition's hold
  repair on the same list, so that its HB delay cells are free too.

Figures
=======

Areas from the floorplan log (``IFP-0103`` and ``Design area``) and from
``3_place.odb`` (core cells, taps left out, over the 8,200.1 um2 core);
timing from ``make chan-report`` on ``3_place.odb`` (placement parasitics,
ideal clocks, func mode).

.. list-table:: Run chan_xp_1 against the ABC-buffer trial (whose placement
   equals run chan_clock_1's)
   :header-rows: 1

   * - Figure
     - ``xp`` gates barred (ABC-buffer trial)
     - ``xp`` gates free (chan_xp_1)
   * - Cells and area at synthesis
     - 29,840, 4,325.1 um2
     - 27,975, 3,742.8 um2
   * - Area after the scan swap (7,125 scan flops)
     - 4,601 um2 without the ABC buffers, 4,845 um2 with them (59.1%)
     - 4,263 um2, 52.0%
   * - Cells and area after placement
     - 28,401, 4,763.4 um2, 58.1%
     - 27,987, 4,335.1 um2, 52.9%
   * - Buffers after placement
     - 160.0 um2
     - 200.6 um2
   * - Setup at SS, ``clk_core`` (placement, ideal clocks)
     - +32.3 ps
     - +13.5 ps
   * - Hold at FF, ``clk_core`` (before any hold repair)
     - -8.2 ps, 4 endpoints
     - -8.8 ps, 4 endpoints
   * - SLVT share after placement
     - not read
     - 8.8% of cells

The largest cells of the new mapping by area: ``NOR2xp33`` (3,358, 195.8
um2), ``AOI21xp5`` (1,799), ``XNOR2xp5`` (875), ``HB1xp67`` (1,899 ABC
buffers) and ``AOI21xp33`` (1,500); the flops (7,130 ``DFFHQNx1``,
2,080.0 um2) are unchanged.

``make chan-check-floorplan`` on run chan_xp_1's placement passes: 8 chains
over 7,125 scan flops, pins on their sides, utilization 52.9% (taps and
macros 53.2%) under the check's 66% ceiling, SLVT 8.8%.

What this run does not show
===========================

The run stops at placement. Setup at placement is 18.8 ps lower than with the
``xp`` gates barred, and the tree, the route and the pin access of the
narrow gates are judged in the clean build that follows (run signoff_1). A
published report of the platform's own test design (OpenROAD issue 7350,
"Route DRCs at finish after lifting ASAP7 cell restriction") saw two
detailed-route violations left at the end with these gates free.
