Own checks
==========

``fip_port`` has six clock domains that are reset one by one, 261 clock
gates, full scan in eight chains that are stitched only after placement, a limit on the share of
SLVT cells, clock trees and 16 Gray pointer buses with limits of their own,
and hand-off views that the chip top will time and route against. The
sign-off command judges none of these. Scripts of the project cover them,
each with a make target on the design and a test target that runs it on
inputs that must fail. The targets are defined in ``checks/checks.mk``, and
the simulator and the router that run some of them are named in
``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - passes with
   * - ``xprop``
     - the RTL of ``design.json`` at ``ELASTIC_DEPTH``
     - ``XPROP PASS``
   * - ``xprop_netlist``
     - the synthesized netlist, ``build/fip_port/synth/fip_port.v``
     - ``XPROP PASS``
   * - ``gate_enables``
     - the RTL of ``GATE_DESIGN`` (``design.json`` unless given) at
       ``ELASTIC_DEPTH``, and ``checks/gate_enables.txt``
     - ``261 passed, 0 failed``
   * - ``scan_shift``
     - ``SCAN_NETLIST``, by default the netlist in ``build/fip_port`` of the
       latest stage that wrote one (``final.v``, ``eco.v``, ``route.v``,
       ``cts.v`` or ``place.v``)
     - ``SCAN PASS``
   * - ``slvt_share``
     - ``SLVT_INPUT``, a netlist (``.v``) or DEF, by default the DEF of the
       latest stage that wrote one
     - ``slvt_share: pass``
   * - ``corner_views``
     - the libraries and barred cells of ``flow/settings.tcl``, the
       synthesized netlist and ``SCAN_NETLIST``
     - ``corner_views: PASS``
   * - ``clock_report``
     - ``build/fip_port/final.odb`` with the functional constraints
     - ``24 passed, 0 failed``
   * - ``gray_report``
     - ``build/fip_port/final.odb`` with the functional constraints
     - ``64 passed, 0 failed``
   * - ``hold_cells``
     - ``HOLD_DESIGN``, by default ``build/fip_port/final.odb``
     - ``2 passed, 0 failed``, at most 5,000 hold cells (release 1.1's
       target)
   * - ``view_constraints``, ``view_models``, ``view_abstract``
     - the hand-off views in ``build/fip_port/views``, sign-off's report and
       ``build/fip_port/final.def``
     - no ``FAIL`` line
   * - ``own_checks``
     - ``xprop`` to ``hold_cells`` above
     -
   * - ``own_checks_test``
     - ``xprop_test``, ``scan_shift_test``, ``slvt_share_test``,
       ``corner_views_test``, ``gate_enables_test``
     -
   * - ``layout_checks_test``
     - ``clock_report_test``, ``gray_report_test``, ``hold_cells_test``
     -
   * - ``view_checks``
     - the three view checks and their tests
     -
   * - ``worst_paths``
     - sign-off's database and parasitics in ``WORST_PATHS_DIR``, by default
       the folder of ``SIGNOFF_REPORT``, with the constraints of both modes
     - ``13 passed, 0 failed`` (func), ``3 passed, 0 failed`` (shift)
   * - ``worst_paths_test``
     - a missing SPEF, and ``tests/cases/worst_paths_cut_clock.sdc``
     -

Every target exits with a non-zero status on a failure, and a check that
cannot read its input fails. The default inputs are taken as found, so a file
left from an earlier layout run is judged if no later stage has replaced it.
The simulations, the reports and the view checks write their logs to
``build/fip_port/checks``.

``make test`` runs ``own_checks_test``, ``scan_shift``, ``slvt_share`` and
``corner_views`` on the placed design, where the latest netlist and DEF are
those of placement. ``make signoff`` runs ``own_checks``,
``own_checks_test``, ``layout_checks_test`` and ``view_checks`` on the final
layout after the sign-off command, whatever its verdict, and fails if any of
them fails. The floorplan check (``checks/floorplan_check.tcl``) also runs in
``make test``, on the placed design and on a broken copy of it. It is
described under Checks in :doc:`floorplan`.

Cell models
-----------

The netlists are simulated with the kit's Verilog models and without their
specify blocks, so every cell has zero delay. The kit models only the RVT
cells. ``checks/cell_models.tcl`` writes a copy of each model for the LVT and
SLVT cells, which have the same function, into ``build/fip_port/checks/cells.v``.
The RTL uses the same file for the clock gates that it instantiates.

The SRAMs are simulated with ``tests/fakeram7_256x256.v`` and
``tests/fakeram7_256x32.v``. Their contents start unknown. A write replaces
the word, where the kit's model ORs the new data into the old word and so keeps
an unknown word unknown. As in the kit's model, the read data are unknown
after a clock edge without access (behind the SRAM clock gates such an edge
reaches a macro only in ``shift``), and an unknown enable, write enable or
address makes the whole array unknown.

Outputs after reset
-------------------

``tests/xprop_tb.sv`` runs the port in four states from power-up, with every
register and memory unknown. The clocks run at their functional periods, the
lane clocks out of phase with the core and with each other. All inputs other
than clocks and resets are held at the idle values below.

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``ing_pkt_valid``, ``ing_pkt_sop``, ``ing_pkt_eop``, ``ing_pkt_data``,
       ``ing_pkt_bytes``, ``ing_pkt_dest``
     - 0
   * - ``egr_pkt_ready``
     - 1
   * - ``rx_valid<n>``, ``rx_data<n>``
     - 0
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - 0
   * - ``scan_en``, ``scan_in``
     - 0

Each reset pulse lasts the shortest time that the interface allows, four
cycles of the lane clock (4.968 ns). The run has two parts:

1. All six resets are asserted from power-up for one pulse and released
   together, and the port runs for 6,000 core cycles. This covers the restart
   sequence that follows a core reset and two frames.
2. ``tx_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n`` and ``core_rst_n`` are pulsed
   one at a time while the other domains run, with 100 core cycles between
   them and 4,000 after the core reset.

From the end of the first pulse the control outputs below are sampled on
every falling edge of ``core_clk`` and ``tx_clk``. A sample in which any of
them holds X or Z is a failure. The first ten are printed with their time.

.. list-table::
   :header-rows: 1

   * - output
     - domain
   * - ``ing_pkt_ready``, ``egr_pkt_valid``, ``egr_pkt_sop``,
       ``egr_pkt_eop``, ``egr_pkt_error``, ``ctl_ack``
     - ``core_clk``
   * - ``tx_data0[65:64]`` to ``tx_data3[65:64]`` (sync headers)
     - ``tx_clk``

The run ends with ``XPROP PASS`` or ``XPROP FAIL`` and the number of bad
samples. Any error that the simulator reports, such as a failed assertion in
the RTL, also fails the target.

The check does not judge the data outputs (``egr_pkt_data``, ``egr_pkt_bytes``,
``egr_pkt_source``, ``ctl_rdata``, ``tx_data<n>[63:0]``), whether the values
are right, traffic, or the scan mode. The netlist run covers the netlist that
synthesis writes, before the scan swap, with zero delays. A reset that is
asserted while its clock is stopped is not tried.

Clock gate enables
------------------

Every clock gate of the RTL is an instance of ``fip_clock_gate``. A
register behind a gate takes a new value only in a cycle in which the gate's
enable is high, so an enable that lacks a term makes the register miss an
update. The testbench does not see every such miss (Limits in the
Testbench document). ``make gate_enables`` proves for each gate that, in a
cycle in which its enable and ``scan_en`` are low, every register that the
gate clocks keeps its value. The proof takes one clock edge from any state
with any inputs, so it does not rest on which states the reset leads to.

Synthesis reads the RTL into generic gates before any optimisation, with the
registers kept as ``make synth`` keeps them, and two copies of that netlist
are written. In the first every gate passes its clock, so each register
takes its data input on every edge. In the second each gate is an enable, and
the register keeps its output while the enable is low. The equivalence
checker compares the two copies register by register with all register
outputs free. A register differs exactly where its data input differs from
its output while the enable is low. Registers that differ are made alike in
both copies and the proof is run again until it passes, so every register
that is not named is proved to hold. The tools and the method are given under
Clock gate enables in Tools.

A gate that clocks an SRAM has no registers behind it. For such a gate the
proof shows that the macro's chip enable (``ce_in``) is never high while the
gate's enable is low, so no access of the SRAM loses its clock edge.

Most gates of the port load their registers on every edge of the gated
clock: the entries of the elastic buffers, transmit FIFOs and deskew buffers,
the cell and staging registers and the output stages. Their enable is the
load condition and cannot be checked against the data inputs. They are listed
as ``load`` in ``checks/gate_enables.txt``. Two flags of each scheduler
destination (``credit_active_value`` and ``request_active_value``) are
listed as ``derived``, because each equals a test of other registers of the
same gate only in the states that follow the reset.

.. list-table::
   :header-rows: 1

   * - verdict
     - meaning
   * - ``pass``
     - every register of the gate holds while the enable is low, except
       those listed as derived
   * - ``load``
     - the gate is listed as a load gate, and its registers change while
       the enable is low
   * - ``macro``
     - the gate clocks an SRAM, and every access opens it
   * - ``FAIL``
     - a register that is not listed changes while the enable is low, or an
       SRAM is accessed then, or a listed gate or register holds after all

The check also fails when an input cannot be read (``cannot read``), when a
gated clock reaches something other than flip-flops and SRAM clock pins or
reaches nothing, when a test enable is not ``scan_en``, when an instance of
``fip_clock_gate`` in the RTL has no gate in the netlist, when an entry of the
list matches nothing, and when a comparison is left undecided or the last
proof is not register by register. Each gate gets one line with its verdict,
its number of registers and the registers that change, and the run ends with
``N passed, M failed``.

The RTL of release 1.8 at ``ELASTIC_DEPTH`` 6 passes. Its 261 gates, from 27
instances in the text, clock 21,236 registers. The proof took
six runs of the equivalence checker, and the whole check 42 to 53 s on
four threads.

.. list-table::
   :header-rows: 1

   * - verdict
     - gates
     - registers
   * - ``pass``
     - 65
     - 2,057, 32 of them derived
   * - ``load``
     - 188
     - 19,179
   * - ``macro``
     - 8
     - none

.. list-table::
   :header-rows: 1

   * - gates that pass
     - gates
     - registers each
   * - ``u_reorder.g_context[n].u_gate``
     - 16
     - 50
   * - ``u_grant.g_source[n].u_gate``
     - 16
     - 14
   * - ``u_queue_manager.g_queue[n].u_gate``
     - 16
     - 18
   * - ``u_scheduler.g_dest[n].u_gate``
     - 16
     - 32, 2 of them derived
   * - ``u_registers.u_held_gate``
     - 1
     - 233

``GATE_DESIGN`` names another design description, such as a grade's, and a
second ``GATE_ENABLES_DIR`` keeps the results of two runs apart.

The check covers the registers that synthesis keeps: a register that is
constant or unread from reset is gone before the proof, and values that the
RTL leaves open, such as a read past the end of an array, take the value that
synthesis gives them. The scan mode is not covered. Load gates are only
listed, so a missing term in their enables is not found, and the glitch-free
timing of the gates is left to sign-off.

Scan shift
----------

``checks/scan_chains.tcl`` reads the stitched netlist and traces each chain
from ``scan_in[n]`` to ``scan_out[n]``. From each net it follows buffers and
inverters to the scan input (``SI``) of a scan flip-flop, the data input of a
lockup latch or the scan output port. Exactly one of these must be reached.
A flip-flop adds one cycle and, through its ``QN`` output, one inversion. A
lockup latch adds neither, because it is open while its clock is low. The
trace fails if a chain ends anywhere but its own ``scan_out``, forks, loops or
holds no flip-flop, if a scan input beyond the expected count is used, or if
any scan flip-flop of the netlist is on no chain. A flip-flop whose clock pin
is on the net of a tie cell is a spare. It is counted apart and expected on
no chain, so a spare that is given a clock or put on a chain fails the count.
The expected number of chains is read from ``set scan_chains`` in
``flow/settings.tcl``. The trace prints the length, lockup latches and
inversions of each chain and passes them to the simulation.

``tests/scan_shift_tb.sv`` drives one 100 MHz test clock onto all six clock
ports, holds ``scan_en`` at 1 and the resets inactive, and shifts a pattern
into all eight chains at once. The pattern is 192 bits longer than the longest
chain:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 0 to 63
     - alternating, starting with 0 in the even chains and 1 in the odd ones
   * - 64 to 127
     - one 1 among zeros, at bit ``64 + 7n + 3`` in chain n
   * - 128 to 191
     - one 0 among ones, at bit ``128 + 7n + 3`` in chain n
   * - 192 to the end
     - a 16-bit LFSR (taps 16, 14, 13, 11), seeded with ``0xACE1`` XOR n

``scan_in`` changes on the falling edge, and ``scan_out`` is sampled on the
falling edge before it. Every bit must leave chain n exactly as many cycles
after it entered as the chain holds flip-flops, inverted if the chain has an
odd number of inversions. The offsets differ between chains, so two crossed
chains fail too. The run ends with one line for each chain and ``SCAN PASS``
or ``SCAN FAIL``.

The check does not cover capture, the scan timing, which sign-off judges in
the ``shift`` mode, or the order of the flip-flops in a chain. Because every
clock port carries the same zero-delay clock, a missing lockup latch between
two clock trees does not show. It relies on the
simulator settling a zero-delay clock tree before any flip-flop output
changes, which it does for buffered and gated clocks. Hold buffers on the
scan paths and clock tree buffers are passed through as any other cell.

SLVT share
----------

``checks/slvt_share.tcl`` counts the kit's standard cells in a netlist or in
the ``COMPONENTS`` of a DEF, by the threshold suffix of their names (``_R``,
``_L``, ``_SL``). Tap, filler and decap cells are left out, because they hold
no logic, and macros are not standard cells. The check fails when SLVT cells
exceed the specification's limit of 32% of the counted cells, when the input
cannot be opened or is neither ``.v`` nor ``.def`` (also gzipped), and when it
holds no standard cell.

The count is by name only, and cell area and leakage are not weighed.

Corner views
------------

Sign-off times each corner in a timer run of its own, but the flow repairs
hold with the slow and the fast corner loaded together. When two views
of a cell disagree, the timer warns that an arc of one view has no match in
the other, keeps the arcs of the view that it read first and drops the
unmatched ones. Such a cell is then timed on part of its arcs at one corner.
The run record "Cells whose views differ between corners" gives the cells
that the kit has and what they cost.

``checks/corner_views.tcl`` takes the flow's settings and one or more
netlists or DEFs. It reads every standard-cell library of the flow at SS, TT
and FF into one timer run with three corners, and lists each cell that those
warnings name, with its number of arcs. The SRAM libraries have a single view
and are left out. The check fails when:

* a library or an input cannot be read, the timer stops, or not every
  library was read,
* a listed cell matches no pattern of ``dont_use_cells`` in
  ``flow/settings.tcl`` (``FAIL  barred:``),
* an input holds an instance of a listed cell (``FAIL  used:``).

Instances are found by the cell name in the text of the input. The check
does not compare the values of arcs that the views share.

Clock report
------------

``checks/clock_report.tcl`` measures the skew and the insertion delay of each
functional clock at the slow and the fast corner, with the eight SRAM clock
pins among the sinks of ``core_clk``. It runs in the router on the extracted
final layout, or on the design that ``TIMED_DESIGN`` names, with the tree as
built. A report that passes has 24 items, skew and insertion delay at two
corners for each of the six clocks, and prints the SRAM arrivals of
``core_clk`` beside those of its registers. The method, the items and the
cases that make each fail are given under Clock and Gray bus reports in
:doc:`clock_and_route`.

Gray bus report
---------------

``checks/gray_report.tcl`` finds the write and read pointers of the four
elastic buffers and the four transmit FIFOs by name and measures, for each of
the 16 buses at the slow and the fast corner, the delay from the launch clock
pin to the first synchronizer stage and the spread of the bits' arrival at
that stage. It reads its input as the clock report does. A report that
passes has 64 items. Its method and items are also given under Clock and
Gray bus reports in :doc:`clock_and_route`.

Hold cells
----------

``checks/hold_cells.tcl`` counts the delay cells that the hold repairs
insert and the buffers that they name ``hold*``, and the chains that these
form by the pin that each chain ends on (scan input, data input, SRAM input
or other). It fails above ``HOLD_LIMIT`` cells, 5,000 by default, or on an
input that it cannot read. ``hold_cells_test`` runs it on a copy of
``cts.odb`` with 5,100 delay cells planted ahead of scan inputs and on a DEF
that cannot be read, and both must fail. Run s4 counts 1,464 hold cells, 24
of them on scan paths (release 1.0: 14,312).

View checks
-----------

Three checks hold the hand-off views in ``build/fip_port/views`` to sign-off
and to the layout. Each prints an ``ok`` or ``FAIL`` line for every item and
ends with a count of both.

.. list-table::
   :header-rows: 1

   * - script
     - compares
     - fails when
   * - ``checks/view_constraints.tcl``
     - the worst setup and hold slack of each delivered constraints file
       (``func`` and ``shift`` at SS, TT and FF), timed by sign-off's timer
       with only the delivered netlist and parasitics and the kit's
       libraries of the corner, with the same figure in sign-off's report
       (``build/signoff/fip_port/report.json``)
     - a slack differs by more than 3 ps, the timer warns while it reads the
       constraints, or a file or figure is missing
   * - ``checks/view_models.tcl``
     - the worst setup and hold slack at every port with a budget to a
       clock, between the block timed flat and its timing model alone under
       a top with the block's ports, both in sign-off's timer under the
       model constraints of the corner
     - a port differs by more than 3 ps, is missing from the model or is
       not timed
   * - ``checks/view_abstract.tcl``
     - the abstract (``fip_port.lef``) with ``final.def``, in the router
     - the outline differs from the die, a signal pin differs in direction,
       layer or shapes or is on one side only, the VDD and VSS pins are not
       on ``supply_pin_layer`` alone with the layout's shapes, or the
       obstruction on a routing layer that the layout uses does not cover
       the whole outline

A timer warning counts as a failure because a query that matches nothing is
only a warning. The constraints files name reference pins that were picked as
the register nearest each clock's mean arrival, and sign-off's timer can pick
a neighbour whose clock arrives a fraction of a picosecond apart, which the
3 ps tolerance absorbs. The models have no inner registers, so in the model
comparison both sides count each port budget from the clock's edge at the
port, and both keep the derates of the constraints.

Each check must fail on a broken copy of a delivered view and on a file that
does not exist (``cannot read``), and the constraints check also on a missing
sign-off report. ``view_constraints_test`` removes the reference pins from
the ``core_clk`` budgets of ``func_SS.sdc`` and expects
``FAIL  func/SS/hold``. ``view_models_test`` adds 20 ps to the setup of
``ing_pkt_data[5]`` in the SS model and expects
``FAIL  SS/setup/ing_pkt_data[5]``. ``view_abstract_test`` moves ``core_clk``
by one pin pitch, puts ``scan_en`` on M3, cuts the M3 obstruction to its west
half and puts the VDD straps on M6, and expects the items listed in
``tests/cases/view_abstract_broken.expected`` to fail. ``view_checks`` runs
only in ``make signoff``, after the sign-off command has written its report.

Worst paths
-----------

``checks/worst_paths.tcl`` lists the worst paths of every path group, with
what makes up each of them, for the release record. It runs in sign-off's
timer (see Steps in Tools) and loads the design as sign-off does: one mode at one corner in each run, the kit's libraries of
the corner in sign-off's order with sign-off's own copies of the sequential
libraries where its folder holds them, the database, the SPEF of the
corner, then ``/opt/signoff/sdc.tcl`` and the constraints of the mode with
``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set (``slow`` at
SS, ``typical`` at TT, ``fast`` at FF). The SPEF is read a second time after
the constraints, as sign-off reads it, because the port loads of the
constraints do not reach the nets that the first search has reduced. Every
clock is propagated and timed with on-chip variation, and recovery, removal
and clock gating checks are on.

``make worst_paths`` runs func and shift at SS and at FF, four runs side by
side with one thread each. Each run writes a log and a table,
``build/fip_port/checks/worst_paths/MODE_CORNER.txt``, with three parts:

* the three worst endpoints of each path group at setup and at hold,
* the ``path delay`` group split by launch clock, capture clock and bound,
  with the number of endpoints and the worst path of each part,
* the worst path out of the SRAMs and into them at setup and at hold.

The groups are those of the timer, one for each capture clock and
``path delay`` for the paths under ``set_max_delay``. Each row gives the
slack, the startpoint and endpoint, and these figures in ps:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``cells``, ``cell_ps``
     - the cells of the data path with the launching register or SRAM, and
       their delay
   * - ``wire_ps``
     - the delay of the wires of the data path
   * - ``sram_ps``
     - the delay of SRAM arcs on the data path
   * - ``chain_ps``
     - the number and delay of the kit's hold delay cells (``HB1xp67`` to
       ``HB4xp67``) on the data path
   * - ``derate_ps``
     - the delay that the derates of the constraints add to the data path
       (negative at hold), against the arcs' own delays
   * - ``launch_ps``, ``capture_ps``
     - the clock latency at the launching and capturing register, ``-``
       where the bound ignores clock latency
   * - ``crpr_ps``, ``uncertainty_ps``
     - the credit for the shared clock path and the clock uncertainty

The ``dominant`` column names the part that takes most of the path's
budget. The budget is the time between launch and capture edge, or the
bound of ``set_max_delay``. The first rule that holds gives the name:

.. list-table::
   :header-rows: 1

   * - dominant
     - check
     - when
   * - SRAM access
     - both
     - an SRAM arc is on the data path
   * - hold delay chain
     - both
     - hold delay cells give a third of the data path delay or more
   * - clock skew
     - setup
     - launch less capture latency less CRPR is 10% of the budget or more
   * - wire
     - setup
     - wires give a third of the data path delay or more
   * - port budget
     - setup
     - the input and output delays of the constraints take half the budget
       or more
   * - logic depth
     - setup
     - none of the above
   * - clock skew, uncertainty, hold time, derate
     - hold
     - the largest of: capture less launch latency less CRPR, the clock
       uncertainty, the library's hold time, and the delay that the early
       derate takes from the data path

The figures come from the timer's own report of the path and from its
points. Each report line must be one that the script knows, every arc must
be found in the timing graph, and the clock pin, external delay, cells and
wires must add up to the timer's data arrival within 0.01 ps. A path that
fails any of these cannot be classified. A run fails with a ``FAIL`` line
and a non-zero exit when an input cannot be read (``FAIL  input``), when a
clock has no path in its group at setup or hold, when ``path delay`` has
none at setup or a group of sign-off's report has none (``no path``), when a
path cannot be classified, and when a listed slack is more than 1 ps from
sign-off's own ``setup.rpt`` or ``hold.rpt`` of the mode and corner, rank by
rank as far as sign-off lists them. The SRAM rows are printed as ``note``
lines and judged only for a missing path or classification.

``worst_paths_test`` needs sign-off's folder, as ``worst_paths`` does, so it
runs by hand and not in CI.

The 1100 MHz grade
~~~~~~~~~~~~~~~~~~

``make grade_checks`` runs ``own_checks`` and ``view_checks`` on the grade's
build folder, ``build/fip_port_1100``, with the grade's design description
and functional constraints. ``make signoff`` runs the own checks of both
layouts beside the sign-offs, and the view checks of each after its
sign-off, since they compare with its report. ``make grade_sdc_check`` writes the grade's constraints again from
``constraints/func.sdc`` and fails if ``constraints/func_1100.sdc`` differs.
``make grade_sdc_check_test`` shows it failing on a source whose reset bound
is not one core period (the writer finds three bounds of 1000 ps, not four)
and on a source whose setup uncertainty changed (the committed file then
differs). CI runs both.

Tests of the checks
-------------------

The test inputs are in ``tests/cases``. Each expected failure must also print
the given text. The clock and Gray bus cases break a copy of the clock tree
stage (``build/fip_port/cts.odb``), so ``layout_checks_test`` runs with
sign-off and not in CI. These cases are described under Tests of the reports
in :doc:`clock_and_route`.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - expected
   * - ``xprop_test``
     - ``xprop_unreset_port.v``, a netlist whose ``egr_pkt_valid`` register
       has no reset
     - ``XPROP FAIL``
   * - ``scan_shift_test``
     - ``scan_small.v``, eight chains of one to three flip-flops with a gated
       clock, buffers and a lockup latch between ``core_clk`` and ``tx_clk``,
       and a spare flip-flop whose inputs are tied low
     - pass
   * -
     - ``scan_spare_clocked.v``, the same with the spare flip-flop on
       ``core_clk``
     - ``17 scan flip-flops in the netlist``
   * -
     - ``scan_stuck_enable.v``, the same with one scan enable tied low
     - ``SCAN FAIL``
   * -
     - ``scan_missing_chain.v``, the same with ``scan_out[5]`` tied low
     - ``FAIL: chain 5 broken``
   * -
     - a netlist that does not exist
     - ``cannot read``
   * - ``gate_enables_test``
     - a copy of the RTL with ``reorder_head_slot.patch``, which takes the
       term for a filled head slot out of the gate enable of every reorder
       source context
     - ``FAIL  u_reorder.g_context[5].u_gate``, and a failure that names
       ``head_value`` at each of the 16 context gates and nowhere else
   * -
     - ``design.json`` with ``rtl/fip_grant.sv`` replaced by a file that does
       not exist
     - ``cannot read``
   * - ``slvt_share_test``
     - ``slvt_within_limit.v``, one SLVT cell in four
     - pass
   * -
     - ``slvt_over_limit.def``, two SLVT cells in four, with taps and a macro
     - ``FAIL: 2 of 4 standard cells are SLVT``
   * -
     - a DEF that does not exist
     - ``cannot read``
   * - ``corner_views_test``
     - ``corner_views_xor.v``, one RVT XOR2x1, read with
       ``corner_views_unbarred.tcl``, the flow's settings with
       ``XNOR2x2_ASAP7_75t_R`` taken off the barred list
     - ``FAIL  barred: XNOR2x2_ASAP7_75t_R`` and
       ``FAIL  used: 1 instances of XOR2x1_ASAP7_75t_R``
   * -
     - the flow's settings and a netlist that does not exist
     - ``cannot read``
   * - ``clock_report_test``
     - the clock tree stage broken by ``clock_broken.tcl``
     - ``FAIL`` for each item of ``clock_broken.expected``
   * -
     - ``report_unreadable.def``, a DEF cut off inside its components
     - ``FAIL  input``
   * - ``gray_report_test``
     - the clock tree stage broken by ``gray_broken.tcl``
     - ``FAIL`` for each item of ``gray_broken.expected``
   * -
     - ``report_unreadable.def``
     - ``FAIL  input``
   * - ``worst_paths_test``
     - a SPEF folder that does not exist
     - ``FAIL  input: cannot read tests/cases/no_such_parasitics/SS.spef``
   * -
     - ``worst_paths_cut_clock.sdc``, the functional constraints with a
       false path to ``tx_clk``, at SS on sign-off's layout
     - ``FAIL  func/SS/setup/tx_clk: no path`` and the same for hold

Results
-------

Run c1 is the layout that ``make finish`` builds from the committed flow at
``ELASTIC_DEPTH`` 6, with the RVT XOR2 and XNOR2 barred and the 30 ps hold
guard at the SRAM clock pins. Its own checks were run with
``make own_checks``, so the scan, SLVT and corner views checks read
``final.v`` and ``final.def`` and the two reports read ``final.odb``.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``xprop``
     - RTL
     - pass, no control output unknown in 18,998 samples
   * - ``xprop_netlist``
     - synthesized netlist
     - pass, no control output unknown in 18,998 samples
   * - ``scan_shift``
     - ``final.v``
     - pass, eight inverting chains of 3,011 flip-flops each, 24,088 in
       all, five lockup latches in chain 7, 3,203 bits through each chain
       and 25,624 in all, none wrong
   * - ``slvt_share``
     - ``final.def``
     - pass, 3,271 of 86,224 standard cells (3.79%), 824,211 tap, filler and
       decap cells not counted
   * - ``corner_views``
     - synthesized netlist, ``final.v``
     - pass, seven cells with two disagreeing arcs each (the RVT HAxp5,
       XNOR2x1, XNOR2x2, XNOR2xp5, XOR2x1, XOR2x2 and XOR2xp5), all barred
       and none used
   * - ``clock_report``
     - ``final.odb``
     - pass, 24 items
   * - ``gray_report``
     - ``final.odb``
     - pass, 64 items

The RTL run passes at this depth. At ``ELASTIC_DEPTH`` 8 it had failed on an
assertion of ``fip_reorder``, which was evaluated while its synchronized
reset was still unknown.

The clock report gives, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - skew, slow
     - skew, fast
     - insertion, slow
     - insertion, fast
   * - ``core_clk``
     - 21,722 (8 SRAM)
     - 62.5
     - 39.1
     - 265.8
     - 171.3
   * - ``rx_clk0``
     - 491
     - 4.4
     - 4.8
     - 273.0
     - 173.1
   * - ``rx_clk1``
     - 491
     - 3.8
     - 4.8
     - 267.0
     - 168.9
   * - ``rx_clk2``
     - 491
     - 4.7
     - 3.8
     - 264.4
     - 167.1
   * - ``rx_clk3``
     - 491
     - 4.1
     - 4.7
     - 266.2
     - 168.3
   * - ``tx_clk``
     - 410
     - 3.7
     - 2.9
     - 264.0
     - 169.0

The skew of ``core_clk`` is set by the SRAMs. At the slow corner their clock
pins see 203.3 to 234.5 ps and the registers 235.5 to 265.8 ps, and at the
fast corner 132.2 to 154.1 ps against 147.0 to 171.3 ps. The earliest sink at
both corners is the clock pin of ``u_cell_buffer.g_bank[0].u_low.u_macro``.

The Gray bus report gives, in ps, the worst of the 16 buses:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - bus
   * - launch to first stage
     - 230.1
     - 106.4
     - ``rx_lane2/write``
   * - spread
     - 60.1
     - 28.0
     - ``tx_lane1/read``

The test targets and the view checks were not part of this run, so their
results on c1 are not given here.
