r15: spare cells in the base (release 1.3, not yet signed off)
==============================================================

Release 1.3 puts spare cells into the base of release 1.2, with the same
RTL, floorplan, grid, clock plan and testbench (``tb/`` unchanged), so that
a later functional change costs metal masks only (plan, section Spare
cells). This record covers the spare placement, the global route overflow
that the plan asks to clear, and a clock tree fault that the spares
exposed. Figures are from the flow's own timer unless marked as sign-off's.
The layout of commit 51a01ab is the first that meets the tree stage's skew
again; its sign-off run was still going when this record was written, so
no figure here is signed off.

Spares
------

``flow/spares.tcl`` places 64 clusters after the first global placement,
1,123 cells in all (1.2% of the 97,831 standard cells that the cell check
counts, 139.4 um2): 132 scan registers (128 on ``clk``, 4 on ``pclk``), 799
gates (31 of them the write-data gates), 128 buffers and 64 ties. The
first draft skipped any window whose engine cells outnumbered its control
cells and left the compare unit's channel registers 74 um and the ingest
skid registers at the north edge 111 um from a spare register. Counting
only the lanes and the linear layer as arrays (four times the control
cells), and adding a cluster for every control register still beyond
30 um, brought the worst distance at placement to 42.5 um, and in the
routed layout to 32.1 um:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - registers
     - worst distance (um)
   * - APB
     - ``pclk``
     - 42
     - 18.4
   * - register crossing
     - ``clk`` / ``pclk``
     - 42 / 8
     - 21.1 / 13.9
   * - compare
     - ``clk``
     - 851
     - 32.1
   * - fold
     - ``clk``
     - 961
     - 28.5
   * - ingest
     - ``clk``
     - 964
     - 26.3
   * - scheduler
     - ``clk``
     - 2,697
     - 32.1

``make spare-report`` passes on that layout: every spare stands where it
was placed, with its master and orientation, its inputs on its cluster's
tie and its outputs open; every spare register is on a chain of its clock
and takes its clock through buffers only; each write-data gate's A1 reaches
its ``apb_pwdata`` pin. Its self-test fails on all 16 bad inputs.
Equivalence of the placed netlist with the RTL passes with the spares in,
and so do sign-off's structure (31 unread inputs listed, now ending on the
spare gates), crossings and equiv checks, run alone on the first layout
with spares. The scan shift simulation passed on that layout's final
netlist through all eight chains (clk chains of 2,296 registers, the pclk
chain of 57).

Two checks of the flow needed a change. The final stage refused tie nets
named like their tie cells, so the nets are ``spare_cNN_low``. The
floorplan check failed eight spare registers that stand in macro channels
(for the compare and slot channels' registers): spare registers are now
exempt from the channel's owner rule, since they serve whatever unit an
ECO gives them.

Global route overflow
---------------------

Release 1.2 ended global route with 8 gcell edges one track over, all in
one column of the linear layer's adder array at x 164.7 um. Trials, from
the same floorplan, with the gcell edges left after the last incremental
route:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over
     - where
   * - s1
     - spares and one site of padding on the linear layer's 3,364 full adders
     - 10
     - the adder column is clear; x 141.4 (roots macro's east edge), x 472 (slot 2's west edge), open core at x 260
   * - s2
     - s1 and a 40% density strip beyond the halo of two free macro edges
     - 2
     - x 294 (open core), x 71 (north band)
   * - s3
     - s1 and strips on the five macro edges that face logic
     - 10
     - x 471 and 141.4 again (gcells inside a macro's edge, capacity 1 to 8), north band at x 67 and 268
   * - s4
     - s3 and no M2 to M4 capacity over the macros but a 2 um strip at the pin edge
     - 10
     - the same ten: the router gave no sign of the region cuts, and its report still shows capacity 1 inside slot 2's macro
   * - s5
     - s3 with the M2 to M4 reserve at 0.15 instead of 0.2
     - 8
     - 
   * - s6
     - s3 and the clock tree fix below (commit 51a01ab)
     - 4
     - 

The padding cleared the column where 1.2's overflow sat, and the strips
keep logic off the edges of the tall macros. What is left moves between
trials that differ in small ways (2 to 10 edges), always one track on an
edge, about half of them on gcells that a macro's edge cuts to a few
tracks, the rest in the north band or the open core. The region cuts of
s4 had no effect that the router reported, so that remedy was not judged.
The flow keeps s3's strips and s1's padding, and the reserve stays at 0.2.
The detailed router left no violation in any of these runs. The overflow
stays on the pending list with the layout's figure.

Clock tree
----------

With the spares in (s3), the own clock-tree check failed at SS with 89.5 ps
of skew over the limit of 80 (1.2: 51.2), with clock slews up to 130 ps on
the leaves of slot 3's read gate. The tree builder had put that gate's first
buffer at (468.9, 49.1) um, in the pocket above the descriptor macro, 70 um
from its leaves at slot 3's channel mouth, where the rows were full. The
gate's registers then arrived up to 447 ps, and before balancing the gate
was the latest head (409.8 ps, against 315.3 in 1.2), so it was moved up
the trunk.

Moving every buffer of the tree builder, not only the leaves, to the middle
of its loads did not help at first: the first buffer was judged against
leaves that had not moved yet and went to slot 2's channel. Leaves now move
first and are legalized, then the buffers above them take the nearest free
site by their loads (``flow/cts.tcl``, section Buffers to their loads). The
tree stage's skew went from 61.2 to 43.9 ps (1.2: 44.0), slot 3's read gate
arrives at 366.6 ps before balancing and stays on its tap's net, and its
registers span 398.4 to 427.5 ps.

Figures of the layout of 51a01ab (flow's timer)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 51a01ab
   * - tree stage skew at SS
     - 44.0 ps
     - 43.9 ps
   * - port registers at the tree stage
     - 
     - within 9.0 ps of the mean
   * - global route overflow
     - 8 edges
     - 4 edges
   * - setup after detailed routing (flow)
     - 
     - +35.1 ps
   * - router violations
     - 0
     - 0

Not yet run on this layout: the full sign-off, the own checks, the clock
study, the views and the timing report. Release 1.3 therefore has no
recorded run, no release run and no committed checksums, and release 1.4's
ECO has not started on a layout.
