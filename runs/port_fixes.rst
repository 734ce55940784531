Six faults of release 1.5, release 1.6
======================================

Release 1.5 had six faults at the ports of both grades, shown with legal
input at 1.0 GHz (``ELASTIC_DEPTH`` 6 and 12) and at the 1100 MHz grade. Each
is mended at its cause in the RTL, each has a case in the testbench patch
``eco/port_fixes_tb.patch`` that fails on release 1.5 and passes on release
1.6, and both grades are laid out again from the mended RTL in release 1.1's
outline, pins and floorplan. The RTL patches of releases 1.2, 1.4 and 1.5
are applied in ``rtl/``, and the changes on the final layouts of releases
1.2 to 1.5 run from tag v1.5 (commit 367bb67).

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - fault
     - cause
     - mend
   * - header source
     - The segmenter wrote the port's number into the stored header when it
       cut the cell, and the lane's header completion replaced sequence
       number, request, grant and CRC-8 but not the source. A cell queued
       before a SOURCE write left with the old number, source 0 after a
       reset.
     - The lane takes the source from its registered carried fields, as the
       idle blocks do, and the CRC-8 covers it. The segmenter's source
       register is gone.
   * - deskew membership
     - ``settle()`` took out of the set the member whose store was full and
       received a word while another had none, which is the early lane.
       A lone release of a lane behind the set also set ``passed``, so the
       set never waited for that lane again.
     - The members without a word leave, and a lone release sets ``passed``
       only while a member waits at its marker. A review of the mend found
       four more faults (design review M1 to M4), of which M1 to M3 are
       mended: a lane joins only where no released store will be full, a
       member with neither word nor marker leaves once an on-time member's
       store fills ``ELASTIC_DEPTH``/2 + 1 words after its marker, and a lone
       silent member leaves.
   * - grants declared lost
     - The grant field rotated over sources with granted cells not read or
       requests not granted, and dropped a source once its cells declared
       lost were read out, although nothing showed that it had heard the
       grant.
     - A request total that arrives as a repeat while the port has granted
       all of it sets ``grant_again``, which keeps the source in the rotation
       until the field shows it.
   * - fields overtaken by a restart
     - After a peer's first restart flag, the scheduler and ``fip_grant``
       took the peer's grant and request totals that a slower plane
       delivered after the flags as new ones.
     - A hold count per source, loaded by each flag and lowered by a tick
       of a quarter of the quiet step, ignores the peer's fields and cells
       until 1025 to 1280 cycles after its last flag (1129 to 1410 at the
       grade). The port's own flags start no hold.
   * - transmit FIFOs cleared on one side
     - ``tx_enable``, which falls for a cycle at a SOURCE write during the
       restart, drove each lane's ``tx_reset_core_n`` and cleared the FIFO's
       write side alone, so its read side replayed up to 31 stale entries.
     - ``tx_enable`` only holds the lanes' core side, and the FIFOs are
       cleared by the two raw resets alone, each side seeing both.
   * - cells dropped after a PLANE_DOWN clear
     - The receive cell unit was held in reset while its plane was down, so
       after the clear it took no header until the next control block.
     - The framing runs on, and only cells with a block received while the
       bit is set and fields received then are dropped.

The cases
---------

``eco/port_fixes_tb.patch`` appends one case for each fault to the twelve
runs, since sign-off takes at most twelve. Each case sets up its own port
number, plane delays and LOSS_TIMEOUT after the run's earlier tasks. Run z1
gave each case alone on release 1.5's RTL, run z3 the twelve runs on
release 1.6's RTL (runs b16d and b16dg of sign-off's bench check).

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - fault
     - run
     - first failure on release 1.5 (1.0 ns and 0.91 ns)
     - release 1.6
   * - header source
     - ``control``
     - ``transmit lane 0: cell 0->2 seq 0 ... SOURCE is 7``
     - passes
   * - deskew, lane drifting late
     - ``lanes``
     - ``lane 0 3.83 words behind lanes 1 to 3: STATUS is 07f, expected 0FF
       or 0EF``
     - passes
   * - deskew, lane clock stopped
     - ``lanes``
     - ``STATUS is 04f, expected 0BF, lane 2 alone out of the aligned set``,
       then ``ALIGN_LOSSES is 3, expected 1``
     - passes
   * - grants declared lost
     - ``loss``
     - ``packet 15 from 3 to 15, 112 bytes not delivered ... 15 cells
       requested and 0 granted``
     - passes
   * - fields overtaken by a restart
     - ``review``
     - ``the port sent 5 cells to port 6 during its restart`` and ``9 grant
       fields with a nonzero total named port 6 during its restart`` (8 and
       13 at 0.91 ns)
     - passes
   * - transmit FIFOs cleared on one side
     - ``core_tx_resets``
     - ``transmit lane 0 sends a restart flag of source 10 ... 2915.8 ns
       after the core reset``, then the RTL's ``fifo_underrun`` assertion
     - passes
   * - cells dropped after a PLANE_DOWN clear
     - ``planes``
     - ``14 of the 14 cells that reached lane 1 after PLANE_DOWN bit 1 was
       cleared were not delivered``
     - passes

On the first mended RTL (run z2) four cases failed, three of them on the
cases' own expectations, which were corrected to what the interface says:

* ``header_source`` waited for a done time that only the port's egress sets,
  so a packet to a peer could never pass. It now counts a packet as
  delivered once its peer has read and matched every cell, and case a also
  requires that the destination took a restart flag of source 7 first.
* the peer restart case opened its window 60 ns after the peer's reset. At
  0.91 ns one grant field left 63 ns after the first flag reached the pins,
  but 89 ns before the port took any flag, since the merge let a newer event
  of each lane replace the first six flags. The window now starts at the
  first flag at the pins plus the receive and transmit latencies that the
  receive lanes and transmit pages give, and the planes repeat no other
  totals until then. The interface says that the hold starts at the first
  flag that the port takes.
* ``plane_clear`` waited one loss timeout after each burst, while each cell
  dropped ahead of a cell after the clear takes one of its own, and it took
  a cell that left the pins just before the clear as surely lost, though the
  elastic buffer and deskew bring it to the receive cell unit after the
  clear. It waits two timeouts, and such a cell is in doubt.
* the drifting lane was counted twice in ALIGN_LOSSES, an RTL fault (design
  review M2), mended in the deskew.

``core_tx_resets`` failed at 1.0 ns on the mended RTL because its round-trip
phase picked no packet to the port's own number at random, so it measured
nothing. The phase now queues two such packets.

The review of the mends
-----------------------

A review of the mended RTL (design review M1 to M7) ran the deskew on a unit
testbench of ``fip_deskew`` with four lanes at their own phases and
frame-length jitter, and worked the rest by hand. It found an on-time lane
leaving with jitter (M1, serious), a lane joining and leaving two cycles later
(M2), a lone silent member (M3) and a lane ahead of the set judged behind
(M4), and for the restart a stale cell in the cleared window (M5), the hold
against the loss timeout (M6) and old idle blocks after a SOURCE write (M7).
M1 to M3 were mended in the deskew: a sweep of 440 unit runs at depths 6 and
12 failed 27 times before and never after, with no word lost. M5's serious
case needs a stale cell after the peer's last flag, which the plane delay
limit rules out, and the reorder now drops a held source's cells. M4 is
left.

The layouts
-----------

Both grades are laid out anew from ``rtl/`` with the flow of release 1.1,
in its outline of 629 rows of 6281 sites, which the Makefile now fixes for
every netlist. Release 1.5's RTL from ``rtl/`` closed at +45.5 ps at
1.0 GHz and +34.0 ps at the grade after the ECO round (run x1), the first
mended RTL at +39.5 and +25.7 (x2), and release 1.6's RTL at +52.7 and
+45.2 (x3), with no overflow beyond 17 tracks after global routing and no
violation after detailed routing. The trees, SRAM hold repairs and spare
cells are the flow's own, and no setting was changed for release 1.6.

Run s11, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit d09f7e2, built the layouts of x3 in 8 minutes. The grade's own clock
report then failed::

    FAIL  core_clk/slow/skew: 81.3 ps (limit 80) over 21805 sinks, 8 SRAM, from 186.7 at
          u_reorder_buffer.u_low.u_macro/clk to 268.0 at g_tx_lane[0].u_tx_lane.u_fifo.g_entry[3].word[50]$_DFF_P_/CLK
    note  core_clk/slow/sram: SRAM clock pins 186.7 to 238.4 ps, registers 234.1 to 268.0 ps

The tree had put the reorder buffer's low SRAM behind an early leaf: at the
tree stage's estimate its clock pin came 70.6 ps before the latest register,
and routing took another 27 ps from it. The 1.0 GHz layout read 52.8 ps.
The tree stage now measures every SRAM clock pin against the latest
``core_clk`` register at the slow corner and puts a buffer in front of a pin
more than 60 ps early, which leaves 20 ps for routing. At the grade one
buffer moved that pin from 213.5 to 253.4 ps, and the routed layout read
64.7 ps at SS and 43.7 ps at FF, with +38.6 ps of setup after the ECO round
(x4). At 1.0 GHz no pin is outside the window and the tree stage's database
is the same byte for byte. The 1.0 GHz sign-off of s11 had passed every
check that it reached (26, from lock to drc) when s11 was stopped for the
next run.

Run s12, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ef9f4db, built both layouts in 6 minutes. The 1.0 GHz final DEF is
the same as s11's, and both sign-offs passed: SIGNOFF PASS with 29 checks at
1.0 GHz and 30 at the grade, whose frozen check holds it to the 1.0 GHz
outline, pins and pin order. Every own check passed on both layouts
(``runs/signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.5, 1.0 GHz (s10)
     - release 1.6, 1.0 GHz (s12)
     - release 1.6, 1100 MHz (s12)
   * - setup at SS, func
     - +14.6 ps
     - +63.3 ps
     - +45.6 ps (release 1.5: +21.8)
   * - hold at FF
     - +3.7 ps
     - +2.8 ps
     - +6.6 ps (+6.3)
   * - core_clk skew at SS, own report
     - 58.0 ps
     - 52.8 ps
     - 64.7 ps (61.0)
   * - cells synthesized, placed
     - 64,895, 73,950
     - 65,383, 75,385
     - 65,790, 76,481
   * - hold cells
     - 1,464
     - 2,247
     - 2,714 (2,459)
   * - power at TT on the workload
     - 81.8 mW
     - 82.2 mW
     - 84.0 mW (83.8)
   * - static IR drop
     - 0.50%
     - 0.42%
     - 0.73% (0.70%)
   * - single-source run, cycles per cell
     - 4.595
     - 4.681
     - 5.368 (5.206)
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20 (18 of 20)

Seen and left alone
-------------------

* The testbench's single-source run moved from 4.595 to 4.681 cycles per
  cell at 1.0 GHz (5.206 to 5.368 at the grade). A copy of the RTL with
  ``grant_again`` never set gives 4.595 again (5.201 at 0.91 ns), and a copy
  with release 1.5's deskew changes nothing. Every idle peer's request field
  repeats its total, all of which is granted, so the grant field shows that
  peer between the flow's grants: in 8,700 cycles of the run the field named
  the flow's source in 5,500 cycles against 8,700 before, and the first
  transmit field to carry a grant came 27.3 ns after it on average (77 ns at
  most) against 25.2 ns (51 ns). The interface's grant field rule asks for
  it, and one flow alone missed 4.5 cycles per cell before, so the cost is
  listed in the README.
* Design review M4, a lane ahead of the set judged behind, costs latency
  once a frame and is left.
* Sign-off's mutants (s12): 30 of 30, and 15 of 20 control mutants at both
  grades. Two survivors lie in the deskew's count of words after a marker,
  which no run reaches, one in the receive cell unit's position reset, and
  two are clock gate enables that open too often.
