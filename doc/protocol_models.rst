Protocol models
===============

Two Murphi models check the ordering and replay rules of the port. The message
model (``model/request_grant.m``) holds the request, grant, window, loss and
restart rules of :doc:`interface` between one source and one destination. The
pipeline model (``model/reorder_pipeline.m``) follows the egress core of
:doc:`egress_core` cycle by cycle, with its context tables, read scheduler,
reorder buffer, grant unit and reassembler input. ``make model`` checks both
with Rumur. It is not part of CI.

Both models keep the design's rules at a smaller window, so the totals and
sequence numbers wrap far sooner than in the design. Each rule keeps its ratio
to the window.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - design
     - message model
     - pipeline model
   * - window (slots per source)
     - 16
     - 3, or 2 with restarts
     - 3
   * - cells requested and not granted, cells unread
     - at most 15
     - window - 1
     - window - 1
   * - request and grant totals
     - modulo 32
     - modulo 2 x window
     - modulo 2 x window
   * - sequence numbers
     - modulo 64
     - modulo 4 x window
     - modulo 2 x window
   * - sources
     - 16
     - 1
     - 2
   * - planes
     - 4
     - 2, one block in flight on each, each way
     - none (cells come from the merge)

Message model
-------------

The source side holds its queue towards the destination, the request total,
the last accepted grant total, the credit, the sequence number and whether its
last cell ended a packet. The queue length is 0, 1 or many, where many stands
for any number of cells. This also covers a queue deeper than the total
modulus. The destination side holds the last accepted request total, the grant
total, the unread count, the read point, the arrival head, the arrival and
lost bitmaps, the slot contents and the reassembler state of that source.

Each direction has two planes. A lane carries one block at a time, which can
be lost. Blocks on different planes may overtake each other. Every cell and
idle block carries the current request total, and every block towards the
source carries the current grant total. An idle block is sent only when its
lane holds no copy of the same total, because a repeat changes nothing. Either
port can take a core reset. It then sends restart flags, then plain blocks
during its quiet period, and ignores every cell, request and grant meanwhile.
Its peer acts on every flag it receives.

Timing that the model cannot count is turned into the four conditions below.
The design's figures must guarantee each of them.

.. list-table:: Timing assumptions
   :header-rows: 1

   * - assumption
     - condition in the model
     - design figure that must cover it
   * - planes reorder blocks by less than a round trip
     - no block overtakes a block sent before its sender last accepted a
       total
     - skew between planes shorter than the request and grant round trip
   * - the restart flags outlast the fabric
     - the flag phase ends only when every block sent before the reset is
       gone and the peer has received a flag after the last of them
     - 2560 cycles of flags, longer than the fabric latency on every plane
   * - the quiet period covers a round trip
     - the quiet period ends only when every block that the peer sent before
       its last clearing is gone and no flag is in flight
     - 1024 cycles, longer than the fabric round trip
   * - the loss timer expires only on a lost cell
     - a cell is declared lost only when the source sent it and it is no
       longer in flight
     - LOSS_TIMEOUT longer than the time from a grant to the arrival of its
       cell, repeats of a lost grant included

The model compares sequence numbers and totals only with each other. Every
state is therefore shifted so that the read point is zero. A reset starts its
port's counters at zero and the peer keeps its own. So the model takes the new
zero as a free base relative to the peer's counters, and the peer clears to
that base on the flag. Every alignment that the hardware can show is covered,
and the shift stays exact.

A block that a state does not expect is an error. The checks are:

* a grant total that lies ahead of the cells requested, or a request total
  that leaves more than window - 1 cells pending,
* a cell beyond the granted part of the window, ahead of the window, or a
  duplicate of an unread cell,
* a slot that holds a different cell from the one at the read point, and a
  read of a slot that was never granted,
* a cell from before a restart that arrives after the restart flags have
  ended,
* credit or outstanding grants beyond the window,
* a start cell inside an open packet, a continuation cell with no open
  packet, and a packet whose cells are not consecutive,
* from every reachable state, with the traffic stopped at any point, a state
  must be reachable in which every queued cell has left and every grant is
  read (liveness).

Blocks sent before a reset are exempt from the first two checks while the
restart flags are still running, since the flags that follow clear their
effect.

Pipeline model
--------------

One rule firing is one core cycle. Every decision in it reads the registers
as they were at the start of the cycle, as the hardware does. The model
contains the update with its window check and forwarding conditions, the
arrival head that moves one slot a cycle, the loss timer with its declaration
rules, the registered readiness and candidate of the read scheduler with the
readiness rules around an issue or a restart flag, the single-port reorder
buffer, which is read at the candidate's slot and whose read data reaches the
delivery queue one cycle later, the delivery queue of two entries, the restart
delivery, and the grant unit with its ``grant_issue_valid`` and
``read_advance_valid`` pulses. It stalls only where :doc:`egress_core` stalls.
A cell in the update blocks the candidate even when the cell is forwarded.

In each cycle the environment chooses freely whether a cell arrives and which
granted cell it is, whether the reassembler takes the head of the delivery
queue, whether a grant is issued and with which end flag, whether a restart
flag arrives, which loss timer expires, and which source the round-robin
choice takes when both are ready. A granted cell can be lost, and only a
lost cell's timer can expire. The second source sends one-cell packets and
never restarts or loses a cell. It exercises the shared read port, delivery
queue and candidate. Each source is shifted to read point zero, as in the
message model.

The checks are: a write over an unread slot, a read of a slot with no
arrival, a slot that holds the wrong cell, a candidate of a kind that is no
longer there, the read data meeting a full spare entry, two deliveries in one
cycle, an overflow of the delivery queue, an unread count below zero or below
the cells granted and not yet read, a grant for a slot still in use, an
arrival head outside the span from the read point to the window end,
deliveries of a source out of sequence, a delivery from before a restart flag
that leaves after the restart delivery of that flag or a cell from after it
that leaves before, a start cell inside an open packet, and liveness (every
granted cell leaves and every restart delivery is sent). A restart delivery
that is still queued when a further flag of its source arrives counts as a
delivery from before that flag.

Results
-------

Each run uses four threads. The times are wall times of the verifiers in one
``make model`` on the project machine while other jobs shared it. Generating
and compiling the three verifiers adds about 80 s, and the whole run took
8 minutes. The pipeline model spends most of its time on the liveness check,
after its states are explored.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - restarts
     - states
     - rules fired
     - time
     - result
   * - ``request_grant``
     - 3
     - no
     - 3,405,606
     - 29,341,619
     - 178 s
     - no error, liveness holds
   * - ``request_grant_restart``
     - 2
     - yes
     - 2,269,704
     - 20,378,064
     - 89 s
     - no error, liveness holds
   * - ``reorder_pipeline``
     - 3
     - yes
     - 610,712
     - 9,111,476
     - 140 s
     - no error, liveness holds

The message model with restarts at window 3 passed 50 million states without
an error and was stopped after fifteen minutes. It is therefore run at window 2, where a
source has one cell requested and one unread at a time. The reordering of
cells within a window is checked at window 3 without restarts.

Decisions and counterexamples
-----------------------------

Each decision below is a constant in its model. Set to false, it gives the
counterexample in the table. The last column names the testbench run that
holds the matching case. Its checks and results are given in Testbench,
Protocol model cases.

.. list-table::
   :header-rows: 1

   * - decision
     - counterexample without it
     - test
   * - ``OVERTAKE_WITHIN_ROUND_TRIP``
     - A request total waits on one plane while newer totals pass it on the
       other. When it arrives it reads as new and leaves more cells pending
       than the cap. At window 2 a grant total does the same and arrives as
       a grant ahead of the requests.
     - ``review``: plane 0 holds every total back by 59 ns more than the
       fastest plane
   * - ``FLAGS_OUTLAST_FABRIC``
     - A source ends its restart before the destination has received any of
       its flags. The destination keeps its old totals, and one of its old
       grant totals reaches the source as a grant ahead of the requests.
     - ``review``: a peer restart, and ``core_tx_resets``: a core reset, each
       with a grant on its way to the restarting port and its flags lost on
       one plane
   * - ``QUIET_COVERS_ROUND_TRIP``
     - The source clears on the destination's first flag, requests again and
       clears once more on the second flag. The request sent in between
       arrives after the destination's quiet period and draws a grant that
       the source no longer counts as requested.
     - ``core_tx_resets``: a core reset with requests on their way and the
       planes at 466 to 475 ns
   * - ``TIMEOUT_AFTER_LOSS_ONLY``
     - The timer expires on a cell whose grant has not reached the source.
       The destination reads past the lost slot and grants again, and the
       source then holds more credit than the window.
     - every run: ``grant_to_cell_cycles`` below the reset value of
       LOSS_TIMEOUT
   * - ``DISCARD_AFTER_RESET``
     - After a destination core reset the source carries on with the rest of
       a packet. The reassembler receives a continuation cell with no open
       packet.
     - ``core_tx_resets``: a core reset after four cells of a 1500-byte
       packet
   * - ``FORWARD_WAITS_FOR_READ``
     - A cell is read from the reorder buffer. In the next cycle a cell of
       the other source arrives in sequence and finds room in the delivery
       queue. The SRAM output and the forwarded cell both load the queue in
       that cycle, which takes one entry a cycle.
     - ``latency``: an arrival of the same or another source swept over 0
       to 11 slots behind a reorder-buffer read
   * - ``EXCLUDE_STALE_READINESS``
     - Without it, an issued or flagged source stays in the choice and its
       readiness is registered from its read point as for any other source.
       Restart flags of one source arrive in three consecutive cycles. The
       restart delivery is issued, and the next candidate, built from the
       readiness registered before that issue, names the same source again
       with a restart delivery that is no longer pending.
     - ``latency``: three flags of one source in one slot, then two of its
       cells
   * - ``CLEAR_BEATS_PULSES``
     - A cell is forwarded and the next cycle brings a restart flag of its
       source together with the ``read_advance_valid`` pulse of that forward.
       Applied after the clearing, the pulse takes the unread count below
       zero, and a ``grant_issue_valid`` pulse would leave the reorder's copy
       of the grant total at one.
     - ``latency``: flags swept over the slots around a forward and after a
       request

Both models also show that a start cell inside an open packet never reaches
the reassembler under these rules, as :doc:`egress_core` assumes.

In the message model, a cell sent before a source's reset can be accepted
between two of its restart flags and read out with an unread count of zero.
The next flag ends its packet with an error. The grant unit must therefore
hold the unread count at zero rather than let it wrap.

What the models leave out
-------------------------

* The message model has one source and one destination. Sources meet only in
  the pipeline model, whose second source sends one-cell packets and never
  restarts or loses a cell.
* Restarts are checked at window 2 only, and a core reset is taken only while
  its port runs normally, not during its own restart sequence.
* A plane marked down, a restart flag lost on every plane for a whole flag
  phase, and the rotation of the request field over several destinations.
* In the pipeline model, cells from before a restart, behind the read point
  or already held (the message model covers them), so no cell is dropped in
  the update. Nor does it have a restart flag and a cell in the same cycle,
  or the beat timing of the reassembler, which is a free choice of whether
  the head of the delivery queue is taken.
* The loss timer's count and every other delay. The models assume the four
  timing conditions above, and only the testbench can measure them.

Running the models
------------------

``make model`` needs Rumur (Debian package ``rumur``). It writes each
verifier, its C source and its log to ``build/fip_port/model``, and stops at
the first run with an error. A failing run leaves its log with the trace in
``build/fip_port/model/RUN.log.run``. The restart run is made from
``request_grant.m`` by setting the window to 2 and ``RESTARTS`` to true.
