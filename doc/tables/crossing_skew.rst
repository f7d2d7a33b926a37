.. crossing_skew.rst is written by make doc-tables
.. (scripts/checks/check_crossing_skew.py) from the flat timing figures of the
.. top of run top_eco_6 (eighth round) and the partitions of run chan_eco_3.
.. Parasitics: SS top SS.spef, partition SS.spef; FF top FF.spef, partition
.. FF.spef.

The crossing skew at SS in functional mode, with the top of run top_eco_6
(eighth round) and the partitions of run chan_eco_3, is given in the following
table as capture latency minus launch latency of the worst register pair.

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
     - -20.1
     - ``u_chan0/half_data[109]`` to ``u_chan0/up_data[109]``
     - -22.4
     - ``chan_rst_n[0]`` to ``u_chan0/phy_wdata[37]``
   * - ``u_chan0``
     - ``clk_core``, ``clk_ca``
     - -9.5
     - ``u_chan0/cmd_next[8]`` to ``u_chan0/phy_cmd[8]``
     - -24.1
     - ``chan_rst_n[0]`` to ``u_chan0/phy_cmd[8]``
   * - ``u_chan1``
     - ``clk_core``, ``clk_media``
     - -20.2
     - ``u_chan1/half_data[109]`` to ``u_chan1/up_data[109]``
     - -20.1
     - ``chan_rst_n[1]`` to ``u_chan1/phy_wdata[37]``
   * - ``u_chan1``
     - ``clk_core``, ``clk_ca``
     - -9.4
     - ``u_chan1/cmd_next[8]`` to ``u_chan1/phy_cmd[8]``
     - -21.9
     - ``chan_rst_n[1]`` to ``u_chan1/phy_cmd[8]``
   * - ``u_chan2``
     - ``clk_core``, ``clk_media``
     - -20.2
     - ``u_chan2/half_data[109]`` to ``u_chan2/up_data[109]``
     - 9.4
     - ``chan_rst_n[2]`` to ``u_chan2/half_index``
   * - ``u_chan2``
     - ``clk_core``, ``clk_ca``
     - -9.4
     - ``u_chan2/cmd_next[8]`` to ``u_chan2/phy_cmd[8]``
     - -1.3
     - ``chan_rst_n[2]`` to ``u_chan2/phy_cmd[8]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_media``
     - -20.2
     - ``u_chan3/half_data[109]`` to ``u_chan3/up_data[109]``
     - -56.9
     - ``chan_rst_n[3]`` to ``u_chan3/phy_wdata[37]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_ca``
     - -9.5
     - ``u_chan3/cmd_next[8]`` to ``u_chan3/phy_cmd[8]``
     - -58.6
     - ``chan_rst_n[3]`` to ``u_chan3/phy_cmd[8]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_media``
     - -20.1
     - ``u_chan4/half_data[109]`` to ``u_chan4/up_data[109]``
     - -42.7
     - ``chan_rst_n[4]`` to ``u_chan4/phy_wdata[37]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_ca``
     - -9.5
     - ``u_chan4/cmd_next[8]`` to ``u_chan4/phy_cmd[8]``
     - -44.4
     - ``chan_rst_n[4]`` to ``u_chan4/phy_cmd[8]``
   * - ``u_chan5``
     - ``clk_core``, ``clk_media``
     - -20.2
     - ``u_chan5/half_data[109]`` to ``u_chan5/up_data[109]``
     - -7.7
     - ``chan_rst_n[5]`` to ``u_chan5/phy_wdata[37]``
   * - ``u_chan5``
     - ``clk_core``, ``clk_ca``
     - -9.4
     - ``u_chan5/cmd_next[8]`` to ``u_chan5/phy_cmd[8]``
     - -9.4
     - ``chan_rst_n[5]`` to ``u_chan5/phy_cmd[8]``
   * - ``u_chan6``
     - ``clk_core``, ``clk_media``
     - -20.3
     - ``u_chan6/half_data[109]`` to ``u_chan6/up_data[109]``
     - -4.7
     - ``chan_rst_n[6]`` to ``u_chan6/phy_wdata[37]``
   * - ``u_chan6``
     - ``clk_core``, ``clk_ca``
     - -9.4
     - ``u_chan6/cmd_next[8]`` to ``u_chan6/phy_cmd[8]``
     - -6.4
     - ``chan_rst_n[6]`` to ``u_chan6/phy_cmd[8]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_media``
     - -20.2
     - ``u_chan7/half_data[109]`` to ``u_chan7/up_data[109]``
     - -30.6
     - ``chan_rst_n[7]`` to ``u_chan7/phy_wdata[37]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_ca``
     - -9.5
     - ``u_chan7/cmd_next[8]`` to ``u_chan7/phy_cmd[8]``
     - -32.3
     - ``chan_rst_n[7]`` to ``u_chan7/phy_cmd[8]``

The crossing skew at FF in functional mode, with the top of run top_eco_6
(eighth round) and the partitions of run chan_eco_3, is given in the following
table as capture latency minus launch latency of the worst register pair.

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
     - 25.1
     - ``u_chan0/u_phy_rd.beat_valid`` to ``u_chan0/u_out.g_entry[4].data[31]``
     - -4.8
     - ``chan_rst_n[0]`` to ``u_chan0/phy_wdata[37]``
   * - ``u_chan0``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan0/cmd_next[8]`` to ``u_chan0/phy_cmd[8]``
     - -2.8
     - ``chan_rst_n[0]`` to ``u_chan0/phy_cmd[8]``
   * - ``u_chan1``
     - ``clk_core``, ``clk_media``
     - 25.0
     - ``u_chan1/u_phy_rd.beat_valid`` to ``u_chan1/u_out.g_entry[4].data[31]``
     - 4.5
     - ``chan_rst_n[1]`` to ``u_chan1/half_index``
   * - ``u_chan1``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan1/cmd_next[8]`` to ``u_chan1/phy_cmd[8]``
     - -2.0
     - ``chan_rst_n[1]`` to ``u_chan1/phy_cmd[8]``
   * - ``u_chan2``
     - ``clk_core``, ``clk_media``
     - 25.0
     - ``u_chan2/u_phy_rd.beat_valid`` to ``u_chan2/u_out.g_entry[4].data[31]``
     - 14.7
     - ``chan_rst_n[2]`` to ``u_chan2/half_index``
   * - ``u_chan2``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan2/cmd_next[8]`` to ``u_chan2/phy_cmd[8]``
     - 9.9
     - ``chan_rst_n[2]`` to ``u_chan2/phy_cmd[4]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_media``
     - 25.1
     - ``u_chan3/u_phy_rd.beat_valid`` to ``u_chan3/u_out.g_entry[4].data[31]``
     - -41.1
     - ``chan_rst_n[3]`` to ``u_chan3/phy_wdata[37]``
   * - ``u_chan3``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan3/cmd_next[8]`` to ``u_chan3/phy_cmd[8]``
     - -39.0
     - ``chan_rst_n[3]`` to ``u_chan3/phy_cmd[8]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_media``
     - 25.1
     - ``u_chan4/u_phy_rd.beat_valid`` to ``u_chan4/u_out.g_entry[4].data[31]``
     - -20.8
     - ``chan_rst_n[4]`` to ``u_chan4/phy_wdata[37]``
   * - ``u_chan4``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan4/cmd_next[8]`` to ``u_chan4/phy_cmd[8]``
     - -18.7
     - ``chan_rst_n[4]`` to ``u_chan4/phy_cmd[8]``
   * - ``u_chan5``
     - ``clk_core``, ``clk_media``
     - 25.0
     - ``u_chan5/u_phy_rd.beat_valid`` to ``u_chan5/u_out.g_entry[4].data[31]``
     - 9.4
     - ``chan_rst_n[5]`` to ``u_chan5/half_index``
   * - ``u_chan5``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan5/cmd_next[8]`` to ``u_chan5/phy_cmd[8]``
     - 4.6
     - ``chan_rst_n[5]`` to ``u_chan5/phy_cmd[4]``
   * - ``u_chan6``
     - ``clk_core``, ``clk_media``
     - 25.1
     - ``u_chan6/u_phy_rd.beat_valid`` to ``u_chan6/u_out.g_entry[4].data[31]``
     - 12.3
     - ``chan_rst_n[6]`` to ``u_chan6/half_index``
   * - ``u_chan6``
     - ``clk_core``, ``clk_ca``
     - -15.3
     - ``u_chan6/cmd_next[8]`` to ``u_chan6/phy_cmd[8]``
     - 7.5
     - ``chan_rst_n[6]`` to ``u_chan6/phy_cmd[4]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_media``
     - 25.1
     - ``u_chan7/u_phy_rd.beat_valid`` to ``u_chan7/u_out.g_entry[4].data[31]``
     - -21.1
     - ``chan_rst_n[7]`` to ``u_chan7/phy_wdata[37]``
   * - ``u_chan7``
     - ``clk_core``, ``clk_ca``
     - -15.2
     - ``u_chan7/cmd_next[8]`` to ``u_chan7/phy_cmd[8]``
     - -19.0
     - ``chan_rst_n[7]`` to ``u_chan7/phy_cmd[8]``
