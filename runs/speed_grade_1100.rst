1100 MHz grade
==============

The grade is release 1.2's function (the patched copy that ``make
eco_source`` writes) laid out again with ``core_clk`` at 0.909 ns, in
release 1.1's outline, pins and floorplan (:doc:`../doc/speed_grade`). It is
built by ``make grade_build`` in ``build/fip_port_1100`` with release 1.1's
synthesis script and layout flow, and judged by
``signoff/fip_port_1100.toml``. Nothing in the flow was changed for the
grade but the outline, the constraints and the hold margin of the ECO round,
and no threshold flavour, size, placement or clock tree was set by hand.
This record gives the runs that decided that.

.. image:: ../doc/images/fip_port_1100_r13.png
   :width: 640

The picture is the routed layout of release 1.3's grade (run t3, whose final
DEF run s6 rebuilt), drawn by the flow's last stage.

Synthesis at the grade's clock
------------------------------

Synthesis maps for the period that the constraints give, so the grade's
netlist is its own.

.. list-table::
   :header-rows: 1

   * - netlist
     - period
     - cells
     - SLVT
     - worst path of the synthesis estimate
   * - release 1.2's copy (``make eco_synth``)
     - 1.000 ns
     - 65,137
     - 2.2%
     - grant total to ``tx_grant_count``, +0.1 ps
   * - the grade (``make grade_synth``)
     - 0.909 ns
     - 65,800
     - 2.7%
     - request total to a scheduler ``queued_value``, 22 cells, +6.5 ps

Placement
---------

The worst paths were read on the placed layout at SS before anything
changed, with the scan flip-flops stitched, the clock gates in, OCV and 30 ps
of uncertainty, and ideal clocks, since the flow repairs setup only after the
clock tree. Run t1 let the floorplan size the core from the grade's own
netlist, as release 1.1's does, which made it 6290 sites wide. Run t2 holds
release 1.1's 629 rows of 6281 sites (``GRADE_FLOW`` in ``grade/grade.mk``),
as the grade must keep the outline and pins. The 9 sites removed change the
global placement, and the SRAM address paths of the queue manager came out
worst, 17 fF wires driven by x1 gates that the repair after the tree sizes.

.. list-table::
   :header-rows: 1

   * - group, worst endpoint at placement
     - t1, own outline
     - t2, release 1.1's outline
   * - scheduler, ``dequeue_seq`` from ``last_dest``
     - -12.0 ps
     - +15.6 ps
   * - scheduler, request totals into ``queued_value``
     - +8.3 ps
     - -51.2 ps
   * - segmenter, ``fifo_room``
     - -6.4 ps
     - -11.0 ps
   * - reorder update, ``read_point`` and ``head`` of a context
     - +1.1 ps
     - +17.3 ps
   * - grant unit, ``tx_grant_count``
     - +3.2 ps
     - +13.7 ps
   * - queue manager, free-list SRAM address
     - above +16 ps
     - -71.7 ps
   * - ``core_clk`` WNS / TNS at placement
     - -12.0 / -28.7 ps
     - -71.7 / -1236 ps
   * - after the tree and its repair (flow's timer)
     - +27.3 ps
     - +39.6 ps
   * - global route
     - not kept
     - +43.2 ps
   * - after the ECO round (flow's extraction)
     - +63.2 ps
     - +50.4 ps

The placed misses are those that the flow's setup repair after the tree is
meant to take (it resized 13,680 cells, 7,433 of them by threshold flavour,
in t1), and both runs met setup from the tree on. No change to the flow was
justified by them.

Sign-off of the first layout
----------------------------

Run t1 went through the whole flow and a full sign-off (``signoff run
signoff/fip_port_1100.toml -j 8``, 39 min). Every check of the layout passed:
setup +59.1 ps at SS, +173.0 at TT and +232.4 at FF, hold +21.1, +12.8 and
+3.9 ps, 54.8% utilization, IR drop 0.64%, power 83.5 mW against the goal of
90, and the equivalence, crossing and structure checks. The bench failed in
the ``core_tx_resets`` run alone, so coverage, mutants and the gate-level
runs of that run failed with it. Its die was 343.98 um wide against release
1.1's 343.494, which led to t2.

Hold at a packet stream input
-----------------------------

Run t2, in release 1.1's outline, met setup in sign-off but missed hold at FF
by 0.014 ps at one end::

  fail hold/func/FF: -1.4e-05 ns (at least 0), ing_pkt_data[52] to
  u_segmenter.fifo_first[62]$_DFF_P_/D; 1 of 49917 endpoints miss

The input's budget counts from the clock pin that sign-off takes as the mean
arrival (``u_cell_merge.out_cell_data[135]``, 149.7 ps at FF), and
``fifo_first`` sits behind the segmenter's FIFO clock gate, 28 ps later. The
ECO round had left the end above its 5 ps margin on its own extraction and
its own choice of reference pin, which sign-off read 5.4 ps worse. The grade's
ECO round therefore keeps 10 ps (``ECO_HOLD_MARGIN`` in ``grade/grade.mk``,
read by ``flow/timing.tcl``), and release 1.1 keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - t2, 5 ps
     - t3, 10 ps
   * - hold at FF, sign-off (func, shift)
     - -0.01 ps, not reached
     - +4.1 ps, +4.2 ps
   * - hold cells
     - about 1,870 (1,871 in t1)
     - 2,457 (619 added by the ECO round)
   * - setup at SS, flow's extraction
     - +50.4 ps
     - +50.4 ps

Sign-off of the grade's layout
------------------------------

Run t3 (``signoff run signoff/fip_port_1100.toml -j 8``, 39 min) passed 26
checks, with ``record`` failing only because ``runs/signoff.csv`` had no row
for the grade yet, and the bench, coverage, mutants and gate-level runs open
on the pending rows of ``core_tx_resets``. The frozen check found the
outline, pins, pin order and ports equal to release 1.1's. ``make
worst_paths`` on sign-off's layout and parasitics gives the worst setup paths
at SS, which are the groups that the plan expected, each met by the flow's
repair after the tree:

.. list-table::
   :header-rows: 1

   * - rank
     - slack
     - path
     - cells
   * - 1
     - +60.7 ps
     - scheduler, grant total of destination 0 to its ``queued_value``
     - 21
   * - 2
     - +61.0 ps
     - grant unit, grant total of source 8 to ``tx_grant_count``
     - 21
   * - 3
     - +61.2 ps
     - scheduler ``dequeue_dest`` to the queue manager's ``length``
     - 15

The worst hold paths at FF are the packet stream inputs into the segmenter's
FIFO (+4.1 ps) and, in shift, the same ends (+4.2 ps). The reorder update
(design review J4) and the SRAM write paths (+184.2 ps at SS) are not among
the worst.

The bench at 0.909 ns
---------------------

Eleven runs pass at the grade's clock. ``core_tx_resets`` fails at
34,244.7 ns::

  BENCH FAIL 34244667 ns: source 1: packet 384 from 1 to 1, 560 bytes
  expected, the first beat starts 89

The packet is the port's own traffic to itself in the run's round-trip case,
with the planes at 466 to 475 ns. Probes in a copy of the reorder unit showed
the grant at 31,927.8 ns, the cell declared lost 2048 cycles later at
33,794.2 ns, and the cell at the reorder at 33,889.8 ns, 2158 cycles after
its grant, where it was dropped, so LOST_CELLS and WINDOW_DROPS read 1 and
the packet was dropped. At 1.0 ns the same cells used up to 1994 of the 2048
cycles. The run passes down to 0.9715 ns, and with LOSS_TIMEOUT at 2400 it
passes at 0.909 ns for seeds 1, 2, 4 and 5. Its round trip of 950 ns is 1045
core cycles at the grade, outside the grade's limit of 1024, so the case lies
outside the specification at the faster clock, and the run stays a listed
miss (design review J1 and J3). Seed 3 also loses a peer's cells after the
first core reset, because the restart ends before every lane relocks
(design review J2).

Sign-off runs neither mutants nor coverage while a run fails, so ``make
grade_mutants`` runs both on the other eleven runs: 30 of 30 mutants and 17
of 20 control mutants caught, 99.6% of lines and 99.3% of branches covered.
The control survivors are 97 and 108 of release 1.1 and 106, the
``plane_down`` term of a receive lane's enable, which only
``core_tx_resets`` kills.

Release 1.4: the grade laid out again (u1)
------------------------------------------

Release 1.4 gives the grade the restart's wait for lock and step lengths of
2816 and 1127 cycles, so its layout was made again from the new copy
(``make grade_build``) with t3's settings: release 1.1's core of 629 rows of
6281 sites and 10 ps of hold margin in the ECO round. Nothing else changed,
and the flow closed it in one run.

.. list-table:: The grade in release 1.3 (s6) and in release 1.4 (u1, sign-off)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells synthesized at 0.909 ns, placed
     - 65,800, 76,565
     - 66,113, 76,182
   * - setup, func SS / TT / FF (ps)
     - +60.7 / +194.3 / +234.4
     - +25.3 / +149.6 / +216.4
   * - setup, shift SS (ps)
     - +750.6
     - +679.5
   * - hold, func SS / TT / FF (ps)
     - +27.7 / +13.4 / +4.1
     - +27.8 / +18.5 / +6.3
   * - power at TT on the workload
     - 83.4 mW
     - 83.2 mW (59.5 of it SRAM, stated and views)
   * - static IR drop
     - 0.43%
     - 0.69% (4.9 mV)
   * - utilization, routed
     - 55.0%
     - 54.9%

The three worst setup paths at SS now start at the input ``egr_pkt_ready``,
within its 429 ps budget, and end at the enable of the reassembler's skid
clock gate and at its registers (+25.3 to +31.2 ps, six cells), where in
release 1.3 the scheduler's request totals came first. The bench at 0.909 ns passes eleven runs with the
new checks, and ``core_tx_resets`` fails on J1 alone with seeds 1 to 5 (see
the record of release 1.4's change). Seed 3 loses no peer's cell now, so J2
is closed at the grade.
