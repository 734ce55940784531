Hold cells on the scan paths
============================

The released layout (run s3) held 14,193 cells named ``hold*`` (16% of the
placed cells), and ``checks/hold_cells.tcl`` counts 14,312 hold cells in
12,234 chains on it (the 119 more are port buffers that the repair resized to
delay cells). 9,177 chains (10,392 cells) ended at the scan input (SI) of a
flip-flop, 1,813 (2,334) at a data input, 856 (1,131) at an SRAM input and
388 (455) elsewhere. By stage, counted the same way on each stage's
database: 7,225 in the clock tree stage, 3,681 more on global routes and
3,406 more in the ECO round.

Cause
-----

``flow/scan.tcl`` stitches each tree's flip-flops by location, in 10 um
strips, after the first global placement and before the trees exist. The
design is clock gated throughout (220 clock gates, each with SE from
``scan_en``, before 86% of the flip-flops), and the tree builder gives every
gate its own subtree. A shift path is a direct wire from QN to SI, so its
hold slack is the clock-to-output delay less the hold time and the 10 ps
uncertainty, less the skew and the 5% derates on the uncommon part of the
two clock paths.

Measured on ``cts_tree.odb`` (after the tree, before any repair), in a
session set up as in ``flow/cts.tcl`` (``read_modes``,
``add_sram_hold_margin``, ``estimate_parasitics -placement``), with slack in
ps at the fast corner:

.. list-table::
   :header-rows: 1

   * - figure
     - all 24,079 shift paths
     - the 2,733 below the 5 ps margin
   * - flip-flops on one leaf clock net
     - 5,238 (21.8%)
     - 0
   * - under one clock gate
     - 7,862 (32.7%)
     - 26 (1%)
   * - behind a clock gate whose SE is ``scan_en``
     - 20,659
     - 2,707
   * - uncommon clock path, both branches
     - 118 ps, 5.6 buffers
     - 212 ps, 9.9 buffers, about 10.6 ps of derates
   * - skew, capture later
     - 0.0 ps mean, 18.4 ps at most
     - 4.1 ps mean, 8.8 ps at the 90th percentile

Shift paths within one leaf net had 11.7 ps at worst, 19.1 ps at the 1st
percentile and 23.7 ps at the median; across leaf nets the median was
11.7 ps, the 10th percentile 3.4 ps and the worst -12.0 ps (653 below 0,
7,322 below 10 ps, 13,279 below 15 ps). Shift mode adds nothing: the same
figures hold at ``shift_fast``, no failing shift path joins two trees, and
the five lockup latches between trees have 26.7 ps or more at their inputs.
At SS no shift path is below 5 ps. Of the SI ends with hold cells in the
final layout, 2,718 were below 5 ps on ``cts_tree.odb``, 4,214 between 5 and
10 ps and 2,033 between 10 and 15 ps: the repairs also pad ends that meet
their margin narrowly (see ``tools/README.rst``, Hold repair hook), and each
later stage repairs again to its margin on its own parasitics.

The transmit lanes were the worst, 1,382 of the 2,733 ends below 5 ps. Each
lane has about 2,264 scan flip-flops (9,052 together, 38% of all), nearly
all on ``core_clk``: together 1,920 of ``input_cell``, 2,048 of
``serial_cell``, 4,160 FIFO words behind 16 entry gates a lane and 260 of
``pending_data``, with only 410 on ``tx_clk``; their shift paths end behind
77 clock gate branches. The four lanes lie interleaved over one area (x 46
to 149 um, 166 for lane 3, and y 2 to 82 um for each), bit slice beside bit
slice, so a 10 um strip passes from entry to entry and lane to lane (35% of
the hops go to another lane): 14 to 19% of their shift paths shared a leaf
net and 19 to 24% a clock gate, the uncommon clock paths averaged 126 to
155 ps by unit, and their mean slack was 12.1 to 12.6 ps against 15 to 25 ps
in most other blocks.

Fix
---

``cts.tcl`` now calls ``restitch_scan_chains`` (``flow/scan.tcl``) after the
trees and the lane delay chains, before the port budgets and any repair.
Each segment of a chain, the flip-flops of one tree between a port or lockup
latch and the next, is put in the order of a walk of its clock tree: at each
clock net the flip-flops it clocks and the subtrees below it are taken
nearest first from where the walk stands, each subtree whole. Each segment
keeps its flip-flops and its first and last flip-flop, so the scan ports,
the 5 lockup latches and their clocks, the chain lengths (8 of 3,011) and
the chains' last flip-flops (no synchronizer first stage) stay as stitched;
the procedure traces the chains again and stops on any change. One slew
buffer left without load is removed.

22,173 of the 24,075 shift paths now run within one leaf net. On the
restitched ``cts_tree.odb`` 12 SI ends are below 5 ps at FF (91 below 10 ps,
worst -5.0 ps). The flip-flop to flip-flop length of the chains fell from
81.1 to 69.2 mm; 40 hops are longer than 50 um, against 8.

Figures
-------

``make finish`` from the floorplan, figures of the flow on its own
extraction (``eco_before.rpt``, and ``eco_after.rpt`` for s3), slack in ps.
Sign-off was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - s3
     - h1
   * - hold cells (``make hold_cells``)
     - 14,312
     - 4,841
   * - chains at SI / D / SRAM / other
     - 9,177 / 1,813 / 856 / 388
     - 155 / 2,235 / 1,093 / 487
   * - cells in them
     - 10,392 / 2,334 / 1,131 / 455
     - 165 / 2,708 / 1,350 / 618
   * - hold cells added by stage: tree, global routes, ECO
     - 7,225, 3,681, 3,406
     - 2,133, 2,708, none
   * - setup, slow
     - +48.6
     - +53.0
   * - hold before the ECO round, worst of both modes
     - +2.7
     - +5.2, so the round repairs nothing
   * - hold of the layout: slow, fast, shift slow, shift fast
     - +16.5, +9.5, +16.5, +9.5
     - +31.1, +9.9, +27.9, +5.2
   * - cell area, global route overflow, DRC
     - 32,192 um2, 24 edges, 0
     - 31,649 um2, 16 edges, 0
   * - wire length after routing
     - 715.4 mm
     - 704.1 mm

The worst hold, +5.2 ps in shift at FF, is the input path of
``g_rx_lane[0].u_rx_lane.input_valid``; without an ECO round the flow ends
above its ECO margin of 3 ps rather than padded past it. The scan shift
through all eight chains, the clock report (24 items), the Gray bus report
(64 items), the SLVT share and the corner views pass on the new layout.

More hold cells end at data and SRAM inputs than in s3 (4,676 cells against
3,920). Before the tree's hold repair about as many such ends missed the
margin as in s3 (408 data and 419 SRAM inputs, against 410 and 377), but the
repairs padded more ends that met it: of the 2,120 ends of the 2,534 cells
that the repair on global routes added, 9 were below 5 ps just before it and
1,881 between 5 and 20 ps.

The hold repairs were then held to the ends below their margin (the hook in
``tools/``). With the SRAM clock gates of release 1.1 in the netlist, run m2
(chains restitched, repairs as before) held 5,779 hold cells and run m3 (the
same with the hook) 1,720, of which 24 end at scan inputs.
