Static IR drop: where it was, and three attempts
================================================

Run 3 of r06 (layout of commit 88cad22) failed only the static IR drop: VDD
4.18% and VSS 3.41% at SS against 2.5%. Before anything was changed, the
power and the drop were taken apart from the sign-off command's own tables
of that run with ``make power-breakdown`` and ``make ir-breakdown``
(scripts/power_breakdown.py and scripts/ir_breakdown.py, both seen to fail
on 14 broken inputs by ``make breakdown-selftest``).

Where the power went
--------------------

.. list-table:: Run 3 of r06, workload at SS, 121.81 mW
   :header-rows: 1

   * - class
     - mW
   * - clock tree (1,117 cells)
     - 7.21
   * - clock gates (15)
     - 0.01
   * - sequential (15,994 registers)
     - 13.56
   * - combinational
     - 6.43
   * - repair buffers and remapped gates
     - 3.38
   * - hold buffers
     - 0.36
   * - port and scan buffers
     - 0.11
   * - macros, their Liberty
     - 41.75
   * - macros, 3.5 mW each added by the limits
     - 49.00
   * - of all the above, leakage
     - 3.34

Each macro drew 6.48 mW (10.3 mA at 0.63 V against the plan's 5.6 mA):
2.85 mW of its Liberty's clock-pin energy (1.345 pJ on each edge, in every
cycle), 0.13 mW of leakage and the 3.5 mW that the sign-off limits add to
each instance. The workload enables the slot macros in 0.38% of cycles, the
digest banks in 0.66% and the others in under 0.2%, so almost all of the
41.75 mW was the clock pin toggling in idle cycles. By unit, with their
macros: scheduler 15.8 mW, compare 13.8, each slot 13.5, engine 12.0,
ingest 7.7, fold 7.3. The eight context banks, each behind its own gate,
drew 0.84 mW together, so gating them finer would save little.

Where the drop was
------------------

The steepest-current path from the feed site to the worst terminal, priced
from the grid's widths and cuts, agreed with the voltage table within 1.2%.

.. list-table:: Run 3 of r06, drop along the path (mV)
   :header-rows: 1

   * - rail, worst terminal
     - landing M7
     - M7
     - V6
     - M6
     - V5
     - M5
     - V4 to V2
     - M2
     - total
   * - VDD, ``clk_sram_0`` (535.3, 89.4)
     - 5.10
     - 0.90
     - 1.06
     - 4.62
     - 0.93
     - 8.54
     - 2.02
     - 3.46
     - 26.65
   * - VSS, a leaf buffer at (466.1, 48.6)
     - 3.60
     - 0
     - 0.91
     - 10.57
     - 0.11
     - 4.25
     - 0.66
     - 1.27
     - 21.43

The feed sites carried 2.9 to 19.0 mA each (193.4 mA in all), the most at
the south row and at the east end, where the slot macros sit. Three things
limited the drop: current entering each landing ran along the 12 um M7
segment to the nearest M6 strap, because the M6 pitch (2.72 um) does not
line up with the 40 um lattice; the 0.12 um M5 straps spread the current
sideways (32% of the VDD path) and M6 carried a 43 um run on the VSS path;
and the macros were 90.75 of the 121.81 mW.

Attempts
--------

a. Power at its cause (commit 7d1df7e). Each SRAM wrapper gates its
macro's clock with the registered chip enable, so the macro sees an edge
only in a cycle that accesses it. The review of the change
(doc/design_review.rst, C1 and C2) found that the project's ICGx1 gave
357 ps of slew on the macro's 25 fF clock pin at SS, over the library's
320 ps, so the wrappers use ICGx8DC. The bench, its mutants and coverage
are unchanged by the gate, and the placed netlist is equivalent to the
RTL.

b. Hold buffers. They draw 0.36 mW, 0.3% of the total, so their count
moves the drop by well under 0.1%. Their cause and the gap between the
flow's hold figures and sign-off's are recorded in r09.

c. The grid from the breakdown (commit 82b2637). M5 straps go from 0.12 to
0.216 um, the band's M6 straps from 0.16 to 0.288 um, and the landings
from 12 to 30 um, so that current enters the M6 mesh over more straps. This
is r06's trial grid, which the breakdown now explains.

.. list-table:: Sign-off's power and IR checks on routed layouts, SS
   :header-rows: 1

   * - layout
     - power (mW)
     - VDD drop
     - VSS drop
   * - r06 run 3: frozen RTL, r06 grid
     - 121.8
     - 4.18%
     - 3.41%
   * - r06 trial: frozen RTL, grid of c
     - 121.8
     - 3.17%
     - 2.91%
   * - gated SRAM clocks (a), r06 grid
     - 82.3
     - 2.26% (14.21 mV at ``clk_sram_1``, 545.3, 89.9)
     - 2.25% (14.17 mV at 468.5, 49.1)
   * - gated SRAM clocks (a) and grid of c, commit 82b2637
     - 82.9
     - 2.09% (13.16 mV at ``clk_sram_0``, 535.6, 88.8)
     - 1.99% (12.56 mV at 469.4, 49.7)

The gate alone closed the drop with 0.24% to spare; the grid of c adds
another 0.17% on VDD and 0.26% on VSS, and is kept. The layout of commit
82b2637 passed all 36 slack items of sign-off in both
modes with the same run (``--only power,ir,slack,electrical,clocks``), and
its macros drew 1.95 mW of Liberty power in place of 41.75 mW.

What limits it now
------------------

On that layout the landing itself holds 46% of the VDD path (6.4 mV):
5.6 mA enters the landing at (540, 60) and runs 3.2 um along it to the
first M6 strap, and 27% is the M6 run to the M7 strap beside the column.
The VSS path is 35% M6 and 24% M7. A wider landing, or M6 straps placed on
the feed rows, would be the next step; neither was needed.

The limits add 3.5 mW to each macro on top of its Liberty power, which
after the clock gate is the access energy of the workload, so the macros
count 50.95 mW where the specification gives 3.5 mW each at full access
(49 mW). That is 1.95 mW more than the specification's figure, and the drop
passes with it.
