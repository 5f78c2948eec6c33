# FRI query verifier slice

`fqv_slice` checks the FRI query openings of a batch of up to 16 inner proofs
for a recursive-proof aggregation accelerator, which carries 32 of these
slices. It takes roots, challenges, final values, query descriptors and
openings on a 256-bit AXI4-Stream from its north neighbour, recomputes every
Merkle path with Poseidon2 (width 16, x^3) over KoalaBear, folds each opened
pair at its layer's challenge in the degree-4 extension, and sends one 32-bit
verdict per query to its south neighbour. Configuration and status sit behind
APB3. The block is hardened flat on ASAP7 with a seven-layer stack that ends
at M7, at 943 ps, with 14 SRAM macros.

![the slice, one colour per unit](runs/figures/slice.png)

The picture is the final layout of release 1.3 (commit 1ab2b90), one colour
per unit, which is also the placement of release 1.4: its stop-on-reject
change took 16 spare cells and rerouted 36 nets on M2 to M4 only
(`runs/figures/eco.png` shows them). The routed, placed,
congestion and spare-cell pictures are in `runs/figures`. The die is
566.892 x 120.420 um (68,265 um2), frozen with the RTL.

## Targets and results

Main holds the sources of release 1.5, in progress: stop on reject is
now in the mainline RTL, model and bench (see Release 1.5 below), and
main's layout is not yet signed off. The signed-off release is 1.4
(commit 493914b), which that commit still builds.

**Signed off.** Release 1.4's figures come from the recorded sign-off run
of commit 32fae87 (`make signoff SIGNOFF_FLAGS=--record` on a clean
checkout, [r16](runs/r16_stop_on_reject_eco.rst), `runs/signoff.csv`): it
rebuilt the base of release 1.3 to its checksums, made the ECO on it, and
ended in SIGNOFF PASS on both layouts with every applicable check passing
(the base 28 checks, the ECO 29 with its frozen check), and all 13 own
checks passed. The table gives the ECO's layout, which is the release.
The release run (`signoff run signoff/fqv_slice_eco.toml --release`, commit
2dd183c, same layout and checkout) also ended in SIGNOFF PASS: 30 checks,
the frozen check and the record among them (18 of 18 figures within 2%),
with nothing open, in 74 minutes.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +51.7 ps at SS (func; base +58.2), on the path into `s_axis_tready`'s register; all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +3.0 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,939 cells at synthesis of the base (76,416 for the patched RTL), 99,790 placed | chosen, see [r01](runs/r01_first_synthesis.rst) |
| SLVT share | at most 35% of cells | 20.2% | met |
| utilization | 48% at the start, 56% placed | 47.98% at synthesis, 54.1% placed | met |
| outline | about 5:1, long edges north and south, fixed at RTL freeze | die 566.9 x 120.4 um (4.7:1), 68,265 um2 against the goal of 68,200 to 68,300 | met |
| layers | M1 to M7, nothing on M8, M9 or their vias | no shape on M8, M9, V7, V8 or V9 in the GDS | met |
| routing | no overflow, no violation | no router violation, no open or short; global route left 8 gcell edges one track over their adjusted capacity (see Open) | met after detailed routing |
| skew | at most 80 ps in the core domain, port registers within 30 ps of the mean | 57.8 ps (sign-off), 62.1 ps at SS (own check); port registers within 16.6 ps (sign-off) and 18.1 ps (own check, scan chain ends included) | met |
| clock slew | at most 60 ps at every clock pin, at SS, TT and FF, in both modes (plan, section Clocks, resets and modes) | 46.2 ps at SS, 39.7 at TT, 37.8 at FF (own check; sign-off's TT rule reads 39.7) | met |
| static IR drop | at most 2.5% per rail at SS | VDD 1.88%, VSS 1.72% (81.2 mW on the workload) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock rules, on the 149 of 741 windows that sign-off draws | met on the windows drawn |
| LVS | every pin on its net | passes (black-box SRAMs, no device extraction on ASAP7) | met |
| gate simulation | every bench run on both netlists from three random starts and all ones | 24 of 24 (twelve runs, the random mixed stop test among them); the ten directed stop tests pass on the routed ECO netlist (`make eco-bench-gates`) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (survivors 22, 104, 105, 106, see r13) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.41% branches | met |
| spare cells (plan, section Spare cells) | about 1% of the placed cells, every control register within 45 um of a spare register of its clock | 1,123 cells (1.1%) in 64 clusters; the ECO took 16, 1,107 are left, worst distance 34.4 um to an unused spare register; `make spare-report` passes | met |
| metal-only change (release 1.4) | the base's cells, places, pins, clock tree and M5 to M7 with V4 to V6 unchanged; equal to the patched RTL | sign-off's frozen check: 0 changes in every kept item and held layer, 36 nets rerouted on M2 to M4; equivalence and sign-off's equiv and rtl checks pass | met |

## Release 1.5, in progress

Release 1.5 is the next full-mask revision: stop on reject in the
mainline, and the power and area that the layout spends without need
recovered at their causes, with the function, ports, pins, pin order,
outline and port budgets of release 1.4. Landed so far:

- `rtl/`, `model/` and `tb/` hold stop on reject (interface
  specification, section Stop on reject); `tb/` is the locked bench.
- The spare stage finds the write-data bits that the RTL reads on the
  netlist (now bits 0 and 1) and gives spare gates to bits 31 to 2 only;
  the sign-off configuration's unread inputs and its crossing entry for
  `u_apb.core_wdata_q[1]` follow.
- The random mixed stop test is the twelfth run of the sign-off bench's
  list. The ten directed tests run on the RTL in `make stop-bench` and on
  the final netlist in `make stop-bench-gates`, and `make
  stop-bench-selftest` runs them against eight broken copies of the RTL,
  two of which (a CONTROL write or a core reset no longer clears STOPPED)
  release 1.4 lacked (plan, section Tests of stop on reject).
- Release 1.4's patch, register table, base sums and ECO configuration
  left main; `eco/` keeps the scripts as the kit for the next metal-only
  ECO (`eco/README.rst`). `make eco-base-check` does not run until the
  sums of release 1.5's layout are committed, since there is no released
  base of these sources yet; its self-test runs in CI on the layout that
  CI builds.
- `make signoff` now judges one layout: the sign-off command on it and
  seven own checks (the six of before and the directed tests on the final
  netlist).
- The study of release 1.4's layout (record
  [r17](runs/r17_power_area.rst); `make cell-study power-study
  clock-idle`) and the plan's section Power and area (release 1.5), with
  its review (design review, rows F1 to F5 and G1 to G10).
- Three changes that the trials kept, now in the flow and the RTL: the
  threshold swap after the ECO rounds (stage `8_vt`, `flow/vt_swap.tcl`),
  scan chains stitched by clock head after timing-driven placement with
  lockup latches where a chain changes head, and seven finer clock gates in
  the scheduler, ingest and fold (the slots' write data stay ungated).
  Setup repair reaching LVT first, delay cells for hold repair and an SRAM
  clock lead are in the flow as settings that are off; placement without
  its own buffers was tried and dropped (record r17, Trials).
- Found on the way: the tree stage could fix a far-register buffer over a
  locked tap, and stopped when balancing had delayed every tree net near an
  SRAM; both are mended.

Release 1.5 is not yet signed off: no recorded sign-off run of these
sources has been made, their layout's figures in record r17 are trials,
and the aims of the plan's section Power and area (release 1.5) are not yet
shown (see Status). `make eco-base-check` has no release 1.5 sums to
compare with until that release.

## What changed since release 1.3

Release 1.4 is the ECO layout of commit 32fae87, whose release run was
made at 2dd183c. It adds stop on reject (CONTROL[1] STOP_ON_REJECT,
STATUS[15] STOPPED; interface specification, section Stop on reject) as a
metal-only ECO on the layout of release 1.3 (record
[r16](runs/r16_stop_on_reject_eco.rst)). `rtl/`, `tb/`, `model/`, `flow/`
and `signoff/fqv_slice.toml` are those of release 1.3, and `make` still
rebuilds that base from them:

- `make signoff` rebuilds the base, holds its DEF and GDS to
  `eco/base.sha256` (`make eco-base-check`, with its self-test), and makes
  the ECO on it. The change is `eco/stop_on_reject.patch` on a copy of the
  frozen sources; the patched copy is synthesized, and only its changed
  registers' cones are mapped onto spares (`make eco-map`).
- 16 spares in five clusters took the change: 3 scan registers (one on
  `pclk`, two on `clk`, each already on its chain and clock leaf), 5
  AO32x1 (one of them the write-data gate of `apb_pwdata[1]`), 5 INVx1 and
  3 AND2x2. 1,107 spares are left (`doc/integration.rst`, section
  Metal-only ECO on this base).
- 36 nets were routed alone on M2 to M4 with their neighbours held; M5 to
  M7 and V4 to V6 are unchanged in the DEF and the GDS (`make
  eco-layer-diff`), so the change needs the masks of M1 to M4 and V1 to V3.
- `signoff/fqv_slice_eco.toml` signs the ECO's layout off with the same
  limits and a `[frozen]` table against the rebuilt base (ports,
  placement, base layers, pins, pin order, outline and clock tree kept;
  M5 to M7 and V4 to V6 held), the new `pclk` to `clk` crossing listed,
  and `apb_pwdata[1]` out of the unread inputs.
- The directed tests of the change run on the patched RTL (`make
  eco-bench`, in CI) and on the routed ECO netlist (`make
  eco-bench-gates`), and fail on the frozen RTL and netlist and on copies
  with one rule broken (`make eco-bench-selftest`). The ECO netlist is
  proved equal to the patched RTL (`make eco-equiv`), and the scan shift
  passes through every chain with the taken spare registers renamed.
- The changed paths cost `s_axis_tready`'s register 64.7 ps of setup
  (+48.1 ps at SS in the flow's timer, +51.7 ps at sign-off, the worst of
  the layout) and the `verdict_data[31]` output 99.6 ps (`make eco-paths`).
- The plan's spare-gate table now gives the layout's mix (NOR2x1, not
  AO331x1 and AO221x1, which the layout never held).

## What changed since release 1.2

Release 1.2 is commit b72f957 (layout of 9282af3, record r14), and release
1.3 is commit 3f02c4d (layout of 1ab2b90). Release 1.3 puts spare cells
into the base of release 1.2, with the same RTL, floorplan, grid, clock
plan and testbench, so that a later functional change needs new metal
masks only (plan, section Spare cells; record
[r15](runs/r15_spare_base.rst)):

- 64 clusters of spares, 1,123 cells (139.4 um2): two `clk` scan
  registers on the chains in each, twelve gates, two buffers and a tie
  cell, and in the APB cluster four `pclk` registers and 31 AO32x1 gates
  that take `apb_pwdata[31:1]` behind a buffer at each pin (0f17646,
  a26c0ff). `make spare-report` checks them (`runs/spares.tsv`,
  `runs/spare_units.tsv`); equivalence, structure, crossings, gate
  simulation and the scan shift pass with them in.
- One site of padding on the linear layer's full adders, which clears the
  column of 1.2's overflow, and density strips along the macro edges that
  face logic.
- Tree buffers far from their loads move to them after the tree is built
  (51a01ab, 75b7c3b); without that, the spares left slot 3's read gate with
  its first buffer 70 um away and 89.5 ps of skew at SS.
- Setup is repaired to a 40 ps margin at global route (1ab2b90): +58.2 ps
  at SS, against +18.4 ps (flow's timer) without it.
- The GDS is written without time stamps, and `eco/base.sha256` pins the
  layout's DEF and GDS for the ECO of release 1.4 (`make eco-base-check`,
  in CI, where the rebuilt layout matched byte for byte).
- `eco/` holds the functional part of release 1.4 (stop on reject) as a
  patch that make applies to a copy of the frozen sources; `make eco-bench`
  runs its ten directed tests there (in CI).

## What changed since release 1.1

Release 1.0 is commit d5a1ae4 (layout of fe07b28, record r11). Release 1.1
is commit bbc196b (layout of 293d044, record r13). Release 1.2 rebuilds the
core clock's tree for setup margin, with the same RTL, floorplan, grid and
testbench (record r14; plan, section Clocks, resets and modes):

- Every clock gate stands on the trunk's row above the middle of its
  registers, fed from the level above the taps as a tap is, in an ICGx4
  SLVT cell; the trunk and local trees use SLVT buffers; a late head of
  either kind moves up the trunk; heads on one net share their delay
  buffers (9588bb6). The mean insertion delay at SS fell from 492 to 371
  ps, the delay buffers from 359 to 152, the hold buffers from 8,836 to
  5,232, and the worst setup slack rose from +17.8 to +40.6 ps. The worst
  path's clocks now share the trunk down to a shared delay buffer (227 ps),
  and its OCV fell from about 41 to 16.5 ps.
- Setup repair holds the scan enable tree, which the router's timer takes
  for a constant and had rebuilt with weak inverter pairs in a trial.
- Each scan chain ends on the ungated register nearest its `scan_out` pin,
  and the own clock-tree check counts the chains' end registers as port
  registers (9282af3).
- The timing models are raised for the arcs that the model writer leaves
  out (a full adder's CON to SN), and compared on both edges at every
  corner: no arc is optimistic, and the list of model gaps is empty
  (73b0858).
- `make ir-breakdown` breaks down both rails, a worst point on a macro pin
  included (41a4f09).
- New reports: `make clock-study` (the tree, the shared clock and OCV of
  the worst paths, hold buffers) and `make port-paths` (the worst path of
  every port taken apart); runs/timing_ss.rst traces why the port classes
  lost 28 to 34 ps in 1.1 and how 1.2 recovers them.

## Status

Closed: everything that the specification asks of the block, review row
C3, the recorded sign-off of release 1.4 on both layouts with its own
checks, release 1.3's aims for setup, hold, insertion delay, clock slew,
port registers, IR drop, SLVT share and utilization (record r15, section
Aims), which the ECO keeps (record r16, section Aims), and the ECO itself:
metal only, frozen check passed, equal to the patched RTL, its directed
tests passing on the RTL and the routed netlist. Release 1.4 is this
layout with its hand-off views (`make eco-handoff`), pin order
(`doc/pin_order.rst`, unchanged), the interface change
(`doc/interface.rst`, section Stop on reject) and integration notes
(`doc/integration.rst`, with how the next metal-only ECO is made).

Open:

- Release 1.5 (plan, section Power and area (release 1.5)): no recorded
  sign-off, release run or hand-off views of these sources yet; the aims
  for standard-cell power (27.2 mW), leakage (3.10 mW), hold buffers
  (2,950), placed cells (95,000) and area (14,000 um2), insertion delay
  (380 ps), skew (52.6 ps) and global-route overflow are not yet shown on
  a layout; the best trial figures are in record r17. Sign-off's timing
  on the layout of commit 71717cf (trial t9) fails two checks that come
  from the chains by head: the clock slew at one lockup latch
  (`scan_lockup_0_3`, 66.5 ps at TT against 60) and the slew of 49
  scan-enable pins at SS (up to 353.5 ps against 320). The integration
  notes do not yet give the new chain table with its latches, and
  `runs/timing_ss.rst` still traces release 1.2's worst paths.
- Three aims of release 1.3 are missed, and the ECO leaves them as they
  are (record r15, sections Aims and Clock tree): the own check's skew at
  SS is 62.1 ps against the aim of 52.6 (47.6 on an earlier layout of the
  same clock plan; the read gates' trees in the macro channels spread 46
  to 52 ps), the layout holds 5,898 hold buffers against 1.2's 5,232, and
  global route ends with 8 gcell edges one track over their adjusted
  capacity (7 in the column that straddles slot 2's west edge above the
  descriptor macro). More congestion
  rounds, a lower reserve on M2 to M4, padding around the gcells (record
  r14), padding on the linear layer's adders, density strips at the macro
  edges, cutting M2 to M4 over the macros and a lower reserve again (record
  r15) left 2 to 12 edges. The detailed router leaves no violation. The
  overflow is listed in `signoff/pending` as a project row.
- The ECO costs `s_axis_tready`'s register 64.7 ps of setup (flow's timer)
  and the `verdict_data[31]` output up to 117 ps of clock-to-output at SS,
  which the timing models carry (`doc/integration.rst`, section Changes
  from release 1.3). One spare AO32x1 (`spare_c07_ao32x1_1`) is left out
  of every mapping, because the router found no clean way into its pins.
- Sign-off's mutant draw put no mutant into the stop logic, so the change
  rests on its directed tests and their broken copies (plan, section Tests
  of stop on reject, which lists what no copy breaks).
- The hand-off views and `make eco-image` of release 1.4 were built in a
  scratch checkout on the same layout (same DEF and GDS sums), not in the
  recorded checkout.
- Mutants 22, 104, 105 and 106 survive sign-off's mutant check. 22 (the
  ring's write enable stuck at 1) shows at no port of the slice and is
  caught by the ring's directed unit test; 104 differs only in data while
  no verdict is valid, and 105 and 106 are proved equal (records r10, r13).
  Mutant 101 is caught only at four lanes. A mutant that holds the digest
  read gate open cannot be caught at two lanes by the slice's bench; the
  directed unit test catches it.
- `runs/timing_ss.rst` still traces release 1.2's worst paths beside a
  1.3 column; the timing report of release 1.4 was read only for the
  changed paths (record r16).
- The SRAM views are typical only, so their paths and power are estimates.
- No scan test patterns have been generated.
- DRC ran on the 149 of 741 windows that sign-off draws.
- The cell count is well above the planned 50,000, because the linear layer
  and the context state do not fit their estimate at this clock (see
  doc/plan.rst, section Size and lane count).
- The clock network draws 7.10 mW (1.2: 6.77) and leakage is 3.92 mW
  (3.46), from the setup repair's SLVT cells and the spare registers'
  clock pins.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` gives the order |
| `tb/` | top-level testbench, four-state reset bench, unit benches, SRAM models, mutant proofs (`tb/formal`) |
| `model/` | Python reference model, case generator, cycle model, constant ROM generator |
| `tests/cases/` | generated test cases (see their README) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | stack script, floorplan, grid, scan, placement and routing scripts |
| `tools/` | everything that names the team's tools; see `tools/README.rst` |
| `eco/` | the metal-only ECO kit: patched copy, mapping onto spares, routing with held wires, layer comparison, base sums check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks, the power and IR breakdowns, the pin order |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the team's synthesis,
place-and-route, simulation and equivalence tools (versions in
`tools/README.rst`), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME`. Nothing else is installed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the unit tests of the scan chains check, the four-state reset check on the RTL and
on the synthesized netlist, the unit benches with the directed
write-after-read tests and their self-test, the sign-off bench's runs on
both SRAM models with their self-tests, the engine bench and workload at
two, three and four lanes, the self-tests of the GDS layer, cell, breakdown
and clock-tree checks, `signoff run --only lock,design,bench,coverage,mutants`,
the flow from the seven-layer platform through synthesis, placement, clock
tree, routing and ECO to the GDS, the floorplan check and its self-test, the
feed-lattice check, the scan shift simulation through every chain of the
stitched netlist, the equivalence check of the placed netlist against the
RTL, `signoff run --early` on the placed DEF, the GDS layer, cell and
spare checks on the final layout, the self-test of the base-sum
comparison, the hand-off views with their checks, and the directed
stop-on-reject tests with their broken copies (`make stop-bench
stop-bench-selftest`). It passed 20 of 20 steps on a clean checkout of
commit 71717cf with an empty HOME, in 26.5 minutes (the flow 22 of them,
the threshold swap 7); the commits after it change documents and records
only.

`make signoff` builds the platform and the GDS from a clean checkout, runs
the base-sum comparison's self-test, then the full sign-off
(`signoff/fqv_slice.toml`, `-j 8` unless `SIGNOFF_JOBS` says otherwise,
`SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) and the own checks
(GDS layers, SLVT share, utilization, clock tree at every corner and mode,
spares, scan shift on the final netlist, and the directed stop-on-reject
tests on it). The release run is `signoff run signoff/fqv_slice.toml
--release`, with an `--out` of its own. Release 1.4's `make signoff`, which
also made and judged the ECO, is that of commit 493914b.

`make views` writes the hand-off views (GDS, LEF, netlists with and
without supplies, SPEF and Liberty per corner, each in a session of its
own, SDC per mode) and checks them; `make timing-report` writes the
slow-corner timing with parasitics, `make pin-order` the pin order of both
edges, and `make handoff` all of these. The views are not committed.
`make spare-report` lists every spare and checks it, and `make
eco-base-check` compares a rebuilt layout with the released base's sums
(none are committed for release 1.5 yet). `make power-breakdown
ir-breakdown` take sign-off's power and IR tables apart, and `make
bench-long` and `make mutant-proofs` run the long S4 batches and the
mutant proofs outside CI. `make clock-study` reports the clock tree and
the shared clock of the worst paths, and `make port-paths` takes the worst
path of every port apart. `make layout-image groute` draws the pictures
(the spare cells among them) and the congestion report; the ECO kit's
targets are in `eco/README.rst`. `build/` is a link to a folder outside
the checkout, made by hand.
