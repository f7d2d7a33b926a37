=====================================================================
Run record: top route 7 (first clean detailed route of the new top)
=====================================================================

The top ``yuma_msch`` with the spine-start limit at 60% and the ``clk_reg``
gate's clock from its own feed, from run top_grt_8's placement through the
tree, global route and repairs (run top_grt_10), then the detailed route,
fill, extraction and GDS (run top_route_7), in a worktree of its own:

* run top_grt_9, at commit 46f6343 (the gate's clock taken from the free
  tree only), from run top_grt_8's ``3_place.odb``: the tree step left the
  ``clk_reg`` registers 157.0 ps after the ``clk_core`` registers (no free
  tree net within 40 um of the gate was early enough; the gate stands at
  x 6.3, y 259.6 um, 85 um north of the clock port). Stopped in its global
  route at 05:58 UTC, superseded by run top_grt_10.
* run top_grt_10, at commit 9c48d84 (the gate's own feed from the port),
  from the same placement: ``make -f flow/top.mk -o <abs 3_place.odb>
  -o <abs msch_chan_slow.lib> top-grt TOP_CORES=4``, started 05:44 UTC.
* run top_route_7: ``make -f flow/top.mk <every earlier target by -o>
  top-final TOP_ROUTE_CORES=8 TOP_CORES=4``, started 06:21 UTC.

Tree and global route (run top_grt_10)
======================================

.. list-table:: Run top_grt_10 (SS unless named)
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_reg`` registers against the ``clk_core`` registers after the tree step
     - 359.4 ps late on the tree's leaf, -32.4 ps after the feed and 11 delay buffers
   * - Partition pins after the tree step (placement parasitics)
     - 298.9 to 299.7 ps (run top_grt_8: 291.6 to 292.4 ps)
   * - Hold buffers after the tree, func and shift at FF
     - 2,975 and 561
   * - Global route
     - 9 extra iterations, no overflow, 1,999,382 um
   * - Top registers after the trim, from the partitions' mean
     - -43.7 to 59.7 ps, 205 over 30 ps (a group behind the east spine gate's
       clone 42 ps late at SS and 1 ps early at FF, which the trim cannot
       move at both corners)
   * - Slew and capacitance repair at global route
     - 456 buffers on 294 nets, 2 slew violations left
   * - Setup at global route before and after repair
     - -176.7 / +0.54 ps
   * - Hold buffers at global route (func at FF, shift at FF, shift at SS)
     - 612, 2, 0

The feed buffer hangs on the clock port's net beside the trunk's root, and
the partition pins came 7.3 ps later than in run top_grt_8 at the tree step;
the feed would be better driven from the register tree's root net.

Detailed route (run top_route_7)
================================

.. list-table:: Detailed-route violations by pass, run top_route_7 (8 threads)
   :header-rows: 1

   * - Passes
     - Violations after each pass
   * - 0 to 5
     - 25,383; 5,150; 3,397; 622; 471; 402
   * - 6 to 11
     - 342; 236; 210; 148; 41; 8
   * - 12 to 16
     - 4; 4; 4; 4; 1
   * - 17 to 36
     - 1 in each, then 0 after pass 36

The route took 43.1 min on 8 threads (peak 16.7 GB), with 1,870,247 um of
wire and no violation left. The layout picture is
``runs/images/yuma_msch_route_7.png``.

Timing and clocks on the flow's extraction
==========================================

``top_timing.tcl`` and ``top_clocks.tcl`` by hand on ``base/6_final.odb``
with ``6_final.spef`` (one corner a session):

* Setup, func at SS: -46.0 ps, 50 endpoints failing, -566.6 ps in all. The
  worst path runs from ``u_spine_dn.west_valid`` through the down-bus decode
  to ``u_chan0/dn_data[224]``; its last two cells are an AND3x1 driving
  22.0 fF at 346.6 ps of slew and an AO21x2 at 155.6 ps. Others end at
  ``u_chan0``, ``u_chan1`` and ``u_chan5`` down-bus inputs, at
  ``u_ckpt.restore_counts[1..2]`` (-34.1 ps) and at ``u_chan7/cfg_t_pulse``.
* Clocks at SS: partition pins 248.2 to 255.7 ps (7.5 ps apart), top
  ``clk_core`` registers 428.0 to 523.2 ps, SRAM clock pins 436.6 to
  469.0 ps, ``clk_reg`` registers 375.8 to 377.7 ps; skew through the
  hierarchy 147.4 ps at SS and 142.6 ps at FF (budget 95 ps, limit 100 ps).
  The partition pins came 43 to 47 ps earlier on the routed extraction
  than at the tree step (298.9 to 299.7 ps on placement parasitics), while
  the top's register tree did not shorten, so the balance set at the tree
  step and trimmed on the global routes no longer holds on the routed top.
  The global-route clock report of this run was not made.

ECO and sign-off
================

The top ECO (``make -f flow/top.mk top-eco``, commit 90765bc) started at
07:13 UTC. Its repair sessions:

.. list-table:: Top ECO repair sessions on run top_route_7
   :header-rows: 1

   * - Session
     - Before
     - Repairs
     - After
   * - slow_func (SS)
     - setup -46.00 ps
     - 369 buffers on 428 nets for slew; setup 10 buffers
     - setup -18.17 ps
   * - slow_shift (SS)
     - hold +13.46 ps
     - none
     - hold +5.33 ps
   * - fast_func (FF)
     - hold -21.91 ps, 523 endpoints
     - 821 hold buffers
     - hold +5.02 ps
   * - fast_shift (FF)
     - hold +3.90 ps
     - 9 hold buffers
     - hold +5.00 ps

Its route session (5,092 cells added, changed or moved, 5,850 nets routed
again among the standing wires, 8 threads) went by pass:

.. list-table:: Top ECO route session on run top_route_7, violations by pass
   :header-rows: 1

   * - Passes
     - Violations after each pass
   * - 0 to 7
     - 17,860; 3,092; 2,069; 1,496; 1,373; 1,328; 1,223; 1,121
   * - 8 to 15
     - 1,008; 749; 432; 205; 61; 10; 3; 3
   * - 16 to 46
     - 2 in each (6 once)

Pass 47 then made no progress for 30 min with about two threads busy (its
log last moved at 08:18 UTC, at 40% of the pass), and the session was
stopped at 08:48 UTC. No ECO database, final report or GDS came from it,
and no sign-off ran. The session routes far more than the repairs placed
(about 1,200 new cells moved about 3,900 others in legalization), and its
two last violations were not read, since the router writes its report only
at the end.

Hold at FF on the routed extraction (before the ECO)
====================================================

``top_timing.tcl`` at FF in functional mode on ``base/6_final.odb`` with
its extraction: 343 ``clk_core`` endpoints fail, -3,522.7 ps in all; the 20
worst are all ``u_host_in.in_data[*]`` registers fed from the
``host_in_data`` port (-21.9 to -17.4 ps), the class that held 3,011 of
the top's hold buffers in runs/hold_classes_1.rst. Setup at SS fails on 50
endpoints (above). Both classes are few and named, so their margins at
global route, not a margin for every endpoint (run top_grt_11 below), are
the next step.

Trial of larger repair margins at global route (run top_grt_11)
===============================================================

To move the ECO's repairs into the flow before routing, run top_grt_10's
trimmed global route (``grt_unrepaired.odb``) was repaired again at 07:51
UTC with larger margins, in a worktree of its own at commit e3701f0:
``TOP_DESIGN_MARGIN_GRT=25`` (percent), ``TOP_SETUP_MARGIN_GRT=50`` and
``TOP_HOLD_MARGIN_GRT=30`` (ps), against 10, 0 and 5:

* slew and capacitance: 1,153 buffers on 767 nets (456 on 294 at 10%), 2
  slew violations left;
* setup at SS: 80 buffers, +8.26 ps reached against the 50 ps target;
* hold at FF, func: 10,664 endpoints under the 30 ps margin; after 11,684
  buffers and 9,900 iterations the worst was still -12.85 ps at
  ``u_spine_up.merge_chan[8]/SI``, so the run was stopped at 08:22 UTC.

A margin for every endpoint does not serve: the routed top's hold misses
(523 endpoints at -21.9 ps) are a few percent of the endpoints that a 30 ps
margin takes in. Which endpoints lose hold from the global route to the
routed extraction, and why, is the next question.

Checks on the routed top (before the ECO)
=========================================

* ``make -f flow/checks.mk check-divider-structure`` with run top_route_7's
  ``base/6_final.odb`` and run chan_eco_3's ECO database: the top's one
  divider gate and the partition's two are fed by plain flops and clocked
  from ``clk_core`` through buffers and inverters (FLW-0720, FLW-0826).
* ``make -f flow/sim.mk sim-dividers SIM_DESIGNS=netlist SIM_SEEDS=1,2,3``
  with run top_route_7's ``base/6_final.v`` and run chan_eco_3's
  ``eco/6_final.v``: 42 of 42 passed in 453 s, scan exit included (run
  top_grt_5's netlist failed 3 of them at scan exit). This is the routed
  netlist before the ECO, not a final one.
* ``make -f flow/sim.mk sim-scan SIM_SCAN_LEVELS=top`` on the same top
  netlist: 73 chains flushed, 148 items passed in 234 s.
* ``make -f flow/sim.mk sim-reset SIM_DESIGNS=netlist`` on the same pair:
  four-state reset, 22 items passed in 129 s.
* ``make -k -j4 -f flow/checks.mk check-flat-timing check-clocks
  check-crossing-skew`` (then ``doc-tables``) with run top_route_7's
  ``base/6_final.v`` and flow extraction ``6_final.spef`` (one file for
  both corners) and run chan_eco_3's sign-off netlist and SS and FF
  extractions, flat in sta, one session a mode and corner (about 5 min):

  * clocks: pass. ``clk_core`` 523.2 ps through both levels at SS
    (limit 595 ps), ``clk_media`` 455.3 ps and ``clk_ca`` 446.3 ps (limit
    714 ps); ``clk_core`` skew through the hierarchy 97.8 ps at SS and
    97.5 ps at FF (limit 100 ps, budget 95 ps); skew inside each partition
    27.2 ps at SS and 23.3 ps at FF (limit 80 ps).
  * crossing skew: pass for all eight partitions. Worst in a partition
    20.3 ps at SS and 25.5 ps at FF (limit 80 ps), through the hierarchy
    49.4 ps at SS and 30.9 ps at FF (limit 100 ps); tables in
    doc/tables/crossing_skew.rst and doc/tables/forwarded_clocks.rst.
  * flat timing: 5 failures. func at SS setup -129.7 ps at
    ``u_chan3/pulse_limit[0]`` (-23,493.8 ps in all), hold -10.2 ps; func
    at FF hold -17.2 ps at ``cfg_resume_wait[10]`` (-519.6 ps in all);
    shift hold -6.0 ps at SS and -11.4 ps at FF (at ``u_wbuf0``'s
    ``wd_in[224]``).

  The worst setup path runs from ``u_regs.pulse_limit[2]`` at the west end
  through four repair buffers (BUFx6f, BUFx2, BUFx5, BUFx5) to the input
  of ``u_chan3`` at the east; the last top net carries 62.8 fF and its wire
  and the partition's input hold buffer take 481.4 ps. It is the class of
  long top nets with weak drivers that the plan's repair at placement was
  meant to cover.

  The 147.4 ps of ``top_clocks.tcl`` above counts the 57 ``clk_reg``
  registers (375.8 ps) among the top's sinks; the flat check counts
  ``clk_core`` registers alone for the skew through the hierarchy. These
  are figures of the routed top before its ECO, on the flow's extraction,
  not of a final layout.
