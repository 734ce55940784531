Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the
slow corner on the flow's own extraction unless marked sign-off, hold is the
worst of both modes at the fast corner, overflow counts the global-route
edges above their adjusted capacity (all with free tracks left), and DRC is
the router's count after detailed routing. The records beside this file give
cause, fix and figures for the runs that changed the flow.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 8 14 8 6 10

   * - run
     - input
     - stage reached
     - core_clk WNS
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area (um2)
   * - p1
     - depth 8, first full RTL
     - detailed placement
     - -59.7
     - -329
     - not timed
     - 2 tracks
     - not run
     - 53.6%
   * - r1
     - p1's placement
     - GDS
     - +49.2 (sign-off +57.4)
     - 0
     - sign-off -74.7 (shift)
     - 24 edges
     - 12
     - 31,888, 55%
   * - r2
     - later placement, depth 8
     - GDS
     - +34.5
     - 0
     - not repaired in shift
     - 16 edges
     - 12
     - 31,826, 55%
   * - r3
     - as r2, lane trees balanced
     - GDS, ECO
     - +42.0
     - 0
     - +7.8 after ECO
     - 16 edges
     - 12
     - 31,966, 55%
   * - r4
     - as r3, hold margin 10 ps
     - GDS, ECO
     - +34.3 (sign-off +35.3)
     - 0
     - sign-off +8.8
     - 16 edges
     - 12
     - 32,118, 56%
   * - r5
     - as r3, hold margin 5 ps
     - GDS, ECO
     - +34.2 (sign-off +35.4)
     - 0
     - sign-off +6.9
     - 16 edges
     - 12
     - 32,006, 56%
   * - p2
     - depth 6, ``make test``
     - detailed placement
     - -11.3
     - -11
     - not timed
     - 1 track
     - not run
     - 30,842, 53.8%
   * - b6
     - depth 6, SRAM pairs abutting
     - GDS
     - +50.0 (sign-off +63.0)
     - 0
     - sign-off -0.43 (SRAM input)
     - 12 edges
     - 0
     - 31,856, 55%
   * - b7
     - as b6, SRAM hold uncertainty 15 ps
     - GDS
     - +34.1 (sign-off +51.6)
     - 0
     - sign-off +4.3
     - 17 edges
     - 0
     - 31,881, 55%
   * - s1
     - ``make finish`` and a full sign-off on the b7 flow
     - sign-off, all checks but ``record``, which had no table yet
     - sign-off +51.6
     - 0
     - sign-off +4.3
     - 17 edges
     - 0
     - 31,881, 55.4%
   * - s2
     - ``make finish`` from commit cd5856d, sign-off with ``--record``
     - SIGNOFF PASS
     - sign-off +51.6
     - 0
     - sign-off +4.3
     - 17 edges
     - 0
     - 55.4%
   * - b8
     - ``make finish`` from commit d888e70 on a new machine, the layout of s2
     - GDS, sign-off timing
     - +34.1 (sign-off +51.6)
     - 0
     - sign-off +4.3
     - 17 edges
     - 0
     - 31,881, 55%
   * - c1
     - b8 with the RVT XOR2 and XNOR2 barred and a 30 ps hold guard at the
       SRAM clock pins
     - GDS, sign-off timing
     - +48.6 (sign-off +57.7)
     - 0
     - sign-off +8.6, SRAM inputs +9.4 against 30 ps
     - 24 edges
     - 0
     - 32,192, 56%
   * - s3
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       dc720dc
     - SIGNOFF PASS, own checks and view checks pass
     - sign-off +57.7
     - 0
     - sign-off +8.6
     - 24 edges
     - 0
     - 32,192, 56.0%
   * - r1.0
     - ``signoff run --release`` on the build of s3, commit 6e0cf9e
     - SIGNOFF PASS with the release bars
     - sign-off +57.7
     - 0
     - sign-off +8.6
     - as s3
     - 0
     - as s3
   * - h1
     - as s3, scan chains restitched along the clock trees before the hold
       repairs; 4,841 hold cells against 14,312
     - GDS (``make finish``), no ECO needed, own checks; sign-off not run
     - +53.0
     - 0
     - +5.2 (shift), no sign-off
     - 16 edges
     - 0
     - 31,649, 55%
   * - e1
     - c1's netlist with 854 spare cells in 64 groups
     - GDS, own checks
     - +101.4
     - 0
     - +9.8 after ECO
     - 20 edges
     - 0
     - 32,184, 56%

   * - m1
     - s3's flow, SRAM clock gates in the RTL
     - GDS, sign-off slack, power and clocks
     - sign-off +56.0
     - 0
     - sign-off +3.1
     - not kept
     - 0
     - not kept
   * - m2
     - m1 with the chains restitched along the trees and 30 ps of setup
       uncertainty given back at the SRAM clock pins
     - GDS, no ECO needed
     - +43.3
     - 0
     - +7.8
     - not kept
     - 0
     - not kept
   * - m3
     - m2 with the hold repairs held to the ends below their margin
     - GDS
     - +42.3
     - 0
     - +3.1 after ECO
     - not kept
     - 0
     - not kept
   * - m4
     - m3 with the spare cells
     - GDS, full sign-off: fails gate-level run (start 3), sdc and record
     - sign-off +93.5
     - 0
     - sign-off +1.1
     - not kept
     - 0
     - 31,364, 54.8% (sign-off)
   * - g1
     - m4 with clock gates on the quiet registers
     - GDS, equivalence, sign-off power
     - +66.9
     - 0
     - +3.2 after ECO
     - not kept
     - 0
     - not kept
   * - a1
     - g1 with every reset synchronizer asserting asynchronously
     - GDS, sign-off design, bench, structure, crossings and gate-level runs
       pass; set aside after review
     - not kept
     - 0
     - not kept
     - not kept
     - 0
     - not kept
   * - f3
     - g1 with the acknowledge's own reset, 35 ps of setup uncertainty at the
       SRAM clock pins and 5 ps of ECO hold margin
     - GDS, sign-off design, bench, structure, crossings, equivalence and
       gate-level runs, own checks
     - +36.6
     - 0
     - +5.2 after ECO
     - 13 edges
     - 0
     - 31,564, 55%
   * - s4
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       74bf723, release 1.1
     - SIGNOFF PASS, own checks and view checks pass
     - sign-off +46.2
     - 0
     - sign-off +3.7
     - 13 edges
     - 0
     - 31,564, 54.8%
   * - r1.1
     - ``signoff run --release`` on the build of s4, commit 5c2d72c
     - SIGNOFF PASS with the release bars
     - sign-off +46.2
     - 0
     - sign-off +3.7
     - as s4
     - 0
     - as s4
   * - n1
     - release 1.1's ``final.odb`` with the AUTO_DOWN change on spares, both
       routers limited to M2 to M4
     - stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - none
     - 168,185 after the first pass
     - as s4
   * - n2
     - as n1, detailed router at the flow's layers
     - detailed routing
     - not timed
     - not timed
     - not timed
     - none
     - 0, but 17 nets with new wires on M5 or V4
     - as s4
   * - n3
     - as n1, every other net held as special wires, wires spliced
     - GDS
     - not timed
     - not timed
     - not timed
     - none
     - 0, no change on M5 to M7
     - as s4
   * - n4
     - n3's layout, AUTO_DOWN on bit 6, full sign-off
     - every check passes but the record (no row yet)
     - sign-off +18.9
     - 0
     - sign-off +3.7
     - none
     - 0
     - as s4
   * - n5
     - as n4, a spare buffer on each lane's lock
     - sign-off frozen, routing, slack, electrical and clocks pass
     - sign-off +46.2
     - 0
     - sign-off +3.2
     - none
     - 0
     - as s4
   * - s5
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       9859f31, release 1.1 and the change of release 1.2
     - SIGNOFF PASS for both, own checks and view checks pass on both
     - sign-off +46.2
     - 0
     - sign-off +3.2
     - as s4
     - 0
     - as s4
   * - r1.2
     - ``signoff run signoff/fip_port_eco1.toml --release`` on the build of
       s5, commit 824c716
     - SIGNOFF PASS with the release bars
     - sign-off +46.2
     - 0
     - sign-off +3.2
     - as s4
     - 0
     - as s4
   * - t1
     - the 1100 MHz grade, release 1.2's RTL at 0.909 ns, its own outline
     - SIGNOFF FAIL on ``core_tx_resets`` and ``record`` alone
     - -12.0 placed, sign-off +59.1
     - -29 placed, 0
     - sign-off +3.9
     - 0 at placement (global route with extra iterations)
     - 0
     - 13,983, 54.8%, die 343.98 um wide
   * - t2
     - t1 in release 1.1's core of 629 rows of 6281 sites
     - sign-off slack failed, stopped
     - -71.7 placed, +43.2 global route, +50.4 after ECO
     - -1,236 placed, 0
     - sign-off -0.01 (a packet stream input)
     - not kept
     - 0
     - not kept
   * - t3
     - t2 with 10 ps of hold margin in the ECO round
     - 26 checks pass, open on ``core_tx_resets``, ``record`` without a row
     - sign-off +60.7
     - 0
     - sign-off +4.1
     - not kept
     - 0
     - 14,038, 55.0%
   * - s6
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       44b8de0, all three levels
     - grade SIGNOFF OPEN (25 passed, open on ``core_tx_resets``),
       releases 1.1 and 1.2 SIGNOFF PASS, own checks pass on all three
     - sign-off +60.7 (grade), +46.2 (releases 1.1 and 1.2)
     - 0
     - sign-off +4.1 (grade)
     - not kept
     - 0
     - as t3
   * - r1.3
     - ``signoff run signoff/fip_port_1100.toml --release`` on the build of
       s6, commit 0b35377
     - SIGNOFF FAIL with the release bars, 27 passed, the four checks of
       ``core_tx_resets`` failed
     - sign-off +60.7
     - 0
     - sign-off +4.1
     - as s6
     - 0
     - as s6
   * - k1
     - release 1.4's change on release 1.2's final layout, before review:
       6 spares, AUTO_DOWN in the ready term, no limit
     - layout; sign-off equiv, rtl, frozen, structure, crossings pass
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as s6 (release 1.2)
   * - k2
     - the change after review (K1, K2): 8 spares, 26 nets rerouted
     - layout; sign-off equiv, rtl, frozen, slack, electrical pass
     - sign-off +46.2
     - 0
     - sign-off +3.4
     - 0
     - 0
     - as s6 (release 1.2)
   * - u1
     - the 1100 MHz grade laid out again with release 1.4's function and
       the grade's step lengths, t3's settings
     - GDS; sign-off layout and timing checks pass, power 83.2 mW
     - sign-off +25.3
     - 0
     - sign-off +6.3
     - not kept
     - 0
     - 14,014, 54.9%
   * - s7
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       38dc608, all four levels
     - release 1.4 at 1.0 GHz SIGNOFF PASS (30 passed), grade SIGNOFF FAIL
       (25 passed, faults stopped by a full disk and passed when run again,
       open on ``core_tx_resets``), releases 1.1 and 1.2 SIGNOFF PASS, own
       checks pass on all four
     - sign-off +46.2 (1.0 GHz), +25.3 (grade)
     - 0
     - sign-off +3.4 (1.0 GHz), +6.3 (grade)
     - not kept
     - 0
     - as k2 and u1
   * - r1.4
     - ``signoff run signoff/fip_port_eco2.toml --release`` on the build of
       s7, commit b9a6a56
     - SIGNOFF PASS with the release bars, 31 passed, record 23 of 23
     - sign-off +46.2
     - 0
     - sign-off +3.4
     - as s7
     - 0
     - as s7
   * - r1.4g
     - ``signoff run signoff/fip_port_1100.toml --release`` on the build of
       s7, commit b9a6a56
     - SIGNOFF FAIL with the release bars, 27 passed (faults, record 23 of 23), failed bench, coverage, mutants, gatesim on the J1 row
     - sign-off +25.3
     - 0
     - sign-off +6.3
     - as s7
     - 0
     - as s7
   * - q1
     - after the tag of release 1.4: the testbench patch with the bound on
       the exact end of the restart steps, on the RTL of both grades
     - bench, coverage and mutants (both draws at 1.0 GHz, the eleven runs
       at the grade)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - q2
     - q1's testbench on the four layouts rebuilt by ``make
       signoff_builds``
     - final DEFs as in s7; sign-off bench and gate-level checks (24 of 24
       at 1.0 GHz, 22 of 24 at the grade, open on J1)
     - as s7
     - 0
     - as s7
     - as s7
     - 0
     - as s7
   * - v1 to v21
     - release 1.5's edit on release 1.4's layouts of both grades
       (``runs/restart_source_eco.rst``)
     - eco route, sign-off slack, electrical and clocks; v21 passes slack and
       electrical on both
     - not kept
     - not kept
     - not kept
     - eco route only
     - 0
     - as s7
   * - w1
     - release 1.5's testbench on release 1.4's RTL of both grades
     - every run fails at 1.0 ns and 0.909 ns, every new check among them
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - s8
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       3f4fb3f, edit v21
     - base DEFs equal to the released runs; 1.0 GHz change SIGNOFF FAIL on
       crossings alone (28 passed); grade's own clock report 91.1 ps skew;
       stopped before the grade's sign-off
     - sign-off +14.4 (1.0 GHz)
     - 0
     - sign-off +3.7 (1.0 GHz)
     - eco route only
     - 0
     - as s7
   * - v22 to v26
     - the edit corrected: the synchronizer's last flip-flop holds
       ``tx_enable``, a spare the last stage
     - v26 passes slack, electrical, clocks, crossings, equivalence and
       frozen on both, and the own clock report
     - sign-off passes
     - 0
     - sign-off passes
     - eco route only
     - 0
     - as s7
   * - w2
     - ``planes`` and ``control`` with seeds 1 to 5 on the RTL of edit v26
     - every run passes at 1.0 ns and 0.909 ns
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - s9
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       724ee4f, edit v26
     - base DEFs equal to the released runs; 1.0 GHz change failed the rtl
       check alone (4615 registers paired by name differ), stopped in its
       faults check
     - sign-off slack passes (42 of 42, 1.0 GHz)
     - 0
     - sign-off slack passes (1.0 GHz)
     - eco route only
     - 0
     - as s7
   * - s10
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       2fcf6aa, edit v26 with ``[[retimed]]``
     - base DEFs equal to the released runs; 1.0 GHz change SIGNOFF PASS (30
       passed); grade SIGNOFF FAIL on its faults check alone (29 passed),
       whose copies missed the planted faults; own checks pass on both
     - sign-off +14.6 (1.0 GHz), +21.8 (grade)
     - 0
     - sign-off +3.7 (1.0 GHz), +6.3 (grade)
     - eco route only
     - 0
     - as s7
   * - r1.5
     - ``signoff run signoff/fip_port_eco3.toml --release`` on the build of
       s10, commit 8d2d352
     - SIGNOFF PASS with the release bars, 31 passed, record 24 of 24
     - sign-off +14.6
     - 0
     - sign-off +3.7
     - as s10
     - 0
     - as s7
   * - r1.5g
     - ``signoff run signoff/fip_port_1100_eco1.toml --release`` on the
       build of s10, commit 60bb0ca
     - SIGNOFF PASS with the release bars, 31 passed (faults 2 of 2), record 24 of 24
     - sign-off +21.8
     - 0
     - sign-off +6.3
     - as s10
     - 0
     - as s7
   * - x1
     - release 1.5's RTL from ``rtl/``, new layouts of both grades in
       release 1.1's outline
     - GDS, both grades
     - +45.5 (1.0 GHz), +34.0 (grade)
     - 0
     - +5.1 after the ECO round (1.0 GHz)
     - 16 tracks
     - 0
     - 55%
   * - x2
     - first mended RTL, both grades
     - GDS, both grades; sign-off's slack, electrical, clocks and crossings
       on the 1.0 GHz layout pass (42 of 42 slack items)
     - +39.5 (1.0 GHz), +25.7 (grade)
     - 0
     - repaired in the ECO round
     - 16 and 17 tracks
     - 0
     - 55%
   * - x3
     - release 1.6's RTL at commit d09f7e2, both grades
     - GDS, both grades
     - +52.7 (1.0 GHz), +45.2 (grade)
     - 0
     - +5.1 (1.0 GHz), +10.1 (grade) after the ECO round
     - 16 and 17 tracks
     - 0
     - 31,732 and 31,699, 55%
   * - s11
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       d09f7e2, the layouts of x3
     - the grade's own clock report failed, core_clk skew 81.3 ps at SS; the
       1.0 GHz sign-off passed every check it reached (to drc) and was
       stopped for s12
     - as x3
     - 0
     - as x3
     - as x3
     - 0
     - as x3
   * - x4
     - the grade with an SRAM clock pin buffered at the tree stage
     - GDS; own clock report 64.7 ps of skew at SS
     - +38.6 (grade)
     - 0
     - repaired in the ECO round
     - as x3
     - 0
     - 55%
   * - s12
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       ef9f4db
     - SIGNOFF PASS at 1.0 GHz (29 passed) and at 1100 MHz (30 passed);
       own checks pass on both
     - sign-off +63.3 (1.0 GHz), +45.6 (grade)
     - 0
     - sign-off +2.8 (1.0 GHz), +6.6 (grade)
     - as x3 and x4
     - 0
     - 55.1%, 55.1%
   * - x5
     - first form of release 1.7's RTL, both grades
     - GDS, both grades; sign-off's slack and electrical pass on both
     - sign-off +56.8 (1.0 GHz), +36.8 (grade)
     - 0
     - sign-off +1.5 (1.0 GHz), +6.9 (grade)
     - as x6
     - 0
     - 55%
   * - x6
     - release 1.7's RTL at commit e454d23, both grades
     - GDS, both grades; sign-off's slack and electrical pass on both, own
       clock and Gray bus reports pass
     - sign-off +55.4 (1.0 GHz), +23.8 (grade)
     - 0
     - sign-off +3.0 (1.0 GHz), +4.7 (grade)
     - 11 and 11 tracks
     - 0
     - 55%
   * - s13
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       8d4710c
     - SIGNOFF PASS at 1.0 GHz (29 passed) and at 1100 MHz (30 passed);
       own checks pass on both
     - sign-off +55.4 (1.0 GHz), +23.8 (grade)
     - 0
     - sign-off +3.0 (1.0 GHz), +4.7 (grade)
     - as x6
     - 0
     - 54.9%, 55.2%
   * - x7
     - first form of release 1.8's RTL, both grades
     - GDS, both grades; the grade fails sign-off's port buffer check on
       ``core_rst_n``
     - sign-off +50.9 (1.0 GHz), +45.2 (grade)
     - 0
     - sign-off +0.4 (1.0 GHz), +7.8 (grade)
     - not recorded
     - 0
     - 55%
   * - x8
     - x7 with every port net held at the tree stage
     - GDS, both grades; both fail sign-off's slew check on the scan enable
       tree
     - sign-off +71.6 (1.0 GHz), +46.5 (grade)
     - 0
     - sign-off +2.5 (1.0 GHz), +7.2 (grade)
     - not recorded
     - 0
     - 55%
   * - x9
     - the held-back new total, the net of a port with one buffer held
     - GDS, both grades; sign-off's slack and electrical pass on both
     - sign-off +83.9 (1.0 GHz), +41.5 (grade)
     - 0
     - sign-off +1.9 (1.0 GHz), +5.2 (grade)
     - not recorded
     - 0
     - 55%
   * - x10
     - release 1.8's RTL at commit 59c9404, both grades
     - GDS, both grades; sign-off's slack and electrical pass on both
     - sign-off +119.4 (1.0 GHz), +26.4 (grade)
     - 0
     - sign-off +5.2 (1.0 GHz), +6.9 (grade)
     - 7 and 16 edges
     - 0
     - 55%
   * - s14
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
       445d9b2
     - SIGNOFF PASS at 1.0 GHz (29 passed) and at 1100 MHz (30 passed);
       own checks pass on both
     - sign-off +119.4 (1.0 GHz), +26.4 (grade)
     - 0
     - sign-off +5.2 (1.0 GHz), +6.9 (grade)
     - as x10
     - 0
     - 55.1%, 55.2%

Records
-------

* :doc:`clock_tree_flavour`: LVT against SLVT clock buffers (r1).
* :doc:`shift_hold_between_trees`: hold in shift mode between the six trees,
  and the port buffers (r1 to r5).
* :doc:`macro_spacing`: router markers between back-to-back SRAMs (r1 to r5,
  fixed in b6).
* :doc:`sram_hold_margin`: the hold miss at an SRAM write input (b6 to b7).
* :doc:`placement_timing`: the placed core_clk miss at depth 8 and at depth 6
  (p1 and p2).
* :doc:`corner_views`: cells whose timing arcs differ between corners (b8 to
  c1).
* :doc:`sram_hold_guard`: the hold guard at the SRAM clock pins (b8 to c1).
* :doc:`hand_off_views`: the hand-off views against sign-off and the block
  (v1 on the layout of b8, and the views of c1).
* :doc:`scan_order_hold`: hold cells on the scan paths, and the chains
  restitched along the clock trees (s3 to h1).
* :doc:`power_breakdown`: the power of s3 by group, unit, clock gate and bus,
  and the fixes ranked by expected saving.
* :doc:`power_recovery`: the power runs of release 1.1 (m1 to f3).
* :doc:`signoff`: excerpts of the full sign-off runs s14, s13, s12, s10, s7, s6, s5, s4 and s3 and of the
  project's own checks on their layouts. ``signoff.csv`` holds the figures it recorded.
* :doc:`spare_cells`: the spare cells for metal-only changes (c1 to e1).
* :doc:`auto_down_eco`: release 1.2's AUTO_DOWN as a metal-only change on
  release 1.1's layout (n1 to n5).
* :doc:`speed_grade_1100`: the 1100 MHz grade of release 1.3, its synthesis,
  placement, hold margin and testbench miss (t1 to t3), and its new layout
  with release 1.4's function (u1).
* :doc:`restart_lock_eco`: release 1.4's restart wait for lock as a
  metal-only change on release 1.2's layout, its equivalence and testbench
  (k1, k2).
* :doc:`restart_source_eco`: release 1.5's restart start and LOSS_TIMEOUT
  as a metal-only change on release 1.4's layouts of both grades, the
  edits, the new checks on release 1.4, the seeds and the change's figures
  (v1 to v26, w1, w2, s8 to s10).
* :doc:`port_fixes`: release 1.6's six mends, their testbench cases, the
  review of the mends and the new layouts of both grades (x1 to x4, s11,
  s12).
* :doc:`grant_repeat`: release 1.7's repeated grant total, its testbench
  cases, the review of the mend and the new layouts of both grades (x5, x6,
  s13).
* :doc:`grant_rotation`: release 1.8's request and grant fields moved on by
  values sent, the testbench cases, the two reviews and the new layouts of
  both grades (x7 to x10, s14).
