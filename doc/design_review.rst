Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and a second review of the plan followed
(items S1 to S6). The table keeps each fault that was shown with a failing
case, the fix that the design carries, and the test or run that covers it.
The runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 40 cells wait for one destination and nothing bounds the cells
       requested and not granted. The 5-bit total aliases, the destination
       sees nothing pending and 32 cells stay queued for good.
     - serious
     - At most 15 cells requested and not yet granted per destination. The
       rest wait unrequested.
     - ``jumbo`` run: 161 cells to one destination with grants held back
   * - R2
     - One source streams while the egress stream is stalled. The window
       counted from the arrival head lets cell 16 land on unread cell 0.
     - serious
     - A read point per source. Grants stop at 15 cells granted and not yet
       read, and the window check starts at the read point.
     - ``backpressure`` run: the egress stalls for 150 cycles while one source streams
   * - R3
     - Idle blocks built in ``tx_clk`` carry no request or grant, so traffic
       never starts after reset.
     - serious
     - Idle blocks with request, grant and CRC-8 are built on the core side.
       The ``tx_clk`` side adds only markers and bare idle blocks.
     - every run starts from reset against peers that grant only requests they receive
   * - R4
     - Four cells end in one slot and the in-sequence one is merged last. With
       the reorder buffer write and read in its path it takes 18.5 cycles.
     - serious
     - An in-sequence cell that meets a free reassembler is forwarded from the
       reorder update stage.
     - ``latency`` run: four cells ending in one slot, the in-sequence one on each lane
   * - R5
     - At depth 8 with 4 words of skew, the elastic buffer overflows while the
       late marker is synchronized and decided.
     - serious
     - The elastic buffer drains every cycle into a core-clock deskew store of
       ``ELASTIC_DEPTH``/2 + 2 words.
     - ``lanes`` run: skew of ``ELASTIC_DEPTH``/2 words, ±100 ppm, a lane drifted out and back
   * - R6
     - A corrupted marker holds the other lanes for a whole frame, they
       overflow and frame k is paired with frame k+1.
     - serious
     - The hold is bounded by the deskew store. A lane whose marker is missing
       leaves the aligned set.
     - ``planes`` run (corrupted marker, planes down and up) and ``rx_resets`` run
   * - R7
     - A source's last cell is lost. With no later arrival there is no gap and
       no timer, and the next packet is the one dropped.
     - serious
     - The timer runs while granted cells are outstanding and the expected
       cell is missing. A start flag limits the drop to the lost packet.
     - ``loss`` run: the lost last cell of a source's last packet
   * - R8
     - A peer resets its core and restarts its sequence numbers at 0. Every
       cell falls outside the window and the flow stops for good.
     - serious
     - A restart flag in idle blocks for one frame, then a quiet period.
       Receivers clear that source's and that destination's state.
     - ``core_tx_resets`` and ``review`` runs
   * - R9
     - One source's 16-cell window covers 72 cycles at the required rate, but
       the request and grant loop is longer, and one stalled source blocks the
       others in the reassembler.
     - serious
     - Totals are used once the header CRC-8 passes. The loop is budgeted in
       the specification. The reassembler interleaves sources at cell
       boundaries.
     - ``workload`` and ``single`` runs
   * - R10
     - An early SRAM clock branch, 50 ps ahead at the fast corner, becomes 88
       to 99 ps at the slow corner, over the 80 ps skew limit.
     - serious
     - SRAM clock pins are balanced with the registers. Short paths into the
       SRAMs get delay cells.
     - clock report after the first clock tree
   * - R11
     - A 10% derate makes the SRAM reads look 100 ps faster at the slow corner
       than the kit's own slow-to-typical ratio gives.
     - minor
     - SRAM delays are derated late by 45% at the slow corner and 10% at the
       others, and their figures are marked as estimates.
     - slow-corner timing with the derate
   * - R12
     - A lost 56-byte end cell leaves the next packet's cells unrecognisable,
       so it is dropped too.
     - minor
     - A start flag in the header. The sequence number is 6 bits.
     - ``loss`` run: the lost 56-byte end cell
   * - R13
     - The kit's SRAM models OR a write into the old word, so a reused slot
       reads wrong in simulation.
     - minor
     - The project's own behavioural SRAM models.
     - every run, on the project's SRAM models; ``jumbo`` reuses all 512 buffer slots
   * - R14
     - The lane cell time of 9.94 ns left out the frame marker.
     - minor
     - 9.98 ns with the marker. The lane capacity of one cell per 2.49 cycles
       was already right.
     - none needed
   * - S1
     - A grant block is lost on a lane. The source is no longer a source with
       requests, so its total is never sent again and its cell is stranded.
     - serious
     - The grant field rotates over every source with granted cells not yet
       read or requests not yet granted. Once a lost cell of a source has
       been skipped with no later cell of it in the window, and until a cell
       of it is accepted, the field shows the source's grant total again
       when its request total arrives as a repeat while every cell of it is
       granted, so a lost grant is repeated also once the cells of the lost
       grant are declared lost (releases 1.6 and 1.7).
     - ``review`` run: the first two copies of every new grant to one peer
       are lost; ``loss`` run: grants while a source hears nothing
   * - S2
     - Grant total 11 is overtaken on another plane by 12 and read afterwards
       as 31 new grants.
     - serious
     - At most 15 outstanding each way. A difference of 16 to 31 is an old
       total and is ignored.
     - ``review`` run: one plane carries every total 25 ns late
   * - S3
     - Cells queued before a peer's restart keep their old sequence numbers
       and the pair never recovers.
     - serious
     - The sequence number is assigned at dequeue. A restart returns every
       queued cell for that destination to unrequested.
     - ``review`` run: 40 cells queued for a peer that restarts
   * - S4
     - Restart flags repeated for a frame clear state that is already in use
       again, and old cells in flight take new slots.
     - serious
     - The restarted port sends no cells and ignores received cells,
       requests and grants until a quiet period after its last flag.
     - ``review`` run: restart flags 50 ns late on one plane, both ways
   * - S5
     - The traffic manager pauses in mid-packet for longer than the loss
       timeout. The timer drops a healthy packet and the grant count goes
       negative.
     - serious
     - The timer runs only while granted cells are outstanding.
     - ``loss`` run: a packet paused mid-way for three timeouts
   * - S6
     - A cell forwarded to a free reassembler overtakes an earlier unread cell
       of the same source.
     - serious
     - A cell is forwarded only when it is at its source's read point and no
       reorder buffer read is in flight.
     - ``latency`` run with the egress stalling, and ``backpressure`` run

Release 1.1
-----------

Release 1.1 gates the clock of each SRAM with the macro's chip enable,
gates the quiet registers of the reorder, grant and control units, and gives
the control port's acknowledge a reset that asserts without the clock. Each
change was reviewed in the same way against the specification before it
landed, with the cases of an access in the cycle that a gate opens, a write
after reset, scan shift and capture through the gated clocks, the hold guard
at the SRAM inputs, every update behind a new enable, and each reset alone
in mid-traffic and at power-up. The table keeps the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The SRAM view charges 1.345 pJ on every clock edge whatever its chip
       enable is, 2.70 mW a macro. The gates remove about 15.6 mW of this,
       which alone meets the release's power target, while the logic's own
       power barely moves. The saving rests on a typical-only placeholder
       view, and the SRAM power used for IR drop does not change.
     - serious
     - The target stays as the release sets it, but every power figure is
       given in two parts, the SRAM views and the logic (``power_mw`` less
       ``macro_power_mw``), beside release 1.0's, and the SRAM part is
       marked as an estimate. The logic's own recovery is reported apart.
     - sign-off power check on the workload, ``runs/power_breakdown.rst``
   * - G2
     - The clocking document said that the gate drives the macro's clock pin
       and that the gate's enable check does not bind. An ``ICGx1`` alone
       would drive the 25 fF pin with a 357 ps slew at the slow corner, and
       the tree builder puts a ``BUFx12f`` behind each gate. The gate's setup
       check is then the tighter one (120.6 ps against 164.4 ps).
     - minor
     - The document describes the gate and its buffer as built and gives the
       gate's enable check as the one that binds.
     - clock report, sign-off slack and slew checks
   * - G3
     - The specification said that a macro with its enable low keeps its read
       data. The four-state models make the read data unknown after an idle
       edge. With the gate an idle cycle brings no edge, so the read data hold
       until the next access. No reader samples them outside the cycle after
       an access, so no function changes.
     - minor
     - The specification states the new behaviour and the readers' rule.
     - every testbench run on both model sets, four-state run after reset
   * - G4
     - The clock gates of the reorder contexts, the grant totals and the
       registers rest on enables that cover every update. With the
       reorder's term for a filled head slot removed, the head waits on a
       filled slot while the egress is stalled, and losses come about
       80 cycles late, yet every testbench run still passes.
     - minor
     - The enables were proved complete for any start state in one step
       against the RTL before the change (each gated register keeps its
       value whenever its enable is low), and a random run of old against
       new RTL showed no difference. The locked testbench cannot gain a
       test, so the surviving mutant of that term is listed in the
       testbench notes. From release 1.2 the proof is the project's own
       check, run by make on every gate, and it fails at the 16 context
       gates with that term removed.
     - mutant run (survivor listed), every testbench run on both RTLs,
       ``make gate_enables`` and ``make gate_enables_test``
   * - G5
     - A lint waiver on the grant unit's unused test enable stayed after
       the unit began to use it.
     - minor
     - The waiver is removed.
     - lint
   * - G6
     - The clocking document gave the gate count of release 1.0, and the
       reorder document said that every update "above" needs a term of the
       enable, where some are described below.
     - minor
     - Both are corrected.
     - document review
   * - G7
     - From an unknown power-up state the synchronous reset synchronizers
       leave every register free for up to three edges. In a gate-level run
       from a random start ``ctl_ack`` rose during the core reset (run m4,
       synthesized netlist, start 3), and 44 of 100 random starts of release
       1.0's netlist showed it.
     - serious
     - ``ctl_ack`` takes its reset from a synchronizer of its own that
       asserts asynchronously (the kit's set and clear flip-flop, three
       stages off the scan chains) and releases on the third edge.
     - gate-level runs from three random starts and all ones, on both
       netlists
   * - G8
     - Making every synchronizer assert asynchronously, the first fix tried,
       turned each synchronized reset into an asynchronous signal inside its
       own domain. A transmit reset that lands within 34 to 120 ps of a core
       edge clears a lane's input register but not its credit, and the lane
       stays closed until a core reset. ``ing_pkt_ready`` became an
       asynchronous output, and a core reset could send one malformed block.
       Sign-off's timer does not trace set and clear arcs, so none of this
       shows there.
     - serious
     - Only the acknowledge, an asynchronous output, takes the asynchronous
       reset. Every other register keeps the synchronous synchronizers of
       release 1.0.
     - the review's timing of the set and clear arcs on the layout of run
       a1, and a unit run of the transmit lane with the measured skew
   * - G9
     - The floorplan check counted the stages of the synchronizers whose
       names lack ``reset_sync`` as plain flip-flops and failed.
     - serious
     - The stages are found by their generate block, and any other
       flip-flop without a scan twin fails the check.
     - floorplan check in CI
   * - G10
     - A reset glitch shorter than a clock period now reaches the
       acknowledge's synchronizer, and three flip-flops leave the scan
       chains.
     - minor
     - The integration notes require glitch-free reset drivers and list the
       three flip-flops off the chains.
     - integration notes

Release 1.2
-----------

Release 1.2 adds AUTO_DOWN, made as a change in the metal and via masks on
release 1.1's layout. The specification change, the RTL patch in ``eco/``
and the plan of the change on the spares were reviewed before the layout was
changed, against the cases of a lock status that moves in mid-traffic while
PLANE_DOWN was meant to be static, a lock that falls and returns within a
cell, all four planes down, each reset alone with AUTO_DOWN set, the restart
sequence, a write in the cycle that a lock changes, scan shift and capture
through the new flip-flop, and the timing of the new gates beside the lane
choice. The equations of the change on the spares were worked through
against the patched RTL, and no fault was found there. Paths from the new
mask stay in ``core_clk``, and no exception or crossing scheme covers them.
The table keeps the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The frame lock advances only on received blocks. A plane whose PHY
       holds ``rx_valid<n>`` low or stops ``rx_clk<n>`` keeps its lane
       locked for ever (still locked 20 us later in a simulation of the
       lane alone), so AUTO_DOWN never acts and a quarter of the cells are
       still lost.
     - serious
     - A timeout on core cycles without a received word would need new
       logic in every lane, beyond the spares. The specification states the
       limit and requires the PHY to assert ``rx_rst<n>_n`` on loss of
       signal, which clears the lock at once. The integration notes repeat
       it.
     - specification (Automatic plane down), integration notes
   * - H2
     - The plan left the new flip-flop off the scan chains with its scan
       enable tied low. On the gated clock of the registers, which runs in
       shift, it would then take its functional input in every shift cycle
       from chain flip-flops, start unknown and feed the lane choice and the
       read data in capture, and the scan check would count a scan
       flip-flop that no chain reaches.
     - serious
     - The change stitches the flip-flop into the chain ahead of
       ``plane_down[2]``, which shares its gated clock, with its scan enable
       on that flip-flop's branch of the ``scan_en`` tree. Chain 3 is 3,012
       long.
     - scan shift simulation of the final netlist, sign-off shift timing
   * - H3
     - The specification gave at most two cells besides the last one still
       leaving on the lane after the lock falls. The 16-block transmit FIFO
       holds two more, and at line rate up to three earlier cells were
       still in the lane when a new one was taken.
     - minor
     - The specification gives at most three besides the last one.
     - specification, testbench AUTO_DOWN run
   * - H4
     - With all four lanes out of lock, no cell is sent until one locks
       again, which takes up to 5.1 us, longer than the loss timeout's
       reset value. The destinations then declare granted cells lost that
       the port still holds, and drop them when they come.
     - minor
     - The specification states it. It is the same with every PLANE_DOWN
       bit set.
     - specification
   * - H5
     - Release 1.1 did not reserve the upper bits of PLANE_DOWN, and
       software that writes ones there would set AUTO_DOWN on release 1.2.
     - minor
     - The specification tells software for release 1.1 to be checked
       before it runs on release 1.2.
     - specification

1100 MHz grade
--------------

The plan of the 1100 MHz grade (:doc:`speed_grade`) was reviewed before its
closure against the ratio of core to lane clocks (transmit FIFO fill and
credits, elastic buffer reads, the deskew window, and the restart and loss
timers counted in core cycles against fabric and lane times in ns),
synchronizer settling, the port budgets against the shorter period, the SRAM
access on the views' derated figures, the one-cycle reorder update, power and
IR drop, and the period-dependent checks of the testbench. The transmit
FIFO (refill in 4.0 to 6.1 ns of the 8.69 ns available), the elastic buffer
(a freed entry seen after 5.0 receive cycles against a depth of 6), the
deskew store, the synchronizers (about 750 ps of settling at SS, some 100
time constants of the kit's flip-flop), the port budgets (429 and 379 ps
cover the logic behind the stream ports), the SRAM read and write paths
(estimates on the typical-only views), the power target and the static IR
drop (about 0.55%) were found sound. The table keeps the faults that were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - LOSS_TIMEOUT at its reset value of 2048 core cycles is 1862 ns at
       the grade. In the testbench's round-trip case (planes at 466 to
       475 ns) a port's cells to its own number cross the fabric four times
       between grant and arrival, 2158 to 2381 core cycles. The cell is
       declared lost, counted in LOST_CELLS, and dropped when it arrives, so
       the ``core_tx_resets`` run fails at 0.909 ns. At 1.0 GHz the same
       cells used up to 1994 of the 2048 cycles.
     - serious
     - None in the RTL. The grade keeps release 1.2's function, and the
       testbench's ``control`` run checks the reset value. The case is
       outside the grade's conditions: its round trip of 950 ns is 1045
       core cycles against the limit of 1024 (J3). The grade's
       specification gives every fabric condition in ns at both clocks and
       tells software to set LOSS_TIMEOUT above the longest grant to
       arrival in core cycles of the faster clock. ``core_tx_resets`` stays a
       listed miss.
     - ``core_tx_resets`` at 0.909 ns (fails, listed), which passes down to
       0.9715 ns
   * - J2
     - A core reset clears the receive frame lock, and relock takes two
       markers, up to 5.09 us after the release. The restart sequence ends
       after 3584 core cycles, 3.26 us at the grade against 3.58 us at
       1.0 GHz, and the port then requests and grants before every lane is
       locked. A peer's grant that the port cannot hear times out at the
       peer (restart and timeout end 5.12 us after the release at the
       grade, 5.63 us at 1.0 GHz), and cells that peers send on a plane that
       is not yet locked are lost. Seen with seed 3 of ``core_tx_resets`` at
       0.909 ns, also with LOSS_TIMEOUT at 2400; the same seed passes at
       1.0 ns.
     - serious
     - None in release 1.3, since holding requests and grants until the
       lanes that are not marked down are locked is new logic in the
       restart unit, which would apply to both grades. Release 1.4 adds that
       wait in both grades (below, K1 to K8), and seed 3 loses no cell of a
       peer there.
     - ``core_tx_resets`` with seed 3 at 0.909 ns, run by hand (fails in
       release 1.3, loses no peer's cell in release 1.4)
   * - J3
     - The quiet period of 1024 core cycles is 931 ns at the grade. A peer's
       request sent just before the last restart flag reaches it arrives
       about 46 ns after the quiet period with planes at 475 ns, where it
       arrived 46 ns before it at 1.0 GHz, so the port grants cells that the
       peer no longer counts. The fabric round trip that the restart covers
       falls from about 1000 ns to about 906 ns.
     - serious
     - The grade's specification states the fabric round trip limit in ns
       at each clock. The testbench's round-trip case lies outside it at
       the grade, which is part of the listed miss of J1.
     - none isolates it, since J1 fails first
   * - J4
     - The one-cycle reorder update starts and ends in the same 16 context
       registers, so useful skew cannot help it, and at the grade's
       placement it had +1.05 ps with ideal clocks over 22 stages. The plan
       named only the scheduler and the SRAM writes, and its last resort, an
       RTL patch, cannot apply, since the update is fixed at one cycle.
     - serious
     - The plan names the reorder update as a critical group. A group that
       three implementation attempts miss stays in a pending row with its
       figure, and the RTL is not changed for it.
     - sign-off setup at SS, worst paths of the ``core_clk`` group
   * - J5
     - The testbench's half period of 0.4545 ns rounds to 0.455 ns at its
       1 ps precision, so it simulates 0.910 ns, and its figures divided by
       0.909 ns are 0.11% high.
     - minor
     - Stated in the run record. The error makes the throughput and latency
       figures slightly pessimistic and the timers slightly longer.
     - every bench log (``SIGNOFF clock core_clk 0.910000``)
   * - J6
     - Some testbench bounds assume 1.0 ns: the ``single`` run's guard of
       475 ns stands for the 1024-cycle quiet period (931 ns round trip at
       the grade), 16 ns of reset pulse and of reset grace stand for 16
       cycles, and every peer runs at the port's clock, so a mix of 1.0 GHz
       and 1100 MHz ports is not simulated. The ``grant_to_cell_cycles``
       figure leaves out a port's cells to itself, which are the slowest.
     - minor
     - None changes a result at the grade. Listed in the testbench notes.
     - testbench notes
   * - J7
     - Three derivations of the specification do not hold at the grade: the
       restart flags last 2327 ns, less than one frame of 2544 ns, the two
       receive cycles of the latency table are 2.73 core cycles, not 2.5,
       and the round trip of about 64 core cycles spent in the ports is
       58 ns.
     - serious for the flags, minor for the rest. It was graded minor in
       release 1.3's review, but the specification derives the flag step
       from one frame, and a derivation that fails at a grade is a fault of
       that grade.
     - :doc:`speed_grade` gives each figure at the grade. The latency budget
       becomes 15.7 cycles against 18. From release 1.4 the grade counts
       2816 flag cycles (2560 ns) and 1127 quiet cycles (1024 ns), so both
       steps keep their times at both clocks.
     - ``latency`` run at 0.909 ns (13.63 cycles)

Release 1.4
-----------

Release 1.4 makes the restart sequence wait for the receive lanes' lock
(J2), on release 1.2's layout in the metal and via masks and on the
1100 MHz grade in a new layout. The specification change, the RTL patch in
``eco/``, the grade's step lengths and the plan of the change on the spares
were reviewed before the layout was changed, against the cases of both ports
of a pair restarting at once, a lane that locks and loses lock again during
the wait, PLANE_DOWN and AUTO_DOWN written around the wait, lane, transmit
and core resets during the wait, the peers' request, grant and loss timers
while the port waits longer than before, restart flags acted on more than
once, and scan shift through the new flip-flop. The equations of the change
on the spares were worked through against the patched RTL and found equal.
Both ports of a pair restarting at once end their waits independently, no
peer timer runs for a port during its wait, and repeated restart flags and
the grade's flag step (2559.7 ns against the longest frame of 2545.9 ns)
were found sound. K3 and K4 were found in the same review and lie in the
restart sequence as it has been since release 1.0. The table keeps the
faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - With the wait unbounded, a plane that fails with its PHY holding
       ``rx_rst<n>_n`` low keeps a port in its restart sequence after a core
       reset until software marks the plane down. Software written for
       earlier releases never does, so the port never sends again, its
       ingress stream stops once the cell buffer is full, and peers that
       send mostly to it fill their own buffers.
     - serious
     - The wait ends at the latest 6656 cycles after the release (6.66 us,
       6.28 us at the grade), when the restart count, which runs on through
       the wait, reaches the end of the flag step again. The lane then
       behaves as in earlier releases. Two spares more (NOR2, INV), and an
       AOI22 in place of a NAND2.
     - ``control`` run: a dead plane and no PLANE_DOWN write, the wait ends
       at the limit. ``planes``: marking both dead planes down ends it
       earlier
   * - K2
     - A first plan counted every lane out of lock as down while AUTO_DOWN
       was set. Every lane is out of lock after a core reset, so software
       that writes AUTO_DOWN in its first accesses ended the wait at once,
       and cells that peers sent on a plane whose lane locked after 3.58 us
       were lost as in J2.
     - serious
     - AUTO_DOWN does not act on the wait, and the limit of K1 ends it for a
       dead plane. The AO21 of the ready term keeps its OR input on the tie
       net.
     - ``control`` run: AUTO_DOWN set, cleared and set again during the
       wait, which runs on to the limit
   * - K3
     - SOURCE resets to 0 and the restart flag is set from the release, so
       the first idle blocks after a core reset carry the flag with source
       0 until software's SOURCE write takes effect, some cycles later.
       Every port that hears them clears its state for port 0, whose own
       cells and grants are then dropped or misread until loss timers
       expire. The testbench's fabric passes on only the flags whose source
       equals the port's SOURCE, so it cannot show this.
     - serious
     - None in this release. Holding the flags until SOURCE is written is
       new logic in the restart count's next state, which 1.4 leaves as it
       is, and changes when the sequence starts. The integration notes
       state the effect on port 0, and the open points list it.
     - none, listed
   * - K4
     - When ``tx_rst_n`` is released after the flag step has ended, or
       within a frame of its end if the far end must relock, no restart flag
       reaches the peers, which keep their state for the port while it
       restarts its sequence numbers and totals.
     - serious
     - None in the RTL. The specification and the integration notes require
       ``tx_rst_n`` to be released no later than ``core_rst_n`` whenever
       both are asserted.
     - none, listed
   * - K5
     - The grade's quiet step of 1127 cycles (1024.4 ns) covers a fabric
       round trip of 1024 ns only with no latency in the two ports. About
       28 ns of port latency leave about 996 ns of fabric round trip, at
       both clocks.
     - minor
     - The specification states the round-trip limit with the ports' own
       latency included.
     - specification
   * - K6
     - The lock bit follows ``rx_rst<n>_n`` by three to four cycles, so a
       lane reset in the last cycles of step 2 can end the sequence with the
       lane in reset. The relock bound holds only for a lane released with
       the core and with no marker missed, and the counts 2560, 1024 and
       3584 hold only at 1.0 GHz.
     - minor
     - The specification states what counts (the lock bit), the bound's
       conditions, the frame that each missed marker adds, and each grade's
       counts.
     - specification
   * - K7
     - The egress page, the grade's page, the sizes table and the
       integration notes still gave release 1.2's restart sequence.
     - minor
     - Updated with the release.
     - documents
   * - K8
     - The new flip-flop must take the chain's scan enable, not the tie net,
       or every flip-flop behind it shifts the next-state gate's value (as
       H2). The chain that takes it grows by one and changes its inversion.
     - minor
     - The edit script takes the scan enable and the clock leaf of the
       register that it precedes on the chain. The integration notes give
       the chains' new lengths and inversions.
     - scan shift simulation of the change's final netlist

Release 1.5
-----------

Release 1.5 starts the restart sequence once SOURCE is written and the
transmit side is out of reset, and resets LOSS_TIMEOUT to 4096, on release
1.4's layouts of both grades in the metal and via masks. The specification
change, the RTL patch in ``eco/``, and the plan of the change on the spares
were reviewed against both ports of a pair restarting at once with SOURCE
written at different times, SOURCE written twice or with another port's
number, ``tx_rst_n`` asserted and released at each step, a core reset while
the port waits for SOURCE, the peers' loss and grant timers during the wait,
the new LOSS_TIMEOUT against a real lost cell and against software that
writes its own value, PLANE_DOWN and AUTO_DOWN around the start, and scan
shift through the new flip-flops and the new register loaded from the
control port. The cases were worked by hand and then run in simulation on the
patched RTL. Two ports restarting at once start and end independently, a
core reset in step 1 clears the SOURCE write, PLANE_DOWN and AUTO_DOWN do not
act on the start, the new register takes the control port's qualified write
as SOURCE does, step 2 outlasts a plane's relock after a transmit reset of
two frames by 15 to 19 blocks, and the plan's equations were found equal to
the patched RTL. K3 is fixed by the start on the SOURCE write (L2 gives its
limit) and K4 by the start on the transmit side's release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A first plan cleared the restart flag at its count during step 1 and
       set it again only at the start. The transmit lanes register the flag
       one cycle before they write, so after a start later than 2560 cycles
       the first idle block of each lane carried no flag but request and
       grant totals of 0 for port 0, which port 0 takes as up to 15 new
       requests or grants.
     - serious
     - The flag stays set until the start, so the first block carries it.
       On the spares the flag's AO21 takes ``started``'s inverse, with no
       new cell.
     - testbench: every idle block from the start to the end of step 2
       carries the flag, in runs with a late SOURCE write and a transmit
       reset in step 3
   * - L2
     - The bound of 3584 cycles makes the SOURCE write a deadline. Software
       that writes SOURCE 3700 cycles after the release lets the sequence
       start with source 0, and every peer clears its state for port 0, as
       in K3. In the first plan a write after the start had no effect, so
       the peers also kept their state for the port itself.
     - serious
     - A SOURCE write during steps 2 to 4 starts the sequence again with the
       written value. The deadline and its cost to port 0 are stated in the
       specification and the integration notes, and port number 0 goes to a
       port whose software may miss it. A longer bound needs a longer count
       than the spares can carry.
     - testbench: a port whose software never writes SOURCE, and a SOURCE
       write during step 2
   * - L3
     - With LOSS_TIMEOUT at 4096 the cells lost in one window are declared
       one after the other, 4.1 us apart, so release 1.4's ``rx_resets`` and
       ``planes`` runs miss their delivery bounds of 15 us and 20 us, which
       pass at 2048.
     - serious
     - The specification states the serial cost. The testbench runs
       ``control`` and ``core_tx_resets`` at the reset value and writes
       2048 in its other runs, the operating point of their delivery
       bounds. A reset value for each grade near its bound (3072 and 3584)
       would cut the cost by a quarter and an eighth, but leaves less than
       the quarter of margin that the value must keep.
     - testbench notes (changed lines), ``control``, ``core_tx_resets``
   * - L4
     - The change came without its testbench patch, and release 1.4's
       testbench fails three of its runs on it (LOSS_TIMEOUT's value, the
       restart's start and the bounds of L3).
     - serious
     - ``eco/restart_source_tb.patch``.
     - the bench runs of both grades
   * - L5
     - The Resets table still required ``tx_rst_n`` to be released no later
       than ``core_rst_n``. The rule is replaced by a minimum length of the
       transmit reset. Software of release 1.4 sees STATUS bit 8 high for up
       to 10,240 cycles on a port 0 that never writes SOURCE, and
       LOSS_TIMEOUT reading 4096.
     - minor
     - The Resets table, the integration notes and the scan chains' lengths
       and inversions are updated.
     - documents
   * - L6
     - The derivation of LOSS_TIMEOUT took one cell per 2.5 cycles at both
       clocks, but the grade's lanes take 2.74, which gives 2956 cycles and
       39% of margin at the grade, not 2898 and 41%.
     - minor
     - Corrected, with the threshold of each grade in the register table.
     - documents
   * - L7
     - A port 0 on the bound grants nothing for 7168 to 10,240 cycles after
       the release. A peer that sends a quarter of its traffic to it fills
       its 512-cell buffer in 9216 cycles and stalls its ingress.
     - minor
     - None beyond L2's deadline, which software that writes SOURCE keeps.
     - specification
   * - L8
     - The plan loaded ``tx_enable`` from the next value of the transmit
       reset's synchronizer in the core, so that the lanes would follow
       ``tx_ready`` in the same cycle. That next value is the synchronizer's
       second stage, which then fed a flip-flop beside the third, and a
       metastable second stage could reach the lanes' reset directly. The
       review did not read the new loads of the synchronizers, and sign-off's
       crossing check failed on the first full run of the change (run s8).
     - serious
     - ``tx_enable`` takes the synchronizer's last stage, so the lanes' core
       side enters a transmit reset a cycle after ``tx_ready`` falls and
       leaves it with ``started`` as before. On the layouts the last stage
       moves to a spare among the restart's registers, fed by the second
       stage alone through a buffer and 131 um of wire at 1.0 GHz (167 um at
       1100 MHz), which the settling time of the second stage loses. The
       flip-flop that held the last stage becomes ``tx_enable`` and keeps
       driving the lanes (L9).
     - sign-off crossings, both grades; the bench's transmit reset cases
   * - L9
     - At 1100 MHz every core clock leaf near the transmit reset's
       synchronizer has wires above M4, which a metal-only change can not
       route again. A spare beside the synchronizer was clocked from a leaf
       127 um away, and its clock arrived 91.1 ps after the SRAMs' clock
       pins at SS, over the skew limit of 80 ps (own clock report, run s8).
       A spare 125 um away with a near leaf launched the lanes' clock gate
       enables 36 ps late.
     - serious
     - The synchronizer's own last flip-flop becomes ``tx_enable``, with its
       clock and its loads unchanged, and the new last stage sits among the
       restart's registers, which read it.
     - own clock report and sign-off slack on both layouts
Release 1.6
-----------

Release 1.6 mends six faults of release 1.5 that were found at the ports of
both grades (the header's source, the deskew's membership, grants declared
lost, fields overtaken by a peer's restart flags, the transmit FIFOs cleared
on one side, and cells dropped after a PLANE_DOWN clear), and lays both
grades out again. The mended RTL and the changed pages were reviewed against
the faults' inputs and around them: lanes drifting across the edge of the
window in both directions with one block of frame-length jitter, a silent
lane in and out of the set, a lane rejoining, PLANE_DOWN set at seven points
around a marker's hold, the repeated grant against the window, the loss
timer and restart flags, the hold's bound against the plane delay
difference and both ports restarting together, the transmit lanes around a
SOURCE write in each step, and cells that span a PLANE_DOWN set or clear.
The deskew cases were run on a unit testbench of ``fip_deskew`` at depths 6
and 12 with four lanes at their own phases, and the others were worked by
hand from the RTL. The grant repeat stays inside the window and cannot
starve a source, two ports restarting together end their holds
independently, the FIFOs are cleared only by the two resets, both sides
seeing each, and the header's CRC-8 covers the substituted source.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With one block of frame-length jitter, a late member kept the early
       lanes' stores full before their markers, so a member whose frame was a
       block longer could not pop its last word before its marker when a full
       store forced the release. The release kept only the waiting lanes, the
       on-time lane left and the late one stayed (lane 0 drifting 0.75 block a
       frame: set 1100 at depth 6 and 1101 at depth 12, ALIGN_LOSSES counting
       the on-time lane).
     - serious
     - Each lane counts the words since its marker. Once a member whose
       marker came ``ELASTIC_DEPTH``/2 + 1 words ago will have a full store,
       the members with neither a word nor a marker leave at once, and the
       others pop on.
     - unit testbench, 440 runs at depths 6 and 12; ``lanes`` run
   * - M2
     - A lane held about 5.7 words behind the others, outside the set,
       joined at every group release and left two cycles later, because the
       crossing delayed its first word after the marker by a cycle while the
       members' stores were full. ALIGN_LOSSES rose by one a frame (23 in 30
       frames), and the issue's drifting lane was counted twice.
     - minor
     - A lane outside the set does not join at a release after which a
       waiting lane's store would be full, and the set waits for it at the
       next marker.
     - unit testbench; ``lanes`` run, the drifting lane
   * - M3
     - With lanes 1 to 3 ten words behind lane 0, lane 0 was the set's only
       member. When its ``rx_clk`` stopped with the lane still locked, it
       never left, since a silent lane never overflows, and the other lanes
       never formed a set, since every release waited for lane 0.
     - minor
     - A lane outside the set that runs out at its marker twice with no
       release between marks the lanes without a word as silent until a
       block arrives for them. Members among them leave, and no release
       waits for them.
     - unit testbench; ``lanes`` run, the stopped lane clock
   * - M4
     - A lane outside the set is judged ahead of the set only if a member
       waits at its marker in the cycle of its lone release. A lane ten words
       early, coming back after a PLANE_DOWN clear, is judged behind, and the
       set then waits for it at every marker until a store runs out (235 held
       cycles in 30 frames against 30).
     - minor
     - None in this release. The wait costs latency once a frame, which the
       interface now states, and loses no cell.
     - unit testbench
   * - M5
     - A cell that a peer S sent before its reset and that a slower plane
       delivered after S's first flag entered S's cleared reorder window. The
       review expected it to take the slot of S's new cell of that number
       after the restart. Every later flag of S clears the window again,
       though, and the plane delay limit keeps such a cell ahead of S's last
       flag, so only a cell at S's read point is affected: it is delivered as
       S's data, as if it had arrived before the flag.
     - minor
     - ``fip_reorder`` drops a held source's cells without a count. S sends
       the port no cell during the hold, since its requests are held and it
       gets no grant.
     - ``review`` run, the peer restart case, whose first packet after the
       restart must arrive whole; it passes with and without the drop
   * - M6
     - The hold could ignore a restarted peer's first grants for up to 512
       cycles (565 at the grade) after its quiet step, which adds to the
       time from a grant to its cell.
     - minor
     - None needed for the loss timeout: a peer's cell then takes at most
       one round trip, the backlog, a repeat and the hold (2176 cycles),
       below the 2688 that a port's own cells set, and own flags start no
       hold. The hold's tick was made a quarter of the quiet step, so the
       extra wait is at most 256 cycles (282).
     - documents
   * - M7
     - After a SOURCE write during steps 2 to 4 up to three idle blocks that a
       lane wrote before the access leave with the old value, where the
       interface spoke of bare idle blocks for a cycle.
     - minor
     - The interface says so. Peers clear the old number's state anyway.
     - ``core_tx_resets`` run, the SOURCE write during the restart

Release 1.7
-----------

Release 1.7 limits the grant repeat of release 1.6 to sources that may have
missed a grant, and lays both grades out again. The changed ``fip_grant``
and ``fip_reorder`` and their pages were reviewed against a source that
hears nothing for longer than LOSS_TIMEOUT, a source whose last cell is
corrupted before it goes idle, late cells before and after the read point
passes them, a held source, restart flags of the source and of the port,
the port's own number, a LOSS_TIMEOUT shorter than a grant's way out,
copies of one cell, a full window, events replaced in the merge and full
load. The cases were worked from the RTL and run in the testbench with
probes on the grant field and the lanes. A restart flag clears the new
state first, a held source neither clears nor sets it, and the two new
pulses never fall in one cycle, because a read is never issued in the
cycle of a cell.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A cell of port 3 is delayed in the fabric by 17 timeouts, and port 3
       then hears nothing while it requests 15 cells, which the port grants
       and declares lost. The late cell arrives behind the read point, is
       dropped, and cleared the doubt of port 3, so its repeated request
       total no longer brought the grant back and port 3 stayed with 16
       cells requested and one granted.
     - serious
     - Only a cell accepted into the window clears the doubt, because a
       cell behind the read point may have left before the skipped grants.
     - ``loss`` run, the held cell of port 3 before the source that hears
       nothing
   * - N2
     - A lost middle, first or end cell whose later cells had already
       arrived set the doubt when the read point skipped it, although those
       cells show that the lost one was sent. In the ``loss`` run six
       sources stayed in the rotation for 7.8 us, each shown more than 400
       times.
     - minor
     - A skip does not set the doubt while a later cell of the source is in
       the window.
     - a probe on the ``loss`` run: one source left in doubt, the one whose
       last cell was lost
   * - N3
     - An idle source whose last cell was corrupted in the fabric stays in
       doubt until its next accepted cell and is shown at each of its
       repeats. With every idle peer in that state one flow alone runs at
       4.681 cycles per cell, as in release 1.6.
     - minor
     - None: such a loss cannot be told apart from a source that missed the
       grant, whose repeat the doubt keeps. From release 1.8 a new total goes
       ahead of such sources.
     - ``single`` run, the trials with flagged peers of release 1.8
   * - N4
     - At full load the grant field moves every cycle, while the lanes take
       it into a header or idle block about once in 2.5 cycles. A new total
       then waits until a lane takes the field in a cycle in which it names
       that source. From a grant to the first lane that carries it, the
       ``workload`` run gave 35 cycles on average and 378 at worst at
       1.0 GHz, the same as release 1.6, and 39 and 272 at the grade. The
       interface's 40 cycles for one repeat at full load is that average,
       not a bound.
     - minor
     - Release 1.8 moves both fields on only by values that a lane has put
       into a block, and bounds the rotation (P1 to P5).
     - ``jumbo`` run, the full-load case of release 1.8


Release 1.8
-----------

Release 1.8 moves the request and grant fields on only by values that a
transmit lane has put into a header or idle block. The changed
``fip_grant``, ``fip_scheduler``, ``fip_tx_lane`` and ``fip_port`` were
reviewed twice against the rule of the interface, first in a form in which
new totals and the rotation took turns and then in the released form. The
cases were worked from the RTL, run in a unit testbench of ``fip_grant``
with 16 sources and takes once per cell time, and run in the testbench with
probes on the fields, the lanes and the pins. The reviews found that no
decided total is lost between the field and the lanes, that a total sent
ahead of the port's count falls only within a restart of its source, which
ignores it, and that a restart flag, a held source, the port's own number
and reset need no further case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Blocks on a lane whose plane is down for the cells that the port
       sends moved the fields on, while the lanes that carry cells took them
       only once a cell time. In the ``planes`` run source 8's new total left
       only on the two dead lanes, and the live lanes first named source 8
       1079 cycles after the grant.
     - serious
     - Only lanes outside the lane choice's down set count as sending.
     - ``planes`` and ``control`` runs with a probe on the live lanes:
       longest gap 328 cycles in the first form, within the bound since
   * - P2
     - The first bound of 32 values at one per cell time left out the value
       before the first: 33 cell times and a frame's end, 328 ns.
     - minor
     - The figures are derived again for the released rule.
     - unit testbench of ``fip_grant``
   * - P3
     - At full load grants come about four a cell time and new totals
       queued behind one another, waiting up to 329 cycles, so "a new total
       leaves in the first or second value" held only for a lone grant, and
       a lost first field needed two rotations.
     - minor
     - A new total goes ahead only once the rotation has moved on 16 times
       since the last one that went ahead, and otherwise leaves with its
       source's turn in the rotation, so the first field and one repeat fall
       within 35 values (Q2).
     - unit testbench; ``jumbo`` run
   * - P4
     - Two values are in flight between the choice and a block, so with
       takes in consecutive cycles two different new totals could be sent
       one after the other, and a source waited up to 58 values.
     - minor
     - A new total that is shown stays until it is sent while a new total
       may go ahead.
     - unit testbench
   * - P5
     - ``field_take`` could be high for one cycle while the FIFO's write
       side was already in reset.
     - minor
     - ``field_take`` is gated by the write side's reset. Blocks that a
       transmit reset discards were counted as sent and come round again
       in the rotations.
     - ``core_tx_resets`` run
   * - P6
     - The first form's path into ``tx_grant_count`` formed the waiting
       pick after the late ``field_sent``, 42 ps worse than release 1.7 in
       synthesis.
     - minor
     - Both waiting picks are formed ahead and chosen by ``field_sent``.
     - sign-off's slack check at both grades
   * - Q1
     - With takes in two consecutive cycles and a source becoming active
       between ``rotate_last`` and the rotation value shown, the field was
       picked again from ``rotate_last`` while the shown value was on its
       way, and the sent order ran 12, 14, 13, 14, 15. In a unit testbench
       with 16 sources, 15 of 75 runs named a source 18 to 21 values apart.
     - minor
     - A rotation value that is shown and not yet sent stays while its
       source is active, in ``fip_grant`` and in the request field of
       ``fip_scheduler``.
     - unit testbench, 75 runs within 17 values
   * - Q2
     - The value on its way when a grant is decided can name the granted
       source with its older total, so the source waits for the rotation to
       come round: 18 values to the first field with the new total and 35
       to its repeat, one core cycle more than claimed.
     - minor
     - The interface states 18 and 35 values and counts the cycle in the
       longest time from a grant to its cell.
     - unit testbench
