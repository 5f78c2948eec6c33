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

The picture is the final layout of release 1.1 (commit 293d044), one colour
per unit; the routed, placed and congestion pictures are in `runs/figures`.
The die is 566.892 x 120.420 um (68,265 um2), frozen with the RTL.

## Targets and results

**Signed off.** Figures come from the recorded sign-off run of commit 293d044
(`make signoff SIGNOFF_FLAGS=--record` on a clean checkout, SIGNOFF PASS with
every applicable check passing, [r13](runs/r13_release_1_1.rst),
`runs/signoff.csv`) and from the project's own checks in that run.
The release run (`signoff run --release`, commit 3d1d085, same layout) also
ended in SIGNOFF PASS: 29 checks, the record among them (18 of 18 figures
within 2%), with nothing open.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +17.8 ps at SS (func); all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +2.5 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,939 cells at synthesis, 99,409 placed | chosen, see [r01](runs/r01_first_synthesis.rst) |
| SLVT share | at most 35% of cells | 14.4% | met |
| utilization | 48% at the start, 56% placed | 47.98% at synthesis, 53.6% placed | met |
| outline | about 5:1, long edges north and south, fixed at RTL freeze | die 566.9 x 120.4 um (4.7:1), 68,265 um2 against the goal of 68,200 to 68,300 | met |
| layers | M1 to M7, nothing on M8, M9 or their vias | no shape on M8, M9, V7, V8 or V9 in the GDS | met |
| routing | no overflow, no violation | no router violation, no open or short | met |
| skew | at most 80 ps in the core domain, port registers within 30 ps of the mean | 64.1 ps at SS, port registers within 10.9 ps at every corner | met |
| clock slew | at most 60 ps at every clock pin, at SS, TT and FF, in both modes (plan, section Clocks, resets and modes) | 52.7 ps at SS, 43.4 at TT, 40.3 at FF (own check; sign-off's TT rule reads 43.4) | met |
| static IR drop | at most 2.5% per rail at SS | VDD 1.87%, VSS 1.70% (79.1 mW on the workload) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock rules, on the 149 of 741 windows that sign-off draws | met on the windows drawn |
| LVS | every pin on its net | passes (black-box SRAMs, no device extraction on ASAP7) | met |
| gate simulation | every bench run on both netlists from three random starts and all ones | 22 of 22 (eleven runs) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 17 of 20 (survivors 22, 104, 105, 106, see r13) | met |
| coverage | 90% of lines and branches | 99.75% lines, 99.40% branches | met |

## What changed since release 1.0

Release 1.0 is commit d5a1ae4 (layout of fe07b28, record r11). Release 1.1
is a functional change that removes the design's dependence on the SRAM
macros holding their output, and nothing else at the block's pins:

- Every register that takes a macro's read data (the four slots, both
  digest banks, the roots, the challenges and final values, the descriptor
  ring) sits behind a clock gate opened by a registered read strobe, and
  loads only in the cycle in which the read data is valid (8e1f11b). The
  digest banks and the challenge register needed it: with the kit's macro
  behaviour (the old word of the written address at a write edge) release
  1.0 returned wrong verdicts in 2 of the bench's 10 runs (record r12). The
  latency, the cycles per query and the four-cycle read budget are
  unchanged.
- The project's macro models read as the kit's do, and every bench, the
  four-state checks and both gate simulations use them; the holding
  behaviour stays as a variant (`FQV_SRAM_HOLD`) that the bench also
  passes. Directed unit tests write each kind of macro in every cycle after
  a read; the digest and challenge tests fail on release 1.0.
- The sign-off bench has an eleventh run, `test=write_traffic`.
- The clock gates are fed from the trunk's quarter nets, global route keeps
  the scan enable tree's buffer sizes, and the ECO repairs slew (record r13).
- The plan states the clock slew limit (60 ps at every clock pin, at SS, TT
  and FF, in both modes), and the own clock-tree check judges it at each.
- The timing report and the hand-off SPEF use the final stage's extraction,
  as sign-off does (runs/timing_ss.rst gives why the report and sign-off
  differed).

## Status

Closed: everything that the specification asks of the block, and review row
C3. Release 1.0 (commit d5a1ae4, layout of fe07b28, record r11) was signed
off but depended on the macros holding their read data, which the kit's
macros do not; release 1.1 removes that dependence and was signed off
again on the rebuilt layout. The release is this layout with its hand-off
views (`make views`), pin order (`doc/pin_order.rst`), slow-corner timing
(`runs/timing_ss.rst`) and integration notes (`doc/integration.rst`).

Open, and not required by the sign-off:

- Mutants 22, 104, 105 and 106 survive sign-off's mutant check. 22 (the
  ring's write enable stuck at 1) shows at no port of the slice and is
  caught by the ring's directed unit test; 104 differs only in data while
  no verdict is valid, and 105 and 106 are proved equal (records r10, r13).
  Mutant 101 is caught only at four lanes. A mutant that holds the digest
  read gate open cannot be caught at two lanes by the slice's bench; the
  directed unit test catches it.
- The slow-corner timing model asks 3.5 ps less setup of `s_axis_tvalid`
  than the block timed flat. It is listed in `flow/model_gaps.tsv` with its
  reason, and the integration notes tell the top to allow for it.
- Scan chain 6 ends at a slot 3 read register, on a gated branch, which
  sign-off counts as a port register of `scan_out[6]`: 32.1 ps before the
  mean at SS, within sign-off's bar (47.15 ps) but over the plan's 30 ps.
  The own check holds the functional ports' 557 registers, within 10.9 ps.
- `make ir-breakdown` stops on VDD on the 1.1 tables, because the worst
  VDD point is a macro pin with no grid node within 1 um; VSS breaks down.
- The SRAM views are typical only, so their paths and power are estimates.
- No scan test patterns have been generated.
- DRC ran on the 149 of 741 windows that sign-off draws.
- The cell count is well above the planned 50,000, because the linear layer
  and the context state do not fit their estimate at this clock (see
  doc/plan.rst, section Size and lane count).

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
RTL, `signoff run --early` on the placed DEF, the GDS layer and cell checks
on the final layout, and the hand-off views with their checks. It passed
16 of 16 steps in 24 minutes on a clean checkout of commit 551b4cf, beside
a sign-off run.

`make signoff` builds the platform and the GDS from a clean checkout, runs
the full sign-off in both modes, then the own checks (GDS layers, SLVT
share, utilization, clock tree at every corner and mode, scan shift on the
final netlist). `make views` writes the hand-off views (GDS, LEF, netlists
with and without supplies, SPEF and Liberty per corner, each in a session of
its own, SDC per mode) and checks them; `make timing-report` writes the
slow-corner timing with parasitics, `make pin-order` the pin order of both
edges, and `make handoff` all of these. For release 1.1 they were built
from the layout of commit 293d044 in a clean checkout (record r13); the
views are not committed. `make power-breakdown ir-breakdown` take sign-off's
power and IR tables apart, and `make bench-long` and `make mutant-proofs`
run the long S4 batches and the mutant proofs outside CI. `make layout-image groute` draws the pictures
and the congestion report. `build/` is a link to a folder outside the
checkout, made by hand.
