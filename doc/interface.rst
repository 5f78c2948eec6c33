Interface specification
=======================

The slice ``fqv_slice`` takes roots, challenges, final values, query
descriptors and openings on a 256-bit AXI4-Stream from the north neighbour,
checks every FRI query opening of a batch of up to 16 proofs, and returns one
32-bit verdict per query on a valid/ready stream to the south neighbour.
Configuration and status sit behind an APB3 slave in its own clock domain.
This note states what is seen at the ports and registers. The arithmetic
(KoalaBear, its degree-4 extension, Poseidon2, the Merkle and fold rules) is
defined in the plan, section Function.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tdata[255:0]``
     - in
     - clk
     - ingest beat
   * - ``s_axis_tvalid``
     - in
     - clk
     - beat valid
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a record
   * - ``s_axis_tready``
     - out
     - clk
     - beat accepted when ``tvalid`` and ``tready`` are high at a rising edge
   * - ``verdict_data[31:0]``
     - out
     - clk
     - verdict word
   * - ``verdict_valid``
     - out
     - clk
     - verdict valid
   * - ``verdict_ready``
     - in
     - clk
     - verdict taken when ``verdict_valid`` and ``verdict_ready`` are high at a rising edge
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - pclk
     - transfer ends with an error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 
     - scan chain outputs

Both streams follow the AXI4-Stream and valid/ready rules: a source never
waits for ``ready`` before it raises ``valid``, and holds its data stable
while ``valid`` is high and ``ready`` is low. The slice drives
``s_axis_tready``, ``verdict_valid``, ``verdict_data``, ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` straight from registers.

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. The chains
are stitched in the layout, so in the RTL ``scan_out`` is held low and
``scan_in`` is not read. The scan cells have only an inverting output, so a
chain may invert the data that it shifts. The integration notes give the
chain lengths.

Field elements and words
------------------------

A beat holds eight 32-bit words, word *w* in bits ``[32w+31:32w]``. A field
element is one word holding a canonical value below p = 2^31 - 2^24 + 1
(0x7f000001). An extension element is four words c0 to c3 for
c0 + c1 X + c2 X^2 + c3 X^3. A digest or root is eight elements in words 0
to 7.

Records
-------

Every record starts with a header beat and ends with ``tlast`` on its last
beat. In the header, word 0 holds the kind in bits [3:0], the proof in bits
[7:4] and the layer in bits [11:8], and word 1 holds the query index in bits
[19:0]. The other header bits are ignored. So are the fields that a kind
does not use: the layer of a DESCRIPTOR, and the proof, layer and index of
an OPENINGS record, which belongs to the oldest descriptor without
openings.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - kind
     - record
     - beats
     - content
   * - 0
     - NULL
     - 1
     - nothing; it marks a record boundary
   * - 1
     - ROOT
     - 2
     - payload words 0 to 7: the Merkle root of (proof, layer), layer 0 to 14; a root for layer 15 is stored and never used
   * - 2
     - CHALLENGE
     - 2
     - payload words 0 to 3: the fold challenge of (proof, layer) for layer 0 to 14, or the proof's final value for layer 15; words 4 to 7 are ignored
   * - 3
     - DESCRIPTOR
     - 1
     - one query of the proof at the header's query index
   * - 4
     - OPENINGS
     - 196
     - the openings of the oldest descriptor that has none yet: for each layer l = 0 to 14 in turn, one leaf-pair beat (words 0 to 3 hold e0, words 4 to 7 hold e1) and then 19 - l sibling digests from the leaf's sibling up to the root's child

A ROOT or CHALLENGE record overwrites the stored value of its (proof, layer)
and marks it loaded. A core reset clears every loaded mark. The marks are
cleared by a walk over the 256 entries, about 260 cycles after the reset
ends, and no ROOT or CHALLENGE record is written until it is done.
Meanwhile ingest holds the first such record in its write register, and the
next ROOT, CHALLENGE or OPENINGS record waits at its header after at most
its header and one more beat have been taken. Descriptors queue in a
256-entry ring in arrival order.

Malformed records
-----------------

A record is malformed when its kind is 5 or above, when ``tlast`` comes
before or after the kind's length, or when a word that must hold a field
element is not below p (ROOT words 0 to 7, CHALLENGE words 0 to 3, every
payload word of OPENINGS). An OPENINGS record that arrives while no
descriptor waits for its openings is malformed too.

A malformed record is dropped and counted once in ``MALFORMED_COUNT``. A
record is counted when ingest processes it, so a record waiting in the
input buffer counts when it moves on. A ROOT or CHALLENGE header that
carries ``tlast`` is dropped at once, also for a proof with a query in
flight. When a record runs past its length, the beats after that point are
discarded up to and including the next ``tlast``, so the next record starts
after it. The beats discarded after a reset are not counted. A malformed
OPENINGS record that had taken a descriptor still gives that descriptor's
verdict, with ``format_ok`` and every check bit at 0. That verdict may
leave as soon as the fault is found, before the record ends.

Verdicts
--------

Each descriptor gives exactly one verdict, and verdicts leave in the order
in which the descriptors were accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - [14:0]
     - ``root_ok``
     - bit l is 1 when the root recomputed from layer l's opening equals the stored root of (proof, l) and that root is loaded
   * - [29:15]
     - ``fold_ok``
     - bit 15 + l is 1 when layer l's fold equals layer l + 1's opened value (for l = 14, the proof's final value) and the challenge (for l = 14, also the final value) is loaded
   * - [30]
     - ``format_ok``
     - 1 when the OPENINGS record was well formed
   * - [31]
     - ``accept``
     - 1 when bits [30:0] are all 1

The verdict register loads a new verdict whenever it is empty or its verdict
is being taken in the same cycle, so ``verdict_ready`` may be held high,
toggled every cycle, or raised after ``verdict_valid``, and each verdict is
still sent once.

Ordering rules for the sender
-----------------------------

- After every core reset the sender sends a NULL record before any other
  record, once any record that the reset interrupted has ended. The slice
  discards beats after a reset up to and including the next ``tlast``, and the
  NULL record is what it discards when no record was interrupted.
- A proof's roots, challenges and final value come before its descriptors.
- At most 252 descriptors may be sent ahead of their OPENINGS records, since
  the four queries in the slots keep their ring entries until their verdicts
  leave. The recommended order is each descriptor followed at once by its
  OPENINGS record. A ring that is full of descriptors whose openings come later in the
  stream holds ``s_axis_tready`` low for good.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ROOT or CHALLENGE record for a proof with a query in flight (a query that has taken a slot)
     - The record waits until every query of that proof that has taken a slot has sent its verdict. Ingest may take the header and one more beat into its input buffer before ``s_axis_tready`` falls. Those queries use the old values; later queries use the new ones.
   * - OPENINGS record while all four slots are busy
     - The record waits until a slot is free, again after at most two of its beats have been taken into the input buffer. Slots are taken lowest index first and freed at the edge at which the port takes their query's verdict.
   * - Slot reused
     - A slot takes a new OPENINGS record only after the verdict of its previous query has left, so no check of the old query reads the new openings.
   * - Digest write-back and read of one bank in one cycle
     - The write-back is done first and the read a cycle later. A chain asks for its digest only after its own write-back, so a read always returns the newest digest.
   * - Scheduler and fold unit read two slots on one side in one cycle
     - One read arbiter serves each side (slots 0 and 1, slots 2 and 3) and grants one read per cycle, the scheduler first, because both slots share one read bus.
   * - ROOT and CHALLENGE writes against the checks' reads of those memories
     - The check's read goes first and the write a cycle later; a record's values are marked loaded when the write is done.
   * - A memory written while a word read from it is still in use
     - Each read register loads only in the cycle after its memory's read and holds the word until that memory's next read, so writes and idle cycles do not change it. This holds in functional mode; scan shift replaces the read registers' contents, and a core reset comes before use.
   * - Two queries of one proof
     - They are independent. The order in which their checks are done is free, and their verdicts still leave in descriptor order.
   * - APB access to a core-backed register during a core reset
     - The access ends with ``apb_pslverr`` = 1 once the core's reset is seen in the ``pclk`` domain, and has no effect. An access that started before the reset either completes normally, if the core acknowledged it first, or ends with ``apb_pslverr``.
   * - Two APB accesses
     - APB is one transfer at a time, so none overlap.
   * - A write to CONTROL and a rejected verdict taken at the same edge (W = E)
     - The verdict is judged with STOP_ON_REJECT as it was before the write, and its setting of STOPPED wins over the write's clear. STOPPED is 1 after that edge if STOP_ON_REJECT was 1 before it, whatever the write holds, and ``s_axis_tready`` is low from W + 1. The set wins so that a write never hides a rejection.
   * - A write to CONTROL and a rejected verdict at different edges
     - Each takes effect at its own edge, in that order. A rejection taken after W is judged with the written STOP_ON_REJECT.
   * - A core reset and a rejected verdict
     - STOPPED is 0 once the core is in reset, whatever verdict was taken before.
   * - An APB reset and a rejected verdict
     - A rejection taken before STOP_ON_REJECT has returned to 0 (section Stop on reject) sets STOPPED, and STOPPED stays 1 through the reset.

APB registers
-------------

Byte offsets. Registers marked core are held in the ``clk`` domain and
reached through a handshake crossing. CAPABILITY and every decode error
answer after one wait state. A core register takes about six wait states
when the core is idle, and ends with ``apb_pslverr`` about three wait states after the
core's reset is seen in ``pclk``. An access that starts while the APB side is
leaving reset is stretched, not lost. Wait states are not part of the
interface, so a master must wait for ``apb_pready``. Read data is 0 for
writes and errors. When COUNTER_CLEAR and an event that a counter counts fall
in the same ``clk`` cycle, the clear wins and the event is not counted.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - offset
     - register
     - access
     - domain
     - content
   * - 0x000
     - CAPABILITY
     - RO
     - pclk
     - [3:0] LANES, [7:4] lane latency (8), [12:8] CONTEXTS
   * - 0x004
     - CONTROL
     - RW
     - core
     - [0] INGEST_ENABLE, reset value 1. While it is 0, ``s_axis_tready`` stays low; beats already taken are still processed. [1] STOP_ON_REJECT, reset value 0 (section Stop on reject).
   * - 0x008
     - STATUS
     - RO
     - core
     - [3:0] slots busy, [12:4] descriptors in the ring, [13] ingest discarding to the next ``tlast``, [14] engine busy, [15] STOPPED, reset value 0
   * - 0x00C
     - VERDICT_COUNT
     - RO
     - core
     - verdicts sent since reset or clear
   * - 0x010
     - ACCEPT_COUNT
     - RO
     - core
     - verdicts sent with ``accept`` = 1
   * - 0x014
     - MALFORMED_COUNT
     - RO
     - core
     - records dropped as malformed
   * - 0x018
     - COUNTER_CLEAR
     - WO
     - core
     - writing 1 to bit 0 clears the three counters; reads return 0

Any other offset, a write to a read-only register, or an address with bits
[1:0] not zero ends with ``apb_pslverr`` = 1 and has no effect. Unused bits
read as 0. A read that ends with an error returns 0.

Stop on reject
--------------

With STOP_ON_REJECT set, the first rejected verdict that leaves the slice
stops the ingest stream, so that the sender can find the failed query before
more records enter. Queries that were already taken still finish and send
their verdicts. A write to CONTROL resumes the stream.

Stopping
~~~~~~~~

Let E be a ``clk`` edge that takes a verdict with ``accept`` = 0 while
STOP_ON_REJECT is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``clk`` edge
     - effect
   * - E
     - STOPPED becomes 1. ``s_axis_tready`` does not change because of the
       stop at this edge.
   * - E + 1
     - ``s_axis_tready`` falls. A beat can still be taken at this edge,
       because ``s_axis_tready`` is high until the edge.
   * - E + 2 and later
     - No beat is taken until STOPPED is cleared.

- Every beat taken up to and including edge E + 1 is processed normally. A
  record cut by the stop goes on with its next beat once STOPPED is
  cleared.
- Every query whose OPENINGS record ended before the stop still runs, and
  its verdict is sent while the slice is stopped. The verdict stream and APB
  are not affected.
- While STOPPED is 1, ``s_axis_tready`` is low just as when INGEST_ENABLE
  is 0. A further rejected verdict leaves STOPPED at 1.
- An accepted verdict never sets STOPPED, and neither does a rejected
  verdict while STOP_ON_REJECT is 0.
- ``s_axis_tready`` still comes straight from its register.
  ``verdict_ready`` reaches that register only through the STOPPED
  register, so the budgets of both ports are unchanged.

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
- An APB reset returns STOP_ON_REJECT to 0 and INGEST_ENABLE to 1, because
  it clears the core end of the register crossing. It leaves STOPPED as it
  is, so a stopped slice stays stopped after an APB reset until the next
  write to CONTROL or the next core reset. STOP_ON_REJECT reaches 0 at the
  third ``clk`` edge after the APB logic enters reset (three ``pclk`` edges
  after ``presetn`` falls), and a rejected verdict taken at or before that
  edge can still set STOPPED.

A master that resumes the stream should read STATUS after its CONTROL write
has ended and write CONTROL again if STOPPED is 1, because a rejection taken
at the write's own edge wins over the clear (section Where requests meet).

Resets
------

Both clocks must run while their resets are asserted. Each reset is taken
into its domain through a synchronizer, so its effect starts and ends a few
cycles after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``pclk`` cycles, whichever is longer
     - Clears the core: every loaded root, challenge and final value, every descriptor, slot and chain, the counters, CONTROL to its reset value and STOPPED to 0. ``s_axis_tready`` falls one cycle before the ingest logic enters reset and rises only after it has left, ``verdict_valid`` is low. APB accesses to core registers end with ``apb_pslverr``; CAPABILITY still reads.
   * - ``presetn``
     - 3 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer
     - Returns the APB side to idle and clears both ends of the register crossing. CONTROL returns to its reset value in the core, because the crossing's core end is cleared too. STOPPED keeps its value. Traffic on the streams is not disturbed.

``s_axis_tready`` falls at the third ``clk`` edge after ``rst_n`` falls, one
edge before the ingest logic's first reset edge, and rises at the fourth edge
after ``rst_n`` rises, when the logic has left reset. From power-up it is
unknown until ``rst_n`` has been low for three ``clk`` edges. A core reset
shorter than its minimum length can leave the register crossing blocked, so
that accesses to core registers wait until the next reset of either domain. An APB
access may start in the first ``pclk`` cycle after ``presetn`` ends. An APB
access to a core register that starts in the first cycle after ``rst_n``
ends may still see the core in reset and end with ``apb_pslverr``, until the
end of the reset has crossed into ``pclk`` (at most 4 ``pclk`` cycles); after
that it completes normally.

Latency and throughput
----------------------

With three lanes the engine completes a permutation about every 102 to 107
cycles when its contexts are busy. A query over a 2^20 domain with 15 layers
needs 195 permutations. In a workload of eight or more back-to-back queries,
each descriptor followed at once by its OPENINGS record, with
``verdict_ready`` high, the average from the first descriptor accepted to
the last verdict is at most 66,000 / LANES ``clk`` cycles per query
(33,000 at two lanes, 22,000 at three). LANES is read from CAPABILITY.

The fold unit's products go ahead of the permutations, so a query never
waits for the engine to drain. With ``verdict_ready`` high, each verdict
leaves within 264,000 / LANES ``clk`` cycles (four query times at the goal)
after the last beat of its OPENINGS record was taken, also when all four
slots stay loaded.

Changes in release 1.4
----------------------

Release 1.4 adds STOP_ON_REJECT (CONTROL[1]) and STOPPED (STATUS[15]) with
the rules of section Stop on reject, and four rows of section Where requests
meet. ``apb_pwdata[1]`` is now read. Every other port, register and rule is
that of release 1.3, so a master that writes CONTROL[1] as 0 sees the slice
as before. A master that wrote ones to the unused bits of CONTROL, which
release 1.3 ignored, now sets STOP_ON_REJECT with them.
