1100 MHz grade
==============

The 1100 MHz grade is a second layout of the port for line cards that run the
fabric interface faster. Its function is that of release 1.4 (release 1.1's
RTL with the automatic plane down and the restart's wait for the lanes' lock
of :doc:`interface`), with the restart's two steps counted for its clock so
that they keep their length in ns. Release 1.5 changes it as it changes the
1.0 GHz grade, in the metal and via masks of release 1.4's grade layout: the
restart starts once SOURCE is written and the transmit side is out of reset,
and LOSS_TIMEOUT resets to 4096. Its core clock runs at 1100 MHz, and it
keeps release 1.1's outline, pin order, floorplan, power grid, scan structure
and scheme of spare cells. The lane clocks, the test clock, the port budgets
in picoseconds and every other limit of the specification are those of the
1.0 GHz grade. The two grades are built side by side from one checkout.
Release 1.3's grade, which had release 1.2's function and release 1.0's step
counts, is built from its own commit.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.0 GHz
     - 1100 MHz
   * - ``core_clk`` SDC period
     - 1.000 ns
     - 0.909 ns
   * - lane clocks, test clock
     - 1.242 ns, 10 ns
     - unchanged
   * - core cycles per lane block
     - 1.242
     - 1.366
   * - packet stream input, left inside the block after 450 ps and 30 ps of uncertainty
     - 520 ps
     - 429 ps
   * - packet stream output, left inside the block after 500 ps and 30 ps of uncertainty
     - 470 ps
     - 379 ps
   * - bound on control, reset and receive-word paths into the core (one core period)
     - 1000 ps
     - 909 ps
   * - bound on transmit words (one transmit period), Gray pointers
     - 1242 ps, 500 ps
     - unchanged
   * - restart flags, 2560 core cycles at 1.0 GHz and 2816 at the grade
     - 2560 ns
     - 2560 ns
   * - restart quiet period, 1024 and 1127 core cycles
     - 1024 ns
     - 1024 ns
   * - end of the restart's wait at the latest, 6656 and 6912 core cycles after
       the start
     - 6.66 us
     - 6.28 us
   * - loss timeout at reset, 4096 core cycles (2048 up to release 1.4)
     - 4096 ns
     - 3723 ns
   * - bound of the wait for SOURCE, 3584 and 3943 core cycles
     - 3584 ns
     - 3584 ns
   * - lane capacity, four lanes
     - one cell per 2.49 core cycles
     - one cell per 2.74 core cycles
   * - lane capacity, one plane down
     - one cell per 3.33 core cycles
     - one cell per 3.66 core cycles
   * - required rate, one cell per 4.5 core cycles
     - 99.6 Gb/s
     - 109.5 Gb/s

Every other figure that the RTL counts in core cycles is shorter in time by
the ratio of the periods. The step lengths are constants of the grade's copy
of the RTL (``grade/restart_steps.patch``). The limit of the wait is where the
12-bit count reaches the end of the flag step again, 4096 cycles after it did
first, so it comes 2.7 us after the steps at the grade and 1.2 us after the
relock of two frames. The functional constraints of the grade
(``constraints/func_1100.sdc``) are written from those of 1.0 GHz by
``make grade_sdc``, with the core period and the four bounds of one core
period at 909 ps.

Fabric conditions at the grade
------------------------------

The conditions that the integration notes set on the fabric and the software
are given in core cycles, so they tighten in ns at the grade:

.. list-table::
   :header-rows: 1

   * - condition
     - 1.0 GHz
     - 1100 MHz
   * - fabric round trip, the ports' own latency included, below the quiet
       period
     - 1024 ns
     - 1024 ns
   * - plane delay difference below the 64 core cycles that the loop spends
       in the two ports, plus two fabric traversals
     - 64 ns
     - 58 ns
   * - restart steps from the start, before the wait for lock
     - 3.58 us
     - 3.58 us
   * - relock of the receive lanes after a core reset (two markers), which
       the wait covers
     - up to 5.09 us
     - up to 5.09 us
   * - restart flags against one frame of 2544 ns
     - 2560 ns
     - 2560 ns
   * - two receive clock cycles of the latency budget
     - 2.5 core cycles
     - 2.73 core cycles (budget 15.7 against 18)

LOSS_TIMEOUT must be longer than the longest time from a grant to the arrival
of its cell, counted in core cycles of the port's own clock. A port's cells
to its own number cross the fabric four times in that time, so the longest
time is 3298 cycles at the grade against 2999 at 1.0 GHz (Loss in
:doc:`interface`). Release 1.5's reset value of 4096 covers both, with 24% to
spare at the grade, and release 1.4's 2048 covered neither.

Targets
-------

The grade meets every target of the specification in both modes at SS, TT
and FF, with the limits of the 1.0 GHz grade except the core period. Its own
targets are power at TT on the workload of at most 90 mW (52.0 mW of stated
SRAM power, release 1.1's own 29.9 mW scaled to 32.9 mW by the clock, and
5 mW for faster cells), at most 5,000 hold cells, and spare cells at about 1%
of the cells as release 1.1 places them.

Closure
-------

Synthesis runs at the grade's period with the 1.0 GHz script, and the layout
flow is that of release 1.1 with the grade's constraints. At 1.0 GHz the
worst setup paths were the scheduler's request totals and the grant unit's
ranks (18 to 20 cells, +46 ps at SS, about -45 ps at the grade's period) and
the SRAM write paths (+104 ps, about +13 ps). The one-cycle reorder update,
22 stages from the 16 context registers back to themselves, had +1 ps at
the grade's first placement with ideal clocks. The worst paths
are read at SS after placement, with scan flip-flops, clock gates, OCV and
uncertainty in, before anything changes. Fixes act at the cause, in this
order: threshold flavours on the critical cones (the SLVT share stays at
most 32% of cells), sizing, placement, the clock trees with useful skew
inside the 80 ps skew and 350 ps insertion limits, and buffering on the SRAM
side. Useful skew cannot help the reorder update, whose path starts and ends
in the same registers. A path group that three different implementation
attempts miss stays in a pending row with its best figure, and the RTL of
the grade is not changed for it.

Verification
------------

The testbench of release 1.4 runs all twelve runs with the core clock at
0.909 ns, on the RTL and on the grade's netlists, and mutants and coverage run
on the grade's copy at that clock. It takes the restart's steps as 2560 ns and
1024 ns in whole core cycles, which gives the grade's counts. A check of the
testbench that is wrong at the faster clock is listed as a miss with its
reason.

Results
-------

The flow closed the grade without a setting beyond release 1.1's outline
and a hold margin of 10 ps in the ECO round (``runs/speed_grade_1100.rst``).
Releases 1.6 to 1.8 lay the grade out anew from their RTL with the same
flow, whose tree stage buffers an SRAM clock pin that the tree reaches too
early (one pin in release 1.6, none in releases 1.7 and 1.8). In run s14
(release 1.8) the worst setup slack at SS is +26.4 ps, the worst hold +6.9 ps at
FF, and power 83.9 mW. All twelve runs of the testbench pass at 0.909 ns on
the RTL and on both netlists. In the round-trip case of ``core_tx_resets``
the port's cells to itself arrive up to 2166 cycles after their grant, which
LOSS_TIMEOUT's reset value of 4096 covers with 89% to spare (design review
J1).
