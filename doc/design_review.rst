Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives its failing case, the fix now in the plan
or the interface specification, and the test or run that covers it. The
status column says whether that test or run has been done on the design as it
stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A registered ``verdict_ready`` cannot tell whether a verdict was taken at the last edge, so with ready held high a verdict is sent twice, and with ready low one is lost.
     - serious
     - ``verdict_ready`` drives the verdict register's load enable through one gate; data inputs keep the rule of no logic ahead other than their load enable.
     - bench runs ``test=workload`` (ready held high), ``test=small +ready=toggle``, ``test=small +ready=late``, ``test=mixed +ready=random``
     - passes at d2af32f
   * - R2
     - Feeding all lanes from one context per cycle wastes two lanes in every internal round: 136 cycles per permutation, 26,520 per query.
     - serious
     - Every free lane takes a staged operation each cycle, oldest context first, across contexts.
     - cycle model; ``FIGURE query_cycles`` of ``test=workload``
     - 29,318 cycles a query at two lanes, 58,636 lane-cycles against 66,000
   * - R3
     - A reset of one domain alone restarts a toggle on one side, so the core loads defaults or keeps stale values, and an access just before the core reset completes OKAY.
     - serious
     - Each reset is synchronized into the other domain and either reset clears both ends of the handshake; core accesses end only on the core's acknowledgment or with ``apb_pslverr``; minimum reset lengths cover both clocks.
     - bench runs ``test=reset_core``, ``test=reset_sweep`` (each reset alone, both together at minimum length, asserted in each cycle of a core-register access, access in the first cycle after each reset)
     - passes at d2af32f
   * - R4
     - The 21 um band above the macros carries about 765 M4 and M6 tracks, against 1,038 east-west nets at x = 125.
     - serious
     - The buses also run on M6 over the macros; one merged slot read bus per side; the plan keeps the track count at each side's worst cut.
     - global route of the placed netlist, congestion map and overflow in runs/
     - partial blockages over the band took the global route to 2 gcells over by one track; the router ends with no violation and sign-off's routing check passes (record r06)
   * - R5
     - Feed points on two offset grids are not one 40 um lattice, and IR was budgeted at the typical corner.
     - serious
     - VDD and VSS on alternate sites of one lattice with M7 landing segments; IR judged at SS with a 1.5% / 0.5% / 0.5% split.
     - sign-off ir check at SS with the lattice as sources
     - open: sign-off reads 4.18% on VDD and 3.41% on VSS against 2.5% (record r06)
   * - R6
     - With the request register in the scheduler and the address flop in the channel, slot 0 needs five edges from request to absorb.
     - moderate
     - The slot's channel address flop is the request register, loaded across the strip in one cycle.
     - design assertion on every slot read in the scheduler, live in every bench run; placed timing of the request path to slots 0 and 3
     - assertion holds in every run; routed setup slack passes at every corner in sign-off (record r06)
   * - R7
     - At four lanes and eight contexts the model gives 87 cycles per permutation, 67,860 lane-cycles per query against 66,000.
     - moderate
     - CONTEXTS follows LANES (12 at four lanes, 74 cycles).
     - cycle model; ``FIGURE lanes`` and ``FIGURE query_cycles``
     - not applicable at two lanes; the cycle model gives 74 cycles at four lanes and 12 contexts
   * - R8
     - At two lanes the permutations take every lane cycle, so folds wait for the engine to drain and verdict latency grows about four times.
     - moderate
     - Fold products take a free lane ahead of permutation products.
     - bench bound of 264,000 / LANES cycles from a query's last OPENINGS beat to its verdict
     - passes at d2af32f
   * - R9
     - A core reset in mid-record leaves the decoder reading a sibling digest as a header, which can overwrite a root.
     - moderate
     - After a core reset ingest discards through the next ``tlast``; records of the wrong length are dropped and counted; ``s_axis_tready`` falls a cycle before the ingest logic enters reset; the reset invalidates every stored value.
     - bench runs ``test=reset_core`` (mid-record and mid-header) and ``test=corrupt``
     - passes at d2af32f
   * - R10
     - A register gated by its write strobe gets no clock edge during a synchronous reset and keeps a random value.
     - moderate
     - The clock gate ORs its domain's reset into its enable.
     - four-state reset check (``make xcheck``); gate-level runs from random starts
     - four-state check passes; gate-level runs from three random starts and all ones in sign-off's gatesim check (record r06)
   * - R11
     - Gated branches under an own trunk are not balanced by the tree builder (84 ps with 72 gates).
     - moderate
     - Each clock gate sits at its tap and heads a listed local tree; port registers on ungated leaves; the skew script reports each gated branch.
     - skew script on the routed layout
     - own clock-tree check on the routed layout passes at SS, TT and FF in both modes: skew 56.6 ps at SS, gated branches within 25 ps of the ungated mean (record r06)
   * - S1
     - Slots 0 and 1 share one read bus. A scheduler read of slot 0 and a fold read of slot 1 granted in one cycle by per-slot arbiters both need the bus at edge 3, and one requester gets the wrong word.
     - serious
     - One read arbiter per side grants one read per cycle across both slots, scheduler first; ingest writes stay per slot.
     - scheduler unit bench with simultaneous reads; design assertion on the read path
     - passes
   * - S2
     - The feed lattice alternates rails, so a slice placed at (0, 120) in the chip has every landing on the wrong rail, although every block-level check passes.
     - serious
     - The block origin must be (40m, 40n) with m + n even; the orientations that keep the rail pattern are stated in the integration notes.
     - integration notes; ``scripts/check_feed_lattice.py`` on the placed grid
     - passes at origin (0, 0), fails at (0, 120) as the case says
   * - S3
     - After a reset between records, or at power-up, discarding through the next ``tlast`` drops the first complete record, for example proof 0's roots.
     - moderate
     - A one-beat NULL record is defined; the sender sends one after every core reset once any interrupted record has ended.
     - bench run ``test=reset_core`` (sends NULL first and checks every verdict)
     - passes at d2af32f
   * - S4
     - With 320 descriptors sent before any openings, the 256-entry ring fills, ingest holds ``s_axis_tready`` low, and no query can finish.
     - moderate
     - The sender keeps at most 252 descriptors ahead of their openings; the recommended order is each descriptor followed by its openings.
     - interface specification; ``test=apb`` sends descriptors ahead of their openings
     - passes at d2af32f; a batch of over 252 queries is not run, because it takes about 7.5 million cycles at two lanes
