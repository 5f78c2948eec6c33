Integration notes
=================

The slice is a flat hard block with a die of 566.892 x 120.420 um, built on
the seven-layer ASAP7 stack (M1 to M7). Its long edges face the two
neighbours. The north edge takes the ingest stream from the opening-reduction
block, and the south edge faces the aggregator, which takes the verdicts and
owns the APB bus, the clocks, the resets and the test controller. The chip
carries 32 slices.

These notes are written for the chip team. They describe release 1.1
(commit 293d044). The figures come from the recorded sign-off run of that
release (record r13, SIGNOFF PASS) and from the hand-off views and the
timing report made from its layout in a clean checkout. Each table names
its source.

Changes from release 1.0
------------------------

Release 1.0 was commit d5a1ae4, with the layout of fe07b28 (record r11). For
a top that used it:

- Nothing changes at the pins. The pin order, the abstract's pins, the port
  budgets, the resets and the rules for the sender are those of release 1.0.
- The clock's insertion delay rose: the read registers' clock gates hang
  from the trunk's quarter nets, slot 3's is the latest head of the tree,
  and balancing delays every other head to meet it. The mean arrival at the registers went from 405
  to 492 ps at SS, from 301 to 369 ps at TT and from 243 to 299 ps at FF
  (sign-off, records r11 and r13), and the models' clock tree paths at SS
  now span 434 to 583 ps (363 to 479 ps before). The top's tree must be
  balanced again against these figures.
- Every macro read register now loads only on its read strobe, behind a
  clock gate of its own, and in ``func`` holds its last read word through
  writes and idle cycles (interface specification, section Where requests
  meet). Scan shift replaces that word, as it does the content of every
  other flop. The workload's throughput is unchanged (29,318 cycles per
  query in both releases).
- The hand-off SPEF is now the final stage's OpenROAD extraction, which
  differs from sign-off's own extraction only in its date line. Release 1.0
  handed off the router's own extraction, which read lane 0's paths about
  10 ps slower.
- Placement stitched the chains again. Chains 1 and 5 now hold 2,278 flops
  and no longer invert, and the order inside every chain differs, so test
  patterns must be made from this release's ``fqv_slice.chains``.
- The workload draws 79.1 mW instead of 83.0 mW, and the static IR drop on
  VDD fell from 2.07% to 1.87%.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/views``,
one corner in each timing session, and checks them. ``make handoff`` builds
the layout first and then the views, the timing report and the pin order. A
layout built elsewhere is named with ``LAYOUT_DIR``, for example
``make views timing-report LAYOUT_DIR=/path/to/release/layout``. The views
must be written with the constraints that the layout was built with, and
``VIEWS_SDC_DIR`` names their folder when ``constraints/`` has moved on
since. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``fqv_slice.gds``
     - the flow's GDS with the seven-layer map; the SRAM cells are empty
   * - ``fqv_slice.lef``
     - abstract: die outline, signal pins on M5, supply landings on M7, blockages on M1 to M7
   * - ``fqv_slice.v``
     - netlist without fill, tap and decap cells and without supply connections
   * - ``fqv_slice_lvs.v``
     - netlist with every cell and the supply connections of the grid
   * - ``fqv_slice_SS.spef``, ``_TT``, ``_FF``
     - parasitics, the final stage's OpenROAD extraction; one extraction, because the kit has one set of rules
   * - ``fqv_slice_func.sdc``, ``fqv_slice_shift.sdc``
     - constraints of each mode as the timer holds them at SS on the extracted wires; the port budgets stand against named register clock pins
   * - ``fqv_slice_SS.lib``, ``_TT``, ``_FF``
     - timing model of the functional mode, one session for each corner
   * - ``fqv_slice.chains``
     - scan chain order, one line per flop

The checks that run with ``make views`` are these:

- ``check-abstract`` holds the abstract to the DEF's die, to the pin order of
  the layout scripts (edge, layer, order and pitch), to the feed lattice for
  the supply landings, to blockages on M1 to M7 that leave only the pins
  open, and to no shape above M7. ``make check-abstract-selftest`` shows it
  failing on six bad copies (an M8 blockage, a pin moved to the other edge, no
  M6 blockage, a VDD landing on a VSS site, a blockage over the pins, a file
  cut short).
- ``views-ports`` times each model against the flat block (section Timing
  models below). ``make views-ports-selftest`` shows it failing on the FF
  model judged against the SS block (362 arcs out on release 1.1), and on a
  listed gap whose arc meets the tolerance.
- ``views-figures`` requires the clock to output of ``verdict_valid`` to fall
  from SS to TT to FF, so that no model holds another corner's figures.
- ``views-gds-layers`` finds no shape on M8, M9, V7, V8 or V9 in the GDS.

The abstract writer lays its layer blockage over the pins. A router at the
top then finds no access to them, so the views script cuts each pin, grown by
one pitch of its layer, out of the blockage. This follows the upstream fix
for the same fault (OpenROAD pull request 9935, "DRT-0073
bloat_occupied_layers bugfix"). The abstract has not been routed in a top.

Placement in the chip
---------------------

The chip feeds the block from the redistribution layer on one 40 um lattice.
The block's landing segments sit at block coordinates (20 + 40i, 20 + 40j),
VDD where i + j is even and VSS where it is odd, 42 sites in all. The rail
pattern repeats only under a shift of an even number of lattice steps, so:

- the block's origin must lie at chip coordinates (40m, 40n) with m + n even,
  and the chip's lattice must have VDD at (20 + 40a, 20 + 40b) for a + b even;
- the block is placed in orientation R0 only. A mirror about the y axis maps
  the site at x = 20 + 40i to x = W - 20 - 40i, which is a site of the same
  rail only when W - 40 is a multiple of 80 um, and a mirror about the x axis
  needs the same of H - 40. Neither 566.892 nor 120.420 um fits;
- rows of slices stand 160 um apart, because the die is 120.42 um high and
  120 um is an odd number of steps. Slices side by side stand 640 um apart,
  or 600 um with a 40 um offset north or south.

A slice placed at (0, 120) has every landing on the wrong rail, although
every check of the block passes (design review case S2).
``scripts/check_feed_lattice.py DEF --origin X,Y`` checks a placement. On the
release layout it passes at (0, 0), (0, 160), (640, 0) and (600, 40), and fails
on all 42 sites at (0, 120) and at (600, 0).

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge, on a
0.576 um pitch with a few empty slots between the groups. The north row is
centred on the die and the south row puts ``clk`` at the die centre. The
tables below are the pin order that both neighbours follow.

.. include:: pin_order.rst

Supplies and power
------------------

The block has one supply, VDD, and its ground VSS. The SRAM macros share
them. There are no other supply pins and no power switches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (record r13)
     - value
     - limit
   * - power at SS on the bench workload
     - 79.1 mW: 50.96 mW in the 14 macros (3.5 mW each added by the limits and 1.96 mW from their Liberty views, mostly leakage), 28.2 mW of logic
     - 
   * - static IR drop inside the block at SS, VDD
     - 1.87% (11.80 mV), at the descriptor macro
     - 2.5% per rail (15.75 mV at 0.63 V)
   * - static IR drop inside the block at SS, VSS
     - 1.70% (10.72 mV)
     - 2.5% per rail
   * - current of one VSS landing
     - 3.3 mA (centre, south row) to 8.7 mA (east, middle row); 125.6 mA per rail
     - 

The power and the drops are sign-off's power and ir items. The macros' share
comes from ``make power-breakdown`` and the landing currents from ``make
ir-breakdown``, both run on the sign-off folder of record r13. The IR
breakdown stops on VDD, because the worst VDD terminal is a macro and it
finds no grid node within 1 um of the point that sign-off gives for it, so
the VDD landings were not broken down for release 1.1. On release 1.0 they
carried 3.2 to 11.1 mA.

The block's own drop is counted from its M7 landings. The drop of the
redistribution layer and the bumps comes on top of it, because the drops of
the levels add. The chip's budget must therefore leave 2.5% per rail to the
block. The block keeps 0.63% of its share spare on VDD. Each SRAM's clock
is gated by its chip enable, so the macros draw their access energy only
when the workload accesses them (record r07). Against release 1.0 the logic
draws 3.9 mW less, mostly in the sequential cells (1.9 mW) and the clock
tree (1.1 mW), since the read registers now load only on their strobe.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``clk``
     - ``pclk``
     - source
   * - period in ``func``
     - 943 ps
     - 5 ns, asynchronous to ``clk``
     - constraints
   * - period in ``shift``
     - 10 ns
     - 10 ns
     - constraints
   * - insertion delay, mean of the registers, SS
     - 492 ps
     - 67 ps
     - sign-off, record r13
   * - insertion delay, mean of the registers, TT
     - 369 ps
     - 48 ps
     - sign-off, record r13
   * - insertion delay, mean of the registers, FF
     - 299 ps
     - 38 ps
     - sign-off, record r13
   * - skew in the core domain, SS
     - 64.1 ps (limit 80)
     - 0.9 ps
     - own clock-tree check, record r13
   * - stream port registers from the mean arrival
     - within 10.9 ps at every corner (limit 30)
     - 
     - own clock-tree check, record r13
   * - all port registers from the mean arrival, scan ports included
     - within 32.1 ps at SS (sign-off's limit 47.15)
     - within 0.6 ps
     - sign-off, record r13

The insertion delay is taken midway between the early and late arrival of
each register, with the constraints' 5% OCV. ``clk`` enters at the south edge
centre and reaches every register through a fishbone trunk. The top's tree
must balance the block's clock pin against its insertion delay, which the
timing models give as their clock tree paths (434 to 583 ps at SS without
OCV, from ``fqv_slice_SS.lib``).

The own clock-tree check holds the registers of the stream ports
(``s_axis_*``, ``verdict_*``) within 30 ps of the mean late arrival of all
registers. Sign-off also counts the scan ports' registers. Its worst is the
last flop of chain 6 (``u_slot3.read_data_q[130]``, which drives
``scan_out[6]``), 32.1 ps early at SS, so that one register lies outside
30 ps.

Port budgets count from the mean clock arrival at the block's registers, and
inputs are timed with a BUFx2 driver and outputs with a 5 fF load:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ports
     - budget in ``func``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``verdict_ready``
     - 377 ps input delay
   * - ``s_axis_tready``, ``verdict_valid``, ``verdict_data``
     - 472 ps output delay
   * - ``apb_*``
     - 2.25 ns each way
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_mode`` / ``scan_out[6:0]``
     - 40% of the ``clk`` period in, 50% out
   * - ``scan_in[7]`` / ``scan_out[7]``
     - 40% of the ``pclk`` period in, 50% out
   * - ``rst_n`` / ``presetn``
     - asynchronous; 40% of their own clock's period in

In ``shift`` every port takes 40% of the 10 ns period in and 50% out.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and asynchronous, and each is synchronized into both domains inside. Both
clocks must run while either reset is asserted. The interface specification,
section Resets, gives the exact edges.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rst_n``
     - ``presetn``
   * - minimum length
     - 16 ``clk`` cycles and 3 ``pclk`` cycles, whichever is longer
     - 3 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer
   * - ``s_axis_tready``
     - low from the third ``clk`` edge after the fall until the fourth edge after the rise
     - not affected
   * - ``verdict_valid``, ``verdict_data``
     - ``verdict_valid`` held low
     - not affected
   * - ``apb_*``
     - a core-backed register access ends with ``apb_pslverr``; CAPABILITY still reads
     - the APB side returns to idle; CONTROL returns to its reset value in the core
   * - state
     - every root, challenge, final value, descriptor, slot and counter is cleared
     - the register file returns to its defaults

A reset shorter than its minimum can leave the register crossing blocked
until the next reset of either domain. In ``shift`` mode ``scan_mode`` = 1
lets the reset pins bypass the synchronizers.

Rules for the sender
--------------------

The north neighbour must keep two rules that the slice cannot enforce:

- After every core reset it sends a NULL record (kind 0, one beat with
  ``tlast``) before any other record, once any record that the reset
  interrupted has ended. The slice discards beats up to and including the
  next ``tlast`` after a reset, and the NULL record is what it discards.
- It keeps at most 252 descriptors ahead of their OPENINGS records. A ring
  full of descriptors whose openings come later holds ``s_axis_tready`` low
  for good. The safe order is each descriptor followed at once by its
  OPENINGS record.

Scan
----

Every flop is a mux-D scan flop. The eight chains were stitched by
placement (release 1.1 layout, ``3_place/fqv_slice.chains``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - ports
   * - 0, 2, 4
     - ``clk``
     - 2,277 flops
     - ``scan_in``, ``scan_out`` of the same index
   * - 1, 3, 5, 6
     - ``clk``
     - 2,278 flops
     - ``scan_in``, ``scan_out`` of the same index
   * - 7
     - ``pclk``
     - 53 flops
     - ``scan_in[7]``, ``scan_out[7]``

Shift runs with ``scan_en`` = 1 and ``scan_mode`` = 1 and both clocks at
10 ns. ``scan_en`` also opens every clock gate. The scan flops have only an
inverting output and the stitching adds only buffers, so a chain of odd
length inverts what it shifts (chains 0, 2, 4 and 7). ``fqv_slice.chains``
gives the order from ``scan_in`` to ``scan_out``. A shift simulation through
every chain of the final netlist passed in the recorded run of r13. No test
patterns have been generated, and the capture mode is not constrained or
timed.

Timing models
-------------

The models were written from the functional constraints without any
``set_driving_cell``, because the timer counts a driver, that of the clock
port included, into every arc. Each model was then timed in a wrapper with
every port delay at 0 on the port's clock, and compared arc by arc with the
block timed flat on its own SPEF at the same corner, with the constraints'
5% OCV on both sides. The table gives the worst figure of each port group
(the largest setup, hold and late time, the smallest early time). The
figures come from the views sessions of release 1.1 (record r13).

One arc of the 1,436 (359 ports at SS and FF) is outside the check's
tolerance of 1 ps. The SS model asks 3.5 ps less setup at ``s_axis_tvalid``
than the flat block (-191.7 against -188.2 ps). The block's worst path there
starts with a falling input and passes a full adder from its CON output into
its SN output, an arc between two outputs of one cell, which the model
writer appears to leave out. That was not proved. The check lists this arc
with a bound of 4 ps (``flow/model_gaps.tsv``) and fails on any other arc
over the tolerance. A top that times with the SS model must add 4 ps to the
setup of ``s_axis_tvalid``. In the block the port meets its 377 ps budget
with more than 100 ps to spare (timing report). Every other arc is at most
0.01 ps optimistic and at most 1.3 ps pessimistic, and the FF model has no
arc over the tolerance. The 33 ports without an arc have none in the flat
timing either.

.. list-table::
   :header-rows: 1
   :widths: 26 12 15 15 15 15

   * - ports
     - arc (ps)
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``s_axis_tdata[255:0]``
     - setup / hold
     - -80.4 / 419.5
     - -80.4 / 419.5
     - -110.0 / 266.8
     - -110.0 / 266.8
   * - ``s_axis_tvalid``
     - setup / hold
     - -188.2 / 383.4
     - -191.7 / 383.4
     - -145.5 / 256.6
     - -145.5 / 256.6
   * - ``s_axis_tlast``
     - setup / hold
     - -245.3 / 387.6
     - -245.3 / 387.6
     - -184.2 / 259.8
     - -184.2 / 259.8
   * - ``verdict_ready``
     - setup / hold
     - -109.4 / 411.0
     - -109.4 / 411.0
     - -86.8 / 258.7
     - -86.8 / 258.7
   * - ``apb_paddr[11:0]``
     - setup / hold
     - 619.0 / -23.2
     - 619.0 / -23.2
     - 285.9 / -4.3
     - 286.0 / -4.3
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0]``
     - setup / hold
     - 526.7 / -21.0
     - 526.7 / -21.0
     - 248.3 / -2.5
     - 248.3 / -2.5
   * - ``scan_in[7:0]``
     - setup / hold
     - 56.6 / 394.5
     - 56.6 / 394.5
     - 19.9 / 248.9
     - 19.9 / 248.9
   * - ``s_axis_tready``
     - late / early
     - 769.4 / 661.5
     - 770.3 / 661.5
     - 439.1 / 382.2
     - 439.7 / 382.1
   * - ``verdict_valid``
     - late / early
     - 785.9 / 672.7
     - 786.7 / 672.6
     - 454.0 / 396.2
     - 454.5 / 395.8
   * - ``verdict_data[31:0]``
     - late / early
     - 798.8 / 622.2
     - 800.1 / 621.7
     - 462.9 / 368.0
     - 463.5 / 368.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - late / early
     - 273.5 / 181.1
     - 273.7 / 181.1
     - 132.5 / 94.4
     - 132.6 / 94.4
   * - ``scan_out[7:0]``
     - late / early
     - 816.4 / 182.1
     - 817.1 / 182.0
     - 490.8 / 94.9
     - 491.2 / 94.9

A negative setup means that data may arrive after the clock edge at the
``clk`` pin. The input registers sit at the north edge, close to their pins,
and the clock reaches them 437 ps or more after the ``clk`` pin, later than
the data, so the setup of ``s_axis_tlast`` (-245.3 ps at SS) is correct and
the flat timing gives the same figure. The hold figures are large for the
same reason. A top whose tree drives the block's ``clk`` pin earlier than the
sender's registers by the block's insertion delay covers them.

What the models include:

- the setup and hold of every synchronous input against its clock, with the
  5% OCV already inside, since a top does not derate timing checks;
- the clock to output of every output, early and late, without OCV. The
  top's own cell-delay derate of 5% on the model gives the flat figure (for
  ``verdict_valid`` at SS, 749.2 ps in the model becomes 786.7 ps, against
  785.9 ps flat);
- the clock tree paths of both clocks, the minimum period and pulse width,
  and the pin capacitances and transition limits.

What the models leave out:

- the exceptions with ``-through`` or ``-to``, which the model writer drops
  (it says so in its log). The constraints have none on port paths;
- the reset inputs. ``rst_n`` and ``presetn`` keep setup arcs to both clocks
  and no hold arc. They were not compared, because both are asynchronous and
  synchronized inside, and the top must treat them so;
- the ``shift`` mode. The models hold ``scan_en`` = ``scan_mode`` = 0, so
  those two pins have no arc, and the scan ports keep their functional arcs.
  The top times shift with the netlist, the SPEF and ``fqv_slice_shift.sdc``;
- ``apb_pwdata[31:1]``, which no register reads, and so have no arc;
- the drivers, port budgets and uncertainty, which the top sets for itself,
  and the typical-only SRAM views, whose 10% derate stays inside the block's
  own paths.

Timing of the block
-------------------

``make timing-report`` times the final database on its SPEF at SS in both
modes, and hold at FF, one corner and mode in each session. The record
"Slow-corner timing of the release layout" keeps its summary, a few paths
and the comparison with release 1.0 and with sign-off. Every class of path
meets in both modes. The worst setup at SS in ``func`` is +17.7 ps, from
the linear layer's middle gate branch into lane 0's operand register, where
the unshared clock paths take most of the margin. The worst hold at FF is
+2.5 ps, on a scan hop between two context banks, where the ECO repairs hold
to 2 ps on the same extraction as sign-off. Sign-off reads +17.8 and
+2.5 ps on the same paths (record r13). The inputs keep at least +95.3 ps at
SS and the outputs +82.0 ps (+142.0 ps in sign-off, which takes the port
budget's reference pin at another register), and the crossings at least
+367.8 ps. In ``func`` each reset input reaches only its own synchronizer's
first stage, with +281.7 ps.

Seven-layer stack
-----------------

The chip team receives the block's own stack script. ``make platform`` runs
``flow/stack/build_stack.tcl`` on the installed ASAP7 platform and writes
``build/platform``. It removes V7, M8, V8, M9, V9 and the pad layer from the
technology LEF (with every via and via rule that names them), from the RC
set-up, the routing tracks and the extraction rules, in which M7 becomes
the top metal, and from the KLayout technology and layer map (GDS layers 75,
80, 85, 90 and 95). The kit's DRC and LVS decks apply unchanged.
``flow/stack/check_stack.tcl`` then checks that no file of the platform
names a removed layer, and the script rebuilds the platform only when a
hash of its inputs changes.

What was not run
----------------

- The abstract and the models have not been used in a top-level flow, and
  the abstract has not been routed to.
- The models cover ``func`` only and were compared at SS and FF, not at TT.
- The cause of the listed gap at ``s_axis_tvalid`` was not proved.
- The VDD landing currents of release 1.1 were not broken down.
- No crosstalk or noise analysis was run on the block, and the models carry
  none.
- The SRAM views are typical only, so the figures that rest on them (the
  macros' paths and their power) are estimates.
