Restart lock wait as a metal-only change
========================================

Release 1.4 makes the restart sequence wait for the receive lanes' lock
(see Restart in :doc:`../doc/interface`) on the final layout of release 1.2,
in the metal and via masks alone. The RTL and testbench changes are the
patches ``eco/restart_lock_rtl.patch`` and ``eco/restart_lock_tb.patch``,
which make applies after release 1.2's two patches to a copy in
``build/fip_port_eco2/copy``. The copy is synthesized as the reference
netlist of the change (65,207 cells). The layout change is
``make fip_port_eco2_layout``: the edit ``eco/restart_lock.tcl``, release
1.2's routing session and splice, and the GDS, about a minute on release
1.2's ``final.odb``, which make rebuilds from release 1.1 with release 1.2's
unchanged scripts.

The patch
---------

``fip_restart`` gains the register ``steps_done``, set at the last cycle of
the quiet step and cleared by the core reset. ``restart_quiet`` falls once
the steps are done and ``restart_lanes_ready`` is high, or at the latest
when the count, which now runs on while ``restart_quiet`` is high, reaches
the last cycle of the flag step again with ``steps_done`` set. In
``fip_port``, ``restart_lanes_ready`` is the AND over the lanes of
``lane_locked | plane_down``. The first plan also took AUTO_DOWN into the
ready term and had no limit. The design review (K1, K2) showed that a dead
plane then held the port for ever under software of earlier releases, and
that AUTO_DOWN, written in the first accesses after a reset, ended the wait
at once, so both were changed before the layout.

Mapping onto the spares
-----------------------

``eco/restart_lock.tcl`` finds every point by query (``eco/lookup.tcl``)
and stops if the layout differs from what it expects. ``restart_quiet``'s
next state is an OA21 whose OR inputs A1 and A2 give "reset or not at the
last count" and whose B input is an OR2 of the reset and ``restart_quiet``.
``restart_flag``'s next state is an AO221 that shares A1 with it. The reset is
taken as the copy of the reset synchronizer's output nearest the flip-flop
among those routed below M5, since a net that gains a pin is routed anew on
M2 to M4 and the copy that the OA21 uses crosses on M5 and M6. Every net
that the change touches is checked for wires above M4 before it is changed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - function
     - spares
     - logic
   * - ``steps_done``
     - ``spare_sdfh_33``
     - clock from ``clknet_leaf_127_core_clk``, the leaf of the register that
       it precedes on its scan chain,
       ``g_rx_lane[0].u_rx_cell.crc16_shifted[1]``, 0.6 um away; scan enable
       of that register
   * - its next state
     - ``spare_oai22_33``
     - ~((~steps_done | reset) & (A1 | A2)), that is, not reset and either
       set or at the last count
   * - lanes ready
     - ``spare_aoi22_32``, ``spare_aoi22_45``, ``spare_ao21_33``
     - AOI22 of each pair of lanes over the buffered unlocked flags of
       release 1.2 and PLANE_DOWN's QN, and their AND in the AO21, whose OR
       input stays on the tie net
   * - limit
     - ``spare_nor2_66``, ``spare_inv_66``
     - the flag step's last count from the AO221's terms, and ``steps_done``
       true
   * - end of the wait
     - ``spare_aoi22_33``
     - ~((steps_done_next & ready) | (steps_done & flag end)) into the OA21's
       A1, whose A2 moves to the reset

Eight spares are used, of groups 32, 33 and 45, and 829 are left. The
groups lie 14 um (group 33) to 57 um from ``restart_quiet``. A first mapping
(run k1) of the plan before review used six spares and passed the equiv,
rtl, frozen, structure and crossings checks, and was replaced by run k2.

.. list-table:: The change on release 1.2's layout (run k2, sign-off frozen check)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - spares used
     - 8: SDFHx1 1, AOI22x1 3, AO21x1 1, OAI22x1 1, NOR2x1 1, INVx2 1
   * - nets rerouted
     - 26, every one below M5 before the change
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - masks changed
     - M1 to M4 and V1 to V3. M5, V4, V5, M6, V6 and M7 with 0 changes
       each, base layers 0 changes
   * - clock tree
     - one new sink, ``spare_sdfh_33`` on ``clknet_leaf_127_core_clk``,
       under frozen.except by name
   * - detailed routing of the changed nets
     - 0 violations, 6 s

Equivalence
-----------

The sign-off's equiv check proved the final netlist equal to the patched
synthesis, and its rtl check matched it to the patched RTL with 147 of
74,417 points on random cycles, as in releases 1.1 and 1.2.

The project's own job had ended inconclusive on release 1.2's final netlist.
Its hints are the synthesis register table, in which each RTL register names
the instance that holds it. In release 1.2's table ``u_registers.auto_down``
names ``u_registers.auto_down$_SDFFE_PP0P_``, which the final netlist lacks
because the register sits on ``spare_sdfh_63``. Of the 24,089 kept rows it was
the only one without its instance. The hint stage then ran out of its
budget with 99,713 compare points open, and the search that follows found no
relation between the registers. The job now takes ``--register
INSTANCE=REGISTER`` from the caller, and make passes the spares that the
edit scripts report (``ECO1_REGISTERS``, ``ECO2_REGISTERS`` in
``eco/eco.mk``). The job refuses a register that is not kept in the table, an
instance that already stands for another register, and one whose output pin
is not connected. With the mapping, release 1.2's final netlist proved equal
to its patched RTL in 22 s, and the change's, with both spares named, in
about 20 s. Two netlists broken by hand (a spare gate's input moved to
another lane's net, and the read term's input moved to the register's true
output) ended as no answer and as a difference at ``ctl_rdata[6]``, and both
fail the job. Release 1.1's placed netlist still proves equal without any
mapping.

Testbench
---------

``eco/restart_lock_tb.patch`` adds the checks of the wait to four runs
(``review``, ``rx_resets``, ``planes``, ``control``; see the testbench notes)
and a check at every restart that no cell, request or grant leaves before
the two steps end. Each new check was first run on release 1.2's function at
1.0 ns and on release 1.3's grade at 0.909 ns (release 1.2's function with
release 1.0's step counts), and failed on both. The first lines of release
1.2, seed 1::

  review     BENCH FAIL 44353710 ns: core reset released after the last marker: STATUS is 000 3596.9 ns after the core reset, restart over with a lane out of lock
  review     BENCH FAIL 45953502 ns: core reset released after the last marker: request, grant or cell at the transmit pins 3602.1 ns after the release, 1488.8 ns before the last lane can lock
  planes     BENCH FAIL 106462758 ns: restart with planes 0011 dead, ended by PLANE_DOWN: request, grant or cell at the transmit pins 3602.1 ns after the release, while the lanes wait
  control    BENCH FAIL 23065502 ns: restart with planes 0100 dead and AUTO_DOWN, no PLANE_DOWN: STATUS bit 8 fell between -16355.8 and 3611.0 ns after the release, the limit is 6656.0 ns
  rx_resets  BENCH FAIL 62107502 ns: core reset with the receive reset of lane 0 released late: request, grant or cell at the transmit pins 3602.8 ns after the release, 1776.5 ns before the last lane can lock

and of release 1.3's grade, where every run also fails on the length of the
flag step (``restart flags stopped 2339.7 ns after the core reset``)::

  review     BENCH FAIL 45933617 ns: port 4: cell 0 towards port 3 was lost (packet 1144 from 4 to 3, 453 bytes)
  review     BENCH FAIL 45948177 ns: core reset released after the last marker: request, grant or cell at the transmit pins 3279.0 ns after the release, 1811.5 ns before the last lane can lock
  planes     BENCH FAIL 103664225 ns: restart with planes 0011 dead, ended by PLANE_DOWN: request, grant or cell at the transmit pins 3278.9 ns after the release, while the lanes wait
  rx_resets  BENCH FAIL 56520902 ns: transmit lane 0: cell 14->6 seq 0 start 1 end 0 length 56 3336.1 ns into the restart next_sequence

The cell lost towards port 3 is J2 as seed 3 of ``core_tx_resets`` showed it
in release 1.3. On the change all twelve runs pass at 1.0 ns, and at
0.909 ns with the grade's step lengths all but ``core_tx_resets``, which
fails on J1 with seeds 1 to 5, every failing line on the port's own packets
in the round-trip case, for example ``source 1: packet 364 from 1 to 1, 448
bytes expected, the first beat starts 70``. Seed 3 no longer loses a cell of
a peer. Seeds 2 to 5 of ``control`` and ``planes`` pass at both clocks, but
seed 4 of ``planes`` at 1.0 ns loses one cell after the restart has ended
(``port 9: cell 118 towards port 4 was lost``), because the bench's peers
repeat an unchanged grant less often than the interface asks of a port
(testbench notes). It is a listed miss.

Exact end of the steps
~~~~~~~~~~~~~~~~~~~~~~

A review draw of the change's mutants (``--seed 2``, run s7's build) left
one survivor in the wait: the compare of the steps' end with bit 2 of the
count inverted, which ends the quiet step four cycles early. The testbench
bounded the end only by the two steps at the pins, while the first request
reaches the pins some ten core cycles after the end. After release 1.4's
tag, ``eco/restart_lock_tb.patch`` gained a lower bound at every restart:
the first request, grant or cell no earlier than two cycles after the
release, the two steps, four core cycles and four ``tx_clk`` (the path from
the end through the carried fields and the transmit fifo, testbench notes),
and ``review`` gained eight core resets released at the eight phases of
``tx_clk``, each with every lane locked before the steps end, since a lane
carries new totals only in the idle blocks that its fifo takes about every
eight cycles. The same mutant, written into a copy of the change's RTL, fails
``review`` in three of the eight phases and ``core_tx_resets`` once::

  review          BENCH FAIL 56887502 ns: request, grant or cell 3592.7 ns after the core reset, 2.3 ns before the steps and the transmit path allow (lane 0 block 21e410f84000000f3)
  review          BENCH FAIL 87432502 ns: request, grant or cell 3593.0 ns after the core reset, 2.0 ns before the steps and the transmit path allow (lane 0 block 21e410e04000000a0)
  review          BENCH FAIL 92507502 ns: request, grant or cell 3594.0 ns after the core reset, 1.0 ns before the steps and the transmit path allow (lane 0 block 21e421784000000a3)
  core_tx_resets  BENCH FAIL 29126502 ns: request, grant or cell 3593.8 ns after the core reset, 1.2 ns before the steps and the transmit path allow (lane 0 block 21e170800000000ad)

On the change the first request came 1.9 to 8.9 ns after the bound in the
eight phases at 1.0 ns, and 7.5 to 12.7 ns after it at 0.910 ns, where the
same mutant stays 3.0 to 9.5 ns after it, so the bound finds an early end of
a few cycles at 1.0 GHz only.

Run q1 ran the new patch on the RTL. The change's bench, coverage and
mutants (``signoff run signoff/fip_port_eco2.toml --only
design,bench,mutants,coverage``) passed with 20 of 20 bench items, 99.6% of
lines and 99.5% of branches, and 30 of 30 and 18 of 20 mutants as in s7. The
review draw with ``--seed 2`` caught the mutant (number 20, by
``core_tx_resets``, the line above) and 25 of 30 and 16 of 20 in all. Its
other survivors lie in release 1.1's logic: reset values of the segmenter's
held destination and of an elastic buffer's write pointer, the receive
lane's frame count limit, the clock gate enable of the held counters, a bit
of a scheduler queue sum, and, among the control mutants, an elastic
buffer's full and read terms and two of the receive cell's block checks. The
bench runs take 50 s together, against 46 s before. At the grade, ``make
grade_mutants`` gave 30 of 30 and 18 of 20 mutants and 99.6% of lines and
99.5% of branches as in s7.

Run q2 rebuilt the four layouts (``make signoff_builds``, 11 minutes, final
DEFs 878458c2, 1880d86b, 81901b01 and ecf00f49 as in s7) and ran the
sign-off's design, bench and gate-level checks on them with the new patch.
At 1.0 ns the change's bench passed 20 of 20 and its gate-level check 24 of
24 (the twelve runs on the synthesized and the final netlist, from three
random starts and from all ones). At the grade the bench and gate-level
checks passed all but ``core_tx_resets`` (19 of 20 and 22 of 24), open on
J1's pending rows, every failing line on the port's own packets and none of
the new bound.

Timing
------

.. list-table:: Sign-off slack in ps, release 1.2 (s6) and the change (k2)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +46.2, +46.2
     - +265.7, +265.6
     - +312.3, +312.6
   * - setup, shift
     - +575.3, +575.3
     - +718.3, +718.3
     - +794.4, +794.4
   * - hold, func
     - +23.9, +23.9
     - +14.2, +14.2
     - +3.7, +3.7
   * - hold, shift
     - +17.4, +17.2
     - +11.2, +10.7
     - +3.2, +3.4

The new gates lie on no path that was critical, and the slew, capacitance
and fanout checks passed.

Not done: the change was not tried on a layout with a different placement,
and the script stops if the queried structure is not found rather than
adapting to it.
