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
