Sign-off of release 1.4
=======================

.. image:: ../doc/images/fip_port_eco2.png
   :width: 640

.. image:: ../doc/images/fip_port_1100.png
   :width: 640

The pictures are the routed layouts of release 1.4 from run s7: the change at
1.0 GHz on release 1.2's layout, and the 1100 MHz grade, each drawn by its
last step.

Run s7 built all four levels from one command. A fresh clone of commit
38dc608 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``
in 187 minutes and ended with make's error, because the grade's sign-off did
not pass (below). The four builds took 8 minutes side by side: release 1.1's
final DEF and netlist, release 1.2's final DEF and the grade's final DEF are
the same as those of runs s6, s6 and u1 (sha256 ecf00f49, 81901b01 and
1880d86b), and the change's final DEF that of run k2 (878458c2). The change's
sign-off, ``signoff/fip_port_eco2.toml``, came first::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 105 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 170 s
    PASS  placement    4 of 4 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  crossings    9 of 9 items passed, 327 s
    PASS  frozen       14 of 14 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  lvs          7 of 7 items passed, 633 s
    PASS  grid         7 of 7 items passed, 1012 s
    PASS  parasitics   3 of 3 items passed, 1159 s
    PASS  electrical   13 of 13 items passed, 1159 s
    PASS  slack        42 of 42 items passed, 1168 s
    PASS  corners      11 of 11 items passed, 1168 s
    PASS  rtl          7 of 7 items passed, 1455 s
    PASS  power        8 of 8 items passed, 1676 s
    PASS  gatesim      24 of 24 items passed, 1922 s
    PASS  macros       11 of 11 items passed, 1980 s
    PASS  ir           2 of 2 items passed, 2129 s
    PASS  routing      6 of 6 items passed, 2396 s
    PASS  exceptions   3 of 3 items passed, 2415 s
    PASS  clocks       25 of 25 items passed, 2415 s
    PASS  constrained  19 of 19 items passed, 2415 s
    PASS  sdc          25 of 25 items passed, 2416 s
    PASS  drc          3 of 3 items passed, 2562 s
    PASS  mutants      2 of 2 items passed, 2634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 200 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fip_port_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found 0 changes of ports, placement, base layers, pins, pin
order, outline and clock tree (the ``steps_done`` flip-flop excepted), and 0
on each of M5, V5, M6, V6, M7 and V4, with 0 cells added, removed, resized or
moved and 26 nets rerouted. The equivalence with the patched synthesis proved
every output, all 24,105 registers' next states and all clocks. The
equivalence with the patched RTL proved all but 147 of 74,417 compare points
and covered those by random cycles. The gate-level runs passed on both
netlists from three random starts and from all ones. The mutants were caught
30 of 30 and 18 of 20 (the survivors 97 and 108 of release 1.1), and one of
the draw fell in the restart unit (the count's bit 8 stuck at 0, caught by
``jumbo``). Coverage is 99.6% of lines and 99.5% of branches. Power is
81.87 mW on the workload at TT, as release 1.2's, and the IR drop 0.50% on
VDD and 0.46% on VSS. The own checks passed on the change's layout: clock
report 24 of 24 (core_clk skew 58.0 ps at SS over 21,727 sinks), Gray bus
report 64 of 64, four-state runs on the patched RTL and its netlist, clock
gate enables 261 of 261, scan shift of 25,632 bits through the eight chains,
SLVT 3.24%, corner views, 1,464 hold cells, and the checks of the hand-off
views.

Review draws of the change's mutants (``--seed``, outside sign-off's bars)
found more of the wait: with seed 2, ``restart_lanes_ready`` inverted was
caught by ``control``, and the end-of-steps compare with bit 2 of the count
inverted, which ends the quiet step 4 cycles early, survived. That draw
caught 24 of 30 and 16 of 20; its other survivors lie in release 1.1's logic
(reset values of the segmenter and the elastic buffer pointers, the elastic
buffer's full flag, the receive cell's block checks). Seed 1 drew only the
restart count. These are listed among the open points. After release 1.4's
tag the testbench patch gained a bound on the exact end of the steps, and
the same draw then caught the compare (run q1, 25 of 30 and 16 of 20,
``runs/restart_lock_eco.rst``).

.. list-table:: Sign-off slack in ps, release 1.2 (s6) and release 1.4 (s7)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +46.2, +46.2
     - +265.7, +265.6
     - +312.3, +312.6
   * - setup, shift
     - +575.3, +575.3
     - +718.3, +718.3
     - +794.4, +794.4
   * - hold, func
     - +23.9, +23.9
     - +14.2, +14.2
     - +3.7, +3.7
   * - hold, shift
     - +17.4, +17.2
     - +11.2, +10.7
     - +3.2, +3.4

The grade's sign-off, ``signoff/fip_port_1100.toml``, came second::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 84 s
    N/A   antenna      the kit has no antenna rules
    OPEN  coverage     1 of 2 items passed, 153 s
    OPEN  bench        19 of 20 items passed, 161 s
    OPEN  mutants      0 of 1 items passed, 280 s
    PASS  crossings    9 of 9 items passed, 282 s
    PASS  frozen       4 of 4 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  placement    4 of 4 items passed, 570 s
    PASS  rtl          7 of 7 items passed, 759 s
    PASS  grid         7 of 7 items passed, 835 s
    PASS  electrical   13 of 13 items passed, 1136 s
    PASS  parasitics   3 of 3 items passed, 1140 s
    PASS  slack        42 of 42 items passed, 1145 s
    PASS  corners      11 of 11 items passed, 1145 s
    PASS  power        8 of 8 items passed, 1290 s
    PASS  macros       11 of 11 items passed, 1482 s
    OPEN  gatesim      22 of 24 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 1947 s
    PASS  exceptions   3 of 3 items passed, 2132 s
    PASS  clocks       25 of 25 items passed, 2132 s
    PASS  constrained  19 of 19 items passed, 2138 s
    PASS  sdc          25 of 25 items passed, 2138 s
    PASS  routing      6 of 6 items passed, 2146 s
    PASS  drc          3 of 3 items passed, 2224 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       0 of 2 items passed, 108 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fip_port_1100 (not signed off): 25 passed; failed: faults; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

The faults check failed because the machine's disk filled while it ran: its
run of the bench without a fault could not compile (``No space left on
device``) and its copy of the layout could not be written. Nothing else of
the run was touched, and every other check had ended before. Space was freed
and the check was run again alone on the same build (``signoff run signoff/fip_port_1100.toml --only faults`` in the clone:
``PASS  faults  2 of 2 items passed, 339 s``). Every
check of the grade's layout passed in both modes at SS, TT and FF. The
frozen check found the outline, pins, pin order and ports equal to release
1.1's. The open checks are the pending rows of ``core_tx_resets``, which fails
on J1 as in the record of release 1.4's change; the other 22 gate-level runs
pass. The power is 83.17 mW (59.52 of it SRAM, stated and views), the IR drop
0.69%, and sign-off's skew 59.8 ps.

.. list-table:: Sign-off slack in ps, the 1100 MHz grade in release 1.3 (s6) and release 1.4 (s7)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +60.7, +25.3
     - +194.3, +149.6
     - +234.4, +216.4
   * - setup, shift
     - +750.6, +679.5
     - +831.2, +784.7
     - +872.9, +841.2
   * - hold, func
     - +27.7, +27.8
     - +13.4, +18.5
     - +4.1, +6.3
   * - hold, shift
     - +28.3, +27.8
     - +12.8, +18.5
     - +4.2, +6.3

The own checks passed on the grade's layout: clock report 24 of 24
(core_clk skew 61.0 ps at SS, insertion at most 272.9 ps on rx_clk0),
Gray bus report 64 of 64 (175.5 ps and 46.6 ps at worst), four-state runs,
clock gate enables 261 of 261, scan shift of 25,632 bits, SLVT 5.14%, corner
views, 2,459 hold cells, and the checks of the hand-off views. ``make
grade_mutants`` caught 30 of 30 and 18 of 20 mutants on the eleven runs and
covered 99.6% of lines and 99.5% of branches.

Releases 1.1 and 1.2 came last in the same run. Release 1.1's sign-off
(``signoff/fip_port.toml``) ended in SIGNOFF PASS with 29 checks passed, and
release 1.2's (``signoff/fip_port_eco1.toml``) in SIGNOFF PASS with 30, as
in run s5, the clone lying under the folder that holds the locked files. The
figures that they recorded are those of s5 and s6, so ``runs/signoff.csv``
kept their rows. Their own checks passed on both layouts. The four
sign-offs took 44, 43, 42 and 40 minutes, and the own checks and ``make
grade_mutants`` ran beside the first two.

Worst paths of release 1.4
--------------------------

``make worst_paths`` on sign-off's layout and parasitics of each layout of
run s7 gives the three worst paths of every group at SS setup and FF hold in
both modes. Each table's worst path equals sign-off's. The tables are
``build/fip_port_eco2/checks/worst_paths/*.txt`` and
``build/fip_port_1100/checks/worst_paths/*.txt``. At 1.0 GHz the request
totals of the scheduler and the grant unit bound ``core_clk`` at SS
(+46.2 ps), and an SRAM write input its hold at FF (+3.7 ps against the
30 ps guard). None of them starts or ends in the change's logic. At
the grade the packet stream input ``egr_pkt_ready`` bounds ``core_clk`` at
SS within its port budget.

.. list-table:: Worst path of each group, release 1.4 at 1.0 GHz (s7)
   :header-rows: 1

   * - run
     - group
     - slack (ps)
     - endpoint
     - cells
   * - func SS setup
     - core_clk
     - +46.2
     - ``u_scheduler.g_dest[5].request_active_value$_SDFF_PP0_/D``
     - 18
   * - func SS setup
     - path delay
     - +276.3
     - ``u_registers.ctl_rdata[6]$_DFFE_PP_/D``
     - 11
   * - func SS setup
     - rx_clk0
     - +390.2
     - ``g_rx_lane[0].u_rx_lane.input_data[3]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk1
     - +410.6
     - ``g_rx_lane[1].u_rx_lane.input_data[2]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk2
     - +392.3
     - ``g_rx_lane[2].u_rx_lane.input_data[0]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk3
     - +387.8
     - ``g_rx_reset[3].u_rx_reset_sync.g_sync.stage[0]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - tx_clk
     - +340.4
     - ``g_tx_lane[2].u_tx_lane.cell_left[0]$_DFFE_PP_/D``
     - 21
   * - shift SS setup
     - path delay
     - +575.3
     - ``g_rx_reset[3].u_core_reset_rx_sync.g_sync.stage[0]$_DFF_P_/D``
     - 9
   * - shift SS setup
     - scan_clk
     - +4571.8
     - ``g_tx_lane[0].u_tx_lane.tx_data[14]$_DFF_P_/SI``
     - 3
   * - func FF hold
     - core_clk
     - +3.7
     - ``u_cell_buffer.g_bank[0].u_low.u_macro/wd_in[49]``
     - 2
   * - func FF hold
     - rx_clk0
     - +11.1
     - ``g_rx_lane[0].u_rx_lane.u_elastic_buffer.g_entry[4].value[48]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk1
     - +11.3
     - ``g_rx_lane[1].u_rx_lane.u_elastic_buffer.g_entry[2].value[4]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk2
     - +11.8
     - ``g_rx_lane[2].u_rx_lane.u_elastic_buffer.g_entry[1].value[45]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk3
     - +11.8
     - ``g_rx_lane[3].u_rx_lane.u_elastic_buffer.g_entry[2].value[5]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - tx_clk
     - +17.3
     - ``g_tx_lane[1].u_tx_lane.tx_data[46]$_DFF_P_/SI``
     - 1
   * - shift FF hold
     - scan_clk
     - +3.4
     - ``g_rx_lane[0].u_rx_lane.input_data[25]$_DFF_P_/D``
     - 2

.. list-table:: Worst path of each group, the 1100 MHz grade of release 1.4 (s7)
   :header-rows: 1

   * - run
     - group
     - slack (ps)
     - endpoint
     - cells
   * - func SS setup
     - core_clk
     - +25.3
     - ``u_reassembler.u_skid_gate.u_icg/ENA``
     - 6
   * - func SS setup
     - path delay
     - +277.3
     - ``u_registers.loss_timeout[1]$_SDFFE_PP0P_/D``
     - 12
   * - func SS setup
     - rx_clk0
     - +387.4
     - ``g_rx_lane[0].u_rx_lane.u_elastic_buffer.u_write_pointer.gray[2]$_DFF_P_/D``
     - 13
   * - func SS setup
     - rx_clk1
     - +380.4
     - ``g_rx_lane[1].u_rx_lane.input_data[0]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk2
     - +406.2
     - ``g_rx_lane[2].u_rx_lane.input_data[0]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk3
     - +421.0
     - ``g_rx_lane[3].u_rx_lane.u_elastic_buffer.u_read_pointer_sync.stage[0][1]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - tx_clk
     - +362.9
     - ``g_tx_lane[3].u_tx_lane.cell_left[2]$_DFFE_PP_/D``
     - 22
   * - shift SS setup
     - path delay
     - +679.5
     - ``g_rx_reset[3].u_core_reset_rx_sync.g_sync.stage[0]$_DFF_P_/D``
     - 6
   * - shift SS setup
     - scan_clk
     - +4585.1
     - ``g_tx_lane[0].u_tx_lane.tx_data[12]$_DFF_P_/SI``
     - 4
   * - func FF hold
     - core_clk
     - +6.3
     - ``u_cell_buffer.g_bank[0].u_low.u_macro/wd_in[124]``
     - 2
   * - func FF hold
     - rx_clk0
     - +12.4
     - ``g_rx_lane[0].u_rx_lane.u_elastic_buffer.g_entry[2].value[56]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk1
     - +10.2
     - ``g_rx_lane[1].u_rx_lane.u_elastic_buffer.g_entry[2].value[0]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk2
     - +11.8
     - ``g_rx_lane[2].u_rx_lane.u_elastic_buffer.g_entry[3].value[14]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk3
     - +13.0
     - ``g_rx_lane[3].u_rx_lane.u_elastic_buffer.g_entry[2].value[61]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - tx_clk
     - +14.3
     - ``g_tx_lane[1].u_tx_lane.tx_data[26]$_DFF_P_/SI``
     - 1
   * - shift FF hold
     - scan_clk
     - +6.3
     - ``u_cell_buffer.g_bank[0].u_low.u_macro/wd_in[124]``
     - 2

Release runs r1.4 and r1.4g
---------------------------

Both were run on the build of s7 from the project's checkout at commit
b9a6a56, which adds s7's figures to ``runs/signoff.csv``. Run r1.4 was
``signoff run signoff/fip_port_eco2.toml --release -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 1403 s
    PASS  coverage     3 of 3 items passed, 1701 s
    PASS  gatesim      24 of 24 items passed, 3946 s
    PASS  mutants      2 of 2 items passed, 5168 s
    PASS  faults       2 of 2 items passed, 263 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fip_port_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Every other check passed as in s7, with the same figures. It took 91
minutes, with run r1.4g and a CI run beside it for most of that time.

Run r1.4g was ``signoff run signoff/fip_port_1100.toml --release -j 6``.
With the release bars the pending rows do not count, so the checks of
``core_tx_resets`` failed::

    PASS  lock         3 of 3 items passed, 0 s
    ERROR coverage     1 of 2 items passed, 283 s
    FAIL  bench        19 of 20 items passed, 624 s
    ERROR mutants      0 of 1 items passed, 1434 s
    FAIL  gatesim      22 of 24 items passed, 2539 s
    PASS  faults       2 of 2 items passed, 165 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL fip_port_1100 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

Every other check passed as in s7, with the same figures, and the faults
check that the full disk had stopped in s7 passed. It took 50 minutes.

Sign-off of release 1.3
=======================

Run s6 built all three levels from one command. A fresh clone of commit
44b8de0 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``
in 152 minutes. It built release 1.1's layout, release 1.2's change on it and
the 1100 MHz grade side by side. Release 1.1's final DEF and netlist and
release 1.2's final DEF are the same as run s5's (same sha256), and the
grade's final DEF and netlist are those of run t3. The grade's sign-off,
``signoff/fip_port_1100.toml``, came first::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 104 s
    OPEN  coverage     1 of 2 items passed, 198 s
    OPEN  bench        19 of 20 items passed, 225 s
    OPEN  mutants      0 of 1 items passed, 247 s
    PASS  frozen       4 of 4 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  crossings    9 of 9 items passed, 644 s
    PASS  grid         7 of 7 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  placement    4 of 4 items passed, 882 s
    PASS  electrical   13 of 13 items passed, 1058 s
    PASS  parasitics   3 of 3 items passed, 1060 s
    PASS  slack        42 of 42 items passed, 1067 s
    PASS  corners      11 of 11 items passed, 1067 s
    PASS  macros       11 of 11 items passed, 1401 s
    PASS  power        8 of 8 items passed, 1716 s
    OPEN  gatesim      22 of 24 items passed, 1950 s
    PASS  exceptions   3 of 3 items passed, 2086 s
    PASS  clocks       25 of 25 items passed, 2087 s
    PASS  constrained  19 of 19 items passed, 2087 s
    PASS  sdc          25 of 25 items passed, 2088 s
    PASS  routing      6 of 6 items passed, 2207 s
    PASS  ir           2 of 2 items passed, 2236 s
    PASS  drc          3 of 3 items passed, 2246 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 192 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fip_port_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, record

Every check of the grade's layout passed. The frozen check found the
outline, pins, pin order and ports equal to release 1.1's final layout. The
equivalence with the grade's synthesis proved every point, and the
equivalence with its RTL all but 146 of 74,414 compare points, which random
cycles covered as for release 1.1. The open checks are the pending rows of
``core_tx_resets`` (``runs/speed_grade_1100.rst``): that run fails on the RTL
and on both netlists, so coverage and mutants are not measured, and the
other 22 gate-level runs pass from three random starts and from all ones.
Both bench faults were caught on the grade's copy at 0.909 ns. The lock
check had nothing to compare in the clone, since the locked files are
compared in the project's own checkout, where ``signoff lock`` passes.

.. list-table:: Sign-off slack in ps, the 1100 MHz grade (s6)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +60.7
     - +194.3
     - +234.4
   * - setup, shift
     - +750.6
     - +831.2
     - +872.9
   * - hold, func
     - +27.7
     - +13.4
     - +4.1
   * - hold, shift
     - +28.3
     - +12.8
     - +4.2

Power is 83.40 mW on the workload at TT (goal 90), of which 59.65 mW is
the SRAMs' (52.0 stated, 7.65 from their views), and the IR drop 0.43%
(2.98 mV). Sign-off's clock skew is 55.3 ps and insertion 265.1 ps. The
die is release 1.1's, 343.494 by 174.150 um, at 55.0% utilization.

The grade's own checks, on its layout (``make grade_checks``): clock report 24
of 24 (core_clk skew 52.1 ps at SS, worst insertion 268.8 ps on rx_clk1),
Gray bus report 64 of 64 (worst delay 183.5 ps, worst spread 69.4 ps, both on
transmit lane 1's read pointer at SS), four-state runs on the grade's RTL
and netlist, clock gate enables 261 of 261, scan shift of 25,632 bits
through the eight chains, SLVT 5.58% (4,275 of 76,565), corner views, 2,457
hold cells, and the checks of the hand-off views (constraints within 1.6 ps
of sign-off, models within 0.47 ps of the block, abstract 12 of 12). Its
equivalence job proved the placed and the final netlist equal to the
grade's RTL. ``make grade_mutants`` caught 30 of 30 mutants and 17 of 20
control mutants on the eleven passing runs, with 99.6% of lines and 99.3% of
branches covered.

Releases 1.1 and 1.2 came next in the same run. Release 1.1's sign-off
(``signoff/fip_port.toml``) ended in SIGNOFF PASS with 28 checks passed, and
release 1.2's (``signoff/fip_port_eco1.toml``) in SIGNOFF PASS with 29. The
figures that they recorded are those of s5, so ``runs/signoff.csv`` kept
their rows unchanged. Each has one pass fewer than in s5 because the clone
lay outside the folder that holds the locked files, and the lock check had
nothing to compare there. Their own checks passed on both layouts as in
s5.

Worst paths of the grade
------------------------

``make worst_paths`` on sign-off's layout and parasitics of the grade gives
the three worst paths of every group at SS setup and FF hold in both modes,
with ``core_clk`` at 0.909 ns. Each table's worst path equals sign-off's.

.. list-table:: Worst path of each group, 1100 MHz grade
   :header-rows: 1

   * - run
     - group
     - slack (ps)
     - endpoint
     - cells
   * - func SS setup
     - core_clk
     - +60.7
     - ``u_scheduler.g_dest[0].queued_value[8]$_SDFF_PP0_/D``
     - 21
   * - func SS setup
     - path delay
     - +256.2
     - ``u_registers.ctl_rdata[6]$_DFFE_PP_/D``
     - 13
   * - func SS setup
     - rx_clk0
     - +397.5
     - ``g_rx_lane[0].u_rx_lane.input_data[2]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk1
     - +418.0
     - ``g_rx_lane[1].u_rx_lane.input_data[1]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - rx_clk2
     - +409.3
     - ``g_rx_lane[2].u_rx_lane.u_elastic_buffer.u_write_pointer.gray[2]$_DFF_P_/D``
     - 12
   * - func SS setup
     - rx_clk3
     - +403.4
     - ``g_rx_reset[3].u_rx_reset_sync.g_sync.stage[0]$_DFF_P_/SI``
     - 1
   * - func SS setup
     - tx_clk
     - +405.1
     - ``g_tx_lane[1].u_tx_lane.cell_left[0]$_DFFE_PP_/D``
     - 16
   * - shift SS setup
     - path delay
     - +750.6
     - ``g_rx_reset[0].u_core_reset_rx_sync.g_sync.stage[0]$_DFF_P_/D``
     - 4
   * - shift SS setup
     - scan_clk
     - +4505.5
     - ``g_tx_lane[0].u_tx_lane.tx_data[3]$_DFF_P_/SI``
     - 5
   * - func FF hold
     - core_clk
     - +4.1
     - ``u_segmenter.fifo_first[32]$_DFF_P_/D``
     - 2
   * - func FF hold
     - rx_clk0
     - +12.1
     - ``g_rx_lane[0].u_rx_lane.u_elastic_buffer.g_entry[2].value[65]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk1
     - +13.4
     - ``g_rx_lane[1].u_rx_lane.u_elastic_buffer.g_entry[5].value[23]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk2
     - +10.9
     - ``g_rx_lane[2].u_rx_lane.u_elastic_buffer.g_entry[3].value[34]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - rx_clk3
     - +11.7
     - ``g_rx_lane[3].u_rx_lane.u_elastic_buffer.g_entry[3].value[15]$_DFF_P_/SI``
     - 1
   * - func FF hold
     - tx_clk
     - +16.7
     - ``g_tx_lane[3].u_tx_lane.tx_data[24]$_DFF_P_/SI``
     - 1
   * - shift FF hold
     - scan_clk
     - +4.2
     - ``u_segmenter.fifo_first[32]$_DFF_P_/D``
     - 2

The tables are ``build/fip_port_1100/checks/worst_paths/*.txt``, made on the
sign-off database of run t3, whose layout run s6 rebuilt bit for bit and
whose figures s6 repeated.

Release run r1.3
----------------

Run r1.3 was ``signoff run signoff/fip_port_1100.toml --release -j 8`` on the
build of s6, from the project's checkout at commit 0b35377, which adds s6's
figures to ``runs/signoff.csv``. With the release bars the pending rows do
not count, so the checks that s6 left open failed::

    PASS  lock         3 of 3 items passed, 0 s
    ERROR coverage     1 of 2 items passed, 135 s
    FAIL  bench        19 of 20 items passed, 196 s
    ERROR mutants      0 of 1 items passed, 235 s
    FAIL  gatesim      22 of 24 items passed, 1581 s
    PASS  faults       2 of 2 items passed, 220 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL fip_port_1100 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

Every other check passed as in s6, with the same figures. It took 38
minutes.

Sign-off of release 1.2
=======================

.. image:: ../doc/images/fip_port.png
   :width: 640

The picture is the routed layout of release 1.2 from run s5, at 1.0 GHz.

Run s5 closed release 1.2 from one command. A fresh clone of commit 9859f31
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record`` in 119
minutes. It rebuilt release 1.1 from its unchanged RTL and flow, with the same
final DEF and netlist as run s4 and a GDS whose records differ only in their
dates, and ran release 1.1's sign-off (SIGNOFF PASS, 29 passed) and own
checks. It then made the change of release 1.2 on that layout and ran the
change's sign-off, ``signoff/fip_port_eco1.toml``, whose lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 127 s
    PASS  design       14 of 14 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  frozen       14 of 14 items passed, 399 s
    PASS  crossings    9 of 9 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 594 s
    PASS  placement    4 of 4 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  grid         7 of 7 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 863 s
    PASS  parasitics   3 of 3 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 940 s
    PASS  slack        42 of 42 items passed, 944 s
    PASS  corners      11 of 11 items passed, 944 s
    PASS  macros       11 of 11 items passed, 1376 s
    PASS  power        8 of 8 items passed, 1397 s
    PASS  gatesim      24 of 24 items passed, 1716 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  exceptions   3 of 3 items passed, 2042 s
    PASS  clocks       25 of 25 items passed, 2043 s
    PASS  constrained  19 of 19 items passed, 2044 s
    PASS  sdc          25 of 25 items passed, 2044 s
    PASS  routing      6 of 6 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  mutants      2 of 2 items passed, 2348 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 186 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fip_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found 0 changes of ports, placement, base layers, pins, pin
order, outline and clock tree (the AUTO_DOWN flip-flop excepted), and 0 on
each of M5, V5, M6, V6, M7 and V4, with 0 cells added, removed, resized or
moved and 42 nets rerouted. The equivalence with the patched synthesis
proved every output, register, clock, reset and macro input. The equivalence
with the patched RTL proved all but 147 of 74,414 compare points and covered
those by random cycles, as for release 1.1. The gate-level runs passed on
both netlists from three random starts and from all ones. The mutants were
caught 30 of 30 and 18 of 20 (the survivors of release 1.1), and the one
drawn in the new logic was caught by the patched ``planes`` run. Both bench
faults were caught on the patched copy.

.. list-table:: Sign-off slack in ps, release 1.1 (s4) and release 1.2 (s5)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +46.2, +46.2
     - +266.2, +265.7
     - +312.6, +312.3
   * - setup, shift
     - +575.3, +575.3
     - +718.3, +718.3
     - +794.4, +794.4
   * - hold, func
     - +23.9, +23.9
     - +14.2, +14.2
     - +3.7, +3.7
   * - hold, shift
     - +17.6, +17.4
     - +11.8, +11.2
     - +3.7, +3.2

Power is 81.87 mW on the workload at TT, as in s4, and the IR drop 0.50% on
VDD and 0.46% on VSS. The project's own checks passed on the changed layout:
clock report 24 of 24 (core_clk skew 58.0 ps at SS over 21,726 sinks, one
more than release 1.1), Gray bus report 64 of 64, four-state runs on the
patched RTL and its netlist, clock gate enables 261 of 261 on the patched
RTL (``u_held_gate`` now clocks one register more), scan shift of 25,632
bits through the eight chains, SLVT 3.24%, corner views, 1,464 hold cells,
and the checks of the hand-off views (constraints within 1.9 ps of sign-off,
models within 0.53 ps of the block, abstract 12 of 12).

Release run r1.2
----------------

Run r1.2 was ``signoff run signoff/fip_port_eco1.toml --release -j 8`` on the
build of s5, at commit 824c716, which adds s5's figures for the change to
``runs/signoff.csv``. With the release bars every check passed as in s5, and
the record check compared the run's figures with those that s5 wrote::

    PASS  faults       2 of 2 items passed, 200 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fip_port_eco1: 31 passed; not applicable: antenna, rebuilt, levels

It took 39 minutes.

Sign-off of release 1.1
-----------------------

Run s4 closed release 1.1 from one command. A fresh clone of commit 74bf723
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``, which
synthesized the RTL, built the layout to GDS, wrote the hand-off views, ran
the full sign-off and then every own check of the project, in 58 minutes on
the machine's cores (four threads for the flow, eight for sign-off). The
checks' lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 80 s
    PASS  bench        20 of 20 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  crossings    9 of 9 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  placement    4 of 4 items passed, 951 s
    PASS  grid         7 of 7 items passed, 1004 s
    PASS  electrical   13 of 13 items passed, 1270 s
    PASS  parasitics   3 of 3 items passed, 1271 s
    PASS  slack        42 of 42 items passed, 1275 s
    PASS  corners      11 of 11 items passed, 1275 s
    PASS  power        8 of 8 items passed, 1348 s
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  macros       11 of 11 items passed, 1856 s
    PASS  routing      6 of 6 items passed, 1993 s
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  clocks       25 of 25 items passed, 2118 s
    PASS  exceptions   3 of 3 items passed, 2118 s
    PASS  constrained  19 of 19 items passed, 2119 s
    PASS  sdc          25 of 25 items passed, 2119 s
    PASS  mutants      2 of 2 items passed, 2148 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 356 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fip_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The five goals include the power goal of release 1.1 (at most 85.4 mW). The
three planted faults were each caught in a copy of the project, as in s3.
The control mutants were caught 18 of 20 times: the survivor of the
scheduler's enable is that of release 1.0, and the new one is a term of the
reorder's context gate that the pins cannot show (``tb/README.rst``). The
equivalence of the final netlist with the RTL proved all but 147 of 74,411
compare points and covered those by 20,000 random cycles.

Main figures, from the run's report, beside those of s3:

.. list-table::
   :header-rows: 1

   * - figure
     - s3, release 1.0
     - s4, release 1.1
   * - ``setup_slack_func_SS_ns``
     - 0.05767
     - 0.04617
   * - ``setup_slack_shift_SS_ns``
     - 0.6912
     - 0.5753
   * - ``hold_slack_func_SS_ns``
     - 0.01579
     - 0.02393
   * - ``hold_slack_shift_SS_ns``
     - 0.01579
     - 0.01761
   * - ``hold_slack_func_FF_ns``
     - 0.008594
     - 0.003655
   * - ``hold_slack_shift_FF_ns``
     - 0.008594
     - 0.003655
   * - ``clock_skew_ns``
     - 0.05516
     - 0.05691
   * - ``clock_latency_ns``
     - 0.2718
     - 0.2664
   * - ``port_skew_ns``
     - 0.01812
     - 0.01684
   * - ``ir_drop_pct``
     - 0.707
     - 0.504
   * - ``power_mw``
     - 99.78
     - 81.87
   * - ``macro_power_mw``
     - 74.88
     - 59.35
   * - ``sequential_power_mw``
     - 11.32
     - 9.965
   * - ``combinational_power_mw``
     - 7.506
     - 7.192
   * - ``clock_power_mw``
     - 6.074
     - 5.357
   * - ``drc_violations``
     - 0
     - 0
   * - ``router_violations``
     - 0
     - 0
   * - ``utilisation_pct``
     - 55.97
     - 54.80
   * - ``die_area_um2``
     - 59736.1
     - 59819.5
   * - ``placed_cells``
     - 86224
     - 73950
   * - ``synth_cells``
     - 64730
     - 65216
   * - ``lines_percent``
     - 99.6
     - 99.6
   * - ``branches_percent``
     - 99.31
     - 99.31
   * - ``mutants_percent``
     - 100
     - 100
   * - ``control_mutants_percent``
     - 95
     - 90

The project's own checks on the same layout (``own_checks``, their failing
cases, and the checks of the hand-off views), as the run printed them::

    XPROP PASS: 18998 samples of the control outputs, none unknown
    XPROP PASS: 18998 samples of the control outputs, none unknown
    SCAN PASS: 25624 bits through 8 chains
    slvt_share: pass: 2393 of 73950 standard cells are SLVT (3.24%), limit 32%, 847371 tap, filler and decap cells not counted, in build/fip_port/final.def
    corner_views: PASS
    ok    core_clk/slow/skew: 58.0 ps (limit 80) over 21725 sinks, 8 SRAM, from 206.1 at u_reorder_buffer.u_high.u_macro/clk to 264.1 at g_rx_lane[0].u_rx_cell.g_staging[1].value[31]$_DFF_P_/CLK
    ok    rx_clk1/slow/insertion: 269.3 ps (limit 350)
    24 passed, 0 failed
    ok    tx_lane1/read/slow/delay: 177.5 ps (limit 500), 5 bits from tx_clk to core_clk
    ok    tx_lane1/read/slow/spread: 41.1 ps (limit 100)
    64 passed, 0 failed
    ok    count: 1464 hold cells (limit 5000)
    2 passed, 0 failed
    ok    shift/SS/hold: +1.065 ps from sign-off (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    SS/output max: 405 arcs, worst -0.527 ps at ing_pkt_ready (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    pins: 917 signal pins at the layout's positions and layers (819 on M5, 98 on M4)
    12 passed, 0 failed

Every failing case of the own checks failed as expected (31 cases), and the
run ended with exit status 0.

Worst paths by group
--------------------

``make worst_paths`` timed the layout of s4 once more in sign-off's timer,
from sign-off's own database and parasitics, one corner at a time. Every
group's three worst slacks equal those of sign-off's reports (13 groups in
func and 3 in shift, each at SS and FF, all ``ok``). The table gives the
worst path of each group, with the part that takes most of its budget by
the rules under Worst paths in the own checks document. Paths under
``set_max_delay`` form the group ``path delay``. The SRAM rows are the worst
paths into and out of the macros, which reach no group's top three.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 44 12 15

   * - mode, check
     - group
     - slack (ps)
     - path
     - dominant
     - next step
   * - func, SS setup
     - core_clk
     - +46.2
     - ``u_scheduler.event_total[0]`` to
       ``u_scheduler.g_dest[5].request_active_value``, 18 cells, 884 ps
     - logic depth
     - register the request total's difference; the grant unit's ranks 2
       and 3 (+47.0 ps) have the same depth
   * - func, SS setup
     - path delay
     - +290.2
     - Gray read pointer of transmit lane 1 to its first synchronizer stage
       (500 ps bound)
     - hold delay chain
     - none needed
   * - func, SS setup
     - rx_clk0 to rx_clk3
     - +387.8 to +410.6
     - lockup latch into the next lane's scan input, in func mode
     - clock skew, logic depth
     - none needed
   * - func, SS setup
     - tx_clk
     - +340.4
     - ``u_fifo.read_index[1]`` to ``cell_left[0]`` of transmit lane 2
     - logic depth
     - none needed
   * - func, SS setup
     - SRAM read, write
     - +319.6, +103.9
     - next-pointer read into ``head_value``, free count into the
       next-pointer address
     - SRAM access, logic depth
     - none needed
   * - func, FF hold
     - core_clk
     - +3.7
     - ``u_segmenter.cell_payload[49]`` to ``wd_in[49]`` of
       ``u_cell_buffer.g_bank[0].u_low``
     - hold time (50 ps view plus 30 ps guard)
     - a sharper SRAM view, or the ECO round's margin
   * - func, FF hold
     - rx_clk0 to rx_clk3
     - +11.3 to +11.8
     - scan paths between elastic buffer entries
     - uncertainty, clock skew
     - none needed
   * - func, FF hold
     - tx_clk
     - +17.3
     - scan path between two ``tx_data`` bits of lane 1
     - uncertainty
     - none needed
   * - shift, SS setup
     - path delay
     - +575.3
     - ``core_rst_n`` to the reset synchronizer of receive lane 3
     - logic depth
     - none needed
   * - shift, FF hold
     - scan_clk
     - +3.7
     - the SRAM write input of the functional mode
     - hold time
     - as func
   * - shift, SS hold
     - scan_clk
     - +17.6
     - ``scan_in[3]`` to ``input_cell[444]`` of transmit lane 0
     - clock skew
     - none needed

The worst setup path is logic in the scheduler and the grant unit, where
an 18 to 20 cell path computes a request total's difference and the next
state from it in one cycle. The worst hold is the guard at the SRAM write
inputs, which the ECO round pads to its 5 ps margin on its own extraction.
In the functional mode the scan paths still carry hold checks, because the
scan enable's case analysis leaves the scan input's timing arc in place, so
several lane groups show scan paths as their worst. The lane clocks are
timed as related to each other in the functional mode, since only their
crossings with ``core_clk`` are cut, which leaves those paths with about
400 ps.

Release run r1.1
----------------

``signoff run signoff/fip_port.toml --release -j 8`` on the build of s4, after
the clone was moved to commit 5c2d72c (the records of s4 added), took 42
minutes::

    PASS  slack        42 of 42 items passed, 1096 s
    PASS  power        8 of 8 items passed, 1714 s
    PASS  gatesim      24 of 24 items passed, 1850 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 374 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fip_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in s4, with the same figures.

Release 1.0
-----------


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
~~~~~~~~~~~~~~~~

``signoff run signoff/fip_port.toml --release -j 8`` on the build of s3, after
the clone was moved to commit 6e0cf9e (the records of s3 added), took 40
minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 359 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fip_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in s3, with the same figures.

