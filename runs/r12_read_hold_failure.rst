Read registers on the kit's macro read behaviour, release 1.0
=============================================================

The reason for release 1.1, recorded before the RTL changes. The RTL is
that of release 1.0 (commit d5a1ae4, layout of fe07b28). Every register
that takes a macro's read data loads at every edge, and the design relies
on the macro output holding from one read to the next (doc/plan.rst,
section Memories, as of 1.0). The kit's macro models do not hold it: at a
write edge they drive the old word of the written address, and at an edge
with the chip enable low they drive X.

The run is the sign-off bench's ten runs (``bench.plusargs`` in
``design.json``) against the project's macro model with both of its kit
variants set, each run on two threads::

    make bench-sram-x BENCH_SRAM_DEFINES="FQV_SRAM_IDLE_X FQV_SRAM_WRITE_READS"

It ended in ``bench-sram-x FAIL: 2 runs`` in 33 s on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - failing checks (cycle: what the bench read, what it expected)
   * - ``+test=workload``
     - pass
     -
   * - ``+test=corrupt``
     - FAIL
     - 119,198: verdict 4 is 7dffffff, expected ffffffff;
       148,837: verdict 7 is 7fff7f7f, expected 7fffff7f;
       236,727: ``ACCEPT_COUNT`` read 2, expected 3
   * - ``+test=corrupt +ready=random +gaps=1 +seed=2``
     - FAIL
     - 149,502: verdict 7 is 7fff7f7f, expected 7fffff7f
   * - ``+test=small +ready=toggle``
     - pass
     -
   * - ``+test=small +ready=late``
     - pass
     -
   * - ``+test=mixed +ready=random +gaps=1 +seed=1``
     - pass
     -
   * - ``+test=apb``
     - pass
     -
   * - ``+test=rewrite``
     - pass
     -
   * - ``+test=reset_core``
     - pass
     -
   * - ``+test=reset_sweep``
     - pass
     -

In each failing verdict one ``fold_ok`` bit is clear that the reference
model sets: bit 25 (layer 10) in 7dffffff, which also clears ``accept``,
and bit 15 (layer 0) in 7fff7f7f. A fold check takes the challenge
register, which the challenge macro's writes from the ingest can change
while a layer's fold still uses the word read at its start; the run was
not traced further. The first run also loses the accepted query from
``ACCEPT_COUNT``. Sign-off's own gate simulation and every other bench of
1.0 use the holding model, so none of them could see it.
This is review row C3 of doc/design_review.rst, and release 1.1 removes
the dependence in the RTL.
