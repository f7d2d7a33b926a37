.. forwarded_clocks.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_grt_5 at global route (5_1_grt.odb, placement parasitics, an
.. estimate) and the partitions of run chan_eco_3. Parasitics: SS top
.. yuma_msch.spef, partition SS.spef; FF top yuma_msch.spef, partition FF.spef.

The rising edge of each forwarded clock at its port, with the top of run
top_grt_5 at global route (5_1_grt.odb, placement parasitics, an estimate) and
the partitions of run chan_eco_3, is given in the following table in ps after
the ``clk_core`` port edge that it follows, and against the mean ``clk_core``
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
     - 712.4
     - +202.1
     - 476.0
     - +99.9
   * - ``phy0_clk_ca``
     - ``u_chan0``
     - 707.4
     - +197.1
     - 474.0
     - +97.9
   * - ``phy1_clk_media``
     - ``u_chan1``
     - 711.4
     - +202.2
     - 474.9
     - +99.9
   * - ``phy1_clk_ca``
     - ``u_chan1``
     - 706.3
     - +197.1
     - 472.9
     - +97.9
   * - ``phy2_clk_media``
     - ``u_chan2``
     - 710.8
     - +202.0
     - 474.6
     - +99.9
   * - ``phy2_clk_ca``
     - ``u_chan2``
     - 705.9
     - +197.1
     - 472.6
     - +97.9
   * - ``phy3_clk_media``
     - ``u_chan3``
     - 710.8
     - +202.3
     - 474.4
     - +100.0
   * - ``phy3_clk_ca``
     - ``u_chan3``
     - 705.8
     - +197.3
     - 472.3
     - +97.9
   * - ``phy4_clk_media``
     - ``u_chan4``
     - 712.5
     - +202.0
     - 476.1
     - +99.8
   * - ``phy4_clk_ca``
     - ``u_chan4``
     - 707.4
     - +196.9
     - 474.0
     - +97.7
   * - ``phy5_clk_media``
     - ``u_chan5``
     - 711.7
     - +202.3
     - 475.1
     - +99.9
   * - ``phy5_clk_ca``
     - ``u_chan5``
     - 706.5
     - +197.1
     - 473.0
     - +97.8
   * - ``phy6_clk_media``
     - ``u_chan6``
     - 711.3
     - +202.3
     - 474.9
     - +100.0
   * - ``phy6_clk_ca``
     - ``u_chan6``
     - 706.1
     - +197.1
     - 472.7
     - +97.8
   * - ``phy7_clk_media``
     - ``u_chan7``
     - 710.9
     - +202.2
     - 474.5
     - +99.9
   * - ``phy7_clk_ca``
     - ``u_chan7``
     - 705.8
     - +197.1
     - 472.4
     - +97.8
   * - ``reg_clk``
     - ``top``
     - 694.0
     - +220.0
     - 419.5
     - +103.9
