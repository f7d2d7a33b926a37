=======================================================
Run record: top ECO 5 (four rounds of one commit)
=======================================================

The top ECO on the routed database of run top_route_8, beside run top_eco_4,
in a worktree of its own at commit ed2d4a6: the views with the 150 ps limit
on partition inputs (written by ``make top-chan-views`` at that commit from
run chan_eco_3's partition, no file changed against the copy), the filtered
extraction in the repair sessions, and the data repeaters at partition
inputs. ``make -f flow/top.mk top-eco`` ran its four rounds without a stop,
with 4 threads for the repair sessions and 7 for the route, from 17:26 to
19:38 UTC. It is the first ECO whose rounds all ran at one commit.

.. list-table:: ECO rounds of run top_eco_5
   :header-rows: 1

   * - Round (variant)
     - Start (setup SS / hold FF)
     - First session
     - Hold sessions
     - Route session
   * - 1 (eco_1)
     - -44.4 / -21.5 ps
     - 1,917 data repeaters for 1,429 loads; slew: 491 buffers on 451 nets; setup +20.3 ps
     - 1 + 828 + 8 hold buffers
     - 5,013 cells, 5,688 nets; 24,999 -> 780 -> 534 -> 9 -> 1 -> 1 -> 0
       violations, 19.2 min
   * - 2 (eco_2)
     - -52.7 / -4.7 ps
     - 38 data repeaters; slew: 53 buffers on 58 nets; setup +22.7 ps
     - 104 + 1 + 1 hold buffers
     - 453 cells, 394 nets; 2,021 -> 124 -> 78 -> 7 -> 7 -> 0, 15.2 min
   * - 3 (eco_3)
     - +14.1 / +1.0 ps
     - 9 data repeaters; slew: 7 buffers on 13 nets; setup +20.2 ps
     - 7 hold buffers
     - 91 cells, 46 nets; 416 -> 13 -> 5 -> 0, 13.9 min
   * - 4 (eco)
     - +20.2 / +5.0 ps
     - 8 data repeaters; slew: 1 buffer on 8 nets; setup +20.2 ps
     - none
     - 11 cells, 18 nets; 179 -> 1 -> 1 -> 0, 15.2 min

``make -f flow/top.mk top-timing`` on the fourth round's database with the
flow's extraction: ``clk_core`` setup +20.2 ps at SS (25,463 endpoints) and
hold +5.0 ps at FF in functional mode; in shift mode setup +4,239.7 ps and
hold +5.0 ps. The first round's routes came out 73 ps slower than its setup
repair's estimate at ``u_chan4/dn_half``, behind the AND2x6 that drives 29
loads; the second round brought it back.

No sign-off ran on this run: its data repeaters place a partition pin's last
repeater halfway along a line that may cross the partition, the fault that
the sixth round of run top_eco_4 mends (commit 40a87fa).
