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

The picture is the final layout of release 1.5 (commit eec77d0), one colour
per unit. The routed, placed, congestion and spare-cell pictures of the
same layout are in `runs/figures`; `runs/figures/eco.png` shows release
1.4's metal-only change on the layout of release 1.3. The die is
566.892 x 120.420 um (68,265 um2), frozen with the RTL.

## Targets and results

Main holds release 1.5: stop on reject in the mainline RTL, model and
bench, and the power and area that release 1.4's layout spent without
need recovered at their causes (see Release 1.5 below).

**Signed off.** The figures come from the recorded sign-off run of commit
eec77d0 (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout,
[r17](runs/r17_power_area.rst), section The recorded run;
`runs/signoff.csv`, commit 094f591): it rebuilt every stage from the
sources and ended in SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable, and all seven
own checks passed. The release run on the same layout also ended in
SIGNOFF PASS (see Status).

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +49.97 ps at SS (func); all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +3.16 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,340 cells at synthesis, 95,895 placed | chosen, see [r01](runs/r01_first_synthesis.rst) |
| SLVT share | at most 35% of cells | 5.3% (5,056 cells, after the threshold swap) | met |
| utilization | 48% at the start, 56% placed | 53.2% placed | met |
| outline | about 5:1, long edges north and south, fixed at RTL freeze | die 566.9 x 120.4 um (4.7:1), 68,265 um2 against the goal of 68,200 to 68,300 | met |
| layers | M1 to M7, nothing on M8, M9 or their vias | no shape on M8, M9, V7, V8 or V9 in the GDS | met |
| routing | no overflow, no violation | no router violation, no open or short; global route left 3 gcell edges one track over their adjusted capacity (see Open) | met after detailed routing |
| skew | at most 80 ps in the core domain, port registers within 30 ps of the mean | 66.1 ps (sign-off), 50.8 ps at SS (own check); port registers within 9.7 ps (sign-off) and 9.3 ps (own check, scan chain ends included) | met |
| clock slew | at most 60 ps at every clock pin, at SS, TT and FF, in both modes (plan, section Clocks, resets and modes) | 46.5 ps at SS, 41.8 at TT, 40.7 at FF (own check; sign-off's TT rule reads 41.75) | met |
| static IR drop | at most 2.5% per rail at SS | VDD 1.88%, VSS 1.72% (77.87 mW on the workload) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock rules, on the 149 of 741 windows that sign-off draws | met on the windows drawn |
| LVS | every pin on its net | passes (black-box SRAMs, no device extraction on ASAP7) | met |
| gate simulation | every bench run on both netlists from three random starts and all ones | 24 of 24 (twelve runs, the random mixed stop test among them); the ten directed stop tests pass on the final netlist (own check) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (survivors 22, 104, 105, 106, see r13) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.40% branches | met |
| spare cells (plan, section Spare cells) | about 1% of the placed cells, every control register within 45 um of a spare register of its clock | 1,054 cells (1.1%) in 60 clusters, worst distance 37.4 um; `make spare-report` passes | met |
| power and area (plan, section Power and area (release 1.5)) | aims: standard cells 27.2 mW, leakage 3.10 mW, clock network 7.10 mW, 2,950 hold buffers, 95,000 placed cells, 14,000 um2, skew 52.6 ps, insertion 380 ps | 26.91 mW, 2.90 mW, 6.86 mW, 4,075, 95,895, 14,070 um2, 50.8 ps, 394.0 ps | six met, four missed (r17, section Where the aims stand) |

## Release 1.5

Release 1.5 is a full-mask revision of release 1.4: the same function,
ports, pins, pin order, outline and port budgets, with a new layout.
Against release 1.4 (record [r17](runs/r17_power_area.rst)):

- Stop on reject is in `rtl/`, `model/` and `tb/` (interface
  specification, section Stop on reject); `tb/` is the locked bench. The
  spare stage finds the write-data bits that the RTL reads on the netlist
  (bits 0 and 1) and gives spare gates to bits 31 to 2 only; the sign-off
  configuration's unread inputs and its crossing entry for
  `u_apb.core_wdata_q[1]` follow. The random mixed stop test is the
  twelfth run of the sign-off bench's list, and the ten directed tests run
  on the RTL (`make stop-bench`, with eight broken copies in `make
  stop-bench-selftest`) and on the final netlist (`make
  stop-bench-gates`, an own check of `make signoff`).
- Seven finer clock gates in the scheduler, ingest and fold; the scan
  chains stitched by clock head after timing-driven placement, with 50
  DLLx1 lockup latches where a chain passes from one head to another
  (checked by `scripts/scan_chains.py`); the threshold swap after the ECO
  rounds (stage `8_vt`), which moves cells with setup margin to LVT and
  RVT.
- The flow repairs the scan-enable tree's slews with the port free, as
  sign-off reads them; fixes the leaves whose loads all lie far away amid
  them (a lockup latch had 81 ps of clock slew); and repeats each ECO
  stage's round on its own extracted wires, up to three rounds.
- Power on the workload 77.87 mW (1.4: 81.20), the standard cells 26.91
  mW (30.24), leakage 2.90 mW (3.92), the clock network 6.86 mW (7.10);
  95,895 placed cells (99,790), 4,075 hold buffers (5,898), 14,070 um2 of
  cells (14,634.9); own-check skew 50.8 ps at SS (62.1).
- The scan order, chain lengths and latches change, so test patterns for
  1.4 do not serve 1.5 (`doc/integration.rst`, section Scan). The
  register clock arrivals at SS now average 394.0 ps (1.3 and 1.4: 372.8),
  against which the top's tree is balanced again.
- Release 1.4's patch, register table, base sums and ECO configuration
  left main (commit 493914b keeps release 1.4); `eco/` is the kit for the
  next metal-only ECO (`eco/README.rst`), and `eco/base.sha256` holds the
  sums of release 1.5's DEF and GDS.
- Tried and not kept (r17, Trials): placement without its own buffers,
  gating the slots' write data, and the delay cells for hold repair
  (detailed routing left one violation). Setup repair reaching LVT first
  stays off, since the threshold swap met the leakage aim (design review
  row G1); the SRAM clock lead was not tried. Both are settings in
  `flow/settings.tcl`.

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

Closed: everything that the specification asks of the block; the
recorded sign-off of release 1.5 (commit eec77d0) with its seven own
checks; the release run (`signoff run signoff/fqv_slice.toml --release`
at commit 094f591, on the recorded layout in the same checkout), which
ended in SIGNOFF PASS with 29 checks passed, the record among them (18 of
18 figures agree with `runs/signoff.csv`), and nothing open, in 65
minutes; the hand-off views, timing report, port paths and pin order,
made by `make views timing-report pin-order port-paths` in the recorded
checkout on the same layout (every timing model within 1 ps of flat
timing at SS, TT and FF; `doc/pin_order.rst` unchanged); the sums of its
DEF and GDS in `eco/base.sha256`; and the plan's aims for standard-cell
power, leakage, clock network, setup, hold, skew, clock pin slew and port
registers (record r17, section Where the aims stand).
Release 1.4 (commit 493914b, the metal-only ECO on release 1.3's layout)
stays signed off as it was (record r16).

Open:

- Four aims of the plan's section Power and area (release 1.5) are
  missed (record r17, section Where the aims stand): 4,075 hold buffers
  against 2,950 (most on the SRAMs' write data; the delay cells that would
  have taken about 900 cells off left a routing violation, trial t11),
  95,895 placed cells against 95,000, 14,070 um2 of cells against 14,000,
  and a mean register clock arrival of 394.0 ps at SS against 380 (own
  check's register mean 420.9 ps). The SRAM clock lead, which addresses
  the write-data hold buffers, was not tried.
- Global route ends with 3 gcell edges one track over their adjusted
  capacity (release 1.4: 8). More congestion rounds, a lower reserve on
  M2 to M4, padding around the gcells (record r14), padding on the linear
  layer's adders, density strips at the macro edges, cutting M2 to M4 over
  the macros and a lower reserve again (record r15) left 2 to 12 edges on
  earlier layouts. The detailed router leaves no violation. The overflow
  is listed in `signoff/pending` as a project row.
- Sign-off's skew figure is 66.1 ps (1.4: 57.8; limit 80) while the own
  check's fell to 50.8 ps at SS; the two readings were not taken apart.
- Each ECO stage ends after three rounds even if a margin is still
  missed: on this layout the func stage ended at +1.7 ps of hold against
  its 3 ps margin, and the shift stage then brought both modes to +3.2 ps.
- The flow's shift ECO round holds `scan_en` at 1, so its timer sees no
  path through a clock gate (sign-off times them).
- Mutants 22, 104, 105 and 106 survive sign-off's mutant check. 22 (the
  ring's write enable stuck at 1) shows at no port of the slice and is
  caught by the ring's directed unit test; 104 differs only in data while
  no verdict is valid, and 105 and 106 are proved equal (records r10, r13).
  Mutant 101 is caught only at four lanes. A mutant that holds the digest
  read gate open cannot be caught at two lanes by the slice's bench; the
  directed unit test catches it. Sign-off's mutant draw put no mutant into
  the stop logic, so stop on reject rests on its directed tests and their
  broken copies (plan, section Tests of stop on reject, which lists what
  no copy breaks).
- `runs/timing_ss.rst` gives release 1.5's classes beside 1.0 to 1.3 and
  traces its worst setup and hold paths; its port-class section still
  takes apart releases 1.0 to 1.2 only.
- CI takes 31 to 38 minutes against its 20-minute aim, because it runs
  the flow past placement to the GDS and checks the views. In the CI run
  of eec77d0 the layout stages through placement took about half a minute,
  the ECO stages 9 minutes and the threshold swap 9 minutes.
- The SRAM views are typical only, so their paths and power are estimates.
- No scan test patterns have been generated.
- DRC ran on the 149 of 741 windows that sign-off draws.
- The cell count is well above the planned 50,000, because the linear layer
  and the context state do not fit their estimate at this clock (see
  doc/plan.rst, section Size and lane count).
- The locked `[power]` limit adds 3.5 mW a macro on top of each macro's
  own Liberty power, so sign-off's macros read 50.96 mW against the
  specification's 49 mW (see `signoff/pending`).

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
spare checks on the final layout, the base-sum comparison of that layout
with release 1.5's sums and its self-test, the hand-off views with their
checks, and the directed
stop-on-reject tests with their broken copies (`make stop-bench
stop-bench-selftest`). It passed 20 of 20 steps on clean checkouts with
an empty HOME of commit eec77d0 (38 minutes, the flow 33, beside the
recorded sign-off run) and of commit 274fe42 (31 minutes, the flow 26).
Both are over the 20-minute aim, since CI takes the flow through routing,
the ECO rounds and the threshold swap to the GDS and checks the views.
Both built the recorded run's DEF and GDS byte for byte, and `make
eco-base-check`, which CI runs since commit bd8b496, passed on the second
one's layout. The commits after 274fe42 change that CI step, documents and
records.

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
(`eco/base.sha256`, release 1.5). CI runs it on the layout that it builds,
so a change that moves the layout renews the sums at its release or takes
them out in its first landing, as the fold of release 1.5 did with 1.3's
(design review row F2). `make power-breakdown
ir-breakdown` take sign-off's power and IR tables apart, and `make
bench-long` and `make mutant-proofs` run the long S4 batches and the
mutant proofs outside CI. `make clock-study` reports the clock tree and
the shared clock of the worst paths, and `make port-paths` takes the worst
path of every port apart. `make layout-image groute` draws the pictures
(the spare cells among them) and the congestion report; the ECO kit's
targets are in `eco/README.rst`. `build/` is a link to a folder outside
the checkout, made by hand.
