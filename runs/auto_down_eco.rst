AUTO_DOWN as a metal-only change
================================

Release 1.2 adds AUTO_DOWN (bit 6 of PLANE_DOWN, see Automatic plane down in
:doc:`../doc/interface`) on the final layout of release 1.1, in the metal and
via masks alone. The RTL and testbench changes are the patches
``eco/auto_down_rtl.patch`` and ``eco/auto_down_tb.patch``, which make
applies to a copy in ``build/fip_port_eco1/copy``. The copy is synthesized as
the reference netlist of the change (65,137 cells against release 1.1's
65,216). The layout change is ``make eco_layout``, three sessions and a
splice that take about a minute on release 1.1's ``final.odb``, which make
rebuilds from the unchanged RTL and flow.

The patch
---------

``fip_registers`` gains the register ``auto_down``, cleared by the core reset
and written with bit 6 of a PLANE_DOWN write, on the gated clock of the other
configuration registers. It is read back as bit 6 of PLANE_DOWN. In
``fip_port`` the scheduler's input ``plane_down`` becomes ``plane_down |
({4{auto_down}} & ~lane_locked)``. The deskew and the receive cells keep
``plane_down``, because they already take a lane only while it is locked.

Mapping onto the spares
-----------------------

``eco/auto_down.tcl`` finds every point by query and stops if the layout
differs from what it expects. The registers keep their names, so the
scheduler's closed flag of each lane is the one OR3 that the QN of
``g_tx_lane[n].u_tx_lane.lane_up`` feeds, the write select and reset of
PLANE_DOWN come from the AO33 in front of ``plane_down[0]``, and the read
term of bit 6 is the AND3 behind the OAI22 in front of ``ctl_rdata[6]``. The
spares are taken from the group nearest the closed flags (group 63) and the
group nearest the read term (group 31), and each lane's lock gets the buffer
of the group nearest its flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - function
     - spares
     - logic
   * - AUTO_DOWN register
     - ``spare_sdfh_63``
     - clock from ``clknet_leaf_3__025689_``, the leaf of the registers' gated
       clock whose nearest sink is 0.6 um away; in the scan chain ahead of
       ``plane_down[2]``
   * - next state
     - ``spare_nor2_126``, ``spare_ao21_63``, ``spare_oa21_63``
     - R & ((W & data) | (~W & A)), with R, W and data from PLANE_DOWN's own
       write
   * - read data bit 6
     - ``spare_oa21_31``
     - one product of the AND3 also needs the address to miss PLANE_DOWN or
       AUTO_DOWN to be low
   * - AUTO_DOWN, true
     - ``spare_inv_126``
     - inverter of the flip-flop's QN
   * - lock of each lane
     - ``spare_buf_32``, ``spare_buf_44``, ``spare_buf_45``,
       ``spare_buf_46``
     - buffer of the lock flip-flop's QN beside it
   * - lane 0
     - ``spare_ao21_31``
     - closed input from lane_up's QN: ~lane_up | (A & ~locked)
   * - lanes 1 and 2
     - ``spare_nand2_126``, ``spare_nand2_127``, ``spare_nand2_62``,
       ``spare_nand2_63``
     - plane input: NAND2(~plane_down, NAND2(A, ~locked))
   * - lane 3
     - ``spare_inv_127``, ``spare_oai22_63``
     - plane input: OAI22(~A, locked, ~plane_down, low)

Seventeen spares are used and 837 are left. Lane 0 takes the lane_up input
of its closed flag because the plane input's net crosses on M5, and a net
that loses a pin is routed anew below M5. The OA21 and the OAI22 keep one
input on the tie net, which their function needs.

Holding the upper layers
------------------------

The target was to change M1 to M4 and V1 to V3 only. Three ways of routing the
changed nets were tried, each judged by comparing the wires of every net on
M5 to M7 and V4 to V6 with release 1.1's DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - routing
     - result
   * - n1
     - incremental routing in the database, the changed nets' wires
       destroyed, global and detailed routing both limited to M2 to M4
     - stopped: the detailed router took its top layer as M4 for every net
       and routed anew the 11,324 nets with wires above it (DRT-9675), with
       168,185 violations after its first pass
   * - n2
     - as n1, with the detailed router at the flow's layers and the global
       routes of the changed nets on M2 to M4, then on M2 and M3
     - clean in 2 s, but 17 of the 33 changed nets took M5 wires or V4 vias
       where the router left its guides, for example
       ``u_registers.plane_down[1]``'s output
   * - n3
     - every other net held as special wires, so that the routers take its
       shapes as fixed, the changed nets routed alone on M2 to M4 in that
       session, and only their wires spliced into the edited layout
       (``eco/route.tcl``, ``eco/splice.py``)
     - no wire or via on M5 to M7 and V4 to V6 changed, 0 violations, 7 s
       of detailed routing

The first plan put AUTO_DOWN in bit 4. Every net that carries bit 4 of the
write data from its input buffer to the registers crosses on M5 and M6, and
in n2 that net lost 9 of its upper shapes when it was routed anew for its new
pin. Of the free bits only bit 6 reaches the register block below M5 (the
inverter output ``net55``, from 116 to 156 um, on M1 to M4), so the
specification places AUTO_DOWN in bit 6. The write data of bits 1 and 2 stays
below M5 only between its two inverters, 90 to 103 um from the west edge and
inverted, and bit 13 only on the port's own net at that edge.

Timing
------

Run n4 was the full sign-off of n3's layout. Every check passed but the
record, which had no row for the change yet (30 passed, 42.7 min). Its
worst setup path at SS was new: ``g_rx_lane[3].u_rx_lane.locked`` to
``u_deskew.head_flag[1]``, +18.9 ps, because the lock flip-flop's own output
drove the 93 um wire to lane 3's gate and its path into the deskew lost
158 ps. Each lock now drives a spare buffer beside it (run n5), and the worst
path at SS is release 1.1's again.

.. list-table:: Sign-off slack in ps, release 1.1 (s4) and the change (n5, s5)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +46.2, +46.2
     - +266.2, +265.7
     - +312.6, +312.3
   * - setup, shift
     - +575.3, +575.3
     - +718.3, +718.3
     - +794.4, +794.4
   * - hold, func
     - +23.9, +23.9
     - +14.2, +14.2
     - +3.7, +3.7
   * - hold, shift
     - +17.6, +17.4
     - +11.8, +11.2
     - +3.7, +3.2

The worst shift hold at FF moved to the input ``rx_data0[25]`` (+3.2 ps), whose
input delay refers to the clock tree's mean arrival, which the new sink moved.

Checks
------

In n4 the sign-off's frozen check found no change of ports, placement, the
base layers, pins, pin order, outline or clock tree but the new sink, and no
change on M5, V5, M6, V6, M7 or V4. It counted 0 cells added, removed, resized
or moved and 34 nets rerouted (42 in n5). The equivalence checks passed
against the patched synthesis (equiv) and the patched RTL (rtl, with the same
147 of 74,414 points on random cycles as release 1.1). The gate-level runs of
n4 used release 1.1's testbench unchanged, because the copy did not yet hold
the testbench patch, and passed on both netlists from three random starts and
all ones. Of the mutants, survivor 19 was in the new logic (bit 2 of the
automatic mask stuck at 1), and the testbench patch catches it. The project's
scan shift passed through the eight chains, chain 3 now 3,012 long (25,632
bits), and the four-state runs passed on the patched RTL and its netlist.

Run s5 rebuilt release 1.1 from a fresh clone with the same final DEF as
s4, made the change with the same final DEF as n5, and passed both sign-offs
and every own check (``runs/signoff.rst``).

The job of ``make equivalence``, run by hand on
the change's final netlist against the patched RTL, ended inconclusive: it
found no relation between the registers, with the hints of either synthesis.
The same job proves release 1.1's final netlist equal to its RTL. make runs it
only on release 1.1's placed netlist, and the change rests on the sign-off's
equiv and rtl checks, which passed.

Not done: the change was not tried on a layout with a different placement,
and the script stops if the queried structure is not found rather than
adapting to it.
