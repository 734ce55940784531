Own checks
==========

``fip_port`` has six clock domains that are reset one by one, full scan in
eight chains that are stitched only after placement, and a limit on the share
of SLVT cells. The sign-off command judges neither the port's outputs straight
after reset, nor the scan shift, nor that share. Three scripts of the project
cover them, each with a make target on the design and a test target that runs
it on inputs that must fail. The targets are defined in ``checks/checks.mk``.
The simulator behind them is named in ``tools/README.rst``.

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
   * - ``scan_shift``
     - ``SCAN_NETLIST``, by default the netlist in ``build/fip_port`` of the
       latest stage that wrote one (``final.v``, ``eco.v``, ``route.v``,
       ``cts.v`` or ``place.v``)
     - ``SCAN PASS``
   * - ``slvt_share``
     - ``SLVT_INPUT``, a netlist (``.v``) or DEF, by default the DEF of the
       latest stage that wrote one
     - ``slvt_share: pass``
   * - ``own_checks``
     - all four above
     -

Every target exits with a non-zero status on a failure, and a check that
cannot read its input fails. The default inputs are taken as found, so a file
left from an earlier layout run is judged if no later stage has replaced it. Logs are written to ``build/fip_port/checks``.
``own_checks_test`` runs the three test targets.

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
after a cycle without access, and an unknown enable, write enable or address
makes the whole array unknown.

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
any scan flip-flop of the netlist is on no chain. The expected number of
chains is read from ``set scan_chains`` in ``flow/settings.tcl``. The trace
prints the length, lockup latches and inversions of each chain and passes
them to the simulation.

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

Tests of the checks
-------------------

The test inputs are in ``tests/cases``. Each expected failure must also print
the given text.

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
       clock, buffers and a lockup latch between ``core_clk`` and ``tx_clk``
     - pass
   * -
     - ``scan_stuck_enable.v``, the same with one scan enable tied low
     - ``SCAN FAIL``
   * -
     - ``scan_missing_chain.v``, the same with ``scan_out[5]`` tied low
     - ``FAIL: chain 5 broken``
   * -
     - a netlist that does not exist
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

Results
-------

At ``ELASTIC_DEPTH`` 8, on the netlists in ``build/fip_port`` after placement:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``xprop``
     - RTL
     - no control output unknown in 18,998 samples, but the target fails on
       an assertion of ``fip_reorder`` (``!(forward && issue)``), which is
       evaluated while its synchronized reset is still unknown
   * - ``xprop_netlist``
     - synthesized netlist
     - pass, 18,998 samples
   * - ``scan_shift``
     - ``place.v``
     - pass, chains of 3,112 (0 to 3) and 3,111 (4 to 7) flip-flops, 24,892
       in all, five lockup latches in chain 7, 26,432 bits compared
   * - ``slvt_share``
     - ``place.def``
     - pass, 1,339 of 70,422 cells (1.90%)

The routed netlist has not been checked yet.
