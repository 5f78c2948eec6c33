Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives its failing case, the fix now in the plan
or the interface specification, and the test or run that covers it. The
status column says whether that test or run has been done on the design as it
stands.

Rows C1 onwards come from the closure after the first full pass. The SRAM
clock gate and the reset select of C1 and C4 change the engine's clocking,
so they were reviewed in the same way, from the specification and the
change alone: reset, scan, an SRAM written and read in back-to-back cycles,
the gate's enable timing and the reset pins' reach were worked through
cycle by cycle. C2 and C3 are what that review found.

Rows E1 onwards review the plan for releases 1.3 and 1.4: spare cells in
the base, and the stop-on-reject change made later as a metal-only ECO on
that base. The change's rules were worked through against the positions of
the registers that it touches (the verdict handshake at the south edge,
``s_axis_tready``'s register at the north edge, the APB write data), and the
ECO's rebuild and frozen check against what the base keeps. Rows E6 to E12
hold each rule of the change (interface specification, section Stop on
reject) to the directed test of the patched bench that covers it, run by
``make eco-bench`` on the patched RTL and by ``make eco-bench-gates`` on the
routed ECO netlist, and to the copy of the RTL on which that test must fail,
run by ``make eco-bench-selftest``. The copy named frozen is the release 1.3
RTL, which never stops, and each other copy is the patched RTL with one rule
broken. The first and last run in CI, the gate-level runs in ``make
signoff``.

Rows F1 to F5 review the plan of release 1.5 before its work began: the
fold of stop on reject into the mainline and the plan for the power and
area that the layout spends without need. Rows G1 onwards come from the
review of the plan's section Power and area (release 1.5) by reviewers
who were given only the requirements and the plan, and who worked the
lockup latches, the new clock gates' enables and resets, the SRAM clock
lead, the threshold swap's margin and the cell, area and power sums
through it with numbers. The rows E6 to E12 now run on the mainline RTL
(``make stop-bench`` and ``make stop-bench-selftest`` in CI, ``make
stop-bench-gates`` on the final netlist in ``make signoff``); their broken
copies are listed in the plan, section Tests of stop on reject.

Rows D1 onwards review the change of release 1.1, which makes every
register that takes a macro's read data load only in the cycle in which
that data is valid. The change's description and the RTL that it touches
were read before it was implemented, with the macros' read and write
schedules worked through for ordinary traffic, resets, scan, back-to-back
queries and the four-cycle read budget, and the failing cases were run on
copies of the RTL against the kit's read behaviour.

Release 1.2 changed only the layout's clock tree, scan stitching and scan
enable tree and the ECO's hold margin (3 ps, where row C12 gives 2 ps), and
of the rows below only R11, C2 and D5 rest on these, so their status gives
the figures of 1.2.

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
     - Each clock gate stands on the trunk's row above the middle of its registers, fed from the level-3 net one level above the taps, and heads a listed local tree; port registers and scan chain ends on ungated leaves; the skew script reports each gated branch.
     - skew script on the routed layout
     - own clock-tree check on the routed layout of release 1.2 passes at SS, TT and FF in both modes: skew 51.2 ps at SS, the 24 register gates' branches within 14.5 ps and the 14 SRAM gates' within 22.8 ps of the ungated mean at every corner (record r14); 56.6 ps and 25 ps on the first routed layout (record r06)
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
   * - C1
     - Static IR drop at SS reads 4.18% (VDD) and 3.41% (VSS) against 2.5%. The macros' clock pins draw 1.345 pJ on every edge whether the macro is enabled or not (41.7 mW for the 14, with the macros enabled in under 1% of the workload's cycles), the 0.12 um M5 straps carry 32% of the VDD path, and current enters each 12 um landing far from the M6 straps.
     - serious
     - Each SRAM wrapper gates the macro's clock with its registered chip enable; M5 straps 0.216 um, band M6 straps 0.288 um, landings 30 um.
     - sign-off power and ir checks on the routed layout
     - 83.0 mW, 2.07% (VDD) and 2.00% (VSS) in the recorded run of fe07b28 (record r11)
   * - C2
     - Review of C1: the project's ICGx1 drives the macro's 25 fF clock pin alone, 357 ps of slew at SS against the library's 320 ps, and no flow step may repair an instantiated gate.
     - serious
     - The SRAM wrappers use ICGx8DC (49 ps without wire); the clock-tree stage places it at the macro's clock pin and measures the arrival through it.
     - sign-off electrical and clocks checks; own clock-tree check
     - electrical and clocks pass in the recorded runs of fe07b28, 293d044 and 9282af3; clock pin slew 37.6 ps at TT in release 1.0 (record r11), 43.4 ps at TT and 52.7 ps at SS in release 1.1 (record r13), 40.6 ps at TT in sign-off and 46.8 ps at SS in the own check in release 1.2 (record r14)
   * - C3
     - Review of C1: the read registers load every cycle and rely on the macro's read data holding until it is used. The kit's model presents the old word of the written address on a write edge, so a digest bank written one or two cycles after a read, or a challenge or root macro written during a check, would hand the read register another word.
     - moderate
     - Release 1.1: every read register loads only in the cycle in which its macro's read data is valid and holds the word until the next read (rows D1 to D8). The macro models read as the kit's do, and the plan no longer asks the macros to hold their output.
     - ``make bench-runs`` (the sign-off bench's runs on the kit's read behaviour), ``make bench-sram-hold``, the directed unit tests of ``make unit``, sign-off's bench and gate simulation
     - closed in release 1.1: on the 1.0 RTL 2 of 10 runs failed (record r12); on the 1.1 RTL all 11 pass with either model (record r13)
   * - C4
     - The synthesized test-mode reset select gains a consensus term of the raw reset pin, so the timer and the crossing search see ``rst_n`` and ``presetn`` reach every register of their domain with ``scan_mode`` = 0; the constraints bounded every path from the pins (5,410 endpoints) and the crossing was listed as other.
     - moderate
     - The select is two inverters and an AO22 that synthesis keeps; the functional constraints drop the bounds (no endpoint excepted) and the crossing entry is removed. Synthesis cuts the paths from the two pins, which it cannot close by case analysis (C5).
     - sign-off crossings and slack checks; timer trace of the pins with ``scan_mode`` = 0
     - crossings and slack pass in the recorded run of fe07b28 (record r11); in ``func`` each pin reaches only its synchronizer's first stage
   * - C5
     - Synthesis moved by 427 to 1,124 ps with a small change of the text or another seed, because it timed the reset pins through the closed test-mode side to a far-domain synchronizer on a path that cannot meet, took the clock as out of reach and relaxed every path.
     - moderate
     - Synthesis cuts every path from the two reset pins (record r08).
     - nine builds of three texts and three seeds
     - +1 to +20 ps by the estimate, none out of reach (record r08)
   * - C6
     - Three reads in the scheduler and fold could index past the end of a vector, which gives X in the reference and weakens the equivalence proof.
     - minor
     - The vectors were padded before the RTL freeze (commit 7c35a76); the scheduler's three assertions that still could now bound their index.
     - the equivalence reference, read for selects that can pass their vector
     - none left in the reference at 2, 3 and 4 lanes
   * - C7
     - ``verdict_ready`` reaches the verdict data registers through seven gates, against the plan's one gate ahead of the load enable.
     - minor
     - None; the path meets timing with +88.7 ps at SS (timing report of r06's layout).
     - timing report
     - listed
   * - C8
     - Five mutants survived the sign-off mutant check (r04, r06): 31 (a context's urgency read from its neighbour), 101 (a bit of the squeeze hold), 104 (a compare flag not cleared at bind), 105 (a fold counter bit), 106 (a second-half flag of the engine).
     - moderate
     - The workload's cycles and the engine's cycles a permutation are checked exactly against the plan's figures, which catches 31. 101 binds only at four lanes, where the lane bench catches it. 105 and 106 are proved equal by k-induction; 104 differs only in ``verdict_data`` while ``verdict_valid`` is low, which the interface leaves free.
     - ``make bench-lanes``, ``make bench-lanes-selftest``, ``make mutant-proofs``
     - 31 caught at every context and 101 at four lanes; 105 and 106 proved (record r10); sign-off's check caught 30 of 30, and 17 of 20 in control logic (record r11)
   * - C9
     - The four-state reset check runs on RTL, which is X-optimistic, so a missing reset on the skid buffer's ready register or on ``apb_pready`` passes it.
     - moderate
     - The check also runs on the synthesized netlist through the kit's cell models.
     - ``make xcheck-netlist``, ``make xcheck-netlist-selftest`` (in CI)
     - passes; with the ready register's reset removed the RTL run passes and the netlist run fails on ``s_axis_tready``
   * - C10
     - The read registers load every cycle and depend on the SRAM model holding its output between reads; the kit's model drives X at an edge without ``ce_in``.
     - moderate
     - The SRAM clock gate of C1: the macro sees no edge without ``ce``.
     - ``make bench-runs``, ``make bench-runs-selftest`` (the SRAM models now give X at an idle edge by default)
     - 10 of 10 runs passed with the gated clocks, and all 10 failed on the frozen RTL; since release 1.1 the read registers no longer depend on the gate for this (D7)
   * - C11
     - Review case S4 was run only with descriptors ahead of their openings in a short batch.
     - minor
     - None needed.
     - ``make bench-long`` (outside CI, 2 min 45 s)
     - 260 queries with 252 descriptors ahead: 7,606,646 cycles (29,256 a query), every verdict as expected; 320 ahead: 258 beats taken, ``s_axis_tready`` low for 100,043 cycles until a core reset
   * - C12
     - The flow's timer read hold up to 13 ps better than sign-off's, so the ECO repaired to a 10 ps margin and added 4,101 hold buffers.
     - moderate
     - The routed stages extract with OpenROAD as sign-off does, and read those parasitics ahead of the constraints; the ECO repairs misses only, to 2 ps (record r09), and to 3 ps since release 1.2 (record r14).
     - sign-off slack check at FF
     - +2.2 ps at FF in the recorded run of fe07b28 (record r11), +2.5 ps in that of 293d044 (r13), +3.1 ps in that of 9282af3 (r14)
   * - D1
     - The digest banks fail on the kit's read behaviour: at four lanes (``test=workload``, cycle 125,330) slot 3's layer-11 root check reads the east bank at edge R and a write-back lands on that bank at R + 3, so the digest read register takes the old word of the written entry; verdict 8 is 7ffff7ff where ffffffff is expected. The scheduler's unit bench shows 103 absorb and 30 root-check mismatches.
     - serious
     - Each bank's read register sits behind a clock gate opened by a registered strobe (the request register's read, one edge later), so it loads only after its bank's read and holds through write-backs.
     - scheduler unit bench ``digest_write``: a same-bank write-back one to four cycles after a digest read for an absorb and one to five for a root check, from the other slot of the bank and from the same slot; ``make bench-lanes`` at four lanes
     - on release 1.0, 10 of 18 trials fail (absorbs at +1 and +2, root checks at +1 to +3) and the four-lane workload fails as stated; on 1.1 all pass
   * - D2
     - Sign-off's two-lane bench cannot see D1: in its ten runs a write-back to a bank comes six or seven edges after a read of that bank, so a mutant of the new digest gate would survive a mutant run of the top bench.
     - moderate
     - Directed unit tests time the write-backs exactly; the unit benches and the lane runs use the kit's read behaviour.
     - as D1; ``make unit-selftest`` fails the digest test on a copy that reads the bank straight
     - the digest test runs in CI, and ``make unit-selftest`` fails it with the digest gate held open (10 trials); the two-lane sign-off bench still cannot reach the case, so such a mutant would survive sign-off's mutant check (none was drawn in record r13)
   * - D3
     - The challenge read register fails on the kit's read behaviour, which is C3 itself: in ``test=corrupt`` the fold takes 32 wrong challenge words in its beta steps and 2 wrong loaded marks, because the ingest writes other proofs' challenges while a layer's fold uses the word read at its start.
     - serious
     - The challenge read register sits behind a clock gate opened by the read's second stage, the cycle in which the macro's read data is valid.
     - the sign-off bench's runs (record r12 for release 1.0) and ``test=write_traffic``; fold unit bench ``challenge_write``, one challenge write at each offset 1 to 81 after each of a query's 16 reads (1,221 writes)
     - on release 1.0, offsets 1 to 78 fail and ``test=write_traffic`` fails every verdict; on 1.1 all pass
   * - D4
     - The roots, the slots and the descriptor ring never needed the change: each read register is used only in the cycle after it loads, and a write lands at the earliest at that same edge. C3 and record r12 named a root written during a check as a failing case, and none exists.
     - minor
     - The plan says that the digest and challenge gates are needed for function, and that the other three follow the same rule for one uniform schedule and for clock power (about 1,300 read flops no longer take every edge).
     - directed unit tests of the slot, roots and ring reads (writes one to three cycles after each read); ``make unit-selftest`` fails each on a copy whose unit reads its macro straight
     - pass on release 1.0 and on 1.1, as the case says
   * - D5
     - The far slots' read registers now launch from a gated branch, and the edge-3 path from slot 0's or slot 3's read register to the scheduler's transport register (up to about 330 um) is the plan's named risk. The own skew check fails a gated branch only if it widens the ungated spread (384.6 to 431.1 ps at SS in release 1.0), so that path could lose up to about 46 ps unnoticed.
     - moderate
     - The release record gives that path's setup slack at SS and hold at FF before and after the change, and the slot branches' mean arrival against the ungated mean.
     - the timing report's class of slot read paths; the own clock-tree check's gated branches
     - +144.5 ps setup at SS and +10.5 ps hold at FF on release 1.2, against +136.4 and +7.8 on release 1.1 and +135.3 and +7.9 on release 1.0; slot 0's read gate branch lies 2.3 ps after the ungated mean at SS and those of slots 1, 2 and 3 lie 1.3, 8.5 and 0.1 ps before it (record r14)
   * - D6
     - The change's proposed text said that scan shift leaves a read register unchanged. It does not: the gate's test enable opens it in shift, so shift loads chain data into every read register.
     - minor
     - The interface notes say that a read register holds its last read word in functional mode, that scan shift replaces it, and that a core reset comes before use.
     - interface notes
     - fixed in the text
   * - D7
     - The SRAM self-test of release 1.0 takes wrappers clocked straight from ``clk`` as its bad input. After the change that input passes all ten runs on the kit's read behaviour, because the read registers no longer take the idle edges' X, so the self-test would no longer show that a run depends on the macro holding its output.
     - moderate
     - The self-test's bad input is the changed RTL with the challenge read register loading every cycle again; the kit-behaviour runs must fail on it.
     - ``make bench-runs-selftest`` in CI
     - the copy fails 3 of 11 runs (both ``test=corrupt`` runs and ``test=write_traffic``), on verdicts
   * - D8
     - The proposal tied the new gates' reset input low, against the plan's rule that every clock gate opens while its domain is in reset.
     - minor
     - The new gates take the domain's reset like every other gate, and the digest strobe register has a reset.
     - RTL
     - fixed before implementation
   * - E1
     - ``s_axis_tready`` comes straight from its register at the north edge, and the verdict handshake is at the south edge, so a rule that drops tready in the cycle of a rejected verdict cannot hold without a path from ``verdict_ready`` across the strip to tready's register.
     - serious
     - The change states its rule in ``clk`` edges through registers: STOPPED is set at the edge that takes the rejected verdict and tready falls at the next edge, so no port pin reaches tready's register.
     - ``make eco-bench`` (directed runs ``stop_edge`` and ``stop_mixed``, in CI on the patched copy); ``make eco-bench-selftest`` fails them with tready one edge early and one edge late
     - the directed runs pass on the patched RTL and on the routed ECO netlist (``make eco-bench-gates``). In the ECO's layout the path into tready's register keeps +48.1 ps at SS in the flow's timer (+51.7 ps at sign-off, the worst path of the layout), and the path from ``stopped_q`` across the strip +444.8 ps (``make eco-paths``, record r16)
   * - E2
     - Only ``apb_pwdata[0]`` is held on the APB side of the register crossing, so CONTROL[1] needs a ``pclk`` register that no base of release 1.2 has, and a new crossing into ``clk``.
     - moderate
     - The base carries four ``pclk`` spare registers in the APB cluster, on the ``pclk`` chain; the patch holds ``apb_pwdata[1]`` beside bit 0 and crosses it by the crossing's own handshake.
     - ``make spare-report`` (four ``pclk`` spares within 17.7 um of every APB register in release 1.3); the ECO's sign-off configuration lists the crossing
     - the ECO takes ``spare_c00_pclk_reg2`` for ``core_wdata_q[1]``; the ECO's configuration lists its crossing into ``u_cdc.stop_on_reject_q``, and sign-off's crossings check passes (record r16)
   * - E3
     - An ECO that edits ``rtl/`` and ``tb/`` in place leaves no way to rebuild the base that it starts from.
     - serious
     - ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay frozen; the change is ``eco/stop_on_reject.patch``, which make applies to a copy.
     - ``make eco-source``, which fails on a patch that applies only with fuzz or offsets; ``tb/`` shows an empty diff against release 1.2
     - done
   * - E4
     - A frozen check against a base rebuilt in the same run proves nothing about the released base unless that base is pinned.
     - moderate
     - The SHA-256 of the release 1.3 DEF and GDS is committed, and the ECO stops when the rebuilt base differs.
     - the base comparison ahead of the ECO, with a self-test on an altered DEF
     - the sums of release 1.3's recorded layout are committed (60a6c1b); CI rebuilt that layout and matched them, and the self-test fails on a DEF with one coordinate changed; in the recorded run of release 1.4 ``make signoff`` rebuilt the base, matched the sums and ran the self-test before the ECO (record r16)
   * - E5
     - ``apb_pwdata[1]`` ends at an M5 pin with no wire, so an ECO that holds M5 to M7 cannot reach it; and the router moves clock trunks and neighbours on a routed database, so held layers need the changed nets routed alone.
     - serious
     - The base brings each of ``apb_pwdata[31:1]`` down to the first input of a spare AO32x1 in the APB cluster; the ECO routes its changed nets alone on M2 to M4, with the nets around them held.
     - ``make spare-report`` (each write-data gate's A1 traced to its port); ``make eco-layer-diff`` and ``make eco-layout-selftest``; the frozen check of the ECO's sign-off configuration on M5 to M7 and V4 to V6
     - the ECO uses bit 1's gate (``spare_c00_pwdata01``) on the base's wire, routes 36 nets on M2 to M4, and changes no shape on M5 to M7 or V4 to V6 in the DEF or the GDS (``make eco-layer-diff``); the layer check fails on a copy with one M5 wire moved; sign-off's frozen check passes with those layers held (record r16)
   * - E6
     - The frozen APB side holds only ``apb_pwdata[0]``, so a write of CONTROL[1] is lost and reads back 0, and STATUS[15] reads 0 while the stream is stopped.
     - moderate
     - CONTROL[1] STOP_ON_REJECT and STATUS[15] STOPPED, both with reset value 0; ``core_wdata_q`` holds bits 1:0.
     - ``stop_registers`` (reset values, CONTROL[1:0] after seven written values, STATUS exactly 0x8000 while stopped); the crossing's unit bench (CONTROL[1] read-back); frozen copy
     - passes on the patched RTL and on the routed ECO netlist; on the frozen copy CONTROL reads 0 after writing 2
   * - E7
     - A stop taken on any verdict, or on a rejection while STOP_ON_REJECT is 0, halts a healthy stream until software writes CONTROL.
     - serious
     - STOPPED is set only at an edge that takes a verdict with ``accept`` = 0 while STOP_ON_REJECT is 1.
     - ``stop_off`` on copy any_reject (stops whatever STOP_ON_REJECT holds); ``stop_accept`` on copy accept_stops (stops on accepted verdicts); ``stop_mixed``, also with random ``verdict_ready``
     - passes on the patched RTL and on the routed ECO netlist; each copy caught (the stream stopped after a verdict that must not stop it)
   * - E8
     - A tready that falls at the rejecting edge itself would need ``verdict_ready`` to reach tready's register across the strip in one cycle (E1), and one that falls later lets beats in after the stop.
     - serious
     - ``s_axis_tready`` falls at E + 1; a beat can still be taken at E + 1 and none from E + 2 until STOPPED is cleared.
     - ``stop_edge`` on copies early_tready (tready falls at E) and late_tready (tready falls at E + 2); frozen copy
     - passes on the patched RTL and on the routed ECO netlist; early_tready fails for no beat taken at E + 1, late_tready and the frozen copy for tready still high after E + 1
   * - E9
     - A stop in the middle of a record drops or replays beats that were already taken, or holds back the verdicts of queries already in the slots.
     - serious
     - Every beat taken up to E + 1 is processed, a cut record goes on with its next beat after the clear, and queries whose OPENINGS record ended before the stop send their verdicts while stopped.
     - ``stop_edge`` (a query that finishes while stopped, a stop inside an OPENINGS record whose query completes after the clear); ``stop_mixed`` (three verdicts behind the first rejection, counters at the end); frozen copy
     - passes on the patched RTL and on the routed ECO netlist; no copy breaks this rule alone, and the frozen copy fails these tests at the stopping edge first
   * - E10
     - STOPPED that a CONTROL write or a core reset fails to clear leaves the stream stopped for good.
     - serious
     - Every CONTROL write clears STOPPED at its edge W, whatever it writes, and ``s_axis_tready`` follows at W + 1; a core reset clears STOPPED and STOP_ON_REJECT.
     - ``stop_clear`` (six CONTROL values); ``stop_core_reset`` (also a reset on the stopping verdict); frozen copy
     - passes on the patched RTL and on the routed ECO netlist; no copy drops either clear, and the frozen copy fails both tests at the stopping edge first
   * - E11
     - An APB reset that also cleared STOPPED would let a stopped stream run again without a CONTROL write, and one that kept STOP_ON_REJECT would not restore the default.
     - moderate
     - An APB reset returns STOP_ON_REJECT to 0 and INGEST_ENABLE to 1 and keeps STOPPED; both resets together clear STOPPED.
     - ``stop_apb_reset`` on copy apb_reset_clears (the APB reset clears STOPPED); the crossing's unit bench (STOP_ON_REJECT 0 after an APB reset); frozen copy
     - passes on the patched RTL and on the routed ECO netlist; apb_reset_clears fails for tready high after the APB reset; the window before STOP_ON_REJECT reaches 0 is not timed by the bench
   * - E12
     - A rejected verdict at the edge of a CONTROL write that resumes the stream is lost if the write's clear wins, so a write can hide a rejection.
     - moderate
     - The verdict is judged with the STOP_ON_REJECT of before the write, and its set wins over the clear; a master reads STATUS after a resuming write.
     - ``stop_meeting`` (the verdict aimed at the write's edge, up to 24 trials) on copy clear_wins (the clear wins); frozen copy
     - passes on the patched RTL (the CI run of e481c22 met the write's edge at its second trial) and on the routed ECO netlist, where the test fails unless a trial meets the edge; clear_wins and the frozen copy caught
   * - F1
     - With ``apb_pwdata[1]`` read, the spare stage stopped on bit 1, and the configuration's unread-input list named an input that is read.
     - serious
     - The spare stage finds the unread write-data bits on the netlist (a port net with a load takes no spare gate); the unread-input list holds bits 31 to 2, and the qualified crossing of ``u_apb.core_wdata_q[1]`` stands ahead of the bus entry in ``signoff/fqv_slice.toml``.
     - CI's flow through the GDS and ``make spare-report``; sign-off's structure and crossings checks
     - the CI run of b8fcd8c passed (flow, spares); the recorded run of release 1.5 (commit eec77d0) passed structure (7 of 7) and crossings (7 of 7, the qualified crossing of ``u_apb.core_wdata_q[1]`` among them)
   * - F2
     - Folding the change broke three CI steps (the 1.3 sums, the patched-copy bench, the ECO configuration), so no landing could pass between the fold and the release.
     - serious
     - CI changes with the fold: ``make stop-bench stop-bench-selftest`` in place of the patched-copy steps, the base-sum comparison's self-test alone, with its own sums; the ECO configuration, the patch and the 1.3 sums leave main.
     - CI
     - the CI run of b8fcd8c passed 19 of 19 steps
   * - F3
     - Registers hung under an SRAM's gated clock would be clocked only while the macro is enabled.
     - serious
     - No register moves under a macro's gate; the plan places the macro's clock in the tree instead (plan, section Power and area (release 1.5), SRAM clock ahead of its registers).
     - the trial with the lead (record r17)
     - no register moved under a macro's gate; the lead itself was not tried for release 1.5
   * - F4
     - A bench edit, or a new port on a module that a locked bench instantiates, fails the lock and so the release.
     - serious
     - No change touches ``tb/``; new clock gates stand only in modules that have ``scan_en``; the chains are described to the shift bench through ``scripts/scan_chains.py``.
     - sign-off's lock check in CI
     - passes on b8fcd8c
   * - F5
     - The remedies change the architecture after RTL freeze, which needs the same review as the first plan.
     - moderate
     - The plan's section Power and area (release 1.5) was reviewed before the first trial; rows G1 onwards.
     - this table
     - done
   * - G1
     - The changes spend one setup budget; judged one at a time, their sum can miss +37.6 ps, and setup repair that reaches LVT first adds cells that the threshold swap makes needless.
     - serious
     - An order with a floor for each step, one routed trial of all together; LVT-first only if the swap leaves the leakage aim missed.
     - the combined routed trial with sign-off's timing and power (record r17)
     - the recorded run of eec77d0 holds every change: setup +49.97 ps at SS, leakage 2.90 mW against 3.10, so LVT first stays off
   * - G2
     - Every change had to keep a skew of 52.6 ps that releases 1.3 and 1.4 already miss (62.1 ps), and macro clock pins count in the own check, so an SRAM lead widens it.
     - serious
     - Each change keeps skew no worse than 62.1 ps; 52.6 ps stays the aim; the lead is tried last and kept only within the aim.
     - the own clock-tree check on every routed trial
     - recorded run: 50.8 ps at SS (aim met); the lead was not tried
   * - G3
     - Gating the slots' write data parts their clock from the macro's above the tap, which can cost the write data its hold at the macro and add hold buffers.
     - serious
     - The trial reads the SRAM-input hold buffers; where they rise, the slots' write data stay ungated.
     - the RTL gating trial (record r17)
     - trial t2 gated them and read 318 ps of setup skew on their enable and a tree balanced to 490 ps; they stay ungated
   * - G4
     - A new gate's clock leads its registers by its own tree (100 to 150 ps), so an enable that met timing as a load select can miss setup at the gate.
     - serious
     - Each enable's setup at the gate is read on the trial; a short one gets a registered copy or its group stays ungated.
     - the RTL gating trial, then sign-off's setup
     - trials t6 and t8 with the seven gates kept: no gate enable among the 20 worst paths of each path group at global route; sign-off's slack check passes 36 of 36 items on the recorded run
   * - G5
     - The wrapper opens its gate during reset, so a register without a reset would load its data at reset edges and differ from the RTL before the change.
     - moderate
     - The gate's reset input is held low for registers without a reset.
     - equivalence of the gated RTL's netlist with the RTL before the change; the four-state reset check
     - both pass on the RTL of commit 3701612 (equivalent; reset check passes), with the bench runs, coverage and mutants
   * - G6
     - The threshold swap's floor could leave hold-buffered paths nearer than 50 ps to their setup limit, the router's timer may read paths better than sign-off, and a weaker cell can break the slew or capacitance limits.
     - moderate
     - The floor is 50 ps for every path; the stage fails if setup, hold or the limits end worse; sign-off's timing on the swapped layout decides.
     - the routed trial's sign-off timing
     - the recorded run on the swapped layout passes slack, electrical (13 of 13) and clocks; setup +49.97 ps, hold +3.16 ps
   * - G7
     - A lockup latch on the capture side holds nothing, and a zero-delay shift simulation passes with it, or with none.
     - moderate
     - ``scripts/scan_chains.py`` checks that every latch is a DLL on the launching register's clock net, and is seen to fail on a latch on the capture clock.
     - the chains check and its self-test; sign-off's shift-mode hold
     - the check fails on a copy with a latch moved to the capture clock (unit tests, in CI); sign-off's shift-mode hold on the recorded run +3.16 ps at FF
   * - G8
     - Tap regions are fixed before the tree, which may hang a register near a boundary on the next tap, so a link could join two heads without a latch.
     - minor
     - The trial counts scan-link hold buffers by head after the tree (``make cell-study``).
     - the scan trials
     - trial t6 (gates, chains by place) had 1,300 more hold buffers than t0, trial t7 (chains by head) 1,520 fewer; on the recorded layout 153 scan-link hold buffers on 131 links (1.4: 2,878), 5 links between two units (``make cell-study``)
   * - G9
     - The cell, area and power aims did not add up from the per-change aims, and the first edition of the plan's grid estimate gave 78 mA where 69 mW at 0.63 V is 110 mA.
     - moderate
     - A table of expected cells and area for each change, per-bit clock power from the study; the grid estimate corrected (the measured drop governs).
     - the plan; the routed trial's figures
     - plan corrected; recorded run: 95,895 placed cells (table: 95,390) and 14,070 um2 (table: 14,315)
   * - G10
     - The scan order, chain lengths and new latches change what the chip's test patterns assume.
     - moderate
     - The integration notes give the new chain table with the latches; release 1.4's patterns do not serve 1.5.
     - the integration notes of the release
     - written (integration notes, sections Scan and Changes from release 1.4)
