Floorplan
=========

``fip_port`` is placed flat in a core twice as wide as it is high. The eight
SRAMs stand in one row along the north edge, each above the units that use
it, and the lane and packet buses leave through the south edge below those
units. Data therefore flows north and south through the block: ingress cells
go from the segmenter up into the cell buffer and down again to the transmit
lanes, and received cells go from the receive lanes up through the reorder
buffer and down again to the reassembler. The control port, the resets and
the scan ports are on the west edge.

The scripts derive every size below from the synthesized netlist, so the
figures change with it. The figures given here are for the netlist at
``ELASTIC_DEPTH`` 6 of run c1, with 64,730 cells of which 24,088 are
flip-flops.

Outline
-------

Utilization is the area of the standard cells, taps included, plus the area
of the macros, over the core area. Flip-flops are counted at the area of the
scan flip-flop that replaces them, since the scan swap follows the floorplan.
Taps are estimated as two end caps and one tap for every two tap distances in
each row.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells with scan flip-flops
     - 12,866
   * - macros, six 33.25 x 84 um and two 8.36 x 42 um
     - 17,460
   * - taps, estimated
     - 160
   * - total
     - 30,486
   * - core at 53%
     - 57,521

A core of 57,521 um2 with a width of twice its height is 169.6 um high. It is
rounded to 628 rows of 0.27 um (169.560 um) and to 6,282 sites of 0.054 um
(339.228 um), which gives a core of 57,519 um2. The die adds a margin of
2.16 um on every side, so it measures 343.548 x 173.880 um (59,736 um2,
against the specification's goal of at most 60,253 um2).

Macro row
---------

The SRAM pins all lie on one side edge of the macro, on M4. The macros of a
pair therefore face each other across a shared channel, with the west macro
mirrored (MY) so that its pins come to its east edge. Pairs stand back to
back. From west to east the row holds the two cell buffer banks, the
next-pointer SRAMs and the reorder buffer, each pair the two halves of one
512-bit word or the two halves of the cell address space.

.. list-table::
   :header-rows: 1

   * - pair
     - west macro (MY)
     - east macro (R0)
     - x (um)
   * - cell buffer bank 0
     - ``u_cell_buffer.g_bank[0].u_high``
     - ``u_cell_buffer.g_bank[0].u_low``
     - 2.160 to 99.454
   * - cell buffer bank 1
     - ``u_cell_buffer.g_bank[1].u_high``
     - ``u_cell_buffer.g_bank[1].u_low``
     - 99.468 to 196.762
   * - next pointers
     - ``u_queue_manager.g_half[0].u_next``
     - ``u_queue_manager.g_half[1].u_next``
     - 196.776 to 244.286
   * - reorder buffer
     - ``u_reorder_buffer.u_high``
     - ``u_reorder_buffer.u_low``
     - 244.296 to 341.590

The macros are found by master name and by the unit in their instance path,
and a pair is two macros in name order. Each macro width is rounded up to
whole sites (33.264 and 8.370 um), so the row takes 216.324 um and leaves
123.174 um for the four channels, which get 30.780 um each. The tops of the
macros lie 0.024 um below the core edge, on the M4 pitch of 0.048 um, which
puts every macro pin on an M4 track and leaves no row above the macros. The
256x256 macros span y 87.696 to 171.696 um and the 256x32 macros y 129.696
to 171.696 um. Below the next-pointer pair a notch of 42 um is left for the
queue manager, whose logic sits there.

Keep-outs and rows
------------------

Every macro has a halo of 2 um, in which there are no rows and which a
placement blockage covers. A channel thus holds rows 26.78 um wide. Rows
beside a macro that are narrower than 14 um get no taps, so the script widens
the core when the channels would fall under 18 um. Taps are placed every
25 um, as in the kit, and every cell lies within the 30 um that the kit
allows.

A 256x256 channel receives 1,046 macro pins on M4 at 0.144 um, and the next
pointer channel 150. The channels also hold the hold buffers that the SRAM
inputs need, about five BUFx2 for each of the 266 inputs of a macro, or
190 um2 in a channel of 2,300 um2 of rows. Placement blockages over the
channels were tried and left out, because in a trial placement the cell
buffer and queue manager logic that they pushed away lengthened the worst
path by about 150 ps.

Pins
----

The pins are placed by script in the order of ``flow/pin_order.tcl``, each on
a routing track. The south edge has 819 pins on M5 at 0.384 um (eight M5
tracks), centred on the edge. The west edge has 98 pins on M4 at 0.768 um
(sixteen M4 tracks), listed from north to south and kept below the macro row,
whose M4 obstruction would block them. Both pitches leave the pins far apart
on their layer, whose pitch is 0.048 um.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order
     - pins
     - position (um)
   * - south
     - ingress stream: ``ing_pkt_valid``, ``ing_pkt_ready``,
       ``ing_pkt_data[0:127]``, ``ing_pkt_sop``, ``ing_pkt_eop``,
       ``ing_pkt_bytes[0:3]``, ``ing_pkt_dest[0:3]``
     - 140
     - x 14.844 to 68.220
   * - south
     - ``tx_data0[0:65]``, ``tx_data1[0:65]``, ``tx_clk``,
       ``tx_data2[0:65]``, ``tx_data3[0:65]``
     - 265
     - x 68.604 to 169.980
   * - south
     - ``core_clk``
     - 1
     - x 170.364
   * - south
     - for each lane n from 0 to 3: ``rx_clk<n>``, ``rx_valid<n>``,
       ``rx_data<n>[0:65]``
     - 272
     - x 170.748 to 274.812
   * - south
     - egress stream: ``egr_pkt_valid``, ``egr_pkt_ready``,
       ``egr_pkt_data[0:127]``, ``egr_pkt_sop``, ``egr_pkt_eop``,
       ``egr_pkt_bytes[0:3]``, ``egr_pkt_source[0:3]``, ``egr_pkt_error``
     - 141
     - x 275.196 to 328.956
   * - west
     - control port: ``ctl_req``, ``ctl_write``, ``ctl_addr[0:7]``,
       ``ctl_wdata[0:31]``, ``ctl_rdata[0:31]``, ``ctl_ack``
     - 75
     - y 80.652 to 23.820
   * - west
     - ``core_rst_n``, ``tx_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n``
     - 6
     - y 23.052 to 19.212
   * - west
     - ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 17
     - y 18.444 to 6.156

Buses are listed from bit 0, which is the lane order of the PHY and the bit
order of the traffic manager. ``tx_clk`` stands in the middle of the four
transmit lanes that it clocks, and each receive lane has its clock and valid
next to its data. ``core_clk`` lies 1.5 um west of the die centre.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, VDD and VSS 0.096 apart
     - 0.288
     - 5.4
   * - M7
     - vertical straps and the block's supply pins
     - 0.544
     - 10.8

The M2 rails double the M1 rails, as in the kit's own grid, so that stacked
vias reach M5. The V6 cuts between M6 and M7 are set 0.078 um apart, because
the grid generator would otherwise put the 0.032 um cuts 34 nm apart, where
the design rules ask for 45 nm. The SRAM supply pins are M4 bands across the
whole macro, one for each net every 0.768 um. The core's M5 straps pass over
the macros, and a macro grid adds the M4 to M5 vias at every crossing, so
each SRAM is joined to both supplies. Static IR drop is judged at sign-off
with the SRAMs at 8 mW (256x256) and 2 mW (256x32).

Routing layers
--------------

The stack is M1 to M7. M1 carries the rails and the cell pins, signal routes
use M2 to M7, and clock nets that reach no register use M4 to M7. Nothing is
drawn above M7.

Scan chains
-----------

Every flip-flop is replaced by an SDFH scan flip-flop of the same drive and
threshold flavour once the floorplan and grid are built, except the three
stages of the acknowledge's reset synchronizer, whose asynchronous set and
clear have no scan twin. SDFH has only an
inverted output, like the DFFHQN that synthesis maps to, so each chain
inverts from one cell to the next. After the first global placement eight
chains are stitched by location from ``scan_in[n]`` to ``scan_out[n]``, and
``scan_en`` reaches every scan enable through a buffer tree. The spare
flip-flops, added after the chains, are on none of them (see Spare cells).

The flip-flops are grouped by the clock port behind their clock pin. Each
group is walked in vertical strips 10 um wide, upwards in one strip and
downwards in the next. ``core_clk`` comes first, and the five lane clocks
follow from west to east. The walk is cut into eight chains whose lengths
differ by at most one. Where a chain passes from one clock tree to another, a
DLLx1 lockup latch clocked by the launching tree is inserted, which holds the
data for half a cycle. Because the latch launches on the falling edge, the
crossing bounds of the functional constraints must cover that edge too.

Once the clock trees are built, each segment of a chain (the flip-flops of
one tree between a port or lockup latch and the next) is put in the order of
a walk of its clock tree, leaf net by leaf net, with the same flip-flops and
ends. Consecutive flip-flops then share a leaf buffer, so a shift path no
longer carries the skew and derates of two clock branches, which had taken
most of release 1.0's hold cells (``runs/scan_order_hold.rst``).

A flip-flop whose D input comes straight from another clock tree or from an
asynchronous input is a synchronizer's first stage. If a chain would end on
one, the last flip-flop of the chain that is not a first stage takes the end
place instead.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan flip-flops
     - 24,088
   * - chains and lengths
     - 8, of 3,011 each
   * - clock trees and lockup latches
     - 6 and 5
   * - synchronizer first stages
     - 89, none at the end of a chain

Placement of the units
----------------------

No unit is fenced. Timing-driven placement puts each unit next to its pins
and macros, as the registers of the units show after detailed placement in
run c1.

.. list-table::
   :header-rows: 1

   * - unit
     - pins or macros (x in um)
     - centre of its registers (x, y in um)
   * - ``u_segmenter``
     - ingress pins 15 to 68, cell buffer channel 35 to 66
     - 50, 121
   * - ``g_tx_lane[0]`` to ``[3]``
     - transmit pins 69 to 170
     - 97, 40 (all four)
   * - ``u_queue_manager``
     - cell buffer bank 1 and next-pointer SRAMs
     - 158, 129
   * - ``g_rx_lane[0]`` to ``[3]``
     - receive pins 171 to 275
     - 257, 54 (all four, cell stages included)
   * - ``u_cell_merge``, ``u_reorder``
     - reorder buffer 244 to 342
     - 275, 81 and 252, 98
   * - ``u_reassembler``
     - egress pins 275 to 329
     - 312, 68

In run s4 the 16 Gray pointer buses reach their first synchronizer stage
within 177.5 ps of launch, with at most 41.1 ps between the bits of one bus
(own Gray bus report, SS and FF; 230.1 and 60.1 ps in run c1). The control registers sit among the units whose status they read,
about 150 um from their west pins, which the asynchronous control port
allows.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - point
     - used (um2)
     - utilization
   * - target at the floorplan
     - 30,486
     - 53.0%
   * - after global placement
     - 30,756
     - 53.5%
   * - after stitching, repair and detailed placement
     - 30,844
     - 53.6%
   * - routed, after the ECO round
     - 32,192
     - 56.0%

Global placement runs at a target density of 0.60, and the growth comes from
the buffers of timing-driven placement, the scan enable tree and the lockup
latches. In run s4 (release 1.1, with the spare cells and far fewer hold
cells) global placement used 30,802 um2 (53.5%) and the routed layout
31,564 um2 (54.8%) of a core of 57,602 um2.

Spare cells
-----------

The layout holds 854 spare cells for changes that are made in metal alone.
The routed layout of run s4 (release 1.1) has 73,950 standard cells, so the
spares are 1.2% of them (1.0% of the 85,576 cells of run e1, which still
held release 1.0's hold cells). They stand in 64 groups of thirteen cells, a tie cell and twelve
others, and every third group also holds a clock gate. All are RVT cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - in all
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 128
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 128
   * - ``inv``
     - ``INVx2``
     - 2
     - 128
   * - ``buf``
     - ``BUFx4``
     - 1
     - 64
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 64
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 64
   * - ``ao21``
     - ``AO21x1``
     - 1
     - 64
   * - ``oa21``
     - ``OA21x2``
     - 1
     - 64
   * - ``sdfh``
     - ``SDFHx1``
     - 1
     - 64
   * - ``icg``
     - ``ICGx1``
     - every third group
     - 22
   * - ``tielo``
     - ``TIELOx1``
     - 1
     - 64

NAND2, NOR2 and the inverters can build any function, and most fixes of one
or two gates need nothing else. The BUFx4 drives a new or lengthened net, or
takes part of a load. With the group's inverters, AOI22 and OAI22 make a
2:1 multiplexer or an XOR. AO21 and OA21 add an enable or a hold term to a
signal in one cell, and the layout of run c1 holds 1,073 AO21 and 311 OA21.
The flip-flop is the SDFHx1 that
every register of the design uses, so a register added later times like its
neighbours and could be put on a chain. The clock gate is the ICGx1 of the
design's own clock gates. RVT cells are used because a spare leaks for the
life of the part, and the 854 spares of run e1 leak 0.10 uW together at the
typical corner. They occupy 99 um2, 0.17% of the core, which took placement
from 30,844 to 30,943 um2 (53.8%).

The groups are placed by ``flow/spares.tcl`` after the chains are stitched
and before electrical repair and detailed placement. Synthesis flattens the
logic, so a unit is found by the cells that keep its instance name
(registers, clock gates and macros, such as every name that starts with
``u_segmenter.`` or ``g_tx_lane[2].``). Each unit gets the whole part of its
share of the 64 groups by its count of named cells, and at least one, and the
groups left over go to the largest remainders. A unit's named cells are cut
into as many parts of equal count as it has groups, in columns across the
unit and rows up each column. A group is placed at the
cell nearest the centre of each part that lies at least 10 um from every
group placed before, so the groups of the overlapping lane units do not fall
together. The reorder buffer has no standard cells of its own, and its group
stands in the channel between its two SRAMs. A group is laid out in two rows
of 3.24 um, and the legalizer then spreads it over a few neighbouring rows
(group 0 covers 3.7 by 1.4 um in run e1).

.. list-table:: Groups of run e1
   :header-rows: 1

   * - unit
     - named cells
     - groups
   * - ``u_segmenter``
     - 1,358
     - 4
   * - ``u_queue_manager``
     - 597
     - 2
   * - ``u_cell_buffer``
     - 483
     - 1
   * - ``u_scheduler``
     - 571
     - 1
   * - ``g_tx_lane[0]`` to ``[3]``
     - 2,283 each
     - 6 each
   * - ``g_rx_lane[0]``
     - 1,352
     - 4
   * - ``g_rx_lane[1]`` to ``[3]``
     - 1,352 each
     - 3 each
   * - ``u_deskew``
     - 1,708
     - 4
   * - ``u_cell_merge``
     - 642
     - 2
   * - ``u_reorder``
     - 2,103
     - 5
   * - ``u_reorder_buffer``
     - none, two SRAMs
     - 1
   * - ``u_grant``
     - 242
     - 1
   * - ``u_reassembler``
     - 1,752
     - 5
   * - ``u_registers``
     - 250
     - 1

In run e1 half of the standard cells lie within 8.7 um of a group's tie cell,
90% within 16.3 um and all within 60.6 um. Only 69 spares moved after
detailed placement, none by more than 1.6 um.

Each spare is named ``spare_<kind>_<n>``, with the kinds of the table above
and n counted from 0 for each kind in the order of the groups (for example
``spare_nand2_17`` or ``spare_sdfh_3``). The tie net of group g is
``spare_low_<g>``. ``get_cells spare_*`` or ``get_cells spare_aoi22_*`` finds
them in the timer, and the same pattern on instance names in the layout
database. ``reports/place_spares.rpt`` lists every group with its unit and
place and counts each kind, and ``reports/final_spares.rpt`` counts the
spares of the final layout by cell.

Every input of a group is on its tie net, which the group's TIELOx1 holds
low. That includes the flip-flop's clock, data, scan enable and scan input
and the clock gate's clock and both enables. Every output is left open. The
spare flip-flops therefore have no clock, belong to no clock tree and no scan
chain, and keep whatever state they power up in, and a spare clock gate
holds its output low. The gates, the tie cells and the tie nets are
dont_touch, which keeps every repair from buffering, resizing or removing
them. The flip-flops and clock gates are not, because the clock tree builder
stops on a dont_touch register. With their inputs on dont_touch nets, no
clock and no load, they lie on no timed path and are left alone. Scan
stitching skips any flip-flop whose name has the spare prefix.

Checks
------

``checks/floorplan_check.tcl`` holds the placed design to this floorplan. It
requires a utilization within two points of 53% and a core within 10% of
twice as wide as high, eight macros in mirrored, fixed pairs on the north
edge in the order above, each under a blockage over its halo with no cell in
it, channels of at least 18 um and no row under 14 um, every port in the pin
order on its edge and in order, supply pins on M7 and nothing above M7, and
eight balanced chains from ``scan_in[n]`` to ``scan_out[n]`` that hold every
scan flip-flop but the spares, change clock tree only through a lockup latch
and end on no synchronizer's first stage. Of the spares it requires the count
of each kind that ``flow/settings.tcl`` gives, every input on a net driven by
a spare tie cell and no output in use, and a tie cell inside the outline of
the named cells and macros of every unit.
