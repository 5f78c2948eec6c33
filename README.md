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

The picture is the final layout of commit fe07b28, release 1.0, one colour
per unit; the routed, placed and congestion pictures are in `runs/figures`.
The die is 566.892 x 120.420 um (68,265 um2), frozen with the RTL.

## Targets and results

**Signed off.** Figures come from the recorded sign-off run of commit fe07b28
(`make signoff SIGNOFF_FLAGS=--record` on a clean checkout, SIGNOFF PASS with
every applicable check passing, [r11](runs/r11_release.rst), `runs/signoff.csv`)
and from the project's own checks in that run. The release run (`signoff run
--release`) on the same layout also ended in SIGNOFF PASS, with nothing open.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +34.3 ps at SS (func); all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +2.2 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,867 cells at synthesis, 99,358 placed | chosen, see [r01](runs/r01_first_synthesis.rst) |
| SLVT share | at most 35% of cells | 17.8% | met |
| utilization | 48% at the start, 56% placed | 47.98% at synthesis, 53.8% placed | met |
| outline | about 5:1, long edges north and south, fixed at RTL freeze | die 566.9 x 120.4 um (4.7:1), 68,265 um2 against the goal of 68,200 to 68,300 | met |
| layers | M1 to M7, nothing on M8, M9 or their vias | no shape on M8, M9, V7, V8 or V9 in the GDS | met |
| routing | no overflow, no violation | no router violation, no open or short | met |
| skew | at most 80 ps in the core domain, port registers within 30 ps of the mean | 52.6 ps at SS, port registers within 18.5 ps at every corner | met |
| clock slew | at most 60 ps at TT | 37.6 ps | met |
| static IR drop | at most 2.5% per rail at SS | VDD 2.07%, VSS 2.00% (83.0 mW on the workload) | met |
| DRC | no class of error beyond a stock block's | no marker outside the stock rules, on the 149 of 741 windows that sign-off draws | met on the windows drawn |
| LVS | every pin on its net | passes (black-box SRAMs, no device extraction on ASAP7) | met |
| gate simulation | every bench run on both netlists from three random starts and all ones | 20 of 20 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 (survivors 104, 105, 106, see r10) | met |
| coverage | 90% of lines and branches | 99.75% lines, 99.41% branches | met |

## Status

Closed: everything that the specification asks of the block. The first full
pass (r06) failed only the static IR drop. The closure (r07 to r10) gated
each SRAM's clock with its chip enable, which took 41.7 mW of idle clock-pin
energy out of the macros, widened the grid where the drop's breakdown showed
it, rebuilt the reset bypass of library cells so that no reset pin needs a
timing exception, found why synthesis moved by hundreds of ps (the reset
pins timed through the closed test-mode side), made the flow extract as
sign-off does so that the ECO repairs hold to 2 ps, and took up every
surviving mutant with a test or a proof where the interface allows one.
Release 1.0 is this layout with its hand-off views (`make views`), pin
order (`doc/pin_order.rst`), slow-corner timing (`runs/timing_ss.rst`) and
integration notes (`doc/integration.rst`).

Open, and not required by the sign-off:

- The design relies on SRAM read data holding through writes, which the
  kit's model does not give. With that model, 2 of the bench's 10 runs fail
  (review row C3, a listed miss of `make bench-sram-x`).
- Mutants 104, 105 and 106 survive sign-off's mutant check. 104 differs only
  in data while no verdict is valid, and 105 and 106 are proved equal
  (record r10). Mutant 101 is caught only at four lanes.
- The SRAM views are typical only, so their paths and power are estimates.
- No scan test patterns have been generated.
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
on the synthesized netlist, the unit benches, the engine bench and workload
at two, three and four lanes, the self-tests of the GDS layer, cell and
breakdown checks, `signoff run --only lock,design,bench,coverage,mutants`,
the flow from the seven-layer platform through synthesis, placement, clock
tree, routing and ECO to the GDS, the floorplan check and its self-test, the
feed-lattice check, the scan shift simulation through every chain of the
stitched netlist, the equivalence check of the placed netlist against the
RTL, `signoff run --early` on the placed DEF, the GDS layer and cell checks
on the final layout, and the hand-off views with their checks. It took 20
minutes on a clean checkout of commit 969d60a.

`make signoff` builds the platform and the GDS from a clean checkout, runs
the full sign-off in both modes, then the own checks (GDS layers, SLVT
share, utilization, clock tree at every corner and mode, scan shift on the
final netlist). `make views` writes the hand-off views (GDS, LEF, netlists
with and without supplies, SPEF and Liberty per corner, each in a session of
its own, SDC per mode) and checks them; `make timing-report` writes the
slow-corner timing with parasitics, `make pin-order` the pin order of both
edges, and `make handoff` all of these. For the release they were built
from the layout of commit fe07b28 in a clean checkout (record r11); the
views are not committed. `make power-breakdown ir-breakdown` take sign-off's
power and IR tables apart, and `make bench-long`, `make bench-sram-x` and
`make mutant-proofs` run the long S4 batches, the SRAM model variants and
the mutant proofs outside CI. `make layout-image groute` draws the pictures
and the congestion report. `build/` is a link to a folder outside the
checkout, made by hand.
