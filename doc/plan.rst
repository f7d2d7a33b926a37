=======================
Yuma-MSCH Specification
=======================

.. sectnum::

Design
======

Yuma-MSCH is the eight-channel media scheduler of a hybrid persistent-memory
module controller. It sits between the host link controller and eight
nonvolatile-media PHYs. Each PHY serves one channel of dies in eight banks, and
on those dies a program pulse-and-verify loop takes many times as long as a
read. The scheduler queues requests per bank, issues reads first, suspends a
write in program when a read arrives at its bank, keeps the write's progress in
a checkpoint store and resumes it later.

The design is built in ASAP7 at 900 MHz as two hardened levels. The channel
partition ``msch_chan`` holds the queues, scheduler, program engine and PHY
logic of one channel and is placed eight times. The top level ``yuma_msch``
holds the host interface, address mapping, write buffers, checkpoint store,
read-return arbitration, register port and a 288-bit pass-through bus. The
partition maps to about 26,000 cells and the top's own logic to about 24,000,
beside ten 64x256 SRAMs (section 9).

What is seen at the ports and registers is specified in the interface
specification (Yuma-MSCH Interface Specification). This document covers the
inside of the design, its floorplan and clocking, its budgets and the plan for
verification.

Levels and names
----------------

The names in the following table are fixed. The locked sign-off limits, the
constraints and the flow scripts refer to them.

.. list-table:: Fixed names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top module and its sign-off configuration
     - ``yuma_msch``, ``signoff/yuma_msch.toml``
   * - Partition module and its sign-off configuration
     - ``msch_chan``, ``signoff/msch_chan.toml``
   * - Partition instances
     - ``u_chan0`` to ``u_chan7``. Channels 0 to 3 form the north row and
       channels 4 to 7 the south row, each row numbered west to east.
   * - Clocks (SDC names)
     - ``clk_core``, ``clk_media``, ``clk_ca``, ``clk_reg``, ``clk_pass``.
       Forwarded and per-channel copies take suffixes (``clk_media_phy0``).
   * - Modes
     - ``func`` and ``shift``
   * - Sizing parameter
     - ``RD_QUEUE_DEPTH`` in ``msch_pkg``, set to 3 from the first synthesis,
       range 3 to 8
   * - SRAM wrapper
     - ``msch_sram_64x256`` around ``fakeram7_64x256``
   * - Cell wrappers
     - ``msch_clk_gate``, ``msch_clk_mux``, ``msch_reset_sync``

The shared sizes are given in the next table. They are held in ``msch_pkg``.

.. list-table:: Shared sizes
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Value
     - Meaning
   * - ``NUM_CHAN``
     - 8
     - Channels and partitions
   * - ``NUM_BANK``
     - 8
     - Banks per channel
   * - ``RD_QUEUE_DEPTH``
     - 3
     - Read queue entries per bank (3 to 8 accepted, section 9)
   * - ``WR_QUEUE_DEPTH``
     - 4
     - Write queue entries per bank
   * - ``RD_CREDITS``
     - 8
     - Read credits per channel, equal to the read intake depth
   * - ``WR_CREDITS``
     - 32
     - Write credits per channel, equal to the write-buffer lines and the
       write intake depth
   * - ``PROG_SLOTS``
     - 2
     - Program engine slots per channel
   * - ``RET_CREDITS``
     - 2
     - Return-buffer entries per channel at the top
   * - ``UP_FIFO_DEPTH``
     - 6
     - Up FIFO entries per channel, in 256-bit flits (section 8.1)
   * - ``TAG_W``, ``ROW_W``, ``LINE_W``, ``CMD_W``
     - 12, 18, 24, 24
     - Host tag, row, host line address and PHY command widths

Clocks and resets
=================

Clocks
------

All clocks except ``clk_pass`` are derived from ``clk_core`` and are timed
against it without synchronizers. The clocks are listed in the following
table.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 12 30 32

   * - Clock
     - Period
     - Frequency
     - Source
     - Logic
   * - ``clk_core``
     - 1.111 ns
     - 900 MHz
     - Port ``clk_core``, west edge, from the module PLL
     - Spine logic, partition queues, scheduler and program engine
   * - ``clk_media``
     - 2.222 ns
     - 450 MHz
     - Divided 2:1 in each partition
     - PHY data, read gather, write serializer
   * - ``clk_ca``
     - 4.444 ns
     - 225 MHz
     - Divided 4:1 in each partition
     - PHY command register
   * - ``clk_reg``
     - 4.444 ns
     - 225 MHz
     - Divided 4:1 in ``msch_clk_top``
     - Register port front end
   * - ``clk_pass``
     - 1.000 ns
     - 1.0 GHz
     - Port ``clk_pass``, west edge
     - Pass-through, asynchronous to all other clocks

Dividers and ``div_clear``
--------------------------

There are nine dividers, one in each partition (``msch_clkdiv``) and one in
``msch_clk_top``. Each counts with a 2-bit counter ``cnt`` on ``clk_core`` with
a synchronous clear. After a clear the counter runs 0, 1, 2, 3, 0 and so on.
``clk_media`` rises when ``cnt`` goes from 0 to 1 and from 2 to 3, and
``clk_ca`` rises when it goes from 1 to 2. Every divided edge therefore falls
on a ``clk_core`` rising edge.

In a partition the counter is an ordinary register of the ``clk_core`` tree.
The internal divided clocks are pulses of ``clk_core`` from two clock gates
(``msch_clk_gate``), each followed by an ``msch_clk_mux`` that selects
``clk_core`` while ``test_mode`` is 1. A gate passes the ``clk_core`` pulse that
ends a cycle in which its enable is set, so ``clk_media`` and ``clk_ca`` are high
for half a ``clk_core`` period after each of their rising edges. The PHY takes
clocks with a 50% duty cycle, so the forwarded clocks come from two toggle
flops, ``forward_media`` and ``forward_ca``. They are cleared with ``cnt`` and
follow its bits 0 and 1, and each passes through a bypass mux of its own to
``phy_clk_media`` or ``phy_clk_ca``. The partition's divider over one count is
given in the following table, for the cycle in which ``cnt`` holds each value.

.. list-table:: Partition divider over one count
   :header-rows: 1
   :widths: 12 22 26 20 20

   * - ``cnt``
     - Gate enabled
     - Pulse at the cycle's end
     - ``phy_clk_media``
     - ``phy_clk_ca``
   * - 0
     - media
     - ``clk_media``
     - 0
     - 0
   * - 1
     - command
     - ``clk_ca``
     - 1
     - 0
   * - 2
     - media
     - ``clk_media``
     - 0
     - 1
   * - 3
     - none
     - none
     - 1
     - 1

The gates latch their enables while ``clk_core`` is low. The counter is
clocked with the partition's other registers, about 230 ps after the clock
pin at SS, and the gates about 25 ps after it. An enable therefore reaches its
gate with about 530 ps of slack at SS (run chan_clock_1), after the counter's
clock-to-output into its fan-out in the scheduler. The divider at the top has
the same form, with one gate for ``clk_reg``, enabled while ``cnt`` is 1, and
``reg_clk`` from ``cnt[1]`` through a bypass mux of its own.

Core logic that must know the ``clk_ca`` phase reads ``ca_phase``, which is
``cnt`` itself. The ``clk_core`` cycle in which ``cnt`` is 1 ends on a
``clk_ca`` rising edge.

The top asserts ``div_clear`` while ``scan_en`` is 1, and during a power-on
reset, in which the synchronized core and register resets are both asserted.
At power-on it is raised only after the two resets have been asserted together
for 8 ``clk_core`` cycles. Every divided-clock register then sees at least two
of its own clock edges with its reset asserted before the clear reaches its
divider.
``div_clear`` reaches each counter through three ``clk_core`` registers, which
are the source register in ``msch_clk_top``, one distribution register per
divider, and the divider's own input register ``div_clear_q``. The ninth
divider sees the same three. All nine counters are therefore cleared and
released in the same ``clk_core`` cycle. At power-on they are cleared by the
12th ``clk_core`` edge after both resets are asserted.
These registers, the counters and the toggle flops are kept out of the scan
chains, so that they hold the dividers cleared during shift and release them
together when ``scan_en`` falls. The scan swap keeps them plain by name, and
synthesis names a counter after the wire that it drives outside the divider
(``ca_phase`` in the partition, ``reg_phase`` at the top). The swap then
follows the enable of every divider clock gate back to its first flops and
stops the floorplan stage if any of them is a scan flop
(``msch_divider_flops.tcl``; ``check_divider_flops.tcl`` makes the same check
on a database of any later stage). A reset of one domain alone does not assert ``div_clear``,
and the divided and forwarded clocks keep running in phase through it.

While ``div_clear_q`` holds a counter at 0, the forwarded clocks stop low,
since their toggle flops are cleared, and ``clk_ca`` and ``clk_reg`` stop,
since their gates are enabled only while ``cnt`` is 1. The media gate's
enable is the inverse of ``cnt[0]``, so the internal ``clk_media`` does not
stop. It pulses on every ``clk_core`` edge at which its counter is held. The
internal clocks under a clear are given in the following table, with the
state of the registers that they clock. Edges are counted as in the
power-on release table (section "Resets") and, after scan, from the first
``clk_core`` edge after ``scan_en`` falls.

.. list-table:: Internal divided clocks while ``div_clear`` holds the counters
   :header-rows: 1
   :widths: 16 28 24 32

   * - Event
     - Edges with the counters held
     - Clocks that pulse there
     - Registers on those clocks
   * - Power-on
     - From the 12th edge after both resets are asserted through edge 5 of
       the release (10 edges with a 16-cycle port reset)
     - ``clk_media`` on each edge. ``clk_ca`` or ``clk_reg`` only on the
       first, when the count ends its cycle there.
     - In reset, and unchanged
   * - Scan exit
     - Edges 1 to 3
     - ``clk_media`` on each edge
     - Not in reset. They hold the scan load and take new values at the
       ``clk_core`` rate.
   * - Reset of one domain alone
     - None
     - None
     - Clocked at their own rate

At power-on the pulses are harmless. ``rst_n`` of every partition is
asserted from the third edge after both resets are asserted, and the top's
``reg_rst`` by the sixth. They are released 18 and 20 edges after
``div_clear_q`` falls (edges 23 and 25 of the release), because the stretch
counts only while ``div_clear_q`` is 0. Every edge that holds a counter
therefore finds the registers of its clocks in reset. By the
12th edge each ``clk_media`` register has had at least four edges in reset,
so those with a reset already hold their reset values. Those without one,
the read beat register ``beat_data`` and the gather registers, are loaded only
while ``phyN_rvalid`` or ``beat_valid`` is 1. ``beat_valid`` is held at 0, and
the PHY changes ``phyN_rvalid`` only on a rising ``phyN_clk_media`` edge,
which stops with the counters. At most a beat launched before the stop can
reach ``beat_data``, and the block ignores it during a reset, as the
interface specification requires (section 8). No other register on
``clk_media`` changes at the ``clk_core`` rate, although its paths from the
other ``clk_media`` registers are timed at the 2.222 ns period.

After scan exit the three pulses load the ``clk_media`` registers from the
scan load at the ``clk_core`` rate, and paths timed at the ``clk_media``
period can fail there. The chip applies a power-on reset after scan test and
before functional use (integration notes, section 3), which clears them. The
divider-phase simulation judges both cases (section "Crossing skew and
divider phase").

Forwarded clocks
----------------

Each partition forwards its divided clocks to its PHY on ``phy_clk_media`` and
``phy_clk_ca`` (``phyN_clk_media`` and ``phyN_clk_ca`` at the top). The top
forwards ``clk_reg`` to the management controller on ``reg_clk``. Each is a
generated clock on its output port, and the data of its interface is timed
against it at the pins. The forwarded clocks have a 50% duty cycle.

Resets
------

There are three reset inputs, one per clock domain. Each is asserted
asynchronously at the port and released through an ``msch_reset_sync`` at the
top, which is a two-flop synchronizer with an asynchronous clear and the only
asynchronous logic in the design. All other flops use a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The core reset reaches
each partition as ``rst_n``, a ``clk_core``-timed input driven by one register
per partition in ``msch_clk_top``. Synthesis merges these equal registers, and
the ``div_clear`` copies as well, so the top's floorplan step copies each
back for its partition before the scan swap, and placement puts each copy
beside its partition.

The resets and what they clear are listed in the following table.

.. list-table:: Reset inputs
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Synchronizer clock
     - Logic held in reset
   * - ``rst_core_n``
     - ``clk_core``
     - All ``clk_core``, ``clk_media`` and ``clk_ca`` logic at both levels,
       including the register file, write-buffer slot lists, checkpoint counts
       and credit counters
   * - ``rst_reg_n``
     - ``clk_core``
     - The register port front end on ``clk_reg``
   * - ``rst_pass_n``
     - ``clk_pass``
     - The two pass-through stages

After a power-on reset the top holds the internal core and register resets for
16 more ``clk_core`` cycles after ``div_clear_q`` falls, using a stretch
counter in ``msch_clk_top``. While ``div_clear`` holds the counters, the
forwarded clocks, ``clk_ca`` and ``clk_reg`` are stopped and ``clk_media``
pulses on every ``clk_core`` edge (section "Dividers and ``div_clear``"). The
stretch gives every divided domain clocks at its own rate while its reset is
still asserted. Only a power-on restarts the stretch. A return from
scan shift and a reset of one domain leave it finished. The register front
end's reset changes only on the ``clk_core`` edge that is a falling
``clk_reg`` edge, and it is steady at each rising ``clk_reg`` edge.

The release of a power-on reset is given in the following table. Edge 1 is the
first ``clk_core`` rising edge after both port resets have gone high.

.. list-table:: Power-on release
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 2
     - Both synchronizers release, which ends the power-on condition
   * - 5
     - ``div_clear_q`` falls in all nine dividers
   * - 6
     - All nine counters leave 0 together (``cnt`` is 1)
   * - 21
     - The 16-cycle stretch ends
   * - 23
     - ``rst_n`` of every partition and the top's core reset release
   * - 25
     - The register front end's reset releases, on the first falling
       ``clk_reg`` edge after the stretch

After the core reset is released, each partition's scheduler picks one ABORT
command for its PHY in its first pick cycle. It raises ``sts_ready`` 95
``clk_ca`` cycles after that pick, which is 375 ``clk_core`` cycles after the
ABORT's command edge, and until then it picks no other command and the
partition ignores read beats. Its first pick after ``sts_ready`` has its
command edge exactly ``ABORT_WAIT`` (96 ``clk_ca`` cycles) after the ABORT's,
when the die accepts commands again. The host interface stays in reset
(``host_in_reset`` high) until all eight partitions are ready. The port-level
sequence is given in the interface specification, sections 3.7 and 8.

Port resets whose low times overlap, or lie less than two ``clk_core`` cycles
apart, are both asserted at once behind their synchronizers. They therefore
count as a power-on, which restarts the stretch. They clear the dividers only
when the synchronized resets stay asserted together for more than 8 cycles.
The port-level figures are given in the interface specification, section 8.

Minimum reset lengths
---------------------

Each port reset must be held for the length in the following table. A port
reset held for L cycles is seen by every flop behind its synchronizer for at
least L + 1 cycles, because the synchronizer output asserts at once and
releases one to two cycles after the port. Registers after the synchronizer
delay both edges alike.

.. list-table:: Minimum reset lengths at the ports
   :header-rows: 1
   :widths: 26 20 54

   * - Reset
     - Minimum length
     - What the length covers
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - 8 cycles are two ``clk_ca`` periods. A ``clk_ca`` flop sees at
       least two rising edges in reset and a ``clk_media`` flop four,
       whatever the divider phase. One edge clears a flop, and the second is
       margin. The ``clk_core`` pipelines and the up-bus credit loop need one
       cycle, and both ends of the credit loop are in reset at once.
   * - ``rst_reg_n`` alone
     - 8 ``clk_core`` cycles
     - Two ``clk_reg`` periods. The front end sees at least two rising
       ``clk_reg`` edges in reset. A register-file access in flight answers
       within one ``clk_reg`` period, and no answer from before the reset
       reaches the front end after it.
   * - ``rst_pass_n`` alone
     - 4 ``clk_pass`` cycles
     - Both pass-through stages clear on the first edge. The remaining edges
       are margin.
   * - ``rst_core_n`` and ``rst_reg_n`` together (power-on)
     - 16 ``clk_core`` cycles, both low at once
     - ``div_clear`` is raised 8 cycles after both synchronized resets are
       asserted and reaches the counters three registers later, so all nine
       counters are cleared by the 12th edge. The remaining 4 cycles are
       margin. The stretch then gives 16 cycles of running divided clocks in
       reset, which hold four ``clk_ca`` and four ``clk_reg`` rising edges.

The internal length of a power-on reset is therefore the port length and the
23 edges of the release table, made of the synchronizer release, the
``div_clear`` delay, the 16-cycle stretch and the reset distribution
registers. The ABORT wait follows each core reset, alone or together
with the register reset.

Return from scan shift
----------------------

While ``scan_en`` is 1 the counters are held cleared. When it falls, all nine
are released in the same cycle and restart in phase. While ``test_mode`` is 1
the clock muxes select ``clk_core``, and shift and capture run on
``clk_core`` alone. After scan test the chip applies a power-on reset before functional use
(integration notes, section 3).

Channel partition ``msch_chan``
===============================

Partition units
---------------

The units of the partition are listed in the following table in data-flow
order.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - ``msch_chan_in``
     - core
     - Down-bus input register, read intake (8 entries), write intake (32
       entries), the held-write table and the same-line compare
   * - ``msch_bank_q``
     - core
     - Per-bank read queue (``RD_QUEUE_DEPTH``) and write queue (4). Read
       entries stay in place, and an age matrix finds the oldest unblocked
       read.
   * - ``msch_sched``
     - core
     - Per-bank state, read-first issue, write start, suspend and resume
       decisions
   * - ``msch_prog``
     - core
     - Program engine with two slots, each holding a 512-bit inhibit mask, a
       pulse count and a suspend count
   * - ``msch_phy_cmd``
     - ``clk_ca``
     - 24-bit command register at the pins
   * - ``msch_phy_wr``
     - ``clk_media``
     - 256-bit to 64-bit serializer for LOAD data and pulse masks
   * - ``msch_phy_rd``
     - ``clk_media``
     - Read capture, four 64-bit beats gathered into each 256-bit half,
       verify results
   * - ``msch_chan_out``
     - core
     - Up FIFO of ``UP_FIFO_DEPTH`` (6) flits, return credits and up-bus
       sender, read halves ahead of engine messages
   * - ``msch_clkdiv``
     - core
     - Divider counter, two clock gates, two toggle flops for the forwarded
       clocks and four bypass muxes

The down-bus input register takes ``dn_data`` once, straight into the program
engine's load buffer or mask halves, and drops every message that arrives
before ``sts_ready``. The settings ``cfg_*`` come from the register file at the
west end of the die and are registered at the partition pins. They are
quasi-static, so the extra cycle has no effect on behaviour. The top registers
the partitions' ``sts_*`` outputs once at the west end. Clock gates
(``msch_clk_gate``, with ``scan_en`` on the test enable) load the wide
registers of the ``clk_core`` domain, which are the input data, load buffer and
mask halves, up-FIFO entries, held-write table entries, intake entries and
bank read-queue entries.

Write operation
---------------

A write runs as one LOAD and then rounds of PULSE and VERIFY. LOAD sends the
line from the top's write buffer as eight 64-bit beats. Each PULSE sends the
complement of the inhibit mask as eight beats, and only cells that have not
yet passed are programmed. Each VERIFY returns eight beats of pass flags, which are
ORed into the mask. The mask is all zeros when the write starts. The write ends
when the mask is all ones (status ok) or when the pulse count reaches
``PULSE_LIMIT`` with the mask not all ones (status failed). A pulse boundary is
the end of a VERIFY, when its flags have been merged into the mask.

A write takes an engine slot in four ``clk_core`` cycles (pick, table lookup,
older-read check, allocation). A resume that is due takes a free slot ahead of
any new write, and new writes wait while any resume is due. Each channel has at
most one restore and one LOAD fetch outstanding, and a resumed write fetches
first. A ``PULSE_LIMIT`` of 0 is taken as 1.

Commands are picked once per ``clk_ca`` cycle, in the ``clk_core`` cycle with
``ca_phase`` 0. The pick is registered in ``cmd_next`` at the end of that cycle,
and ``phy_cmd`` takes it on the ``clk_ca`` edge at the end of the next cycle.
Every ``clk_core`` register that feeds a divided-clock register changes one
``clk_core`` cycle before the divided edge that captures it, so the paths from
``clk_core`` to the divided clocks are single-cycle inside the partition. Read
beats are captured on ``clk_media`` and taken into ``clk_core`` two cycles
after launch. Beat 0 of a LOAD or PULSE leaves on the first ``clk_media``
rising edge after the command edge, one ``clk_core`` cycle after it, because
``clk_ca`` rises on a falling ``clk_media`` edge. Read beats are taken by
``phy_rvalid`` alone, and they are ignored until ``sts_ready``.

Top ``yuma_msch``
=================

Top units
---------

The units of the top level are listed in the following table.

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - ``msch_host_in``
     - core
     - Ingress register at the west edge, header decode, credit shadow
       counters and protocol checks, write header hold
   * - ``msch_addr_map``
     - core
     - Line address to channel, bank and row (registered)
   * - ``msch_spine_dn``
     - core
     - East-bound down bus with exactly two stages to every column, write data
       into the column write buffers, LOAD data into the partitions
   * - ``msch_wbuf``
     - core
     - Eight write buffers, one SRAM each holding 32 lines of 512 bits, with
       their slot lists
   * - ``msch_ckpt``
     - core
     - Checkpoint store in two SRAMs (64 slots of 512 bits, slot = channel x 8
       + bank) with the counts in flops
   * - ``msch_spine_up``
     - core
     - West-bound up bus, time-division multiplexed, merged at each column
   * - ``msch_host_out``
     - core
     - Return buffers, egress arbitration with reads ahead of writes, egress
       register, write-credit return
   * - ``msch_regs``
     - ``clk_reg``, core
     - Request and acknowledge front end on ``clk_reg``, register file on
       ``clk_core``
   * - ``msch_pass``
     - ``clk_pass``
     - 288-bit pass-through with two flop stages
   * - ``msch_clk_top``
     - core
     - ``clk_reg`` divider, reset synchronizers, reset stretch, ``div_clear``
       source and distribution

Credits
-------

The host holds the credits, following the end-to-end credit-based access
regulation of the reference paper "SpaceWire Hot Modules", section 3. A request
is sent only against a credit from its channel, so a request that its channel
cannot take at once never waits in the shared path. A credit therefore reserves
everything that the request needs until it leaves the shared path. The down bus
never waits on one channel, and ``host_in_ready`` never falls because of one
channel's queues. Each partition's intake FIFO for a class is as deep as that
class's credits.

A read credit is returned when the read leaves the intake for its bank queue. A
write credit also reserves one of the channel's 32 write-buffer lines, and it
is returned when the write completes. Egress and up-bus bandwidth are shared by
channel through a return buffer per channel at the top, filled against up-bus
credits, and a round-robin egress arbiter. Every channel gets the same share at
the west edge wherever its column stands, which avoids the unfairness with
distance that the reference paper describes for hop-by-hop arbitration.

Down bus
--------

The down bus carries read headers, write headers, write data and checkpoint
restore data. Each message holds a valid bit, the channel, a 3-bit kind (read
request, write request, write data, restore data), bank, row, tag, write-buffer
slot, half and 256 bits of data, 302 wires in all. Stage 1 sits near column 1.
Two stage-2 registers follow, a west one that serves columns 0 and 1 and an
east one that serves columns 2 and 3. Each column sees two stages.

At each column, write data for its channels is written into that channel's
write-buffer SRAM. Read requests, write requests and restore data go on to the
partition's ``dn_`` port through one multiplexer, which also carries LOAD data
read from the column's write buffer. A bus message wins that multiplexer, and
LOAD data read in the same cycle is held until the next free cycle. The
partition registers ``dn_`` itself. The down bus has no back-pressure.

A write enters the host port as a header flit and two data flits. The top
sends the two data flits down the bus first and the header after them, so the
line is in the write buffer before the partition can fetch it. The host port
pauses for one cycle after a write's second data flit, which leaves a bus cycle
for the header. It also pauses while restore data waits for the bus. Stage 1
takes a held write header first, then the flit from the address map, then
restore data.

A flit accepted at the west edge is in the ingress register in the next cycle.
Header decode and the credit check lie between the ingress register and the
address-map register. The message then passes stage 1 and stage 2, and the
column drives ``dn_*`` from the stage-2 register in the cycle after that. The
partition's input register takes it one cycle later (section 8.2).

Write buffers
-------------

Each channel has one ``msch_sram_64x256`` of 32 lines, with line ``s`` at words
``2s`` (bits 255 to 0) and ``2s + 1`` (bits 511 to 256). A line is allocated
when its write header is accepted at the west edge, and the lowest free line
of the channel is taken. It is freed when the write's completion reaches the
return buffer, no later than the completion flit appears at egress. A write
from the down bus wins the SRAM over a LOAD fetch, and the fetch waits.

A fetch is a one-cycle pulse on ``up_fetch_valid``. Without a collision the two
halves of the line reach ``dn_*`` 2 and 3 cycles after it. A bus write to the
same SRAM delays the read by one cycle, and a bus message for the same channel
delays a half until the next free cycle. The SRAM output holds the read data
through writes and idle cycles, so no extra register keeps it. The checkpoint
SRAMs hold restore data in the same way.

Checkpoint store
----------------

The checkpoint store holds one 512-bit mask per bank in two SRAMs, A for bits
255 to 0 and B for bits 511 to 256, at address channel x 8 + bank. The pulse
and suspend counts are kept in flops beside them. A save writes each half of
the mask to its SRAM as it arrives. A restore request reads both SRAMs and
sends the two halves down the bus to the channel, with the counts on the second
half.

Up bus and return buffers
-------------------------

The up bus is shared by time slots. Channel ``c`` owns the slot in which its
flit reaches the west end in a cycle ``t`` with ``t mod 8 = c``. Each column has
a merge register and its own copy of the slot counter. Column ``j`` asserts
``up_ready`` of channel ``j`` at count 7 and of channel ``j + 4`` at count 3,
and takes the flit if ``up_valid`` is high. The flit reaches the west end
``j + 1`` cycles after the capture.
A flit holds a valid bit, kind, bank, tag, slot, half, status and 256 bits of
data, 281 wires in all.

Each channel has a return buffer of ``RET_CREDITS`` (2) flits at the west end.
Read data and write completions go to the egress arbiter. Saves and restore
requests go to the checkpoint store. Each entry that leaves sends an
``up_credit`` pulse back to its partition, which starts with 2 credits after
reset. A write completion also frees its write-buffer line and pulses the
channel's bit of ``host_wr_credit``.

The return buffers' heads are granted one per cycle. Checkpoint flits go
first, then read data, then write completions, round-robin over the channels
within each class. An entry granted in cycle ``g`` is freed at the end of
``g``, its ``up_credit`` pulses in ``g + 1``, and a read or completion flit is
in the egress register from the end of ``g + 1``. Within one channel the two
halves of a read leave in order with no other flit of that channel between
them, because the partition pushes them into its up FIFO with nothing between
(section 6, rule 7) and the up bus, return buffer and egress keep that order.
The grant does not depend on ``host_out_ready``, which arrives late from
the port. It stops instead when three flits are held or in flight, and the
egress register and a two-entry skid queue hold the two flits in flight and
one more when the host stops taking them.

``host_rd_credit`` pulses 2 cycles after the partition's ``up_rd_credit``.
Per-channel counters of owed credits start at 8 and 32 after a core reset and
send the initial credits. A returned credit that meets an initial pulse is sent
one cycle later and is never lost. ``host_in_reset`` falls 4 cycles after the
last partition raises ``sts_ready`` and stays low until the next core reset.

Data flow
=========

A read follows this path:

1. The header is accepted at the west edge, checked against its channel's read
   credits and mapped to channel, bank and row.
2. It crosses the down bus in two stages and enters the partition's read intake.
3. It moves to its bank's read queue, and the partition pulses
   ``up_rd_credit``, which becomes the host's read credit.
4. The scheduler issues a READ command when the bank and the PHY return bus are
   free and the up FIFO has room for the whole line.
5. Eight beats come back on ``phy_rdata``. Four beats make each 256-bit half,
   and each half enters the up FIFO.
6. Each half crosses the up bus in the channel's slot, waits in the return
   buffer and leaves through the egress register with the read's tag.

A write follows this path:

1. The header and two data flits are accepted at the west edge, and a
   write-buffer line is allocated.
2. The two data flits cross the down bus and are written into the column's
   write buffer. The header follows and enters the write intake.
3. The write moves to its bank's write queue in arrival order.
4. When the scheduler starts it, the program engine takes a slot and the
   partition fetches the line (``up_fetch_valid``). The two halves arrive as
   LOAD data, and the partition sends LOAD with eight beats.
5. PULSE and VERIFY rounds follow until the mask is all ones or the pulse limit
   is reached.
6. The completion crosses the up bus. At the return buffer it frees the line
   and pulses the host's write credit, and its flit then leaves through egress.

Ordering and blocking rules
===========================

These rules decide the cases in which requests of one channel meet on a line
or a bank. The outcomes seen at the ports are listed in the interface
specification, section 9.

1. Writes to one bank start and complete in arrival order. Each write keeps its
   bank write-queue entry until it completes. A bank therefore has at most one
   started write, running or suspended, and one checkpoint slot per bank is
   enough.
2. Each write that the channel holds, in the write intake, a bank queue,
   running or suspended, has an entry in a write table indexed by its
   write-buffer slot, with its line address. The entry lives until the write
   completes.
3. A read is blocked while any older held write to its line remains. When it
   enters the channel it records only the youngest held write to its line, by
   that write's write-buffer slot and a valid bit, and it is blocked until that
   write completes. This is exact, because writes to one line share a bank and
   complete in arrival order. A completion clears the waits on its slot when
   the partition queues its ``WR_DONE``. The write-buffer line and the write
   credit are freed later, when the ``WR_DONE`` reaches the top.
4. A blocked read neither triggers a suspend nor holds off a resume.
5. A read whose line matches a suspended write makes that write resume at once.
   This counts as a forced resume (section 7).
6. A write may not start while the channel holds an older read of its line
   that has not been issued, in the read intake or in its bank's read queue.
   The rule is checked when the write takes an engine slot, before it fetches
   its line. A read of the line that is not blocked is older than the write,
   and a blocked read is younger. This closes the case in which a read would
   return a half-programmed line.
7. A READ is issued only when the up FIFO has room for both halves of the line,
   counting every read that was issued and not yet gathered, because the PHY
   cannot be stalled. Read halves therefore always win the push into the up
   FIFO. Engine messages are pushed only in the cycles with ``ca_phase`` 1 to
   3, and never from the push of a read's first half until the push of its
   second half, which follows 8 cycles later. A suspend needs two free entries
   for its save and a completion needs one, and the engine waits at the pulse
   boundary until it has them.
8. A bank is in program from the LOAD of its write until the write is
   suspended or completes, and no READ is issued to it in that time. A READ
   clears the die's load buffer, and a read in that window would undo the LOAD.
   Reads to the bank wait for the next pulse boundary instead. Reads are
   also held off a bank whose write is ready to LOAD, from the cycle in which
   its engine slot holds the line until the LOAD is issued. Without this a
   resumed write, whose LOAD ranks last, could starve under a steady
   stream of reads to its bank. Reads may issue while the bank's write is
   suspended, restoring or fetching its line.

Issue priority
--------------

The scheduler picks at most one command for each ``clk_ca`` cycle, in the
``clk_core`` cycle with ``ca_phase`` 0. It takes the first eligible command in
the order of the following table, and engine slot 0 before slot 1 within one
rank. A command is eligible only when its bank is not busy and its PHY bus
(return beats or write beats) is free at its command edge. A bank is busy for 4
``clk_ca`` cycles after a command, or 4 + ``T_PULSE`` after a PULSE, and each
bus takes one command in 4 ``clk_ca`` cycles. A command goes out in the first
``clk_ca`` cycle in which it is eligible, unless a command of higher rank takes
that cycle. In an otherwise idle channel the VERIFY that follows a PULSE is
therefore sampled exactly 4 + ``T_PULSE`` ``clk_ca`` cycles after the PULSE.

.. list-table:: Issue priority per ``clk_ca`` cycle
   :header-rows: 1
   :widths: 10 90

   * - Rank
     - Command
   * - 1
     - VERIFY of a running write whose bank has a waiting unblocked read, or
       whose age has reached 8
   * - 2
     - READ, the oldest unblocked read of a bank, banks taken round-robin
   * - 3
     - Any other VERIFY
   * - 4
     - PULSE
   * - 5
     - LOAD, a resumed write ahead of a new write

Each engine slot keeps an age count for its VERIFY, which is ready from the
pick of its PULSE until its own pick. The count goes up by one in every
``clk_ca`` cycle in which the VERIFY is ready and its bank is not busy but
another command, or none, is picked. It stops at 8, and it is cleared when the
VERIFY is picked and whenever the slot has no VERIFY ready.
Rank 1 makes sure that a running write reaches its next pulse boundary under
read pressure, whether the reads go to its own bank or to the others. A
VERIFY needs the same return beats as reads. Without rank 1 it would wait
behind reads at full load, and without the age it would wait for as long as
reads to other banks go on.

A VERIFY's command edge is therefore at most 19 + ``T_PULSE`` ``clk_ca``
cycles after the command edge of its PULSE, under any read load. The bound is
made up as given in the following table. For engine slot 0 the last row does
not apply, and its bound is 15 + ``T_PULSE``.

.. list-table:: Longest wait from a PULSE to its VERIFY
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ``clk_ca`` cycles
   * - Bank busy after the PULSE
     - 4 + ``T_PULSE``
   * - VERIFY passed over until its age reaches 8
     - 8
   * - Return bus held by a READ picked in the last of those cycles
     - 3
   * - Rank 1 VERIFY of the other slot picked first, slot 1 only
     - 4
   * - Total
     - 19 + ``T_PULSE``

PULSE and LOAD use the write beats, which reads never take. After each READ or
VERIFY the return bus is busy for 3 ``clk_ca`` cycles, in which only a PULSE
or LOAD can be picked. Reads therefore delay a PULSE or LOAD by at most one
``clk_ca`` cycle each time its bank and the write bus come free, and the rest
of its wait comes from the other slot's PULSE and LOAD alone.

The round-robin pointer of rank 2 is set at every pick to a bank whose write
is suspended while that bank holds an unblocked queued read, the lowest such
bank if there are several. Reads to that bank then go before reads to other
banks, and the write resumes soon. Without this the bank would get one read in
eight and its write would resume on its timer with reads still waiting.

A read at the head of an empty read intake goes straight to the PHY when its
bank queue is empty, its bank holds no write, no queued read is eligible and
no rank 1 VERIFY waits. Otherwise it moves to its bank queue, and
``up_rd_credit`` pulses one cycle after it leaves the intake.

Suspend and resume
==================

Suspend
-------

At a pulse boundary of a write that is not done, the write is suspended when
all of the following hold:

* its bank has a waiting read, which means an unblocked read in the bank's
  read queue (reads in the intake do not count),
* its suspend count is below ``SUSPEND_LIMIT``,
* its bank's write-queue count, which includes the write itself, is at most
  ``WQ_HWM``,
* it is not marked no-suspend.

The engine then sends its mask as two ``SAVE_DATA`` flits up the bus and frees
its slot. The second flit carries the pulse count and the suspend count, which
includes this suspend. The bank then serves its reads.

Resume
------

A suspended write is due to resume when any of the following holds:

* its bank has no unblocked read in its read queue (normal resume),
* its bank's write-queue count is above ``WQ_HWM``,
* it has been suspended for ``RESUME_WAIT`` ``clk_core`` cycles, counted from
  the second ``SAVE_DATA`` flit,
* a read to its line has arrived (rule 5 of section 6).

The decision is made on the queue state at the start of the cycle. Up-FIFO
space is not counted, so a queued unblocked read holds off a normal resume even
when it cannot issue at once. A resume for any reason other than the first
marks the write no-suspend until it completes. It then ranks with reads at each
boundary through rank 1 of the issue priority and cannot starve.

A resume takes a free engine slot ahead of any new write and sends a
``RESTORE_REQ`` up the bus. The checkpoint store answers with two
``RESTORE_DATA`` halves. The partition then fetches the line again from the
write buffer, sends LOAD and continues with the next PULSE. LOAD must be
repeated because a READ to the bank clears the die's load buffer.

Checkpoint order
----------------

The save and the restore of one slot travel in one channel's up-bus order, and
the return buffer hands them to the checkpoint store in that order. The store
writes a save before it reads a later restore of the same slot. A restore
therefore does not read a slot before its save has been written. Saves and restores of
different slots have no order between them.

Performance
===========

Throughput
----------

With reads spread evenly over the channels, the block sustains one 64-byte
line every 2 ``clk_core`` cycles. The figure follows from the PHY rate:

* 8 PHYs x 64 bits per ``clk_media`` cycle = 512 bits per ``clk_media`` cycle,
* one ``clk_media`` cycle is two ``clk_core`` cycles, which makes 256 bits per
  ``clk_core`` cycle,
* a line is 512 bits, and one line leaves each 2 ``clk_core`` cycles.

The egress port carries one 256-bit flit per cycle, which is the same rate.
Each channel returns one line in 16 ``clk_core`` cycles. It must issue a
READ in every fourth ``clk_ca`` cycle, and its two flits fill exactly its two
up-bus slots in those 16 cycles. The PHY return bus, the up-bus slots and the
egress register are all fully used, so no stage on the return path may insert a
bubble. The target is therefore also the best possible figure.

The up FIFO must cover the time from a READ decision to the departure of its
second half. The command edge comes about 5 ``clk_core`` cycles after the
decision. The last beat is captured 29 cycles after the command edge (one
``clk_core`` cycle to the first ``clk_media`` edge, then RL of 6 and 8 beats of
2 ``clk_core`` cycles each), and the half then waits up to 7 cycles for the
channel's slot. That is about 42 cycles against one READ in 16 cycles, so
three reads must be in flight, and the up FIFO holds six flits
(``UP_FIFO_DEPTH``). With four flits only two reads could be in flight. The
RTL then issued a READ every 16 or 24 cycles in turn and reached 2.5 cycles per
line in the workload run, which is why the FIFO was raised to six. Six flits
also leave margin for return credits that come back late.

Each return-buffer entry is back at its partition as a credit about 10 cycles
after its flit leaves the partition (estimate), well within the 16 cycles
between the channel's first and third slot. Two return-buffer entries per
channel therefore sustain the rate.

The testbench reports ``FIGURE cycles_per_line`` over a steady window of the
workload run (``test=workload``). The sign-off goal is at most 2.0. The run
measures 2.000 on the RTL. With channel 2 held by a write that may not suspend
(``test=credits``), the other seven channels measure 2.286 cycles per line,
which is their full rate of seven lines in 16 cycles.

Read latency
------------

Without contention, a host read to an idle bank reaches its channel's command
pins within 12 ``clk_core`` cycles of its acceptance at the west edge,
including the wait for the next ``clk_ca`` edge. The acceptance cycle, in which
``host_in_valid`` and ``host_in_ready`` are high with the header, is cycle 0.
The latency is the number of the first cycle in which ``phyN_cmd`` shows the
READ. The path of the read, cycle by cycle, is given in the following table.

.. list-table:: Read latency path
   :header-rows: 1
   :widths: 12 30 58

   * - Cycle
     - Stage
     - Register holding the read
   * - 1
     - Ingress
     - Ingress register in ``msch_host_in``. Header decode and the credit
       check follow it in the same cycle.
   * - 2
     - Address map
     - ``msch_addr_map`` output register
   * - 3
     - Down bus stage 1
     - Stage-1 register near column 1
   * - 4
     - Down bus stage 2
     - West or east stage-2 register, which drives ``dn_*`` through the
       column multiplexer
   * - 5
     - Partition input
     - ``dn_`` input register in ``msch_chan_in``
   * - 5 to 8
     - Pick
     - The read is picked in the first cycle with ``ca_phase`` 0. In cycle 5
       it goes straight from the input register to ``cmd_next``. In a later
       cycle it is picked from its bank queue. ``cmd_next`` is loaded at the
       end of the pick cycle.
   * - 6 to 9
     - Command register
     - The cycle with ``ca_phase`` 1. ``phy_cmd`` loads ``cmd_next`` on the
       ``clk_ca`` edge at its end.
   * - 7 to 10
     - Command at the pins
     - First cycle in which ``phyN_cmd`` shows the READ

The latency is therefore exactly 7 + (4 - ``ca_phase``) mod 4 cycles, where
``ca_phase`` is the divider count in cycle 5, in which the read enters the
partition. The worst case, 10 cycles, comes when cycle 5 has ``ca_phase`` 1,
and it leaves 2 cycles of margin against the budget of 12. The margin is not
to be used without a written reason. The testbench checks the exact value of
every read in an idle-bank run over all channels, banks and ``clk_ca`` phases,
and reports ``FIGURE read_latency_cycles`` as the worst (``test=latency``). The
sign-off goal is at most 12. The run measures 10 on the RTL, on every channel.

Size
====

The cell counts in the following table come from a quick Yosys mapping to the
ASAP7 cells before the flow, without scan insertion or buffering. At the top
the partitions and the SRAMs are black boxes, so the top figure is the top's
own logic. The flow's counts are given after it.

.. list-table:: Cell counts from the quick mapping
   :header-rows: 1
   :widths: 40 14 14 32

   * - Level and RTL
     - Cells
     - Flops
     - Estimate
   * - Partition, first RTL, ``RD_QUEUE_DEPTH`` 4
     - 41,604
     -
     - 25,000
   * - Partition, present RTL, ``RD_QUEUE_DEPTH`` 3
     - 26,152
     -
     - 25,000
   * - Top, own logic
     - about 24,250
     - 9,925
     - 15,000
   * - Top, of which ``msch_host_out``
     - 9,322
     - 5,219
     -

The first synthesis of the partition gave 41,604 cells with the read-queue
depth at 4. ``RD_QUEUE_DEPTH`` was then set to 3, the lowest depth that the
architects accept and the one nearest the estimate. The partition's logic was
reworked for area without a change of behaviour. A read records only the
youngest held write to its line instead of a wait mask over all 32 slots, the
down-bus data is registered once straight into the load buffer or mask halves,
the bank read-queue entries stay in place with an age matrix instead of
shifting, and the wide registers are loaded through clock gates (108 in the
partition). The partition then maps to 26,152 cells, 5% over the estimate.

The top's own logic maps to about 24,000 cells against the estimate of 15,000.
The main part is the return buffers in ``msch_host_out``, two flits of 256 bits
and their fields for each of the eight channels, which alone hold about 4,500
flops. The return buffers are as small as the up-bus credit loop allows
(section 4.6). No logic was added at either level to reach a size, and no
function was left out to save one.

The counts from the flow, with scan insertion and buffering, are given in the
following table. The top figures are its own logic.

.. list-table:: Cell counts from the flow
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Cells at synthesis
     - Cells placed
     - Run
   * - Partition
     - 28,723
     - 27,359
     - chan_place_2
   * - Top, own logic
     - 33,170
     - 48,031, of which 17,780 buffers
     - top_place_1 (synthesis), top_place_2 (placement)

The flow's synthesis of the partition is about 10% above the quick mapping,
because it adds clock gates and maps enables differently. At the top it is
about 37% above. The flow bars ``DFFHQx4``, which has no scan twin, so every
flop needs an inverter. The platform also bars the ``xp`` gates (fewer fins
at the same height), first for their pin access, and ABC adds buffers. The
top keeps that bar. The partition lifts it from run chan_xp_1 on: its
synthesis had grown from 4,229 um2 at RTL freeze, where its outline was sized
at 58% (section RTL freeze), to 4,325 um2 after the RTL changes listed there,
59.1% at placement entry. With the ``xp`` gates it maps to 3,743 um2, 52.0%
at placement entry and 52.9% after placement's repairs (run chan_xp_1, to
placement). Its hold repair may then use the kit's HB delay cells too.

Floorplan and clocking
======================

Partition outline
-----------------

The partition holds about 25,000 instances, about 7,000 of them flops. With
scan flops of 0.36 um2 and an average of about 0.1 um2 for the other cells, its
cell area is about 4,400 um2 (estimate). At 58% utilization the core needs
about 7,600 um2. The first-cut core is 2,223 sites by 240 rows, 120.04 x 64.80
um (7,779 um2), with a 1.08 um margin to a die of 122.20 x 66.96 um. The long
edge faces the spine. This first cut rests on the estimate. The outline used
by the flow is derived from the synthesized cell area at 58% and replaces it.
The flow's core is 120.042 x 68.31 um, at 57.0% utilization (run
chan_place_2). The outline joins the locked limits at RTL freeze (section
RTL freeze).

North-row copies are placed R0 and south-row copies MX. PHY pins then face the
die edge and spine pins face the spine in both rows, and the west-to-east order
of the pins is the same in both rows.

The partition pins by edge are given in the following table. Pins are on the
vertical layers M3 and M5. The clock pin is in the middle of the spine edge.

.. list-table:: Partition pins by edge (R0 orientation)
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Pins
     - Ports
   * - North
     - 156
     - ``phy_clk_media``, ``phy_clk_ca``, ``phy_cmd[23:0]``,
       ``phy_wdata[63:0]``, ``phy_wvalid``, ``phy_rdata[63:0]``,
       ``phy_rvalid``
   * - South
     - 641
     - ``dn_`` (298), ``up_`` with credits and fetch (290), ``cfg_`` (28),
       ``sts_`` (4), ``clk_core``, ``rst_n``, ``div_clear``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East, west
     - 0
     -

The wide buses are spread over the edge as bit lanes, with ``dn_data`` and
``up_data`` bits side by side on M3 and M5, and the narrow fields beside the
clock pin. The 641 south pins use about one M3 track in ten over the 120 um
edge.

Top outline
-----------

The top's utilization is the figure that the tools report at the top. Standard
cells, taps, SRAMs and the partitions' outlines are counted over the top's core
area, with each partition counted as a macro. The areas are given in the
following table.

.. list-table:: Top area at 52% utilization
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Basis
   * - Eight partition outlines, 122.20 x 66.96 um
     - 65,460
     - Partition floorplan
   * - Ten SRAMs, 33.25 x 46.80 um
     - 15,560
     - SRAM abstract
   * - Top standard cells and taps
     - 3,600
     - First-cut estimate, 15,000 instances (the quick mapping gives about
       24,000 cells, section 9)
   * - Total placed area
     - 84,620
     -
   * - Core area at 52%
     - 162,700
     -

The first-cut top core is 590 x 276 um (162,840 um2, 52.0%). At RTL freeze
the flow derived the top's die from the synthesized cell area and the spine's
track count, and that outline is now fixed in the flow's configuration
(603.504 x 299.700 um, 180,870 um2, as in run top_route_2). The placed die is 603.5 x 299.2 um, at
52.6% utilization (run top_place_2). It is slightly above the 52% target
because about 3,000 repeaters were added on the spine-stage nets. The die is a
rectangle. From south to north it holds a 5 um strip for the south PHY port
buffers, the south partition row (66.96 um), the spine (132.1 um), the north
row and a 5 um strip for the north PHY port buffers. From west to east it holds
a 60 um west end, four columns of partition pairs 10 um apart (518.8 um) and an
11.2 um east end for the pass-through outputs.

The west end holds the host logic, the address map, the register port,
``msch_clk_top`` and the two checkpoint SRAMs, beside the host ports. Each
column's spine segment holds the write buffers of its two channels, placed side
by side with their pins facing the column logic between them (west SRAM MY,
east SRAM R0), and that column's down-bus and up-bus stages. The channels
between partitions are plain and 10 um wide.

The host logic spills east of the west end into the first spine segment,
where the spine's buses begin, column 0's merge strip stands and the west
edge of ``u_wbuf4`` carries its pins. That segment is where the top's global
route needed its extra iterations and where the detailed routes of runs
top_route_4 and top_route_5 stalled: after 15 passes of run top_route_5,
922 of its 929 violations lay there. Padding every cell of the top made it
route easily (54 violations after 3 passes of a probe, against 7,461) but
spread the top's registers beyond the tree's window (run top_grt_6). Global
placement therefore fills at most 60% of the sites in the segment from the
east edge of ``u_wbuf0`` to column 1, between the partition rows, through a
partial placement blockage that is removed before legalization
(``TOP_SPINE_START_DENSITY``; runs top_grt_7 and top_grt_8): the segment's
busiest 10 um tile holds 558 pins against 1,361, global route needs 9 extra
iterations against 19, and setup after the repairs at global route came out
at -0.02 ps.

The top pins by edge are given in the following table.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Ports
   * - West
     - 1,066
     - Host ports, credits and ``host_in_reset`` (549), register port (76),
       ``pass_in`` (288), clocks, resets and test controls (7), scan ports
       (146)
   * - East
     - 288
     - ``pass_out``
   * - North
     - 624
     - ``phy0_`` to ``phy3_``, 156 each, in the order of the integration
       notes, section 4
   * - South
     - 624
     - ``phy4_`` to ``phy7_``, 156 each, in the same order

Spine routing
-------------

The spine is sized by horizontal track count. The SRAMs block M1 to M4, and M5
and M7 run north to south. Only M6 crosses an SRAM. An SRAM is 46.8 um tall,
which gives 731 M6 tracks at the 0.064 um pitch. The M6 supply straps take
about 14% of them at the partition's strap pattern (0.288 um straps in pairs
every 5.4 um), which leaves about 630.

The long buses need about 870 wires: the down bus (302), the up bus (281) and
the pass-through (288). Credits, configuration and status add about 80 more at
the west end. The buses cannot all cross over the SRAMs, and the SRAMs are
therefore centred in the spine with a routing corridor of about 42.6 um on each side. Each
corridor has about 880 M4 tracks and about 570 free M6 tracks, besides M2 in
the cell rows. The down bus and the up bus take the corridors on M4 and M6, and
the pass-through runs on M6 over the SRAMs and on M4 beside its flop stages.
The top global route must show no overflow, and its congestion map goes into
the run record. The global route has no overflow on any layer and uses 20.4%
of the tracks, with M2 the highest at 28.5% (run top_place_2). One bin reaches
108% of its tracks, beside the column-0 strip and the pass-through stage.

The pass-through's first flop stage is placed about a quarter of the way east
(x of about 150 um) and the second about three quarters (about 440 um). No
segment is then longer than about 300 um in its 1.0 ns period, and each end
segment keeps within the 500 ps left at its port.

Clock distribution
------------------

``clk_core`` enters at the west end of the spine. The top clocks three groups
of sinks from it: the eight partition clock pins, the top's own registers and
the ten SRAM clock pins. Every sink is bounded by a window at the slow corner
with extracted parasitics, as given in the following table. The partitions'
span runs from the earliest pin plus the early edge of the partition's window
to the latest pin plus its late edge, so the skew through the hierarchy is at
most 15 + 60 + 2 x 10 = 95 ps.

.. list-table:: Top clock windows
   :header-rows: 1
   :widths: 44 56

   * - Sinks
     - Window
   * - Partition ``clk_core`` pins
     - At most 300 ps after the port, all eight within 15 ps
   * - Partition registers (from the partition's views)
     - Pin arrival plus the partition's mean insertion, within 30 ps
   * - Top ``clk_core`` and ``clk_reg`` registers, SRAM clock pins
     - Inside the partitions' span, within 10 ps

The partition pins are driven by a trunk of SLVT ``BUFx12f`` buffers. It is an
H-tree from a centre buffer on the spine's middle line, halfway between the
clock pins of columns 0 and 3. The centre drives a hub halfway between columns
0 and 1 and one halfway between columns 2 and 3 (132 um each way), each hub
drives a tap on the middle line at the clock pin x of each of its two columns
(66 um each way), and each tap drives its column's north and south pins (72 um
each way on M7). Every pin is therefore the same wire length from the centre,
at every corner, and no near pin is padded. The port feeds the centre along
the same line through two buffers in the gaps between the SRAMs, with no
segment longer than 140 um.

The east-west runs are on M6 along the middle line. Before global routing an
M6 blockage 1.2 um high covers the line from the root buffer to the last tap,
so the spine buses are routed off it. After global routing the blockage is
removed and the trunk nets' guides are set to the one routing tile row on the
line (nine M6 tracks), with drops on M7 and each pin on the router's own
tile. The trunk buffers are then fixed and kept from the repairs. Before
detailed routing the trunk nets get a rule of triple width (96 nm) and
72 nm spacing on M6 and M7. The kit's deck forbids a width that is an even
multiple of the minimum across a wire (M6.W.3, M7.W.3); the double width of
runs up to top_route_7 broke M6.W.3 at 8 places in the windows that
sign-off's deck read (runs/top_eco_3.rst); with the triple width the
detailed route of run top_route_8 reached 0 violations in 29 passes. The
LEF's spacing table asks 72 nm beside a wire over 32 nm wide, and the
router keeps neither the table nor the rule's spacing from the trunk's
wires: with the 64 nm of run top_route_8, sign-off's routing check found 25
M6 spacing violations at the trunk nets after the ECO (runs/top_eco_4.rst),
and 16 were left when the seventh ECO round set the rule to 72 nm and routed
the nets beside the trunk again (runs/top_eco_6.rst). Each ECO route session
therefore rings the trunk's M6 and M7 shapes with keep-out obstructions
from 72 to 88 nm for its detailed route and routes again the nets within
120 nm (see the ECO below). The flow's own detailed route has not yet run with 72 nm or
with the keep-out; its misses at the trunk are left to the ECO. Without the reservation the router had taken the trunk off the line
over the SRAMs, and its segments came out twice as long as estimated (run
top_route_2). The rule is left out of global routing, because the router
counted each such net about ten times over against a tile's capacity and
could not remove the overflow, and because its estimate gives a wider wire
half the resistance, which the extraction rules do not (run top_cts_6).

The top's own registers are clocked by the tree builder from the port, with
its wire estimate set to M6. Delay buffers between the port and the register
tree bring the registers' mean to the partition pins' mean plus the
partition's mean insertion, less 40 ps. The leaf nets are routed on M2 to M5
and come out later than their M6 estimate, by 43 ps after extraction in run
top_route_2 and by 46 ps at global route in run top_clock_1, while the trunk
on its reserved tracks keeps its estimate. The tree builder's own padding in
front of the clock gates is kept. Clock gates whose registers come early get
delay buffers in front of their clock pin, leaves that come more than 25 ps
late are fed from an earlier tree net, and leaves more than 30 ps early get
delay buffers. A leaf still more than 25 ps late after the balance is fed
from a branch buffer of its column and side of the middle line, which hangs
on that column's trunk tap behind delay buffers for its leaves' mean and
stands beside the tap with them, so that the wire to its leaves is on its
own net and not on the tap's, which drives the column's partition pins: the
tree builder's deepest east branch points stood near x 397 um, and column
3's up-bus merge registers at x 528 um came up to 207 ps late on the global
routes without it (run signoff_3). The trim on the global routes leaves in
place a column branch that hangs straight on its trunk tap, and the delay
buffer that hangs on the tap in front of a branch, since the trunk's nets may
not change (run rebuild_4). Each SRAM clock pin has its own buffer, fed from the tree net
that brings it 25 ps before the registers' mean, and then trimmed with delay
buffers. This keeps it inside the window and meets part of the SRAM inputs'
50 ps of hold. The register tree's own branch nets across the spine are not
reserved. At global route one of them ran 351 um for 120 um and the top's
registers spread over 337 ps (run top_clock_1), so the top's sinks do not yet
meet their window.

``clk_reg`` is divided at the west end by the same form as the partition's
dividers. The counter ``cnt`` is an ordinary sink of the register tree and
drives the enable of an ``msch_clk_gate`` on ``clk_core``, which is followed by
the bypass mux. The gate passes the ``clk_core`` pulse that ends the cycle in
which ``cnt`` is 1, so ``clk_reg`` rises as ``cnt`` goes from 1 to 2, as
before. ``reg_clk`` is ``cnt[1]`` through a bypass mux of its own, with a 50%
duty cycle and the same rising edge. The gate's clock pin is moved to the net
of the free ``clk_core`` register tree (not behind any other clock gate)
within 40 um that brings the ``clk_reg`` registers to the middle of their
crossing partners, the ``clk_core`` registers that a data pin joins to them
(section "Crossing skew and divider phase"). The partners lie on a few
leaves of a register tree that spreads by about 100 ps (run top_route_7), so
the target is their middle, not the mean of every ``clk_core`` register. The
arrivals are read at the registers' clock pins. Where no such net is early
enough, the gate takes a feed of its own: a buffer on the port net beside
the trunk's root, with delay buffers in front of the gate (run top_grt_10:
the gate stands 85 um north of the clock port). On the global routes, after
the register tree is trimmed, the difference is read again at SS and FF and
delay buffers in front of the gate are taken out or added for its mean.
The tree step and ``make check-divider-structure`` fail on any divider gate
whose clock passes any cell other than a buffer or an inverter on its way
from ``clk_core`` (run top_grt_8 had hung the gate behind the host egress
clock gate).
``clk_pass`` has its own small tree for the two pass-through stages.

Inside a partition the two divider gates and their bypass muxes are placed in
one row at the clock pin, so that the divided trees start at the pin one gate
and one mux after ``clk_core``. The toggle flops of the forwarded clocks and
their muxes are placed at the PHY clock pins. The tree is built from SLVT
BUFx16f and BUFx12f buffers, with wires estimated on M5, and the clock gates
are SLVT cells. The tree builder hangs each clock gate, and the root of the
ungated register tree, below a chain of delay buffers sized from the tree
below. It cannot time a tree below a generated clock, and in LVT it delayed
the divided trees by about 330 ps. The partition's clock script
(``msch_clock_balance.tcl``) therefore removes these chains and measures the
mean register latency of every branch at SS. A branch more than two buffer
stages after the median takes its clock one tree level higher, up to two
levels. Every branch then gets a chain of SLVT delay buffers that brings it
to the latest ``clk_core`` branch. The divided trees are delayed below their
muxes, so that shift mode sees the same delay.

The specification's window for the partition runs from its clock pin to
every register of ``clk_core``, ``clk_media`` and ``clk_ca``, the divider's
counter and toggle flops included. ``make chan-clocks-cts`` and ``make
chan-clocks-grt`` report it, one corner a session, and fail when it is
missed. The window of run chan_clock_1 is given in the following table.

.. list-table:: Partition clock window, run chan_clock_1
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Tree, SS
     - Tree, FF
     - Global route, SS
     - Global route, FF
   * - Earliest register (ps)
     - 210.1
     - 132.0
     - 217.8
     - 135.6
   * - Latest register (ps)
     - 237.1
     - 158.5
     - 245.9
     - 166.5
   * - Spread (ps)
     - 27.0
     - 26.5
     - 28.1
     - 30.9
   * - Limit
     - 260, spread 60
     - 260, spread 60
     - 260, spread 60
     - 260, spread 60

Top scan chains
---------------

The top's scan flops are stitched after global placement. The ``clk_core``
and ``clk_reg`` flops fill chains 64 to 71 in vertical strips of equal count,
and the pass-through stages form chain 72 on ``clk_pass``. Once the tree is
built, each of chains 64 to 71 is stitched again leaf by leaf, from the
latest clock arrival to the earliest, so that no hop goes to a flop clocked
much later than its source. The latest ``clk_core`` leaf heads the chain,
because the scan inputs are timed against ``clk_core``, and the ``clk_reg``
leaves follow it. In shift mode ``clk_reg`` comes through the divider bypass
about 400 ps after the ``clk_core`` registers at SS, so the hop into the
``clk_reg`` flops is the one late hop of its chain, and its hold is repaired
at both corners.

Every scan port is on the west edge, and each partition's scan pins are in
the middle of its spine edge, up to 600 um away. Every scan hop longer than
150 um gets BUFx4f repeaters at most 100 um apart. They are placed along
three lanes where the top has rows: midway between the SRAMs and each
partition row, and in the gap west of column 0. The partitions' chain ports
are repeated after placement, and the top's chains again after they are
stitched again.

In functional mode the scan ports carry no data. Their paths get the ten
``clk_core`` cycles of one shift period, counted at the port, with hold on the
launch edge, whichever clock runs the flop at the other end. The flat timing
check therefore applies the same bound to a partition's chain ends on
``clk_media`` and ``clk_ca`` as the top's timing does through the partition
views.

Timing repair
-------------

The flow repairs slew and capacitance at placement against 80% of the
limits, because the placement estimate averages the layers and takes no
detour, and repairs setup after the tree and hold at FF in each mode. After
global route the repairs run again on the routes' parasitics, each in a
session with one corner loaded: slew and capacitance at SS against 90% of the
limits, then setup at SS, hold at FF in each mode, and hold at SS in shift
mode. Slew and capacitance are repaired with ``scan_en`` and ``test_mode``
free, as in the flow's SDC, because ``repair_design`` leaves alone a net that
case analysis holds constant, and the ``scan_en`` tree is such a net in
either mode. The new nets are routed incrementally, so that detailed routing starts
from a repaired design and the ECO on the routed database has only the last
few cells to place.

Power grid
----------

The partition's grid has M1 and M2 rails on the cell rows, M5 straps and M6
straps at a 5.4 um pitch. The M6 straps run the full core width and are the
partition's supply pins. The top repeats the M1, M2, M5 and M6 pattern in its
own areas, picks up the SRAMs' M4 supply pins with M5 straps, and has M7 straps
over the whole die. The M7 straps land on the partitions' M6 straps and on the
top's own M6 straps. The top's supply pins are on M7.

The static IR-drop limit of 3% per rail is shared as 1% in the partition and 2%
at the top, because the drops of the two levels add. At the typical corner
(0.70 V) these are 7 mV and 14 mV. Each SRAM is taken at 3 mW. The IR drop
has not been measured yet. It needs the clock tree and the routed grid, and it
is measured in the whole sign-off run.

Budgets
=======

The clock and cell budgets are given in the following table.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 34 16 50

   * - Budget
     - Limit
     - Split and check
   * - ``clk_core`` insertion, port to register
     - 595 ps
     - At SS with extracted parasitics, at most 300 ps from the top port to
       each partition's ``clk_core`` pin and at most 260 ps from the pin to
       every partition register, which leaves 35 ps at 560 ps. Checked flat
       by the project's own script.
   * - Divided clock insertion
     - 714 ps
     - The divided registers share the partition's window with ``clk_core``,
       so they also arrive within 560 ps. Checked flat by the project's own
       script.
   * - Partition pins
     - 15 ps
     - The eight partition ``clk_core`` pins lie within 15 ps of each other,
       at SS and FF, through a trunk of equal branches.
   * - Partition window
     - 60 ps
     - Every register of ``clk_core``, ``clk_media`` and ``clk_ca`` lies in
       one window from the pin, at most 260 ps late and at most 60 ps wide,
       crossing registers included.
   * - Top's own sinks
     - 10 ps
     - The top's ``clk_core`` and ``clk_reg`` registers and the SRAM clock
       pins lie within the partitions' flat span of register arrivals, to
       10 ps.
   * - Skew inside a partition
     - 80 ps
     - Includes ``clk_core`` against the divided clocks at every crossing
       register. The window gives at most 60 ps. Checked per partition from
       sign-off timing.
   * - Skew through the hierarchy
     - 100 ps
     - Includes ``clk_core`` against the divided clocks at every crossing
       register. The pins (15 ps), the window (60 ps) and the top's sinks
       (10 ps on each side) give at most 95 ps. Checked flat, with the
       crossing skew reported per partition.
   * - Setup uncertainty
     - 3% of each period
     - 33.3 ps, 66.7 ps and 133.3 ps for the three ``clk_core`` rates, 30 ps
       for ``clk_pass``
   * - Hold uncertainty
     - 8 ps
     - All clocks
   * - SLVT cells
     - 32% of cells
     - At each level, counted on the final netlist
   * - Static IR drop
     - 3% per rail
     - 1% partition, 2% top
   * - Utilization
     - 58% and 52%
     - Partition and top, by the definition of section 10.2, at placement
       entry: the synthesized cells after the scan swap, before the tree and
       repair, which is where the outlines were sized. The final layout's
       figure is reported beside it, and its growth is cut at its causes
       (tree depth, hold buffers, repair), never by a larger outline.

Partition port budgets
======================

Method
------

A partition port's budget is the part of the ``clk_core`` period that the top
uses outside the partition. It is counted from the mean clock arrival at the
partition's registers, as the sign-off port budgets are. For an input it is the
top register's clock arrival less the partition's mean arrival, plus the top
register's clock-to-output delay, the wire and any top logic to the pin. For an
output it is the wire and top logic from the pin to the capturing top register
and its setup time, less the difference of the two clock arrivals. After the
first top placement, the worst figure of each port group at the slow corner is
read from the top's timing with the partition views, 50 ps of margin is added,
and the result replaces the first cut.

First cut
---------

Each spine input is driven by a top column register, and each spine output is
captured by one. The wire to the partition pin is short, with at most one
multiplexer on the way. The first cut gives the top 450 ps on each side, about
40% of the 1.111 ns period, and leaves about 60% to the partition. For the PHY
ports, data and forwarded clock pass through the same strip of port buffers.
The partition takes the top's PHY budgets as its first cut. After placement the
strip delays are added, both of them for inputs (the clock goes out and the
data comes in) and their difference for outputs.

The settings ``cfg_*`` and the status outputs ``sts_*`` cross the spine from
the west end with no column register. They end and start at registers on both
sides, the settings at the partition pins and the status at the west end, so
most of the period is left for the wire. The input ``dn_data`` is registered
once in the partition, straight into the load-buffer and mask flops (the masks
through the restore multiplexer) and the enables of their clock gates, so the
partition's share of the ``dn_*`` budget must cover that logic.

The budgets are given in the following table. The last column gives the worst
slack of each port group in run top_place_2, which timed the partitions
through their views with placement parasitics and ideal clocks. A group whose
paths were not reported on their own is marked "not measured separately". The
budgets are not yet revised from these figures.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 24 14 26 16 20

   * - Ports
     - Clock
     - Top end
     - First cut
     - After first top placement
   * - ``dn_*``, ``up_ready``, ``up_credit``
     - ``clk_core``
     - Column register, one multiplexer
     - input 450 ps
     - setup -43.0 ps at ``u_chan0`` ``dn_data``, from the west stage-2
       register, whose path reaches the pin at 987 ps. The partition's view
       gives ``dn_kind`` a setup of 472 ps.
   * - ``rst_n``, ``div_clear``
     - ``clk_core``
     - Distribution register in ``msch_clk_top``
     - input 450 ps
     - not measured separately
   * - ``cfg_*``
     - ``clk_core``
     - Register file at the west end, registered again at the partition pins
     - input 450 ps
     - not measured separately
   * - ``up_valid``, ``up_kind`` to ``up_data``, ``up_rd_credit``,
       ``up_fetch_*``
     - ``clk_core``
     - Column merge or capture register
     - output 450 ps
     - not measured separately
   * - ``sts_*``
     - ``clk_core``
     - Register at the west end
     - output 450 ps
     - not measured separately
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - Test ports at the west edge
     - 450 ps
     - not measured separately
   * - ``phy_rdata``, ``phy_rvalid``
     - ``phy_clk_media``
     - Port buffers in the strip
     - input 1.0 ns
     - setup +993 ps, hold +26.8 ps at FF
   * - ``phy_wdata``, ``phy_wvalid``
     - ``phy_clk_media``
     - Port buffers in the strip
     - output 1.0 ns
     - setup +761 ps, hold +89.8 ps at FF
   * - ``phy_cmd``
     - ``phy_clk_ca``
     - Port buffers in the strip
     - output 2.0 ns
     - setup +1984 ps, hold +78.3 ps at FF

Port drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF at both levels. At the
top, the partitions are timed through their Liberty views, which refer the PHY
paths to the ``clk_core`` pin. The views give each input's setup and hold as
single values at that driver's edge, so every partition input but
``clk_core`` carries a ``max_transition`` of 150 ps in them, and the top's
repairs and sign-off's slew check hold the nets into the partitions to it
(at 150 ps the first cell inside takes about 15 ps more than the view holds;
at 744.5 ps, on run top_eco_3, 98 ps more). The top constraints therefore carry multicycle
paths in both directions: from ``clk_core`` to the ``clk_media`` and ``clk_ca``
clocks, setup 2 and 4 and hold 1 and 3 with ``-start``, and from ``clk_media``
to ``clk_core``, setup 2 and hold 1 with ``-end``. Their reason is the common
divider phase, which the divider-phase simulation shows, and flat timing with
the partitions' netlists confirms them.

The timing model is written without the SDC's 5% derates, which the top
applies to the view's delay arcs but cannot apply to a check value. Each
input's setup and hold value in the view therefore gets the difference
between the partition's worst slack from that input with the derates and
without them, the largest over its capturing clocks.

Test and verification
=====================

Testbench
---------

The self-checking top-level testbench is written from this specification and
the interface specification by an author other than the RTL's. A reference
model in the testbench predicts each response. A PHY die model per channel
follows the interface specification, section 5. Each cell needs a random number
of pulses from 1 to 3 to take its new value, chosen per write, and a READ
returns each cell's present value. The die model takes the beat timing of the
interface specification, section 5.3, with beats counted from the first
``clk_media`` rising edge after the command edge.

The testbench runs are listed in the following table. The sign-off command
takes at most twelve runs, so two of them chain two tests with ``+``, each test
starting from its own power-on reset. The twelve runs (two of them seeds of
``test=random``) simulate 155,877 ``clk_core`` cycles together. In the sign-off
command's bench check with four jobs they take 34 seconds on commit cc150ec,
with other jobs loading the machine, against an aim of 40 seconds. The check
takes 76 seconds with the build.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - Reads spread evenly over the channels at the credit limit. Reports
       ``FIGURE cycles_per_line`` (2.000) and gives the activity for power.
   * - ``test=latency+regs``
     - One read at a time to an idle bank on every channel, accepted in each
       of the four cycles of a ``clk_ca`` period. Reports
       ``FIGURE read_latency_cycles`` (10). Then the registers: reset values,
       read and write, read-only and unmapped addresses, the sticky error
       bit.
   * - ``test=writes``
     - Writes needing one to three pulses and their read-back, suspend,
       checkpoint and resume, the suspend limit, the high-water mark, the
       pulse limit and failed writes. The time from each PULSE to its VERIFY
       in an idle channel, for ``T_PULSE`` of 37 and 26, which together set
       every bit (section 6.1).
   * - ``test=sameline``
     - Reads and writes to one line in the orders of the interface
       specification, section 9, forced resume after ``RESUME_WAIT`` under
       steady reads, and the ranking of VERIFY with reads at full rate. Reads
       to the writing bank wait at most one pulse round and 96 cycles longer
       than reads to the channel's other banks, and the write completes within
       2 x ``RESUME_WAIT`` + 6 rounds + 256 cycles. Egress back-pressure is
       applied during part of the run. Last, seven writes of channel 0, one
       in each bank but bank 1, wait in the write intake behind seven writes
       of bank 1 and hold write-buffer lines 7 to 13. Each of their lines is
       read in a command slot in which the read could go straight to the
       PHY, and no READ of such a bank may come before the LOAD of its write.
   * - ``test=credits``
     - Bank 5 of channel 2 held by a write that may not suspend while the host
       spends every channel 2 credit on it. The other seven channels stay
       within 5% of 2.286 cycles per line and within 5% of their own rate
       without the hold. Requests without credits and with bad opcodes.
   * - ``test=reset_core``
     - Core resets alone in mid-traffic at the minimum length, a register
       access during the reset and in the first cycle after it, a host with
       stale credits, ``host_in_reset``, initial credits and the ABORT. After
       the second reset, 40 writes go to channel 2 at the full credit rate.
       Read beats of a burst cut by the reset arrive before the ABORT and must
       be ignored. A further core reset is asserted as a READ appears on each
       channel's ``phy_cmd`` in turn.
   * - ``test=reset_reg+reset_pass``
     - Register resets alone during an access and while ``reg_ack`` is high.
       The register file and core traffic are not disturbed. A request held
       high through the reset, released in each ``clk_core`` cycle of a
       ``reg_clk`` period, must get ``reg_ack`` at the edge that the
       interface specification gives in section 8. Then pass-through resets
       alone at random points of a ``clk_pass`` cycle. ``host_in_reset`` does
       not rise in either part.
   * - ``test=reset_all``
     - Power-on resets at the minimum length in random traffic, asserted in
       each of the four ``clk_core`` cycles of a ``clk_ca`` period. The
       dividers must be stopped by cycle 15 of the 16-cycle reset. The fifth
       reset holds a scan shift with random scan data, during which the
       forwarded clocks are ``clk_core``, and they come back in one phase.
   * - ``test=random``
     - Random traffic with random settings, idle gaps and egress stalls.
   * - ``test=read_halves``
     - Reads and writes of channel 3 among reads and fewer writes of the
       other channels, in six bursts from an idle block. In the first,
       ``host_out_ready`` is high in every other cycle, and in the others it
       is low at random in 75% of cycles. Writes need one pulse. Under this
       back-pressure a write completion waits for room in its channel's up
       FIFO while reads of the channel are gathered, and it must not leave
       between the two halves of one of them (section 4.6).
   * - ``test=write_under_reads``
     - The sustained read workload at reset settings on banks 0 to 6 of every
       channel, then one write per channel to bank 7, each needing three
       pulses. Every VERIFY must come within the bound of section 6.1, and
       every write must complete, with its credit back, while the reads go
       on. The reads lose at most one line for each VERIFY (and one
       for the ends of the window) while the writes run, and return to 2
       cycles per line after them.

In all runs a monitor checks that the forwarded clocks of all eight channels
are in one phase after the first power-on reset, and that they stop only around
a power-on reset. The runs also check that writes to one bank complete in
order, that no flit of a channel leaves ``host_out`` between the two halves of
one of its reads, that every VERIFY's command edge comes within the bound of
section 6.1 after its PULSE's, that a write's credit returns no later than its
completion, that each write is suspended at most ``SUSPEND_LIMIT`` times and
resumed as often, and that ``wvalid`` beats outside a LOAD or PULSE come only
during the ABORT wait. The testbench does not check ``scan_out``, which carries
the chains on the final netlists. The die model checks that ``phy_cmd`` changes
only on rising ``clk_ca`` edges, also through a core reset alone, and checks
the held ``phy_wdata`` and the PULSE beats against the rules of the interface
specification, section 5.5. The RTL's own assertions are on in every run.

The runs leave some behaviour unchecked. ``T_PULSE`` of 0 is not exercised,
and ``reg_rdata`` and ``host_out_data`` are not checked while they are not
valid. Some directed cases depend on the write intake being a FIFO, on the
up-FIFO size and on the lowest free write-buffer line being taken
(section 4.4). The runs start the RTL from zeros. The netlist runs from random
and all-ones start states are not yet made.

From an all-ones or random start state, the register front end's clock can stop
during a power-on before the front end has had a clock edge with its reset
asserted. A reset synchronizer on ``clk_reg`` therefore holds ``reg_ack`` low
from ``rst_reg_n`` itself. The runs ``test=reset_all``, ``regs``, ``writes``,
``reset_reg``, ``latency`` and ``random`` were also run by hand from all-ones
and random start states, with the RTL's assertions off (they are not meant to
hold before reset has acted), and pass. The divider-phase check of the
testbench starts in the last cycle of a minimum power-on, since from a random
start the dividers are in phase only once the power-on has cleared them.

Models
------

Two Murphi models check the protocols at the smallest size at which requests
collide. Both check ownership, data, order and deadlock. They are run by
``make model`` outside CI, with Rumur, the verifier C compiled with ``-O2
-mcx16``, 4 verifier threads and a limit of 300 seconds per run. A run that
reaches the limit fails. The models and their results are given in the
following table.

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 16 44 20 20

   * - Model
     - What it checks
     - Size
     - Result
   * - ``msch_msg``
     - Messages between host, top and partition, the credits, the write
       buffer, the up bus and the checkpoint save and restore. A message that
       a state does not expect is an error. Only the all-idle state may have
       no other enabled rule.
     - 1 full channel, 2 banks, 3 lines, 2 write-buffer lines, 2 read
       credits, read queue 1, write queue 2, one engine slot
     - 7,013,718 states, 63 s, no error
   * - ``msch_pipe``
     - The partition's queues, scheduler and engine step by step with their
       tables, for suspend, resume, forced resume and same-line reads, with
       only the stalls and bypasses of this specification. Progress is
       checked as at most 4 steps with work held and nothing done, and a
       VERIFY may be passed over in at most 3 steps.
     - 2 banks, 3 lines, read intake 2, read queue 1 per bank, write queue
       2 per bank, 2 write-buffer lines, 2 engine slots
     - 302,978 states, 5 s, no error

The message model leaves out cycle timing, the scheduler's priorities, mask and
line contents beyond one bit, reset, the registers and the egress arbiter. A
second channel has only its credits and an intake that may hold its requests
for any time, so that the model can show whether one channel blocks the other.
The host stops after 5 requests to the full channel and 1 to the other. The
pipeline model leaves out the clock ratios (one step is one command slot), the
up FIFO and return credits, the LOAD fetch and the PHY beat timing (a pulse
takes 2 steps), and the mask, since each VERIFY passes or fails the whole line.
Its VERIFY age limit is 2 steps instead of 8 ``clk_ca`` cycles. It takes at
most 3 writes and one request per step.

Each model has switches that put back one rule as the plan first wrote it.
``make model`` builds each switched model and fails unless it finds the
expected counterexample. The switches and their counterexamples are given in
the following table.

.. list-table:: Model switches
   :header-rows: 1
   :widths: 16 26 30 28

   * - Model
     - Switch
     - Counterexample
     - Rule that fixes it
   * - ``msch_msg``
     - ``EARLY_RD_CREDIT``
     - The down bus waits with the read intake full
     - Read credit at the move to the bank queue (review 1)
   * - ``msch_msg``
     - ``WAIT_SKIPS_INTAKE``
     - A read returns stale data
     - Reads wait for writes in the intake (review 2)
   * - ``msch_msg``
     - ``NO_WRITE_START_RULE``
     - A read returns stale data
     - Write-start rule (review 15)
   * - ``msch_msg``
     - ``RESTORE_SIDEBAND``
     - A restore reads its slot before the save is written
     - Restore request in up-bus order (review 13)
   * - ``msch_pipe``
     - ``PLAN_SUSPEND_RULES``
     - No progress, a deadlock of suspend and resume
     - Blocked reads neither suspend nor hold off a resume (review 3)
   * - ``msch_pipe``
     - ``NO_FORCED_RESUME``
     - A suspended write is not resumed in bounded time
     - Forced resume (review 18)
   * - ``msch_pipe``
     - ``NO_WRITE_START_RULE``
     - A read of a half-programmed line
     - Write-start rule (review 15)
   * - ``msch_pipe``
     - ``NO_VERIFY_AGE``
     - A VERIFY of a write to one bank waits as long as reads to the other
       bank arrive
     - VERIFY age in rank 1 (section 6.1)

Each counterexample is also written as a trace in ``tests/cases`` and run by
``make test`` against the reference model ``model/msch_ref.py``. The traces
cover the read that overtakes a write in the intake, reads behind a queued
write and to a suspended line, the write-start rule, resume under steady
reads, the held bank and its credits, restore after save, the pipeline
model's four counterexamples and a write that fails at its pulse limit. One
trace is wrong on purpose and must be rejected. The reference model leaves out
timing and works per beat rather than per cell.

Mutants
-------

The sign-off command draws mutants over the RTL of each level and counts a
mutant as caught when a testbench run fails or hangs (``make mutants``). The
top's draw takes in the partitions inside it. The command asks for 26 of 30
drawn over all modules and 14 of 20 drawn in control logic. The runs of
``make mutants`` with four jobs on commit cc150ec give the counts in the
following table.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All modules
     - Control logic
   * - ``msch_chan``
     - 28 of 30
     - 20 of 20
   * - ``yuma_msch``
     - 30 of 30
     - 20 of 20

At commit 64a5f77 the top's draw left one survivor, ``test_mode`` stuck at 1
in the ``clk_ca`` bypass mux of channel 6 (``msch_clk_mux``). The mux then
passes ``clk_core``, and ``phy_cmd`` is clocked on every ``clk_core`` edge.
Between ``clk_ca`` edges it loads the value that it already holds, so only a
core reset shows the fault, by clearing a command before the next ``clk_ca``
edge. Run ``test=reset_core`` therefore asserts a core reset as a READ appears
on each channel's ``phy_cmd`` in turn, and the die model checks that
``phy_cmd`` changes only on rising ``clk_ca`` edges through a core reset alone,
in which the forwarded clocks run on (interface specification, sections 5.1
and 8). The mutant fails this check on channel 6.

Two mutants that change the block's outputs are caught only by directed
cases:

* In the partition, bit 0 of the bank of write-buffer line 7 stuck at 1 where
  the held-write table compares it with bank 0 (``msch_chan_in.sv``, line
  197). Yosys numbers the bits of the unpacked ``write_bank`` array from
  line 31, so the sign-off command's ``write_bank[72]`` is line 7. A write of
  bank 0 in line 7 then does not mark its bank in ``bank_write_q``, and a
  read of its line that reaches an empty read intake is not taken as
  blocked in its first cycle and goes straight to the PHY. The last case of
  ``test=sameline`` sends such a read, and the mutant fails it.
* In channel 3 of the top, the up-FIFO pop left out of the clock-gate enable
  of entry 4 (``msch_chan_out.sv``, line 109). A pop with six flits held
  leaves entry 4's data in place of entry 5's. ``test=read_halves`` fills the
  up FIFO of channel 3 with read halves under egress back-pressure, and the
  scoreboard finds the wrong read data.

The survivors are listed in the following table. No run that passes on the
RTL can catch them, for the reasons given.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 14 32 54

   * - Level
     - Mutant
     - Reason
   * - ``msch_chan``
     - Clock inverted at the clock gate of held-write table entry 9
       (``msch_clk_gate.sv``, line 12)
     - The entry loads on the falling ``clk_core`` edge in the middle of its
       write cycle, with the same data. Its readers are rising-edge registers
       that read it only while its slot is held, and the top gives a slot out
       again only after the write's ``WR_DONE`` has reached it. No reader
       samples the entry in its write cycle, and the fault shows only at the
       gate's output inside the partition.
   * - ``msch_chan``
     - ``track_valid`` in ``msch_sched`` not cleared when its line is gathered
       (``msch_sched.sv``, line 517)
     - The bit stays set, which changes an output only when a half-line is
       gathered with no READ or VERIFY outstanding. The interface
       specification does not say what the block does with such beats, and
       the RTL's assertion ``a_return_owner`` stops the run in that case.

The reasons for both were checked by hand in the partition's mutant build,
with test code that is not part of the testbench. A die model that sent one
line of beats with nothing outstanding, after the last read of
``test=workload``, made the second mutant send the halves of tag 472 a second time, and made the RTL
stop on ``a_return_owner``. A checker bound to every clock gate cell, requiring
the gate's output to rise only with ``clk_core``, saw the gate of entry 9 rise
with ``clk_core`` low in ``test=writes`` on the first mutant, while every port
check passed. The sign-off command's rules keep the testbench out of the
design's hierarchy, so this checker is not kept.

The forced-resume window on channel 3 is checked to lie between 285 and 381
``clk_core`` cycles from the VERIFY at the pulse boundary to the repeated LOAD,
with ``RESUME_WAIT`` at 256 (352 on the RTL). The lower end is the setting plus
the 29 cycles before the second SAVE flit can leave. The upper end allows
96 cycles for the save, restore, fetch and the next ``clk_ca`` slot, a budget
of the testbench that the specification does not otherwise bound.

Project scripts
---------------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation (Icarus) in which no control output is unknown after
  reset,
* the divider-phase simulation, showing that all nine dividers leave reset and
  return from scan shift in the same phase relative to ``clk_core``, on RTL and
  on the final netlists,
* flat timing across the hierarchy with the partitions' netlists and
  parasitics, in both modes at the slow and fast corners,
* crossing skew for each partition, insertion delay and skew through the
  hierarchy,
* the SLVT share at each level, utilization by the definitions above, the
  sum of the two levels' static drop, and the clock-path slew where the SDC
  limits it,
* the floorplan check in CI, which holds the placed design and the flow's
  settings to the floorplan and scan targets (utilization, keep-outs, pin
  sides, macro orientation, chains and routing layers).

Crossing skew and divider phase
-------------------------------

The crossing skew of each partition is read from the functional sessions of
the flat timing check, at SS and FF, with the top's and the partitions'
netlists and parasitics (``make check-crossing-skew``). A crossing pair is a
register of a divided clock (a partition's ``clk_media`` or ``clk_ca``, or the
top's ``clk_reg``) and a ``clk_core`` register joined to it through a data pin,
in either direction. Scan hops are left out, because they carry no data in
functional mode. The skew of a pair is the capture register's clock latency
minus the launch register's, each taken midway between its early and late
arrival from the ``clk_core`` port. The worst pair of each partition and clock
is judged in two columns:

* In the partition, both registers lie behind the partition's ``clk_core``
  pin, so the trunk up to the pin is common to both and the pair is held to the
  80 ps limit within a partition.
* Through the hierarchy, the ``clk_core`` register lies at the top. These pairs
  start at the top's per-partition reset registers (``chan_rst_n``), which feed
  the partition's divided registers, and they span the trunk and the trees of
  both levels. They are held to the 100 ps limit through the hierarchy, which
  includes ``clk_core`` against the divided clocks at every crossing register.

The top's ``clk_reg`` pairs join the register front end to the register file
and the reset logic. In one direction ``core_ack``, ``core_rdata`` and
``reg_rst`` launch into ``fe_wait``, ``ack_q`` and ``reg_rdata``, and in the
other ``fe_wait``, ``fe_write``, ``fe_addr`` and ``fe_wdata`` launch into
``core_ack``, ``core_rdata``, the settings registers and the protocol error
bit. Both registers of such a pair lie at the top, but the ``clk_reg`` register
sits behind the divider's clock gate and bypass mux, on a tree of its own, so
the pair is held to the 100 ps limit as well. Each direction must have pairs,
at SS and at FF.

No divided register of a partition launches into a ``clk_core`` register at
the top, and no ``clk_ca`` register launches into ``clk_core`` at all, so
those directions have no pairs. ``make doc-tables`` writes the tables below from the figures of the
runs that ``CHECK_RUN`` (top) and ``CHECK_CHAN_RUN`` (partition) name.

.. include:: tables/crossing_skew.rst

Every partition meets both limits at both corners in these figures. The worst
pair in a partition is 20.3 ps at SS and 25.4 ps at FF, and through the
hierarchy 44.8 ps at SS and 26.3 ps at FF. The figures come from the fourth
ECO round of run top_eco_3 (on run top_route_7) with sign-off's extraction
at SS and FF, and the signed-off partition of run chan_eco_3, so they are
figures of a final layout that has not passed sign-off (one setup endpoint
and routing fail). In the same flat sessions the ``clk_core`` skew
through the hierarchy is 75.6 ps at SS and 73.5 ps at FF, every hold item
passes, and setup fails at SS in functional mode (-68.7 ps at
``u_chan7/resume_wait[6]``). Run top_route_7's routed top before its ECO
read 49.4 ps through the hierarchy at SS, 97.8 ps of skew and -129.7 ps of
flat setup.

These sessions were run before the ``clk_reg`` pairs were judged, so the
tables hold no figure for them. The top's clock reports put the ``clk_reg``
registers (375.8 to 377.7 ps) 50 to 147 ps before the top's ``clk_core``
registers on run top_route_7's routed top, and (532.9 ps) up to 110 ps after
them at global route in run top_grt_8. Those figures compare with every
``clk_core`` register of the top, not with the pairs alone.

The forwarded clocks are generated clocks on the output ports, so their
phase at the pins is read from the same sessions. Each is compared with the
mean ``clk_core`` register arrival of the level whose toggle flop drives it.
The PHY data is timed against these edges at the pins by sign-off.

.. include:: tables/forwarded_clocks.rst

The eight ``phy*_clk_media`` ports rise within 8.2 ps of each other and the
eight ``phy*_clk_ca`` ports within 8.5 ps at SS (9.0 and 9.1 ps at FF), in
run top_route_7. Each PHY clock reaches its port about 194 to 200 ps after its
partition's mean ``clk_core`` register at SS and about 97 to 99 ps at FF,
which is the toggle flop, its bypass mux and the path to the top's pin;
``reg_clk`` rises 216.1 ps (SS) and 111.6 ps (FF) after the top's mean
``clk_core`` register.

The divider-phase simulation (``make sim-dividers``) runs ``yuma_msch`` with
random initial state in Verilator on the RTL and on the final netlists of both
levels, with three seeds. It reads the forwarded clocks at the pins just before
every rising ``clk_core`` edge, and the nine internal divided clocks at their
bypass muxes a quarter period after it. Its steps are given in the following
table.

.. list-table:: Divider-phase simulation steps
   :header-rows: 1
   :widths: 24 40 36

   * - Step
     - Stimulus
     - Expected
   * - Power-on
     - All three port resets for 16 cycles, from random state
     - Every counter leaves 0 at edge 6 of the power-on release, 200 edges checked
   * - Core reset alone
     - ``rst_core_n`` low for 8 to 16 cycles from a random edge
     - No divider stops or changes phase, 200 edges checked
   * - Register reset alone
     - ``rst_reg_n`` low for 8 to 16 cycles from a random edge
     - As above
   * - Pass-through reset alone
     - ``rst_pass_n`` low for 4 to 8 ``clk_pass`` cycles
     - As above
   * - Scan shift
     - Entry at a random divider phase, random load through the longest chain
       (64 cycles on the RTL, which has no chains)
     - Every forwarded and internal clock equals ``clk_core``
   * - Scan exit
     - ``scan_en`` and ``test_mode`` fall together
     - Every counter leaves 0 at edge 4, 200 edges checked
   * - Power-on after scan
     - As power-on
     - As power-on

A monitor judges every internal divided-clock pulse on a ``clk_core`` edge
at which the divider's clear register is set, outside test mode (section
"Dividers and ``div_clear``"). Before each edge it reads the clear register,
the reset of the clock's registers (``rst_n`` of the partition, ``reg_rst`` at
the top) and every register on the clock, and after the edge it reads the
registers again. On the RTL these are the 325 ``clk_media``, 24 ``clk_ca`` and
57 ``clk_reg`` register bits by name. On the netlists they are the flops that
each clock's tree reaches from its bypass mux, and their count must match.
The rules are given in the following table.

.. list-table:: Pulses under a clear, rules of the simulation
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Power-on, power-on after scan
     - At least one pulse. Every pulse finds the clock's reset asserted and
       changes no register on its clock.
   * - Scan exit
     - ``clk_media`` pulses once on each of edges 1 to 3 in every partition,
       24 in all, and ``clk_ca`` and ``clk_reg`` never. The registers hold the
       scan load, so their changes are reported and not judged.
   * - Each reset alone
     - No counter is held on any edge.

From a random start, the ``div_clear`` delay register and the three clear
registers hold random values until the 11th edge of the first power-on, and
a clear can then come early. Pulses of that power-on are therefore judged
from its 12th edge on, which is the edge at which the clear of the design
reaches the counters.

The runs of the simulation are given in the following table. Each seed
checks the forwarded clocks at the pins, the internal clocks and the edge
alignment in every step, 14 checks a seed, and from commit 881ac34 the
pulses under a clear as well, 22 checks a seed.

.. list-table:: Divider-phase simulation runs
   :header-rows: 1
   :widths: 16 52 12 20

   * - Design
     - Netlists
     - Seeds
     - Result
   * - RTL
     - none
     - 1, 2, 3
     - 42 of 42 pass
   * - Netlists
     - Partition ``eco/6_final.v`` of run chan_clock_1 with its ECO; top
       netlist written from ``4_cts.odb`` of run top_route_3
     - 1, 2, 3
     - 42 of 42 pass
   * - Netlists
     - Partition as above; top netlist written from ``5_1_grt.odb`` of run
       top_route_3 (global route, with its repairs)
     - 1, 2, 3
     - 42 of 42 pass
   * - Netlists
     - Partition ``eco/6_final.v`` of run chan_eco_3; top netlist written
       from ``5_1_grt.odb`` of run top_grt_5 (register tree trimmed on its
       global routes)
     - 1, 2, 3
     - 39 of 42 pass; each seed fails at scan exit, where the internal
       ``clk_reg`` pulses on ``clk_core`` edge 1 against none expected
   * - Netlists
     - As above, with the one scan enable pin of the top counter flop
       ``reg_phase[0]`` tied low in the netlist text (a trial of the cause
       below, not a flow netlist)
     - 1, 2, 3
     - 42 of 42 pass
   * - Netlists
     - Partition of run chan_eco_3; top netlist from ``5_1_grt.odb`` of run
       top_route_3
     - 1
     - 14 of 14 pass
   * - RTL, pulses under a clear judged
     - none
     - 1, 2, 3
     - 66 of 66 pass
   * - Netlists, pulses under a clear judged
     - Partition ``eco/6_final.v`` of run chan_eco_3; top ``eco/6_final.v``
       of the fourth ECO round of run top_eco_3
     - 1, 2, 3
     - 66 of 66 pass

The pulses under a clear in the last two runs are given in the following
table, summed over the eight partitions and the top.

.. list-table:: Pulses under a clear, commit 881ac34
   :header-rows: 1
   :widths: 22 20 20 38

   * - Step
     - RTL
     - Netlists
     - Registers
   * - Power-on
     - 80 ``clk_media`` in seeds 1 and 3. In seed 2 72 ``clk_media``, 8
       ``clk_ca`` and 1 ``clk_reg``.
     - 80 ``clk_media`` in each seed
     - All in reset, no register bit changed
   * - Scan exit
     - 24 ``clk_media``
     - 24 ``clk_media``
     - Not in reset on the RTL. In the netlists 11, 13 and 6 pulses outside
       reset and 336, 426 and 557 register bits changed, all in the scan load
   * - Power-on after scan
     - 80 ``clk_media``
     - 80 ``clk_media``
     - All in reset, no register bit changed
   * - Each reset alone
     - None
     - None
     -

In seed 2 of the RTL the counters were at 1 when the clear reached them, so
the first held edge ended a ``clk_ca`` and a ``clk_reg`` cycle instead of a
``clk_media`` one. The simulation drives no host or PHY traffic, so at the
power-on after scan the RTL's divided-clock registers already hold their reset
values. On the netlists they hold what 200 edges made of the scan load, and
the reset clears them before the clear reaches the counters.

The cause of the failure with run top_grt_5's top netlist is found. Bit 0
of the ``clk_reg`` divider's counter was named ``reg_phase[0]`` by synthesis,
after the top wire that it drives, so the scan swap's keep-out patterns did
not match it and it became a scan flop (``SDFHx1``). After scan shift it holds
a bit of the scan load, and with bit 1 held at 0 by the clear the clock gate's
enable is that bit, so the gate pulses on the first ``clk_core`` edge after
scan exit whenever the bit is 1, two edges before the clear reaches the
counter. With only that flop's scan enable tied low in the netlist text, the
same netlists pass 42 of 42 in seeds 1 to 3. The flop is a scan flop in run
top_route_3's netlists as well; which bit the scan load left in it there was
not traced. The scan swap now keeps ``reg_phase*`` plain and fails on any scan
flop behind a divider gate's enable; that check fails on run top_grt_5's
floorplan database (FLW-0719, ``reg_phase[0]``) and passes on a top floorplan
of commit 77634e6 (20 plain flops kept, 10,227 scan flops) and on run
chan_eco_3's partition. Databases built before that commit, runs top_grt_5
and top_route_5 among them, keep the scan flop. With three seeds and a random
load, the simulation alone misses such a flop with a chance of one in eight.

Each of the four cases of ``make sim-dividers-bad`` fails on its own lines:
a partition clear taken one register early, a ``clk_ca`` gate enabled one
count late (internal clock only, the forwarded clocks stay in phase), a
core reset alone that clears the dividers, and a core reset without its
stretch. In the last, ``rst_n`` of every partition is released at edge 4 of
the power-on release, and the ``clk_media`` pulse at edge 5, while the clear
still holds the counters, falls outside reset in all eight partitions. The
first and third cases break the rules for pulses under a clear as well, with
16 ``clk_media`` pulses at scan exit and 54 divider edges under a clear during
the core reset.

Sign-off
--------

Sign-off is ``signoff run`` on ``signoff/msch_chan.toml`` and
``signoff/yuma_msch.toml``. CI runs the lock, design, bench, coverage and
mutant checks, the early checks of each level, and the flow through global placement of the
partition. ``make signoff`` rebuilds both levels from a clean checkout to GDS
and runs the command and the scripts above. Each of its steps runs with
``make -k``; once a layout step or the top's sign-off fails, the later ones
are reported as not run, since their prerequisites would run the failed
stage again, and the views, checks and simulations run once the partition's
layout has ended. The design is signed off when one such run passes at both
levels and the scripts pass, and none has: from a clean checkout of ae7c1c5
``make signoff`` stopped in the top's fourth ECO round, in a repair or
route session that exited with an error whose cause has not been read. On
the present RTL and constraints both levels passed their whole sign-off
runs with the record in run signoff_3 (runs/signoff_3.rst): the partition
after its ECO and swap stage, the top on its fifth ECO round. That run's
stages ran in one build folder at several commits, not as one ``make
signoff`` at one commit, and the project's flat timing on its top misses by
1.2 ps at SS. Each open item stands in ``signoff/pending`` or in the
README's list of open items.

Each level has an ECO stage on its routed database, with one corner and one
mode loaded in each repair session. The partition's (``make chan-eco``)
repairs slew with ``repair_design``, setup by threshold swaps and hold with
10 ps of margin, and routes what changed; a second stage then swaps to SLVT
the cells of every path still under 10 ps at SS on the routed result's own
extraction, reads hold at FF again, and writes the final database (a swap
keeps every wire); ``make chan-eco-swap-check-bad`` shows that hold check
stopping on the first stage's database before its hold repair. In run
signoff_3 the first stage's 5 ps, taken partly on the placement estimate,
left one path at -1.9 ps in sign-off. The top's (``make top-eco``) runs
in rounds (``TOP_ECO_ROUNDS``, six by default), each on the last one's
routed database and its own extraction, since the repairs estimate the nets
that they make from placement: on run top_route_7 the first round's setup
repair read +10.2 ps and its routed extraction -41.7 ps (runs/top_eco_3.rst).
Each round's first session gives register clock pins over 60 ps of slew at
SS repeaters of the trunk's cell along the wire from their driver, then
repairs slew, setup (SLVT cells allowed there alone, no pin swaps) and hold
at both corners and in both modes; a chain of clock repeaters whose register
lands more than 30 ps after the mean hangs one tree level earlier, and data
loads over 288 ps of slew far from their driver get repeaters too, except
where the line from the driver crosses a partition or an SRAM, in which case
the driver becomes a BUFx16f or gets one beside it (a repeater on that line
would stand inside the block). At FF, paths through the partitions' data
outputs take 15 ps more hold margin and paths from ``scan_en`` with
``scan_en`` free 20 ps more, since the flat check read 9.3 and 19.4 ps less
slack on them than the views (runs/top_eco_6.rst). Legalization moves only
the cells that the repairs added or resized. The route session takes the wires off the nets of
those cells (a cell that only had a pin moved to another net touches that
pin's old and new nets), of the detailed route's last violations, of any
net without wires and, after a stop on a pin without an access point
(DRT-1231), of those pins, up to six times. Such stops came on the ``SI``
and ``SE`` pins of scan flops, two in the partition's ECO of runs signoff_1
and signoff_2 (the same pins, at 8 and 6 threads) and two or three in trial
rounds on a fresh top route, each costing an attempt;
routing again beforehand the nets of scan flops beside changed cells did
not prevent the third at the top, whose flop had no changed cell within
4 um (runs/signoff_1.rst); a full global route then
gives them guides and the detailed route routes them among the standing
wires of all others, and the session stops on a net left without wires or
guides. Each route session also rings the trunk's M6 and M7 shapes with
keep-out obstructions from the rule's spacing to 16 nm beyond it (cut back
where they would come within the spacing of a trunk shape), routes again
every net with a wire or via on those layers within 120 nm of the trunk,
takes the obstructions out after the route and names any net left within
72 nm; a database's trunk rule with another spacing is set to the flow's
(with M6 alone, sign-off found 2 M7 spacing violations at the trunk on
round 2 of run signoff_3). The global route does not count the standing
wires and puts the nets it routes on the lowest free layers: on round 3 of
run signoff_3 two crossing repeaters drove 110 to 114 um of M2 round the
SRAMs, behind the worst setup and slew pins. The first session therefore
lists the nets of at least 40 um of pin span, with no wire or at least
20 um of wire below M4, on a path under 60 ps of setup slack or with a load
over 250 ps of slew after its setup repair, and the route session routes
them globally first and alone with the signal layers from M4 up, then the
other nets with the flow's layers while the listed nets keep their guides
(runs/signoff_3.rst, round 4). Routing the whole top again
did not converge (run top_eco_1). It is
part of ``make signoff``, and its last round's database is the top's final
one: round N is the flow variant ``eco_N``, and ``eco``, which sign-off and
the checks read, links the last round, so that a run with more rounds keeps
the rounds that stand. Its first session also makes plain any scan flop
behind a divider gate's enable, for databases built before the scan swap
kept the ``clk_reg`` counter plain.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. After freeze an RTL
change needs a reason from a report, a review or a failing test. The figures
measured at freeze are given in the following table.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Cell area at synthesis
     - Core (um)
     - Die (um)
     - Run
   * - ``msch_chan``
     - 4,229 um2 (4,333 um2 with clock gates only on clock ports)
     - 120.042 x 68.310
     - 122.202 x 70.470
     - chan_route_3
   * - ``yuma_msch``, own logic
     - 5,803 um2 (scan flops at their scan size)
     - 599.184 x 295.110
     - 603.504 x 299.430
     - top_cts_5

The RTL changes after freeze are listed in the following table with their
reasons.

.. list-table:: RTL changes after freeze
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - Change
     - Reason
   * - ``msch_clkdiv.sv``
     - ``ca_phase`` comes from the counter copy ``phase`` instead of ``cnt``
     - The layout had made its own copy of the counter, which the sign-off
       equivalence proof could not pair with an RTL register (run
       chan_route_3)
   * - ``msch_regs.sv``, ``msch_wbuf.sv``, ``msch_ckpt.sv``,
       ``msch_host_in.sv``, ``msch_host_out.sv``, ``msch_spine_up.sv``
     - The assertions start once a core reset has been seen
     - Gate-level runs start from random register values, and assertions on
       the first edges stopped the runs from two random starts
   * - ``msch_clkdiv.sv``, ``msch_chan.sv``
     - The divided clocks are pulses from clock gates at the clock pin, the
       counter is an ordinary register of the tree, and the forwarded clocks
       come from toggle flops of their own. The copy ``phase`` is removed,
       and ``ca_phase`` is ``cnt``.
     - The specification's partition window of 260 ps. With the counter
       ahead of the tree, the ``clk_core`` tree was delayed to the divided
       clocks, about 340 ps after the pin (run chan_cts_1).
   * - ``msch_chan.sv``, ``msch_sched.sv``
     - The crossing checks start once a reset has been seen
     - The top's gate-level runs model each partition by its RTL, and
       ``a_load_stable`` fired on the first edge of every run (run
       top_route_1)
   * - ``msch_host_out.sv``
     - The egress grant no longer reads ``host_out_ready``. The egress holds
       three flits (the output register and a two-entry skid queue), and the
       grant stops at three flits held or in flight.
     - ``host_out_ready`` reached ``restore_granted`` through the grant logic
       and missed setup by 157 ps at SS, 144 endpoints (run top_route_2). The
       port now reaches only the egress control registers and the clock-gate
       enables of the egress and skid registers.
   * - ``msch_reg_clkdiv.sv``, ``msch_clk_top.sv``, ``yuma_msch.sv``
     - ``clk_reg`` comes from a clock gate on ``clk_core``, enabled by the
       counter, and ``reg_clk`` from the counter's top bit through a bypass
       mux of its own
     - The counter was clocked ahead of the tree and gave the ``clk_reg``
       registers 129.5 ps of clock slew and about 150 ps of lateness (run
       top_route_2); the counter is now an ordinary balanced sink
   * - ``msch_chan_out.sv``
     - No engine message is pushed into the up FIFO from a read's first half
       until its second half
     - Under egress back-pressure a write completion was granted the push
       between the two halves of a read of its channel and reached
       ``host_out`` between them (``test=read_halves``)
   * - ``msch_sched.sv``
     - Each engine slot counts the ``clk_ca`` cycles in which its ready VERIFY
       is passed over with its bank free, and a VERIFY with a count of 8 takes
       rank 1 of the issue priority
     - A write to a bank without reads got no VERIFY while the sustained read
       workload ran on the channel's other banks, and it completed only once
       the reads had ended (``test=write_under_reads``)
