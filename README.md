# Yuma-MSCH

Yuma-MSCH is the eight-channel media scheduler of a hybrid persistent-memory
module controller. It sits between the host link controller and eight
nonvolatile-media PHYs, queues requests per bank, issues reads first, suspends
a write in program when a read reaches its bank, keeps the write's progress in
a checkpoint store and resumes it later. It is built in ASAP7 at 900 MHz as two
hardened levels: the channel partition `msch_chan`, placed eight times, and the
top `yuma_msch` with the host interface, write buffers, checkpoint store,
egress, register port, a 288-bit pass-through and ten 64x256 SRAMs.

![Routed partition, run chan_eco_3](runs/images/msch_chan_eco_3.png)

![Routed top, run top_route_7 (before its ECO; the last signed-off top layout is run top_route_2)](runs/images/yuma_msch_route_7.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes
[doc/integration.rst](doc/integration.rst). The design is **not signed off**.
The partition passes its whole sign-off run (SIGNOFF PASS, 26 checks) on its
new clock structure: gated dividers at the clock pin, a register window of
205.3 to 232.5 ps at SS, and an ECO on the routed database
(runs/chan_eco_3.rst). The top's H-tree trunk meets its rows at global
route, where run top_grt_5 read 95.8 ps of skew through the hierarchy
(budget 95 ps, limit 100 ps); that run's netlist failed the divider-phase
simulation at scan exit, since bit 0 of the `clk_reg` counter became a scan
flop, which the scan swap now prevents and checks (commit 77634e6).
The top on the new clock structure routes without violations (run
top_route_7: 0 after 37 passes, 43 min on 8 threads): global placement fills
at most 60% of the sites of the spine's first segment, where the detailed
routes of runs top_route_4 and top_route_5 had stalled (runs/top_grt_7.rst,
runs/top_route_7.rst). Its ECO now runs in rounds (runs/top_eco_3.rst):
legalization moves only what the repairs add or resize, the route session
routes the touched nets after a full global route (the incremental one had
left 1,211 new nets without guides), threshold swaps keep their wires, the
setup repair may take SLVT cells, and clock and data loads at the far end of
slow routed wires get repeaters. Sign-off's whole run on the fourth round
passes 24 checks and every item of electrical and clocks (those two failed
only on stale pending rows, since removed), and fails on one
setup endpoint (-17.3 ps at SS, `u_chan4/dn_half`) and on routing (67
spacing violations that the round's in-place widening of the trunk caused);
DRC passes in the windows that the deck read. The trunk's rule of double width breaks the kit's
rule against even multiples of the minimum width on M6 (M6.W.3, 8 places in
the second round's sign-off); the flow's rule is now triple width, and a
detailed route of run top_grt_10's global route with it (run top_route_8,
runs/top_eco_3.rst) reached 0 violations after 29 passes (43.1 min); its
ECO and sign-off have not run. Run
top_grt_8's tree step had hung the `clk_reg` divider gate behind the host
egress clock gate; the tree step and `make check-divider-structure` now fail
on any divider gate not clocked from `clk_core` through buffers alone.
A rebuild of the partition from a clean clone,
ECO included, gave the signed-off partition of run chan_eco_3 again,
identical in netlist, DEF, extraction and views (runs/rebuild_3.rst), once
the hold repair was put back into the chain that `make signoff` runs.
The RTL is frozen (see below).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run record under [runs/](runs/) that made it.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained read throughput | at most 2.0 clk_core cycles per line | 2.000 | sign-off bench, chan_eco_3, 6fe1b50 |
| Idle-bank read latency | at most 12 clk_core cycles | 10 | sign-off bench, chan_eco_3, 6fe1b50 |
| Partition cells | about 25,000 (ceiling 50,000) | 29,840 at synthesis, 32,777 in the final layout | chan_eco_3, 6fe1b50 |
| Partition utilization | 58% at placement entry | 59.1% at entry (chan_clock_1), 64.6% final (with 3,110 hold buffers) | `make check-utilization`, chan_clock_1 and chan_eco_3 |
| Partition setup and hold, extracted | no negative slack | setup +19.7 ps (SS), hold +9.4 ps (FF) | chan_eco_3, 6fe1b50 |
| Partition clock skew and insertion | 80 ps; 595 / 714 ps through both levels | 32.6 ps, 222.9 ps mean at SS (partition alone, sign-off extraction) | chan_eco_3, 6fe1b50 |
| Partition crossing skew | 80 ps within the partition | 24.2 ps worst (partition alone, FF, flow extraction) | `make chan-clocks`, chan_eco_3 |
| Crossing skew per partition instance, flat | 80 ps in the partition, 100 ps through the hierarchy | all 8 pass at SS and FF; worst 25.4 ps in the partition (FF) and 44.8 ps through the hierarchy (SS); fourth ECO round, sign-off extraction | `make check-crossing-skew doc-tables`, top_eco_3 with chan_eco_3 (doc/tables/crossing_skew.rst) |
| Partition clock window, pin to every register | at most 260 ps, spread at most 60 ps | 205.3 to 232.5 ps at SS, 131.6 to 158.3 ps at FF (flow extraction) | `make chan-clocks`, chan_eco_3, 6fe1b50 |
| Top trunk, port to the eight partition pins | at most 300 ps, within 15 ps | 248.2 to 255.7 ps at SS on the routed top (298.9 to 299.7 ps at the tree step) | top_route_7, 9c48d84 |
| Skew through the hierarchy, clk_core | at most 100 ps (budget 95 ps) | 75.6 ps at SS, 73.5 ps at FF in the flat check of the fourth ECO round (sign-off extraction); 97.8 / 97.5 ps on run top_route_7 before its ECO | `make check-clocks`, top_eco_3 with chan_eco_3 |
| Top setup at global route | no negative slack | +0.54 ps at SS after repair | top_grt_10, 9c48d84 |
| Top detailed route | no violation | 0 after 37 passes (43 min, 8 threads) | top_route_7, 9c48d84 |
| Top setup and hold on the routed top, flow extraction, before the ECO | no negative slack | setup -46.0 ps at SS (50 endpoints), hold -21.9 ps at FF (523 endpoints) | top_route_7, 9c48d84 |
| Top setup and hold, sign-off, after four ECO rounds | no negative slack | setup -17.3 ps at SS (1 of 26,365 endpoints, `u_chan4/dn_half`), hold passes | top_eco_3, bd21640 on top_route_7 |
| Top electrical and clocks, sign-off | Liberty's and the SDC's limits; clock slew 60 ps at TT, port registers within 55.6 ps of the mean | pass (every item) | top_eco_3 |
| Top routing and DRC, sign-off | clean | routing: 67 spacing violations from the in-place widening of the trunk; DRC passes in 366 of 1,830 windows (the second round, with the double-width trunk, broke M6.W.3 at 8 places) | top_eco_3 |
| Partition DRC and LVS | clean | clean | chan_eco_3, 6fe1b50 |
| Partition power and IR drop | IR at most 1% | 6.22 mW on the workload, 0.27% | chan_eco_3, 6fe1b50 |
| Scan flush, final netlists | every chain | partition 8 of 8 (17 items), top 73 chains (148 items) | `make sim-scan`, chan_eco_1 and top_route_2 |
| SLVT share | at most 32% of cells | 9.7% (partition final, 3,165 of 32,777 cells, read by check_areas.tcl) | chan_eco_3, 6fe1b50 |
| Top cells of its own logic | about 15,000 (ceiling 30,000) | 33,949 at synthesis | top_route_2, 96ee7c7 |
| Top utilization | 52% at placement entry | 51.2% at entry, 52.9% routed | `make check-utilization`, top_route_2 |
| clk_core insertion through both levels | 595 ps | 503.4 ps at SS in the flat check of the fourth ECO round (sign-off extraction); 781.9 ps in run top_route_2 | `make check-clocks`, top_eco_3 with chan_eco_3 |
| Top global route | no overflow | no overflow, 9 extra iterations | top_grt_10, 9c48d84 |
| Four-state reset, divider phase (RTL) | no unknown control output, nine dividers in phase | pass | `make sim-rtl`, d0b1253 |
| Divider phase with the internal divided clocks, each reset alone, random scan entry | nine dividers in phase at the pins and inside | RTL 42 of 42; with run top_route_7's routed top netlist (before its ECO) and chan_eco_3 42 of 42; with run top_grt_5's top netlist 39 of 42 (fails at scan exit, fixed since) | `make sim-dividers`, 1e34ac6; top_route_7 with chan_eco_3 (runs/top_route_7.rst) |
| Four-state reset, divider phase (final netlists of the last signed-off pair) | as above | 22 of 22, 24 of 24 | `make sim-reset sim-dividers SIM_DESIGNS=netlist`, top_route_2 with chan_eco_1 |
| Divided-clock pulses while `div_clear` holds the counters | at power-on each in reset and no register changed; after scan exit `clk_media` alone, 3 edges | RTL 66 of 66; fourth ECO round's top netlist with chan_eco_3 66 of 66 (80 `clk_media` pulses per power-on, all in reset, 0 bits changed) | `make sim-dividers`, 881ac34; top_eco_3 with chan_eco_3 |
| Four-state reset, divider phase and top scan flush, fourth ECO round's netlist | no unknown control output; dividers in phase; every chain | 22 of 22; 42 of 42; 73 chains, 148 of 148 | `make sim-reset sim-dividers sim-scan`, top_eco_3 with chan_eco_3 |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 100% and 100% | `make mutants`, 11bb42c |
| Static IR drop, both levels added | 3% | 1.43% (0.25% + 1.18%) | `make check-ir`, chan_eco_1 and top_route_2 |
| Hand-off views | every view present and whole, partition views equal to the top's | partition 18 of 18; top not built on the new structure | `make views-chan check-views`, views_1 on chan_eco_3 |

## What is closed and what is open

Closed: the specification and review table, the two Murphi models (`make
model`), the reference model and its tests, the RTL of both levels, the
testbench of twelve runs, the constraints by mode, the partition flow to GDS
with scan chains ordered by clock leaf, the top flow to GDS, and the
project's own checks and simulations (`make checks`, `make sim`), each of which
fails on its case under tests/cases.

Open (the misses of the last whole top sign-off run, the fourth ECO round
of run top_eco_3, stand in signoff/pending):
- Top clock window: the top's own register tree, now on SLVT cells and
  trimmed on its global routes, brings the skew through the hierarchy to
  95.8 ps at SS and 96.4 ps at FF at global route (run top_grt_5), inside
  the 100 ps limit but over the 95 ps budget, with 61 sinks outside their
  window; the trim moves groups on the mean of both corners and cannot close
  the top tree's larger shrink from SS to FF. Two branch nets read about
  200 ps of clock slew at SS, and no branch net is reserved before routing.
- The divider-phase simulation fails on run top_grt_5's top netlist (39 of
  42: at scan exit the internal `clk_reg` pulses on `clk_core` edge 1 in
  each seed). Cause: bit 0 of the `clk_reg` counter, named `reg_phase[0]` by
  synthesis, matched no keep-out pattern of the scan swap and became a scan
  flop, so the scan load decides the gate's first pulse after scan exit;
  with its scan enable tied low in the netlist text the same netlists pass
  42 of 42. Fixed in the flow at commit 77634e6 (plan section "Crossing skew
  and divider phase"); runs top_grt_5 and top_route_5 were built before it
  and keep the scan flop.
- Top setup on the routed top after its ECO: each ECO round repairs on the
  last round's extraction, but estimates the nets that it makes or changes
  from placement, and their routes came out slower: the repair sessions read
  +10.2, +10.3, +11.6 and +20.1 ps, the rounds' routes -41.7, -61.3, -35.0
  and -17.3 ps at SS (runs/top_eco_3.rst). The last miss is one partition
  input, `u_chan4/dn_half`, behind an AND2x6 with 29 loads, whose launch
  register sits 31 ps after the top's mean clock arrival; the fourth round's
  pin swaps there were estimated, not routed, and the setup repair now
  leaves pin swaps out. A fifth round with a 40 ps setup margin was tried
  and crashed (below). Hold passes after the ECO.
- Top clocks: sign-off's clocks check passes on the fourth ECO round, and
  the flat check reads 503.4 ps of `clk_core` insertion and 75.6 ps of skew
  through the hierarchy at SS. The trunk came about 45 ps faster on its
  routes than on the estimates that the tree's balance was set on (run
  top_route_7), and the down-bus launch registers sit about 31 ps after the
  top's mean arrival at SS, which the last setup miss pays for.
- Flat timing of the fourth ECO round (sign-off extraction): setup -68.7 ps
  at SS at `u_chan7/resume_wait[6]` (-4,436.0 ps in all), where the top's
  sign-off through the partition's views reads -17.3 ps; every hold item and
  shift mode pass. The gap between the flat and the view-based figure has
  not been read path by path (run top_route_7 before its ECO: -129.7 ps).
- Top detailed route with the spine-start limit: converged in runs
  top_route_6 (1 spacing violation at an SRAM edge left) and top_route_7
  (0); the top ECO now routes the nets of that report again.
- Top trunk rule: the double width of run top_route_7's trunk breaks the
  kit's M6.W.3 (even multiples of the minimum width); the flow now routes
  the trunk at triple width (run top_route_8: 0 violations, no ECO or
  sign-off yet). Widening the routed wires in place (the fourth ECO round)
  broke spacing at 67 places.
- The fifth ECO round (trial) stopped twice with a segmentation fault in the
  setup repair (`grt::GlobalRouter::addDirtyNet`, in a pin swap and in a
  clone move); not explained.
- Utilization at placement entry: the partition reads 59.1% against 58%
  (64.6% final, run chan_eco_3); the top passes with 51.2% (run top_route_2).
  The hold buffers behind the growth are classed in runs/hold_classes_1.rst.
- After scan exit the partition's internal `clk_media` pulses on the three
  `clk_core` edges that `div_clear` still holds its counter at zero, since
  the media gate's enable is the counter's inverted bit 0, and its registers
  take new values from the scan load at the `clk_core` rate (336 to 557 bits
  in the netlist runs). The integration notes require a power-on reset after
  scan test, which clears them; nothing in the block enforces it. At
  power-on the same pulses fall in reset and change no register (plan,
  section "Dividers and `div_clear`").
- Two mutants of the partition survive (plan, section "Mutants"), and no
  run that passes on the RTL can catch them at the ports. One only moves the
  load of a held-write table entry half a cycle earlier with the same data.
  The other only changes the outcome of read beats that no command asked
  for, where the RTL's own assertion stops the run.
- The top's own logic is 33,949 cells against an estimate of 15,000 (the size
  check allows 1.5 times the ceiling of 30,000). Nothing was padded or cut.
- `make signoff` has not yet run from one commit to the end. The signed-off
  partition (run chan_eco_3) was built from the commits of its branch before
  they were merged, and its ECO routes the whole partition again and meets
  DRT-1231 on the same pin each time (covered by its retry). A rebuild from
  a clean clone (runs/rebuild_2.rst) gave the same synthesis, placement and
  tree, and found that `chan-final` skipped the partition's hold repair
  (about 3,070 buffers); mended in `flow/chan.mk`.
- The top ECO (`make top-eco`) is in the sign-off chain and runs four rounds
  by default. On run top_route_7 its rounds routed clean (2,596, 408, 44 and
  35 nets among the standing wires, 14 to 17 min each on 8 to 10 threads),
  but they came from four commits of the same branch as the ECO was mended
  between rounds, so the final database is not yet one run of one commit.
  The DRT-1231 retry ran once (round 3) and routed clean on its second try.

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
3 with pytest, Icarus Verilog, and rumur (Debian package) for `make model`.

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
command at each level, writes the hand-off views (`make views`: GDS, LEF,
Liberty per corner, netlist, SPEF per corner and the written SDC of both
modes for each level, plus the PHY pin table and the run records for the
top, under build/views; a check fails on a missing, empty or cut-short view
and on partition views that differ from the ones the top was built with, and
`make check-views-bad` shows it failing) and runs the own checks (`make checks`, `make checks-bad`) and
simulations (`make sim`). Other targets: `make model` (protocol models,
outside CI), `make chan-cts` (with `chan-hold`), `make chan-route`,
`make chan-final`, `make chan-eco`,
`make top-cts`, `make top-final`, `make top-eco`.
