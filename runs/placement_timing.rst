Placed timing of core_clk
=========================

The first placement of the whole design (p1, ``ELASTIC_DEPTH`` 8, an early
snapshot of the RTL with 64,383 cells) missed ``core_clk`` at the slow corner::

    core_clk WNS -59.7 ps, TNS -329 ps
    endpoint g_rx_lane[1].u_rx_cell.cell_valid, 20 levels of XOR in the CRC-16 check

The target before the clock tree is a placed slack within 5% of the period
(-50 ps for ``core_clk``). Five placement densities from 0.60 to 0.70 gave
-19 to -93 ps with no trend, so density was not the cause. In the RTL that
was committed, each bit of the receive CRC-16 is one XOR tree over constant
masks, as in the segmenter, and the next placement of the depth-8 RTL reached
+15 ps.

At ``ELASTIC_DEPTH`` 6 (p2, the CI flow of ``make test``) the worst placed path
is a 512-bit register of the merge::

    u_cell_merge.out_cell_data[500]/D  required 928.94  actual 940.22  slack -11.28 (VIOLATED)

which is inside the 5% target, and the clock tree and repairs that follow
closed it (b7: +51.6 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - core_clk WNS (ps)
     - TNS (ps)
   * - p1
     - 8
     - -59.7
     - -329
   * - later snapshot
     - 8
     - +15
     - 0
   * - p2
     - 6
     - -11.3
     - -11
