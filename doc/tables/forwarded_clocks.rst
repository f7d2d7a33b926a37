.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_eco_3 (fourth ECO round on run top_route_7, sign-off
.. extraction) and the partitions of run chan_eco_3. Parasitics: SS top
.. SS.spef, partition SS.spef; FF top FF.spef, partition FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_eco_3 (fourth ECO round on run top_route_7, sign-off extraction) and the
partitions of run chan_eco_3, is given in the following table in ps after the
``clk_core`` port edge that it follows, and against the mean ``clk_core``
register arrival of the level that drives the port.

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
     - 647.9
     - +199.7
     - 420.3
     - +99.0
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 642.8
     - +194.6
     - 418.2
     - +96.9
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 646.8
     - +199.6
     - 419.7
     - +99.0
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 641.6
     - +194.4
     - 417.5
     - +96.8
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 649.0
     - +199.8
     - 421.1
     - +99.1
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 643.6
     - +194.4
     - 418.9
     - +96.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 654.7
     - +199.3
     - 427.8
     - +98.7
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 649.6
     - +194.2
     - 425.7
     - +96.6
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 646.9
     - +199.4
     - 419.6
     - +98.9
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 641.7
     - +194.2
     - 417.5
     - +96.8
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 647.0
     - +199.5
     - 419.9
     - +98.9
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 641.8
     - +194.3
     - 417.8
     - +96.8
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 648.2
     - +199.9
     - 420.3
     - +99.1
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 642.8
     - +194.5
     - 418.1
     - +96.9
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 653.6
     - +199.2
     - 426.5
     - +98.7
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 648.4
     - +194.0
     - 424.3
     - +96.5
   * - ``reg_clk``
     - ``top``
     - 688.9
     - +215.0
     - 422.3
     - +111.0
