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
per unit; the routed, placed, congestion and spare-cell pictures are in
`runs/figures`. The die is 566.892 x 120.420 um (68,265 um2), frozen with
the RTL.

## Targets and results

**Signed off.** Figures come from the recorded
sign-off run of commit 1ab2b90 (`make signoff SIGNOFF_FLAGS="--record -j 8"`
on a clean checkout, SIGNOFF PASS with every applicable check passing,
[r15](runs/r15_spare_base.rst), `runs/signoff.csv`) and from the project's
own checks in that run. The release run (`signoff run --release`, commit
f1bb5b5, same layout) also ended in SIGNOFF PASS: 29 checks, the record
among them (18 of 18 figures within 2%), with nothing open.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +58.2 ps at SS (func); all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +3.0 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,939 cells at synthesis, 99,790 placed | chosen, see [r01](runs/r01_first_synthesis.rst) |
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
| gate simulation | every bench run on both netlists from three random starts and all ones | 22 of 22 (eleven runs) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (survivors 22, 104, 105, 106, see r13) | met |
| coverage | 90% of lines and branches | 99.75% lines, 99.40% branches | met |
| spare cells (plan, section Spare cells) | about 1% of the placed cells, every control register within 45 um of a spare register of its clock | 1,123 cells (1.1%) in 64 clusters, worst distance 34.4 um; `make spare-report` passes | met |

## What changed since release 1.2

Release 1.3 puts spare cells into the base of release 1.2, with the same
RTL, floorplan, grid, clock plan and testbench, so that a later functional
change needs new metal masks only (plan, section Spare cells; record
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
  runs its ten directed tests there (in CI). The layout ECO is not yet
  made.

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
C3, the recorded sign-off of release 1.3 with its own checks, and its aims
for setup, hold, insertion delay, clock slew, port registers, IR drop,
SLVT share and utilization (record r15, section Aims). Release 1.3 is
this layout with its hand-off views (`make views`), pin order
(`doc/pin_order.rst`), slow-corner timing (`runs/timing_ss.rst`) and
integration notes (`doc/integration.rst`).

Open:

- Release 1.4 (stop on reject as a metal-only ECO on this base): the
  functional patch and its tests are in `eco/` and pass in CI; the layout
  ECO, its frozen sign-off configuration, its record and the change in
  `doc/interface.rst` are not yet made.
- Three aims of release 1.3 are missed (record r15, sections Aims and
  Clock tree): the own check's skew at SS is 62.1 ps against the aim of
  52.6 (47.6 on an earlier layout of the same clock plan; the read gates'
  trees in the macro channels spread 46 to 52 ps), the layout holds 5,898
  hold buffers against 1.2's 5,232, and global route ends with 8 gcell
  edges one track over their adjusted capacity (7 in the column that
  straddles slot 2's west edge above the descriptor macro). More congestion
  rounds, a lower reserve on M2 to M4, padding around the gcells (record
  r14), padding on the linear layer's adders, density strips at the macro
  edges, cutting M2 to M4 over the macros and a lower reserve again (record
  r15) left 2 to 12 edges. The detailed router leaves no violation. The
  overflow is listed in `signoff/pending` as a project row.
- Mutants 22, 104, 105 and 106 survive sign-off's mutant check. 22 (the
  ring's write enable stuck at 1) shows at no port of the slice and is
  caught by the ring's directed unit test; 104 differs only in data while
  no verdict is valid, and 105 and 106 are proved equal (records r10, r13).
  Mutant 101 is caught only at four lanes. A mutant that holds the digest
  read gate open cannot be caught at two lanes by the slice's bench; the
  directed unit test catches it.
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
| `eco/` | release 1.4's change as a patch on a copy of the frozen sources, its bench targets, and the released base's sums |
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

It runs the model's unit tests, the four-state reset check on the RTL and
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
spare checks on the final layout, the comparison of the rebuilt layout
with the released base's sums (`eco/base.sha256`), the hand-off views with
their checks, and the ECO's patched bench (`make eco-bench`). It passed
19 of 19 steps on a clean checkout of commit 60a6c1b.

`make signoff` builds the platform and the GDS from a clean checkout, runs
the full sign-off in both modes, then the own checks (GDS layers, SLVT
share, utilization, clock tree at every corner and mode, spares, scan shift
on the final netlist). `make views` writes the hand-off views (GDS, LEF, netlists
with and without supplies, SPEF and Liberty per corner, each in a session of
its own, SDC per mode) and checks them; `make timing-report` writes the
slow-corner timing with parasitics, `make pin-order` the pin order of both
edges, and `make handoff` all of these. For release 1.3 they were built
from the layout of commit 1ab2b90, in a scratch checkout whose DEF and GDS
match `eco/base.sha256` (record r15); the views are not committed.
`make spare-report` lists every spare and checks it, and `make
eco-base-check` compares a rebuilt layout with the released base. `make power-breakdown ir-breakdown` take sign-off's
power and IR tables apart, and `make bench-long` and `make mutant-proofs`
run the long S4 batches and the mutant proofs outside CI. `make clock-study`
reports the clock tree and the shared clock of the worst paths, and `make
port-paths` takes the worst path of every port apart. `make layout-image
groute` draws the pictures (the spare cells among them) and the congestion
report. `build/` is a link to a folder outside the
checkout, made by hand.
