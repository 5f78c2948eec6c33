Stop on reject
--------------

This is a change of release 1.4. With STOP_ON_REJECT set, the first rejected
verdict that leaves the slice stops the ingest stream, so that the sender can
find the failed query before more records enter. Queries that have already
been taken still finish and send their verdicts. A write to CONTROL resumes
the stream.

Registers
~~~~~~~~~

These rows replace CONTROL and STATUS in the register table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - offset
     - register
     - access
     - domain
     - content
   * - 0x004
     - CONTROL
     - RW
     - core
     - [0] INGEST_ENABLE, reset value 1. While it is 0, ``s_axis_tready``
       stays low, and beats already taken are still processed.
       [1] STOP_ON_REJECT, reset value 0. Every write to CONTROL clears
       STOPPED.
   * - 0x008
     - STATUS
     - RO
     - core
     - [3:0] slots busy, [12:4] descriptors in the ring, [13] ingest
       discarding to the next ``tlast``, [14] engine busy, [15] STOPPED

Stopping
~~~~~~~~

A verdict is taken at a rising ``clk`` edge at which ``verdict_valid`` and
``verdict_ready`` are both high. Let E be an edge that takes a verdict with
``accept`` = 0 while STOP_ON_REJECT is 1. The slice then behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``clk`` edge
     - effect
   * - E
     - STOPPED becomes 1. ``s_axis_tready`` does not change because of the
       stop at this edge.
   * - E + 1
     - ``s_axis_tready`` falls. A beat can still be taken at this edge, since
       ``s_axis_tready`` is high until the edge.
   * - E + 2 and later
     - No beat is taken until STOPPED is cleared.

- Every beat taken up to and including edge E + 1 is processed normally. A
  record cut by the stop goes on with its next beat once STOPPED is cleared.
- Every query whose OPENINGS record ended before the stop still runs, and its
  verdict is sent while the slice is stopped. The verdict stream and APB are
  not affected.
- While STOPPED is 1, ``s_axis_tready`` is low just as when INGEST_ENABLE is
  0. A further rejected verdict leaves STOPPED at 1.
- An accepted verdict never sets STOPPED, and neither does a rejected verdict
  while STOP_ON_REJECT is 0.
- ``s_axis_tready`` still comes straight from its register. ``verdict_ready``
  reaches that register only through the STOPPED register, so the budgets of
  both ports are unchanged.

A STATUS read returns STOPPED as it is at the edge at which the core takes
the read, which lies between the start and the end of the APB transfer.

Clearing
~~~~~~~~

- Every write to CONTROL clears STOPPED, whatever it writes, also one that
  leaves both bits as they were. The core takes the write at one ``clk``
  edge W between the start and the end of the APB transfer. INGEST_ENABLE
  and STOP_ON_REJECT take the written values and STOPPED clears at W, and
  ``s_axis_tready`` follows at W + 1.
- A core reset clears STOPPED and returns STOP_ON_REJECT to 0 with the rest
  of CONTROL.
- An APB reset returns STOP_ON_REJECT to 0 and INGEST_ENABLE to 1, because it
  clears the core end of the register crossing. It leaves STOPPED as it is, so
  a stopped slice stays stopped after an APB reset until the next write to
  CONTROL or the next core reset. STOP_ON_REJECT reaches 0 at the third
  ``clk`` edge after the APB logic enters reset (three ``pclk`` edges after
  ``presetn`` falls), and a rejected verdict taken before then can still set
  STOPPED.

These replace the effect column of the reset table:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Clears the core: every loaded root, challenge and final value, every
       descriptor, slot and chain, the counters, CONTROL to its reset value
       and STOPPED to 0. ``s_axis_tready`` falls one cycle before the ingest
       logic enters reset and rises only after it has left, ``verdict_valid``
       is low. APB accesses to core registers end with ``apb_pslverr``, and
       CAPABILITY still reads.
   * - ``presetn``
     - Returns the APB side to idle and clears both ends of the register
       crossing. CONTROL returns to its reset value in the core, because the
       crossing's core end is cleared too. STOPPED keeps its value. Traffic on
       the streams is not disturbed.

Where requests meet
~~~~~~~~~~~~~~~~~~~

These rows join the table of the same name.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A write to CONTROL and a rejected verdict taken at the same edge (W = E)
     - The verdict is judged with STOP_ON_REJECT as it was before the write,
       and its setting of STOPPED wins over the write's clear. STOPPED is 1
       after that edge if STOP_ON_REJECT was 1 before it, whatever the write
       holds, and ``s_axis_tready`` is low from W + 1. The set wins so that a
       write never hides a rejection. A master that resumes the stream reads
       STATUS after its write has ended and writes CONTROL again if STOPPED
       is 1.
   * - A write to CONTROL and a rejected verdict at different edges
     - Each takes effect at its own edge, in that order. A rejection taken
       after W is judged with the written STOP_ON_REJECT.
   * - A core reset and a rejected verdict
     - STOPPED is 0 once the core is in reset, whatever verdict was taken
       before.
   * - An APB reset while STOPPED is 1
     - STOPPED stays 1, as above.
