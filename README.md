# Yuma-MSCH

Yuma-MSCH is the eight-channel media scheduler of a hybrid persistent-memory
module controller. It sits between the host link controller and eight
nonvolatile-media PHYs, queues requests per bank, issues reads first, suspends
a write in program when a read reaches its bank, keeps the write's progress in
a checkpoint store and resumes it later. It is built in ASAP7 at 900 MHz as two
hardened levels: the channel partition `msch_chan`, placed eight times, and the
top `yuma_msch` with the host interface, write buffers, checkpoint store,
egress, register port, a 288-bit pass-through and ten 64x256 SRAMs.

![Routed partition after its ECO, run signoff_3 (its sign-off run passed)](runs/images/msch_chan_signoff_3.png)

![Routed top after its fifth ECO round, run signoff_3 (its sign-off run passed; the flat timing fails)](runs/images/yuma_msch_signoff_3_eco_5.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The requirements count it signed off when one
`make signoff` from a clean checkout gives SIGNOFF PASS at both levels and
the project's checks pass; no such run has ended.

- `make signoff` from a clean checkout of ae7c1c5 stopped, on two machines,
  in the top's fourth ECO round (flow variant `eco_4`): one session of
  top_eco.tcl exited with an error. The top had no sign-off run from that
  build, and `make sim` and `make checks-bad` failed on the missing top
  netlist and figures. The session's log is not at hand, so the cause of
  the stop has not been read (signoff/pending, row `make-signoff`). Since
  then the top's tree step keeps its column branches off the trunk taps'
  nets (the partition pins had spread by up to 51.5 ps), the partition views
  carry the 5% OCV in their inputs' check values (the gap behind the
  flat-timing miss below), and an ECO route retry finds a listed partition
  pin written with escaped brackets. Run rebuild_5 (runs/rebuild_5.rst)
  ran `make signoff` with them, its partition at ae7c1c5 (sign-off passed
  with the figures of runs/signoff.csv) and its top at f681c33; the end of a
  working session stopped the top in its detailed route, and the build
  folder was lost, so no top layout came from it. Run rebuild_6
  (runs/rebuild_6.rst) runs `make signoff` from a clean clone of 733bcdf;
  when this was written its partition had repeated rebuilds 4 and 5 pass by
  pass through its detailed route and its ECO route, and its top had not
  started.
- The last finished layout of the present RTL and constraints is run
  signoff_3's (runs/signoff_3.rst). Its partition passed
  `signoff run signoff/msch_chan.toml --record` at commit 9491295 (SIGNOFF
  PASS, 27 checks; setup +14.4 ps at SS, hold +9.9 ps at FF), and again when
  built from one commit in rebuild 4 at be912f3. Its top, on the fifth ECO
  round (ECO at 23124c3), passed `signoff run signoff/yuma_msch.toml
  --record` at be912f3 (SIGNOFF PASS, 29 checks; setup +22.7 ps at SS, hold
  +2.2 ps at FF, routing and DRC clean in every window). On that layout the
  project's own flat timing through both levels fails setup by 1.2 ps at SS
  on one path (signoff/pending, row `check-flat-timing`); `make sim`,
  `make sim-scan-bad`, `make views` (with `make check-views`), `make
  checks-bad` and every other check of `make checks` passed on it.
- runs/signoff.csv holds the figures that those two sign-off runs recorded.
  The top's figures there are of that layout, not of a clean build.

Release 1.0 waits for a design with nothing open.

Run signoff_3's layout did not come from one `make signoff` at one commit.
The partition's stages ran from a clean clone of a218701, with the swap
stage of 9491295; the top's flow to its routed database ran at c74b853, and
its ECO rounds, each on the one before, at 8af187c (rounds 1 and 2), 4b59705
(round 3), 7bec150 (round 4) and 23124c3 (round 5), all in one build folder.
That folder, with every database of the run and the hand-off views written
from round 5, was lost with the machine after the runs above; the top's
layout stands as its run record, its pictures and its recorded figures. The
partition was built again from one commit (be912f3) in rebuild 4
(runs/rebuild_4.rst): its route, ECO and swap stage gave the same figures
pass by pass, and its sign-off run with `--record` gave SIGNOFF PASS,
27 checks, and left runs/signoff.csv unchanged.

The RTL and constraints of review findings 38 to 41, which this layout is
the first to carry:

- The up FIFO holds engine messages from a read's first half until its
  second, so no other flit of the channel leaves between the two halves
  (`test=read_halves`).
- A VERIFY passed over in 8 `clk_ca` cycles with its bank free takes rank 1,
  so its command edge comes at most 19 + `T_PULSE` `clk_ca` cycles after its
  PULSE's under any read load (`test=write_under_reads`).
- `clk_ca`, `clk_reg` and the forwarded `phyN_clk_ca` and `reg_clk` rise one
  `clk_core` cycle after `clk_media` in both levels' SDCs, the partition
  views and the flat check.
- The flat check pairs the top's `clk_reg` registers with the `clk_core`
  registers joined to them, and the top's tree balances `clk_reg` against
  those partners.

`test=read_halves` and `test=write_under_reads` are runs of both levels'
bench, which the sign-off command runs on the synthesis netlist and on the
final netlist as well as on the RTL; both sign-off runs above passed them.
Each fails on the RTL before its mend (runs/signoff_3.rst, sixth working
session).

The RTL is frozen (see below).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run record under [runs/](runs/) that made it.
"Round 5" is the fifth ECO round of the top in run signoff_3, whose sign-off
run passed; its partition is run signoff_3's partition, whose sign-off run
passed too (see Status for why the design is not signed off). The bench,
coverage and mutant figures are of the present RTL.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Both levels from one clean build | one `make signoff` with SIGNOFF PASS at both levels and the scripts passing | **fail**: from a clean checkout it stopped in the top's fourth ECO round (`eco_4`), on two machines; no sign-off of the top | `make signoff`, ae7c1c5 |
| Sustained read throughput | at most 2.0 clk_core cycles per line | 2.000 | `make function` (sign-off bench on RTL), e4d4fc5 |
| Idle-bank read latency | at most 12 clk_core cycles | 10 | `make function` (sign-off bench on RTL), e4d4fc5 |
| VERIFY after its PULSE under reads | at most 19 + `T_PULSE` clk_ca cycles (specification, section "Issue priority") | at most 23 clk_ca cycles in `test=write_under_reads` (bound 27 at the reset `T_PULSE` of 8); the die model checks the bound in every bench run | `make function`, e4d4fc5 |
| Partition cells | about 25,000 (ceiling 50,000) | 28,013 at synthesis, 31,765 placed in the final layout | signoff_3 (sign-off report) |
| Partition utilization | 58% at placement entry | 52% at entry (4,302 um2), 60% routed before the ECO (1,904 hold buffers), 59.7% in the final layout (4,894.0 um2); `make check-utilization` 52.1% at entry | signoff_3 (floorplan, routed log, sign-off; `make checks` on round 5) |
| Partition setup and hold, extracted | no negative slack | setup +14.4 ps (SS), hold +9.9 ps (FF), both modes (sign-off) | signoff_3, sign-off at 9491295; the same in rebuild_4 at be912f3 |
| Partition clock skew and insertion | 80 ps; 595 / 714 ps through both levels | 31.3 ps, 211.5 ps mean at SS (partition alone, sign-off extraction) | signoff_3, sign-off at 9491295 |
| Partition clock window, pin to every register | at most 260 ps, spread at most 60 ps | 198.8 to 227.8 ps at SS (spread 29.0 ps), 128.1 to 155.2 ps at FF (spread 27.1 ps), flow extraction | `make chan-clocks`, rebuild_4 (be912f3) |
| Partition crossing skew | 80 ps within the partition | 21.6 ps at SS (`clk_core` to `clk_media`), 24.5 ps at FF (`clk_media` to `clk_core`), partition alone, flow extraction | `make chan-clocks`, rebuild_4 (be912f3) |
| Crossing skew per partition instance, flat | 80 ps in the partition, 100 ps through the hierarchy | all 8 instances pass at SS and FF; worst 63.8 ps through the hierarchy (`u_chan7`) | `make checks` (check-crossing-skew), signoff_3 round 5 |
| Crossing skew of the top's `clk_reg` registers against their `clk_core` partners | 100 ps | -18.2 and -7.2 ps at SS, 25.8 and -25.2 ps at FF (pairs from and to `clk_reg`) | `make checks` (flat timing), signoff_3 round 5 |
| Top trunk, port to the eight partition pins | at most 300 ps at SS, extracted; within 15 ps | 299.0 to 300.1 ps at the tree step (placement parasitics), not yet read extracted; 298.2 to 299.0 ps at the tree step of run signoff_3, not read on its routed rounds | `top_clock_trunk.tcl`, rebuild_5 at f681c33; signoff_3 at c74b853 |
| Skew through the hierarchy, clk_core | at most 100 ps (budget 95 ps) | 93.6 ps at SS, 70.1 ps at FF (flat, sign-off extraction) | `make checks` (check-clocks), signoff_3 round 5 |
| clk_core insertion through both levels | 595 ps | 493.4 ps at SS (flat, sign-off extraction) | `make checks` (check-clocks), signoff_3 round 5 |
| Flat timing through both levels, both modes, SS and FF | no negative slack | **fail**: setup -1.2 ps at SS in functional mode (total -2.4 ps) at `u_chan1/mask[251]`; hold +16.6 ps at SS and +1.2 ps at FF in functional mode, +15.6 and +1.3 ps in shift mode | `make checks` (check-flat-timing), signoff_3 round 5 |
| Top setup at global route | no negative slack | -6.3 ps at SS after repair (5 `clk_core` endpoints, TNS -9.8 ps, and one `clk_pass` endpoint at -6.3 ps) | signoff_3, c74b853 |
| Top global route | no overflow | no overflow, 10 extra iterations | signoff_3, c74b853 |
| Top detailed route | no violation | routed base: 0 after 17 passes (1 h 51 min, 7 threads); round 5's route of 102 nets: 0 after 6 passes (55.8 min, 6 threads) | signoff_3 at c74b853 and round 5 at 23124c3 |
| Top setup and hold, sign-off | no negative slack | setup +22.7 ps at SS (`u_spine_dn.west_data[251]` to `u_chan1`), +145.6 ps at TT, +192.0 ps at FF; hold +2.2 ps at FF (`u_spine_dn.west_data[130]` to `u_wbuf4.u_sram.u_ram`), +16.6 ps at SS; both modes | signoff_3 round 5 (23124c3), sign-off at be912f3 |
| Top electrical and clocks, sign-off | Liberty's and the SDC's limits | pass, every item (electrical 13 of 13, clocks 19 of 19) | signoff_3 round 5, sign-off at be912f3 |
| Top routing, DRC and LVS, sign-off | clean | routing passes every item (no spacing violation at the trunk); DRC passes 3 of 3 items in all windows; LVS passes | signoff_3 round 5, sign-off at be912f3 |
| Top power and IR drop, sign-off | IR at most 2% | 140.26 mW on the workload; static IR drop 0.99% on VDD | signoff_3 round 5, sign-off at be912f3 |
| Partition DRC and LVS | clean | clean | signoff_3, sign-off at 9491295 |
| Partition power and IR drop | IR at most 1% | 5.875 mW on the workload, 0.29% | signoff_3, sign-off at 9491295 |
| Static IR drop, both levels added | 3% | 1.393% (0.291% + 1.102%) | `make checks` (check-ir), signoff_3 round 5 |
| SLVT share | at most 32% of cells | partition 12.6%, top 3.8% (2,402 of 64,042) | `make checks` (check-vt), signoff_3 round 5 |
| Top cells of its own logic | about 15,000 (ceiling 30,000) | 33,949 at synthesis (run top_route_2, 96ee7c7); 34,679 in the sign-off record of round 5 | top_route_2; signoff_3 round 5, sign-off at be912f3 |
| Top utilization | 52% at placement entry | 51.3% at entry | `make checks` (check-utilization), signoff_3 round 5 |
| Four-state reset, divider phase, divided-clock pulses under `div_clear` | no unknown control output; nine dividers in phase at the pins and inside; at power-on each pulse in reset and no register changed | RTL and round 5's netlists: reset 22 of 22, dividers 66 of 66 | `make sim`, signoff_3 round 5 |
| Scan flush, final netlists | every chain | partition 17 of 17, top 148 of 148 (73 chains), round 5's netlists; `make sim-scan-bad` fails on its case; partition 17 of 17 again in rebuild_4 | `make sim`, `make sim-scan-bad`, signoff_3 round 5; `make sim-scan SIM_SCAN_LEVELS=chan`, rebuild_4 |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% (28 of 30) and 100%, top 100% and 100% | `make mutants`, cc150ec |
| Hand-off views | every view present and whole, partition views equal to the top's | 37 items pass on round 5 (the views were lost with the build folder) | `make views` (with `make check-views`), signoff_3 round 5 |

## What is closed and what is open

Closed: the specification and review table, the two Murphi models (`make
model`), the reference model and its tests, the RTL of both levels, the
testbench of twelve runs, the constraints by mode, the partition flow to GDS
with scan chains ordered by clock leaf, the top flow to GDS, the ECO rounds
and the project's own checks and simulations (`make checks`, `make sim`),
each of which fails on its case under tests/cases.

Open (signoff/pending holds two rows, the stop of `make signoff` and the
flat-timing miss; the rest below):
- `make signoff` from a clean checkout of ae7c1c5 stopped in the top's
  fourth ECO round (`eco_4`) on two machines, in a session of top_eco.tcl
  that exited with an error; the cause has not been read (see Status).
  The round's recipe now names a failed session's log and prints its error
  lines and last lines. Run rebuild_6 runs `make signoff` at 733bcdf, whose
  top flow differs from ae7c1c5's (tree step, views, ECO route threads and
  pin lists), so its rounds are not the same rounds.
- Flat timing fails setup by 1.2 ps at SS in functional mode on round 5
  (total -2.4 ps), at `u_chan1/mask[251]`, on the path from
  `u_spine_dn.west_data[251]` whose partition input the top's sign-off,
  through the partition's views, reads at +22.7 ps. Flat, the launching
  register's clock arrives at 488.7 ps and the capturing one at 395.8 ps;
  the path holds three of the top's hold buffers (98.5 ps) and one in the
  partition (`hold7682`, 115.7 ps). Where the 24 ps between the views and
  the flat check arise on this path was not read before the top's databases
  were lost. The gap matches the OCV that write_timing_model left out of
  the views' check values (5% of the 283 ps of data and 197 ps of clock
  inside the partition); the views now carry it (top_chan_views.tcl,
  "OCV on the input checks"), and whether flat timing then passes is known
  only once a layout with these views is finished. The partition's half, read on
  rebuild 4's equal database (flow extraction, SS, an OpenROAD probe not kept in the repository): from the
  `dn_data[251]` pin the path takes 296.8 ps, of which `hold7682` 97.1 ps
  and the port's input buffer `input211` 104.4 ps (fanout 6, 111 ps of
  slew), and `mask[251]` is clocked 186.7 ps after the `clk_core` pin; it
  meets the partition's 450 ps input budget by 262.3 ps.
- The flow's port buffering gives every partition input and output an
  HB3xp67 cell, a hold buffer (397 inputs and 383 outputs in rebuild 4's
  global placement log); on the path above it is the slowest stage. The plan does
  not name this choice, and it has not been changed.
- No database of run signoff_3's top remains (see Status), and `make
  signoff` has not run from one commit to the end; rebuild 4 built the
  partition again from one commit, not the top. A rebuild of both levels
  takes longer than one working session: the partition took 4 h 25 min
  (run signoff_2) and about 7 h (run signoff_3, with other runs beside it)
  to the end of its ECO, and the top about 3 h to its routed database and about
  1 h 40 min for each ECO round, before its sign-off run (DRC alone
  4,312 s on round 5). The flow's own detailed route of the top has not run
  with the 72 nm trunk rule's keep-out, which only the ECO's route sessions
  use, so a clean route leaves its misses at the trunk to the first ECO
  round.
- Round 4 failed setup by 17.0 ps at SS on a configuration bit
  (`cfg_t_pulse[3]` into `u_chan3`) driven through five BUFx2 stages of the
  placement's repair along the north partitions' edge. Round 5's repair took
  every path above the limit on its estimate (-17.03 to +21.37 ps), and the
  sign-off's worst path on round 5 is elsewhere; which of its changes acted
  on that path, and why the path lost slack from round 3 to round 4, were
  not established.
- At the tree step of rebuild_5 (f681c33) the latest partition pin stands
  0.1 ps over the plan's 300 ps on placement parasitics (299.0 to
  300.1 ps); the plan sets the budget on the extracted layout, where it has
  not been read yet. Rebuild 4's pins (298.0 to 338.7 ps) and a scratch
  tree step at ae7c1c5's flow (298.0 to 349.5 ps) spread because a column
  branch fed straight from its trunk tap hung its wire on the tap's net;
  the branch buffers now stand beside their taps (runs/rebuild_5.rst). On
  the global routes the pins read 301.7 to 302.3 ps (late derate included).
- Rebuild_5's top reads setup -51.1 ps at SS after the repair on the global
  routes (run signoff_3: -6.3 ps; a scratch build with views without the
  OCV: -17.1 ps), all 20 worst endpoints at `u_chan1` inputs behind a
  fanout-34 decode net from `u_spine_dn.west_valid`; the ECO rounds are
  left to mend it, and did not run on that build. A scratch top at 733bcdf
  with views of the routed partition base read -56.4 ps there
  (runs/rebuild_6.rst).
- In that scratch top the trim on the global routes left the `clk_reg`
  registers -71.6 ps from the middle of their `clk_core` partners at SS
  (pairs up to 102.1 ps) and +70.1 ps at FF, against -5.1 ps at the tree
  step, and 68 `clk_core` registers over 30 ps from the partitions' mean;
  the cause was not read, and the top's sign-off and `make checks` judge
  these skews only on a finished layout.
- The top's `clk_reg` branch comes from the clock port through delay buffers
  of its own and shrinks about 124 ps less from SS to FF than the leaves of
  its `clk_core` partners, so a balance at one corner leaves a spread at the
  other (80.0 ps at SS and 78.3 ps at FF at global route; -18.2 to 25.8 ps
  on round 5, against 100 ps). Feeding the `clk_reg` gate from its
  partners' branch would remove that spread; it has not been tried.
- The partition's ECO stops on pins without an access point (DRT-1231) and
  routes on a later attempt; the stops repeat exactly for the same database,
  at 6 and 8 threads, on cells whose nets the ECO did not route again, and
  the cause inside the router is not known. Each stop costs an attempt of
  25 to 40 minutes.
- Hold at the top through the partition's views is optimistic on a
  partition output by the spread between the partition's latest and
  earliest path to it: the fast view holds one clock-to-output arc per
  edge, the latest, which the top then derates early (read on one output,
  `u_chan3/up_data[154]`, in run top_eco_6). The ECO repairs paths from
  partition outputs with 15 ps more hold margin at FF, and paths from
  `scan_en` with 20 ps, in place of that spread.
- After scan exit the partition's internal `clk_media` pulses on the three
  `clk_core` edges that `div_clear` still holds its counter at zero, since
  the media gate's enable is the counter's inverted bit 0, and its registers
  take new values from the scan load at the `clk_core` rate. The
  integration notes require a power-on reset after scan test, which clears
  them; nothing in the block enforces it. At power-on the same pulses fall
  in reset and change no register (plan, section "Dividers and
  `div_clear`").
- Two mutants of the partition survive (plan, section "Mutants"), and no
  run that passes on the RTL can catch them at the ports. One only moves the
  load of a held-write table entry half a cycle earlier with the same data.
  The other only changes the outcome of read beats that no command asked
  for, where the RTL's own assertion stops the run.
- The top's own logic is 33,949 cells against an estimate of 15,000 (the size
  check allows 1.5 times the ceiling of 30,000). Nothing was padded or cut.
- OpenSTA's `check_setup` on the top lists its 17 forwarded-clock outputs
  (`phyN_clk_media`, `phyN_clk_ca` and `reg_clk`) as unconstrained
  endpoints: each carries the generated clock against which the PHY and
  register ports are timed, and no output delay of its own. The sign-off's
  constrained and early checks pass.
- The top's tree scripts work out the registers' mean twice
  (`trim_reg_differences` in top_clock_trim.tcl and `top_register_mean` in
  top_clock_trunk.tcl), and top_clock_trunk.tcl reads the `clk_reg` mean and
  the partner span again for its report line. The duplicates change no
  figure, and a change to the tree step calls for the top's layout to be
  built again, so they stand.
- A segmentation fault in the setup repair (`grt::GlobalRouter::addDirtyNet`)
  stopped one trial ECO round in run top_eco_3 and has not recurred; it is
  not explained.

## RTL freeze

The RTL is frozen at the commit that declares it in this file and in the plan
(section "RTL freeze"). Measured at freeze: the partition has 4,229 um2 of
cells at synthesis (run chan_route_3; 4,333 um2 with the later synthesis
script), a core of 120.042 x 68.310 um and a die of 122.202 x 70.470 um; the
top's own logic has 5,803 um2 at synthesis, a core of 599.184 x 295.110 um and
a die of 603.504 x 299.430 um (run top_cts_5). After freeze an RTL change
needs a reason from a report, a review or a failing test. The changes since
are listed in the plan, section "RTL freeze".

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Python
3 with pytest, Icarus Verilog, rumur (Debian package) for `make model`, and
ImageMagick's `convert` for the scaled congestion picture of the run records
(`make -f flow/top.mk top-image-congestion`).

## Build and test

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs `make lock test function mutants sim-rtl sim-bad chan-ci
chan-check-floorplan-bad early`: the lock comparison, the reference-model
tests, the bench and coverage at both levels, mutants at both levels, the four-state reset
and divider-phase simulations on the RTL and their failing cases, the
partition flow through global placement with its checks, the floorplan check
and its failing case, and the early sign-off of both levels.

`make signoff` builds both levels to GDS from the checkout, runs the sign-off
command at each level (the partition's beside the top's flow, once the
partition's ECO is done), writes the hand-off views (`make views`: GDS, LEF,
Liberty per corner, netlist, SPEF per corner and the written SDC of both
modes for each level, plus the PHY pin table and the run records for the
top, under build/views; a check fails on a missing, empty or cut-short view
and on partition views that differ from the ones the top was built with, and
`make check-views-bad` shows it failing) and runs the own checks (`make checks`, `make checks-bad`) and
simulations (`make sim`, beside the checks; steps run beside others log to
build/signoff_logs). Each step runs with `make -k`, and the target fails at
the end if any step failed. Once a layout step (or the top's sign-off) fails,
the later ones print `signoff: NOT RUN make X, since make Y failed` instead
of running the failed stage again; the views, checks and simulations run
once the partition's layout has ended, and fail on the top's files where the
top's layout is missing. A bad-case target prints the check's output
indented under a heading and ends with its own `PASS` or `FAIL` line, so the
`FAIL` lines that its case must give are not the build's. Other targets: `make model` (protocol models,
outside CI), `make chan-cts` (with `chan-hold`), `make chan-route`,
`make chan-final`, `make chan-eco`,
`make top-cts`, `make top-final`, `make top-eco`.
