r16: stop on reject as a metal-only ECO (release 1.4)
=====================================================

Release 1.4 adds STOP_ON_REJECT and STOPPED (interface specification,
section Stop on reject) to the layout of release 1.3 in metal only. The
frozen ``rtl/``, ``tb/``, ``model/``, ``flow/`` and ``signoff/fqv_slice.toml``
are those of release 1.3, and ``make`` still rebuilds that base from them.
The change is the patch ``eco/stop_on_reject.patch``, applied to a copy,
and the scripts of ``eco/`` on the base database. This record covers the
mapping onto spares, the routing, the changed paths and the recorded
sign-off of both layouts, from a clean checkout of commit 32fae87.

Base
----

``make signoff`` rebuilt the base and ``make eco-base-check`` found its
final DEF and GDS equal to ``eco/base.sha256`` (DEF 004ceb38..., GDS
faf23c48..., the layout of release 1.3). Its self-test failed, as it must,
on a copy of the DEF with one coordinate changed. The ECO starts from that
database, and the ECO configuration's ``[frozen]`` table compares with it.

Mapping
-------

The patched copy was synthesized on its own (``make eco-netlist``). Of that
netlist only the next-state cones of the registers in
``eco/stop_on_reject.tsv`` are used: the three new registers
(``u_apb.core_wdata_q[1]`` on ``pclk``, ``u_cdc.stop_on_reject_q`` and
``stopped_q`` on ``clk``) and the changed ones (``s_axis_tready``'s
``u_ingest.u_skid.ready_q``, and ``u_cdc.rdata_q[1]`` and ``[15]`` for the
read-back). ``make eco-map`` builds each cone from base nets that carry
the same function, found by 2,048 random and 2,443 guided simulation
columns, and from spare gates, nearest first. It then simulates the
patched base against the new netlist: 16,067 register inputs and outputs
agree over all 4,491 columns. Base gates that the change leaves dead stay
in place (the old enables of ``ready_q`` and the two read-back bits).

Spares used, from ``make spare-report`` on the ECO's layout (16 of 1,123,
1,107 left):

.. list-table::
   :header-rows: 1

   * - cluster
     - place (um)
     - spares taken
     - serve
   * - c00 (APB)
     - 321, 5
     - ``pclk_reg2`` (SDFHx1), ``pwdata01`` (AO32x1 on ``apb_pwdata[1]``), 2 INVx1
     - ``u_apb.core_wdata_q[1]`` and its hold mux
   * - c07
     - 323, 17
     - 1 AO32x1
     - STATUS[15] in the read-back (``u_cdc.rdata_q[15]``)
   * - c08
     - 332, 17
     - ``clk_reg0`` (SDFHx1), 2 AO32x1, 2 INVx1, 1 AND2x2
     - ``u_cdc.stop_on_reject_q`` with its reset and load, and CONTROL[1] in the read-back (``u_cdc.rdata_q[1]``)
   * - c12
     - 337, 71
     - ``clk_reg1`` (SDFHx1), 1 AO32x1, 1 INVx1, 1 AND2x2
     - ``stopped_q``, set and clear, beside the verdict register
   * - c19
     - 345, 102
     - 1 AND2x2
     - ``ready_q``'s next state with ``~stopped_q``, below the north edge

By type: 3 SDFHx1, 5 AO32x1 (one of them a write-data gate), 5 INVx1 and
3 AND2x2; no buffer. SDFHx1 has only QN, so three of the inverters turn a
taken register's QN into its Q, and the AO32x1 serve as two-term AND-OR
gates with inputs doubled. The spare registers keep their places, chains and
clock leaves, and take the RTL's names; the base register
``u_apb.core_wdata_q`` becomes ``core_wdata_q[0]``. The mapping leaves
``spare_c07_ao32x1_1`` out, because base wires over it leave the router no
clean way into its pins (8 to 11 M2 spacing and end-of-line faults at
router seeds 0 to 2 in the trials).

Routing
-------

``make eco-layout`` made 54 connections and 4 renames on the base
database, then routed the 36 changed nets alone on M2 to M4, with the
11,953 nets near them held as special wiring and the other 93,381 left
out, and spliced their wiring into the base DEF. The router and the final
check reported no violation and no antenna fault. The first full sign-off
of the ECO failed its parasitics check on the 10 nets of
``u_apb.core_wdata_q[0]`` and ``[1]``: the renames had written their bus
brackets bare, so the extraction did not find their pins. The renames now
escape them as the base does (effce93), and the check passes.

Shapes against the base, from ``make eco-layer-diff``:

.. list-table::
   :header-rows: 1

   * - layer
     - DEF shapes removed / added
     - GDS shapes removed / added
   * - M1
     - 0 / 0
     - 101 / 114 (pin access)
   * - V1
     - 112 / 125
     - 101 / 114
   * - M2
     - 189 / 241
     - 364 / 566
   * - V2
     - 79 / 216
     - 74 / 211
   * - M3
     - 70 / 267
     - 150 / 719
   * - V3
     - 6 / 241
     - 6 / 241
   * - M4
     - 5 / 131
     - 11 / 372
   * - M5, M6, M7, V4, V5, V6
     - 0 / 0
     - 0 / 0

M5 to M7 and V4 to V6 are unchanged in both files, so the change needs the
masks of M1 to M4 and V1 to V3 only. The layer check fails, as it must,
on a copy of the ECO's DEF with one M5 wire moved (``make
eco-layout-selftest``).

Changed paths
-------------

``make eco-paths`` times every path through a changed net on the ECO's
layout and on the base, each with its own final SPEF (flow's timer, setup
at SS, hold at FF). The worst of each endpoint:

.. list-table::
   :header-rows: 1

   * - path
     - base setup / hold (ps)
     - ECO setup / hold (ps)
   * - into ``ready_q`` (``s_axis_tready``), now through ``~stopped_q``
     - +112.8 / +33.3
     - +48.1 / +55.4
   * - ``u_compare.verdict_data_q[31]`` to ``verdict_data[31]``, which now also drives ``stopped_q``'s cone
     - +177.4 / +18.3
     - +77.8 / +47.3
   * - into ``stopped_q`` (``verdict_valid``, ``verdict_ready``, STOP_ON_REJECT)
     - 
     - +204.2 / +35.1
   * - into ``u_cdc.stop_on_reject_q``
     - 
     - +381.1 / +65.6
   * - into ``u_cdc.rdata_q[1]`` / ``[15]`` (read-back)
     - +410.7 / +498.0
     - +334.1 / +353.3
   * - into ``u_apb.core_wdata_q[1]`` (``pclk``)
     - 
     - +2,009.8 / +27.0

The change costs ``ready_q`` 64.7 ps of setup, which makes it the worst
path of the layout, and the ``verdict_data[31]`` output 99.6 ps, because
the register's inverter now drives a wire to cluster c12. Both keep more
than the aim's +37.6 ps. Hold at FF is +27.0 ps or more on every changed
path, so no hold buffer was needed, and no cell was added.

Sign-off
--------

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 32fae87 (``-j 4`` for each configuration, side by side,
2 h 51 min in all), rebuilt the base, made the ECO and signed off both
layouts:

.. code-block:: text

   SIGNOFF PASS fqv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fqv_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       14 of 14 items passed, 526 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  crossings    7 of 7 items passed, 787 s
   PASS  equiv        6 of 6 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  gatesim      24 of 24 items passed, 7466 s

The frozen check found no change to the ports, placement, base layers,
pins, pin order, outline or clock tree, and none on M5, M6, M7, V4, V5 or
V6; its except list (the three taken spare registers and the renamed
``u_apb.core_wdata_q``) matched 4 placement and 8 clock-tree changes, all
of them names. Its figures: 4 cells added and 4 removed (the same cells
under their new names), none resized or moved, 36 nets rerouted. The
crossings check took the new entry's one crossing
(``qualified/u_apb.core_wdata_q[1]``), and the base's entries the rest (224
crossings, 211 in the base). The base's run gave release 1.3's figures
exactly, and ``runs/signoff.csv`` keeps its rows; the ECO's 16 rows were
added (2dd183c).

All 13 own checks passed: GDS layers, SLVT share, utilization, clock tree
at every corner and mode, spares and scan shift on both layouts, and on the
ECO's netlist the ten directed tests (``make eco-bench-gates``), of which
the eight that the frozen RTL fails also fail on the base's netlist. The
scan shift passed through all eight chains with the renamed registers
(2,295 or 2,296 per ``clk`` chain, 57 on ``pclk``, as in 1.3).

``make eco-handoff`` (views, their checks, the timing report and the pin
order) passed in a scratch checkout on the same layout (DEF
455180c1..., GDS 4337c73a...), not in the recorded checkout, since the
release run was reading that one: the timing models show no gap over 1 ps
at SS, TT or FF, the abstract check and the GDS layer check pass, and
``doc/pin_order.rst`` came out unchanged. ``runs/figures/eco.png`` (``make
eco-image``, same scratch checkout) shows the changed nets and the taken
spares.

The release run, ``signoff run signoff/fqv_slice_eco.toml --release`` at
commit 2dd183c (which adds the recorded run's ``runs/signoff.csv`` and
changes no layout input), ran in the recorded checkout on the same layout
and ended in SIGNOFF PASS: 30 checks, the frozen check and the record among
them with 18 of 18 figures within 2%, in 74 minutes.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 452 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fqv_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, recorded run of 32fae87 (ECO configuration)
     - release 1.3 (r15; the base's run in this record gave the same)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS / hold at FF (ps)
     - +51.7 / +3.0
     - +58.2 / +3.0
   * - setup at TT / FF, func (ps)
     - +223.0 / +289.7
     - +236.9 / +300.4
   * - insertion delay, mean of the registers, SS / TT / FF (sign-off)
     - 372.8 / 290.8 / 247.3 ps
     - 372.8 / 290.8 / 247.3 ps
   * - clock skew, sign-off / own check at SS, TT, FF
     - 57.8 / 62.1, 43.1, 36.2 ps
     - 57.8 / 62.1, 43.1, 36.2 ps
   * - clock pin slew at SS / TT / FF (own check)
     - 46.2 / 39.7 / 37.8 ps
     - 46.2 / 39.7 / 37.8 ps
   * - port registers from the mean, sign-off / own check
     - 16.6 / 18.1 ps (570 registers, ``stopped_q`` among them)
     - 16.6 / 18.1 ps (569)
   * - hold buffers / delay buffers
     - 5,898 / 311 (none added)
     - 5,898 / 311
   * - total / clock / leakage power on the workload (mW)
     - 81.20 / 7.10 / 3.92
     - 81.20 / 7.10 / 3.92
   * - static IR drop, VDD
     - 1.88%
     - 1.88%
   * - SLVT share / placed utilization
     - 20.2% / 54.1%
     - 20.2% / 54.1%
   * - placed standard cells / synthesized cells (files.synth)
     - 99,790 / 76,416 (the patched RTL's own synthesis)
     - 99,790 / 75,939
   * - registers / crossings (sign-off)
     - 15,999 / 224
     - 15,996 / 211
   * - wire length / vias
     - 1,529,479 um / 1,235,362
     - 1,528,973 um / 1,234,977
   * - spares used / left
     - 16 / 1,107 (worst distance 34.4 um, counting only unused spare registers)
     - 0 / 1,123 (34.4 um)
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 17 of 20; 99.76% / 99.41%
     - 29 of 30 / 17 of 20; 99.75% / 99.40%
   * - gate simulation (sign-off) / directed tests on the ECO netlist
     - 24 of 24 (twelve runs) / 10 of 10
     - 22 of 22 (eleven runs) / none

Power barely moves (+0.7 uW), because the taken spares switch only on
CONTROL writes and rejected verdicts, and the ECO added 506 um of wire. The
mutant draw of sign-off put no mutant into the new logic, and the same
four survive as in 1.3 (22, 104, 105, 106); the rules of the change rest
on the directed tests and their broken copies.

Aims
----

.. list-table::
   :header-rows: 1

   * - aim (issue of release 1.3, section 2, held for 1.4)
     - release 1.4
     - status
   * - worst setup at SS at least +37.6 ps
     - +51.7 ps (sign-off), on the path into ``s_axis_tready``'s register
     - met
   * - hold at FF at least +2.5 ps, no more hold buffers than 5,232, none within 50 ps of setup
     - +3.0 ps; 5,898 hold buffers, none added by the ECO
     - hold met; the buffer count stays open as in 1.3
   * - insertion delay at SS at most 380 ps
     - 372.8 ps
     - met
   * - skew at most 52.6 ps (own check)
     - 62.1 ps
     - open, as in 1.3 (the clock tree is unchanged)
   * - clock pin slew within 60 ps, port registers within 30 ps
     - 46.2 ps; 18.1 ps
     - met
   * - IR drop, SLVT share, utilization within their bounds
     - 1.88%, 20.2%, 54.1%
     - met
   * - metal only: M5 to M7 and V4 to V6 held, setup and hold closed with spares and wiring
     - no shape changed on those layers; 16 spares, 36 nets, no cell added
     - met
   * - equivalence with the patched RTL, patched bench on RTL and final netlist, scan shift with the ECO's registers
     - equivalent (own check and sign-off's equiv and rtl); 10 of 10 directed tests and 12 sign-off runs; all eight chains
     - met
