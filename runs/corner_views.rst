Cells whose views differ between corners
========================================

Until run c1 the documents said that the kit's fast-corner RVT libraries
have no A-to-Y arc for XOR2 and XNOR2, so that such paths went untimed at
the fast corner. Read alone by the timer, the fast-corner RVT SIMPLE library
gives XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 three A-to-Y and three B-to-Y arcs
each: one under ``when !B``, one under ``when B`` and one with no condition
and all four transitions. The slow and typical views have only the two
conditional arcs. What had been seen was the timer's warning, in a timer run
with the slow and the fast corner loaded, that the unconditional arc of the
fast view has no match in the slow view::

    Warning 1111: cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R
      A -> Y timing group combinational not found in cell
      asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x1_ASAP7_75t_R.

Such a run keeps the arcs of the first view and drops the unmatched
ones, so at the fast corner these cells are timed through the conditional
arcs alone.

What was lost
-------------

With every library of the three corners read into one timer run, exactly seven
cells disagree, all in the fast-corner RVT SIMPLE view, with two arcs each:
XOR2x1, XOR2x2, XOR2xp5, XNOR2x1, XNOR2x2, XNOR2xp5 (A and B to Y) and
HAxp5 (A and B to SN). The ``xp5`` and ``HAxp5`` cells were already barred.
The LVT and SLVT views, and every other library, agree between corners.

On the layout of run b8 (``make finish`` from commit d888e70, the layout of
s2 rebuilt on the present machine) the four cells stood 1,241 times, with
1,683 hold endpoints behind them. Every one of these endpoints was still
timed at the fast corner in the flow, through the conditional arcs, so no
endpoint lost its timing. But their hold slack read better with both corners
loaded than with the fast corner alone, on the same netlist and extraction:

.. list-table::
   :header-rows: 1

   * - figure, fast corner, 1,683 endpoints
     - value
   * - better by more than 0.5 ps with both corners loaded
     - 266 endpoints
   * - better by more than 2 ps
     - 203 endpoints
   * - largest difference
     - 12.3 ps (``g_rx_lane[3].u_rx_cell.crc16_shifted[14]``)
   * - worse with both corners loaded
     - none

Sign-off reads each corner in a timer run of its own (its fast-corner script
reads only the fast libraries, and its log has no such warning), so it timed
all three arcs and lost nothing. The flow's hold repair at the fast corner
was the part that worked on optimistic figures.

Fix
---

Synthesis and every repair bar the four RVT cells, so that no cell whose
views disagree between corners enters the design. Synthesis maps the same
logic to LVT XOR2x2 and XNOR2x2 (1,528 instances in run c1), and the cell
count fell from 64,889 to 64,730. ``checks/corner_views.tcl`` reads the
libraries of all three corners in one timer run, lists each cell that the
timer reports as disagreeing, and fails if one of them is not in the flow's
barred list or stands in the synthesized or placed netlist. On the b8 layout
it failed with 1,241 instances; on c1 it passes. It runs in CI on the placed
netlist and in ``make signoff`` on the final one.
