FRI query verifier slice: specification
=======================================

The slice ``fqv_slice`` checks the FRI query openings of a batch of up to 16
inner proofs for the recursive-proof aggregator. It recomputes every Merkle
path of a query with Poseidon2 over KoalaBear, folds each opened pair at its
layer's challenge, compares the results with the stored roots, the next
layer's openings and the final value, and returns one 32-bit verdict per
query. The chip carries 32 slices. One slice is one flat hardened block on
ASAP7 with the seven-layer stack (M1 to M7), clocked at 943 ps, with 14 SRAM
macros and about 50,000 placed cells.

The port-level behaviour is in the interface specification. This note
defines the function, the microarchitecture, the memories, the floorplan,
the clocks, the power grid and the budgets.

Function
--------

Field and extension
~~~~~~~~~~~~~~~~~~~

Arithmetic is over KoalaBear, p = 2^31 - 2^24 + 1 = 0x7f000001, with
multiplicative generator g = 3 and two-adicity 24. The primitive 2^k-th root
of unity is omega_k = g^((p - 1) / 2^k).

The extension is F_p[X] / (X^4 - 3). Because 3 generates the multiplicative
group it is not a square, and with p = 1 mod 4 that makes X^4 - 3
irreducible. An element is stored as four words c0 to c3.

Poseidon2 instance
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - parameter
     - value
   * - width t
     - 16
   * - S-box
     - x^3 (gcd(3, p - 1) = 1)
   * - external rounds R_F
     - 8, four before and four after the internal rounds
   * - internal rounds R_P
     - 20
   * - external matrix
     - M_E = circ(2 M4, M4, M4, M4) with M4 = [[5,7,1,3],[4,6,1,1],[1,3,5,7],[1,1,4,6]]
   * - internal matrix
     - M_I = J + diag(V), V = [-2, 1, 2, 1/2, 3, 4, -1/2, -3, -4, 1/2^8, 1/8, 1/2^24, -1/2^8, -1/8, -1/16, -1/2^24]
   * - round constants
     - Grain LFSR, see below

M4 and the circulant form of M_E are those of "Poseidon2: A Faster Version of
the Poseidon Hash Function" (Grassi, Khovratovich, Schofnegger), section
"The linear layers". In words, y is M4 applied to each group of four
elements, and output i is y_i plus the sum of y over the four groups at
position i mod 4. The internal layer gives output i = sum(x) + V_i x_i. Every
entry of V is a small integer or a signed power of two, so the internal
layer needs shifts, halvings and additions only.

The permutation applies M_E to the input, then four external rounds (add 16
constants, cube all 16 elements, M_E), 20 internal rounds (add one constant
to element 0, cube element 0, M_I) and four external rounds.

The round constants are drawn from the Grain LFSR of "Poseidon: A New Hash
Function for Zero-Knowledge Proof Systems" (Grassi et al.), appendix on the
generation of round constants, initialised for a prime field, S-box code 0,
n = 31, t = 16, R_F = 8, R_P = 20. model/poseidon2.py generates them and
states the order in which they are drawn, and model/gen_rtl_constants.py
writes the round-constant ROM of the RTL from the same code.

Hashing
~~~~~~~

- The leaf hash of an opened pair (e0, e1), eight elements, is the first
  eight elements of Perm(e0, e1, 0, 0, 0, 0, 0, 0, 0, 0).
- The compression of two digests L and R is the first eight elements of
  Perm(L, R).
- A digest and a root are eight elements.

FRI layers, indices and fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A proof has 15 committed layers l = 0 to 14. Layer l evaluates f_l on a
coset of size 2^(20 - l) with shift g^(2^l), stored in bit-reversed order:
position k holds f_l(g^(2^l) omega_(20-l)^rev(k)), with rev over 20 - l bits.
Pairs (2j, 2j + 1) then hold f_l(x) and f_l(-x) and form the leaves of a
tree of 2^(19 - l) leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity at layer l
     - definition (query index i, 20 bits)
   * - queried position q_l
     - i >> l
   * - leaf index j_l
     - i >> (l + 1)
   * - position in the pair s_l
     - (i >> l) & 1
   * - pair point x_l
     - g^(2^l) omega_(20-l)^rev(j_l), rev over 19 - l bits, so the pair is (f_l(x_l), f_l(-x_l))
   * - path
     - at level k = 0 to 18 - l the node index is j_l >> k; an even node is the left input of the compression, an odd node the right

The fold of layer l at challenge beta_l is

    f_(l+1)(x_l^2) = (e0 + e1) / 2 + beta_l (e0 - e1) / (2 x_l)

and it must equal element s_(l+1) of layer l + 1's pair for l < 14, and the
proof's final value for l = 14, where the last layer is constant.

Because x_(l+1) = x_l^2 (-1)^(j_l & 1), the inverse points follow from one
squaring per layer. The slice starts from
1 / x_0 = g^-1 omega_20^(-rev(j_0)), built from a table of omega_20^(-2^k),
so a query costs at most 20 products for 1 / x_0 and 21 per layer (one
squaring, four for (e0 - e1) / (2 x_l), 16 for the product with beta_l), or
335 in all. The fold unit spends one more product per layer to scale 1 / x
by a power of two, so that no operand needs a Montgomery conversion, and a
query then takes at most 350 products.

Checks and verdict
~~~~~~~~~~~~~~~~~~

A query passes its root check of layer l when the root recomputed from its
leaf pair and its 19 - l siblings equals the stored root of (proof, l) and
that root was loaded. It passes its fold check of layer l when the fold
equals the next opening or the final value and the challenge (and, at layer
14, the final value) was loaded. The verdict word and its bits are defined in
the interface specification. The Python model in model/ is the reference for
every rule above.

Microarchitecture
-----------------

Data flow
~~~~~~~~~

Ingest decodes records from the north stream and writes the memories. An
OPENINGS record takes the oldest waiting descriptor and a free query slot,
and when its last beat is written the slot is loaded. The chain scheduler
then keeps 15 path chains for the slot, one per layer, and issues their
permutations into the engine's contexts. The fold unit reads the slot's leaf
pairs and the challenges and uses free lane cycles. The compare unit gathers
the 15 root checks and 15 fold checks of each query and sends the verdicts in
descriptor order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``fqv_ingest``
     - 2-entry registered skid buffer at the north edge, record decoder and length and range checks, descriptor ring, slot allocation, writes to the slots, roots and challenges
   * - ``fqv_query_slot`` x4
     - SRAM pair of one slot, request register, read register, write port, merged read bus
   * - ``fqv_chain_scheduler``
     - chain table for 60 chains, pick, side read arbiters, transport registers, absorb register, digest banks
   * - ``fqv_perm_engine``
     - CONTEXTS permutation contexts, operand staging and lane selects, shared linear layers and round constants
   * - ``fqv_mont_lane`` x LANES
     - 31 x 31 Montgomery product in exactly eight stages
   * - ``fqv_fold``
     - challenge memory, inverse points, the fold and its checks
   * - ``fqv_compare``
     - roots memory, root compare, check gathering, verdict order and the verdict output register
   * - ``fqv_apb_regs``, ``fqv_cdc``
     - APB register file in ``pclk``, handshake crossing to the core's registers

Lanes and engine
~~~~~~~~~~~~~~~~

A lane computes a b 2^-32 mod p from canonical operands. Its operand register
loads at edge E and its result register holds the reduced product after edge
E + 8, which is the LANE_LATENCY that the scheduler's interleave is built on.
The reduction uses -p^-1 mod 2^32 = 0x7effffff and m p = (m << 31) -
(m << 24) + m, so it needs adders only.

An S-box is two products. The square enters a lane marked as a cube, and
the lane feeds the square and x back into its own operand register at edge
E + 8, so the dependent product issues exactly eight cycles after the first.
The lane slot at E + 8 is therefore reserved, and the engine gives the lane
no other operation in that cycle.

The state stays in Montgomery form inside the engine. Multiplying a
Montgomery value by a small constant or a power of two keeps it in
Montgomery form, so the linear layers work on the stored state directly.
Conversion in (x 2^32 mod p) is done by five scaling passes through the
linear layer (by 2^7 four times and by 2^4 once) ahead of the first M_E,
because sixteen dedicated converters would cost about 9,400 cells. One
converter out (x 2^-32 mod p) serves the squeeze, one element per cycle.
Round constants are stored in Montgomery form and added in the linear
layer's second stage, because one shared constant ROM serves one round per
cycle.

Each context holds one permutation. Every cycle each context stages its next
ready square, and every free lane takes a staged one, oldest context first.
One cycle can so take operations from several contexts. A round ends when
its last cube has returned, and the context then takes the shared linear
layer. The layer reduces eight elements per cycle, so a pass holds it for
two cycles (M_E is block circulant, so its second half is the first half of
the same state with the halves swapped), and it takes three cycles from
input to the context's bank. Element 0 of the next round is issued straight
from the layer's last stage. Fold products are given a free lane ahead of
every staged square.

Cycle model
~~~~~~~~~~~

A permutation needs 8 x 16 x 2 + 20 x 2 = 296 products. The cycle model
(model/cycle_model.py) follows the rules above with an 8-cycle loop, a
3-cycle linear layer and a 2-cycle reload, oldest meaning the permutation
that started first, and gives these steady-state figures. At four lanes and
eight contexts 92 cycles give 73,580 lane-cycles per query, over the goal, so
four lanes need 12 contexts.

.. list-table::
   :header-rows: 1

   * - LANES
     - CONTEXTS
     - cycles per permutation
     - lane use
     - 195 permutations
   * - 2
     - 8
     - 148.1
     - 100%
     - 28,880
   * - 3
     - 8
     - 102.8
     - 96%
     - 20,046
   * - 4
     - 8
     - 92.0
     - 80%
     - 17,940
   * - 4
     - 12
     - 74.2
     - 100%
     - 14,469

The engine's own unit bench, with the half-rate linear layer and the
scaling passes, measures 148.5 cycles per permutation at two lanes, 108.8 at
three and 79.1 at four, in steady state with every context busy. The
workload takes 29,318 cycles per query at two lanes, 21,435 at three and
15,996 at four. These figures depend on the order in which the linear layer
takes waiting contexts, so the benches hold them exactly, and a change of
the engine's schedule changes them here and in the benches together.

Issuing from one context per cycle would give 136 cycles at three lanes,
because an internal round has only one S-box. The goal is query cycles times
lanes at most 66,000, which is 22,000 cycles per query at three lanes. The
steady-state figure leaves about 10% for the tails of the query chains and
the absorb overhead. The fold unit needs 335 products per query against
57,720 for the permutations, so its priority costs under 1%.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL at three lanes gave 90,071 cells, of
which each lane took about 4,440 and the rest of the engine about 52,000,
mostly the full-rate linear layer (25,000) and the eight context banks
(12,500). The plan's estimate of 11,000 cells for the linear layers, constants
and state does not hold at this clock. Lanes therefore move the size least,
and two lanes bring the slice nearest the planned 50,000 cells. We set
LANES = 2 (CONTEXTS = 8), halved the linear layer and shared the squeeze
converter, which gives 75,956 cells at synthesis. At two lanes the engine
takes 148.5 cycles per permutation and the workload 29,318 cycles per query,
58,636 lane-cycles against the goal of 66,000. runs/ has the counts by unit.

Chains and scheduling
~~~~~~~~~~~~~~~~~~~~~

Chain (slot, l) has 20 - l steps. Step 0 absorbs the leaf pair padded with
eight zeros, and step k absorbs the chain's running digest and the sibling of
level k - 1 in the order given by bit k - 1 of j_l. After the last step the
digest goes to the compare unit. The scheduler picks the oldest loaded slot that has a ready chain,
and within it the chain with the most steps left, because the longest chain
(layer 0, 20 steps) sets the end of a query. Picking the longest chain
across all slots gives the same throughput but lets the long chains of new
queries overtake the last steps of old ones, which gave verdict latencies of
up to 138,000 cycles in the workload. A chain's running digest
is written back to its side's digest bank after each permutation, and the
chain is ready again only when that write is done.

Far-slot read
~~~~~~~~~~~~~

The engine centre is about 250 um from slot 0's channel. The request
register of a read is the slot's address flop in its channel, and the
scheduler's registered pick and the side arbiter load it across the strip in
one cycle (up to 330 um, about 250 ps of wire at SS). From there the read
takes four edges: the SRAM samples the address (edge 1), the slot's read
register takes the data (edge 2), the side's transport register at the inner
end of the macro group takes it from the merged read bus (edge 3), and the
absorb register or the fold unit's capture register takes it (edge 4). A
design assertion checks these four edges on every read.

One read arbiter per side grants at most one read per cycle across its two
slots, the scheduler first and the fold unit second, because the two slots
share one read bus. Ingest writes to a slot take the cycles that no read
uses.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - macro
     - count
     - contents
     - address
   * - ``fakeram_256x128``
     - 8
     - query slot k, a pair forms 256 words of 256 bits; 195 used
     - layer l leaf pair at base(l) = sum over k < l of (20 - k), its sibling of level k at base(l) + 1 + k
   * - ``fakeram_256x128``
     - 2
     - roots, 256-bit digest across the pair
     - {proof[3:0], layer[3:0]}
   * - ``fakeram_256x128``
     - 1
     - challenges in bits [123:0], final value at layer 15
     - {proof[3:0], layer[3:0]}
   * - ``fakeram7_256x32``
     - 1
     - descriptor ring, {proof[3:0], index[19:0]} in bits [23:0]
     - ring index
   * - ``fakeram7_64x256``
     - 2
     - running digests; bank 0 serves slots 0 and 1, bank 1 slots 2 and 3
     - {slot[0], layer[3:0]}, entries 0 to 31

Every macro is single-port and every access is registered on both sides.
Each wrapper gates the macro's clock with its registered chip enable, so
the macro sees an edge only in a cycle that accesses it (and in scan shift,
where the gate is open). The macros are enabled in under 1% of the workload's
cycles, and each edge costs 1.345 pJ at the clock pin whether the macro is
enabled or not.

The design does not rely on a macro's output between its reads. At a write
edge the kit's models drive the old word of the written address, and at an
edge without the chip enable X. Each read register bank (a slot's pair,
each digest bank, the roots, the challenges and final values, the
descriptor ring) therefore sits behind a clock gate of its own, opened by a
registered read strobe that is high only in the cycle after its macro's
read edge, when the read data is valid. The register loads the word read
and holds it until its macro's next read, through writes and idle cycles.
The digest banks and the challenge macro need this for correct function: a
squeeze writes its digest back to a bank while a digest read of one to
three cycles earlier still waits for its absorb or its root check, and the
ingest writes other proofs' challenges while a layer's fold still uses the
word read at its start (record r12). The slots, the roots and the ring use
their word only in the cycle after it loads, and follow the same rule for
one schedule and for clock power, since about 1,300 read flops no longer
take every edge. No multiplexer stands in the read data path and no read
takes a cycle more, so an opening read still reaches the absorb register
four edges after its request register loads. In scan shift the gates are
open and shift replaces the read registers' contents.

The kit's fakeram7_64x256 has no simulation model and the shipped models OR
a write into the old word, so the project has its own models of all three
kinds in tb/macros/. They write the word plainly and read as the kit's
models do; a variant that holds the output through writes and idle edges
(``FQV_SRAM_HOLD``) is kept so that the bench is seen to pass both ways.
The SRAM Liberty is a single typical view with a 218 ps clock to output,
derated by 10% as a typical-only view, so figures that rest on it are
estimates.

Floorplan
---------

The outline is about 5:1 with the long edges against the two neighbours.
Utilisation counts standard cells and macros over the core area. The macros
take 11 x 16.72 x 84 + 8.36 x 42 + 2 x 33.25 x 46.8 = 18,912 um2, and the
cells an estimated 7,500 um2, so 48% gave about 55,000 um2, a core of about
525 x 105 um in the plan. The outline is set from the synthesis and fixed at
RTL freeze. The two-lane synthesis has 11,003 um2 of cells, so 48% gives a
core of 558.3 x 111.8 um and a die of 566.9 x 120.4 um (placement of commit
eca5a24). The x positions below are the plan's and scale with the width.

RTL freeze. The RTL of commit 041392e is frozen after the first full pass
to a routed GDS (runs/r06). The die is 566.892 x 120.420 um, 68,265 um2,
with the core at 558.252 x 111.780 um inside a 4.32 um margin. From then on
the floorplan takes that core as a setting rather than sizing it from the
netlist, and the floorplan check fails on any other outline. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. Release 1.1 is one such change: the read registers of
the Memories section load only on their read strobe, because release 1.0
depended on the macros holding their output and failed the bench on the
kit's read behaviour (record r12).

West to east, every tall macro flush with the south core edge:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x (um, approx.)
     - contents
   * - 0 to 92
     - slots 0 and 1, each a facing pair (left MY, right R0) around a 12 um channel with the slot controller, hold buffers and read register
   * - 92 to 138
     - roots pair, facing
   * - 138 to 176
     - digest bank 0 at the south edge, logic above it
   * - 176 to 356
     - engine with lanes side by side, context state, linear layers, scheduler, fold and compare; ingest at the north edge under the stream pins, APB and crossings at the south edge under their pins
   * - 356 to 394
     - digest bank 1, logic above it
   * - 394 to 432
     - challenge and descriptor macros, facing
   * - 432 to 525
     - slots 2 and 3, facing pairs

The fakeram pins are all on one edge on M4, so no macro is turned by 90
degrees.

Track count at the worst cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east-west buses run on M4 and M6 in the 21 um band above the 84 um
macros, and on M6 over the macros, where M1 to M4 are blocked. M5 and M7
carry the grid and short north-south crossings. Pitches are 48 nm on M4 and
64 nm on M6, and the grid is taken as 40% of M6 over the macros and 10% in the
north band.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cut
     - nets
     - M4 band
     - M6 band
     - M6 over macros
   * - west, x = 125 (ingest write bus 270, merged read bus 256, roots write 256, slot requests and control about 40)
     - 822
     - 437
     - 295
     - 787
   * - east, x = 400 (ingest write bus 270, merged read bus 256, challenge write and read 256, descriptor ring 64, control about 40)
     - 886
     - 437
     - 295
     - 787

Both cuts need about 55% of the 1,519 tracks. Global routing of the placed
netlist, recorded in runs/, checks the estimate.

Clocks, resets and modes
------------------------

``clk`` enters at the south edge centre. A trunk of SLVT BUFx12f buffers
halves the strip at each level (the root at the port, levels 0 to 3, and
16 taps at level 4, 34.9 um apart on a row at 85% of the core height), and
the tree builder drives local trees from the taps. Each SRAM's clock gate
stands at the macro's clock pin and joins the register tree there. Every
other clock gate stands on the trunk's row above the middle of its
registers and is fed from the level-3 net above it, so that it takes a
tap's place in the path: the port, four trunk buffers, the gate and the
gate's own tree. In the layout the gates are ICGx4 SLVT cells, since the
gated trees are one level deeper than a tap's and the RTL's ICGx1 would
add to the lag. A head, tap or gate, that still lags the others by 20 ps
or more before balancing moves one trunk level up; delay buffers balance
only what this leaves, and heads on one net that all need delay share a
chain of them at the net's driver, so that the register paths among them
share that delay too. Port registers sit on ungated leaves, and each scan
chain ends on the ungated register nearest its ``scan_out`` pin.

Release 1.1 fed the gates from branch buffers on the level-2 nets and
placed them at their taps; the slot 3 read gate's tree, run down a channel
between two SRAMs, set the balancing target, and 359 delay buffers, none
shared, brought every other head to it. Its worst setup path shared only
the root and the level-0 buffer, and took about 41 ps of OCV on the rest.
The tree of release 1.2 aims, at SS in ``func`` unless named, at:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - aim of release 1.2
   * - worst setup slack
     - +17.8 ps
     - at least +34.3 ps (release 1.0's)
   * - OCV on the worst setup path's unshared clock
     - about 41 ps
     - at most 20.5 ps
   * - clock path shared by the worst setup paths
     - root and level 0 (82 ps)
     - at least the level-3 buffer (about half the insertion delay) for paths inside one level-3 span, 70 um
   * - insertion delay (mean arrival)
     - 492 ps
     - at most 405 ps
   * - skew
     - 64.1 ps
     - at most 52.6 ps
   * - hold slack at FF
     - +2.5 ps, 2,270 hold buffers at the tree stage
     - at least +2.5 ps, with fewer hold buffers
   * - clock pin slew at SS, TT and FF, both modes
     - 52.7 ps at SS
     - at most 60 ps
   * - port registers from the mean, scan outputs included
     - 32.1 ps (``scan_out[6]``)
     - at most 30 ps

The core domain's skew limit stays 80 ps, and registers on port paths lie
within 30 ps of the mean arrival. Release 1.0 had 301 ps, release 1.1
369 ps and release 1.2 290 ps of insertion delay at TT.

Clock slew is at most 60 ps at every clock pin (registers, macros and
clock gates) at SS, TT and FF, in both modes. Sign-off holds clock pins to
60 ps at typical on this kit; the plan keeps the same figure at the slow
and fast corners, where setup and hold are signed off, so that the tree is
built to meet it at SS, the corner with the slowest edges: the tree
builder takes 60 ps at SS as its sink slew limit. The clock-tree check measures every
clock pin at each corner and mode on the final layout and fails ``make
signoff`` where one is over. The limit covers clock pins only, so the SDC
sets no clock-path transition limit; the pins inside the tree are held to
the libraries' limits by sign-off's electrical check, and the clock-tree
check reports their worst slew.

``pclk`` drives only the APB register file and the APB side of the crossing,
placed at the south edge near the APB pins.

Every crossing is a two-stage synchronizer on a toggle, or data held stable
and qualified by one. The SDC bounds each crossing with set_max_delay
-ignore_clock_latency of one ``clk`` period and set_false_path -hold, and
declares no clock groups.

Resets are synchronous inside the logic, so every functional flop can be a
scan flop. Each reset passes a three-register synchronizer in its own domain,
whose second register gives an early copy one cycle ahead of the logic
reset; ``s_axis_tready`` is cleared from the early copy. In test mode the
synchronizer is bypassed by the reset pin. The bypass select is built of
library cells (two inverters and an AO22) that synthesis keeps, because a
synthesized multiplexer gains a consensus term of the raw pin, which lets
the pin reach every register of its domain with ``scan_mode`` = 0. With the
kept cells each pin reaches only its own synchronizer's first stage in
functional mode, and no path from a reset pin needs an exception. Each reset is also synchronized
into the other domain, and either reset clears both ends of the crossing's
handshake. Every clock gate in front of registers with a reset, the read
registers' gates among them, ORs its domain's reset into its enable, so
gated registers see their reset. The gates of release 1.5 in front of
registers without a reset (section Power and area (release 1.5)) keep the
reset input low, so that those registers load only at their enable.

The minimum reset lengths (16 ``clk`` cycles and 3 ``pclk`` cycles for
either reset) cover the three synchronizer stages of the own domain, the two
stages into the other domain and the handshake that the crossing must clear.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 943 ps, ``pclk`` 5 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Scan is full mux-D on every flop in eight chains: chains 0 to 6 on ``clk``,
chain 7 on ``pclk``, stitched by placement. Each chain ends on the register
nearest its ``scan_out`` pin that is neither a synchronizer's first stage
nor behind a clock gate. ASAP7's SDFH has only QN, so chains invert.

Spare cells
-----------

From release 1.3 the base carries spare cells, so that a functional change
after tape-out needs new metal masks only. A late fix of control logic
takes a few registers and a few tens of gates in one or two units. We keep
about 1% of the placed cells spare, which allows several such fixes in
every control unit while it costs about 0.4% of the core area and no
routing resource worth counting.

The mix follows the control units of the release 1.2 synthesis (APB,
register crossing, ingest, scheduler, compare and fold), counted by
``scripts/control_mix.py``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - share
     - spares in a cluster
   * - DFFHQNx1 (scan twin SDFHx1)
     - 29.2%
     - 2 on ``clk``, and 4 on ``pclk`` in the APB cluster
   * - INVx1
     - 24.7%
     - 2
   * - AO32x1
     - 13.9%
     - 2, and one for each unread write-data bit in the APB cluster (30
       from release 1.5, 31 before)
   * - AND2x2, OAI22x1, OR2x2, XOR2x2, AO21x1, AND3x1, NAND2x1
     - 4.6% to 1.1%
     - 1 each
   * - NOR2x1
     - (none)
     - 1
   * - BUFx2, BUFx4
     - (repair)
     - 1 each, for hold and for drive
   * - TIELOx1
     - 
     - 1, holding every spare input of the cluster low

The wide AND-OR and OR-AND cells of the same band (AO331x1, OA332x1,
AO221x1, OA331x1, 2.2% to 1.2%) have no spare. A NOR2x1 stands in for
them, since with NAND2x1 and the inverters it builds any small function
from a few cells. Release 1.3's table named AO331x1 and AO221x1, which the
layout never held; the table above gives the layout's mix
(``flow/settings.tcl``, ``runs/spares.tsv``).

Spares are RVT, as most control cells are. Spare registers are scan
registers with D tied low. They are stitched into the chains like any
register, so an ECO that takes one into use keeps the chain, and they
take their clock ungated from the tree of ``clk`` or ``pclk``. Spare gates
and buffers have their inputs on the cluster's tie net and their outputs
open. The write-data inputs that the RTL does not read, ``apb_pwdata[31:2]``
from release 1.5 (in releases 1.3 and 1.4 the layout held ``[31:1]``, and
the ECO of release 1.4 took bit 1's gate for STOP_ON_REJECT), each meet a BUFx2 at
their pin, as every switching port meets a buffer, and end on the first
input (A1) of one AO32x1 of the APB cluster, so that an ECO can use a
write-data bit with the wire from its M5 pin already in the base. The spare
stage finds the unread bits on the netlist: a bit whose port net has a load
takes no spare gate.

Clusters stand on a lattice of 24 x 28 um windows over the core, placed
after the first global placement. A window with at least 40 control cells
takes a cluster at the control cell nearest the middle of its control
cells, and two (its west and east halves) from 300 control cells. A window
whose lane or linear layer cells outnumber its control cells four times
takes none, so the clusters keep out of the engine's arrays, where global
route is full. Every control register that is then more than 30 um
(Manhattan) from a cluster gets a cluster of its own, and the APB cluster
stands among the ``pclk`` registers. In the layout the largest distance
from a register of a control unit to a spare register of its clock must be
at most 45 um, because registers still move after the clusters are fixed.
In the layout of release 1.3 it is 34.4 um, in the compare unit (record
r15).

Spares are placed FIRM on legal sites before the timing-driven placement,
which works round them. Spare gates, ties and tie nets are dont_touch, so
no repair, sizing or sweep changes them. Spare registers are not, since
the tree builder refuses a sink that it may not touch, and nothing else
in the flow changes them. ``make spare-report`` lists every spare with its
type, clock, chain and place, checks that each still stands as placed with
its inputs tied and its outputs open, and gives the distance per unit.

Power grid
----------

M1 and M2 carry the followpin rails. M5 straps run vertically over cells and
macros and reach the macros' M4 supply pins. M6 straps run horizontally and
are thin in the north bus band. M7 straps run vertically. Feed points lie on
one 40 um lattice at die coordinates (20 + 40i, 20 + 40j), VDD where i + j is
even and VSS where it is odd. A continuous M7 strap cannot pass both rails'
sites of one column, so each site gets a short M7 landing segment of its own
rail tied down to the M6 mesh, and continuous M7 straps of both rails run
between the lattice columns.

Static IR drop is at most 2.5% of 0.63 V per rail at SS, 15.75 mV. We split
it as 1.5% (9.45 mV) on M7 and M6, 0.5% (3.15 mV) from M5 down to the rails
and 0.5% margin. Power is estimated at 49 mW for the 14 macros at 3.5 mW each
plus 20 mW of logic, 110 mA at 0.63 V. A 525 x 105 um die has 13 x 3 = 39
lattice sites, 20 of them VDD, so each VDD site feeds about 5.5 mA (the
first edition of this plan gave 78 mA and 3.9 mA, an arithmetic slip that
the review of release 1.5 found; the measured drop is in the records). A
resistor-mesh estimate needs about 40% of M6 and M7 for the grid with this
lattice, which the track count above allows for.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - budget
   * - register to register in ``clk``
     - 943 ps less 28 ps setup uncertainty, 5% OCV at SS 0.63 V 100 C; hold with 8 ps at SS and FF
   * - SRAM clock to read register
     - 218 ps clock to output, derated 10% as a typical-only view, then wire only
   * - lane
     - exactly eight stages from operand register to reduced product
   * - far-slot request
     - registered pick and arbiter to the slot's request register over up to 330 um in one cycle
   * - ``s_axis_*`` inputs, ``verdict_ready``
     - 377 ps input delay from the mean clock arrival; first register at the edge, only its load enable ahead (``verdict_ready`` drives the verdict register's load enable through one gate)
   * - ``s_axis_tready``, ``verdict_*``
     - 472 ps output delay, straight from a register at the edge
   * - ``apb_*``
     - 2.25 ns each way on 5 ns; outputs from registers
   * - scan ports in ``shift``
     - 40% of the period in, 50% out
   * - placed trial netlist
     - worst slack no worse than -47 ps at SS with scan flops, clock gates, OCV and uncertainty
   * - SRAM hold
     - 50 ps at every corner, room for about five hold buffers per input in each channel

LVT and RVT cells come first, and SLVT is kept to at most 35% of the cells.

Power and area (release 1.5)
----------------------------

Release 1.5 keeps the function, ports, pins, pin order, outline and port
budgets of release 1.4 and takes back the power and area that its layout
spends without need. Record r17 takes the 1.4 layout and its recorded
sign-off run apart (``make cell-study``, ``make power-study``, ``make
clock-idle``); each change below names the finding that calls for it and
the figure that it aims at. Figures are at SS on the workload, as sign-off
reads them.

What the study found
~~~~~~~~~~~~~~~~~~~~

- Of the 30.24 mW that the standard cells draw, the registers' clock pins
  take 8.82 mW and the clock tree 7.10 mW (its leaves 4.65). The 7,649
  register bits on the ungated tree take 86% of the register clock edges,
  about 1.0 uW of clock pin and 0.3 uW of leaf each. 86.5% of all
  register clock edges leave the register's value unchanged, and 6,001
  register bits on the ungated clock keep their value at more than 80% of
  the edges. Among them, registers already written only under one load
  enable hold about 2,200 bits: each query slot's SRAM write data
  (``write_data_q``, 256 bits, open 0.17% of edges), the scheduler's
  absorb state (496 bits, 0.66%) and index table (152 bits), the ingest
  write data (256 bits) and the fold's accumulator and challenge write
  data (248 bits).
- Leakage is 3.92 mW, of which the macros' own 1.80 mW. Of the standard
  cells' 2.12 mW, the 19,003 SLVT cells that setup repair chose draw 1.49
  mW and the clock tree's SLVT buffers 0.31 mW; the 39,224 RVT cells of
  synthesis draw 0.07 mW.
- Of 99,790 placed standard cells, 45,998 come from synthesis as
  synthesized, 26,448 are synthesis cells that repair resized (19,703 by
  threshold alone), 8,962 are buffers of timing-driven placement, 6,833
  setup repair's buffers and rebuilt logic, 1,232 slew repair's buffers,
  5,898 hold buffers, 1,197 the clock tree and its delay buffers, 1,596 the
  scan-enable tree and 1,123 spares.
- 2,878 hold buffers sit on scan links (SI pins). No link between two
  registers on one leaf net carries one; the buffered links join registers
  under two different clock gates (1,433), a gate and a tap (398) or two
  taps (95), whose clock paths part below the trunk, where 5% derate on
  about 300 ps of separate path outweighs the 40 ps from clock to SI. The
  links are short (median 2 um), so distance is not the cause: the chains
  are stitched by place alone and pass from one clock head to another at
  about one link in eight (the separate clock path is the study's figure
  at FF, with the derate of both sides).
- 2,215 hold buffers sit on SRAM inputs, 2,184 of them on write data. The
  macros need 50 ps of input hold, and with 8 ps of uncertainty the write
  data register's own 61 ps (clock to QN, inverter, wire) falls short once
  the 5% derate of both clock paths (10 ps) is taken, while the macro clock
  arrives only about 6 ps ahead of its registers at FF and 6 ps after them
  at SS. These figures, like the macros' power, rest on the typical-only
  SRAM views and are estimates.
- 787 hold buffers sit on port inputs (771 on ``s_axis_tdata``), where the
  minimum input delay of 0 from the reference register's early clock meets
  the capture register's late one; 18 serve other register paths.
- 5,201 of the hold buffers come from the global-route round, at a 5 ps
  margin on the router's estimates; on the final parasitics about 2,500 of
  them are surplus to the margins of their rounds.

Changes
~~~~~~~

The changes spend one setup budget, so they come in this order, each with
its own floor in the router's timer at SS: setup repair runs as before,
hold repair takes the delay cells, and the threshold swap spends what is
left down to 50 ps, the floor that also keeps every hold-buffered path 50
ps from its setup limit. Record r17 gives each trial; the rows below say
what the trials kept.
They are judged on one routed trial together with sign-off's power and
timing, and each on a trial of its own at the stage where it shows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - change
     - what and why
     - aim
   * - placement keeps no buffers of its own
     - Timing-driven placement repairs virtually at each overflow check and
       keeps the buffers and sizes it chose (8,962 buffers, 707 um2, in
       1.4), although the setup repair after placement sizes the paths
       again with placed wires. It now keeps none, and the later repair
       adds what the paths need.
     - at least 3,000 fewer placed cells and 250 um2 less area. Dropped
       after trial t1: global route's repair then reached only +14 ps
       against its 40 ps margin, and the routed layout lost 22 ps for
       1,400 fewer cells.
   * - hold repair with delay cells
     - Each hold buffer is a BUFx2 or BUFx4 (4,323 and 1,575 in 1.4), a few
       ps at FF, so a path short by 30 ps takes several. Hold repair may
       also take the kit's delay cells (HB1xp67 to HB4xp67), which the
       general list of barred cells keeps from every other repair.
     - hold buffers at least a third fewer for the same margins
   * - scan chains by clock head
     - The stitch groups the registers by their clock head: each clock
       gate, and the ungated registers by the tap region that they fall in
       (16 along the strip), once timing-driven placement has placed them,
       so that the links do not pull a head's registers together (trial
       t5 lost 66 ps of setup that way). Groups run west to east, each
       snaked by place as today, and the sequence is cut into the seven
       ``clk`` chains;
       ``pclk`` keeps chain 7. Where a chain passes from one head to
       another, a lockup latch (DLLx1, open while its clock is low) on the
       launching register's clock net holds the bit for half a shift
       cycle (5 ns). The chains still end on the ungated register nearest
       their ``scan_out`` pin, with a latch where that register lies under
       another head. The latches are listed beside the chains; the shift
       bench counts stages and inversions, and ``scripts/scan_chains.py``
       checks that every latch is a DLL on the launching register's clock
       net and counts it as no stage and no inversion. A latch on the
       capture side would hold nothing, and a zero-delay shift simulation
       cannot tell, so the check of the latch's clock net is the test.
     - scan-link hold buffers from 2,878 to at most 400
   * - finer clock gates (RTL)
     - The registers named above that already load under one enable move
       behind a gate of their own, through the clock gate wrapper, with that
       enable and the module's ``scan_en``; its reset input stays low for
       registers without a reset, so that each loads at exactly the edges
       at which it loaded before, reset included, and its load multiplexer
       goes. The fold's accumulator loads under two conditions, so its gate
       takes their OR and the reset, and its own conditions stay. The
       equivalence check proves the gated RTL's netlist equal to the RTL
       before the change. The fold's challenge write data load at every
       edge and stay ungated. Port registers
       stay on the ungated tree. Each gate stands in a module that already
       has ``scan_en``, so no port of a module that a locked bench
       instantiates changes. A gate's clock leads its registers by its own
       tree (about 100 to 150 ps at SS), so each enable's setup slack is
       read on the trial; an enable short of it gets a registered copy or
       its group stays ungated. The slots' write data are the macros' write
       data registers: behind a gate, their clock parts from the macro's
       above the tap. Trial t2 put them behind gates whose enable comes
       from the ingest unit's registered write valid, up to 450 um away,
       and read 318 ps of setup skew against it at the tree stage, with the
       tree balanced to the late write gates of slots 0 and 1 (mean 490
       ps); the slots' write data stay ungated.
     - register clock pins and leaves at least 1.2 mW lower for the 1,100
       bits gated without the slots, from the study's per-bit figures (1.0
       uW of clock pin and 0.3 uW of leaf a register bit on the ungated
       tree)
   * - threshold by slack after routing
     - A scripted stage after the ECO rounds (``flow/vt_swap.tcl``) moves
       each cell one threshold up, SLVT to LVT and then LVT to RVT, from the
       most slack down, and keeps a move only while the worst setup path
       through the cell keeps 50 ps at SS in the router's timer; moves on a
       path left under that go back, and the stage fails if setup, hold or
       the slew and capacitance limits end worse. The flavours share their
       layout, so no wire changes. Clock cells (every cell between a clock
       port and a clock pin), registers, latches, spares, ties, the scan
       enable tree and hold buffers keep their threshold. The router's
       timer read the worst setup 0.4 ps under sign-off on release 1.3
       (57.8 against 58.2 ps), so 50 ps leaves about 12 ps over the aim.
     - standard-cell leakage at most 1.30 mW (total at most 3.10 mW with
       the macros' 1.80 mW); setup at least +37.6 ps at sign-off
   * - SRAM clock ahead of its registers
     - The tree stage may aim each macro's clock pin ``sram_lead`` ahead
       of the register target by picking an earlier source net. Hold binds
       at FF, where a lead set at SS shrinks by about the ratio of the
       corners' delays, and the own check counts macro clock pins in its
       skew, so a lead widens the skew by up to its size. The lead is
       therefore tried only after the other changes, and kept only where
       skew stays within the aim; it comes off the macro inputs' setup
       (over 700 ps of margin) and adds to the read path.
     - SRAM-input hold buffers from 2,215 to at most 1,100
   * - setup repair: LVT before SLVT
     - Setup repair may first run with SLVT cells barred, then with them
       allowed for what is left. It adds cells against the area aim and
       the threshold swap does most of its work, so it is tried only if
       the swap leaves the leakage aim missed.
     - (only if needed)

Not changed: the minimum input delay of 0 at the ports, which holds the
787 port-input hold buffers, is part of the budgets kept from release
1.4; the global-route hold round keeps its 5 ps margin, since moving its
work to the routed ECO rounds would put it in the full channels and at the
north edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - placed cells
     - area, um2
   * - placement keeps no buffers of its own (dropped, trial t1)
     - (-3,000)
     - (-250)
   * - hold repair with delay cells
     - -1,000
     - -50
   * - scan chains by clock head (with latches; trial t7: -2,735 cells,
       -1,520 hold buffers, against t0)
     - -2,400
     - -190
   * - finer clock gates (enable multiplexers go; synthesis: -2,531 cells
       with the slots, about -1,000 without)
     - -1,000
     - -80
   * - sum without the dropped row, against 99,790 and 14,634.9
     - 95,390
     - 14,315

Every change keeps, and the routed trial and the release show: worst setup
at SS at least +37.6 ps and hold at FF at least +2.5 ps; insertion delay
at most 380 ps (1.4: 371 ps mean at SS); skew no worse than release 1.4's
62.1 ps (own check, which counts every register, latch and macro clock
pin), with 52.6 ps as the aim; clock pin slew within 60 ps at SS, TT and
FF in both modes; every port register within 30 ps of the mean, scan
chain ends included; no overflow at global route; the SLVT share,
utilization and IR drop within their bounds; the workload's query cycles;
no hold buffer on a path within 50 ps of its setup limit at SS in
``func``; the spares of section Spare cells. The power aim for the
standard cells (the total less the macros) is 27.2 mW, and for the clock
network no more than 7.10 mW. A change that misses its aim is reworked at
its cause or dropped, and the record says which. The scan order, chain
lengths and the latches change, so the integration notes give the new
chain table, and test patterns for 1.4 do not serve 1.5.

Tests of stop on reject
-----------------------

Stop on reject (interface specification, section Stop on reject) came in
release 1.4. The slice bench has a directed test for each of its rules,
run as ``+test=NAME``. The random mixed run (``+test=stop_mixed
+ready=random +seed=3``) is also in the sign-off bench's list; the others
run in ``make stop-bench`` on the RTL and in ``make stop-bench-gates`` on
the final netlist, since sign-off's list holds at most 12 runs. ``make
stop-bench-selftest`` runs them against eight copies of the RTL that each
break one rule, and each listed test must fail on a bench check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - test
     - checks
   * - ``stop_registers``
     - reset values, CONTROL[1:0] read-back for seven written values, STATUS
       exactly 0x8000 while stopped, CONTROL after each reset
   * - ``stop_edge``
     - a beat taken in the sample after the stopping verdict and none from the
       next, no beat for 1,000 cycles, a query that entered before the stop
       gives its verdict while stopped, a stop inside an OPENINGS record whose
       query completes after the clear
   * - ``stop_accept``
     - accepted verdicts with STOP_ON_REJECT at 1 do not stop the stream
   * - ``stop_off``
     - rejected verdicts with STOP_ON_REJECT at its reset value and written 0
       do not stop the stream
   * - ``stop_clear``
     - six CONTROL values each clear STOPPED, with INGEST_ENABLE taking effect
   * - ``stop_core_reset``
     - a core reset clears STOPPED and STOP_ON_REJECT, also one that falls on
       the stopping verdict
   * - ``stop_apb_reset``
     - an APB reset keeps STOPPED and clears STOP_ON_REJECT, both resets
       together clear STOPPED
   * - ``stop_meeting``
     - a rejected verdict pulsed onto the edge of a CONTROL write that turns
       STOP_ON_REJECT off still sets STOPPED; each trial that misses shows the
       write's edge through the rise of ``s_axis_tready``, and the next aims
       there, for up to 24 trials
   * - ``stop_mixed``
     - the mixed case with real rejections, the three verdicts behind the
       first rejection sent while stopped, the counters at the end; also run
       with random ``verdict_ready`` (``stop_mixed_random``)

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - broken copy
     - rule broken
     - test that fails
   * - ``never_stops``
     - STOPPED is never set, as before the change
     - ``stop_registers``, ``stop_edge``, ``stop_clear``,
       ``stop_core_reset``, ``stop_apb_reset``, ``stop_meeting``,
       ``stop_mixed``
   * - ``any_reject``
     - a rejection stops whatever STOP_ON_REJECT holds
     - ``stop_off``
   * - ``accept_stops``
     - an accepted verdict stops
     - ``stop_accept``
   * - ``clear_wins``
     - a CONTROL write at the stopping edge clears the stop
     - ``stop_meeting``
   * - ``apb_reset_clears``
     - an APB reset clears STOPPED
     - ``stop_apb_reset``
   * - ``early_tready``, ``late_tready``
     - ``s_axis_tready`` falls one sample early or late
     - ``stop_edge``
   * - ``no_write_clear``
     - a CONTROL write does not clear STOPPED
     - ``stop_clear``
   * - ``no_reset_clear``
     - a core reset does not clear STOPPED
     - ``stop_core_reset``

Not covered: no copy breaks the processing of beats taken up to the
stopping edge plus one; the bench checks that an APB reset returns
STOP_ON_REJECT to 0 only some cycles after the reset, and sees STOPPED's
set edge through ``s_axis_tready`` and the meeting test, since APB reads
see it only after the crossing.
