Spare cells
===========

Up to run c1 the layout held no spare cells, so any fix after tape-out would
have needed a new set of every mask. Run e1 added 854 spare cells in 64
groups, spread over the units and tied low, as the floorplan document
describes under Spare cells. It ran ``make finish`` from the floorplan on
the synthesized netlist of c1, which was left as it was, in 3 min 39 s on four
threads.

Placement and routing
---------------------

Every spare reached the final layout. ``reports/final_spares.rpt``::

    TIELOx1_ASAP7_75t_R       64
    NAND2x1_ASAP7_75t_R      128
    NOR2x1_ASAP7_75t_R       128
    INVx2_ASAP7_75t_R        128
    BUFx4_ASAP7_75t_R         64
    AOI22x1_ASAP7_75t_R       64
    OAI22x1_ASAP7_75t_R       64
    AO21x1_ASAP7_75t_R        64
    OA21x2_ASAP7_75t_R        64
    SDFHx1_ASAP7_75t_R        64
    ICGx1_ASAP7_75t_R         22

The clock tree builder, the repairs of every stage and the ECO round left
their cells and connections unchanged (the floorplan check's spare items
pass on ``final.def`` too), and no spare moved by more than 1.6 um after
detailed placement. The router ended with no violation after routing and
after the ECO round, and global routing with 20 edges over their adjusted
capacity. The repairs report the 64 tie nets as held by dont_touch, which is
intended.

Timing moved more than the 99 um2 of spares would suggest, because the
placement that the groups disturbed gave the clock tree builder and the
repairs a different start. The worst core_clk path moved from
``u_scheduler.tx_request_count[1]`` (+48.6 ps in c1, +127.3 ps in e1) to
``u_reorder.candidate_slot[0]`` (+101.4 ps), and the clock tree stage
inserted 5,699 hold buffers in place of 7,223. Before the ECO round the fast
corner read -4.1 ps of hold (+2.7 ps in c1), which the round repaired.

.. list-table:: Flow figures, slack in ps on the flow's extraction after the ECO round
   :header-rows: 1

   * - figure
     - c1
     - e1
   * - core_clk setup, SS
     - +48.6
     - +101.4
   * - hold, func, SS
     - +16.5
     - +24.2
   * - hold, both modes, FF
     - +9.5
     - +9.8
   * - core_clk skew at SS (own clock report)
     - 62.5
     - 59.8
   * - longest insertion delay at SS
     - 273.0 (rx_clk0)
     - 256.3 (rx_clk0)
   * - standard cells, spares included
     - 86,224
     - 85,576
   * - SLVT share
     - 3.79%
     - 4.67%
   * - cell area after detailed placement
     - 30,844 um2, 53.6%
     - 30,943 um2, 53.8%
   * - cell area routed
     - 32,192 um2
     - 32,184 um2
   * - global route overflow
     - 24 edges
     - 20 edges
   * - router violations
     - 0
     - 0

Checks
------

The floorplan check passed with its three new items (``spares/count``,
``spares/tied`` and ``spares/units``), and its broken copy, whose spare
``spare_sdfh_0`` was clocked by ``core_clk``, failed ``spares/tied``. The
equivalence of the placed netlist with the RTL passed with the spares in it,
since their outputs reach no compare point. The scan shift passed
(``SCAN PASS: 25624 bits through 8 chains``, with 64 spare flip-flops with a
tied clock counted apart), and so did the SLVT share, the corner views, the
clock report (24 items) and the Gray bus report (64 items). The hand-off
views were written and the check of the abstract passed. The spares leak
0.10 uW together at the typical corner.

Sign-off was not run on e1, neither in full nor early (``make early``), and
the checks of the views against sign-off were not run either. The timer's
``check_setup -no_clock`` lists the 64 spare flip-flops as register clock
pins without a clock, although each such pin is held at 0 by a tie cell.
Whether sign-off's ``constrained`` check takes them as tied is not shown
until it runs. The figures of ``runs/signoff.csv`` must be recorded again,
since the slack has moved by more than the 2% that ``record`` allows.
