=======================
Yuma-MSCH Design Review
=======================

.. sectnum::

Plan review
===========

The plan was checked against the requirements by working concrete cases
through it, in reviews kept apart from its writing. A fault is listed only
where a failing case shows it. The plan was fixed before design work
started. The findings are listed in the following table, with the test or run
that covers each. Testbench runs are named as in the specification, section
13.1, and model runs by the model and the switch that ``make model`` sets
(section 13.2). A switch puts back the rule as it stood before the fix, and the
run passes only when the model then finds the counterexample.

.. list-table:: Plan review findings
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Read credits came back when a read reached its channel. With bank 5 of
       channel 2 held by a write at its suspend limit, the host could keep
       sending reads to bank 5. Once its queue and the intake were full, the
       next read waited on the down bus and all eight channels stopped. Writes
       failed the same way, with 32 credits against a four-entry bank queue.
     - High
     - A read credit comes back when the read leaves the intake for its bank
       queue, and each intake is as deep as its class's credits. A write
       credit also reserves a write-buffer line and comes back at completion.
       The write intake holds 32 headers.
     - ``test=credits``. ``make model``, ``msch_msg`` with
       ``EARLY_RD_CREDIT``.
   * - 2
     - Writes A to E filled bank 1's queue, so W(X) for bank 3 waited in the
       write intake behind W(E). R(X) passed through the read intake, found
       bank 3's write queue empty and returned the old line.
     - High
     - A read is compared with every write that the channel holds, in the
       intake, queued, running or suspended, and is blocked while an older one
       is to its line.
     - ``test=sameline``. ``make model``, ``msch_msg`` with
       ``WAIT_SKIPS_INTAKE``.
   * - 3
     - Bank 2 ran W1(Y) with W2(X) queued when R(X) arrived. R(X) suspended W1
       and then waited for W2, which waited for W1, which waited for the
       bank's reads. A read to the line of a suspended write hung the bank the
       same way, or read a half-programmed line.
     - High
     - A blocked read neither triggers a suspend nor holds off a resume. A read
       that matches a suspended write resumes it at once. Resume is due when
       the bank has no read that can issue, and a write keeps its queue entry
       until it completes.
     - ``test=sameline``. ``make model``, ``msch_pipe`` with
       ``PLAN_SUSPEND_RULES``.
   * - 4
     - With a down-bus stage in every column and four partition registers
       before the command register, channels 3 and 7 took 13 to 14 cycles
       from acceptance to the command pins.
     - High
     - Exactly two down-bus stages reach every column, an empty intake and
       queue pass a read straight through, and the scheduler loads the
       ``clk_ca`` command register directly. The worst case is 10 cycles.
     - ``test=latency``, which measures 10 cycles on every channel
   * - 5
     - The PHYs and the management controller got data on divided clocks but
       no clock or phase. With a phase error of one ``clk_core`` cycle, a
       ``clk_media`` output kept 0.11 ns instead of 1.16 ns, and the register
       and command paths went negative.
     - High
     - Each channel forwards ``clk_media`` and ``clk_ca`` and the top forwards
       ``clk_reg``, as 50% duty generated clocks on the ports. The data is
       timed against them at the pins.
     - The forwarded-clock phase monitor of every testbench run, and the
       divider-phase simulation on the RTL and the netlists, which reads the
       forwarded clocks at the pins. Their edges at the pins at SS and FF
       are reported from flat timing (``make check-crossing-skew``). Sign-off
       timing of these interfaces in ``func`` mode at both levels is still to
       come.
   * - 6
     - At the throughput target each ``clk_ca`` READ slot was used. A
       running write's VERIFY, which needs the same return beats, never
       issued. Reads to that bank waited over 500 cycles.
     - Medium
     - While a bank has a waiting read, its write's next VERIFY ranks with that
       read, ahead of reads to other banks. A VERIFY passed over in 8
       ``clk_ca`` cycles with its bank free also takes that rank (finding 39).
     - ``test=sameline``, which bounds the wait of reads to the writing bank
       and the time to complete the write; ``test=write_under_reads``
   * - 7
     - The registers that carry ``div_clear`` were ordinary scan flops. During
       shift they held pattern bits, and each divider was cleared in a
       different cycle after ``scan_en`` fell.
     - High
     - The ``div_clear`` registers and the divider counters are kept out of
       the chains and hold the counters cleared during shift.
     - The divider-phase simulation (``make sim-dividers``) after a random
       load through the longest chain, entered at a random divider phase, on
       the RTL and on the netlists of both levels. ``test=reset_all`` returns
       from a scan shift on RTL.
   * - 8
     - ``div_clear`` followed the core reset, so a core reset alone stopped
       ``clk_reg`` under a live register front end and shifted its phase on
       release.
     - High
     - ``div_clear`` is asserted only while the core and register resets are
       both asserted, and while ``scan_en`` is 1. A reset of one domain alone
       leaves every divider running.
     - ``test=reset_core``, ``test=reset_reg``, with the forwarded-clock
       phase monitor, and the divider-phase simulation, which holds each port
       reset alone and checks all nine dividers at the pins and inside
   * - 9
     - A host holding 12 of 32 write credits for channel 2 got 32 more after a
       core reset alone, and its 33rd write overran the write buffer or
       blocked all channels.
     - High
     - ``host_in_reset`` is high during a core reset and until the block
       starts to return the initial credits, and the host then discards its
       credits and outstanding tags. A core reset drops the requests in
       flight.
     - ``test=reset_core``
   * - 10
     - Over an SRAM only M6 is free to the top (about 730 tracks, fewer after
       straps), while the pass-through, down bus and up bus need about 850.
       The pass-through had been put on M7, which runs north to south.
     - High
     - The spine is sized by track count, with M2, M4 and M6 corridors beside
       the SRAMs, and the pass-through runs on M4 and M6.
     - The top routed globally with no overflow after its clock tree and
       hold repair (run top_grt_2) and in detail with no router violation
       (run top_route_1).
   * - 11
     - The top's utilization counted the partitions' cells, while the tools
       count each partition as a macro. The planned die read 77% against 52%.
     - High
     - The top's utilization is the tools' figure: standard cells, taps, SRAMs
       and partition outlines over the top's core area.
     - The top's floorplan script sizes the die by this definition, 52.0% at
       the floorplan (run top_cts_5). The own utilization check
       (``make check-utilization``) reads 51.3% at placement entry and 53.5%
       in the signed-off top's final layout (run top_eco_6).
   * - 12
     - The partition views refer PHY paths to the ``clk_core`` pin.
       Multicycles only from ``clk_core`` left every PHY input with 0.044 ns,
       and counting them on the capture clock widened the ``clk_ca`` window to
       14.4 ns.
     - High
     - Multicycles are stated in both directions, setup 2 and 4 and hold 1 and
       3 with ``-start`` from ``clk_core``, and setup 2 and hold 1 with
       ``-end`` into ``clk_core``.
     - Not yet covered. The flat timing script (``make check-flat-timing``)
       ran only on estimated parasitics of the tree databases; a routed top
       is still to come.
   * - 13
     - A resume could read a checkpoint slot before its save was written,
       depending on how the restore request was routed.
     - Low
     - A restore is issued only after the save of that slot has been written.
       Both travel in one channel's up-bus order.
     - ``make model``, ``msch_msg`` with ``RESTORE_SIDEBAND``
   * - 14
     - The locked cell ceilings (50,000 for the partition, 30,000 for the top)
       are twice the estimates.
     - Not adopted
     - The ceilings are set at twice each estimate on purpose, because
       synthesis settings alone move the count by half. The size is held by
       the sizing parameter and by the outline, which joins the limits at RTL
       freeze. ``RD_QUEUE_DEPTH`` is 3, and a quick mapping gives 26,152 cells
       for the partition and about 24,250 for the top's own logic.
     - Not yet covered. The sign-off cell count at each level is still to
       come.

Second review
=============

The port, reset and scheduling rules were reviewed in the same way once they
had been written. The cases found are listed in the following table.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 15
     - A read waited in the read intake or its bank queue while a younger
       write to its line started. The LOAD and PULSE changed the line first,
       and the read returned a half-programmed line.
     - High
     - A write does not start while the channel holds an older unissued read
       of its line. The rule is checked when the write takes an engine slot.
     - ``test=sameline``. ``make model``, ``msch_msg`` and ``msch_pipe``
       with ``NO_WRITE_START_RULE``.
   * - 16
     - Initial credits were pulsed while ``host_in_reset`` was still high. A
       host that clears its counters during ``host_in_reset`` lost them, and
       one that kept counting added them to stale credits.
     - High
     - ``host_in_reset`` falls before the first initial credit, and the host
       holds its counters at zero while it is high.
     - ``test=reset_core``, ``test=reset_all``
   * - 17
     - A power-on reset cleared the dividers, which stopped the divided
       clocks. The synchronous resets of the ``clk_media``, ``clk_ca`` and
       ``clk_reg`` domains then saw no edge and never acted.
     - High
     - The core and register resets are held for at least 16 ``clk_core``
       cycles after ``div_clear`` falls, which gives more than two ``clk_ca``
       and ``clk_reg`` edges.
     - ``test=reset_all``. ``make sim-reset`` (four-state, RTL), from
       unknown values with both reset ports low from time zero. The
       divider-phase simulation, in which every ``clk_media``, ``clk_ca`` and
       ``clk_reg`` pulse while ``div_clear`` holds a counter at power-on must
       find its registers in reset and leave them unchanged.
   * - 18
     - A suspended write starved while reads kept arriving at its bank. Its
       write credit never came back, and the channel's writes stopped.
     - High
     - The write resumes by force when its bank's write queue passes the
       high-water mark or after ``RESUME_WAIT`` cycles. It is then not
       suspended again, and its VERIFY ranks with reads.
     - ``test=sameline``, ``test=writes``. ``make model``, ``msch_pipe``
       with ``NO_FORCED_RESUME``.
   * - 19
     - After a core reset alone, the PHY could still hold a partial burst or a
       pulse in progress, and read beats of a cut burst could arrive after the
       reset.
     - High
     - Each partition sends ABORT after each core reset, sends no other
       command before the ABORT wait is over, and ignores read beats until
       its scheduler is ready near the end of the wait. Initial credits are
       returned only after every partition is ready.
     - ``test=reset_core``, in which beats of a cut VERIFY arrive before the
       ABORT

Clock budget review
===================

After the first full pass the clock distribution and its budget were
redesigned (specification, sections Clock distribution and Budgets). The new budget
was reviewed in the same way before its runs. The findings are listed in the
following table.

.. list-table:: Clock budget review findings
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 34
     - The first budget let ``clk_core`` registers reach 270 ps from the
       partition pin and divided-clock registers 340 ps. A partition with its
       first-pass divided trees (337 and 325 ps) and ``clk_core`` rebuilt to
       227 to 270 ps has 110 ps of crossing skew, and raising ``clk_core`` to
       meet it gives 620 ps of flat insertion against 595 ps.
     - High
     - Every register of ``clk_core``, ``clk_media`` and ``clk_ca`` lies in
       one window from the partition pin, at most 260 ps late with a spread
       of at most 60 ps, crossing registers included.
     - Crossing-skew report per partition (``make check-crossing-skew``)
       and the flat clock check, at SS and FF on the routed design. Partition
       window at the tree and global route: run chan_clock_1.
   * - 35
     - With the top's own registers and SRAM pins bounded to 50 ps of the
       partitions' mean, a down-bus stage at 672 ps launching into an intake
       register at 786 ps met the bound and gave 114 ps of skew.
     - High
     - Every sink is bounded by a window. The eight partition pins lie within
       15 ps, each partition's registers within 60 ps, and the top's own
       sinks within the partitions' flat span to 10 ps, which gives at most
       95 ps through the hierarchy. The top's own trees and SRAM branches are
       rebuilt to it.
     - Flat clock check and flat hold at FF on the down and up buses. Trial
       trunk: run top_clock_1.
   * - 36
     - The trunk was planned on M7, which runs north to south, while about
       90% of each branch runs east to west and only M6 crosses an SRAM. A
       wire estimate on M7 also understates the M6 runs.
     - High
     - The east-west runs stay on M6 along the spine's middle line, on about
       ten reserved tracks with a rule of double width and spacing, and only
       the drops to the partition pins use M7. The tree builder estimates on
       M6.
     - Trial trunk's insertion at the eight partition pins at global route
       (run top_clock_1), then the flat clock check.
   * - 37
     - With the counters at the partition pin, a counter is clocked about
       295 ps after the top port while the ``div_clear`` register that feeds
       it is clocked at 450 to 550 ps, a pair 155 to 255 ps apart.
     - Medium
     - Only the clock gate and the bypass mux sit at the pin. The counter
       drives the gate's enable as an ordinary balanced sink, and the
       forwarded clocks come from toggle flops that are also ordinary sinks.
       The top's ``clk_reg`` divider takes the same form.
     - Divider-phase simulation on the RTL and the final netlists, the flat
       clock check, and sign-off timing of the forwarded clocks. Partition
       tree: run chan_clock_1.

Later findings
==============

Faults found later, while the testbench, the RTL and the flow were run
against the specification, are listed in the following table in the same
form.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 20
     - ``clk_ca`` rises on a falling ``clk_media`` edge, so no rising
       ``clk_media`` edge falls on a command edge E. The PHY beat timing
       counted from E named no edge, and the block and a PHY could place the
       beats one ``clk_core`` cycle apart.
     - Medium
     - Beats are counted from the first rising ``clk_media`` edge after E. A
       LOAD or PULSE beat ``i`` is launched at E + ``Tc`` + ``i`` ``Tm``,
       and a READ or VERIFY beat ``i`` at E + ``Tc`` + (6 + ``i``) ``Tm``.
     - Every testbench run with PHY traffic, through the die model's timing
       checks
   * - 21
     - At power-on, ``div_clear`` stopped the divided clocks a few cycles
       after both resets were asserted. The register front end had not yet
       seen a ``clk_reg`` edge in reset, so ``reg_ack`` stayed high from an
       access before the reset and was seen at the first ``reg_clk`` edge
       after it, with no request.
     - High
     - ``div_clear`` is raised only 8 cycles after both resets are asserted,
       so every divided-clock register sees two of its clock edges in reset
       before its clock stops from a zero start. From any start, a reset
       synchronizer on ``clk_reg`` holds ``reg_ack`` low from ``rst_reg_n``.
     - ``test=reset_all``, which also requires the dividers to be stopped by
       cycle 15 of a 16-cycle power-on, run also from all-ones and random
       start states (specification, section 13.1).
   * - 22
     - A steady stream of reads to a bank starved its resumed write. The
       write's LOAD ranks last and the bank was never free at a pick. A bank
       with a suspended write also got only one read in eight, so the write
       resumed on its timer with reads still waiting.
     - High
     - A write that is ready to LOAD holds reads off its bank until the LOAD
       is sent. Reads to a bank whose write is suspended go before reads to
       other banks.
     - ``test=sameline``
   * - 23
     - With both reset ports low from time zero, the four-bit delay counter
       that stops the dividers started unknown and stayed unknown, and so did
       ``div_clear`` and all nine divider counters in a four-state
       simulation.
     - Medium
     - The delay is an eight-bit shift register filled with ones during the
       power-on, which reaches a known value from any start.
     - ``make sim-reset`` on the RTL, in CI
   * - 24
     - Synthesis put clock gates on registers of ``clk_media``, a clock made
       by a register. In the gate-level bench the gate's latch took the new
       enable, and reads returned wrong data.
     - High
     - Synthesis gates only registers on a clock port.
     - Sign-off gatesim on the synthesized and the final netlist, 24 of 24
       runs (run chan_route_4)
   * - 25
     - Synthesis merged the words of register arrays into wide cells named
       after their first element, and recoded two state machines. The
       sign-off RTL comparison found 3,439 registers unmatched and 283 RTL
       registers without a partner.
     - Medium
     - Arrays are mapped to one register per element before synthesis, state
       machines keep their encoding, and each flop is named after the bit
       that it drives.
     - Sign-off ``rtl`` and ``equiv`` (run chan_route_4)
   * - 26
     - The clock balance made a copy of the divider counter in the layout for
       the scheduler's phase inputs. The equivalence proof could not pair the
       copy with an RTL register, and the counter sat on the clock port net.
     - Medium
     - The RTL held the copy (``phase`` in ``msch_clkdiv``), kept out of the
       scan chains, and the layout clocked the counter from a buffer on the
       port net. With the gated divider of finding 37 the counter is an
       ordinary sink on the tree, ``ca_phase`` is the counter itself, and the
       copy is gone.
     - Sign-off ``equiv``, ``rtl`` and ``clocks`` (runs chan_route_4 and
       chan_clock_1)
   * - 27
     - Gate-level runs start from random register values. RTL assertions in
       the top fired on the first edges, before any reset, and stopped the
       runs from two of the three random starts.
     - Low
     - Every assertion waits until a core reset has been seen.
     - Sign-off gatesim, seeds 1 to 3 and all ones (run chan_route_4)
   * - 28
     - The scan restitch walked each chain from SI pin to SI pin and stopped
       at a buffer on a scan hop. Chain 6 lost its last 37 flops, which hung
       off the buffer.
     - High
     - The walk follows buffers and fails when a chain forks or stops short
       of its scan output. Idle buffers are removed after the reorder.
     - ``make sim-scan`` on the final netlist, which found the fault (run
       chan_route_4), and the restitch's own error
   * - 29
     - Synthesis merged the RTL's eight per-partition ``rst_n`` registers into
       one flop, and the nine ``div_clear`` copies into another, so each drove
       all eight partitions across the die. After the tree, ``rst_n`` into
       ``u_chan7`` missed setup by 74 ps.
     - Medium
     - The top's floorplan step copies each register and its output inverter
       back for every partition before the scan swap, and placement puts each
       copy beside its partition.
     - Top setup after the tree and at global route (run top_route_2);
       sign-off ``rtl`` and ``equiv`` on the top
   * - 30
     - The top's gate-level runs model each partition by its RTL. The
       partition's crossing checks fired on the first edge, before any reset,
       and stopped every run.
     - Low
     - The partition's checks wait until a reset has been seen, as the top's
       do.
     - Top sign-off gatesim, 24 of 24 runs on the synthesized netlist
   * - 31
     - A partition ECO that added one buffer had to route again, and the
       detailed router stopped on scan-enable pins of untouched flops that
       had no access point beside the existing wires (DRT-1231).
     - Low
     - The ECO fixes setup and slew by threshold swaps, which keep every
       wire. A session that must route repeats with the nets of such pins
       routed afresh.
     - Run chan_eco_1 (15 swaps, no wire changed, sign-off pass)
   * - 32
     - The routed top kept 1,282 pins over the slew limit, setup and hold
       misses. An ECO that timed the stored global routes stopped in
       ``repair_design`` on a net whose route tree it could not rebuild
       (RSZ-0074), and a detailed route of only the 10,731 touched nets among
       the standing wires converged slowly and then stopped on a broken
       connectivity check (DRT-0206).
     - Medium
     - Closed on a routed top. The top ECO (``make top-eco``) times the
       routed extraction, with the placement estimate for the nets it
       changes, and repairs at each corner and mode in a session of its own.
       Its 1,728 cells of run top_eco_1 made the whole top's detailed route
       converge slowly (2,898 violations after 11 passes); it now runs in
       rounds and routes only the nets it touched among the standing wires,
       and is part of ``make signoff``. Eight rounds on run top_route_8
       (runs top_eco_4 and top_eco_6, at five commits) gave SIGNOFF PASS at
       the top; no rebuild from one commit has run it yet.
     - Run top_eco_1 (route stopped); runs top_eco_4 and top_eco_6 (sign-off
       pass on the eighth round)
   * - 33
     - The partition rebuilt from a clean checkout differed from the
       signed-off one (a check-only RTL edit moved the ABC mapping by 40
       cells), and its ECO, which repaired hold with no margin and slew by
       threshold swaps alone, left hold at -3.9 ps and 25 to 38 pins over
       the slew limit at sign-off.
     - Medium
     - The ECO repairs slew with ``repair_design`` ahead of the swaps and
       hold with 10 ps of margin. Slack then passed, but one net made by the
       slow session's repair got no guides from the incremental global
       route and was left open. The changed nets are now routed by a full
       global route, the ``scan_en`` tree is repaired with its case lifted,
       and a route check fails on any net whose pins its wires do not join.
     - Runs rebuild_1 and chan_eco_2
   * - 38
     - Under egress back-pressure a partition granted a write completion the
       up FIFO in a cycle between the two halves of a read of its channel,
       and ``host_out`` showed read half 0, the completion and then half 1
       (channel 3, write tag 112 between the halves of read tag 115).
     - Medium
     - No engine message enters the up FIFO from a read's first half until
       its second half, which follows 8 cycles later into space reserved at
       the READ.
     - ``test=read_halves``; the scoreboard checks the halves' order in every
       run
   * - 39
     - Under the sustained read workload on banks 0 to 6, a write to bank 7
       got its LOAD and first PULSE and then no VERIFY until the reads had
       ended. Rank 1 covered only a write
       whose own bank had a waiting read, and the reads of other banks took
       the return beats in every cycle in which they came free.
     - High
     - A VERIFY passed over in 8 ``clk_ca`` cycles with its bank free takes
       rank 1. Its command edge then comes at most 19 + ``T_PULSE``
       ``clk_ca`` cycles after its PULSE's (specification, section "Issue
       priority").
     - ``test=write_under_reads``; the die model checks the bound in every
       run. ``make model``, ``msch_pipe`` with ``NO_VERIFY_AGE``
   * - 40
     - Both levels' constraints put ``clk_ca``, ``phy_clk_ca``, ``clk_reg``
       and ``reg_clk`` at time 0 with ``clk_media``, while the dividers raise
       them one ``clk_core`` cycle after ``clk_media``. A ``clk_media`` to
       ``clk_ca`` path would have been timed over 2.222 ns instead of
       1.111 ns, and the hand-off SDC gave the forwarded ``clk_ca`` one
       ``clk_core`` period early.
     - Medium
     - The ``clk_ca`` family and ``clk_reg`` take edges {3 4 11}, the
       forwarded ``clk_ca`` and ``reg_clk`` {3 7 11}, in both levels' SDCs,
       the partition views and the flat check. The PHY multicycles keep their
       relations, since both sides moved by whole ``clk_core`` periods.
     - ``report_clock_properties`` on the synthesized netlists of both
       levels (not kept as a check); the divider-phase simulation, which
       reads the same phases at the pins
   * - 41
     - The crossing skew was judged only at the partitions' ``clk_media`` and
       ``clk_ca`` registers. The top's ``clk_reg`` registers, which exchange
       data with ``clk_core`` registers of the register file, were not paired,
       and one routed top had them 50 to 147 ps ahead of the top's
       ``clk_core`` registers (run top_route_7).
     - Medium
     - The flat check pairs every top ``clk_reg`` register with the
       ``clk_core`` registers joined to it, both ways, against 100 ps at SS
       and FF. The top's tree aims the ``clk_reg`` gate at the middle of its
       partners' span and trims it again on the global routes.
     - ``make check-crossing-skew`` and its failing case; the first layout
       with the trim is run signoff_3
