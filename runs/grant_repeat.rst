Repeated grant total, release 1.7
=================================

Release 1.6 showed a source's grant total once more whenever the source's
request total arrived as a repeat while every cell of it was granted
(``grant_again`` in ``fip_grant``). That closed the grant that the loss timer
had declared lost, but idle peers repeat their unchanged request totals in
every idle block, 0 included for peers that never requested, so nearly every
idle peer stood in the grant field's rotation. The field registers a new
grant for one cycle and then moves round-robin every cycle, while the lanes
take the field into an idle block only in the cycles in which they write
one. With two to five idle peers in the rotation, a new grant could wait
many rotations for a cycle in which the field named its source and a lane
took it: up to 105 core cycles from the grant to ``tx_data``, against the
11 of the specification's loop, and the loss timer, which counts from the
grant, then declared a withheld cell lost 444 cycles after the grant left
the port. One flow alone ran at 4.681 cycles per cell at 1.0 GHz and 5.368
at the grade, against 4.595 and 5.206 in release 1.5.

The mend
--------

The port now repeats a grant total only to a source that may have missed
it. ``fip_reorder`` marks a move of the read point that skips a lost cell
while no later cell of that source is in the window (``read_advance_lost``),
and pulses ``cell_arrived`` for every cell taken into the window.
``fip_grant`` keeps ``grant_unconfirmed`` per source, set by such a skip and
cleared by an accepted cell or a restart flag of the source, and sets
``grant_again`` only while it is set. A source that hears nothing for longer
than LOSS_TIMEOUT still gets its total again at each repeat of its request
total, until it sends a cell that the port accepts. No other unit reads a
repeated total as a missed field: ``fip_scheduler`` ignores a repeated grant
total, and the request field rotates only over destinations with requests
not yet granted. 18 flip-flops were added.

The first form of the mend cleared the doubt on any cell of the source and
set it on every skipped loss. A review of that form (design review N1 and
N2) found that a cell delayed behind the read point cleared the doubt of a
source that had missed its grants, which left that source with 16 cells
requested and one granted, and that a lost cell whose later cells had
already arrived kept six sources of the ``loss`` run in the rotation for
7.8 us. Both are mended as above.

The case
--------

``eco/grant_field_tb.patch`` appends 40 trials to the ``single`` run. In
each, port 15 has nothing outstanding at the port and requests three
one-cell packets that are dropped on the way, while the port's ingress and
the other peers are idle, the planes repeat all fifteen peers' totals and
LOSS_TIMEOUT is 552. The first idle block at the transmit pins that names
port 15 with the new total must follow the first block at the receive pins
that carries the new request total within 32.7 cycles at 1.0 GHz (33.3 at
the grade), the specification's figures for the receive path and merge,
three grants, the grant field and the transmit lane, plus the aligned set's
widest skew. Once the cells are declared lost, one repeat of port 15's
request total must bring its grant total back. The trials vary the lane
clock offsets, the start and the plane skews. The patch also appends to the
``loss`` run a case in which a cell of port 3, held in the fabric for 17
timeouts, arrives behind the read point after the port has declared lost
the 15 cells that port 3 requested while it heard nothing. Once port 3
hears again, a new packet of it must arrive within 12,000 cycles, with
LOST_CELLS and WINDOW_DROPS at exactly 16. The case fails on the first form
of the mend (16 cells requested and one granted at the end) and passes on
releases 1.6 and 1.7 at both periods.

.. list-table:: The new-grant trials, 40 a run, core cycles from the request
   at the receive pins to the grant at the transmit pins
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - RTL and period
     - verdict
     - trials over the bound (three traffic seeds)
     - worst (seed 1, 2, 3)
     - median
   * - release 1.6, 1.0 ns
     - fails
     - 5, 5, 6
     - 125.7, 226.2, 79.2
     - 22.0 to 23.0
   * - release 1.7, 1.0 ns
     - passes
     - 0, 0, 0
     - 27.6, 26.9, 27.7
     - 22.8 to 23.6
   * - release 1.6, 0.91 ns
     - fails
     - 6, 6, 6
     - 65.4, 67.5, 64.7
     - 22.9 to 24.3
   * - release 1.7, 0.91 ns
     - passes
     - 0, 0, 0
     - 28.8, 30.0, 29.3
     - 23.4 to 24.5

On release 1.6 the first loss was read as early as 346 cycles after the
grant left the port, and on release 1.7 at least 550 cycles after it. The
twelve runs of the patched testbench pass on release 1.7 at both periods.

.. list-table:: Bench figures, release 1.6 against release 1.7
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 1.6, 1.0 ns
     - 1.7, 1.0 ns
     - 1.6, 0.91 ns
     - 1.7, 0.91 ns
   * - one flow alone, cycles per cell
     - 4.681
     - 4.595
     - 5.368
     - 5.201
   * - grant to the first lane that carries it, ``single`` run, mean and
       worst (probe)
     - 7.0, 76
     - 5.2, 32
     - not probed
     - not probed
   * - the same, ``workload`` run
     - 34.9, 378
     - 34.9, 378
     - not probed
     - 39.0, 272

The layouts
-----------

Both grades were laid out again from the mended RTL in release 1.1's
outline, pins and floorplan. The first form of the mend (x5) gave +56.8 ps
of setup and +1.5 ps of hold at 1.0 GHz and +36.8 and +6.9 ps at the grade
by sign-off's slack check. The final RTL (x6, commit e454d23) gave +55.4 and
+3.0 ps, and +23.8 and +4.7 ps at the grade, and no SRAM clock pin needed a
buffer at the tree stage. Run s13, ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 8d4710c, rebuilt the same 1.0 GHz DEF as x6 and
ended in SIGNOFF PASS at both grades in 101 minutes, with every own check
passing (``runs/signoff.rst``). In the sign-off bench the new-grant trials
gave 27.6 cycles at worst at 1.0 GHz and 28.9 at the grade, and one flow
alone 4.595 and 5.206 cycles per cell.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.6, 1.0 GHz (s12)
     - release 1.7, 1.0 GHz (s13)
     - release 1.7, 1100 MHz (s13)
   * - setup at SS, func
     - +63.3 ps
     - +55.4 ps
     - +23.8 ps (release 1.6: +45.6)
   * - hold at FF
     - +2.8 ps
     - +3.0 ps
     - +4.7 ps (+6.6)
   * - core_clk skew at SS, own report
     - 52.8 ps
     - 49.7 ps
     - 44.4 ps (64.7)
   * - cells synthesized, placed
     - 65,383, 75,385
     - 65,594, 75,307
     - 66,310, 76,400 (65,790, 76,481)
   * - hold cells
     - 2,247
     - 2,038
     - 2,628 (2,714)
   * - power at TT on the workload
     - 82.2 mW
     - 81.9 mW
     - 84.1 mW (84.0)
   * - single-source run, cycles per cell
     - 4.681
     - 4.595
     - 5.206 (5.368)
   * - mutants, all and control
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20 (15 of 20)

Seen and left alone
-------------------

* At full load the grant field still moves every cycle while the lanes take
  it about once in 2.5 cycles, so a new total waits on average 35 cycles for
  a lane to carry it and 378 at worst in the ``workload`` run, as in release
  1.6 (design review N4). The interface's 40 cycles for one repeat at full
  load is that average. Stepping the rotation on the lanes' takes would be a
  new rule and is not made.
* An idle source whose last cell was corrupted in the fabric stays in doubt
  until its next accepted cell (N3). With every idle peer in that state one
  flow alone falls back to 4.681 cycles per cell.
* The new-grant trials keep the planes' repeats out of the four idle slots
  after each of port 15's new totals, because the port's merge replaces a
  lane's waiting event with a newer one, and with every copy of the new
  total replaced two of 32 trials took 54.9 and 88.8 cycles on release 1.7.
  Delays from copies replaced in the merge, which the interface allows, are
  therefore not covered by the bound.
* ``ELASTIC_DEPTH`` 12 was not run.
