.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_route_7 and the partitions of run chan_eco_3. Parasitics: SS
.. top 6_final.spef, partition SS.spef; FF top 6_final.spef, partition FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_route_7 and the partitions of run chan_eco_3, is given in the following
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
     - 646.5
     - +199.8
     - 418.9
     - +99.0
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 641.3
     - +194.6
     - 416.8
     - +96.9
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 645.5
     - +199.6
     - 418.3
     - +98.9
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 640.3
     - +194.4
     - 416.2
     - +96.8
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 642.2
     - +199.8
     - 415.2
     - +99.1
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 636.8
     - +194.4
     - 413.0
     - +96.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 650.0
     - +199.3
     - 423.7
     - +98.6
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 644.9
     - +194.2
     - 421.6
     - +96.5
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 646.0
     - +199.4
     - 418.6
     - +98.8
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 640.8
     - +194.2
     - 416.5
     - +96.7
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 645.8
     - +199.4
     - 418.7
     - +98.9
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 640.6
     - +194.2
     - 416.6
     - +96.8
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 641.8
     - +200.0
     - 414.7
     - +99.1
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 636.4
     - +194.6
     - 412.5
     - +96.9
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 647.3
     - +199.3
     - 421.0
     - +98.7
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 642.0
     - +194.0
     - 418.8
     - +96.5
   * - ``reg_clk``
     - ``top``
     - 689.5
     - +216.1
     - 422.6
     - +111.6
