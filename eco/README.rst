Metal-only ECO kit
==================

The scripts here make a functional change after tape-out on the spare
cells of a released base, with new masks for M1 to M4 and V1 to V3 only
(plan, section Spare cells). They were written for release 1.4, which added
stop on reject to release 1.3 this way; that change has since been taken
into the mainline sources (release 1.5). Commit 493914b holds release 1.4:
its patch, register table, base sums and ECO sign-off configuration, and
it still builds release 1.4.

Making an ECO
-------------

1. Check out the release that is the base, build its layout (``make
   gds``), and hold it to the release's sums with ``make eco-base-check``.
   The sums of a release are written once with ``make eco-base-sums`` on
   its signed-off layout and committed as ``eco/base.sha256``.
2. Write the change as one unified diff on ``rtl``, ``model``, ``tb`` and
   ``tests`` (paths ``a/...`` and ``b/...``) and the table of its new and
   changed registers, and name them with ``ECO_PATCH`` and
   ``ECO_REGISTERS``.
3. ``make eco-signoff-inputs`` synthesizes the patched copy, maps its
   changed cones onto the spares, routes them with every other wire held,
   streams the GDS, compares every layer with the base and proves the
   routed netlist equal to the patched RTL. ``make eco-layout-selftest``
   shows the layout checks failing on bad inputs, and ``make eco-paths``
   times the changed nets on the base and on the ECO.
4. Write a sign-off configuration for the ECO: the base's with the design
   description from ``make eco-design`` (``ECO_BENCH_ADD`` adds runs), a
   ``[frozen]`` table with the rebuilt base as its start (ports, placement,
   base layers, pins, pin order, outline and clock tree kept, M5 to M7 and
   V4 to V6 held, renamed registers under ``except``), and any crossing or
   unread input that the change adds or removes. Release 1.4's
   configuration is the example.
5. ``make eco-bench-gates ECO_TESTS=...`` runs the change's directed tests
   on the routed netlist, and ``make eco-handoff`` writes its views.

The patched copy
----------------

``make eco-source`` copies ``rtl model tb tests`` into
``build/eco/source`` and applies the patch there. It fails when no patch
is named, when a hunk fails, needs fuzz or lands at an offset. The copy is
made again on every call, so no ECO target may run while another process
reads the copy.

Make targets
------------

The top Makefile includes ``eco/eco.mk`` after the bench include, and
``eco/base.mk`` after it. The layout targets start from the frozen layout's final stage
(``build/layout/9_final``), which make rebuilds when it is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - work
   * - ``eco-base-check``
     - holds the rebuilt base's DEF and GDS to the SHA-256 sums in
       ``base.sha256``, and fails on a missing or changed file or a missing
       list. ``eco-base-check-selftest`` makes the sums of the layout at
       hand, passes it, and fails a copy of its DEF with one coordinate
       changed.
   * - ``eco-netlist``
     - synthesizes the patched copy into ``build/eco/synth``.
   * - ``eco-map``
     - maps the changed registers' cones onto spare cells
       (``eco_map.py``, ``netlist.py``) and writes ``edits.tsv`` and
       ``spares_used.tsv``. It then simulates the patched base against the
       new netlist and fails on any register input or output that differs.
       ``ECO_AVOID`` names spares to leave out.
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

Layout ECO
----------

The mapping reads the register list (``ECO_REGISTERS``), a TSV with one
row for each new or changed register: its name, kind (``new`` or
``changed``), clock and, for a new one, the register it should stand
``beside``. A register of
kind ``new`` takes the free spare register of its clock nearest to the
register named in its ``beside`` column, and a ``changed`` register keeps
its cell. The next-state cone of every listed register is then built from
base nets where one carries the same function, found by random and guided
simulation signatures, and otherwise from spare gates, nearest first. A base
register that the RTL renames (a bit that becomes a vector, say) is renamed
in place, so that the equivalence check pairs it with the RTL's.

Routing runs in a scratch session read from the patched DEF. The nets near
the changed ones are held as special wiring, and the changed nets are
routed on M2 to M4 only (``ECO_LAYERS``). Their wiring is then spliced into
the patched DEF, so every other wire of the base is kept exactly.

Last run
--------

The kit last ran on the base of release 1.3 (commit 1ab2b90), for release
1.4 (record r16). There ``spare_c07_ao32x1_1`` had to be left out
(``ECO_AVOID``): base wires over it left the router no clean way into its
pins. It has not run on a later base.
