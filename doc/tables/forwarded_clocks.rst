.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_eco_4 (sixth round) and the partitions of run chan_eco_3.
.. Parasitics: SS top SS.spef, partition SS.spef; FF top FF.spef, partition
.. FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_eco_4 (sixth round) and the partitions of run chan_eco_3, is given in the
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
     - 646.8
     - +199.7
     - 419.6
     - +99.0
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 641.7
     - +194.6
     - 417.5
     - +96.9
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 645.0
     - +199.6
     - 418.2
     - +99.0
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 639.8
     - +194.4
     - 416.1
     - +96.9
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 640.5
     - +199.8
     - 413.9
     - +99.1
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 635.1
     - +194.4
     - 411.7
     - +96.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 640.2
     - +199.5
     - 413.8
     - +98.9
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 635.2
     - +194.5
     - 411.7
     - +96.8
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 645.8
     - +199.4
     - 418.7
     - +98.8
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 640.6
     - +194.2
     - 416.6
     - +96.7
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 644.8
     - +199.4
     - 418.0
     - +98.8
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 639.6
     - +194.2
     - 415.9
     - +96.7
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 639.9
     - +199.9
     - 413.2
     - +99.1
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 634.5
     - +194.5
     - 411.0
     - +96.9
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 640.0
     - +199.4
     - 413.6
     - +98.8
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 634.7
     - +194.1
     - 411.5
     - +96.7
   * - ``reg_clk``
     - ``top``
     - 687.0
     - +213.7
     - 421.3
     - +110.0
