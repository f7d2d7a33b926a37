=============================
Yuma-MSCH Integration Notes
=============================

.. sectnum::

Design
======

Yuma-MSCH is the eight-channel media scheduler of the persistent-memory module
controller, built in ASAP7 at 900 MHz. It is handed to chip integration as one
hard block, ``yuma_msch``, which contains eight placed copies of the hardened
channel partition ``msch_chan`` and ten ``fakeram7_64x256`` SRAMs. Its ports,
protocols and registers are specified in the interface specification
(Yuma-MSCH Interface Specification), and its clocking and floorplan in the
specification (Yuma-MSCH Specification).

Both levels are signed off on the present RTL and constraints in run
signoff_3 (section 11): the partition passed its whole sign-off run with the
record (27 checks), and the top its whole run with the record on its fifth
ECO round (29 checks). The project's flat timing through both levels misses
by 1.2 ps at SS on one path of that layout and stays open, so the block has
no release yet. Every figure in this document names the run that produced
it. Figures that name run signoff_3 are of the signed-off layout. Figures
that name runs chan_eco_3, top_eco_3, top_eco_6, top_route_* and top_grt_*
are of the last layouts before review findings 38 to 41 (the up FIFO that
keeps a read's halves together, the aged VERIFY at rank 1, the divided and
forwarded clocks one ``clk_core`` cycle after ``clk_media``, and the top's
``clk_reg`` pairs); they were not measured again on run signoff_3, whose
build folder was lost with its machine after the sign-off runs. Figures at
global route and through the partition views are estimates.

Hand-off views
==============

``make views`` builds the views in the following table into ``build/views``,
one folder per level. It reads each level's final database, and it takes the
netlist and the extraction per corner from that level's sign-off run where the
run is at least as new as the database, else from the flow. Each Liberty
corner and each mode's constraints are written in an OpenROAD session of their
own, because with several corners loaded the fast view gets the slow delays.
A check at the end fails the target on any view that is missing, empty or cut
short, and on a partition view that differs from the one that the top was
built with.

.. list-table:: Hand-off views of each level (``D`` is ``msch_chan`` or ``yuma_msch``)
   :header-rows: 1
   :widths: 20 32 48

   * - View
     - File
     - Notes
   * - GDS
     - ``D.gds``
     - Final layout after routing and fill. The top's GDS holds the
       partition's layout. The SRAM cell is empty, because the platform
       ships no layout for ``fakeram7_64x256``.
   * - LEF abstract
     - ``D.lef``
     - Outline, signal pins, supply pins and obstructions on the occupied
       layers (section 5)
   * - Liberty
     - ``D_slow.lib``, ``D_typical.lib``, ``D_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT and FF, written from the final
       database and that corner's extraction. The clock ports carry no driving
       cell, so that no arc counts the driver. ``VDD`` and ``VSS`` appear as
       plain input pins without timing, as OpenROAD's model writer gives them.
   * - Netlist
     - ``D.v``
     - Final gate netlist with the scan chains stitched
   * - SPEF
     - ``D_slow.spef``, ``D_typical.spef``, ``D_fast.spef``
     - Parasitics of the level's own nets. ASAP7 has one set of extraction
       rules, so the three files hold the same values.
   * - SDC
     - ``D_func.sdc``, ``D_shift.sdc``
     - The constraints of each mode as the timer holds them on the final
       database at SS. The port budgets refer to a register clock pin near
       the mean clock arrival, which is written out by name, so the file
       needs no project helper.
   * - SDC sources
     - ``constraints/D_func.sdc``, ``D_shift.sdc``, ``D_flow.sdc``
     - The project's constraints with the written reason of every exception.
       They compute the reference pins with the sign-off command's helper
       (``at_mean_arrival``).
   * - PHY pin order
     - ``yuma_msch_pin_order.txt`` (top only)
     - Each PHY pin with its channel, edge, order, layer and coordinates, read
       from the top's database (section 4)
   * - Run records
     - ``runs/`` (top only)
     - The run table and the record of each run that decided something

The written SDC was read back into OpenSTA with the partition's final netlist
and SS extraction. In functional mode it gives exactly the sign-off slack at SS
(setup +19.05 ps, hold +22.85 ps, run chan_clock_1 with its first finished ECO; the written SDC of run chan_eco_3 was not read back). In shift mode
OpenSTA passes no edge through a clock gate whose test enable is held at 1, so
5,690 endpoints, mostly behind the partition's clock gates, go untimed there,
with the written file and with the sources alike. Sign-off times them.

The partition's Liberty views are written by the same script and in the same
form as the views that the top's own flow reads (``CHAN_ABSTRACT``, made by
``make top-chan-views``). They refer the PHY pins to the ``clk_core`` pin, and
the top's SDC carries the matching multicycle paths (section 10). The top's
Liberty view refers every arc to ``clk_core`` or ``clk_pass``. Its forwarded
clock outputs (``reg_clk``, ``phyN_clk_media`` and ``phyN_clk_ca``) appear as
clock-to-output arcs from ``clk_core``, and the chip creates the forwarded
clocks on these pins with the edges of section 3, as the top's SDC does.

Timing figures through an SRAM at the slow and fast corners are estimates,
because the SRAM has a typical-only timing view (section 11).

Clocks and resets from the chip
===============================

The chip provides the clocks and resets in the following table. All enter on
the west edge.

.. list-table:: Clocks and resets provided by the chip
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``clk_core``
     - 900 MHz (1.111 ns) from the module PLL, 50% duty cycle. Its jitter must
       fit within the 3% setup uncertainty. 100 MHz during scan shift.
   * - ``clk_pass``
     - 1.0 GHz from the neighbor bus, asynchronous to ``clk_core``. 100 MHz
       during scan shift.
   * - ``rst_core_n``
     - Asynchronous assert, active low, at least 8 ``clk_core`` cycles
   * - ``rst_reg_n``
     - Asynchronous assert, active low, at least 8 ``clk_core`` cycles
   * - ``rst_pass_n``
     - Asynchronous assert, active low, at least 4 ``clk_pass`` cycles
   * - Power-on
     - ``rst_core_n`` and ``rst_reg_n`` low together for at least 16
       ``clk_core`` cycles, with ``clk_core`` running
   * - ``test_mode``, ``scan_en``
     - 0 in functional use

The block provides the clocks of its own interfaces. ``reg_clk`` (225 MHz)
times the register port, and ``phyN_clk_media`` (450 MHz) and ``phyN_clk_ca``
(225 MHz) time PHY ``N``. All three have a 50% duty cycle and rise on
``clk_core`` rising edges. ``phyN_clk_ca`` and ``reg_clk`` rise one
``clk_core`` cycle after a rising edge of ``phyN_clk_media``, on its falling
edge. The chip creates them on the block's pins as generated clocks of the
``clk_core`` pin with the edges in the following table, counted as in SDC
(edge 1 is a rising ``clk_core`` edge, edge 2 the falling edge after it).
A plain ``-divide_by 4`` would put ``phyN_clk_ca`` and ``reg_clk`` one
``clk_core`` period early.

.. list-table:: Forwarded clocks at the block's pins
   :header-rows: 1
   :widths: 24 20 20 36

   * - Pin
     - SDC name in the block
     - Period
     - ``create_generated_clock`` edges
   * - ``phyN_clk_media``
     - ``clk_media_phyN``
     - 2.222 ns
     - ``-edges {1 3 5}``
   * - ``phyN_clk_ca``
     - ``clk_ca_phyN``
     - 4.444 ns
     - ``-edges {3 7 11}``
   * - ``reg_clk``
     - ``clk_reg_out``
     - 4.444 ns
     - ``-edges {3 7 11}``

Minimum reset lengths
---------------------

The minimum lengths are derived in the specification, section 2.5. They
cover every clock, pipeline and handshake that each reset must clear, as given
in the following table.

.. list-table:: Minimum reset lengths at the ports
   :header-rows: 1
   :widths: 30 22 48

   * - Reset
     - Minimum length
     - What the length covers
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - Two ``clk_ca`` periods, so that every ``clk_ca`` register sees two
       rising edges in reset and every ``clk_media`` register four
   * - ``rst_reg_n`` alone
     - 8 ``clk_core`` cycles
     - Two ``clk_reg`` periods for the register port front end
   * - ``rst_pass_n`` alone
     - 4 ``clk_pass`` cycles
     - Both pass-through stages clear on the first edge
   * - Both core and register resets (power-on)
     - 16 ``clk_core`` cycles
     - The nine divider counters are cleared by the 12th edge after both
       resets are asserted, and the rest is margin

Core and register resets may also overlap for a shorter time. What such an
overlap does is given in the interface specification, section 8.

Reset of one domain
-------------------

A reset of one domain alone leaves the other domains and all clocks running,
as given in the following table. The full behaviour at the ports is specified
in the interface specification, section 8.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour
   * - ``rst_core_n``
     - ``host_in_ready`` falls and ``host_in_reset`` rises within 3
       ``clk_core`` cycles, requests in flight are dropped, and the write
       buffers, checkpoints, credits and register file are reset. Each PHY
       sees NOP commands and ``phyN_wvalid`` low within 8 cycles. The
       forwarded clocks run on in phase. After release each channel sends
       ABORT, and ``host_in_reset`` falls and the initial credits follow at
       the times given in the interface specification, section 3.7.
   * - ``rst_reg_n``
     - ``reg_ack`` stays low and an access in progress is lost. ``reg_clk``
       runs on in phase. The register file, host interface, PHYs and
       pass-through are not affected.
   * - ``rst_pass_n``
     - ``pass_out`` is 0 until the first value taken after release reaches
       it (interface specification, section 8). Nothing else is affected.

Power-on release
----------------

With ``rst_core_n`` and ``rst_reg_n`` low together, the divider counters are
cleared as well, so the forwarded clocks stop low by the 12th ``clk_core``
edge after both resets are asserted. The release then follows the table
below, where edge 1 is the first ``clk_core`` rising edge after both port
resets have gone high.

.. list-table:: Power-on release
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 2
     - Both synchronizers release
   * - 5
     - ``div_clear_q`` falls in all nine dividers
   * - 6
     - All nine counters leave 0 together, and the forwarded clocks restart
       in phase
   * - 21
     - The 16-cycle reset stretch ends
   * - 23
     - The core reset of every partition and of the top releases
   * - 25
     - The register front end's reset releases, on the first falling
       ``clk_reg`` edge after the stretch

After scan test the chip applies a power-on reset before functional use,
because scan leaves the state registers in a pattern state.

PHY pin order
=============

PHYs 0 to 3 are on the north edge and PHYs 4 to 7 on the south edge, each row
numbered west to east. Every PHY pin is on M5, with its centre 0.15 um inside
the die edge (y = 299.550 um on the north edge, 0.150 um on the south edge).
Each channel's pins stand straight over its partition's pins, so the order is
the partition's own. North-row partitions are placed R0 and south-row
partitions MX, so the west-to-east order is the same on both edges.

The pins of every channel are placed from west to east in the order of the
following table. The data bits of both directions are interleaved bit by bit,
read data first, and the clocks, valids and command sit between bits 31 and
32.

.. list-table:: PHY pin order per channel, west to east (read from the database of run top_route_3 at global route)
   :header-rows: 1
   :widths: 12 48 10 30

   * - Order
     - Pins
     - Count
     - Clock
   * - 1 to 64
     - ``phyN_rdata[0]``, ``phyN_wdata[0]``, ``phyN_rdata[1]``, ... ,
       ``phyN_wdata[31]``
     - 64
     - ``phyN_clk_media``
   * - 65
     - ``phyN_wvalid``
     - 1
     - ``phyN_clk_media``
   * - 66
     - ``phyN_rvalid``
     - 1
     - ``phyN_clk_media``
   * - 67
     - ``phyN_clk_media``
     - 1
     - Forwarded clock
   * - 68
     - ``phyN_clk_ca``
     - 1
     - Forwarded clock
   * - 69 to 92
     - ``phyN_cmd[0]`` to ``phyN_cmd[23]``
     - 24
     - ``phyN_clk_ca``
   * - 93 to 156
     - ``phyN_rdata[32]``, ``phyN_wdata[32]``, ... , ``phyN_wdata[63]``
     - 64
     - ``phyN_clk_media``

The span of each channel's pins is given in the following table. The data
pins are about 0.91 um apart, and the 28 pins in the middle about 0.19 um, for
a mean pitch of 0.770 um. The exact position of every pin is in
``yuma_msch_pin_order.txt``, which ``make views`` reads from the database by
query.

.. list-table:: PHY pin spans (um)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Channels
     - Edge
     - First pin x
     - Last pin x
     - Clocks x
     - Span
   * - 0 and 4
     - North, south
     - 73.164
     - 192.492
     - 132.636, 133.020
     - 119.328
   * - 1 and 5
     - North, south
     - 205.212
     - 324.540
     - 264.684, 265.068
     - 119.328
   * - 2 and 6
     - North, south
     - 337.260
     - 456.588
     - 396.732, 397.116
     - 119.328
   * - 3 and 7
     - North, south
     - 469.308
     - 588.636
     - 528.780, 529.164
     - 119.328

Outlines and pins
=================

Top ``yuma_msch``
-----------------

The top is a rectangle of 603.504 x 299.700 um (180,870 um2) with a core
margin of 2.16 um. It routes on M2 to M7, and its supply pins are on M7. The
pins by edge are given in the following table (read from the database of run
top_route_3 at global route).

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 12 18 58

   * - Edge
     - Pins
     - Layers
     - Ports
   * - West
     - 1,066
     - M4, M6
     - Host ports, credits and ``host_in_reset`` (549), register port (76),
       ``pass_in`` (288), clocks, resets and test controls (7), scan ports
       (146)
   * - East
     - 288
     - M4, M6
     - ``pass_out``, level with the spine
   * - North
     - 624
     - M5
     - ``phy0_`` to ``phy3_``, 156 each (section 4)
   * - South
     - 624
     - M5
     - ``phy4_`` to ``phy7_``, 156 each (section 4)

``clk_core`` enters on the west edge at y = 176.832 um on M6, and ``clk_pass``
at y = 105.120 um on M4. The partitions are placed as in the following table,
with their lower-left corners in top coordinates.

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 30 20 20 30

   * - Instances
     - x (um)
     - y (um)
     - Orientation
   * - ``u_chan0``, ``u_chan4``
     - 71.712
     - 221.670, 7.560
     - R0, MX
   * - ``u_chan1``, ``u_chan5``
     - 203.760
     - 221.670, 7.560
     - R0, MX
   * - ``u_chan2``, ``u_chan6``
     - 335.808
     - 221.670, 7.560
     - R0, MX
   * - ``u_chan3``, ``u_chan7``
     - 467.856
     - 221.670, 7.560
     - R0, MX

Partition ``msch_chan``
-----------------------

The partition is a rectangle of 122.202 x 70.470 um (8,611.6 um2) with a core
of 120.042 x 68.310 um at a margin of 1.08 um. It routes on M2 to M6, and its
supply pins are 13 M6 straps per rail across the core. In the R0 orientation
its pins are placed as in the following table.

.. list-table:: Partition pins by edge (R0)
   :header-rows: 1
   :widths: 12 12 14 62

   * - Edge
     - Pins
     - Layers
     - Ports
   * - North
     - 156
     - M3, M5
     - ``phy_*``, in the order of section 4
   * - South
     - 641
     - M3, M5
     - ``dn_`` (298), ``up_`` with credits and fetch (290), ``cfg_`` (28),
       ``sts_`` (4), ``clk_core``, ``rst_n``, ``div_clear``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East, west
     - 0
     -
     - None

``clk_core`` is on M5 in the middle of the south edge, at x = 61.1 um.

Clock entry and insertion
=========================

``clk_core`` reaches the eight partition pins through an H-tree trunk from the
spine's centre, and each partition clocks all its registers from its pin,
including the divided clocks, which start one clock gate and one bypass mux
after the pin. The budget is split between the levels as given in the
specification, section 11. The measured insertion is given in the following
table, in ps at SS and FF.

.. list-table:: Clock insertion at the partition pins and below
   :header-rows: 1
   :widths: 34 16 16 34

   * - Segment
     - SS
     - FF
     - Budget, run
   * - Top ``clk_core`` port to the eight partition pins
     - 245.6 to 252.3
     - 178.3 to 184.5
     - At most 300, within 15. Run top_eco_6 (eighth ECO round), flow
       extraction (``top_clocks.tcl``); 253.5 to 260.7 and 185.3 to 193.5
       in run top_eco_3 (fourth ECO round); 275.9 to 277.9 at SS in run
       top_grt_5's global route
   * - Partition pin to every register of all three clocks
     - 205.3 to 232.5
     - 131.6 to 158.3
     - At most 260, spread at most 60. Run chan_eco_3, flow extraction
   * - Mean register arrival from the pin, ``clk_core``, ``clk_media``, ``clk_ca``
     - 221.8, 222.9, 217.8
     - 146.6, 136.2, 134.7
     - Run chan_eco_3, sign-off
   * - Mean ``clk_core`` arrival in the partition's Liberty views
     - 184.8
     - 130.7
     - Run chan_eco_3, views (148.7 at TT; 184.9 and 130.8 at SS and FF)
   * - Top port through both levels, latest register of either level
     - 518.5
     - 364.8
     - At most 595 (``clk_core``) and 714 (divided). Run top_eco_6 (eighth
       ECO round), flat check with sign-off's extraction; 503.4 and 350.4 in
       run top_eco_3 (fourth ECO round); 484.9 at SS in run top_grt_4
       (estimate)

The sign-off figures count the partition's clock port with a
``BUFx4_ASAP7_75t_R`` driver, as the partition's SDC sets it. The Liberty
views leave the driver out, because the top's trunk drives the pin, and their
mean arrival is therefore about 37 ps lower at SS. The top balances its own
registers against the pin arrival plus this view figure.

The skew inside a partition was 32.6 ps (run chan_eco_3, sign-off), against
80 ps. Through the hierarchy it was 153.0 ps at global route in run
top_grt_4, because the top's own ``clk_core`` registers spread over 140 ps,
and 95.8 ps (SS) and 96.4 ps (FF) in run top_grt_5 after its register tree was
trimmed on the global routes, against 100 ps. On the routed top after four
ECO rounds (run top_eco_3) the flat check reads 75.6 ps at SS and 73.5 ps at
FF with sign-off's extraction, and on the signed-off top after eight (run
top_eco_6) 95.6 ps at SS and 88.8 ps at FF.

Port budgets
============

Top ports
---------

The top's port budgets are given in the following table. Delays count from the
mean clock arrival at the block's registers for ``clk_core`` and ``clk_pass``,
and from the forwarded clock at the block's pin for the register and PHY
ports. Every minimum delay is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R``
and outputs load 10 fF.

.. list-table:: Top port budgets by mode
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Functional, in / out
     - Shift (100 MHz), in / out
   * - ``host_*``, ``host_rd_credit``, ``host_wr_credit``
     - ``clk_core``
     - 450 ps / 450 ps
     - 4.0 ns / 4.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` /
       ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.4 ns / 2.4 ns
     - 4.0 ns / 4.0 ns
   * - ``phyN_rdata``, ``phyN_rvalid`` / ``phyN_wdata``, ``phyN_wvalid``
     - ``phyN_clk_media``
     - 1.0 ns / 1.0 ns
     - 4.0 ns / 4.0 ns
   * - ``phyN_cmd``
     - ``phyN_clk_ca``
     - output 2.0 ns
     - output 4.0 ns
   * - ``pass_in`` / ``pass_out``
     - ``clk_pass``
     - 500 ps / 500 ps
     - 4.0 ns / 4.0 ns
   * - ``scan_in[71:0]`` / ``scan_out[71:0]``
     - ``clk_core``
     - 450 ps / 450 ps, ten cycles (section 10)
     - 4.0 ns / 4.0 ns
   * - ``scan_in[72]`` / ``scan_out[72]``
     - ``clk_pass``
     - 500 ps / 500 ps
     - 4.0 ns / 4.0 ns
   * - ``test_mode``, ``scan_en``
     - ``clk_core``
     - 450 ps (held at 0)
     - 4.0 ns (held at 1)
   * - ``rst_core_n``, ``rst_reg_n``, ``rst_pass_n``
     - none
     - 1.0 ns to the synchronizers, no hold
     - 1.0 ns to the synchronizers, no hold

At global route the top missed setup by 87.9 ps at SS in run top_grt_4, at
the egress occupancy count behind ``host_out_ready`` and at the partitions'
``dn_half`` and ``dn_valid`` inputs, and by 19.6 ps on 6 endpoints in run
top_grt_5 (estimates). On the routed top after four ECO rounds (run
top_eco_3) sign-off reads setup -17.3 ps at SS on one endpoint, the
partition input ``u_chan4/dn_half``, and hold, port skew and every port
budget pass. On the signed-off top after eight ECO rounds (run top_eco_6)
sign-off reads setup +22.0 ps at SS (``u_spine_dn.west_data[195]`` to
``u_chan1/dn_data[195]``) and hold +4.1 ps at FF in both modes, and the flat
check through both levels +9.1 ps and +2.3 ps; port skew and every port
budget pass.

Partition ports
---------------

The partition's own budgets are given in the following table. The spine
inputs have a minimum delay of 20 ps, the fastest clock-to-output of a top
register at FF rounded down, and every other minimum is 0. Drivers and loads
are as at the top.

.. list-table:: Partition port budgets by mode
   :header-rows: 1
   :widths: 40 18 21 21

   * - Ports
     - Clock
     - Functional, in / out
     - Shift (100 MHz), in / out
   * - ``dn_*``, ``up_ready``, ``up_credit``, ``cfg_*``, ``rst_n``,
       ``div_clear``
     - ``clk_core``
     - input 450 ps
     - input 4.0 ns
   * - ``up_valid``, ``up_kind`` to ``up_data``, ``up_rd_credit``,
       ``up_fetch_*``, ``sts_*``
     - ``clk_core``
     - output 450 ps
     - output 4.0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in`` / ``scan_out``
     - ``clk_core``
     - 450 ps / 450 ps
     - 4.0 ns / 4.0 ns
   * - ``phy_rdata``, ``phy_rvalid`` / ``phy_wdata``, ``phy_wvalid``
     - ``phy_clk_media``
     - 1.0 ns / 1.0 ns
     - 4.0 ns / 4.0 ns
   * - ``phy_cmd``
     - ``phy_clk_ca``
     - output 2.0 ns
     - output 4.0 ns

The partition's timing views give each input's setup and hold as single
values, taken at the edge of the budget's BUFx4 driver over a short wire. A
slower edge at the pin delays the partition's first cell beyond what the view
holds, so every input but ``clk_core`` carries a ``max_transition`` of
150 ps in the views, and the top's repairs and sign-off's slew check bind the
nets into the partitions. On run top_eco_3, whose views had no such limit, a
top net reached ``u_chan7/cfg_resume_wait[6]`` with 744.5 ps of slew at SS,
and flat timing read -68.7 ps at the register behind it where the view read
+50.6 ps; 1,092 of 3,264 partition input pins were then over 150 ps.

The partition met these budgets in its sign-off run (run chan_eco_3) with the
figures in the following table, all in functional mode.

.. list-table:: Partition slack at its ports and inside
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Where
   * - Setup, SS
     - +19.7 ps
     - ``up_ready`` to ``u_out.g_entry[1].data[164]``
   * - Output setup, SS
     - +381.9 ps
     - ``up_tag[8]``
   * - Hold, FF
     - +9.4 ps
     - Inside, into the scan input of ``load_line[182]``
   * - Output hold, FF
     - +13.4 ps
     - ``phy_cmd[23]``
   * - Port skew, ``clk_core``, SS
     - 16.9 ps
     - Against 55.6 ps, 3,457 port registers

Scan
====

Scan is entered with ``test_mode`` at 1, which makes each divided clock a copy
of ``clk_core``, and ``scan_en`` at 1 for shift, which holds the divider
counters cleared. Shift runs at 100 MHz on both clocks. There are 73 chains on
``scan_in[72:0]`` and ``scan_out[72:0]``, all on the west edge, as given in
the following table. The chip holds ``rst_core_n``, ``rst_reg_n`` and
``rst_pass_n`` high during scan test, so that the synchronizers stay released.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 16 40 28

   * - Chains
     - Shift clock
     - Flops
     - Count, run
   * - 0 to 63
     - ``clk_core``
     - Partition chains. Chain ``8c + k`` is chain ``k`` of channel ``c``.
       In each partition six chains hold the ``clk_core`` flops, one the
       ``clk_media`` flops and one the ``clk_ca`` flops.
     - 6,781 ``clk_core`` registers in six chains (about 1,130 each), 325
       ``clk_media`` and 24 ``clk_ca`` registers (run chan_clock_1)
   * - 64 to 71
     - ``clk_core``
     - The top's ``clk_core`` and ``clk_reg`` flops, headed by the latest
       ``clk_core`` leaf
     - About 1,172 flops each (run top_place_1)
   * - 72
     - ``clk_pass``
     - The two pass-through stages
     - 576 flops (run top_place_1)

The ``div_clear`` registers, the divider counters, the forwarded-clock toggle
flops and the three reset synchronizers are in no chain, so the partition's
``clk_core`` chains hold a few registers fewer than its count. The chain
lengths have not been counted on the final netlists.

Power grid
==========

The partition has M1 and M2 rails on the cell rows and M5 and M6 straps at a
5.4 um pitch. Its 13 M6 straps per rail run the full core width and are its
supply pins. The top repeats that pattern in its own areas and has M7 straps
over the whole die, 56 per rail, 0.544 um wide, at a 10.8 um pitch per rail.
They land on the partitions' M6 straps and are the top's supply pins. The
chip's grid must deliver the supply at these M7 pins, with its own drop
outside the block's budget.

The static IR drop limit of 3% per rail is shared as 1% in the partition and 2%
at the top, because the drops of the two levels add. Each SRAM is taken at 3
mW. The measured figures are given in the following table.

.. list-table:: Static IR drop and power
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Run
   * - Partition IR drop, worse rail
     - 0.27% (1.89 mV), limit 1%
     - chan_eco_3, sign-off
   * - Partition power, workload at TT
     - 6.22 mW, of which clock 3.14 mW
     - chan_eco_3, sign-off
   * - Top IR drop
     - 1.18% (8.2 mV), limit 2%
     - top_route_2, sign-off (before the new clock structure)
   * - Top IR drop and block power, routed top
     - not yet measured
     - no routed top on the new clock structure

Timing exceptions
=================

Every exception in the constraints carries its reason beside it in the SDC
sources. They are summarized in the following table.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 30 16 54

   * - Exception
     - Where
     - Reason
   * - Case analysis on ``test_mode`` and ``scan_en`` (0 in ``func``, 1 in
       ``shift``)
     - Both levels
     - Selects the mode. In shift the divider bypass muxes select
       ``clk_core``.
   * - Clocks generated on inner pins (``clk_media``, ``clk_ca`` on the
       partition's bypass mux outputs, ``clk_reg`` on the top's)
     - Both levels, ``func``
     - The divided clocks are pulses from a clock gate at the clock pin and
       start at the mux output, where their trees start
   * - Multicycle from ``clk_core`` to ``clk_media_phyN`` (setup 2, hold 1)
       and to ``clk_ca_phyN`` (setup 4, hold 3), ``-start``
     - Top, ``func``
     - The partition views refer the PHY registers to the ``clk_core`` pin.
       Every divider leaves reset and scan shift in the same phase (the
       divider-phase simulation), so a PHY output launched at a view's
       ``clk_core`` edge was launched at the divided edge one or three cycles
       earlier.
   * - Multicycle from ``clk_media_phyN`` to ``clk_core`` (setup 2, hold 1),
       ``-end``
     - Top, ``func``
     - For the same reason, a PHY input is captured at the next ``clk_media``
       edge, one ``clk_core`` cycle after the view's edge
   * - Multicycle on ``scan_in[71:0]`` and ``scan_out[71:0]`` (setup 10,
       hold 9, counted in ``clk_core`` cycles at the port)
     - Top, ``func``
     - Scan ports move data only in shift at 100 MHz, which is timed on its
       own. The far partitions' chains cross the die.
   * - ``set_max_delay -ignore_clock_latency`` 1.0 ns and
       ``set_false_path -hold`` from the three reset ports
     - Top, both modes
     - The resets are asserted asynchronously and reach only the clear pins
       of the reset synchronizers, so a bound replaces the recovery check and
       the release has no hold relation
   * - Clock groups between ``clk_pass`` and the ``clk_core`` family;
       multicycle from ``scan_en`` (setup 10, hold 9)
     - Top, flow SDC only
     - ``scan_en`` is left free in the flow so that shift paths get hold
       repair. The sign-off modes hold it constant, where neither applies.

The SRAM cell carries a derate of 10% in place of 5%, because its view is
typical only. The derate is no exception, but it makes every figure through an
SRAM an estimate.

At the chip, the top's Liberty view refers the register port and the PHY
ports to ``clk_core``, without the divided-clock relation. The chip creates the
forwarded clocks on the block's pins with the edges of section 3 and applies
the PHY multicycle paths of this table, as the top's own SDC does. The register port would need the same
treatment with 4 and 3 cycles, because ``clk_reg`` rises on one ``clk_core``
edge in four. That chip-level form has not been used or checked.

Status and estimates
====================

Both levels pass their whole sign-off runs on the present RTL and
constraints; the project's flat timing misses by 1.2 ps at SS. The status of
each level is given in the following table.

.. list-table:: Sign-off status
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Status
   * - ``msch_chan``
     - Signed off: SIGNOFF PASS with the record in run signoff_3 at commit
       9491295 (27 checks; setup +14.4 ps at SS, hold +9.9 ps at FF).
   * - ``yuma_msch``
     - Signed off: SIGNOFF PASS with the record on the fifth ECO round of
       run signoff_3, at commit be912f3 (29 checks; setup +22.7 ps at SS,
       hold +2.2 ps at FF, routing and DRC clean). The flat timing of
       ``make checks`` on that round fails setup by 1.2 ps at SS at
       ``u_chan1/mask[251]``; hold passes (+1.2 ps at FF).

The partition's fast Liberty view holds one clock-to-output arc per edge,
taken from the partition's latest path, so hold at a top register behind a
partition output reads later through the view than through the flat
netlists, by the spread between the partition's latest and earliest path to
that output (8.8 ps on ``u_chan3/up_data[154]`` at FF in run top_eco_6). The
top's ECO repairs those paths with 15 ps more hold margin at FF, and the
flat check times them through both netlists.

The following figures rest on the partition's Liberty views or on the
typical-only SRAM view, and are estimates: every top timing and clock figure
of run top_grt_4, the top's Liberty views (which time the partitions by their
views and the SRAMs by their typical view), and every path through an SRAM.
The routed top's figures of run top_eco_3 are measured on a layout that did
not pass sign-off (above); those not given again for run top_eco_6 have
not been measured on the signed-off layout.
