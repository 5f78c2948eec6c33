ECO: stop on reject
===================

Release 1.4 adds STOP_ON_REJECT (CONTROL[1]) and STOPPED (STATUS[15]). With
STOP_ON_REJECT set, a rejected verdict taken at the verdict port stops the
ingest stream until the next write to CONTROL. The rules, with their edge
counts, are in the interface specification, section Stop on reject.

The change is made as a metal-only ECO on the release 1.3 layout. The frozen
``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay as they are, so make still
rebuilds the released database from them. This folder holds the source
change as one patch, the make include that applies it to a copy and runs
the bench there, and the scripts that map the change onto the base's spare
cells and route it.

Patch
-----

``stop_on_reject.patch`` is one unified diff with paths ``a/...`` and
``b/...``. It applies with ``patch -p1`` in a copy of the tree that holds
``rtl/``, ``model/``, ``tb/`` and ``tests/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/fqv_apb_regs.sv``
     - ``core_wdata_q`` holds ``apb_pwdata[1:0]`` instead of bit 0 alone
   * - ``rtl/fqv_cdc.sv``
     - STOP_ON_REJECT register beside INGEST_ENABLE, CONTROL[1] in the read
       mux, the CONTROL write strobe as an output
   * - ``rtl/fqv_slice.sv``
     - STOPPED register, STATUS[15], ingest enable gated with STOPPED
   * - ``model/stream.py``, ``model/test_model.py``, ``model/README.rst``
     - CONTROL and STOPPED in the transaction model, nine unit tests, notes
   * - ``tb/fqv_slice_tb.sv``
     - expected CONTROL[1] and STATUS[15], a check that ``s_axis_tready`` is
       low from the second sample after a stopping verdict, and nine directed
       tests. The random APB traffic keeps STOP_ON_REJECT at 0, so the
       earlier runs draw the same sequence as before.
   * - ``tb/unit/fqv_cdc_tb.sv``
     - the two new crossing outputs, CONTROL[1] read-back, one strobe per
       CONTROL write, STOP_ON_REJECT back at 0 after an APB reset

Registers and logic for the layout
----------------------------------

The layout ECO maps three new registers onto spare flops and the changed
next-state logic onto spare gates. None of them has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - new register
     - clock
     - next state
   * - ``u_apb.core_wdata_q[1]``
     - ``pclk``
     - ``apb_pwdata[1]`` when an access to a core register starts, with the
       load enable of ``core_wdata_q[0]``; no reset, as bit 0
   * - ``u_cdc.stop_on_reject_q``
     - ``clk``
     - 0 on ``rst`` or the APB reset in ``clk`` (``config_reset``), else
       ``core_wdata[1]`` on the CONTROL write strobe (the load enable of
       ``ingest_enable_q``), else held
   * - ``stopped_q`` (top level)
     - ``clk``
     - 0 on ``rst``, else ``(stopped_q & ~control_write) | (verdict_valid &
       verdict_ready & ~verdict_data[31] & stop_on_reject)``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - changed register
     - change
   * - ``u_ingest.u_skid.ready_q`` (``s_axis_tready``)
     - its ``enable`` input becomes ``ingest_enable_q & ~stopped_q``, one gate
   * - ``u_cdc.rdata_q[1]``
     - the read mux gives ``stop_on_reject_q`` for CONTROL instead of 0
   * - ``u_cdc.rdata_q[15]``
     - the read mux gives ``stopped_q`` for STATUS instead of 0

The CONTROL write strobe (``request_event & core_write`` at the CONTROL
address) already exists as the load enable of ``ingest_enable_q``. It now
also clears ``stopped_q``, which makes ``stopped_q`` a register behind the
crossing, reached from the held APB address and direction.

Notes for the layout ECO:

- ``stopped_q`` takes ``verdict_ready`` (input delay 377 ps) through two
  gates, so it is a port register. The verdict register
  (``u_compare.verdict_valid_q``) stands at about x 340 um, y 67 um, in the
  middle of the strip and not at its south edge. ``stopped_q`` takes the
  nearest ``clk`` spare register to it, ``spare_c12_clk_reg1`` in cluster
  c12 at about x 336 um, y 71 um. Like every spare register it is clocked
  from an ungated leaf of the tree.
- ``stopped_q`` to ``ready_q`` (x 355 um, y 107 um, at the north edge)
  takes one cycle, as ``ingest_enable_q`` to ``ready_q`` does today.
- The constraints find crossing registers by query, so ``stopped_q`` and
  ``stop_on_reject_q`` join the bounded crossing paths without a change.
  The sign-off configuration's list of unread inputs names
  ``apb_pwdata[1]``, which is now read, so the ECO's own configuration must
  drop it.
- The three spare registers are already stitched, so the chains keep their
  order and length: ``core_wdata_q[1]`` is ``spare_c00_pclk_reg2`` on chain
  7, and ``stop_on_reject_q`` and ``stopped_q`` are ``spare_c08_clk_reg0``
  and ``spare_c12_clk_reg1`` on chain 4.

A synthesis of the patched copy keeps exactly these three new registers.
In a trial outside make the top level, ``u_apb`` and ``u_cdc`` grew by 9, 5
and 9 cells, and the rest of the netlist moved by about 450 cells against a
synthesis of the frozen RTL, although its RTL is unchanged, because
synthesis places and sizes the whole design again. The layout therefore
takes only the cones of the listed registers from that netlist.

Make targets
------------

The top Makefile includes ``eco/eco.mk`` after the bench include, and
``eco/base.mk`` after it. The functional targets work on the patched copy
alone.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - work
   * - ``eco-source``
     - copies ``rtl model tb tests`` into ``build/eco/source`` and applies the
       patch there. It fails when a hunk fails, needs fuzz or lands at an
       offset. The copy is made again on every call.
   * - ``eco-bench``
     - runs the directed tests, the sign-off bench's runs listed in
       ``design.json``, the crossing's unit bench and the model's unit tests,
       all from the patched copy, and prints a PASS or FAIL line for each.
       It takes about 80 s on one job.
   * - ``eco-bench-selftest``
     - runs the patched bench against the frozen RTL and against six copies
       of the patched RTL that each break one rule. Every run listed must
       fail on a bench check. It takes about 20 s.

The layout targets start from the frozen layout's final stage
(``build/layout/9_final``), which make rebuilds when it is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - work
   * - ``eco-base-check``
     - holds the rebuilt base's DEF and GDS to the SHA-256 sums of release
       1.3 in ``base.sha256``, and fails on a missing or changed file.
       ``eco-base-check-selftest`` shows it failing on a DEF with one
       coordinate changed.
   * - ``eco-netlist``
     - synthesizes the patched copy into ``build/eco/synth``.
   * - ``eco-map``
     - maps the changed registers' cones onto spare cells
       (``eco_map.py``, ``netlist.py``) and writes ``edits.tsv`` and
       ``spares_used.tsv``. It then simulates the patched base against the
       new netlist and fails on any register input or output that differs.
   * - ``eco-layout``
     - connects the edits on the base database (``eco_layout.tcl``), routes
       the changed nets alone (``eco_route.tcl``), splices their wiring into
       the base (``splice_routes.py``), and writes, checks and times the
       result (``eco_final.tcl``). It fails on a router or design-rule
       violation, and on a changed net that lies on a failing setup or hold
       path.
   * - ``eco-gds``
     - streams the ECO's DEF to GDS as the frozen flow does.
   * - ``eco-layer-diff``
     - compares every layer of the DEF and the GDS with the base
       (``layer_diff.py``) and fails when a shape on M5 to M7 or V4 to V6
       differs.
   * - ``eco-equiv``
     - proves the routed ECO netlist equal to the patched RTL, with
       ``scan_en`` held at 0.
   * - ``eco-layout-selftest``
     - shows the two layout checks failing on bad inputs. The frozen base
       netlist must fail the simulation check of ``eco-map``, and a copy of
       the ECO's DEF with one M5 wire moved must fail the layer comparison.

The ECO's own sign-off configuration, ``signoff/fqv_slice_eco.toml``, has
the same limits and a ``[frozen]`` table with the rebuilt base as its start.
It reads ``build/eco/design.json``, which ``make eco-design`` writes from
``design.json`` with the patched copy's RTL, bench and model and the random
mixed stop test as a twelfth bench run (sign-off allows 12). ``make
eco-chains`` writes the chains file with the renamed spare registers, and
``make eco-signoff-inputs`` builds all that the configuration reads.
``make eco-bench-gates`` runs every directed test on the routed ECO netlist,
and on the base netlist, where each test that the frozen RTL fails must fail
too. ``make eco-handoff`` writes the views, timing report and pin order of
the ECO's layout into ``build/views_eco``. ``make signoff`` runs all of it
(top README, section Building and testing).

Directed tests
--------------

Each runs as ``+test=NAME`` in the slice bench.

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
       with random ``verdict_ready``

Layout ECO
----------

The mapping reads the register list ``stop_on_reject.tsv``. A register of
kind ``new`` takes the free spare register of its clock nearest to the
register named in its ``beside`` column, and a ``changed`` register keeps
its cell. The next-state cone of every listed register is then built from
base nets where one carries the same function, found by random and guided
simulation signatures, and otherwise from spare gates, nearest first. The
base register ``u_apb.core_wdata_q`` becomes ``core_wdata_q[0]``, so that
the equivalence check pairs it with the RTL's.

Routing runs in a scratch session read from the patched DEF. The nets near
the changed ones are held as special wiring, and the changed nets are
routed on M2 to M4 only (``ECO_LAYERS``). Their wiring is then spliced into
the patched DEF, so every other wire of the base is kept exactly.

``spare_c07_ao32x1_1`` is left out of the mapping (``ECO_AVOID``). Base
wires over it leave the router no clean way into its pins, and routes to it
ended with 8 to 11 M2 spacing and end-of-line faults at router seeds 0 to 2.

The ECO of release 1.4 gave these figures in the recorded run of record
r16 (files of ``build/eco``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.4
   * - spares used (``map/spares_used.tsv``)
     - 3 registers and 13 gates in clusters c00, c07, c08, c12 and c19
   * - edits (``map/edits.tsv``)
     - 54 pins connected anew, 4 registers renamed
   * - simulation check of the patched base
     - 16,067 register inputs and outputs over 4,491 columns, none differ
   * - changed nets (``layout/changed_nets.tsv``)
     - 36, routed on M2 to M4 (684 um, 1,005 vias), no router violation
   * - layers (``layout/layer_diff.tsv``)
     - no shape removed or added on M5 to M7 or V4 to V6, in the DEF and in
       the GDS
   * - design rules and antennas (``layout/final.log``)
     - 0 violations
   * - worst setup at SS and hold at FF of the layout
     - +48.1 ps and +3.0 ps (the flow's timer on extracted wires)
   * - changed nets (``layout/changed_paths.tsv``)
     - setup at least +48.1 ps at SS, on the path into ``ready_q``, and
       hold at least +27.0 ps at FF
   * - equivalence with the patched RTL
     - equivalent
   * - ``eco-layout-selftest``
     - both bad inputs failed: the frozen netlist differs in 6 registers,
       and the moved M5 wire is found

What is not covered
-------------------

- The table's timing is the flow's own, at SS for setup and FF for hold in
  ``func``. Sign-off of the ECO's layout in every mode and corner, with its
  crossings and frozen check, is in record r16.
- No broken copy of the self-test drops the clear by a CONTROL write or by a
  core reset, or the processing of beats taken up to edge E + 1. The frozen
  RTL fails those tests at the stopping edge, before they reach the clear,
  so these rules are shown only to pass.
- The time at which an APB reset returns STOP_ON_REJECT to 0 is stated in
  the specification. The bench checks only that it is 0 some cycles after
  the reset and does not take a verdict inside that window.
- The bench checks STOPPED's set edge through ``s_axis_tready`` and through
  the meeting test, because APB reads see it only after the crossing.
