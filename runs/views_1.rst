=====================================
Run record: hand-off views 1
=====================================

The first build of the hand-off views by ``make views`` at commit b04513b,
on 2 threads. The partition's views were built from its final database, the
routed partition of run chan_clock_1 after its ECO, with the netlist and the
extraction per corner of that database's sign-off run. The routed top of run
top_route_3 was still in detailed routing, so the top's views were not built
from it. The top's part of the target was run on two other databases to
find its faults, as described below.

Partition views
===============

The target was run with the partition's inputs named on the make line and
the views that the top's flow reads as the reference::

  make views-chan VIEWS_CHAN_FLOW=<chan_clock_1>/results/asap7/msch_chan/eco \
    VIEWS_CHAN_SIGNOFF=<chan_clock_1>/signoff/msch_chan CHAN_ABSTRACT=<top_route_3>/msch_chan/views

It took about 3 minutes, each Liberty session about 40 s and each SDC
session about 20 s. The check passed on all 18 lines. The three Liberty
views and the LEF are byte for byte the files that the top's flow read from
global routing on, which shows that the sessions are repeatable and that the
top was routed on the final partition::

  PASS  msch_chan msch_chan_slow.lib: the same as the view the top was built with (.../msch_chan/views/msch_chan_slow.lib)
  PASS  msch_chan msch_chan.lef: the same as the view the top was built with (.../msch_chan/views/msch_chan.lef)
  PASSED: 0 failures

The top's placement and tree of run top_route_3 were built on views of the
same partition before its ECO. Those differ in cell area (5,292.5 against
5,296.0 um2) and by 0.2 ps in the mean insertion, and the check cannot see
them. The partition views carry each clock arc three times, once for each
clock on the ``clk_core`` port (1,944 repeats among 3,141 arcs). They are
left as they are, because the top is built with these files.

Top view on the top's tree database
===================================

``handoff_top_views.tcl`` was first run on the tree-stage database of run
top_route_3 with placement parasitics, one corner a session. Its first view
referred each forwarded clock output to itself, with a falling-edge arc a
period early::

      pin("phy0_clk_media") {
        related_pin : "phy0_clk_media";
        timing_type : falling_edge;
          values("-1105.69336,-1100.38672,-1090.79211,...");

The forwarded clocks are generated on the output ports, and the model takes
such a port as a clock source. They are now removed before the model is
written, with the port delays that refer to them. The register port had no
arcs at all, because its front end runs on ``clk_reg``, which is generated
inside at the divider's mux, and the model refers arcs to clock ports only.
``clk_reg`` is therefore defined on the ``clk_core`` port as well, as the
partition views do for their divided clocks. That gave every ``clk_core`` arc
twice, and the repeats within a pin are removed after the model is written. The figures
before and after are given in the following table (SS, placement
parasitics, estimates).

.. list-table:: Top Liberty view at SS, before and after
   :header-rows: 1

   * - Figure
     - First view
     - Committed form
   * - ``phy0_clk_media`` arcs
     - referred to ``phy0_clk_media``, falling edge at -1,105.7 ps
     - rising edge from ``clk_core``, 811.1 ps at 1.44 fF
   * - ``reg_req`` arcs
     - none
     - setup -76.3 ps, hold 330.4 ps to ``clk_core``
   * - ``reg_clk`` arc
     - referred to ``reg_clk``
     - rising edge from ``clk_core``, 926.1 ps at 1.44 fF
   * - Repeated arcs
     - none (``clk_reg`` not on the port)
     - 2,792 removed of 6,533
   * - Falling-edge arcs
     - 17
     - 0

The ``host_out_valid`` clock-to-output at 1.44 fF reads 803.2 ps at SS and
533.0 ps at FF, so each corner's session keeps its own delays.

Whole top target on the routed top of run top_route_2
=====================================================

To run every top rule with a routed database and its extraction, ``make
views-top`` was run into a folder of its own on the routed top of run
top_route_2, with that build's own partition views in place of the new ones
and its sign-off netlist and extraction::

  make views-top VIEWS=build/views_trial VIEWS_TOP_FLOW=<top_route_2>/base \
    VIEWS_TOP_SIGNOFF=<top_route_2>/signoff/yuma_msch

It took 336 s. Each Liberty session took about a minute with the 140 MB
SPEF, each removed 2,790 repeated arcs, and the check passed on all 17
lines. The PHY pin table is byte for byte the one read from the tree-stage
database of run top_route_3, so the pin order has not moved between the two
runs. These views mix an old top with old partition views and are not
handed over.

PHY pin order
=============

The pin table showed that the integration notes gave a wrong PHY pin order.
They listed the forwarded clocks first, then the command, the write data and
the read data, each bus with its most significant bit westmost. In the
database the two data buses are interleaved bit by bit from bit 0 in the
west, and the valids, clocks and command stand between bits 31 and 32, the
same in all eight channels. The notes now give the order from the table.

Written SDC read back
=====================

The partition's written SDC of each mode was read into OpenSTA (``sta``)
with the handed-over netlist and SS extraction, and so were the project's
source constraints. The worst slack at SS is given in the following table.

.. list-table:: Written and source SDC in OpenSTA, partition at SS
   :header-rows: 1

   * - Mode
     - Written SDC, setup / hold
     - Source SDC, setup / hold
     - Sign-off, setup / hold
   * - func
     - +19.05 / +22.85 ps
     - not run
     - +19.05 / +22.85 ps
   * - shift
     - +5,135.24 / +32.08 ps
     - +5,135.24 / +32.08 ps
     - +5,094.71 / +24.03 ps

Both shift readings leave 5,690 endpoints unconstrained, mostly scan inputs
behind the clock gates: OpenSTA passes no edge through a clock gate whose
test enable is held at 1, which sign-off handles. The written file therefore
holds the same constraints as the sources.

Partition views of run chan_eco_3
=================================

``make views-chan`` ran again at commit 1e34ac6 on the signed-off partition
of run chan_eco_3 (its ECO database, with netlist and extraction from its
sign-off run), on 2 threads, and ``check_views.py`` passed all 18 lines: every
view is present and whole, and the LEF and the three Liberty views are the
same, byte for byte, as the ones that ``make top-chan-views`` wrote for the
top from the same database and the flow's extraction.

Not run
=======

The top's views from the routed top of run top_route_3, and hence ``make
views`` as a whole with its check on both levels. The top's written SDC was
not read back. The partition is signed off in run chan_eco_3; the
top has no whole sign-off run on its new clock structure, so the top's views
serve integration trials only.
