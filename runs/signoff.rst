Sign-off report excerpts
========================

Run s2 rebuilt the layout with ``make finish`` from commit cd5856d and ran
``signoff run signoff/fip_port.toml -j 8 --record``. The checks' lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 125 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  crossings    9 of 9 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 672 s
    PASS  placement    4 of 4 items passed, 684 s
    PASS  lvs          7 of 7 items passed, 791 s
    PASS  rtl          7 of 7 items passed, 1179 s
    PASS  grid         7 of 7 items passed, 1372 s
    PASS  electrical   13 of 13 items passed, 2110 s
    PASS  parasitics   3 of 3 items passed, 2114 s
    PASS  slack        36 of 36 items passed, 2121 s
    PASS  corners      11 of 11 items passed, 2121 s
    PASS  macros       11 of 11 items passed, 2149 s
    PASS  power        8 of 8 items passed, 2449 s
    PASS  gatesim      24 of 24 items passed, 2654 s
    PASS  ir           2 of 2 items passed, 3187 s
    PASS  routing      6 of 6 items passed, 3569 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  mutants      2 of 2 items passed, 3662 s
    PASS  exceptions   3 of 3 items passed, 3805 s
    PASS  clocks       25 of 25 items passed, 3805 s
    PASS  constrained  19 of 19 items passed, 3806 s
    PASS  sdc          25 of 25 items passed, 3807 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fip_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``setup_slack_func_SS_ns``
     - 0.05163
   * - ``setup_slack_shift_SS_ns``
     - 0.7043
   * - ``hold_slack_func_FF_ns``
     - 0.004584
   * - ``hold_slack_shift_FF_ns``
     - 0.004272
   * - ``clock_skew_ns``
     - 0.05788
   * - ``clock_latency_ns``
     - 0.264
   * - ``port_skew_ns``
     - 0.02572
   * - ``ir_drop_pct``
     - 0.7074
   * - ``power_mw``
     - 99.05
   * - ``drc_violations``
     - 0
   * - ``router_violations``
     - 0
   * - ``utilisation_pct``
     - 55.43
   * - ``placed_cells``
     - 81697
   * - ``synth_cells``
     - 64889
   * - ``lines_percent``
     - 99.6
   * - ``branches_percent``
     - 99.31
   * - ``mutants_percent``
     - 100
   * - ``control_mutants_percent``
     - 95

The project's own checks on the same layout (``make own_checks layout_checks_test``)::

    XPROP PASS: 18998 samples of the control outputs, none unknown
    XPROP PASS: 18998 samples of the control outputs, none unknown
    SCAN PASS: 25624 bits through 8 chains
    slvt_share: pass: 2451 of 81697 standard cells are SLVT (3.00%), limit 32%, 834261 tap, filler and decap cells
    ok    core_clk/slow/skew: 27.2 ps (limit 80) over 21722 sinks, 8 SRAM, from 224.2 at g_rx_lane[1].u_rx_cell.g_
    ok    core_clk/slow/insertion: 251.4 ps (limit 350)
    ok    core_clk/fast/skew: 26.0 ps (limit 80) over 21722 sinks, 8 SRAM, from 138.5 at g_rx_lane[1].u_rx_cell.g_
    ok    core_clk/fast/insertion: 164.5 ps (limit 350)
    24 passed, 0 failed
    ok    tx_lane2/write/slow/delay: 182.3 ps (limit 500), 5 bits from core_clk to tx_clk
    ok    tx_lane2/write/slow/spread: 36.8 ps (limit 100)
    64 passed, 0 failed
    failed as expected: core_clk/slow/skew
    failed as expected: core_clk/fast/skew
    failed as expected: rx_clk3
    failed as expected: input
    failed as expected: tx_lane0/write/slow/delay
    failed as expected: tx_lane0/write/slow/spread
    failed as expected: tx_lane0/write/fast/spread
    failed as expected: rx_lane2/write
    failed as expected: tx_lane3/read
    failed as expected: input
