.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_route_3 at global route (5_1_grt.odb, placement parasitics,
.. an estimate) and the partitions of run chan_clock_1 with its ECO.
.. Parasitics: SS top yuma_msch.spef, partition SS.spef; FF top yuma_msch.spef,
.. partition FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_route_3 at global route (5_1_grt.odb, placement parasitics, an estimate)
and the partitions of run chan_clock_1 with its ECO, is given in the following
table in ps after the ``clk_core`` port edge that it follows, and against the
mean ``clk_core`` register arrival of the level that drives the port.

.. list-table:: Forwarded clocks at the ports (ps)
   :header-rows: 1

   * - Port
     - Level
     - SS, at the port
     - SS, from the level's registers
     - FF, at the port
     - FF, from the level's registers
   * - ``phy0_clk_media``
     - ``u_chan0``
     - 733.3
     - +202.1
     - 484.3
     - +99.8
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 728.4
     - +197.2
     - 482.3
     - +97.8
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 732.3
     - +202.1
     - 483.3
     - +99.9
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 727.2
     - +197.0
     - 481.2
     - +97.8
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 731.8
     - +202.0
     - 482.9
     - +99.9
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 726.8
     - +197.0
     - 480.9
     - +97.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 731.7
     - +202.2
     - 482.7
     - +100.0
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 726.7
     - +197.2
     - 480.7
     - +98.0
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 733.5
     - +202.1
     - 484.5
     - +99.9
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 728.3
     - +196.9
     - 482.4
     - +97.8
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 732.6
     - +202.3
     - 483.5
     - +100.0
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 727.5
     - +197.2
     - 481.4
     - +97.9
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 732.3
     - +202.4
     - 483.2
     - +100.0
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 727.0
     - +197.1
     - 481.1
     - +97.9
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 731.8
     - +202.2
     - 482.8
     - +99.9
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 726.7
     - +197.1
     - 480.8
     - +97.9
   * - ``reg_clk``
     - ``top``
     - 731.4
     - +230.1
     - 416.4
     - +107.4
