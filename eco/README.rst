ECO: stop on reject
===================

Release 1.4 adds STOP_ON_REJECT (CONTROL[1]) and STOPPED (STATUS[15]). With
STOP_ON_REJECT set, a rejected verdict taken at the verdict port stops the
ingest stream until the next write to CONTROL. The change is made as an ECO on
the frozen layout, so the frozen ``rtl/``, ``model/``, ``tb/`` and ``tests/``
stay as they are and make still rebuilds the released database from them.
This folder holds the functional part: the source change as one patch, the
make include that applies it to a copy and runs the bench there, and the text
that goes into the interface specification (``interface_change.rst``).

The rules, with their edge counts, are in the change text of this folder,
which joins the interface specification when release 1.4 is made.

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
  gates, so it is a port register. It must sit at the south edge beside the
  verdict register, on an ungated leaf of the clock tree.
- ``stopped_q`` to ``ready_q`` crosses the height of the strip in one
  cycle, as ``ingest_enable_q`` to ``ready_q`` does today.
- The constraints find crossing registers by query, so ``stopped_q`` and
  ``stop_on_reject_q`` join the bounded crossing paths without a change.
  The sign-off configuration's list of unread inputs names
  ``apb_pwdata[1]``, which is now read, so the ECO's own configuration must
  drop it.
- The three flops must join the scan chains (``core_wdata_q[1]`` on chain
  7, the other two on a ``clk`` chain).

A trial synthesis of the patched copy, outside make, kept exactly these three
new registers. The top level, ``u_apb`` and ``u_cdc`` grew by 9, 5 and 9
cells. The rest of the netlist moved by about 450 cells against a synthesis
of the frozen RTL, although its RTL is unchanged, because synthesis places
and sizes the whole design again. The ECO does not use that netlist.

Make targets
------------

The top Makefile includes ``eco/eco.mk`` after the bench include.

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

What is not covered
-------------------

- The layout ECO itself, its sign-off configuration, its timing and its
  equivalence check against the patched RTL belong to the ECO script and are
  not part of this folder.
- The time at which an APB reset returns STOP_ON_REJECT to 0 is stated in
  the specification. The bench checks only that it is 0 some cycles after
  the reset and does not take a verdict inside that window.
- The bench checks STOPPED's set edge through ``s_axis_tready`` and through
  the meeting test, because APB reads see it only after the crossing.

Layout ECO
----------

The layout side maps the patched RTL onto the spares of the release 1.3
base and routes only the changed nets, below M5, with every other wire
held. ``make eco-map`` synthesizes the patched copy and maps the changed
registers' cones onto spare cells, nearest first (``eco_map.py``,
``netlist.py``), and checks the patched base against the new netlist by
simulation; ``make eco-layout`` applies the connections
(``eco_layout.tcl``), routes the changed nets in a session where every
other net is held as special wiring (``eco_route.tcl``), splices their
wiring into the base (``splice_routes.py``) and writes, checks and times
the result (``eco_final.tcl``); ``make eco-gds``, ``eco-layer-diff`` and
``eco-equiv`` stream it, compare it with the base layer by layer, and
prove it equal to the patched RTL.

A trial on the release 1.3 base (the layout of ``eco/base.sha256``) used
3 spare registers and 13 spare gates, routed 36 nets (684 um, on M2 to
M4), left M5 to M7 and V4 to V6 unchanged in the DEF and the GDS, passed
the router's design-rule check, met setup by +48.1 ps at SS and hold by
+3.0 ps at FF, and was proved equal to the patched RTL. The ECO's own
sign-off configuration with its ``[frozen]`` table, its full sign-off and
its record are not yet made, and these targets are not yet part of
``make signoff``.
