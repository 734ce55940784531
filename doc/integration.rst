Integration notes
=================

The port is delivered as a hardened block for the chip top. The chip holds four
copies, one for each 100 Gb/s of line traffic. This page gives what the chip
top must provide and what it can rely on. The measured figures come from run
s4 (release 1.1), in which ``make signoff`` rebuilt the design from a fresh
clone and ran the full sign-off and the project's own checks, unless another
run is named. Releases 1.2, 1.4 and 1.5 change only what their sections list,
and the 1100 MHz grade what the next section lists. Releases 1.6 to 1.8 lay
both grades out anew, and their section gives the figures of run s14 that
replace those of earlier runs.

The 1100 MHz grade
------------------

Release 1.3 added a second grade of the port with the core clock at 1100 MHz
(:doc:`speed_grade`), and releases 1.4 and 1.6 to 1.8 lay it out again with their
function and the grade's restart steps. It is a new layout in release 1.1's
outline, with the same pins in the same order, the same floorplan, power
grid, scan structure and spare cell scheme, so the pin tables, placement and
power sections of this page hold for it. The sections of releases 1.2 to
1.8 hold for its registers, restart and receive PHY. The hand-off views of
the grade are written by ``make grade_views`` into
``build/fip_port_1100/views``. The table gives release 1.4's layout (run s7),
and the section of releases 1.6 to 1.8 that of release 1.8 (run s14).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - 1100 MHz grade
   * - core clock
     - ``core_clk`` at 1100 MHz, SDC period 0.909 ns, with 30 ps of setup
       and 10 ps of hold uncertainty. The functional constraints are
       ``constraints/func_1100.sdc``. The lane clocks, the test clock and
       the shift constraints are those of 1.0 GHz.
   * - port budgets
     - as at 1.0 GHz in ps: the packet streams leave 429 ps inside the
       block for inputs and 379 ps for outputs
   * - fabric and software
     - the fabric round trip, the ports' latency included, must stay below
       1024 ns (1127 core cycles, the grade's quiet step), the difference in
       delay between planes below 58 ns plus two fabric traversals, and
       from release 1.5 LOSS_TIMEOUT's reset value of 4096 covers the
       longest time from a grant to its cell, 3298 core cycles, with 24% to
       spare. After the start the restart's steps take 3.58 us, and the wait
       for the lanes' lock ends at the latest 6.28 us after the start.
   * - power
     - 83.2 mW in the functional mode at TT on the workload: 52.0 mW of
       stated SRAM power, 7.5 mW from the SRAM views and 23.7 mW of logic.
       Static IR drop 0.69% (4.9 mV). The SRAM figures are estimates.
   * - threshold flavours
     - of 76,182 standard cells, 87.3% RVT, 7.5% LVT and 5.1% SLVT (1.0 GHz:
       91.1%, 5.6% and 3.2% of 73,950), as synthesis at 0.909 ns and the
       layout repairs chose them
   * - cells
     - 66,113 synthesized, 76,182 placed, with 2,459 hold cells and 854
       spare cells in 64 groups
   * - scan
     - eight chains, 24,090 flip-flops with the AUTO_DOWN and
       ``steps_done`` registers in the RTL: chains 0 and 1 hold 3,012 and
       pass their data on without inversion, the others hold 3,011
   * - clock tree
     - insertion 270.1 ps at SS by sign-off (rx_clk0), skew 61.0 ps on
       ``core_clk`` at SS by the own clock report
   * - timing models
     - in run s7 the models agreed with the block within 0.69 ps on every
       arc at each corner, and the written constraints with sign-off within
       0.3 ps. Worst setup +25.3 ps at SS, from ``egr_pkt_ready``, worst
       hold +6.3 ps at FF, at an SRAM write input.

Releases 1.6 to 1.8
-------------------

Release 1.6 mends six faults of release 1.5 at the ports of both grades
(``runs/port_fixes.rst``), release 1.7 limits release 1.6's repeated
grant total (``runs/grant_repeat.rst``), and release 1.8 moves the request
and grant fields on only by values that a lane has sent
(``runs/grant_rotation.rst``). Each lays both grades out anew from
its RTL, in release 1.1's outline, with the same pins in the same order, the
same floorplan, power grid, scan structure and spare cell scheme. Register
reset values and meanings do not change, and no field was added. The
hand-off views are written by ``make views`` into ``build/fip_port/views``
and by ``make grade_views`` into ``build/fip_port_1100/views``, with the
figures of run s14 (release 1.8), which replace those of earlier runs where
this table gives them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - cell headers
     - every header carries the SOURCE value in force when the cell leaves,
       also for a cell queued before a SOURCE write
   * - aligned set
     - the lanes whose markers arrive within the window of the earliest
       stay in the set, and a late or silent lane leaves it alone and is
       counted once in ALIGN_LOSSES. A locked lane outside the set whose
       marker is late or missing costs the set a wait of up to
       ``ELASTIC_DEPTH``/2 + 2 words once a frame.
   * - grant field
     - the field moves on only by values that a lane outside the lane
       choice's down set has put into a block. A new total goes ahead of the
       rotation once the rotation has moved on 16 times since the last one
       that did, and otherwise leaves with its source's turn. A source in the
       rotation is named again within 17 values, 181 core cycles at full load
       (199 at the grade), and a granted source within 18 values of its
       grant. In the testbench's full-load case the longest gap was 77.0
       cycles at 1.0 GHz and 92.9 at the grade, and a new grant past 12
       flagged idle peers reached ``tx_data`` at most 26.4 cycles after its
       request at the receive pins (27.4 at the grade, 32.7 and 33.3
       allowed). A source's grant total is shown again at each repeat of its
       request total while all of it is granted, once its read point has
       skipped a lost cell with no later cell of it in the window and until
       a cell of it is accepted. One flow alone runs at 4.595 cycles per
       cell at 1.0 GHz and 5.206 at 1100 MHz (run s14)
   * - request field
     - the field moves on only by values sent, round-robin over the
       destinations with requests not yet granted
   * - LOSS_TIMEOUT
     - the longest time from a grant to its cell's arrival is 2999 core
       cycles at 1.0 GHz and 3298 at the grade, and the reset value of 4096
       keeps 37% and 24% (Loss in :doc:`interface`)
   * - a peer's restart
     - the port ignores the peer's request and grant fields and cells from
       its first restart flag that the port takes until 1025 to 1280 core
       cycles after its last (1129 to 1410 at the grade). The fabric must
       deliver every restart flag to every port (Fabric conditions).
   * - transmit lanes
     - the transmit FIFOs are cleared by the two resets alone. After a
       SOURCE write during the restart's steps up to three idle blocks that
       a lane wrote before the access leave with the old value.
   * - PLANE_DOWN
     - every cell whose blocks all reach the lane after a clear is used
   * - layout, 1.0 GHz
     - 76,020 cells placed (66,268 synthesized) with 1,837 hold cells and 854
       spare cells in 64 groups, none used. Eight scan chains, 25,760 bits
       shifted through them. The reorder buffer's low SRAM clock pin has one
       buffer of the tree stage. Insertion 286.8 ps at SS (rx_clk1),
       core_clk skew 64.1 ps at SS with the SRAM clock pins. Worst setup
       +119.4 ps at SS, worst hold +5.2 ps at FF. Power 81.5 mW in the
       functional mode at TT on the workload (52.0 mW of stated SRAM power,
       7.3 from the SRAM views, 22.2 of logic), static IR drop 0.42%. The timing models agreed with the block within 0.43 ps on every arc at each corner, and the written constraints with sign-off within 0.78 ps.
   * - layout, 1100 MHz
     - 76,819 cells placed (67,085 synthesized at 0.909 ns) with 2,069 hold
       cells and 854 spare cells, none used. Eight scan chains, 25,768 bits
       shifted. No SRAM clock pin needs a buffer of the tree stage (Clock tree
       in :doc:`clock_and_route`). Insertion 273.0 ps at SS (rx_clk0),
       core_clk skew 57.3 ps at SS with the SRAM clock pins. Worst setup
       +26.4 ps at SS, worst hold +6.9 ps at FF. Power 83.9 mW (52.0, 7.9 and 23.9 mW),
       static IR drop 0.43%. The timing models agreed with the block within 0.51 ps on every arc at each corner, and the written constraints with sign-off within 0.99 ps.

Release 1.5
-----------

Release 1.5 starts the restart sequence once SOURCE is written and the
transmit side is out of reset, and resets LOSS_TIMEOUT to 4096 (Restart and
Loss in :doc:`interface`). It is made on release 1.4's layouts of both grades
in M1 to M4 and V1 to V3 alone, so the outline, pins, placement, cells, power
grid and every wire on M5 to M7 are those of release 1.4. The hand-off views
are written into ``build/fip_port_eco3/views`` and
``build/fip_port_1100_eco1/views`` by ``make fip_port_eco3_views`` and
``make fip_port_1100_eco1_views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - restart
     - the sequence waits until SOURCE is written and ``tx_rst_n`` is
       released, and sends nothing but markers and bare idle blocks until
       then. SOURCE must be written within 3,584 core cycles of the release
       (3,943 at the grade) unless the port's number is 0. A SOURCE write or
       a transmit reset during the steps starts them again. The wait for
       lock ends at the latest 6,656 cycles after the start (6,912 at the
       grade), and STATUS bit 8 is set from the release to the end.
   * - resets
     - ``tx_rst_n`` may be released before or after ``core_rst_n``. Asserted
       with ``core_rst_n`` or during a restart sequence, it must last at
       least two frames (5.09 us).
   * - registers
     - LOSS_TIMEOUT resets to 4096 (2048 up to release 1.4), which covers
       the longest time from a grant to its cell at both grades, so software
       need not write it. Every other register keeps its reset value and
       meaning, and no field was added.
   * - software of earlier releases
     - SOURCE written in the first accesses, as those releases asked,
       starts the sequence at the write, so the port comes up about as
       before. A port 0 that never writes SOURCE starts 3,585 cycles after
       the release and keeps STATUS bit 8 set for 7,169 to 10,241 cycles.
       LOSS_TIMEOUT reads 4096 after a reset, and a value that software
       writes stands as before.
   * - spare cells
     - 50 used at 1.0 GHz and 48 at the grade: four ``SDFHx1``, nineteen
       ``OA21x2``, fourteen ``BUFx4`` (twelve at the grade), five
       ``NAND2x1``, four ``AO21x1``, two ``INVx2``, one ``NOR2x1`` and one
       ``AOI22x1``. 715 are left at 1.0 GHz and 742 at the grade, with 64 tie
       cells in each.
   * - scan
     - the four new flip-flops are on four of the shortest chains, each
       ahead of a register of that chain, so the chains stay within one
       flip-flop of each other and four of them change their inversion
       (``runs/restart_source_eco.rst``).
   * - clock tree
     - four new sinks on ``core_clk`` leaves, each the leaf of the register
       nearest the spare.

Release 1.4
-----------

Release 1.4 makes the restart sequence wait for the receive lanes' lock
(Restart in :doc:`interface`), on release 1.2's layout in M1 to M4 and V1 to
V3 alone, so the outline, pins, placement, cells, power grid and every wire on
M5 to M7 are those of releases 1.1 and 1.2. The 1100 MHz grade takes the same
function in a new layout. The hand-off views of the 1.0 GHz change are
written into ``build/fip_port_eco2/views`` by ``make fip_port_eco2_views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - restart
     - after its two steps the sequence waits until every lane whose
       PLANE_DOWN bit is clear is locked, and ends at the latest 6656 core
       cycles after the release (6912 at the grade). STATUS bit 8 stays set
       through the wait. Software should mark a plane that it knows to be
       dead in PLANE_DOWN in its first accesses after a core reset, so that
       the port does not wait for it. AUTO_DOWN does not end the wait.
   * - resets
     - when both are asserted, ``tx_rst_n`` must be released no later than
       ``core_rst_n``, or no restart flag is sent (design review K4).
       Release 1.5 drops the rule.
   * - registers
     - unchanged. LOSS_TIMEOUT keeps its reset value of 2048, and software
       should write 3072 at 1.0 GHz and 3584 at the grade. Release 1.5
       resets it to 4096.
   * - spare cells
     - 8 used: one ``SDFHx1``, three ``AOI22x1``, one ``AO21x1``, one
       ``OAI22x1``, one ``NOR2x1`` and one ``INVx2``, from groups 32, 33 and
       45. 829 are left: 62 ``SDFHx1``, 60 ``BUFx4``, 125 ``INVx2``, 126
       ``NOR2x1``, 124 ``NAND2x1``, 61 ``AO21x1``, 62 ``OA21x2``, 62
       ``OAI22x1``, 61 ``AOI22x1`` and 22 ``ICGx1``, with 64 tie cells.
   * - scan
     - the ``steps_done`` flip-flop is on chain 4 ahead of
       ``g_rx_lane[0].u_rx_cell.crc16_shifted[1]``, on that register's clock
       leaf. Chains 3 and 4 hold 3,012 flip-flops and the others 3,011,
       24,090 in all, and chains 3 and 4 pass their data on without
       inversion.
   * - clock tree
     - one new sink on the ``core_clk`` leaf ``clknet_leaf_127_core_clk``.
   * - timing models
     - written again from the changed layout. In run s7 they agreed with the
       block within 0.53 ps on every arc at each corner, and the written
       constraints with sign-off within 1.9 ps.
   * - timing
     - the worst slack of each mode and corner is within 0.5 ps of release
       1.2's, and the worst hold is +3.4 ps at FF in shift. Power (81.9 mW)
       and IR drop (0.50%) are unchanged.

Release 1.2
-----------

Release 1.2 adds AUTO_DOWN, bit 6 of PLANE_DOWN, which keeps new cells off a
lane whose receive side has lost lock (Automatic plane down in
:doc:`interface`). It is made on release 1.1's layout in M1 to M4 and V1 to V3
alone, so the outline, pins, placement, cells, power grid and every wire on
M5 to M7 are those of release 1.1. The hand-off views of release 1.2 are
written from the changed layout into ``build/fip_port_eco1/views`` by ``make
eco_views`` and checked as release 1.1's are, with the figures of run s5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - registers
     - PLANE_DOWN bit 6 is AUTO_DOWN, reset 0. Bits 5:4 read as zero.
       Software that writes ones into the upper bits of PLANE_DOWN must be
       changed.
   * - receive PHY
     - must assert ``rx_rst<n>_n`` on loss of signal. The frame lock falls
       only while blocks arrive, so a lane whose ``rx_valid<n>`` stays low or
       whose ``rx_clk<n>`` stops keeps its lock, and AUTO_DOWN does not act
       on it.
   * - spare cells
     - 17 used: one ``SDFHx1``, four ``BUFx4``, two ``INVx2``, one
       ``NOR2x1``, four ``NAND2x1``, two ``AO21x1``, two ``OA21x2`` and one
       ``OAI22x1``, from groups 63, 31, 32, 44, 45 and 46. 837 are left: 63
       ``SDFHx1``, 60 ``BUFx4``, 126 ``INVx2``, 127 ``NOR2x1``, 124
       ``NAND2x1``, 62 ``AO21x1``, 62 ``OA21x2``, 63 ``OAI22x1``, 64
       ``AOI22x1`` and 22 ``ICGx1``, with 64 tie cells.
   * - scan
     - the AUTO_DOWN flip-flop is on chain 3 ahead of ``plane_down[2]``.
       Chain 3 holds 3,012 flip-flops and the others 3,011, 24,089 in all,
       and chain 3 passes its data on without inversion.
   * - clock tree
     - one new sink on a leaf of the control registers' gated clock.
   * - timing models
     - written again from the changed layout. In run s5 they agreed with the
       block within 0.53 ps on every arc at each corner, and the written
       constraints with sign-off within 1.9 ps.
   * - timing
     - the worst slack of each mode and corner is within 0.6 ps of release
       1.1's, and the worst hold at FF in shift is +3.2 ps at the input
       ``rx_data0[25]``. Power (81.9 mW) and IR drop (0.50%) are unchanged.

Placement and pins
------------------

In run s4 the die measures 343.494 by 174.150 um and the core 339.174 by
169.830 um. Every lane and packet bus leaves on the south edge in the order
that ``flow/pin_order.tcl`` writes: the ingress stream in the traffic
manager's bit order, transmit lanes 0 to 3 in the PHY's lane order with
``tx_clk`` between lanes 1 and 2, ``core_clk`` at the centre, receive lanes 0
to 3 each with its clock and valid beside its data, then the egress stream.
These are 819 pins on M5. The control port, the resets and the scan pins
follow from north to south on the west edge, 98 pins on M4, all below the
SRAM row along the north edge. The block routes on M1 to M7 and takes its
supplies on M7 straps. The chip can cross it only above M7.

Pin order
~~~~~~~~~

Every lane and packet bus leaves on the south edge and every control, reset
and scan pin on the west edge, in the order that ``flow/pin_order.tcl``
gives. Buses run from bit 0 upward, so each lane is in the PHY's lane order
and each packet stream in the traffic manager's bit order, bit 0 nearest the
west end of the bus. ``make views`` writes ``fip_port_pins.csv`` into the
views folder with one row for each pin of the final layout: name, direction,
edge, layer, the centre of the pin shape in um and the pin's place in the
order of its edge. The views step stops if the layout holds the pins of an
edge in any other order than ``flow/pin_order.tcl``. The 32 VDD and 32 VSS
straps on M7 follow in the same file with ``core`` as their edge.

The south edge holds 819 pins on M5, each 0.024 um wide and 0.084 um deep, at
a pitch of 0.384 um. They are counted from the west.

.. list-table:: South edge, layout of run s4
   :header-rows: 1
   :widths: 14 46 40

   * - order
     - pins
     - x of the pin centres (um)
   * - 1
     - ``ing_pkt_valid``
     - 14.652
   * - 2
     - ``ing_pkt_ready``
     - 15.036
   * - 3 to 130
     - ``ing_pkt_data[0]`` to ``ing_pkt_data[127]``
     - 15.420 to 64.188
   * - 131, 132
     - ``ing_pkt_sop``, ``ing_pkt_eop``
     - 64.572, 64.956
   * - 133 to 136
     - ``ing_pkt_bytes[0]`` to ``ing_pkt_bytes[3]``
     - 65.340 to 66.492
   * - 137 to 140
     - ``ing_pkt_dest[0]`` to ``ing_pkt_dest[3]``
     - 66.876 to 68.028
   * - 141 to 206
     - ``tx_data0[0]`` to ``tx_data0[65]``
     - 68.412 to 93.372
   * - 207 to 272
     - ``tx_data1[0]`` to ``tx_data1[65]``
     - 93.756 to 118.716
   * - 273
     - ``tx_clk``
     - 119.100
   * - 274 to 339
     - ``tx_data2[0]`` to ``tx_data2[65]``
     - 119.484 to 144.444
   * - 340 to 405
     - ``tx_data3[0]`` to ``tx_data3[65]``
     - 144.828 to 169.788
   * - 406
     - ``core_clk``
     - 170.172
   * - 407, 408
     - ``rx_clk0``, ``rx_valid0``
     - 170.556, 170.940
   * - 409 to 474
     - ``rx_data0[0]`` to ``rx_data0[65]``
     - 171.324 to 196.284
   * - 475, 476
     - ``rx_clk1``, ``rx_valid1``
     - 196.668, 197.052
   * - 477 to 542
     - ``rx_data1[0]`` to ``rx_data1[65]``
     - 197.436 to 222.396
   * - 543, 544
     - ``rx_clk2``, ``rx_valid2``
     - 222.780, 223.164
   * - 545 to 610
     - ``rx_data2[0]`` to ``rx_data2[65]``
     - 223.548 to 248.508
   * - 611, 612
     - ``rx_clk3``, ``rx_valid3``
     - 248.892, 249.276
   * - 613 to 678
     - ``rx_data3[0]`` to ``rx_data3[65]``
     - 249.660 to 274.620
   * - 679
     - ``egr_pkt_valid``
     - 275.004
   * - 680
     - ``egr_pkt_ready``
     - 275.388
   * - 681 to 808
     - ``egr_pkt_data[0]`` to ``egr_pkt_data[127]``
     - 275.772 to 324.540
   * - 809, 810
     - ``egr_pkt_sop``, ``egr_pkt_eop``
     - 324.924, 325.308
   * - 811 to 814
     - ``egr_pkt_bytes[0]`` to ``egr_pkt_bytes[3]``
     - 325.692 to 326.844
   * - 815 to 818
     - ``egr_pkt_source[0]`` to ``egr_pkt_source[3]``
     - 327.228 to 328.380
   * - 819
     - ``egr_pkt_error``
     - 328.764

The west edge holds 98 pins on M4, each 0.084 um deep and 0.024 um high, at a
pitch of 0.768 um. They are counted from the north and all lie below the SRAM
row.

.. list-table:: West edge, layout of run s4
   :header-rows: 1
   :widths: 14 46 40

   * - order
     - pins
     - y of the pin centres (um)
   * - 1, 2
     - ``ctl_req``, ``ctl_write``
     - 80.940, 80.172
   * - 3 to 10
     - ``ctl_addr[0]`` to ``ctl_addr[7]``
     - 79.404 to 74.028
   * - 11 to 42
     - ``ctl_wdata[0]`` to ``ctl_wdata[31]``
     - 73.260 to 49.452
   * - 43 to 74
     - ``ctl_rdata[0]`` to ``ctl_rdata[31]``
     - 48.684 to 24.876
   * - 75
     - ``ctl_ack``
     - 24.108
   * - 76 to 81
     - ``core_rst_n``, ``tx_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n``
     - 23.340 to 19.500
   * - 82
     - ``scan_en``
     - 18.732
   * - 83 to 90
     - ``scan_in[0]`` to ``scan_in[7]``
     - 17.964 to 12.588
   * - 91 to 98
     - ``scan_out[0]`` to ``scan_out[7]``
     - 11.820 to 6.444

The supply straps run north to south over the whole core, from y = 2.151 to
171.999 um, 0.544 um wide at a pitch of 10.8 um. The first VSS strap is
centred at x = 4.160 um and the first VDD strap at x = 4.832 um.

Port timing
-----------

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
load of 5 fF on each output, in both modes and at all corners. The chip
must drive each input at least as strongly and keep the load of each output,
wire and pins together, at or below 5 fF. Inside the block each signal port
but ``scan_en`` has a ``BUFx3`` (SLVT) at the pin, ``scan_en`` feeds the
buffer tree of the scan enables, and the clock inputs go straight into
their trees.

Each budget counts from the mean arrival of its clock at the block's
registers. The chip's register at the far end of a port is taken to be
clocked at that same moment, and the chip's clock tree must be balanced to
it. Inside the block the insertion delay is at most 269.3 ps at the slow
corner in run s4. The clock uncertainties of the constraints (setup 30 ps on
``core_clk`` and 35 ps on the lane clocks and the test clock, hold 10 ps)
must cover the jitter of the chip's clocks.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 34 14 52

   * - ports
     - clock
     - the chip must meet
   * - ``rx_data<n>``, ``rx_valid<n>``
     - ``rx_clk<n>``
     - Each block changes at the pins no earlier than 40 ps and settles no
       later than 520 ps after the clock edge.
   * - ``tx_data<n>``
     - ``tx_clk``
     - The path from the pins to the PHY's registers may take up to 560 ps,
       setup included. The PHY may need up to 30 ps of hold beyond the
       shortest delay of that path.
   * - ``ing_pkt_valid``, ``ing_pkt_data``, ``ing_pkt_sop``,
       ``ing_pkt_eop``, ``ing_pkt_bytes``, ``ing_pkt_dest``,
       ``egr_pkt_ready``
     - ``core_clk``
     - Each input changes no earlier than the clock edge and settles no later
       than 450 ps after it.
   * - ``ing_pkt_ready`` and the ``egr_pkt`` outputs
     - ``core_clk``
     - The path to the traffic manager's registers may take up to 500 ps,
       setup included, and its shortest delay must cover their hold.
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``,
       ``ctl_rdata``, ``ctl_ack``
     - none
     - The four-phase handshake below. Inside the block each path is bounded
       at 1000 ps and has no hold check.
   * - resets
     - none
     - Asserted and released in any phase (see the clock table).
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - none
     - ``scan_en`` held at 0 and ``scan_in`` held still. ``scan_out`` is not
       used.

The requester of the control port sets ``ctl_addr``, ``ctl_write`` and
``ctl_wdata`` at the pins no later than it raises ``ctl_req``, and holds all
of them until it sees ``ctl_ack`` high. It must synchronize ``ctl_ack`` into
its own clock before it reads ``ctl_rdata``, because the constraints bound
both outputs at 1000 ps and set no skew between them. It then lowers
``ctl_req`` and waits for ``ctl_ack`` to fall before the next request.

In the shift mode the tester applies and strobes the ports on the test clock
of 10 ns. Its budget is 2.0 ns outside the block at each port, in and out.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 34 66

   * - ports
     - the chip and tester must meet
   * - ``scan_en``, ``scan_in``, and the lane and stream data inputs
     - Each input changes no earlier than the test clock edge and settles no
       later than 2.0 ns after it.
   * - ``scan_out``, ``tx_data<n>`` and the stream outputs
     - The path to the tester's strobe may take up to 2.0 ns, setup included,
       and its shortest delay must cover the hold.
   * - control inputs
     - Held still while shifting.
   * - ``ctl_rdata``, ``ctl_ack``
     - Not used.
   * - resets
     - Held inactive.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 11 12 10 17 9 31 10

   * - clock
     - frequency
     - source
     - clocks
     - reset
     - a reset of this domain alone
     - minimum pulse
   * - ``core_clk``
     - 1000 MHz
     - chip PLL
     - every register not listed below, the write side of the transmit FIFOs
       and the SRAMs
     - ``core_rst_n``
     - Clears the queues, the cells in both buffers, the totals, sequence
       numbers, reorder state and registers. ``ing_pkt_ready``,
       ``egr_pkt_valid`` and ``ctl_ack`` stay low, the transmit lanes send
       markers and bare idle blocks, and received blocks are dropped. The
       restart sequence follows the release.
     - 4.97 ns
   * - ``tx_clk``
     - 804.92 MHz, at most 805.15 MHz
     - PHY transmit PLL
     - read side of the four transmit FIFOs, frame counter and output
       registers
     - ``tx_rst_n``
     - Clears the transmit FIFOs and the frame counter. ``tx_data`` is zero,
       cells caught in a lane are lost and the core sends no new cells to the
       lanes. The first frame after the release starts with a marker. The
       peers recover the lost cells through their loss timers.
     - 4.97 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - 804.92 MHz, ±100 ppm between planes, at most 805.15 MHz
     - PHY, recovered from lane n
     - input register and write side of lane n's elastic buffer
     - ``rx_rst<n>_n``
     - Clears lane n's elastic buffer, frame lock and partial cell. Lane n
       leaves the aligned set, and its blocks are dropped until it locks
       again on two markers, one to two frames (2.5 to 5.1 us) after the
       release. The other lanes carry on.
     - 4.97 ns
   * - test clock (``scan_clk``)
     - 100 MHz
     - chip test clock
     - all registers, through all six clock ports, in the shift mode only
     -
     - The resets are held inactive while shifting.
     -

The constraints time the lane clocks at 1.242 ns, the period of 804.92 MHz
raised by 290 ppm in frequency. No lane clock may run faster than that
(805.15 MHz). All six
functional clocks are asynchronous to each other, and the chip need not
relate their phases.

Release 1.1 changed the trees inside the block but none of the ports'
clocking. Each SRAM clock pin is now driven through the clock gate of its
wrapper and a ``BUFx12f``, and 33 more gates sit in front of the reorder,
grant and control registers, 261 gates in all. In run s4 the SRAM clock pins
see 206.1 to 247.0 ps at the slow corner against 233.3 to 264.1 ps at the
registers, and the skew of ``core_clk`` with the SRAM pins is 58.0 ps. The
layout holds 1,464 hold cells (2% of the placed cells, 14,312 in release
1.0), 24 of them on scan paths, because the chains follow the clock trees.

The resets are active low. Each reaches only the three-stage synchronizers of
the domains that it clears, and the chip can assert and release it in any
phase. A pulse must last at least four cycles of the slowest clock
(4 x 1.242 ns) with its clock running, because the kit has no scan flip-flop
with an asynchronous clear and each register takes its reset synchronously.
``core_rst_n`` also reaches the asynchronous set and clear pins of the
synchronizer that clears ``ctl_ack``, which therefore falls at the first
``core_clk`` edge of a core reset, also at power-up. That synchronizer acts
on a pulse of any width, so the reset drivers must be free of glitches.
A FIFO between two domains is cleared when either side is reset, and while a
domain is in reset its ports accept nothing. The four-state check of run s4
asserts all six resets together from power-up for one such pulse with all
clocks running, and no control output was unknown in 18,998 samples, on the
RTL and on the synthesized netlist. The chip should start the port in the
same way.

After ``core_rst_n`` is released, the port waits until SOURCE is written and
its transmit side is out of reset, and then runs a restart sequence of at
least 3,584 core cycles (2,560 with the restart flag in its idle blocks, then
1,024 quiet) in which it sends no cells and ignores the cells, requests and
grants that it receives. It then waits until every receive lane whose
PLANE_DOWN bit is clear is locked, up to 6,656 cycles after the start
(6.66 us). On working planes whose lane resets are released with the core
reset, the lanes lock within 5.09 us of the release. STATUS bit 8 is set from
the release to the end of the sequence. The chip must write SOURCE with the
port's number, which no other port of the system may share, within 3,584
cycles of the release (3.58 us), and PLANE_DOWN with the planes that are out
of service. A plane that is known to be dead should be marked in PLANE_DOWN
in the first accesses after the reset, so that the sequence does not wait for
it (release 1.5, design review L2).

``tx_rst_n`` may be released before or after ``core_rst_n``. Asserted with
``core_rst_n`` or during a restart sequence, it must be held for at least two
frames (5.09 us), so that a fabric plane whose receiver must lock again on the
port's lanes has lost its old lock and locks within the flag step. A port
whose software misses the deadline for SOURCE starts with source 0, and its
flags clear every peer's state for port 0 (design review L2), so port number 0
should go to a port whose software may be slow after a core reset.

Scan
----

Every flip-flop but the spares and the three stages of the acknowledge's
reset synchronizer is a scan flip-flop on one of eight chains,
from ``scan_in[n]`` to ``scan_out[n]``. The chip shifts them at 100 MHz with
its test clock on all six clock ports, ``scan_en`` high and the resets
inactive.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - value
     - run
   * - chains
     - 8
     - s4
   * - length of each chain
     - 3,011 flip-flops
     - s4
   * - flip-flops on the chains
     - 24,088, all flip-flops of the design but the spares and three
       reset synchronizer stages
     - s4
   * - scan shift simulation
     - 25,624 bits through the 8 chains, each pattern 192 bits longer than
       its chain (SCAN PASS)
     - s4
   * - lockup latches
     - five ``DLLx1``, one at each change of clock tree inside a chain
     - s4
   * - spare flip-flops
     - 64 ``SDFHx1``, on no chain, with clock, scan enable and scan input
       tied low
     - s4

The scan pins are on the west edge below the resets, from north to south
``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to
``scan_out[7]``, at a pitch of 0.768 um.

The chains are stitched by location after the first global placement. The
flip-flops of ``core_clk`` come first, then those of ``tx_clk`` and
``rx_clk0`` to ``rx_clk3`` from west to east, each tree walked in vertical
strips 10 um wide. The walk is cut into eight chains whose lengths differ by
at most one, and no chain ends on a synchronizer's first stage. Once the
clock trees are built, the flip-flops of each tree within a chain are put in
the order of a walk of that tree, so that neighbours on a chain share a leaf
buffer. The ends of each such segment stay in place. The walk
changes tree five times, and each change that falls inside a chain gets a
lockup latch clocked by the launching tree, which holds the data for half a
cycle. The scan flip-flop ``SDFH`` has only an inverted output, so each
flip-flop inverts the data that it passes on. The scan check prints the
inversions of each chain, which the test program must take from it.

``scan_en`` reaches the scan enables through a tree of ``BUFx4`` buffers
with at most 32 loads each. It is timed as an input of the shift mode and
must meet its 2.0 ns budget at each change, the change into capture
included. In the functional mode the constraints hold it at 0, which takes
the scan muxes and the clock gates' test enable out of every functional
path. The chip must hold it low outside test.

The shift constraints define one test clock on all six ports and take the
six arrivals at the pins as equal. A path between two trees is timed for hold
against the difference of their latencies alone, which is why the lane trees
end with ``core_clk``. The chip must therefore feed the six ports with
matched delays. The records of run s4 do not give the hold slack of the paths
between trees on their own, so no allowance for skew between the ports is
stated here.

Metal-only changes
------------------

A change after tape-out can be made in the metal and via masks alone with the
854 spare cells of the layout (described under Spare cells in
:doc:`floorplan`, 1.2% of the 73,950 cells of run s4). They stand in 64 groups
over every unit, and on the layout of run e1 half of the standard cells lay
within 8.7 um of a group and all within 60.6 um. Each group
holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, a ``BUFx4``, an
``AOI22x1``, an ``OAI22x1``, an ``AO21x1``, an ``OA21x2`` and an ``SDFHx1``
scan flip-flop, and every third group an ``ICGx1`` clock gate. Their inputs
are held low by the group's ``TIELOx1`` on the net ``spare_low_<g>`` and their
outputs are open, so a spare is put to use by cutting its inputs from that
net and wiring them and its output into the logic. The tie cell can also hold
low an input that the change frees. A spare flip-flop takes its clock from a
leaf net of its clock tree or from a spare clock gate, and keeps its scan
enable and scan input tied low unless the change also rewires a chain. Each
such flip-flop adds a sink to its tree, so skew and hold are timed again.
The spares are named ``spare_<kind>_<n>`` (for example ``spare_oai22_12``),
and their leakage is part of the block's power. Release 1.2 used 17 of them,
listed under Release 1.2 above.

Power and IR drop
-----------------

Sign-off measures the power of one copy in the functional mode at the
typical corner (0.7 V), with the activity of the testbench's sustained
workload on the final netlist and extracted parasitics. Run s4 (release 1.1)
measured 81.9 mW and run s3 (release 1.0) 99.8 mW.

.. list-table:: Sign-off's power groups (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - group
     - s3, release 1.0
     - s4, release 1.1
   * - stated SRAM power
     - 52.0
     - 52.0
   * - SRAM views
     - 22.9
     - 7.4
   * - sequential
     - 11.3
     - 10.0
   * - combinational
     - 7.5
     - 7.2
   * - clock
     - 6.1
     - 5.4
   * - total (``power_mw``)
     - 99.8
     - 81.9
   * - leakage, within the groups above
     - 1.2
     - 1.1

The SRAM figure is made of two parts. Sign-off adds the stated SRAM power
of 8 mW for each 256x256 and 2 mW for each 256x32, 52.0 mW for the eight
macros, to each instance whatever its activity, and adds the power of each
macro's typical-only view on top. The view charges 1.345 pJ on every edge
of the macro's clock pin, whether or not the macro is accessed, which was
2.7 mW a macro in release 1.0. In release 1.1 each macro's clock is gated
by its chip enable, so the view charges only the cycles with an access
(19.5% of the workload's cycles for the cell buffer, 30% for the next
pointers, 42% for the reorder buffer). Both parts are estimates, and
the logic, 24.9 mW in release 1.0 and 22.5 mW in release 1.1, is the rest.
Four copies draw about 327 mW, or 468 mA at 0.7 V.

The specification's limit of 3% per rail holds for the whole path from bump
to cell. The drop in the chip's grid and the drop inside the block add, so
the limit is shared between the two levels. Sign-off measures the block's
part as the static drop from its M7 supply pins to its cells at the power
above.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - part of the path
     - static drop on each rail
     - source
   * - bump to cell, the specification's limit
     - 3% (21.0 mV)
     - specification
   * - block, M7 pins to cells
     - 0.50% (3.5 mV) on VDD, 0.46% (3.2 mV) on VSS
     - run s4
   * - chip, bump to the block's M7 pins
     - at most 2.50% (17.5 mV)
     - the limit less the block

The chip's share must hold with all four copies drawing their power. The
block's figure rests on the same SRAM power as above, and a higher SRAM power
would raise it and leave less to the chip.

Fabric conditions
-----------------

The protocol relies on these conditions, which the fabric and the software
must keep:

* The planes start their frames on a common tick, so a received frame is
  2047 to 2049 blocks long and all markers leave in the same slot.
* The markers of the four lanes reach the pins within 3 words of each other
  (``ELASTIC_DEPTH``/2 at the built depth of 6), with one more word of
  frame-length jitter. A lane 6 words or more behind the earliest leaves the
  aligned set, is counted in ALIGN_LOSSES and delivers its cells without
  alignment.
* The difference in delay between planes stays below one request-and-grant
  round trip, the 64 core cycles that the loop spends in the two ports plus
  two fabric traversals, or an old total can be read as a new one.
* The fabric round trip is shorter than 1,024 core cycles, the quiet period
  of the restart sequence.
* The fabric delivers each request to its destination and each grant to its
  target. It delivers every restart flag to every port. A port's own flags,
  if they come back to it, arrive within the round trip and change nothing.
* LOSS_TIMEOUT is longer than the longest time from a grant to the arrival of
  its cell, queueing at the source and repeats of a lost grant included:
  2,999 core cycles at 1.0 GHz and 3,298 at the 1100 MHz grade with the fabric
  round trip at its limit (Loss in :doc:`interface`). Its reset value of
  4,096 leaves 37% and 24% of margin, and software need not write it.
  Software of earlier releases that writes 3,584 keeps 20% at 1.0 GHz and 9%
  at the grade, and a value of 3,072 is too short at the grade.

Request and grant loop
~~~~~~~~~~~~~~~~~~~~~~

A source has at most 15 cells granted and not yet read at one destination.
The loop runs from a grant decision at the destination through the fabric to
the source, which sends the cell back through the fabric to the
destination's reorder update. The specification budgets 64 core cycles for
it inside the two ports, and the fabric adds its delay twice. With N sources
sending to one destination, each needs one cell per 4.5 x N core cycles, so
the destination runs at the full rate while 64 + 2F stays below
15 x 4.5 x N, where F is the fabric delay one way in core cycles (ns at
1 GHz).

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - sources per destination
     - rate of each source
     - loop allowed (core cycles)
     - fabric delay one way, budget
     - fabric delay one way, testbench
   * - 1
     - one cell per 4.5 cycles
     - 67.5
     - below 1.75 ns
     - full rate up to 2.5 ns, short from 3.5 ns (4.53 cycles per cell)
   * - 2
     - one cell per 9 cycles
     - 135
     - below 35.5 ns
     - full rate up to 38 ns, short from 40 ns
   * - 4
     - one cell per 18 cycles
     - 270
     - below 103 ns
     - full rate up to 99 ns, short from 100 ns

The testbench figures come from the ``single`` run with ``+sources=N`` and
``+fabric_ns=F``, seeds 1 to 3, at commit 9840063. Its peers stand in for the
source ports and turn a grant into a cell faster than a real port, while the
port's own share of the loop under two-way traffic is longer than budgeted,
so the testbench figures describe the port against fast peers and not two
ports of this design. The lower of the two figures is the one to plan with.
One flow alone runs close to, but not at, the full rate on any real fabric.

Timing views
------------

The SRAMs have a typical-corner view only. Their delays and setup checks are
derated late by 45% at the slow corner and by 10% at the others, and their
clock pins carry 30 ps of hold uncertainty in place of 10 ps, because the
view's flat 50 ps hold can be 19.4 ps short at the slow corner. Every figure
that rests on them is an estimate.

Hand-off views
--------------

The chip top takes the port as an abstract, a netlist, parasitics,
constraints and a timing model for each corner. ``make views`` writes them
from the final layout (``final.odb`` and ``final.def``) into
``build/fip_port/views`` with ``flow/views.tcl``. A first run of the router
writes the abstract, the netlist and the pin table, and has OpenROAD's
extractor write the parasitics. Each corner then has a run of its own, with
only the cell libraries and parasitics of that corner loaded, which writes
the constraints of both modes and the timing model of that corner. With
several corners loaded, every model would get the slow corner's
clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - how it is made
   * - abstract
     - ``fip_port.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which keeps the signal
       pins and the VDD and VSS straps on M7 and blocks M1 to M7 over the
       whole outline
   * - netlist
     - ``fip_port.v``
     - copy of ``final.v``, which the last layout stage writes without tap
       and filler cells
   * - pin table
     - ``fip_port_pins.csv``
     - every pin of the final layout with its edge, layer, position and
       place in the pin order
   * - parasitics
     - ``fip_port_SS.spef``, ``fip_port_TT.spef``, ``fip_port_FF.spef``
     - ``extract_parasitics`` of OpenROAD on ``final.def``, with the
       platform's ``rcx_patterns.rules`` and the via resistances of its
       ``setRC.tcl``
   * - constraints
     - ``func_SS.sdc``, ``func_TT.sdc``, ``func_FF.sdc``, ``shift_SS.sdc``,
       ``shift_TT.sdc``, ``shift_FF.sdc``
     - written from ``constraints/func.sdc`` and ``constraints/shift.sdc`` on
       the final layout at each corner
   * - model constraints
     - ``func_model_SS.sdc``, ``func_model_TT.sdc``, ``func_model_FF.sdc``
     - the functional constraints of the corner without
       ``set_driving_cell``
   * - timing models
     - ``fip_port_SS.lib``, ``fip_port_TT.lib``, ``fip_port_FF.lib``
     - ``write_timing_model`` of the functional mode, on the corner's
       parasitics and model constraints

Constraints
~~~~~~~~~~~

The committed constraints remain the only source. They choose the SRAM
derate by the corner that reads them, and count each port budget from the
register that the sign-off installation's ``at_mean_arrival`` picks as the
nearest to the mean arrival of its clock. A chip team's timer has neither.
The views step therefore reads each committed file as sign-off reads it at
that corner, records every timing command with its values, and writes it
out with one command on each line and without variables, loops or sourced
files. The reference pin of each budget and the SRAM derate (1.45 at SS,
1.10 at TT and FF) stand in the file as plain values. Every command keeps the
comments above it in the source, so the written reason stays beside each
exception, also where a loop gives several commands. The reference pins
differ between all three corners, so each corner has files of its own.

Each file ends with ``set_operating_conditions -analysis_type
on_chip_variation`` and ``set_propagated_clock [all_clocks]``, which sign-off
sets outside the committed files. Sign-off also times recovery, removal and
clock gating checks, which a timer that is to give its figures must have
enabled.
Read by OpenSTA with the netlist, the parasitics of its corner and the kit's
libraries, each file gives sign-off's worst setup and hold slack of its mode
and corner.

Parasitics
~~~~~~~~~~

The parasitics are extracted as sign-off extracts them, so the chip top times
the block on the wires that were signed off. The router's own extraction gave
8.5% more capacitance in total and 8.9 ps less setup slack at SS than
sign-off's. The platform's extraction rules hold a single process corner, so
the three SPEF files carry the same extraction and the corners differ only
in their cell libraries.

Timing models
~~~~~~~~~~~~~

A timing model counts the driving cell of the clock ports into every arc,
which makes hold at the top look better than in flat timing. The models are
therefore written from the model constraints, which leave out
``set_driving_cell``. The router may time inputs of one gate that carry the
same signal as switching together, which neither sign-off's timer nor the
chip top's does. The setting that times them one by one is given to the
model runs from ``tools/`` through ``VIEW_MODEL_HOOK``.

Each model gives setup and hold of every clocked input against its clock and
the clock-to-output delay of every output at the block's pins. The setup and
hold checks include the block's on-chip variation derates and the
clock-to-output arcs do not, so the chip top must time the model's instances
under the same 5% early and late derates on cell delays. Every arc and
check of a model that passes through an SRAM rests on the SRAMs' typical view
under the derates given above, and is an estimate. Each Liberty file says so
in a comment at its top. The models also leave out exceptions given with
``-to`` or ``-through``, so a check under such an exception can be tighter in
the model than in the block itself. The shift mode has no model and is timed
at the top from the netlist, the parasitics and ``shift_<corner>.sdc``.

Checks
~~~~~~

``make view_checks`` runs three checks of the views and shows each of them
failing on a broken copy of a view and on a view that cannot be read. The
timing checks run in OpenSTA, the timer of sign-off and of the chip top, two
runs at a time. Each check exits with a non-zero status on a miss and on
any input that it cannot read. The logs are written to
``build/fip_port/checks/views``.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - target
     - what is compared
     - passes with
   * - ``view_constraints``
     - Each delivered SDC, read in a fresh run with only the delivered
       netlist, the parasitics of its corner and the kit's libraries, gives
       the worst setup and hold slack of its mode and corner in sign-off's
       ``report.json`` (``SIGNOFF_REPORT``, by default
       ``build/signoff/fip_port/report.json``). A warning while the file is
       read is a failure.
     - every difference within 3 ps
   * - ``view_models``
     - Each model, alone under a top module with the block's ports, against
       the block flat, both with the corner's model constraints. Both sides
       count the port budgets from the clock edge at the port, because the
       model has no reference pin, and the model's side leaves out the
       commands that name the SRAMs or inner cells. For each port with a
       budget, the worst setup and hold slack are compared (408 inputs and
       405 outputs).
     - every difference within 3 ps
   * - ``view_abstract``
     - The abstract read with the kit's technology LEF, against
       ``final.def``: outline, every signal pin's layer and shape, the
       supply straps on M7 and an obstruction that covers the outline on
       every routing layer that the layout uses.
     - every item ``ok``

On the layout of run s4 all three checks pass. The delivered constraints
give sign-off's worst slack within 1.1 ps in both modes at all corners
(shift hold at SS), the models give the flat slack of every compared arc
within 0.6 ps (``ing_pkt_ready`` clock to output at SS), and the abstract
matches the layout's 917 signal pins and 64 supply straps. The run record of the
hand-off views gives the figures.
