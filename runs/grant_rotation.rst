Request and grant fields moved on by sent values, release 1.8
=============================================================

Up to release 1.7 the scheduler and the grant unit loaded the request and
grant fields in every core cycle, while a transmit lane puts them into a
block only in a cycle in which it writes a cell header or an idle block. A
value shown in a cycle without such a write was lost, and the rotation went
on past it. At full load the lanes write about once in 2.5 cycles, and with
fifteen sources in the rotation and new grants moving its starting point, a
source with granted cells not yet read could go unnamed on ``tx_data`` for
hundreds of cycles (design review N4). At an idle port the lanes write in the
same cycles, and idle peers flagged after a lost cell kept the rotation busy,
so a new grant to another source waited for the rotation to come back to it
in a cycle with a write (N3).

The mend
--------

Each lane reports ``field_take`` in a cycle in which it puts its copy of the
fields into a block, and ``fip_port`` forms ``field_sent`` from the lanes
outside the lane choice's down set. ``fip_scheduler`` and ``fip_grant`` keep a
copy of the value that the lanes hold, one cycle behind the field, and move
their rotations on by what was sent. A rotation value that is shown and not
yet sent stays while its source is active. In ``fip_grant`` a new total goes
ahead of the rotation once the rotation has moved on 16 times since the last
new total that went ahead, and otherwise leaves with its source's turn in the
rotation, which holds every granted source. A shown new total stays until it
is sent, and the count is always the target's total after the cycle's grant.
A source in the rotation is then named again within 17 values, and a granted
source within 18 values of its grant, one value per cell time at full load.
The longest time from a grant to its cell's arrival grows to 2999 core
cycles at 1.0 GHz and 3298 at the grade, so LOSS_TIMEOUT's reset value of
4096 keeps 37% and 24% (Loss in the interface).

The first form let new totals and the rotation take turns. A review of it
(design review P1 to P6) found that blocks on lanes whose plane is down moved
the fields on while the live lanes carried them only once a cell time (the
``planes`` run named a source on a live lane 1079 cycles after its grant),
that new totals queued behind one another at full load and waited up to 329
cycles, that two values in flight let two new totals go out back to back, a
take in the cycle of a transmit reset, and a longer path into
``tx_grant_count``. A review of the released form (Q1, Q2) found that a
source becoming active behind a shown rotation value stepped the rotation
back, 18 to 21 values between namings in a unit testbench of ``fip_grant``,
and that the first field after a grant can be the stale one already on its
way. All are mended or stated in the interface.

The cases
---------

``eco/grant_rotation_tb.patch`` appends a full-load case to ``jumbo``, with
every peer holding at least 60 cells and the ingress busy in every cycle for
20,000 cycles, which checks the gap between two blocks naming a peer whose
granted cells are not yet out of the egress stream against 181 ns. It
appends to ``single`` 40 new-grant trials for port 15 while 12 idle peers,
whose withheld cells the port declared lost, repeat their totals, against the
loop's 32.7 cycles (33.3 at the grade). Figures in cycles, seeds 1, 2, 3:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL and period
     - full load, longest gap (bound 181, 199 at the grade)
     - flagged peers, worst new grant (bound 32.7, 33.3)
   * - release 1.7, 1.0 ns
     - fails: 403.8, 403.8, 397.6
     - fails: 35.8, 43.2, 35.4
   * - release 1.7, 0.909 ns
     - fails: 403.2, 414.1, 363.6
     - fails 55.5 and 46.0, passes 28.9
   * - release 1.8, 1.0 ns
     - passes: 77.0, 83.2, 79.5
     - passes: 26.4, 26.1, 26.6
   * - release 1.8, 0.909 ns
     - passes: 92.9, 90.2, 87.5
     - passes: 27.4, 27.9, 25.6

Over seeds 1 to 12 release 1.7 gave longest gaps of 314 to 414 cycles at
1.0 GHz, all over the bound. The flagged-peer case passed on it with seeds
6, 7 and 8 at 1.0 GHz and 3 and 4 at the grade, because release 1.7 is late
in only one to three of 40 trials. The default seed fails it at both. The
copies at ``ELASTIC_DEPTH`` 12 gave the same figures as depth 6 in every
run, which was not explained, so depth 12 counts as not checked.

All thirteen runs of the patched testbench, ``auto_down`` included, pass on
release 1.8 at 1.0 and 0.909 ns. One flow alone stays at 4.595 and 5.206
cycles per cell, and the earlier new-grant trials give 26.9 and 28.3 cycles
(27.6 and 28.9 in release 1.7).

The layouts
-----------

Both grades were laid out again from the RTL in release 1.1's outline, pins
and floorplan. Sign-off's slack and electrical checks judged each trial:

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - run
     - input
     - setup, 1.0 GHz and grade
     - result
   * - x7
     - first form of the RTL
     - +50.9 ps, +45.2 ps
     - grade fails port_buffers on ``core_rst_n``
   * - x8
     - x7 with every port net held at the tree stage
     - +71.6 ps, +46.5 ps
     - both fail slew on the scan enable tree, 27 and 28 pins
   * - x9
     - the held-back new total, nets of a port with one buffer held
     - +83.9 ps, +41.5 ps
     - both pass
   * - x10
     - release 1.8's RTL at commit 59c9404
     - +119.4 ps, +26.4 ps
     - both pass, hold +5.2 and +6.9 ps

In x7 setup repair at the tree stage had taken the port buffer of
``core_rst_n`` out while rebuffering its net, so the reset synchronizers hung
on the port. Holding every port net in x8 also held ``scan_en``, whose port
drives the top of the scan enable tree, and repair could no longer split it.
The tree stage now holds only the net between a port and its single buffer.

Run s14, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
445d9b2, rebuilt the same 1.0 GHz DEF as x10 and ended in SIGNOFF PASS at
both grades in 123 minutes, with every own check and view check passing
(``runs/signoff.rst``). In the sign-off bench the full-load case gave a
longest gap of 77.0 cycles at 1.0 GHz and 92.9 at the grade, the flagged-peer
trials 26.4 and 27.4 cycles, and one flow alone 4.595 and 5.206 cycles per
cell.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.7, 1.0 GHz (s13)
     - release 1.8, 1.0 GHz (s14)
     - release 1.8, 1100 MHz (s14)
   * - setup at SS, func
     - +55.4 ps
     - +119.4 ps
     - +26.4 ps (release 1.7: +23.8)
   * - hold at FF
     - +3.0 ps
     - +5.2 ps
     - +6.9 ps (+4.7)
   * - core_clk skew at SS, own report
     - 49.7 ps
     - 64.1 ps
     - 57.3 ps (44.4)
   * - cells synthesized, placed
     - 65,594, 75,307
     - 66,268, 76,020
     - 67,085, 76,819 (66,310, 76,400)
   * - hold cells
     - 2,038
     - 1,837
     - 2,069 (2,628)
   * - power at TT on the workload
     - 81.9 mW
     - 81.5 mW
     - 83.9 mW (84.1)
   * - a port's own cells, grant to arrival, cycles
     - 2026.1
     - 2149.0
     - 2165.9 (2156.8)
   * - mutants, all and control
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20
     - 30 of 30, 15 of 20 (15 of 20)

Seen and left alone
-------------------

* The 24% margin of LOSS_TIMEOUT's reset value at the grade is below the
  quarter that release 1.5 gave it. It rests on every worst case at once: two
  fabric round trips at the limit, a full backlog at the source, lanes that
  write their headers in the same cycles, and a lost first grant field.
  Register reset values are unchanged in this release.
* The full-load case does not reach the interface's worst case, since the
  ingress limits the port and the lanes carry cells in about 72% of their
  blocks (79% at the grade). The bound of 17 values was checked by the unit
  testbench of the review, not by the top-level testbench.
* No case checks the request field's rotation on its own.
* If every lane is in the lane choice's down set, no block counts as sent
  and both fields rest on one value. This was not simulated.
