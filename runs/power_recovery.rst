Power recovery for release 1.1
==============================

Release 1.0 drew 99.8 mW in sign-off's power check (run s3): 52.0 mW of
stated SRAM power, 22.9 mW from the SRAM views and 24.9 mW of logic. Release
1.1 sets a goal of 85.4 mW, the stated SRAM power plus at most 33.4 mW for
everything that the design controls, 30% below 1.0's 47.8 mW, with every
target and constraint of 1.0 kept. :doc:`power_breakdown` gives the causes.
Every figure below is sign-off's power check in the functional mode at TT,
with the activity of the workload run on the final netlist, and every SRAM
figure is an estimate that rests on the typical-only views.

SRAM clocks
-----------

Each SRAM view charges 1.345 pJ on every clock edge whatever its chip enable
is, 2.70 mW a macro, while the workload accesses the cell buffer in 19.5% of
the cycles, the next pointers in 30% and the reorder buffer in 42%. Each SRAM
wrapper now gates its macro's clock with the chip enable (run m1). The tree
builder puts a ``BUFx12f`` behind each gate, and the gate's enable check, one
gate and buffer earlier than the macro's own, keeps over 120 ps at SS. The
SRAM views fell from 22.9 to 7.4 mW. The logic barely moved (24.9 to
24.3 mW), so this part of the saving rests on the views alone
(:doc:`../doc/design_review`, G1).

Hold cells and spares
---------------------

Restitching the scan chains along the clock trees (:doc:`scan_order_hold`)
and holding the hold repairs to the ends below their margin took the hold
cells from 10,167 in m1 to 1,720 in m3. The ends then sit at the margin, and
m4 read +3.1 ps of hold on the flow's extraction and +1.1 ps in sign-off, so
the ECO round now keeps 5 ps (f2). The 854 spare cells of
:doc:`spare_cells` joined in m4. Their leakage is 0.1 uW.

Quiet registers
---------------

The breakdown found 1,737 ungated registers that change on fewer than 1% of
edges. The reorder's per-source contexts, the grant totals and the
registers' configuration, counters and read data now sit behind clock gates
whose enables cover every update (run g1, 33 gates). The loss timers, which
count on most cycles under traffic, stay on the free clock, and so do the
queue lengths of the queue manager (0.28 mW in the breakdown), whose
dequeue term lies on release 1.0's second-worst setup path (+68.0 ps). The logic fell
from 24.1 to 22.2 mW, most of it in the sequential and clock groups.

The reset fault
---------------

The full sign-off of m4 failed its gate-level run from one of three random
starts: ``ctl_ack`` rose during the core reset at power-up, because the
synchronous reset synchronizers leave every register free for up to three
edges. Release 1.0's synthesized netlist shows it in 44 of 100 random
starts, so 1.0 passed its three draws by chance. Run a1 made all 16
synchronizers assert asynchronously, which passed every check of sign-off,
but review showed that the synchronized resets then become asynchronous
signals inside their domains (:doc:`../doc/design_review`, G8). Run f3 keeps
the synchronous synchronizers and gives ``ctl_ack`` alone an asynchronously
asserted reset.

Figures
-------

Power in mW. The logic is ``power_mw`` less ``macro_power_mw``, and the SRAM
views are ``macro_power_mw`` less the 52.0 mW of stated power. Slack in ps
from sign-off where it ran, else from the flow's own extraction (marked
flow).

.. list-table::
   :header-rows: 1
   :widths: 8 28 9 9 8 8 8 8 14

   * - run
     - change
     - power_mw
     - SRAM views
     - logic
     - clock
     - hold cells
     - setup SS
     - hold FF
   * - s3
     - release 1.0
     - 99.8
     - 22.9
     - 24.9
     - 6.1
     - 14,312
     - +57.7
     - +8.6
   * - m1
     - SRAM clock gates
     - 83.6
     - 7.4
     - 24.3
     - 5.6
     - 10,167
     - +56.0
     - +3.1
   * - m2
     - chains restitched along the trees
     - not run
     -
     -
     -
     - 5,779
     - flow +43.3
     - flow +7.8
   * - m3
     - hold repairs only below the margin
     - not run
     -
     -
     -
     - 1,720
     - flow +42.3
     - flow +3.1
   * - m4
     - spare cells
     - 83.5
     - 7.4
     - 24.1
     - 5.6
     - 2,045
     - +93.5
     - +1.1
   * - g1
     - gates on the quiet registers
     - 81.5
     - 7.4
     - 22.2
     - 5.0
     - 1,479
     - flow +66.9
     - flow +3.2
   * - f3
     - ECO hold margin 5 ps, acknowledge reset
     - not run
     -
     -
     -
     - 1,464
     - flow +36.6
     - flow +5.2
   * - s4
     - f3 from a fresh clone, release 1.1
     - 81.9
     - 7.4
     - 22.5
     - 5.4
     - 1,464
     - +46.2
     - +3.7

Runs m1 to m4 and f3 were built on the main checkout and g1 and a1 on a copy
of it. m1 ran sign-off's slack, power and clocks checks, g1 its power check,
m4 the full sign-off (failed gate-level run, sdc and record, as above and in
the constraints' history), and a1 and f3 its design, bench, structure,
crossings, gate-level and equivalence checks, and s4 the full sign-off
(SIGNOFF PASS). The power of m2, m3 and f3 was not measured. From 1.0 to 1.1
the design's own share fell from 47.8 to 29.9 mW (37%), the SRAM views from
22.9 to 7.4 mW and the logic from 24.9 to 22.5 mW (10%).
