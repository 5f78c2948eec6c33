Release 1.0: the recorded sign-off run and the release run
==========================================================

The layout of commit fe07b28, built on a clean checkout by ``make signoff
SIGNOFF_FLAGS="--record -j 6"``, which made the seven-layer platform, ran the
flow to the GDS (22 minutes on 8 threads), judged it with the sign-off
command in 78 minutes, and then ran the project's own checks. The run ended
in SIGNOFF PASS: every one of the 28 checks that apply passed, and the six
others had nothing to judge (no frozen design, no antenna rules in the kit,
no committed views, no hardened sub-block, no project fault, and the record
itself, which this run wrote). The own checks passed too. The DEF of that
layout is the same, byte for byte, as the one the working tree built from
the same scripts (r07's last layout), so the flow still repeats exactly at
8 threads.

.. image:: figures/routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - recorded run of fe07b28
     - first full pass (r06, run 3)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (ir)
   * - setup at SS / hold at FF (ps)
     - +34.3 / +2.2
     - +16.7 / +8.0
   * - power on the workload (mW)
     - 83.0 (macros 50.95, of which 49.0 added by the limits)
     - 121.8 (macros 90.75)
   * - static IR drop, VDD / VSS
     - 2.07% / 2.00%
     - 4.18% / 3.41%
   * - synthesized cells / placed cells
     - 75,867 / 99,358
     - 75,308 / 102,305
   * - hold buffers in the two ECO rounds
     - 11 + 0
     - 2,866 + 1,235
   * - excepted endpoints (exceptions)
     - 284 (12), none from the reset pins
     - 5,410 (16)
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.75% / 99.41%
     - 99.75% / 99.41%
   * - gate simulation
     - 20 of 20
     - 20 of 20
   * - clock skew at SS / slew at TT (own check)
     - 52.6 ps / 37.6 ps
     - 58.9 ps / 45.1 ps
   * - SLVT share / placed utilization
     - 17.8% / 53.8%
     - 16.0% / 53.8%

Lines of the run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1234 s
   PASS  power        4 of 4 items passed, 2674 s
   PASS  ir           2 of 2 items passed, 3067 s
   PASS  gatesim      20 of 20 items passed, 3998 s
   PASS  mutants      2 of 2 items passed, 4521 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fqv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own gds_layers PASS
   own slvt PASS
   own utilization PASS
   own skew PASS
   own scan_shift PASS

The DRC deck ran on 149 of the die's 741 windows, which is what the command
draws; 269,166 markers lie in 12 rules that stock blocks break too, and none
outside them. The three mutants that survive in control logic are 104, 105
and 106 (r10). Mutant 101 was caught in this draw.

Earlier tries of this run
-------------------------

- ``--record`` and ``--release`` in one run stop at once (SIGNOFF ERROR: a
  release compares its figures with the record, which must be written in a
  run of its own), so the two ran one after the other.
- ``make signoff`` on a clean checkout first stopped before the flow,
  because the layout's content sums named platform and synthesis files that
  had no rule yet; it now builds the platform first, and synthesis's
  constraint file has a rule (cb6fb7b, b5f6380).
- A trial on the same layout with a 2 ps ECO margin, before the routed
  stages read their parasitics ahead of the constraints, left one scan input
  0.28 ps short of hold at FF in sign-off (fe07b28 fixed the order).

Hand-off views
--------------

``make views timing-report pin-order`` on the same clean checkout took
2.5 minutes: the abstract check passed (566.892 x 120.420 um, 396 signal
pins on M5, 42 landings on M7, blockages on M1 to M7), the models matched
flat timing within 0.8 ps on all 1,436 arcs at SS and FF, the pin order of
both edges passed, and the timing report found no failing endpoint in any
session (runs/timing_ss.rst).

Release run
-----------

``signoff run signoff/fqv_slice.toml --release -j 6`` on the same layout,
in the same checkout, after the record of the run above had been committed
(d10424e), ran for 65 minutes and ended in SIGNOFF PASS with the release
bars applied: 29 checks passed, the record among them (all 18 figures within
2% of ``runs/signoff.csv``), and five had nothing to judge (frozen, antenna,
rebuilt, levels, faults). Nothing stood open, since ``signoff/pending`` is
empty. Its figures equal the recorded run's: setup +34.3 ps, hold +2.2 ps,
83.0 mW, 2.07%, all 30 mutants and 17 of 20 in control logic.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fqv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout was not built again for this run, and the commits after d10424e
change documents, pictures and an image rule only.
