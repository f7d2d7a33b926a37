.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_eco_6 (eighth round) and the partitions of run chan_eco_3.
.. Parasitics: SS top SS.spef, partition SS.spef; FF top FF.spef, partition
.. FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_eco_6 (eighth round) and the partitions of run chan_eco_3, is given in the
following table in ps after the ``clk_core`` port edge that it follows, and
against the mean ``clk_core`` register arrival of the level that drives the
port.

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
     - 646.0
     - +199.7
     - 418.9
     - +98.9
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 640.9
     - +194.6
     - 416.9
     - +96.9
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 644.6
     - +199.6
     - 418.0
     - +99.0
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 639.4
     - +194.4
     - 415.9
     - +96.9
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 639.8
     - +199.8
     - 413.3
     - +99.1
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 634.4
     - +194.4
     - 411.1
     - +96.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 639.1
     - +199.5
     - 413.0
     - +98.9
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 634.1
     - +194.5
     - 410.9
     - +96.8
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 644.9
     - +199.4
     - 418.1
     - +98.8
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 639.7
     - +194.2
     - 416.0
     - +96.7
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 644.4
     - +199.4
     - 417.8
     - +98.8
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 639.2
     - +194.2
     - 415.7
     - +96.7
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 639.1
     - +199.9
     - 412.7
     - +99.2
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 633.8
     - +194.6
     - 410.4
     - +96.9
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 638.8
     - +199.4
     - 412.7
     - +98.9
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 633.6
     - +194.2
     - 410.6
     - +96.8
   * - ``reg_clk``
     - ``top``
     - 686.9
     - +214.0
     - 421.3
     - +110.4
