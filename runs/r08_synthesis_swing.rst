Synthesis that moved by hundreds of ps, and the reset pins' crossing
===================================================================

Synthesis of the frozen RTL met 943 ps with 9 ps to spare by its own
estimate, but three small changes missed by 427 to 1,124 ps: the reset
synchronizer's test-mode select built of library cells, the synchronizers
as a kept module, and two other seeds of the frozen text. The builds of
r06 and new builds of the same texts were compared by their worst paths,
their cell counts and the notes of the synthesis log (commit 0480933 and the
working tree that became 7d1df7e).

What swings
-----------

.. list-table::
   :header-rows: 1

   * - build
     - text or seed
     - estimate (ps)
     - clock out of reach
     - worst path
     - cells
   * - frozen
     - RTL of 041392e
     - +9
     - no
     - ``read_copy_q`` to ``u_external.partial_q``
     - 75,322
   * - reset select of library cells
     - select as kept INV and AO22 cells
     - -1,124
     - yes
     - ``late_carry`` to a context bank (a ripple of 45 full adders)
     - 70,264
   * - synchronizers kept as a module
     - two builds
     - -457, -471
     - yes
     - ``read_copy_q`` to ``u_external``
     - 71,317, 72,560
   * - frozen, seeds 1 and 2
     - r06's script
     - -562, -427
     - yes
     - ``u_external``, lane ``partial_q``
     - 71,803, 72,820

Every build that missed printed the note that the clock was out of reach.
Synthesis then aims at what it can reach and lets every other path miss by
as much as the worst one, so the worst path of such a build is a symptom:
the linear layer's stage-3 sum became a ripple adder of 2,029 ps, the LVT
count fell from 19,463 to 8,500 to 10,400, and the cell count by 3 to 7%.

The cause
---------

Synthesis applies case analysis at a pin alone, so ``scan_mode`` = 0 did
not close the test-mode side of the reset selects for it. It timed each raw
reset pin through that side into every register of its domain, and
``presetn`` into the core's reset-crossing synchronizer
``u_cdc.u_apb_reset_sync.meta_q``. That path starts 2,000 ps late (the
``presetn`` input share of ``pclk``) against a one-period bound, so no logic
can meet it (-78 ps by the estimate on the library-cell build, -1,198 ps
when the frozen netlist is timed without the reset bounds). Whether a build
took notice depended on the draw of its cells. Disabling the selects' arcs
or a false path through their A2 pins changed nothing in the estimate; a
false path from the two pins did.

Fix
---

``tools/synth.tcl`` cuts every path from ``rst_n`` and ``presetn`` in
synthesis. In functional mode a reset pin reaches only its own
synchronizer's first stage through an inverter, and the layout's timer,
which carries the case analysis, times that path with the pin's input
share. The cut is correct only with the select of kept library cells.

.. list-table::
   :header-rows: 1

   * - text
     - before (ps)
     - after, seeds 0 / 1 / 2 (ps)
   * - frozen
     - +9 (seeds 1 and 2: -562, -427)
     - +18 / +20 / +10
   * - reset select of library cells
     - -1,124
     - +16 / +10 / +7
   * - with the SRAM clock gates (7d1df7e)
     - not built
     - +8 / +15 / +1

After the fix the nine builds hold 75,454 to 76,236 cells and 11,007 to
11,076 um2 of standard cells, with no note of a clock out of reach. The
margin at 943 ps is still only 1 to 20 ps by the estimate, so a path that
is truly out of reach would send synthesis into the same mode. Not adopted:
a late derate of 1.10 for synthesis alone (+9 to -1 ps, 1 to 3% more
cells), a free period at least 943 ps (81,000 cells, +6% area, and the
library-cell text still came to 1,644 ps without the cut), four tries
(still out of reach without the cut), and a 70 ps setup uncertainty.
The seeds 1 and 2 of r06 could not be rebuilt exactly, because their
stamps name a script that is no longer in the history; seeds 1 to 5 of
the present script all met (+6 to +17 ps).

The reset pins' crossing
------------------------

With the select of kept cells (commit 7d1df7e) each pin meets two
inverters: one into its synchronizer's first stage, and one into the AO22
input that ``scan_mode`` = 0 closes. The functional constraints therefore
drop the bound and the hold false path from each reset pin, so the
excepted endpoints from the two pins go from 5,410 to none (sign-off's
count of all excepted endpoints fell from 5,410 in r06 to 284 in r11), and the
crossing listed as "other" in the sign-off configuration is removed. The
review of the change (doc/design_review.rst, C4) traced the functional
mode with the timer: no path through the AO22's A2 input, and ``rst_n``
reaches only the first stage. r06 saw this RTL miss by 44 ps after routing;
that build was one that synthesis had taken as out of reach, which the cut
above removes. The routed result of the new netlist is in r07.
