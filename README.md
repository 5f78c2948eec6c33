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

![routed layout](runs/figures/routed.png)

The picture is the routed layout of commit 88cad22, one colour per unit,
with its wiring ([r06](runs/r06_first_full_pass.rst)). The RTL of commit
041392e is frozen: the die is 566.892 x 120.420 um (68,265 um2).

## Targets and results

Figures from the sign-off run recorded in `runs/signoff.csv` (run 3 of
[r06](runs/r06_first_full_pass.rst), layout of commit 88cad22) and from the
project's own checks on that layout. That run ended in SIGNOFF FAIL, with
static IR drop the only failed check; both IR items now stand in
`signoff/pending` with their figures, so nothing is signed off yet.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 943 ps, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | +16.7 ps at SS (func); all 36 slack items pass in both modes | met |
| hold | no violation at SS, TT and FF, 8 ps uncertainty | +8.0 ps at FF | met |
| throughput | query cycles x lanes at most 66,000 | 29,318 x 2 = 58,636 (bench workload, 8 queries) | met |
| lane count | 2 to 4, nearest 50,000 placed cells | 2 lanes, 75,322 cells at synthesis, 102,305 placed without fill and taps | chosen, see [r01](runs/r01_first_synthesis.rst) |
| SLVT share | at most 35% of cells | 16.0% | met |
| utilization | 48% at the start, 56% placed | 53.8% of the core | met |
| outline | about 5:1, long edges north and south | die 566.9 x 120.4 um (4.7:1) | met |
| layers | M1 to M7, nothing on M8, M9 or their vias | no shape on M8, M9, V7, V8 or V9 in the GDS | met |
| routing | no overflow, no violation | global route 2 gcells over by one track; detailed route and sign-off's routing check clean | met |
| skew | at most 80 ps in the core domain, port registers within 30 ps of the mean | 58.9 ps at SS, port registers within 15.7 ps at every corner | met |
| clock slew | at most 60 ps at TT | 45.1 ps (own check), 39.4 ps at register pins (sign-off) | met |
| static IR drop | at most 2.5% per rail at SS | VDD 4.18%, VSS 3.41% (121.8 mW on the workload) | open |
| DRC | no class of error beyond a stock block's | no marker outside the stock rules, on 149 of 741 windows | met on the windows drawn |
| LVS | every pin on its net | passes (black-box SRAMs, no device extraction on ASAP7) | met |
| gate simulation | every bench run on both netlists from three random starts and all ones | 20 of 20 | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 16 of 20 (five survivors listed in r04 and r06) | met |
| coverage | 90% of lines and branches | 99.75% lines, 99.41% branches | met |

## Status

Closed: the specification and interface (doc/), the reference model and
its cases, the full RTL at two lanes (frozen), the top-level testbench with
ten runs, the four-state reset check, the seven-layer stack script and its
check, the constraints of both modes, synthesis, floorplan, grid on the
alternating 40 um lattice, scan insertion and stitching in eight chains,
placement, the fishbone clock trunk, global and detailed routing, the ECO
stages in both modes, the GDS with the seven-layer map, the hand-off views
(`make views`), and the own checks: clock tree at every corner and mode,
GDS layers, SLVT share, utilization and the scan shift simulation on the
final netlist.

Open, each with a row in `signoff/pending`: static IR drop on both rails
(4.18% and 3.41% against 2.5%), because the logic draws 72.8 mW against
the plan's 20 mW and the grid below M6 is too weak for it (r06). The reset pins'
crossing is listed with a written reason rather than proved, because
synthesis gives the test-mode select a consensus term of the pin; an RTL
change that removes it cost the synthesis its timing and was not taken
(r06). The cell count is well above the planned 50,000, because the linear
layer and the context state do not fit their estimate at this clock (see
doc/plan.rst, section Size and lane count).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` gives the order |
| `tb/` | top-level testbench, four-state reset bench, unit benches, SRAM models |
| `model/` | Python reference model, case generator, cycle model, constant ROM generator |
| `tests/cases/` | generated test cases (see their README) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | stack script, floorplan, grid, scan, placement and routing scripts |
| `tools/` | everything that names the team's tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the team's synthesis,
place-and-route, simulation and equivalence tools (versions in
`tools/README.rst`), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform under `$FLOW_HOME`. Nothing else is installed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the four-state reset check, the unit
benches, the self-tests of the GDS layer and cell checks, `signoff run
--only lock,design,bench,coverage,mutants`, the flow from the seven-layer
platform through synthesis, placement, clock tree, routing and ECO to the
GDS, the floorplan and feed-lattice checks, the scan shift simulation
through every chain of the stitched netlist, the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF, and
the GDS layer and cell checks on the final layout.

`make signoff` builds the GDS from a clean checkout and runs the full
sign-off in both modes, then the own checks; `make views` writes the
hand-off views (LEF, netlists, SPEF and Liberty per corner, SDC), and
`make layout-image groute` the pictures and the congestion report. `build/`
is a link to a folder outside the checkout, made by hand.
