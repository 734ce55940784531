Clock trees and routing
=======================

``fip_port`` has six clock trees. The ``core_clk`` tree spans the whole die,
from its pin at the centre of the south edge up to the SRAM row along the
north edge, and clocks 21,722 sinks. The five lane clocks enter beside their
lanes on the south edge and reach only the registers that placement puts next
to those pins, so their trees are small and local. In shift mode all six
trees carry the test clock, so the lane trees are delayed to end with
``core_clk``. After the trees the design is repaired for setup and hold in
both modes, routed on M2 to M7, checked once more on extracted wires, filled
and streamed to GDS.

The stages follow placement. Each reads the database of the stage before it
from ``RESULTS_DIR`` and writes its own database last, so that a stage that
stops part of the way leaves nothing that make would take for finished.

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - writes in ``RESULTS_DIR``
   * - ``flow/cts.tcl``
     - ``place.odb``, ``SDC_FILE``, ``SHIFT_SDC_FILE``
     - ``cts_tree.odb`` (trees only), ``cts.v``, ``cts.odb``,
       ``reports/cts_*.rpt``
   * - ``flow/route.tcl``
     - ``cts.odb``, ``SDC_FILE``, ``SHIFT_SDC_FILE``
     - ``route_global.odb`` (repaired on global routes), ``route.def``,
       ``route.v``, ``route.spef``, ``route.odb``, ``reports/route_*.rpt``
   * - ``flow/eco.tcl``
     - ``route.odb``, ``SDC_FILE``, ``SHIFT_SDC_FILE``
     - ``eco.odb``, and ``eco.def`` when a repair round ran,
       ``reports/eco_*.rpt``
   * - ``flow/finish.tcl``
     - ``eco.odb``
     - ``final.def``, ``final.v``, ``final.gds``, ``final.png``,
       ``final.odb``, ``reports/final_area.rpt``

``flow/timing.tcl`` reads the libraries of both corners, holds the repair
settings that the three timing stages share, and reads the constraints of
both modes once the trees are built (``read_modes``). ``flow/stream.py`` is the
KLayout script that ``finish.tcl`` runs for the GDS and the picture.

Corners and modes
-----------------

Every timing stage holds two corners in one timer run: the slow corner (SS),
at which setup is repaired and judged, and the fast corner (FF), which joins
it for hold. Every flavour of cell has a slow and a fast Liberty view. The
SRAMs have a typical view only, which serves both corners under the derates
that the constraints give them. The clock trees are built under the
functional constraints (``SDC_FILE``). From the trees on, the shift
constraints (``SHIFT_SDC_FILE``) are timed beside them at both corners, so
that every repair sees both modes.

Port buffers
------------

Before the trees every signal port gets a buffer of its own (``BUFx3``,
SLVT), placed at the pin, because sign-off asks for a buffer or pad at each
port that switches. The first routed layout had 28 ports that met logic
directly, among them the control port's address and request and some receive
lane bits, whose input registers sit at the pins. The stage adds 440 input and
446 output buffers. Clock inputs are left to the trees, and
``scan_en``, which the functional constraints hold at 0, keeps the buffer
tree that the scan stage builds for it.

Clock trees
-----------

Roots
~~~~~

Each tree starts at its clock pin, whose place the pin order fixes.

.. list-table::
   :header-rows: 1

   * - clock
     - pin (x on the south edge)
     - sinks
     - SRAM clock pins
     - buffers
     - levels
   * - ``core_clk``
     - 170.4 um, centre of the die
     - 21,722
     - 8
     - 1,243
     - 6 to 9
   * - ``rx_clk0`` to ``rx_clk3``
     - beside receive lane n, between 170.7 and 274.8 um
     - 491 each
     - 0
     - 43 to 50 each, and 6 or 7 at the pin
     - 4 to 6
   * - ``tx_clk``
     - between transmit lanes 1 and 2, near 119 um
     - 410
     - 0
     - 22, and 8 at the pin
     - 3

The ``core_clk`` registers fill the die, and the pin sits at the middle of its
long edge, so the longest branch runs about 170 um north and 170 um east or
west. The tree builder places the trunk from the pin and balances the branches
behind the design's 261 clock gates against the rest, which the skew figures
below confirm. The receive lanes' input registers and elastic buffers sit within
about 30 um of their pins, and the transmit side of the four transmit FIFOs
with the framers and output registers sits around ``tx_clk``. Those trees
hold 0.9 to 1.1 mm of wire each, against 52 mm for ``core_clk``.

Buffers
~~~~~~~

Every tree is built from SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``,
with ``BUFx24`` at the root). The insertion delay of ``core_clk`` decides the
choice. At the slow corner a trial tree of the same cells in LVT had a
latency of 284 to 310 ps on placement estimates, which would leave only 40 ps
under the limit of 350 ps for routing. The SLVT tree had 246 to 270 ps. The
clock buffers, the buffers at the lane clock pins and the port buffers are
all SLVT, and the SLVT share of the routed design is 3.0% of the cells, far
under its limit of 32%.

The leaves aim at a slew of 37.5 ps at the registers and drive at most
64 clock pins. Most ``core_clk`` leaves drive 15 to 32.

Latency of the lane trees
~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the six clocks are asynchronous, and the lane trees could
end well before ``core_clk``: 100 to 150 ps against 250 ps at the slow corner.
In shift mode, however, the test clock drives all six clock pins, and every
path between two trees is timed for hold against the difference of their
latencies. With the lane trees that early, a first routed layout failed hold
in shift on 306 paths by up to 86 ps, nearly all of them between a lane tree
and ``core_clk`` (the Gray pointers among them), and on the transmit lane
outputs, which are timed against the mean arrival of the test clock.

Each lane clock therefore gets a chain of ``BUFx4`` (SLVT) buffers between
its pin and the root of its tree. The chain is grown one buffer at a time
until the mean latency of the clock's registers at the slow corner is within
half a buffer delay of the mean latency of the ``core_clk`` registers. The
mean is that of the sign-off procedures that the constraints source, which
leaves out the SRAMs and the clock gates. The chain is built of the same
cells as the trees, so the fast corner follows the slow one. The buffers are
kept from later repairs, which would otherwise size or remove them.

Wire layers
~~~~~~~~~~~

Clock nets that reach no register are routed on M4 to M7
(``clock_layers`` in ``flow/settings.tcl``), and the nets from the leaf
buffers to the registers are routed with the signals on M2 to M7. The upper
half of each tree's levels gets a non-default rule of double spacing.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin is driven through the clock gate of its wrapper, which
opens in the cycles that access the macro (see the specification, Memories).
The gate's clock input is a sink of the ``core_clk`` tree, and the tree
builder puts one ``BUFx12f`` between the gate and the macro's clock pin,
because an ``ICGx1`` alone would drive the pin's 25 fF with a slew of 357 ps
at the slow corner, over the cell's 320 ps limit. The gate's setup check
comes one gate and one buffer delay before the macro's clock edge, so it is
tighter than the macro's own chip-enable check, and it is the one that binds
(120.6 ps of slack against 164.4 ps at the slow corner, on the first layout
with the gates). In ``shift`` the test enable holds every gate open, as for
the registers' gates, and the SRAMs, which are not on any chain, are clocked
every cycle. The SRAM clock pins are balanced with the registers around them. A separate, earlier branch to the
SRAMs would ease hold at their inputs but would grow into skew at the slow
corner, where the tree is about 1.5 times as slow as at the fast corner, and
it would take time from the SRAM read paths, which are among the longest of
the design. The clock report prints the SRAM arrivals beside the register
arrivals. On the routed design of run b7 they lay inside the register range
at the slow corner. In run c1, whose placement moved with the netlist, the
tree reaches the SRAM clock pins up to 32 ps before the earliest register at
the slow corner, and the skew of ``core_clk`` with the SRAMs rose from 27.2
to 62.5 ps, inside the 80 ps limit. An early SRAM clock eases hold at the
SRAM inputs and costs setup on the SRAM write paths, which keep more than
50 ps at the slow corner, so the tree is left as built unless an SRAM clock
pin falls outside the skew limit.

The tree stage measures every SRAM clock pin against the latest ``core_clk``
register at the slow corner and puts a ``BUFx4`` in front of a pin that the
tree reaches more than 60 ps before it, until the pin is inside, since
routing brought one SRAM clock pin 27 ps nearer the start of the skew than
the tree stage's estimate (run s11, 81.3 ps at the 1100 MHz grade). In
release 1.6 the grade's reorder buffer low half gets one buffer, which moved
its clock pin from 213.5 to 253.4 ps in the estimate, and no pin at 1.0 GHz
needs one. In release 1.7 no pin at either grade needs one, and in release
1.8 the 1.0 GHz reorder buffer's low half gets one buffer.

.. list-table::
   :header-rows: 1

   * - run, corner
     - SRAM clock pins (ps)
     - registers (ps)
   * - b7, SS
     - 232.5 to 249.7
     - 224.2 to 251.4
   * - b7, FF
     - 152.2 to 164.5
     - 138.5 to 159.0
   * - c1, SS
     - 203.3 to 234.5
     - 235.5 to 265.8
   * - c1, FF
     - 132.2 to 154.1
     - 147.0 to 171.3
   * - s4, SS, SRAM clocks gated
     - 206.1 to 247.0
     - 233.3 to 264.1
   * - s4, FF, SRAM clocks gated
     - 133.9 to 160.3
     - 149.2 to 171.5
   * - s12, SS, 1.0 GHz
     - 206.0 to 233.3
     - 227.0 to 258.7
   * - s12, SS, 1100 MHz, one SRAM buffered
     - 203.0 to 240.2
     - 234.4 to 267.7
   * - s13, SS, 1.0 GHz
     - 209.7 to 250.2
     - 231.5 to 259.4
   * - s13, SS, 1100 MHz
     - 216.4 to 232.3
     - 234.2 to 260.8
   * - s14, SS, 1.0 GHz, one SRAM buffered
     - 209.6 to 260.0
     - 242.2 to 273.6
   * - s14, SS, 1100 MHz
     - 207.2 to 224.0
     - 227.1 to 264.5

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM view gives each input 50 ps of hold at every corner, and the
constraints add 30 ps of hold uncertainty at the SRAM clock pins, 20 ps more
than at other endpoints, because the kit's flip-flops need up to 1.39 times
their typical hold at the slow corner.
Many write data, mask and address inputs come straight from a register a
few microns away (``u_cell_merge`` into the reorder buffer, the segmenter
into the cell buffer), so at the fast corner they arrive some 35 ps too early.
Hold repair pads these paths with the kit's delay cells ``HB1xp67`` to
``HB4xp67`` (RVT). The kit's own flow bars every ``xp`` cell, so the cells are
freed for hold repair alone and barred again behind it. ``HB1xp67`` takes
a fifth less area than ``BUFx2``, the smallest buffer that the flow may use,
and the larger delay cells add more delay for each cell. On the routed design
the worst hold slack at any of the 1,680 connected SRAM inputs was at first
1.6 ps at the fast corner on the flow's extraction, and sign-off read
-0.4 ps. These
inputs lose about 5 ps of hold from the estimates of the repairs to
extraction, more than other ends, and an ECO round that padded them to 6.7 ps
on estimates left 1.4 ps once they were routed. The repairs after the trees
and on global routes therefore give the SRAM clock pins 5 ps more hold
uncertainty than the constraints (35 ps, ``add_sram_hold_margin`` in
``flow/timing.tcl``). The ECO round and the reports use the constraints as
they are. In run c1 the worst SRAM input has 9.4 ps of hold beyond the 30 ps
guard at the fast corner and 86.3 ps at the slow corner (sign-off). Since
the hold repairs pad only the ends below their margin, the ECO round repairs
to 5 ps on its own extraction, and in run s4 the worst SRAM input has 3.7 ps
beyond the guard at the fast corner and 64.2 ps at the slow corner.

Repair and routing
------------------

After the trees the constraints of both modes are read again with
``::clock_tree_built`` set, so that the port delays are taken from the mean
clock arrival of the registers of their clock, and every clock is
propagated. Setup is repaired first, then hold.

Global routing keeps back a quarter of every layer for the detailed router,
as the kit's own flow does. The design is then repaired once more on the
global routes, placed legally and routed globally again for the cells that
moved, and then routed in detail. The routing stage runs on eight threads.

The kit's technology LEF holds no antenna rules. ``check_antennas`` runs after
detailed routing all the same, so that the stage keeps its check on a kit
that has them.

The database and the DEF are written before extraction, since extraction
drops the metal patches of the router. The reports of the routing stage are
taken on extracted wires, which the timer sees only once they are written out
and read back as SPEF.

ECO round
---------

``flow/eco.tcl`` extracts the routed design and times it in both modes at
both corners. A setup or hold slack under the round's margins starts one
repair round on the extracted wires: setup and hold repair, legal placement
of the new and resized cells, incremental global routing and detailed routing
of the nets they touched. Otherwise the database passes through unchanged.
Hold repair also pads the paths that meet hold narrowly, so a round started
by one failing path in shift added 1,000 to 1,700 delay cells. The scripts
before the round stay as they are, so make rebuilds the database that the
round starts from.

Finish
------

Every row is filled, because the kit's rule deck checks the wells of empty
sites. Each threshold flavour needs fillers of its own implant beside it, so
fillers of all three flavours are given. The supplies of the new cells are
joined by the global connections of the power grid.

``flow/stream.py`` merges the final DEF with the kit's cell GDS in KLayout,
with the layer map of the kit's technology file. The LEF files are passed in
full, because the technology file names them relative to the DEF. The SRAMs
have no layout in the kit and stay black boxes. The script then draws
``final.png`` with the routing layers alone (M2 grey, M3 blue, M4 green,
M5 red, M6 yellow, M7 violet), since at the size of a page the cell layers of
the whole die cover every wire.

Margins
-------

The constraints carry the clock uncertainties of the specification (setup
30 ps on ``core_clk`` and 35 ps on the lane clocks, hold 10 ps) and 5% of
on-chip variation early and late. The repair margins below come on top of
them, and each stands for the change between one estimate of the wires and
the next.

.. list-table::
   :header-rows: 1

   * - margin
     - value (ps)
     - covers
   * - setup, after the trees and on global routes
     - 10
     - placement and global-route estimates against extraction. On the first
       routed design the worst ``core_clk`` path lost 3 to 7 ps from the
       global routes to extraction.
   * - hold, after the trees and on global routes
     - 5
     - the same for hold. In functional mode the worst hold path at the fast
       corner lost 5 ps from the global routes to extraction. Paths between
       two trees in shift lose 8 to 12 ps, because each tree's latency moves
       by its own amount. A margin of 10 ps still left one of them failing,
       and it added 2,400 delay cells on global routes to save 700 in the
       ECO round.
   * - hold at the SRAM inputs, after the trees and on global routes
     - 5 more, as clock uncertainty
     - the larger loss of these inputs from estimates to extraction, 5 ps on
       the first layout at ``ELASTIC_DEPTH`` 6.
   * - setup, ECO round
     - 0
     - nothing: the round works on extracted wires, as sign-off does, and
       sign-off read setup 1 to 13 ps better than the flow.
   * - hold, ECO round
     - 3
     - the flow's extraction against sign-off's. The worst hold path of the
       first layout at ``ELASTIC_DEPTH`` 6, an SRAM write data input, read
       +1.6 ps in the flow and -0.4 ps at sign-off. On earlier layouts the
       two differed by 1 ps.

The trees have their own budget. The skew limit is 80 ps in each domain with
the SRAM clock pins, and the trees are built to 25 to 30 ps, which leaves
50 ps for routing and for the spread between corners. The insertion
limit is 350 ps in each clock. Since the lane trees are matched to
``core_clk``, every tree ends at 245 to 270 ps at the slow corner, which
leaves 80 ps for the tree to grow as the design changes.

Clock and Gray bus reports
--------------------------

Two reports of the project measure what sign-off does not: skew and
insertion delay per clock, and the timing of the 16 Gray pointer buses. Each
reads ``TIMED_DESIGN``, a database or DEF, or ``RESULTS_DIR/final.odb`` if it
is unset, with ``SDC_FILE``, and sets the tree as built. A routed design is
extracted, a placed one is timed on placement estimates. Each report prints
one line for each item, ``ok`` or ``FAIL``, and ends with a count of passed
and failed items. It exits with 1 when an item fails. A design or constraint
file that cannot be read or extracted fails the item ``input`` and ends the
report. ``checks/timing_setup.tcl`` holds the part that both reports share.

``checks/clock_report.tcl`` finds the edge-triggered sinks of the rising edge
of each functional clock (``core_clk``, ``rx_clk0`` to ``rx_clk3``,
``tx_clk``), SRAM clock pins included, and takes each sink's arrival midway
between its early and late arrival, which removes the derates of the
constraints. At each corner the skew is the spread of these arrivals and the
insertion delay their largest value.

.. list-table::
   :header-rows: 1

   * - item
     - fails when
   * - ``CLOCK``
     - the clock is missing from the constraints or reaches no register
   * - ``core_clk/sram``
     - the ``core_clk`` sinks hold other than 8 SRAM clock pins
   * - ``CLOCK/CORNER/arrival``
     - a sink has no arrival from the clock
   * - ``CLOCK/CORNER/skew``
     - the skew exceeds 80 ps
   * - ``CLOCK/CORNER/insertion``
     - the insertion delay exceeds 350 ps

``checks/gray_report.tcl`` finds the launch registers and the first
synchronizer stages of the write and read pointers of the four elastic
buffers and of the four transmit FIFOs by their names, and pairs them by
bit. For each bit it takes the late arrival at the first stage's D pin. The
delay from launch is that arrival less the late clock arrival at the launch
register. The arrival against the capture clock is that arrival less the
clock arrival at the first stage, taken midway as above, and the spread of a
bus is the difference between its earliest and latest bit.

.. list-table::
   :header-rows: 1

   * - item
     - fails when
   * - ``BUS``
     - the launch registers or the first stages are missing, or their bits
       differ
   * - ``BUS/CORNER``
     - a bit has no arrival from its launch or capture clock
   * - ``BUS/CORNER/delay``
     - a bit takes more than 500 ps from launch to the first stage
   * - ``BUS/CORNER/spread``
     - the bits arrive more than 100 ps apart

``BUS`` is ``rx_laneN/write``, ``rx_laneN/read``, ``tx_laneN/write`` or
``tx_laneN/read`` for lanes 0 to 3, and ``CORNER`` is ``slow`` or ``fast``.

Tests of the reports
~~~~~~~~~~~~~~~~~~~~

Each report must fail on a broken copy of the clock tree stage and on a DEF
that cannot be read, with a ``FAIL`` line for each item listed in the case's
``.expected`` file.

.. list-table::
   :header-rows: 1

   * - case
     - what it breaks
     - items that must fail
   * - ``tests/cases/clock_broken.tcl``
     - six delay cells ahead of the clock pin of
       ``u_reorder_buffer.u_low.u_macro``, and ``rx_clk3`` cut from every
       register
     - ``core_clk/slow/skew``, ``core_clk/fast/skew``, ``rx_clk3``
   * - ``tests/cases/gray_broken.tcl``
     - twelve delay cells ahead of bit 0 of the first stage of
       ``tx_lane0/write``, the launch registers of ``rx_lane2/write``
       renamed, and bit 4 of the first stage of ``tx_lane3/read`` renamed
     - ``tx_lane0/write/slow/delay``, ``tx_lane0/write/slow/spread``,
       ``tx_lane0/write/fast/spread``, ``rx_lane2/write``, ``tx_lane3/read``
   * - ``tests/cases/report_unreadable.def``
     - a DEF cut off inside its components
     - ``input``, in both reports

The broken copies are written by the case scripts from ``TIMED_DESIGN`` to
``BROKEN_DESIGN``. The make targets ``clock_report``, ``gray_report``,
``clock_report_test`` and ``gray_report_test`` run the reports and their
tests, with logs in ``build/fip_port/checks``.

Measured
--------

The figures below are those of run s4, release 1.1, the layout that
``make signoff`` builds from a fresh clone at ``ELASTIC_DEPTH`` 6, taken
from the two reports and from the full sign-off, beside those of run s3,
release 1.0, whose SRAM clocks were not gated and whose scan chains were not
put in the order of the trees. Figures of paths that touch an SRAM rest on
its typical view under the derates of the constraints, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - s4, SS
     - s4, FF
     - s3, SS
     - s3, FF
     - limit
   * - skew, ``core_clk`` with 8 SRAM clock pins (ps)
     - 58.0
     - 37.6
     - 62.5
     - 39.1
     - 80
   * - skew, lane clocks (ps)
     - 2.2 to 5.3
     - 3.7 to 7.0
     - 3.7 to 4.7
     - 2.9 to 4.8
     - 80
   * - insertion delay, largest of all clocks (ps)
     - 269.3
     - 174.8
     - 273.0
     - 173.1
     - 350
   * - Gray bus, launch to first stage, largest (ps)
     - 177.5
     - 82.9
     - 230.1
     - 106.4
     - 500
   * - Gray bus, spread, largest (ps)
     - 41.1
     - 20.2
     - 60.1
     - 28.0
     - 100
   * - setup slack, functional mode (ps)
     - +46.2
     - +312.6
     - +57.7
     - +307.5
     - 0
   * - hold slack, functional mode (ps)
     - +23.9
     - +3.7
     - +15.8
     - +8.6
     - 0
   * - hold slack, shift mode (ps)
     - +17.6
     - +3.7
     - +15.8
     - +8.6
     - 0

In s4 every check of sign-off passed in both modes at the slow, typical and
fast corner, DRC, LVS, power and IR drop included. The router ends with no
marker, and the routed layout fills 55% of the core.
