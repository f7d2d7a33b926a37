.. crossing_skew.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_route_3 at global route (5_1_grt.odb, placement parasitics,
.. an estimate) and the partitions of run chan_clock_1 with its ECO.
.. Parasitics: SS top yuma_msch.spef, partition SS.spef; FF top yuma_msch.spef,
.. partition FF.spef.

The crossing skew at SS in functional mode, with the top of run top_route_3 at
global route (5_1_grt.odb, placement parasitics, an estimate) and the
partitions of run chan_clock_1 with its ECO, is given in the following table as
capture latency minus launch latency of the worst register pair.

.. list-table:: Crossing skew at SS (ps)
   :header-rows: 1
   :widths: 10 10 10 30 10 30

   * - Partition
     - Clocks
     - In the partition (at most 80)
     - Register pair
     - Through the hierarchy (at most 100)
     - Register pair
   * - ``u_chan0``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan0/half_data[109]`` to ``u_chan0/up_data[109]``
     - -11.3
     - ``chan_rst_n[0]`` to ``u_chan0/phy_wdata[37]``
   * - ``u_chan0``
     - ``clk_core``, ``clk_ca``
     - -9.9
     - ``u_chan0/cmd_next[8]`` to ``u_chan0/phy_cmd[8]``
     - -13.1
     - ``chan_rst_n[0]`` to ``u_chan0/phy_cmd[8]``
   * - ``u_chan1``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan1/half_data[109]`` to ``u_chan1/up_data[109]``
     - 23.8
     - ``chan_rst_n[1]`` to ``u_chan1/half_index``
   * - ``u_chan1``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan1/cmd_next[8]`` to ``u_chan1/phy_cmd[8]``
     - 14.5
     - ``chan_rst_n[1]`` to ``u_chan1/phy_cmd[4]``
   * - ``u_chan2``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan2/half_data[109]`` to ``u_chan2/up_data[109]``
     - -23.0
     - ``chan_rst_n[2]`` to ``u_chan2/phy_wdata[37]``
   * - ``u_chan2``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan2/cmd_next[8]`` to ``u_chan2/phy_cmd[8]``
     - -24.8
     - ``chan_rst_n[2]`` to ``u_chan2/phy_cmd[8]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan3/half_data[109]`` to ``u_chan3/up_data[109]``
     - -41.8
     - ``chan_rst_n[3]`` to ``u_chan3/phy_wdata[37]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan3/cmd_next[8]`` to ``u_chan3/phy_cmd[8]``
     - -43.6
     - ``chan_rst_n[3]`` to ``u_chan3/phy_cmd[8]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_media``
     - -19.8
     - ``u_chan4/half_data[109]`` to ``u_chan4/up_data[109]``
     - 32.2
     - ``chan_rst_n[4]`` to ``u_chan4/half_index``
   * - ``u_chan4``
     - ``clk_core``, ``clk_ca``
     - -9.9
     - ``u_chan4/cmd_next[8]`` to ``u_chan4/phy_cmd[8]``
     - 22.9
     - ``chan_rst_n[4]`` to ``u_chan4/phy_cmd[4]``
   * - ``u_chan5``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan5/half_data[109]`` to ``u_chan5/up_data[109]``
     - 20.0
     - ``chan_rst_n[5]`` to ``u_chan5/half_index``
   * - ``u_chan5``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan5/cmd_next[8]`` to ``u_chan5/phy_cmd[8]``
     - 10.7
     - ``chan_rst_n[5]`` to ``u_chan5/phy_cmd[4]``
   * - ``u_chan6``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan6/half_data[109]`` to ``u_chan6/up_data[109]``
     - 9.5
     - ``chan_rst_n[6]`` to ``u_chan6/half_index``
   * - ``u_chan6``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan6/cmd_next[8]`` to ``u_chan6/phy_cmd[8]``
     - -1.5
     - ``chan_rst_n[6]`` to ``u_chan6/phy_cmd[8]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_media``
     - -19.9
     - ``u_chan7/half_data[109]`` to ``u_chan7/up_data[109]``
     - -31.9
     - ``chan_rst_n[7]`` to ``u_chan7/phy_wdata[37]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_ca``
     - -9.8
     - ``u_chan7/cmd_next[8]`` to ``u_chan7/phy_cmd[8]``
     - -33.7
     - ``chan_rst_n[7]`` to ``u_chan7/phy_cmd[8]``

The crossing skew at FF in functional mode, with the top of run top_route_3 at
global route (5_1_grt.odb, placement parasitics, an estimate) and the
partitions of run chan_clock_1 with its ECO, is given in the following table as
capture latency minus launch latency of the worst register pair.

.. list-table:: Crossing skew at FF (ps)
   :header-rows: 1
   :widths: 10 10 10 30 10 30

   * - Partition
     - Clocks
     - In the partition (at most 80)
     - Register pair
     - Through the hierarchy (at most 100)
     - Register pair
   * - ``u_chan0``
     - ``clk_core``, ``clk_media``
     - 25.6
     - ``u_chan0/u_phy_rd.beat_valid`` to ``u_chan0/u_out.g_entry[4].data[31]``
     - 31.0
     - ``chan_rst_n[0]`` to ``u_chan0/half_index``
   * - ``u_chan0``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan0/cmd_next[8]`` to ``u_chan0/phy_cmd[8]``
     - 26.0
     - ``chan_rst_n[0]`` to ``u_chan0/phy_cmd[4]``
   * - ``u_chan1``
     - ``clk_core``, ``clk_media``
     - 25.5
     - ``u_chan1/u_phy_rd.beat_valid`` to ``u_chan1/u_out.g_entry[4].data[31]``
     - 52.5
     - ``chan_rst_n[1]`` to ``u_chan1/half_index``
   * - ``u_chan1``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan1/cmd_next[8]`` to ``u_chan1/phy_cmd[8]``
     - 47.5
     - ``chan_rst_n[1]`` to ``u_chan1/phy_cmd[4]``
   * - ``u_chan2``
     - ``clk_core``, ``clk_media``
     - 25.5
     - ``u_chan2/u_phy_rd.beat_valid`` to ``u_chan2/u_out.g_entry[4].data[31]``
     - 22.7
     - ``chan_rst_n[2]`` to ``u_chan2/half_index``
   * - ``u_chan2``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan2/cmd_next[8]`` to ``u_chan2/phy_cmd[8]``
     - 17.7
     - ``chan_rst_n[2]`` to ``u_chan2/phy_cmd[4]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_media``
     - 25.5
     - ``u_chan3/u_phy_rd.beat_valid`` to ``u_chan3/u_out.g_entry[4].data[31]``
     - 6.2
     - ``chan_rst_n[3]`` to ``u_chan3/half_index``
   * - ``u_chan3``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan3/cmd_next[8]`` to ``u_chan3/phy_cmd[8]``
     - 1.2
     - ``chan_rst_n[3]`` to ``u_chan3/phy_cmd[4]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_media``
     - 25.6
     - ``u_chan4/u_phy_rd.beat_valid`` to ``u_chan4/u_out.g_entry[4].data[31]``
     - 58.4
     - ``chan_rst_n[4]`` to ``u_chan4/half_index``
   * - ``u_chan4``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan4/cmd_next[8]`` to ``u_chan4/phy_cmd[8]``
     - 53.4
     - ``chan_rst_n[4]`` to ``u_chan4/phy_cmd[4]``
   * - ``u_chan5``
     - ``clk_core``, ``clk_media``
     - 25.6
     - ``u_chan5/u_phy_rd.beat_valid`` to ``u_chan5/u_out.g_entry[4].data[31]``
     - 46.5
     - ``chan_rst_n[5]`` to ``u_chan5/half_index``
   * - ``u_chan5``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan5/cmd_next[8]`` to ``u_chan5/phy_cmd[8]``
     - 41.5
     - ``chan_rst_n[5]`` to ``u_chan5/phy_cmd[4]``
   * - ``u_chan6``
     - ``clk_core``, ``clk_media``
     - 25.5
     - ``u_chan6/u_phy_rd.beat_valid`` to ``u_chan6/u_out.g_entry[4].data[31]``
     - 39.3
     - ``chan_rst_n[6]`` to ``u_chan6/half_index``
   * - ``u_chan6``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan6/cmd_next[8]`` to ``u_chan6/phy_cmd[8]``
     - 34.3
     - ``chan_rst_n[6]`` to ``u_chan6/phy_cmd[4]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_media``
     - 25.5
     - ``u_chan7/u_phy_rd.beat_valid`` to ``u_chan7/u_out.g_entry[4].data[31]``
     - 10.8
     - ``chan_rst_n[7]`` to ``u_chan7/half_index``
   * - ``u_chan7``
     - ``clk_core``, ``clk_ca``
     - -15.1
     - ``u_chan7/cmd_next[8]`` to ``u_chan7/phy_cmd[8]``
     - 5.8
     - ``chan_rst_n[7]`` to ``u_chan7/phy_cmd[4]``
