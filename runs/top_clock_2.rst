=====================================
Run record: top clock structure 2
=====================================

Top ``yuma_msch`` built from synthesis through its tree step and global route
at 4 threads, in a build of its own at the commits of the ``clk_reg`` crossing
pairs (e4bfc76) and the ``clk_reg`` balance (09ad741). The partition was
taken through its own tree step without hold repair, and its views were
written from that database (a view of the placed partition gives its
``clk_core`` pin 852 fF and makes the top's tree step put the partition pins
at about 2 ns). Every figure here rests on the placement estimate or the
global routes and is an estimate. No hold repair, detailed route or
extraction was run.

Cause and fix
=============

The flat check now pairs every top ``clk_reg`` register with the ``clk_core``
registers joined to it through a data pin, both ways (specification, section
"Crossing skew and divider phase"). On the first tree of this build it found
the pairs far apart, since the tree step aimed ``clk_reg`` at the mean of all
top ``clk_core`` registers while its 63 partners lie on a few leaves::

  crossing_skew top clk_core clk_reg top 68 -119.5 u_regs.core_rdata[1] reg_rdata[1]
  crossing_skew top clk_reg clk_core top 608 119.9 u_regs.fe_wait u_regs.core_rdata[1]

The tree step now aims the ``clk_reg`` gate's feed at the middle of the
partners' span at SS, and the trim on the global routes reads the
``clk_reg`` registers against that middle at SS and FF and adds or takes out
delay buffers in front of the gate for the mean of both corners::

  [INFO FLW-0768] top clock trunk: clk_reg registers 435.9 ps, partners 409.8 to 474.5 ps, largest pair skew 38.6 ps
  [INFO FLW-0816] top clock trim: clk_reg registers against the middle of their 63 partners slow -91.6 ps (pairs up to 102.3 ps), fast 32.4 ps (pairs up to 40.7 ps), 2 delay buffers added
  [INFO FLW-0816] top clock trim: clk_reg registers now slow -56.6 ps (pairs up to 67.3 ps), fast 67.4 ps (pairs up to 75.7 ps)

Figures
=======

The largest ``clk_reg`` pair is given in the following table against the
100 ps limit through the hierarchy.

.. list-table:: Largest clk_reg crossing pair
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - Tree step, flat check on the placement estimate
     - 106.2
     - 119.9
   * - Global route, before the ``clk_reg`` trim
     - 102.3
     - 40.7
   * - Global route, after two delay buffers
     - 67.3
     - 75.7

What is open
============

The ``clk_reg`` branch is fed from the clock port through a chain of delay
buffers of its own, and it shrinks about 124 ps less from SS to FF than the
partners' leaves. A balance at one corner, or on the mean of both, therefore
leaves about 60 ps either way. Feeding the ``clk_reg`` gate from the partners'
own branch beside their leaf buffer would remove that spread; it has not been
tried. The pairs have not been read on a routed top.
