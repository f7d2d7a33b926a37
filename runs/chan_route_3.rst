=======================================
Run record: partition routing 3 and GDS
=======================================

Partition ``msch_chan`` at commit dc79695, built from synthesis, since the
constraints had changed. Two changes against routing run 2: the scan chains
are reordered by clock leaf after the tree (``msch_scan_restitch.tcl``), and
hold repair in shift mode leaves ``scan_en`` free, because OpenSTA passes no
clock edge through a clock gate whose SE pin is held at 1. The spine inputs
carry the 20 ps minimum input delay, with a matching port budget. Every stage
ran on 8 threads. The run reached GDS and the whole sign-off run of the
partition (``signoff run signoff/msch_chan.toml --record``).

.. image:: images/msch_chan_route_3.png
   :width: 600

Clock tree and hold repair
==========================

Chained by location alone, 1,596 of 6,035 scan hops between clock leaves had
less than 5 ps of hold slack at FF, the worst at -50 ps. Reordered leaf by
leaf from the latest arrival to the earliest, in bands of 3 ps, 62 such hops
remain. The following table compares the runs.

.. list-table:: Tree and hold repair by run, placement parasitics
   :header-rows: 1

   * - Figure
     - chan_route_2
     - chan_route_3
   * - Hold buffers (func + shift)
     - 4,660
     - 2,286 (1,641 + 645)
   * - Utilization after hold repair
     - 64.7%
     - 62.5%
   * - clk_core insertion at SS, mean / max
     - 340 / 362 ps
     - 340 / 362 ps
   * - clk_core skew at SS / FF
     - 38 / 25 ps
     - 38.2 / 24.7 ps
   * - Worst crossing skew at SS
     - 34 ps
     - 34.4 ps (clk_core to clk_ca)
   * - Setup after repair (estimate)
     - +19 ps
     - +12.4 ps

Routing
=======

Global routing had no overflow (M2 67%, M3 51%, M4 52%, M5 16%, M6 23% of
capacity, 287,366 um). Detailed routing converged in 104 minutes::

  [INFO DRT-0199]   Number of violations = 12427.
  [INFO DRT-0199]   Number of violations = 2069.
  [INFO DRT-0199]   Number of violations = 1674.
  [INFO DRT-0199]   Number of violations = 78.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The final stage wrote the GDS, the netlist and the SPEF in 4 minutes.

Sign-off
========

The whole sign-off run gave ``SIGNOFF FAIL``. Lock, placement, grid, size,
structure, design, bench, coverage (lines 99.8%, branches 99.7%), mutants
(93.3% and 100%), crossings, parasitics, corners, routing, DRC, LVS, sdc,
constrained and exceptions passed. The failures are given in the following
table with their causes.

.. list-table:: Sign-off failures of run chan_route_3
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim, synthesized netlist
     - every run, read data half 0 wrong
     - Synthesis put four clock gates on ``clk_media`` (the PHY read gather).
       That clock comes from a register and rises a delta later in a
       zero-delay simulation, so the gate's latch takes the new enable
   * - gatesim, final netlist
     - every run stops at 3.9 ns
     - The testbench checked that ``scan_out`` stays 0, which the inserted
       chains break
   * - power, ir
     - error, no power figure
     - The workload stopped on the final netlist for the same reason
   * - slack
     - setup -41.1 ps func SS (25 endpoints, ``up_ready`` to the up-FIFO
       entries), hold -9.7 ps func SS (``scan_in[7]`` to a scan input), -1.8 ps
       func FF, -0.3 ps shift FF
     - Setup was repaired on estimated wires only. Hold was repaired at FF
       alone
   * - electrical
     - 14 ``scan_en`` pins at 331 ps slew (320 allowed), four scan outputs
       without a port buffer
     - The stitch connects ``scan_out[3,4,6,7]`` straight to the chain's last
       flop
   * - clocks
     - ``clk_core`` drives 2 registers with no tree between
     - The clock balance moves the divider counter onto the port net
   * - equiv
     - 4 of 7,151 registers (``u_sched.track_tag[0..3][1]``)
     - They read the copy of the divider phase register that the clock
       balance adds. The proof does not pair the copy with the original
   * - rtl
     - 3,439 of 6,868 registers unmatched, 283 RTL registers without a
       partner
     - Not diagnosed

The worst setup path at SS in functional mode, from the sign-off report::

  Startpoint: up_ready (input port clocked by clk_core)
  Endpoint: u_out.g_entry[2].data[193]$_DFF_P_
       1    6.7147    0.0359    0.0166    0.8254 ^ up_ready (in)
                      0.0194    0.0000    1.4051 v u_out.g_entry[2].data[193]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          1.3640   data required time
                                         -0.0411   slack (VIOLATED)

The port's 450 ps input budget, counted from the mean clock arrival, leaves
580 ps for the pop decision and its fan-out to the 256-bit entries, which was
met by 64 ps on placement parasitics.

Figures from the sign-off run: 31,320 cells, 5,128.7 um2 of cell area, 62.9%
utilization, 223,430 um of wire, ``clk_core`` latency 334 ps at SS, port skew
60.8 ps, clock slew 38.6 ps, no DRC violation beyond the kit's stock markers.

Follow-up runs
==============

A trial synthesis with clock gates only on registers of a clock port passed
the gate-level bench from seed 1 and from all ones on the synthesized
netlist (``signoff --only gatesim``), and the synthesis script now does this.
From seeds 2 and 3 the bench stops at 1 ns on an assertion in
``msch_regs``, whose past values come from the random start state. Delaying
the assertion by four cycles with ``##4`` broke the RTL bench in Verilator
and was taken back.

The scan flush simulation (``make sim-scan SIM_SCAN_LEVELS=chan``) passed on
the final netlist: eight chains of 1,133, 1,133, 1,133, 1,133, 1,133, 1,132,
24 and 325 flops.

The ECO stage (``make chan-eco``) took setup to +16.7 ps and hold to +7.2 ps
at SS in its slow session and added 211 hold buffers at FF, then stopped in
detailed routing with ``DRT-1231`` (a pin without an access point on a net
it had not touched) after 836 violations had stayed for two passes. There is
no ECO database.

Not run
=======

The partition was not rebuilt with the new synthesis script, so the routed
database above still has the four gates on ``clk_media``. Its views
(``make top-chan-views`` with the routed database and SPEF) were written but
the top was not routed with them.
