=================================
Yuma-MSCH Interface Specification
=================================

.. sectnum::

Interfaces
==========

Yuma-MSCH connects the host link controller on its west edge to eight media
PHYs, four on the north edge and four on the south edge. A management
controller reaches its registers through a request and acknowledge port on the
west edge, and the DRAM cache's 288-bit bus passes through from west to east.
The interfaces and their clocks are listed in the following table.

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 22 14 24 40

   * - Interface
     - Edge
     - Clock at the pins
     - Transfer
   * - Host ingress and egress
     - West
     - ``clk_core``
     - 256-bit flits with valid and ready each way, per-channel credits
   * - Register port
     - West
     - ``reg_clk`` (forwarded ``clk_reg``)
     - Four-phase request and acknowledge, 32-bit data
   * - PHY ``N`` (0 to 7)
     - North (0 to 3), south (4 to 7)
     - ``phyN_clk_media``, ``phyN_clk_ca`` (forwarded)
     - 64-bit data each way, 24-bit command
   * - Pass-through
     - West to east
     - ``clk_pass``
     - 288 bits, two flop stages
   * - Clocks, resets and test
     - West
     -
     - Static or asynchronous controls

All clocks except ``clk_pass`` are derived from ``clk_core``. Their sources and
the dividers are described in the specification (Yuma-MSCH Specification,
section 2).

Top ports
=========

The ports of ``yuma_msch`` are listed in the following table in the order of
the module header. The eight PHY port groups are separate named ports
(``phy0_clk_media`` and so on).

.. list-table:: Top ports
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 900 MHz core clock
   * - ``clk_pass``
     - in
     - 1
     -
     - 1.0 GHz pass-through clock, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``rst_pass_n``
     - in
     - 1
     - async
     - Pass-through reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the dividers for scan
   * - ``scan_en``
     - in
     - 1
     -
     - 1 selects scan shift
   * - ``scan_in``
     - in
     - 73
     -
     - Scan chain inputs (section 7)
   * - ``scan_out``
     - out
     - 73
     -
     - Scan chain outputs (section 7)
   * - ``host_in_valid``
     - in
     - 1
     - ``clk_core``
     - Ingress flit valid
   * - ``host_in_ready``
     - out
     - 1
     - ``clk_core``
     - Ingress flit ready
   * - ``host_in_data``
     - in
     - 256
     - ``clk_core``
     - Ingress flit
   * - ``host_out_valid``
     - out
     - 1
     - ``clk_core``
     - Egress flit valid
   * - ``host_out_ready``
     - in
     - 1
     - ``clk_core``
     - Egress flit ready
   * - ``host_out_data``
     - out
     - 256
     - ``clk_core``
     - Egress flit data
   * - ``host_out_tag``
     - out
     - 12
     - ``clk_core``
     - Tag of the request answered
   * - ``host_out_kind``
     - out
     - 2
     - ``clk_core``
     - 0 read data bits 255 to 0, 1 read data bits 511 to 256, 2 write
       completion
   * - ``host_out_status``
     - out
     - 2
     - ``clk_core``
     - Write completion 0 ok, 1 program failed at the pulse limit. 0 for read
       data.
   * - ``host_rd_credit``
     - out
     - 8
     - ``clk_core``
     - Bit ``c`` high for one cycle returns one read credit of channel ``c``
   * - ``host_wr_credit``
     - out
     - 8
     - ``clk_core``
     - Bit ``c`` high for one cycle returns one write credit of channel ``c``
   * - ``host_in_reset``
     - out
     - 1
     - ``clk_core``
     - The host interface is in reset (section 3.7)
   * - ``reg_clk``
     - out
     - 1
     -
     - Forwarded ``clk_reg``, 225 MHz
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``pass_in``
     - in
     - 288
     - ``clk_pass``
     - Pass-through input
   * - ``pass_out``
     - out
     - 288
     - ``clk_pass``
     - Pass-through output, two cycles later
   * - ``phyN_clk_media``
     - out
     - 1
     -
     - Forwarded ``clk_media`` of channel ``N``, 450 MHz
   * - ``phyN_clk_ca``
     - out
     - 1
     -
     - Forwarded ``clk_ca`` of channel ``N``, 225 MHz
   * - ``phyN_rdata``
     - in
     - 64
     - ``phyN_clk_media``
     - Read and verify beats
   * - ``phyN_rvalid``
     - in
     - 1
     - ``phyN_clk_media``
     - Read beat valid
   * - ``phyN_wdata``
     - out
     - 64
     - ``phyN_clk_media``
     - LOAD and PULSE beats
   * - ``phyN_wvalid``
     - out
     - 1
     - ``phyN_clk_media``
     - Write beat valid
   * - ``phyN_cmd``
     - out
     - 24
     - ``phyN_clk_ca``
     - Command (section 5.2)

The timing of the interfaces at the pins is given in the following table.
Delays are counted from the rising edge of the clock in the second column.
Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``, and outputs load 10 fF.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 36 22 21 21

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``host_*``
     - ``clk_core``
     - 450 ps
     - 450 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.4 ns
     - 2.4 ns
   * - ``phyN_rdata``, ``phyN_rvalid``, ``phyN_wdata``, ``phyN_wvalid``
     - ``phyN_clk_media``
     - 1.0 ns
     - 1.0 ns
   * - ``phyN_cmd``
     - ``phyN_clk_ca``
     - 
     - 2.0 ns
   * - ``pass_in``, ``pass_out``
     - ``clk_pass``
     - 500 ps
     - 500 ps

Host interface
==============

Flit transfer
-------------

A flit moves on a rising ``clk_core`` edge at which both valid and ready are
high. The host may leave idle cycles between the flits of a request. The block
lowers ``host_in_ready`` from a core reset until one cycle after
``host_in_reset`` falls (section 3.7), for one cycle after each write's second
data flit, and for at most five cycles per checkpoint restore while the
restore data waits for the down bus. It never lowers ``host_in_ready`` because
one channel's queues are full. Once the block raises ``host_out_valid`` it
holds the flit and all ``host_out_*`` fields steady until the flit is taken.

Requests
--------

The first flit of a request is a header. Its fields are given in the following
table.

.. list-table:: Request header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - Opcode. 1 READ, 2 WRITE. 0 and 3 are protocol errors.
   * - 15:4
     - Tag, returned with the response
   * - 55:32
     - Line address ``L[23:0]`` of a 64-byte line
   * - Others
     - Must be 0. They are ignored.

A READ is one flit. A WRITE header is followed by exactly two data flits, line
bits 255 to 0 and then bits 511 to 256. A header with a bad opcode is taken as
a one-flit request, so the next flit is taken as a header. The block does not
check tags. The host must keep its outstanding tags distinct to tell the
responses apart.

Address map
-----------

The line address is mapped to a channel, a bank and a row as follows:

* channel = ``L[2:0]`` xor ``L[8:6]``,
* bank = ``L[5:3]``,
* row = ``L[23:6]``.

The map is one-to-one, because ``L[2:0]`` = channel xor ``row[2:0]``. Eight
consecutive lines share a bank and a row and go to eight different channels.

Credits
-------

Ingress follows the end-to-end credit-based access regulation of the reference
paper "SpaceWire Hot Modules", section 3. The host holds a read counter and a
write counter for each channel. It may send a READ to channel ``c`` only while
it holds a read credit for ``c``, and a WRITE only while it holds a write
credit for ``c``, with the channel given by the address map. Sending a header
uses one credit of its channel and class.

A pulse on bit ``c`` of ``host_rd_credit`` or ``host_wr_credit`` returns one
credit. Each bit carries at most one credit per cycle, and the bits of
different channels and classes are independent. A credit may be used from the
cycle after its pulse. The block also accepts a request in the same cycle as
the pulse that returns its credit, but a host must not rely on this.

A read credit comes back when the read leaves the channel's read intake for its
bank queue. A write credit comes back when the write completes, no later than
the cycle in which its completion flit is first presented on ``host_out``. Each
channel has 8 read credits and 32 write credits in all.

After reset the block returns the initial credits as pulses, 8 read and 32
write per channel (section 3.7). The host counts all pulses after
``host_in_reset`` falls.

Responses
---------

Each accepted request gets exactly one response. A READ gets two flits with
its tag, kind 0 with line bits 255 to 0 and then kind 1 with bits 511 to 256.
Flits of other channels may come between the two. A WRITE gets one flit of
kind 2 with its tag, status 0 (ok) or 1 (failed at the pulse limit), and data
0. Responses of different requests may come in any order, except as section 9
states. Status 1 means that the line holds the new value only in the cells that
passed verify, and the old value in the others.

Protocol errors
---------------

A READ without a read credit, a WRITE without a write credit and a header with
a bad opcode are protocol errors. The request is dropped, together with the
data flits of a dropped WRITE. It gets no response and uses no credit. The
block sets bit 0 of ``STATUS`` and counts the error in ``PROT_ERR_COUNT``.
Nothing else changes, and the other requests go on as before.

``host_in_reset`` and initial credits
-------------------------------------

``host_in_reset`` is high while the core reset is active and after it, until
every channel's scheduler is ready following its ABORT (section 5.6). It
falls on the 379th ``clk_core`` edge after the ABORT's command edge, 5 cycles
before the dies accept commands again. While it is high:

* ``host_in_ready`` is low,
* no credit is pulsed,
* the host holds its credit counters at zero, discards its outstanding tags
  and expects no response to any request sent before.

``host_in_ready`` rises one cycle after ``host_in_reset`` falls, and the first
initial credit is pulsed in the same cycle. All channels start in the same
cycle. Each channel pulses one read and one write credit per cycle until its 8
read and 32 write credits have gone, which takes 8 and 32 cycles when no
credit is returned at the same time. A credit returned by traffic goes out
first, and the initial credits then continue in the next free cycles.

After a core reset alone, ``host_in_reset`` falls 389 to 392 ``clk_core``
edges after ``rst_core_n`` rises, where edge 1 is the first rising edge after
the rise. The figure depends on the ``clk_ca`` phase at the release. After a
power-on reset it falls on edge 410 of the power-on release (specification,
section 2.4). A core reset whose ``rst_core_n`` rises before edge 20 of a
power-on release ends with that power-on, and ``host_in_reset`` then falls on
edge 410 of the power-on release.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``:

1. The controller drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds them until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The controller lowers ``reg_req``.
4. The block lowers ``reg_ack``. The controller raises a new ``reg_req`` only
   after ``reg_ack`` has fallen.

The front end runs on ``clk_reg`` and the register file on ``clk_core``, with
no synchronizer between them. ``reg_ack`` rises one ``reg_clk`` cycle after
the edge that samples ``reg_req``, or later while the register file is in
reset. ``reg_ack`` and ``reg_rdata`` come from ``clk_reg`` registers, and
``reg_ack`` also falls at once when ``rst_reg_n`` is asserted, without waiting
for a clock edge. It is low whenever the front end is in reset, including the
first ``reg_clk`` edges after a power-on reset.
Register writes take effect in the partitions a few ``clk_core`` cycles after
the acknowledge. The settings should be written before traffic starts. A value
written during traffic is used from the next decision that reads it.

Register map
------------

The registers are listed in the following table. Addresses are word
addresses. Unmapped addresses read 0 and ignore writes, and writes to
read-only registers are ignored. All registers return to their reset values on
a core reset, and a register reset alone leaves them unchanged.

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 20 11 13 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D534348
     - Block identifier
   * - 0x01
     - ``PULSE_LIMIT``
     - RW
     - 8
     - [3:0] pulses before a write fails. 0 runs one pulse and reads back as
       0.
   * - 0x02
     - ``SUSPEND_LIMIT``
     - RW
     - 2
     - [2:0] suspends per write. 0 never suspends.
   * - 0x03
     - ``WQ_HWM``
     - RW
     - 2
     - [2:0] bank write-queue high-water mark
   * - 0x04
     - ``T_PULSE``
     - RW
     - 8
     - [5:0] ``clk_ca`` cycles that the die programs after the last PULSE
       beat. It must match the dies.
   * - 0x05
     - ``RESUME_WAIT``
     - RW
     - 512
     - [11:0] ``clk_core`` cycles after which a suspended write resumes ahead
       of reads
   * - 0x06
     - ``STATUS``
     - RO, W1C
     - [0] 0
     - [0] protocol error, sticky, cleared by writing 1. [1] ``host_in_reset``.
       [2] all channels ready. Bits 1 and 2 have no reset value and follow
       ``host_in_reset`` and the channels' ready, so with bit 0 clear the
       register reads 0b010 after a core reset until ``host_in_reset`` falls
       and 0b100 after it.
   * - 0x07
     - ``PROT_ERR_COUNT``
     - RO
     - 0
     - [15:0] protocol errors, saturating
   * - 0x10 + c
     - ``CHAN_SUSPENDS`` c
     - RO
     - 0
     - [15:0] suspends and [31:16] resumes of channel c, saturating
   * - 0x18 + c
     - ``CHAN_FAILS`` c
     - RO
     - 0
     - [15:0] writes of channel c that failed at the pulse limit, saturating

A protocol error in the same cycle as a write of 1 to ``STATUS`` bit 0 leaves
the bit set. Unused bits read 0.

``T_PULSE`` must be at least 1. With 0, a VERIFY could be sampled before the
die has taken the last PULSE beat. The value 0 is not supported.

PHY interface
=============

Signals and clocks
------------------

Each channel drives its PHY with two forwarded clocks. ``phyN_clk_media`` (450
MHz) times the data beats on ``phyN_rdata``, ``phyN_rvalid``, ``phyN_wdata``
and ``phyN_wvalid``. ``phyN_clk_ca`` (225 MHz) times ``phyN_cmd``. Both have a
50% duty cycle. Each rising edge of ``phyN_clk_ca`` falls on a falling edge of
``phyN_clk_media``, one ``clk_core`` cycle after a rising edge of
``phyN_clk_media``. The block launches its outputs on rising edges of the
forwarded clocks and the PHY samples them on the next rising edge. The PHY
launches ``phyN_rdata`` and ``phyN_rvalid`` on rising edges of
``phyN_clk_media`` and the block samples them on the next one. The order of
the pins along the die edge is given in the integration notes (Yuma-MSCH
Integration Notes, section 4).

Commands
--------

The block drives a command on ``phyN_cmd`` for exactly one ``clk_ca`` cycle and
NOP in all other cycles. The die samples it at the next ``clk_ca`` rising
edge, called the command edge E. The command format is given in the following
table.

.. list-table:: Command format
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:21
     - Opcode. 0 NOP, 1 READ, 2 LOAD, 3 PULSE, 4 VERIFY, 7 ABORT. 5 and 6 are
       not used.
   * - 20:18
     - Bank
   * - 17:0
     - Row

Timing parameters
-----------------

The timing parameters are given in the following table. ``Tm`` is the
``clk_media`` period (2.222 ns), ``Tca`` the ``clk_ca`` period (4.444 ns,
equal to 2 ``Tm``) and ``Tc`` the ``clk_core`` period (1.111 ns, half of
``Tm``). The rising ``clk_media`` edges after a command edge E are at E +
``Tc`` + k ``Tm`` (k = 0, 1, 2 and so on), and beats are counted from the
first of them.

.. list-table:: PHY timing parameters
   :header-rows: 1
   :widths: 30 22 48

   * - Parameter
     - Value
     - Meaning
   * - Read latency RL
     - 6 ``Tm``
     - From the first rising ``clk_media`` edge after E to the launch of the
       first beat of a READ or VERIFY
   * - Burst
     - 8 beats, one per ``Tm``
     - READ, VERIFY, LOAD and PULSE
   * - Bank busy, READ, VERIFY, LOAD
     - 4 ``Tca`` from E
     - The next command to the bank is sampled at E + 4 ``Tca`` at the
       earliest
   * - Bank busy, PULSE
     - (4 + ``T_PULSE``) ``Tca`` from E
     - The bank programs for ``T_PULSE`` ``clk_ca`` cycles after the last beat
   * - Return bus spacing
     - 4 ``Tca``
     - Command edges of READs and VERIFYs at least 4 ``Tca`` apart, any banks
   * - Write bus spacing
     - 4 ``Tca``
     - Command edges of LOADs and PULSEs at least 4 ``Tca`` apart, any banks
   * - ``ABORT_WAIT``
     - 96 ``Tca``
     - From the ABORT's command edge until the die accepts commands

``ABORT_WAIT`` covers the longest operation that an ABORT can meet: a PULSE of
4 ``Tca`` with the largest ``T_PULSE`` of 63, or a READ of 3 ``Tca`` latency
and 4 ``Tca`` of beats, with margin.

READ and VERIFY
---------------

For a READ with command edge E, the PHY launches beat ``i`` (``i`` = 0 to 7),
line bits ``64i + 63`` to ``64i``, with ``phyN_rvalid`` high at the rising
``clk_media`` edge E + ``Tc`` + (6 + ``i``) ``Tm``. The block samples it at the
next rising ``clk_media`` edge. ``phyN_rvalid`` is low in cycles that carry no
beat. The beats of a line are therefore launched from E + ``Tc`` + 6 ``Tm`` to
E + ``Tc`` + 13 ``Tm``.

Two READs whose command edges are 4 ``Tca`` (8 ``Tm``) apart stream with no
idle beat, whatever their banks. The beats of the first are launched from
E + ``Tc`` + 6 ``Tm`` to E + ``Tc`` + 13 ``Tm`` and those of the second from
E + ``Tc`` + 14 ``Tm`` to E + ``Tc`` + 21 ``Tm``, and ``phyN_rvalid`` stays
high across them. The block assigns beats to commands by count, eight per
command in command order. A channel sustains one READ every 4 ``Tca`` in this
way.

A VERIFY has the timing of a READ. Its beats are pass flags, where bit 1 means
that the cell holds the loaded value. A VERIFY is sent only after the bank's
pulse time has ended.

LOAD and PULSE
--------------

For a LOAD with command edge E, the block launches beat ``i`` of the line with
``phyN_wvalid`` high at the rising ``clk_media`` edge E + ``Tc`` + ``i``
``Tm``, and the die samples it at the next rising ``clk_media`` edge. The die
keeps the line in the bank's load buffer.

A PULSE has the same beat timing. Its beats are the complement of the inhibit
mask, where bit 1 asks the die to program that cell toward its loaded value.
A PULSE never programs a cell that the write's last VERIFY passed, also when
the write was suspended and restored after that VERIFY.
The bank programs those cells for ``T_PULSE`` ``clk_ca`` cycles after the last
beat and is busy until E + (4 + ``T_PULSE``) ``Tca``.

A READ of a bank clears that bank's load buffer, and a VERIFY does not. A write
that was suspended therefore repeats its LOAD before its next PULSE.
``phyN_wvalid`` is low in cycles that carry no beat. While it is low,
``phyN_wdata`` holds the last beat sent, and a core reset clears it to 0.

ABORT
-----

ABORT ignores its bank field. From its command edge the die ends all
operations and partial bursts, drives no further read beats and ignores
write beats until a new LOAD or PULSE. It accepts commands again
``ABORT_WAIT`` ``clk_ca`` cycles after the command edge. A line whose PULSE was
ended by ABORT holds an undefined mix of old and new values.

The block sends one ABORT on every channel after each core reset, alone or at
power-on, with the same command edge on all channels. No command after the
ABORT has its command edge earlier than ``ABORT_WAIT`` ``clk_ca`` cycles after
the ABORT's. A core reset alone does not reset the dies, so beats of a burst
cut by the reset can still arrive after it. The block ignores ``phyN_rvalid``
and ``phyN_rdata`` from the start of the core reset until its scheduler is
ready, 375 ``clk_core`` cycles after the ABORT's command edge, so that these
beats are not taken as data.

Pass-through
============

``pass_out`` is ``pass_in`` delayed by two ``clk_pass`` cycles through two flop
stages. The pass-through has no handshake and shares no signal with the other
interfaces. While ``rst_pass_n`` is asserted, both stages are cleared and
``pass_out`` is 0.

Scan and test ports
===================

``test_mode`` set to 1 makes each divider's clock mux select ``clk_core``, so
all clocks of the ``clk_core`` family run at the ``clk_core`` rate, including
the forwarded clocks. ``scan_en`` set to 1 selects shift and holds the divider
counters cleared. Scan shift runs at 100 MHz with ``test_mode`` at 1.

There are 73 chains, numbered as in the following table. Chain ``k`` uses
``scan_in[k]`` and ``scan_out[k]``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 63
     - ``clk_core``
     - Partition chains, chain ``8c + k`` is chain ``k`` of channel ``c``
   * - 64 to 71
     - ``clk_core``
     - Top logic
   * - 72
     - ``clk_pass``
     - Pass-through

The ``div_clear`` registers, the divider counters and the reset synchronizers
are not in any chain. In the RTL the ``scan_out`` bits are tied low, and the
chains are stitched after placement. In functional use ``test_mode`` and
``scan_en`` are held at 0, and the value of ``scan_out`` is not specified.

Reset behaviour
===============

Each reset port is asserted asynchronously and must stay low for its minimum
length, 8 ``clk_core`` cycles for ``rst_core_n`` and ``rst_reg_n``, 4
``clk_pass`` cycles for ``rst_pass_n``, and 16 ``clk_core`` cycles with both
``rst_core_n`` and ``rst_reg_n`` low at power-on. The derivation of these
lengths is given in the specification, section 2.5. Core and register resets
that overlap by less than 16 cycles, or that lie less than two ``clk_core``
cycles apart, are allowed and restart the 16-cycle stretch of both internal
resets, which are then released 19 to 25 ``clk_core`` edges after the earlier
port rise. An overlap of L cycles, with L of 7 or more, also holds the divider
counters cleared for up to L - 6 cycles, so the forwarded clocks stop low and
restart in phase. No port accepts a transfer while the logic behind it is in
reset. The behaviour of each reset is given in the following table.

.. list-table:: Reset behaviour
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour at the ports
   * - ``rst_core_n`` alone
     - ``host_in_ready`` falls and ``host_in_reset`` rises within 3
       ``clk_core`` cycles. Flits accepted in those cycles are dropped.
       All requests in flight are dropped without a response. The write
       buffers, checkpoints, credits and register file are reset.
       ``host_out_valid`` and the credit outputs are low. ``phyN_cmd`` is NOP
       and ``phyN_wvalid`` low within 8 ``clk_core`` cycles. The
       dividers and the forwarded clocks run on in phase. After release each
       channel sends ABORT and waits, ``host_in_reset`` falls and the initial
       credits follow (section 3.7). A register access in progress completes
       as section 9 gives. The pass-through is not affected.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is low. An access in progress is lost without an
       acknowledge. A write that was in progress may or may not have taken
       effect. The register file, the host interface, the PHYs and the
       pass-through are not affected, and ``reg_clk`` runs on in phase. A
       request that is high when the front end leaves reset is taken as a new
       access, so a controller that lost an access lowers ``reg_req`` first.
       The front end leaves reset at the first falling ``reg_clk`` edge at or
       after ``clk_core`` edge 3, where edge 1 is the first ``clk_core``
       rising edge after ``rst_reg_n`` rises. A request held high through the
       reset gets ``reg_ack`` 6 ``clk_core`` edges later, which is 9 to 12
       edges after the rise.
   * - ``rst_pass_n`` alone
     - ``pass_out`` is 0. After release, ``pass_out`` follows ``pass_in`` two
       ``clk_pass`` cycles later. Nothing else is affected.
   * - ``rst_core_n`` and ``rst_reg_n`` together
     - Everything that each does alone. In addition the divider counters are
       cleared, so the forwarded clocks (``phyN_clk_media``,
       ``phyN_clk_ca``, ``reg_clk``) stop low by the 12th ``clk_core`` edge
       after both resets are asserted. The last high phase of ``phyN_clk_ca``
       and ``reg_clk`` before the stop can be one ``clk_core`` cycle long.
       The clocks restart in phase 4 cycles after both synchronizers release.
       The core and register resets then stay active inside for 16 more
       ``clk_core`` cycles. The release sequence is given in the
       specification, section 2.4.

The first transfer after each reset is accepted as follows. On the host port,
a READ sent in the cycle after the first read credit pulse is accepted. On the
register port, a request raised in the first ``reg_clk`` cycle after the front
end leaves reset is served. On the pass-through, the first ``pass_in`` value
taken after ``rst_pass_n`` rises is the one sampled at the third rising
``clk_pass`` edge after the rise, and it reaches ``pass_out`` at the fourth.

Requests that meet
==================

The following table gives the outcome wherever requests can meet on one line,
one bank or one resource, or states that the order is free. "Older" and
"younger" refer to the order in which the headers were accepted at the west
edge. Lines of different channels never meet, because each line maps to one
channel.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Read of a line with an older write to it
     - The read waits until the write has completed and returns the line as
       the write left it. This holds wherever the write is held, in the
       channel's intake, its bank queue, running or suspended. The order is
       free between the read's data and the completion of the write that it
       waited for.
   * - Read of a line with a younger write to it
     - The read returns the old line. The write does not start until the read
       has been issued to the PHY. The order of the two responses is free.
   * - Read of a line whose write is suspended
     - The write is older and the read waits. The read makes the write resume
       at once, and the write is not suspended again. The read then returns
       the line as the write left it. The order of the read's data and the
       write's completion is free.
   * - Two writes to one line
     - They share a bank and complete in arrival order. The line ends with the
       younger write's data, and the completions are presented in arrival
       order.
   * - Two reads of one line
     - Both return the same data unless a write to the line lies between them
       in arrival order, in which case the rows above apply to each. The order
       of their responses is free.
   * - A waiting read and a later read of the same bank
     - A read that waits for an older write does not hold up the bank. A
       later read of another line of the bank may be issued and answered
       first.
   * - A write that fails at its pulse limit, then a read of its line
     - The read returns a mix of old and new data, the new value in the cells
       that passed verify and the old value in the others.
   * - Reads of one bank while a write runs there
     - From the write's LOAD, reads of its bank are not issued. The write is
       suspended at its next pulse boundary when one of those reads has
       reached the bank's read queue and does not wait for a write, its
       suspend count is below ``SUSPEND_LIMIT``, its bank's write queue holds
       at most ``WQ_HWM`` writes and it has not been resumed by force.
       Otherwise the reads wait until the write completes. Reads of other
       banks go on.
   * - Suspended write with no waiting read at its bank
     - The write resumes as soon as the bank's read queue holds no read that
       is free to issue. A read still in the channel's intake does not hold
       off the resume. Reads of the bank may be issued while the write
       restores its checkpoint and fetches its line. Once the line is ready
       to LOAD, reads of the bank are held until the LOAD has been sent.
   * - Suspended write under continued reads
     - Reads of the bank go before reads of the channel's other banks, so
       that the bank's queue empties and the write resumes. The write resumes
       by force when its bank's write queue holds more than ``WQ_HWM`` writes
       or after ``RESUME_WAIT`` ``clk_core`` cycles. It is then not suspended
       again, and the reads of its bank wait at most until it completes.
   * - One checkpoint slot
     - A bank has at most one started write, so each slot serves one write at
       a time. A save is written before its restore is read, because both
       travel in one channel's order.
   * - Responses of different banks or channels
     - The order is free. Reads of one channel may return out of order.
   * - Credit exhaustion
     - A host without a credit for a channel and class waits for a pulse. The
       other class of that channel and the other channels go on at full rate,
       and ``host_in_ready`` does not fall because of it.
   * - A host that breaks the credit rule
     - The request is a protocol error (section 3.6). It is dropped with its
       data flits, and nothing else changes.
   * - Register access during a core reset
     - The access waits without an acknowledge and completes once the register
       file leaves reset. A read returns the reset value, and a write takes
       effect after the reset. An access that the register file answered
       before the core reset reached it is acknowledged within one ``reg_clk``
       cycle of the assertion with that answer, and a write so acknowledged is
       undone by the reset.
   * - Register access during a register reset
     - The access is lost without an acknowledge (section 8).
   * - Egress back-pressure (``host_out_ready`` low)
     - The egress flit is held. The return buffers and the partitions' up
       FIFOs fill, and the partitions stop issuing reads for which they have no
       room. Reads still leave the intakes for their bank queues, and their
       credits return. Saves and restore requests of a channel wait behind its
       earlier flits. No response is lost, and the rows above still hold.
   * - LOAD fetch against a write-buffer write
     - The write into the write-buffer SRAM goes first and the fetch waits. A
       fetch never reads a line before its data is written, because the data
       flits go down the bus ahead of their header. A line is freed only when
       its write completes, so a repeated fetch after a resume reads the same
       data.
