Surviving mutants, X-optimism, SRAM models and review case S4
=============================================================

The testbench weaknesses that r04 and r06 listed, each taken up with a
better test or a proof, on the RTL of commit 3930bd6 (the SRAM clock gates
and the reset select of library cells) and committed in 31e1436 and
82831f7. Runs on one thread unless stated.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was done
     - outcome
   * - 31
     - one context's urgency read from its neighbour's step
     - the specification leaves the linear layer's pick order free, so the
       only stated figures that the mutant moves are the plan's cycle
       counts; the workload's cycles a query and the engine bench's cycles
       a permutation are now checked exactly
     - caught at each of the eight contexts: 148.2 to 149.2 cycles a
       permutation at two lanes, 29,340 to 29,363 a query, against 148.5
       and 29,318
   * - 101
     - bit 2 of the squeeze hold inverted
     - the hold binds only when two final passes come within eight cycles:
       never at two or three lanes (sweeps and random runs), for 7 cycles
       at four; ``make bench-lanes`` runs the engine bench and the workload
       at two, three and four lanes (23 s)
     - caught by the four-lane engine bench and workload
       (``make bench-lanes-selftest``, 3 min); still survives the two-lane
       mutant check of sign-off
   * - 104
     - a compare flag not cleared at bind
     - equivalence of the compare unit with and without the change
     - not equivalent: ``verdict_data[30]`` differs while ``verdict_valid``
       is low (the equivalence tool: NOT-EQUIVALENT; a counterexample at
       step 4). With the data compared only while valid, k-induction at
       depth 4 proves the rest equal. The interface leaves the data free
       while valid is low, so no test written from it can catch this one
   * - 105
     - bit 2 of the fold's product counter stuck at 1
     - equivalence of the fold unit
     - the fold alone is not equivalent (NOT-EQUIVALENT on ``t_count_q[2]``);
       with the engine's fold port modelled (each result returns once, with
       its tag, 9 cycles after acceptance, as the lane's own assertion
       says), k-induction at depth 4 proves it equal. The port model is not
       itself proved
   * - 106
     - the second-half flag of the engine also set for internal passes
     - equivalence of the engine
     - the equivalence tool ended INCONCLUSIVE (exit 2) in both of its
       modes, the second after its 1,730 s budget. k-induction proves it in
       two parts: no pass enters the linear layer in the cycle after one
       (depth 2), and under that the layer's output is the same with either
       rule (depth 1, 17 minutes; abc pdr agrees)

``make mutant-proofs`` runs the proofs (19 minutes with three jobs, outside
CI). The module copies drop their assertions, the clock gates become load
enables, and SRAM read data is one free input shared by both copies.

Four-state check on the netlist
-------------------------------

The reset check on RTL is X-optimistic: an if on an unknown reset takes its
else branch. ``make xcheck-netlist`` runs the same bench on the synthesized
netlist through the kit's cell models (under a second on the netlists of
3930bd6 and d6a25ee, both passing). Its self-test removes the skid buffer's
ready reset: the RTL run passes and the netlist run fails on
``s_axis_tready`` X (37 s). Removing the ``apb_pready`` reset by hand gave
the same picture. Both run in CI.

SRAM models
-----------

The read registers load every cycle and rely on the macro holding its
output. ``make bench-sram-x`` runs the sign-off bench's ten runs with our
SRAM model driving X at an edge without ``ce_in``, as the kit's model does.

.. list-table::
   :header-rows: 1

   * - RTL
     - X at an idle edge
     - and the old word at a write
   * - d6a25ee, macros clocked every cycle
     - 10 of 10 runs fail (X on ``verdict_data`` and ``apb_prdata``)
     - not run
   * - 3930bd6, SRAM clock gates
     - 10 of 10 pass
     - 2 of 10 fail (``test=corrupt``, verdict 7fff7f7f where 7fffff7f is expected)

The gate removes the idle edges, so the first case passes with no further
RTL change. The second case is review row C3: the design relies on read
data holding through writes, which the project's model gives and the kit's
does not. It stays a listed miss.

Review case S4
--------------

``make bench-long`` (2 min 45 s):

- ``test=long_limit``: 260 queries, always 252 descriptors ahead of their
  openings, took 7,606,646 cycles (29,256 a query), and every verdict
  matched.
- ``test=long_over``: 320 descriptors ahead. The slice took 258 beats (256 in
  the ring, 2 in the input buffer), STATUS read 0x1000, ``s_axis_tready``
  stayed low for 100,043 cycles with no verdict, and a core reset cleared it.
