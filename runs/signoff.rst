Sign-off run s3
===============

Run s3 closed the design from one command. A fresh clone of commit dc720dc
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``, which
synthesized the RTL, built the layout to GDS, wrote the hand-off views, ran
the full sign-off and then every own check of the project, in 62 minutes on
the machine's cores (four threads for the flow, eight for sign-off). It
rebuilt the layout of run c1 bit for bit (the same ``final.def``), so the
figures of c1 and s3 agree. The checks' lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  structure    7 of 7 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  crossings    9 of 9 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  grid         7 of 7 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 712 s
    PASS  placement    4 of 4 items passed, 927 s
    PASS  macros       11 of 11 items passed, 1065 s
    PASS  power        8 of 8 items passed, 1283 s
    PASS  parasitics   3 of 3 items passed, 1381 s
    PASS  electrical   13 of 13 items passed, 1381 s
    PASS  slack        36 of 36 items passed, 1386 s
    PASS  corners      11 of 11 items passed, 1386 s
    PASS  gatesim      24 of 24 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1987 s
    PASS  routing      6 of 6 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2222 s
    PASS  mutants      2 of 2 items passed, 2260 s
    PASS  exceptions   3 of 3 items passed, 2438 s
    PASS  clocks       25 of 25 items passed, 2438 s
    PASS  sdc          25 of 25 items passed, 2440 s
    PASS  constrained  19 of 19 items passed, 2440 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 363 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fip_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The three planted faults were each caught in a copy of the project: the
synchronizer cut to one stage by the crossing check after ``make finish`` on
the patched copy, the transmit FIFO pointer sent in binary and the reorder
update that misses a back-to-back cell of one source by the testbench
(``workload`` and ``latency`` runs). ``record`` wrote the 21 figures of
``runs/signoff.csv``, which moved from s2 (setup and hold slack, cell area, synthesized cells,
power and wire length).
The equivalence check proved all but 148 of 74,394 compare points and
covered those by 20,000 random cycles, which it counts as a pass.

Main figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - value

   * - ``setup_slack_func_SS_ns``
     - 0.05767
   * - ``setup_slack_shift_SS_ns``
     - 0.6912
   * - ``hold_slack_func_SS_ns``
     - 0.01579
   * - ``hold_slack_func_FF_ns``
     - 0.008594
   * - ``hold_slack_shift_FF_ns``
     - 0.008594
   * - ``clock_skew_ns``
     - 0.05516
   * - ``clock_latency_ns``
     - 0.2718
   * - ``port_skew_ns``
     - 0.01812
   * - ``ir_drop_pct``
     - 0.707
   * - ``power_mw``
     - 99.78
   * - ``drc_violations``
     - 0
   * - ``router_violations``
     - 0
   * - ``utilisation_pct``
     - 55.97
   * - ``die_area_um2``
     - 59736.1
   * - ``placed_cells``
     - 86224
   * - ``synth_cells``
     - 64730
   * - ``lines_percent``
     - 99.6
   * - ``branches_percent``
     - 99.31
   * - ``mutants_percent``
     - 100
   * - ``control_mutants_percent``
     - 95

The project's own checks on the same layout (``own_checks``, their failing
cases, and the checks of the hand-off views), as the run printed them::

    XPROP PASS: 18998 samples of the control outputs, none unknown
    XPROP PASS: 18998 samples of the control outputs, none unknown
    SCAN PASS: 25624 bits through 8 chains
    slvt_share: pass: 3271 of 86224 standard cells are SLVT (3.79%), limit 32%, 824211 tap, filler and decap cells not counted, in build/fip_port/final.def
    corner_views: PASS
    ok    core_clk/slow/skew: 62.5 ps (limit 80) over 21722 sinks, 8 SRAM, from 203.3 at u_cell_buffer.g_bank[0].u_low.u_macro/clk to 265.8 at u_segmenter.g_held[3].word_value[51]$_DFF_P_/CLK
    ok    rx_clk0/slow/insertion: 273.0 ps (limit 350)
    24 passed, 0 failed
    ok    rx_lane2/write/slow/delay: 230.1 ps (limit 500), 4 bits from rx_clk2 to core_clk
    ok    tx_lane1/read/slow/spread: 60.1 ps (limit 100)
    64 passed, 0 failed
    ok    func/FF/setup: -0.851 ps from sign-off (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    SS/output max: 405 arcs, worst -0.716 ps at ing_pkt_ready (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    pins: 917 signal pins at the layout's positions and layers (819 on M5, 98 on M4)
    12 passed, 0 failed

Every failing case of the own checks failed as expected (28 cases), and the
run ended with exit status 0.

Release run r1.0
----------------

``signoff run signoff/fip_port.toml --release -j 8`` on the build of s3, after
the clone was moved to commit 6e0cf9e (the records of s3 added), took 40
minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 359 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fip_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in s3, with the same figures.

