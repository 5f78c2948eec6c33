Integration notes
=================

The slice is a flat hard block with a die of 566.892 x 120.420 um, built on
the seven-layer ASAP7 stack (M1 to M7). Its long edges face the two
neighbours. The north edge takes the ingest stream from the opening-reduction
block, and the south edge faces the aggregator, which takes the verdicts and
owns the APB bus, the clocks, the resets and the test controller. The chip
carries 32 slices.

These notes are written for the chip team. They describe release 1.5, a
full-mask revision with stop on reject in the mainline sources and a new
layout (record r17). Its hand-off views, timing report, port paths and pin
order come from the recorded checkout of commit eec77d0 (``make views
timing-report pin-order port-paths``). The sections after the changes
still give release 1.3's or 1.2's figures where they name that release
(records r15 and r14); their rules and structure hold for 1.5 unless its
changes below say otherwise.

Changes from release 1.4
------------------------

Release 1.4 was the metal-only ECO of commit 32fae87 on release 1.3's
layout (record r16). Release 1.5 has the same function (interface
specification, section Stop on reject), ports, pins, pin order, outline,
port budgets, power grid and feed lattice, and a new layout. For a top
that used 1.4:

- The pins, their shapes and the pin order are unchanged (``make
  pin-order`` wrote the same ``doc/pin_order.rst``). The abstract passes
  ``check-abstract``; it was not compared line by line with 1.4's.
- Every cell moved, so every mask changes, and the timing models, SPEF and
  netlists are new. The models show no gap over 1 ps against flat timing at
  SS, TT and FF. At the constraints' 5 fF load and zero slew the late
  clock to output of ``verdict_valid`` reads 670.0, 489.7 and 389.9 ps at
  SS, TT and FF, and the setup of ``s_axis_tvalid`` -115.4, -118.6 and
  -117.7 ps.
- The worst setup slack is +49.97 ps at SS and hold +3.16 ps at FF
  (sign-off). The threshold swap takes every path with margin to its
  50 ps floor, so the port classes of the timing report read less slack
  than 1.3's: input to register +51.7 ps at SS (1.3: +110.8), register to
  output +96.9 ps (+132.9) (``runs/timing_ss.rst``).
- The register clock arrivals at SS average 394.0 ps (1.3 and 1.4: 372.8),
  306.9 ps at TT and 260.3 ps at FF, and every port register lies within
  9.7 ps of the mean at SS. The top's tree is balanced to the new mean.
- Power on the workload at SS is 77.87 mW (1.4: 81.20), leakage 2.90 mW
  (3.92). The static IR drop is 1.88% on VDD and 1.72% on VSS.
- The scan chains are new: stitched by clock head, with 50 lockup latches,
  new lengths and a new order (section Scan). ``fqv_slice.chains`` and
  ``fqv_slice.lockups`` describe them; test patterns made for 1.4 do not
  serve 1.5.
- ``apb_pwdata[1]`` is read, as in 1.4, and spare gates stand on bits 31 to
  2. 1,054 spares in 60 clusters are free for a metal-only ECO on this base
  (section Metal-only ECO on this base).

Changes from release 1.3
------------------------

Release 1.3 was commit 3f02c4d with the layout of 1ab2b90 (record r15).
Release 1.4 adds STOP_ON_REJECT (CONTROL[1]) and STOPPED (STATUS[15])
(interface specification, section Stop on reject) in metal only: 16 spare
cells were taken, 36 nets rerouted on M2 to M4, and M5 to M7 and V4 to V6
are unchanged. For a top that used 1.3:

- The pins, their shapes and the pin order are unchanged. The abstract
  holds the same lines as release 1.3's; the writer now lists the supply
  pins first.
- ``apb_pwdata[1]`` is read. It gains setup and hold arcs to ``pclk``,
  and its pin load is the BUFx2 of release 1.3.
- ``verdict_data[31]`` drives ``stopped_q``'s cone as well, so its
  clock-to-output at SS rose by up to 117 ps (late fall 608.3 to 725.2 ps,
  flat timing of the hand-off views) and at FF by up to 45 ps. The
  ``s_axis_tvalid`` setup at SS rose by up to 59 ps (-73.3 to -13.9 ps),
  since ``s_axis_tready``'s register now takes ``~stopped_q`` into its next
  state. Both stay within their budgets, and the models show no gap over
  1 ps against flat timing.
- The worst setup slack of the block is +51.7 ps at SS (sign-off), on the
  path into ``s_axis_tready``'s register; hold is +3.0 ps at FF. The clock
  tree is that of release 1.3 (skew and insertion within 0.1 ps).
- Three spare scan registers carry RTL names now, so ``fqv_slice.chains``
  names ``u_apb.core_wdata_q[1]``, ``u_cdc.stop_on_reject_q`` and
  ``stopped_q`` where 1.3 had ``spare_c00_pclk_reg2``,
  ``spare_c08_clk_reg0`` and ``spare_c12_clk_reg1``, and
  ``u_apb.core_wdata_q`` is ``core_wdata_q[0]``. Chain lengths and order
  are unchanged.

Changes from release 1.2
------------------------

Release 1.2 was commit b72f957 with the layout of 9282af3 (record r14).
Release 1.3 keeps the RTL, floorplan, grid, clock plan and testbench and
adds spare cells for later metal-only changes (plan, section Spare
cells). For a top that used 1.2:

- The abstract is the same file as release 1.2's, and the pin order is
  unchanged.
- ``apb_pwdata[31:1]`` now each drive a BUFx2 at the pin, ahead of a spare
  gate, so each presents 1.06 fF at SS (0 in 1.2). No register reads them,
  and their timing arcs stay empty.
- 1,123 spare cells in 64 clusters (139.4 um2), among them 128 scan
  registers on ``clk`` and 4 on ``pclk``, stitched into the chains. Chain
  lengths changed (2,295 or 2,296 per ``clk`` chain, 57 on ``pclk``), so test
  patterns must be made from this release's ``fqv_slice.chains``.
- Setup is repaired to a 40 ps margin at global route, and the core
  clock's paths gain 17.8 ps at SS in the timing report (+57.8 ps). The
  clock skew at SS grew from 51.2 to 62.1 ps in the own check, and the
  registers' clock arrivals at SS now span 346.5 to 404.3 ps with a mean
  of 372.9 ps in the timing report, against which the top's tree must be
  balanced again.
- The timing models show no gap over 1 ps against flat timing at SS, TT or
  FF.
- The GDS is written without time stamps, so the same layout always
  streams to the same bytes.
- The ECO of release 1.4 starts from this base and changes metal only
  (``eco/``).

Changes from release 1.1
------------------------

Release 1.0 was commit d5a1ae4 with the layout of fe07b28 (record r11), and
release 1.1 was commit bbc196b with the layout of 293d044 (record r13).
Release 1.2 rebuilds the core clock's tree and keeps the RTL, floorplan,
grid and testbench of release 1.1. For a top that used 1.1:

- Nothing changes at the pins. The pin order, the abstract (the same file as
  that of release 1.1), the port budgets, the resets and the rules for the
  sender are those of release 1.1. The workload's throughput is unchanged
  (29,318 cycles per query).
- The clock's insertion delay fell. The clock gates now stand on the trunk's
  row and are fed from the level-3 nets, the trunk and the local trees are
  SLVT, and heads on one net that need delay share a chain of delay buffers. The mean arrival at the
  registers went from 492 to 371 ps at SS, from 369 to 290 ps at TT and
  from 299 to 247 ps at FF (sign-off, records r13 and r14), and the models'
  clock tree paths at SS now span 329 to 455 ps (434 to 583 ps before). The
  top's tree must be balanced again against these figures.
- The 24 register clock gates are ICGx4 SLVT cells in the layout, where the
  RTL instantiates ICGx1. The netlist differs from the RTL in the size and
  threshold voltage of these cells only, and equivalence passes in the
  recorded run. The 14 SRAM gates stay ICGx8DC.
- Placement stitched the chains again, and each chain now ends on the
  ungated register nearest its ``scan_out`` pin. The lengths are unchanged.
  Chains 0, 2 and 7 keep their order, but chains 1, 3, 4, 5 and 6 end on
  other registers and their order differs, so test patterns must be made
  from this release's ``fqv_slice.chains``.
- The block's margins grew. Setup at SS went from +17.8 to +40.6 ps and hold
  at FF from +2.5 to +3.1 ps in sign-off, and the timing report's inputs and
  outputs from +95.3 to +127.8 ps and from +82.0 to +118.8 ps.
- The timing models are now raised for the arcs that the model writer
  leaves out, and no arc is outside the comparison's tolerance at any
  corner. The top no longer adds anything to the setup of
  ``s_axis_tvalid``.
- The workload draws 79.6 mW instead of 79.1 mW. The static IR drop stays
  at 1.87% on VDD and rose from 1.70% to 1.75% on VSS. The IR breakdown now
  follows both rails, so the landing currents of VDD are given too.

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
   * - ``fqv_slice.lockups``
     - the lockup latches: chain, the position that each follows, and its clock net

The checks that run with ``make views`` are these:

- ``check-abstract`` holds the abstract to the DEF's die, to the pin order of
  the layout scripts (edge, layer, order and pitch), to the feed lattice for
  the supply landings, to blockages on M1 to M7 that leave only the pins
  open, and to no shape above M7. ``make check-abstract-selftest`` shows it
  failing on six bad copies (an M8 blockage, a pin moved to the other edge, no
  M6 blockage, a VDD landing on a VSS site, a blockage over the pins, a file
  cut short).
- ``views-ports`` times each model against the flat block at SS, TT and FF
  (section Timing models below). ``make views-ports-selftest`` shows it
  failing on three bad inputs: the FF model judged against the SS block, a
  listed gap whose arc meets the tolerance, and a copy of the SS model that
  asks 5 ps less setup of a falling ``s_axis_tvalid``. In the clean-clone
  CI run of commit 13a4a68, whose flow built the same DEF as the recorded
  run, it failed on all three on the release 1.2 views: 829 arcs out on the
  first, one on each of the others.
- ``views-figures`` requires the clock to output of ``verdict_valid`` to
  fall from SS to TT to FF, so that no model holds another corner's
  figures, and reports the setup of ``s_axis_tvalid`` on its worse edge,
  whose order is not fixed because it counts the clock insertion at the
  input's register. On release 1.5 the late clock to output reads 670.0,
  489.7 and 389.9 ps and the setup -115.4, -118.6 and -117.7 ps (release
  1.2: 637.7, 475.0 and 385.0 ps; -101.9, -109.7 and -111.0 ps).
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
release 1.2 layout it passes at (0, 0), (0, 160), (640, 0) and (600, 40),
and fails on all 42 sites at (0, 120) and at (600, 0).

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

   * - figure (record r14)
     - value
     - limit
   * - power at SS on the bench workload
     - 79.6 mW: 50.96 mW in the 14 macros (3.5 mW each added by the limits and 1.96 mW from their Liberty views, mostly leakage), 28.7 mW of logic
     - 
   * - static IR drop inside the block at SS, VDD
     - 1.87% (11.81 mV), at the descriptor macro
     - 2.5% per rail (15.75 mV at 0.63 V)
   * - static IR drop inside the block at SS, VSS
     - 1.75% (11.05 mV), by slot 2
     - 2.5% per rail
   * - current of one VDD landing
     - 3.2 mA (centre, north row) to 10.6 mA (east, south row); 126.4 mA per rail
     - 
   * - current of one VSS landing
     - 3.4 mA (centre, south row) to 8.7 mA (east, middle row); 126.4 mA per rail
     - 

The power and the drops are sign-off's power and ir items. The macros' share
comes from ``make power-breakdown`` and the landing currents from ``make
ir-breakdown``, both run on the sign-off folder of the recorded run of
9282af3. The IR breakdown follows the worst point of each rail back to its
feed. On VDD it enters the grid on the descriptor macro's pin shapes and
sums 12.00 mV along the path, 77% of it on M6, against 11.81 mV in
sign-off's table. On VSS it sums 11.05 mV, as the table gives.

The block's own drop is counted from its M7 landings. The drop of the
redistribution layer and the bumps comes on top of it, because the drops of
the levels add. The chip's budget must therefore leave 2.5% per rail to the
block. The block keeps 0.63% of its share spare on VDD and 0.75% on VSS.
Each SRAM's clock is gated by its chip enable, so the macros draw their
access energy only when the workload accesses them (record r07). Against
release 1.1 the logic draws 0.5 mW more, mostly in the clock network (6.77
against 6.14 mW), because the SLVT trunk and tree buffers and the larger
gates draw more than the 359 small delay buffers of the 1.1 tree. Leakage
rose from 3.20 to 3.46 mW (record r14).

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
     - 371 ps
     - 57 ps
     - sign-off, record r14
   * - insertion delay, mean of the registers, TT
     - 290 ps
     - 42 ps
     - sign-off, record r14
   * - insertion delay, mean of the registers, FF
     - 247 ps
     - 35 ps
     - sign-off, record r14
   * - skew in the core domain, SS / TT / FF
     - 51.2 / 35.1 / 31.5 ps (limit 80)
     - 0.9 / 1.0 / 1.2 ps
     - own clock-tree check, record r14
   * - clock skew, sign-off's figure
     - 48.3 ps
     - 
     - sign-off, record r14
   * - clock pin slew, SS / TT / FF
     - 46.8 / 40.7 / 39.5 ps (limit 60)
     - 17.0 / 12.9 / 11.1 ps
     - own clock-tree check, record r14
   * - stream port registers and scan chain ends from the mean arrival
     - within 12.2 ps at SS, 10.5 at TT, 9.3 at FF (limit 30)
     - 
     - own clock-tree check, record r14
   * - all port registers from the mean arrival, scan ports included
     - within 10.9 ps at every corner (sign-off's limit 47.15)
     - within 0.6 ps
     - sign-off, record r14

The insertion delay is taken midway between the early and late arrival of
each register, with the constraints' 5% OCV. ``clk`` enters at the south edge
centre. A one-dimensional H-tree trunk of SLVT buffers halves the strip at
each level, from the root at the port through four levels to 16 taps, and
the tree builder drives a local tree from each tap. Each register clock gate
stands on the trunk's row above the middle of its registers and is fed from
the level-3 net above it, so it takes a tap's place in the path. Each SRAM's
gate stands at the macro's clock pin. The top's tree must balance the
block's clock pin against its insertion delay, which the timing models give
as their clock tree paths (329 to 455 ps at SS without OCV, from
``fqv_slice_SS.lib``).

The own clock-tree check holds the registers of the stream ports
(``s_axis_*``, ``verdict_*``) and the first and last register of each
core-clock scan chain within 30 ps of the mean late arrival of all
registers. Its worst of these 570 registers is
``u_ingest.u_skid.entry_data_q[132]``, 12.2 ps late at SS. Sign-off takes
its own set of port registers, 571 in ``func``, and reads the same register
10.9 ps from the mean at SS. Every chain now ends on an ungated
register, so no chain end lies outside 30 ps as the end of chain 6 did in
release 1.1.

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

Every flop is a mux-D scan flop. The eight chains of release 1.5 are
stitched after timing-driven placement (``3_place/fqv_slice.chains``). A
``clk`` chain runs through the registers of one clock head (a tap of the
trunk or a clock gate) before it passes to the next, and where it passes
from one head to another a lockup latch (DLLx1, open while its clock is
low) on the launching register's clock holds the bit until that clock
falls. ``fqv_slice.lockups`` lists the 50 latches with the chain position
that each follows and its clock net. Each chain ends on the register
nearest its ``scan_out`` pin that is neither a synchronizer's first stage
nor behind a clock gate:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - lockup latches
     - ports
   * - 0 to 6
     - ``clk``
     - 2,295 flops each
     - 10, 7, 7, 7, 5, 6 and 8
     - ``scan_in``, ``scan_out`` of the same index
   * - 7
     - ``pclk``
     - 58 flops
     - none
     - ``scan_in[7]``, ``scan_out[7]``

Shift runs with ``scan_en`` = 1 and ``scan_mode`` = 1 and both clocks at
10 ns. ``scan_en`` also opens every clock gate. The scan flops have only an
inverting output, and the latches and buffers of the stitching do not
invert, so a chain of odd length inverts what it shifts (chains 0 to 6).
The link from a latch to the next scan input has half a cycle, and is timed
in the ``shift`` mode only: ``func`` makes the paths through the latches'
outputs false, since with ``scan_en`` at 0 no flop reads its scan input
(``constraints/func.sdc``). ``fqv_slice.chains`` gives the order from
``scan_in`` to ``scan_out``, and ``scripts/scan_chains.py`` checks it
against a netlist, latches included. A shift simulation through every
chain of the final netlist passed in the recorded run of release 1.5
(record r17). The order, lengths and latches differ from release 1.4's
(2,295 or 2,296 flops a ``clk`` chain, 57 on ``pclk``, no latches), so
patterns made for 1.4 do not serve 1.5. No test patterns have been generated, and the capture mode is not
constrained or timed.

Timing models
-------------

The models were written from the functional constraints without any
``set_driving_cell``, because the timer counts a driver, that of the clock
port included, into every arc. The model writer leaves out every arc from
one output of a cell to another, such as a full adder's CON to SN. The
views flow therefore times the block flat a second time with those arcs
disabled, and raises each written model, arc by arc and edge by edge, by
the difference. On release 1.2 this raises the setup of ``s_axis_tvalid``
alone, by 5.19 ps (rising input) and 1.32 ps (falling) at SS, 3.44 and
2.46 ps at TT, and 1.54 and 2.41 ps at FF.

Each model was then timed in a wrapper with every port delay at 0 on the
port's clock, and compared arc by arc, on both edges at the port, with the
block timed flat on its own SPEF at the same corner, with the constraints'
5% OCV on both sides. At SS, TT and FF every one of the 1,436 arcs (359
ports, four arcs each) lies within the check's tolerance of 1 ps, and the
list of known gaps is empty. No arc is more than 0.01 ps optimistic, and
none more than 0.84 ps pessimistic. The 33 ports without an arc have none
in the flat timing either.

The table gives the worst figure of each port group over both edges (the
largest setup, hold and late time, the smallest early time). The figures
come from the views sessions of release 1.2 in the clean checkout of the
recorded run (record r14). TT was compared as well and is left out here.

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
     - 7.2 / 304.7
     - 7.2 / 304.7
     - -70.8 / 219.6
     - -70.8 / 219.6
   * - ``s_axis_tvalid``
     - setup / hold
     - -101.9 / 276.3
     - -101.9 / 276.4
     - -111.0 / 213.5
     - -111.0 / 213.5
   * - ``s_axis_tlast``
     - setup / hold
     - -122.5 / 242.3
     - -122.6 / 242.3
     - -128.6 / 199.6
     - -128.6 / 199.6
   * - ``verdict_ready``
     - setup / hold
     - 6.3 / 275.2
     - 6.3 / 275.2
     - -38.8 / 202.2
     - -38.8 / 202.2
   * - ``apb_paddr[11:0]``
     - setup / hold
     - 661.2 / -28.9
     - 661.2 / -28.9
     - 303.7 / -5.4
     - 303.7 / -5.4
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0]``
     - setup / hold
     - 556.3 / -33.1
     - 556.3 / -33.1
     - 262.8 / -7.3
     - 262.8 / -7.2
   * - ``scan_in[7:0]``
     - setup / hold
     - 60.0 / 259.2
     - 60.0 / 259.2
     - 19.7 / 203.2
     - 19.8 / 203.2
   * - ``s_axis_tready``
     - late / early
     - 585.5 / 500.2
     - 586.2 / 499.8
     - 353.0 / 306.4
     - 353.5 / 306.2
   * - ``verdict_valid``
     - late / early
     - 675.9 / 581.8
     - 676.3 / 581.5
     - 409.1 / 358.5
     - 409.5 / 358.4
   * - ``verdict_data[31:0]``
     - late / early
     - 669.9 / 525.9
     - 670.3 / 525.5
     - 407.0 / 333.1
     - 407.2 / 333.1
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - late / early
     - 282.0 / 171.7
     - 282.5 / 171.7
     - 136.6 / 91.1
     - 136.7 / 91.1
   * - ``scan_out[7:0]``
     - late / early
     - 679.7 / 152.3
     - 680.5 / 152.3
     - 398.0 / 80.7
     - 398.4 / 80.7

A negative setup means that data may arrive after the clock edge at the
``clk`` pin. The input registers sit at the north edge, close to their pins,
and the clock reaches the registers 329 ps or more after the ``clk`` pin
without OCV (the shortest clock tree path of the SS model), later than the
data, so the setup of ``s_axis_tlast`` (-122.5 ps at SS) is correct and the
flat timing gives the same figure. The hold figures are large for the same
reason. A top whose tree drives the block's ``clk`` pin earlier than the
sender's registers by the block's insertion delay covers them.

What the models include:

- the setup and hold of every synchronous input against its clock, on each
  edge, with the 5% OCV already inside, since a top does not derate timing
  checks;
- the clock to output of every output, early and late, without OCV. The
  top's own cell-delay derate of 5% on the model gives the flat figure (for
  a rising ``verdict_valid`` at SS, 644.1 ps in the model becomes 676.3 ps,
  against 675.9 ps flat);
- the time that the arcs between two outputs of one cell add, through the
  raise above;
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
- ``apb_pwdata[31:2]`` (``[31:1]`` up to release 1.3), which no register
  reads, and so have no arc;
- the drivers, port budgets and uncertainty, which the top sets for itself,
  and the typical-only SRAM views, whose 10% derate stays inside the block's
  own paths.

Timing of the block
-------------------

``make timing-report`` times the final database on its SPEF at SS in both
modes, and hold at FF, one corner and mode in each session. The record
"Slow-corner timing of the release layout" keeps its summary, a few paths
and the comparison with releases 1.0 and 1.1 and with sign-off. Every class
of path meets in both modes. The worst setup at SS in ``func`` is +40.0 ps,
from the linear layer's external partial sums into its late sums, two gated
branches on one level-3 net whose clock paths share the root, four trunk
levels and a shared delay buffer. The worst hold at FF is +3.1 ps, from a
write-data register of slot 1 into its SRAM's ``wd_in[37]``, at the ECO's
3 ps margin. Sign-off reads +40.6 and +3.1 ps on the same paths (record
r14). The inputs keep at least +127.8 ps at SS and the outputs +118.8 ps
(+149.6 ps in sign-off, which takes the port budget's reference pin at
another register), and the crossings at least +386.5 ps. The slot read
paths keep +144.5 ps of setup at SS and +10.5 ps of hold at FF. In ``func``
each reset input reaches only its own synchronizer's first stage, with
+274.8 ps.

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

Metal-only ECO on this base
---------------------------

The layout of release 1.5 is the base for functional changes that need new
metal masks only. ``eco/base.sha256`` holds the SHA-256 sums of its final
DEF and GDS (written by ``make eco-base-sums`` on the recorded checkout of
commit eec77d0), and ``eco/README.rst`` gives the steps and targets:

- ``make eco-base-check`` runs first. It holds the rebuilt base's DEF and
  GDS to those sums, so a change of the flow, its settings or its tools
  that moves the base stops the ECO.
- The change is one patch against ``rtl/``, ``model/``, ``tb/`` and
  ``tests/`` of the release (``ECO_PATCH``), with a table of its new and
  changed registers (``ECO_REGISTERS``). ``make eco-source`` applies it to
  a copy and fails on fuzz or an offset, and the change's directed tests
  run on that copy and on broken copies of it.
- ``make eco-map`` gives each new register the free spare register of its
  clock nearest to the register in its ``beside`` column, builds each
  listed register's next-state cone from base nets of the same function
  and from spare gates, nearest first, and simulates the patched base
  against the new netlist. ``make eco-layout`` routes the changed nets
  alone on M2 to M4 with the nets around them held and times the result;
  ``make eco-gds``, ``eco-layer-diff`` and ``eco-equiv`` stream it,
  compare every layer with the base and prove it equal to the patched RTL.
- The ECO's sign-off configuration adds a ``[frozen]`` table against the
  base's final DEF: ports, placement, the base layers with their fill,
  pins, pin order, outline and clock tree, and every shape on M5 to M7 and
  V4 to V6. The spare registers that an ECO takes are exceptions, because
  they carry the RTL's register names afterwards; they are already clock
  tree sinks and stitched into the chains. Release 1.4's configuration
  (commit 493914b) is the example.

Spares left
~~~~~~~~~~~

No ECO has been made on release 1.5, so every spare is free: 1,054 cells
in 60 clusters (130.9 um2), listed with place, clock and chain in
``runs/spares.tsv`` (``make spare-report`` on the recorded layout).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - spare
     - cells
     - where
   * - SDFHx1 on ``clk``
     - 120
     - 2 in each cluster
   * - SDFHx1 on ``pclk``
     - 4
     - c00 only
   * - AO32x1 on ``apb_pwdata[31:2]``
     - 30
     - c00 (51 cells in all), one behind each write-data pin's BUFx2
   * - AO32x1, INVx1
     - 120 each
     - 2 in each cluster
   * - AND2x2, OR2x2, NAND2x1, NOR2x1, OAI22x1, AO21x1, XOR2x2, AND3x1
     - 60 each
     - 1 in each cluster
   * - BUFx2, BUFx4
     - 60 each
     - 1 in each cluster
   * - TIELOx1
     - 60
     - 1 in each cluster, holding its open inputs low

What limits the next ECO:

- Changed nets are routed on M2 to M4 only. M1 to M4 are blocked over the
  tall macros, so a changed net crosses the macro columns only in the north
  band, and a spare register whose chain net runs on M5 or above cannot take
  new loads.
- Only four ``pclk`` registers are spare, all in c00. A new writable field
  also needs a write-data bit, and each of bits 2 to 31 has a gate in c00
  that already carries the wire from its pin; bits 0 and 1 are read by the
  RTL and have none.
- The clusters keep out of the lanes and the linear layer, so a change
  inside the engine's arrays has no spares near it. Every control register
  stands within 37.4 um of a spare register of its clock (limit 45 um).
- The scripts repair no timing. ``make eco-layout`` stops on a changed net
  that lies on a failing path, and one BUFx2 and one BUFx4 per cluster are
  the only cells for a repair. The worst setup slack of the base is
  +49.97 ps at SS and hold +3.16 ps at FF.
- On release 1.4's base one spare AO32x1 could not be reached cleanly by
  the router; ``ECO_AVOID`` names such spares. None is named for release
  1.5, whose spares have not been routed to.

What was not run
----------------

- The abstract and the models have not been used in a top-level flow, and
  the abstract has not been routed to.
- The models cover ``func`` only.
- No crosstalk or noise analysis was run on the block, and the models carry
  none.
- The SRAM views are typical only, so the figures that rest on them (the
  macros' paths and their power) are estimates.
