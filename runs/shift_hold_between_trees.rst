Hold in shift between the clock trees
=====================================

The first routed layout (run r1) met setup and hold in functional mode at all
three corners, but failed hold in shift mode and the port buffer check of
sign-off::

    fail hold/shift/SS: -0.086181 ns (at least 0), g_tx_lane[2].u_tx_lane.u_fifo.read_gray[3]$_DFFE_PP_/QN
         to g_tx_lane[2].u_tx_lane.u_fifo.u_read_gray_sync.stage[0][3]$_DFF_P_/D; 306 of 75210 endpoints miss
    fail output_hold/shift/FF: -0.021548 ns (at least 0), g_tx_lane[0].u_tx_lane.tx_data[17]$_DFF_P_/QN
         to tx_data0[17]; 229 of 413 endpoints miss
    fail port_buffers: 28 ports meet logic with no buffer or pad between: ctl_addr[4], ctl_addr[5],
         ctl_addr[6], ctl_addr[7], ctl_req and 23 more

Cause
-----

In shift the test clock drives all six clock pins. The trees had been built
for the functional clocks, which are asynchronous, so nothing held their
latencies together: ``core_clk`` ended at 218 to 247 ps at the slow corner,
the receive lane trees at 124 to 134 ps and ``tx_clk`` at 96 to 99 ps. Every
path from a lane tree into ``core_clk`` registers, the Gray pointers and FIFO
words first, then had a hold requirement of about 100 ps more than in
functional mode. The repairs read only the functional constraints, so they
never saw these paths. The transmit lane outputs failed for the same reason,
because in shift the port delays count from the mean arrival of the test
clock, which the ``core_clk`` registers dominate.

Separately, the placed design had ports whose nets met gates or input
registers directly, which sign-off does not accept.

Fix
---

``flow/cts.tcl`` now puts a buffer on every signal port before the trees and,
after the trees, grows a chain of SLVT ``BUFx4`` at each lane clock pin until
the lane clock's mean register latency at the slow corner matches that of
``core_clk``: six to eight buffers for each clock. All
repairs from the tree on read both modes, each at the slow and the fast
corner (``read_modes`` in ``flow/timing.tcl``).

Run r3 (balanced trees, both modes, no port buffers) showed that paths between
two trees in shift lose up to 8.5 ps of hold from global routes to
extraction. Run r4 raised the hold margin on global routes from 5 to 10 ps,
which added 2,372 delay cells there and still left one path failing by
1.4 ps for the ECO round, against 1,685 cells that the ECO round of r3 needed
at a margin of 5 ps. The margin went back to 5 ps for r5.

Figures
-------

Slack in ps. Own figures are on the flow's extraction, sign-off figures are
from ``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r4
     - r5
   * - lane tree latency, SS (ps)
     - 96 to 134
     - 251 to 274
     - 252 to 274
   * - ``core_clk`` latency, SS (ps)
     - 218 to 247
     - 234 to 262
     - 234 to 263
   * - hold, shift SS / TT / FF, sign-off
     - -86.2 / -76.0 / -74.7
     - +30.3 / +18.8 / +8.8
     - +22.2 / +15.0 / +6.9
   * - output hold, shift FF, sign-off
     - -21.5
     - +59.4
     - +59.4
   * - setup, func SS, sign-off
     - +57.4
     - +35.3
     - +35.4
   * - hold, func SS / FF, sign-off
     - +9.1 / +4.3
     - +30.3 / +8.8
     - +22.2 / +6.9
   * - ports without a buffer, sign-off
     - 28
     - 0
     - 0
   * - delay cells added by hold repair
     - 10,633
     - 12,520
     - 10,602
   * - cell area (um2) and utilization
     - 31,888, 55%
     - 32,118, 56%
     - 32,006, 56%

With r4 and r5 every item of ``--only slack,electrical`` passed in both modes
at the slow, typical and fast corner. Setup fell by 22 ps with the newer
placed database that r2 and later runs start from; r2, on that database
without these changes, already had 34.5 ps on the flow's own extraction. The
worst hold at the fast corner is a scan path inside one receive lane, the
same in both modes. Later runs at ``ELASTIC_DEPTH`` 6 keep these changes (see
the record of the hold at the SRAM write inputs).
