Egress core units
=================

The egress core puts the cells of each source back in sequence, grants new
cells to the sources and turns the cells into the egress packet stream. It is
built from ``fip_reorder``, ``fip_reorder_buffer``, ``fip_grant`` and
``fip_reassembler``, all in ``core_clk``, with ``fip_restart`` timing the
restart sequence of the port. The signals between the units are defined in
:doc:`microarchitecture` and the rules for windows, grants, losses and
restarts in :doc:`interface`. Cycle counts on this page are core cycles. A
cell is "in the update" in the cycle in which ``merged_valid`` is high for it.

.. list-table:: Latency with no stall
   :header-rows: 1

   * - from
     - to
     - cycles
   * - cell in the update, forwarded
     - ``egr_pkt_valid`` with its first beat
     - 2
   * - cell in the update, written to the reorder buffer
     - ``egr_pkt_valid`` with its first beat, at the earliest
     - 6
   * - grant decision
     - ``grant_issue_valid``, and the grant field showing the new total
     - 1
   * - cell in the update, forwarded
     - ``read_advance_valid``
     - 1

The forwarded path takes three cycles from the merge output register to the
egress port: the update, the delivery queue and the output register.

Cell format
-----------

A 512-bit cell holds the 64-bit header in bits 511:448 and the payload in bits
447:0, with payload byte 0 in bits 447:440. The header fields are at the
positions that ``fip_pkg`` gives for the header word. The reorder reads the
source and the sequence number. The reassembler reads the start flag, the end
flag and the length, and takes the length only from a cell with the end flag,
since every other cell carries 56 bytes.

Reorder
-------

Update
~~~~~~

Every cell is checked in the cycle in which it arrives, so a cell of a source
sees the state that the cell before it left one cycle earlier. The check is
made for all 16 sources at once from the sequence number in the header, and
the source number then selects the result. A cell is accepted when its
sequence number minus the read point of its source, modulo 64, is below 16
and its slot (sequence number modulo 16) holds neither an arrival nor a loss.
Any other cell is dropped and ``window_drop`` pulses in the next cycle.

An accepted cell is forwarded to the delivery queue when all of these hold:

* its sequence number equals the read point of its source,
* no restart delivery is pending for its source,
* no reorder-buffer read was issued in the previous cycle,
* the delivery queue has room, that is its spare entry is empty or its head
  is taken by the reassembler in this cycle.

A forwarded cell moves the read point and the arrival head of its source by
one and never sets its arrival bit. Every other accepted cell is written to
slot ``{source, sequence[3:0]}`` of the reorder buffer in the same cycle and
sets its arrival bit.

While ``restart_quiet`` is high every cell is ignored, and so is every cell
of a source that ``restart_hold`` marks as held after its restart flags
(Grant below). Such a cell is neither written nor counted.

.. list-table:: Context of each source
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``read_point``
     - 6
     - 0
     - oldest sequence number not yet read out
   * - ``head``
     - 5
     - 0
     - arrival head, the first sequence number not yet arrived or declared
       lost, modulo 32
   * - ``grant_total``
     - 5
     - 0
     - copy of the grant total, counted from ``grant_issue_valid``
   * - ``arrived``
     - 16
     - 0
     - slots that hold an unread cell
   * - ``lost``
     - 16
     - 0
     - slots declared lost and not yet passed by the read point
   * - ``timer``
     - 16
     - none
     - loss timer, counting down from LOSS_TIMEOUT
   * - ``timer_done``
     - 1
     - none
     - the timer has reached zero
   * - ``head_moved``
     - 1
     - 0
     - the head moved in the previous cycle
   * - ``restart_pending``
     - 1
     - 0
     - a restart delivery is still to be sent

The head is kept modulo 32 so that it compares directly with the grant total.
Both start at zero after a reset or a restart and move by one per granted
cell, so the source has granted cells outstanding exactly when they differ.

Every context except the loss timer sits behind a clock gate of its own
source, which opens in a cycle with a reset, a restart flag or a cell from
the source, a grant to it, the source as read candidate, a head that moved
in the previous cycle or whose slot is filled, or a finished timer in the
source's declaration turn. Every update of the context needs one of these, and each
term comes from a register or from the cell's header, so the gate's enable
stays off the window check. The timers count on most cycles while traffic
is outstanding and stay on the free clock.

Arrival head
~~~~~~~~~~~~

The head moves by one in each cycle in which its slot holds an arrival or a
loss, and stops when it is 16 ahead of the read point. A written cell is thus
passed by the head one cycle after its update, and a run of cells that
arrived early is passed at one slot a cycle. A forwarded cell moves the head
in its own update cycle, because it never fills its slot.

Loss timer
~~~~~~~~~~

A source is waiting while its grant total differs from its head and the slot
at the head is empty. Its timer is loaded with LOSS_TIMEOUT in every cycle in
which the source is not waiting and in the cycle after its head moves, and
counts down to zero while it waits. When it has reached zero, the cell at the
head is declared lost. Its lost bit is set, the head moves on and
``cell_lost`` pulses in the next cycle. Declarations are made for one source
a cycle, taking the sources in turn. None is made for a source with a restart
flag in the same cycle, nor while a cell of that source with the slot of the
head is in the update, since it may be the missing cell. A cell is therefore
declared lost LOSS_TIMEOUT to LOSS_TIMEOUT + 16 cycles after its source
started waiting for it. A cell that arrives after it was declared lost
meets its lost bit, or falls behind the read point, and is dropped.

Read scheduling
~~~~~~~~~~~~~~~

A source is ready when a restart delivery is pending for it or when the slot
at its read point holds an arrival or a loss. Readiness is registered in
every cycle. In the next cycle a round-robin choice is made over the
registered readiness, and the chosen source is registered as the candidate
with its slot and the kind of delivery, both taken from its context in the
cycle of the choice. The choice is made again in every cycle, so a candidate
that is not issued is replaced by a new one. The candidate is issued in a
cycle with no cell in the update, no read in flight and room in the delivery
queue. The round-robin pointer moves past every issued source.

The registered readiness describes the context of the cycle before the
choice. A source whose candidate is issued, or which receives a restart flag,
is therefore treated as follows.

.. list-table:: Readiness around an issue or a restart flag
   :header-rows: 1

   * - source in this cycle
     - choice made in this cycle
     - readiness registered for the next cycle
   * - candidate issued with a cell or a loss
     - left out
     - the slot after the read point holds an arrival or a loss
   * - candidate issued with a restart delivery
     - left out
     - not ready
   * - restart flag
     - left out
     - not ready
   * - any other
     - as registered
     - ready as defined above

The slot after the read point becomes the read point at the end of the issue
cycle. No cell can fill it in that cycle, because a candidate is only issued
without a cell in the update, and a loss declared there in that cycle is seen
one cycle later. A source can thus be issued with a cell or a loss in every
second cycle. A restart issue or a restart flag keeps the source out of two
choices. In every other case the registered readiness still holds in the
cycle of the choice, and the candidate's slot and kind still hold in the
cycle of its issue, since only an issue or a restart flag of the source can
change them. A cell in the update is only accepted into an empty slot, and it
is never forwarded while the slot at the read point is full or a restart
delivery is pending.

.. list-table:: Issue of the candidate
   :header-rows: 1

   * - candidate
     - action
     - delivery
   * - restart pending
     - clear ``restart_pending``
     - kind 2, in the issue cycle
   * - lost bit at the read point
     - clear the lost bit, move the read point
     - kind 1, in the issue cycle
   * - arrival at the read point
     - read the slot, clear the arrival bit, move the read point
     - kind 0, one cycle later from the SRAM output

The SRAM output is loaded straight into the delivery queue in the cycle after
the read. The queue has room then, because a read is only issued when the
queue will hold at most one entry in the next cycle and nothing else loads it
in that cycle. At most one read is in flight, so reads are at least two
cycles apart. A cell in the update has priority over the candidate for the
single SRAM port, also when that cell is forwarded or dropped.

Delivery queue
~~~~~~~~~~~~~~

Deliveries wait for the reassembler in a queue of two entries. The head is
the ``out_`` register set and a spare entry of the same width sits behind it.
A delivery that finds the head free or leaving goes to the head, otherwise to
the spare, and the spare moves to the head when the head is taken. Both cell
registers are behind clock gates. The spare lets a cell leave the reorder
buffer about one cell time earlier while the egress is busy. Its slot, and
with it the grant of the next cell, are then released sooner, which shortens
the grant loop of a source whose traffic arrives in bursts.

``read_advance_valid`` pulses in the cycle after each move of a read point,
whether by a forward, a read or a skipped loss. ``read_advance_lost`` goes
with it for a skipped loss while no later cell of that source is in the
window, because a later cell shows that the lost one was sent.
``cell_arrived`` pulses in the cycle after a cell is taken into the window,
with its source on ``read_advance_source``. A cell that is dropped does not
count, since a late copy may have left before the grants that were skipped.

Restart
~~~~~~~

A restart flag from source S clears the whole context of S in the cycle of
the event, which discards its unread cells, and sets ``restart_pending``.
The restart delivery (kind 2) is then sent in order with the cells of S, so a
cell read or forwarded before the flag is delivered ahead of it, and a cell
that arrives after the flag is written but waits behind it. A read point move
of S in the cycle of its flag gives no ``read_advance_valid``, since
``fip_grant`` clears the unread count of S in that cycle. Repeated flags
repeat the clearing and send one more restart delivery each, which the
reassembler ignores when no packet of S is open.

Reorder buffer
--------------

``fip_reorder_buffer`` holds 256 slots of 512 bits in two ``fip_sram_256x256``
macros, the upper half of each slot in ``u_high`` and the lower half in
``u_low``. Both macros see every access, and are clocked only in the cycles
of an access, through the clock gates of their wrappers. The slot address is
``{source, sequence[3:0]}``. Read data appears at the macro outputs one cycle
after the read and changes with the next access of any kind, so the reorder
captures it in that cycle.

Grant
-----

``fip_grant`` keeps, for each source, the last accepted request total, the
grant total and the number of granted cells not yet read. A request event is
used when it carries no restart flag, names the own port as request
destination, arrives outside the restart sequence and its source is not held
after a restart flag (below). Its total R is accepted when R minus the stored
total, modulo 32, is 1 to 15.

In every cycle outside the restart sequence, at most one grant is issued,
round-robin over the sources that have requests not yet granted and fewer than 15 unread
cells. The grant increments the grant total and the unread count of the
source, and ``grant_issue_valid`` pulses in the next cycle. The round-robin
pointer moves only on an issued grant. Each ``read_advance_valid`` pulse
decrements the unread count of its source, and it already counts in the grant
decision of its own cycle, so a source at 15 unread cells can be granted in
the cycle in which one of them is reported read. A restart flag from source S
clears all three values for S in the cycle of the event and no grant is
issued to S in that cycle. The three values of a source sit behind a clock gate of
its own, which opens in a cycle with a reset, an event from the source, a
read of its cells or the source eligible for a grant.

A restart flag from S also loads the hold count of S with 5, unless S is the
port's own number. A shared counter gives a tick every
``RESTART_QUIET_CYCLES``/4 cycles, rounded up (256, or 282 at the 1100 MHz
grade), and each tick lowers every count that is not zero. While the count of
S is not zero, S is held. Its request events are not used, ``restart_hold``
keeps its grant events out of ``fip_scheduler``, and ``fip_reorder`` drops
its cells without a count. The hold ends 4 to 5 ticks after the last flag,
which is no shorter than the quiet step of the restart of S and so no
shorter than a fabric round trip.

.. list-table:: State of each source
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``request_total``
     - 5
     - 0
     - last accepted request total
   * - ``grant_total``
     - 5
     - 0
     - grant total sent
   * - ``unread``
     - 4
     - 0
     - granted cells not yet read out, at most 15
   * - ``grant_unconfirmed``
     - 1
     - 0
     - a lost cell was skipped and no cell has been taken since
   * - ``grant_again``
     - 1
     - 0
     - the grant total is to be shown once more
   * - ``grant_new``
     - 1
     - 0
     - a new total of the source has not been sent yet
   * - ``hold_count``
     - 3
     - 0
     - ticks left of the hold after a restart flag

The grant field (``tx_grant_target``, ``tx_grant_count``) is registered, and
each transmit lane copies it one cycle later. ``field_sent`` is high in a cycle
in which a lane puts its copy into a header or idle block. The unit keeps its
own copy of the shown target (``shown_target``, ``shown_new``), and every
change of state that a sent value causes is made in the cycle of
``field_sent`` from that copy. A value that was shown and not sent changes
nothing.

A grant sets ``grant_new`` of its source. A new total may go ahead of the
rotation while ``ahead_allowed`` is set. It is cleared when a value holding a
new total is sent and set again once the rotation has moved on 16 times
since, a move being a sent rotation value whose source differs from
``rotate_last`` (``rotation_steps`` counts them). The field then shows, in
order of priority:

#. the new total that it shows already, while a new total may go ahead, so
   that the value stays until it is sent,
#. the source of this cycle's grant with its new total, while a new total may
   go ahead,
#. the lowest-numbered source with ``grant_new`` set, while a new total may
   go ahead,
#. the next source of the rotation,
#. the same target as before.

A new total may always go ahead when no source is in the rotation. The
rotation is round-robin over the sources with unread cells, requests not
yet granted or ``grant_again`` set, after ``rotate_last``, the source of the
last rotation value sent. A rotation value that is shown and not yet sent
stays while its source is active, so that a source that becomes active
behind it cannot step the rotation back. A granted source has unread cells, so it is in the
rotation until its cells are read, and a new total that may not go ahead
leaves when the rotation names its source. The rotation picks after
``rotate_last`` and after ``shown_target``, and the lowest waiting source with
and without the one just sent, are formed in parallel and chosen by
``field_sent``. The count is the target's total after this cycle's grant, so
a field never shows an older total than a grant already decided, and target
and count are loaded together. A sent value clears ``grant_new`` and
``grant_again`` of its source, except ``grant_new`` when a grant to that
source was issued in the cycle after the value was shown, since the sent
count does not hold it.

At most one new total that went ahead therefore falls between two namings of
a source by the rotation, which names every source in it within 16 moves. A
value stays in the lanes' copies for the cycle after it was sent, so a lane
that writes in that cycle sends it once more, and a lane whose plane is in
the lane choice's down set does not count (``field_sent`` in
:doc:`microarchitecture`).

``grant_unconfirmed`` is set by a ``read_advance_lost`` pulse of the source,
since the source may have missed the grant of that cell, and cleared by a
``cell_arrived`` pulse of the source and by a restart flag. ``grant_again`` is
set by a used request event whose total equals the stored one while the grant
total equals it too and ``grant_unconfirmed`` is set, and cleared by a restart
flag. An idle source whose lost cells were all followed by a cell taken into
the window repeats its request total without entering the rotation.

Reassembler
-----------

Normal operation
~~~~~~~~~~~~~~~~

The reassembler takes one delivery at a time and holds, for each source, an
open flag, a held flag and 8 residual bytes. A 56-byte cell that starts on a
beat boundary fills three beats and leaves its last 8 bytes as the residual
of its source. The next cell of that source begins with those 8 bytes and
fills four beats, so sources alternate between the two alignments and carry
3.5 beats a full cell. The first beat of a delivery is formed from the head
of the delivery queue in the cycle in which it is taken. The remaining beats,
at most three, are loaded into a 384-bit register and sent in the following
cycles, one a cycle, so a new delivery is taken in the cycle after the last
beat and the stream has no gap between cells.

A cell with the end flag has ``8 x held + length`` bytes to send. Its last
beat carries ``egr_pkt_eop`` and that total modulo 16 in ``egr_pkt_bytes``,
and the source is closed with no residual. ``egr_pkt_sop`` is set on the first
beat of a cell with the start flag. Beats of different sources interleave
only at cell boundaries.

.. list-table:: Action on a delivery of source S
   :header-rows: 1

   * - delivery
     - S closed
     - S open
   * - cell with start flag
     - open S, send its beats
     - error beat, close S, drop the cell
   * - cell without start flag
     - drop the cell
     - send its beats
   * - lost cell or restart (kind 1 or 2)
     - nothing
     - error beat, close S

An error beat has ``egr_pkt_eop`` and ``egr_pkt_error`` set. It carries the
residual of S in its first 8 bytes with a byte count of 8 when one is held,
and otherwise a byte count of 16. The rest of its data is not defined. A
dropped delivery, or one with no beat, is taken in one cycle.

A start cell inside an open packet cannot occur under the protocol. It ends
the open packet with an error beat and is dropped, and the cells after it are
dropped up to the next start cell. Taking it as the start of a new packet
would need two beats in one cycle, or a stall that makes ``in_ready`` depend
on the delivery, whereas ``in_ready`` now comes from registers alone.

Output
~~~~~~

The egress outputs come from registers. A skid register holds one beat behind
them, so ``egr_pkt_ready`` only selects what these two registers load and
never reaches the cell logic. Beats are formed while the skid register is
empty, and a beat formed while the output waits goes into the skid register.
``in_ready`` is high when the skid register is empty and no remaining beats
are held.

.. list-table:: Registers
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - ``open`` (16)
     - 0
     - a packet of the source has started and not ended
   * - ``held`` (16)
     - 0
     - the source holds 8 residual bytes
   * - ``residual`` (16 x 64)
     - none
     - residual bytes, one clock gate per source
   * - ``busy``, ``rest_index``, ``rest_last``
     - 0
     - remaining beats of the current cell
   * - ``rest_data`` (384)
     - none
     - beats 1 to 3 of the current cell, behind a clock gate
   * - ``skid_valid``
     - 0
     - the skid register holds a beat

Restart sequence
----------------

``fip_restart`` holds ``restart_flag`` and ``restart_quiet`` high from the
core reset. ``restart_flag`` falls after 2560 cycles out of reset, and
``steps_done`` is set at cycle 3584, the end of the quiet step. From release
1.4 ``restart_quiet`` falls in the cycle after the first one from cycle 3583
on in which ``restart_lanes_ready`` is high (every lane locked or marked down
by PLANE_DOWN), and at the latest at cycle 6656. The count runs on while
``restart_quiet`` is high and wraps at 4096, and the limit is the cycle after
it reaches 2559 again with ``steps_done`` set. It stops once
``restart_quiet`` has fallen, until the next core reset. At the 1100 MHz
grade the flag step is 2816 cycles, the quiet step 1127 and the limit 6912.
