Power of release 1.0
====================

The port draws 99.8 mW in the released layout, sign-off run s3, at the
typical corner in the functional mode with the activity of the workload run
(19.5 us on the final netlist, simulated without cell delays). 52.0 mW of it
is the stated SRAM power that sign-off adds to each SRAM instance (8 mW for a
256x256, 2 mW for a 256x32). The other 47.8 mW is what the RTL and the layout
control, and 34.5 mW of that is clocking: 21.5 mW at the SRAM clock pins,
6.9 mW at the register clock pins and 6.1 mW in the trees. Every SRAM figure
rests on the typical-only SRAM views and the stated power and is an estimate.

The figures come from the power check's per-instance table, grouped as the
check groups them, and agree with its report to the microwatt::

    "power_mw": 99.7822345474187,
    "sequential_power_mw": 11.317681938371127,
    "macro_power_mw": 74.88419171236457,

The clock pin share of register power and the SRAM gating estimate come from
a rerun of the timer on the same database, parasitics and activity, once with
every pin of the registers and gates but ``CLK`` held still and once with each
SRAM clock toggling only in cycles with ``ce_in`` high.

By group and unit
-----------------

=====================  ======  ========  =========  =======  ======
group (mW)              cells  internal  switching  leakage   total
=====================  ======  ========  =========  =======  ======
macro view (8 SRAMs)        8    21.578      0.275    1.031  22.884
sequential             24,093    10.290      1.020    0.008  11.318
combinational          60,062     2.277      5.207    0.021   7.506
clock                   2,069     2.931      3.053    0.090   6.074
all cells              86,232    37.077      9.555    1.150  47.782
stated SRAM power                                            52.000
=====================  ======  ========  =========  =======  ======

Of the macro view, 21.52 mW is the clock pin. Each view charges 1.345 pJ on
every clock transition whatever ``ce_in`` is, 2.69 mW for every macro, the
256x32 as much as the 256x256. Standard cells leak 0.12 mW, most of it in the
SLVT clock buffers.

Cells named after a unit instance count in that unit. The 13.44 mW of cells
without a unit prefix (clock buffers, synthesized logic, ``hold*``,
``rebuffer*``, port buffers) were assigned through the final database: a
clock buffer by the registers and gates below it (5.94 mW), any other cell by
the one unit it drives through further unnamed cells (6.84 mW), else by the
one unit that drives it (0.61 mW), else evenly (0.05 mW). Nothing stays
unattributed, and the last column gives each unit's share assigned this way.

================  =====  ==========  =============  =====  =====  ==========
unit (mW)         macro  sequential  combinational  clock  total  by netlist
================  =====  ==========  =============  =====  =====  ==========
u_cell_buffer     11.49        0.21           0.63   0.17  12.50        0.80
u_queue_manager    5.66        0.38           0.12   0.45   6.61        0.57
u_reorder_buffer   5.74                       0.11   0.05   5.90        0.16
g_rx_lane[0..3]               2.56           1.97   1.36   5.90        3.29
g_tx_lane[0..3]               2.26           1.28   1.13   4.68        2.38
u_reorder                     1.95           0.52   0.99   3.45        1.50
u_segmenter                   0.96           1.20   0.37   2.53        1.56
u_deskew                      1.20           0.36   0.54   2.10        0.88
u_reassembler                 0.57           0.58   0.25   1.40        0.83
u_cell_merge                  0.46           0.43   0.18   1.07        0.61
u_registers                   0.30                  0.24   0.54        0.24
u_grant                       0.28           0.08   0.17   0.54        0.26
u_scheduler                   0.12           0.21   0.10   0.43        0.30
resets, scan                  0.07                  0.07   0.14        0.07
================  =====  ==========  =============  =====  =====  ==========

Clock
-----

The 481 buffers between the six roots and the gates or ungated sinks toggle
on every edge and take 4.10 mW (3.42 mW of it in ``core_clk``), and the clock
pins of the 220 ICGs another 0.08 mW. Shared by the sinks that each buffer
drives, 3.55 mW of this upper tree feeds the 4,085 ungated registers, 0.35 mW
the gates and 0.20 mW the SRAM clock pins. Below the gates (215 of the ICGx1
drive a single BUFx24, which drives the leaves) 1,368 buffers take 1.89 mW
with the gates' outputs, and that part scales with the enables.

4,085 of the 24,088 registers (17%) are behind no gate, 3,319 of them on
``core_clk``, 356 on the receive clocks and 410 on ``tx_clk``, where they
run on every lane cycle by design.

The gates by family, with the share of cycles in which the gated clock
pulses (the ``ENA`` duty agrees to 0.01%) and the subtree power in mW.

=========================================================  =====  =========  =========  =======
gates                                                      count  enabled    registers  subtree
=========================================================  =====  =========  =========  =======
``g_tx_lane[*].u_tx_lane.u_fifo.g_entry[*]``                  64  3.0%           4,160    0.159
``g_rx_lane[*].u_rx_cell.g_part[*]``, ``g_staging[*]``        32  5.3%           2,816    0.184
``g_tx_lane[*].u_tx_lane.u_serial_gate``, ``u_input``          8  4.9%           3,992    0.138
``g_rx_lane[*]`` elastic buffer entries (``rx_clk``)          24  16.6%          1,608    0.307
``u_deskew.g_lane[*].g_entry[*]``                             20  0 to 80%       1,320    0.210
``u_reassembler`` residual, rest and skid                     18  0 to 21%       1,547    0.051
``u_cell_merge``, ``u_segmenter``, ``u_cell_buffer``           3  20 to 21%      1,472    0.187
``u_reorder`` head and spare                                   2  22 to 27%        912    0.130
``u_scheduler.g_dest[*]``, ``u_queue_manager.g_queue[*]``     32  1 to 9%          800    0.047
``u_segmenter`` held words, FIFO entries and beat              9  1 to 66%         832    0.195
``g_tx_lane[*].u_tx_lane.u_fifo.u_pending_gate``               4  48%              276    0.144
``g_rx_lane[*]`` elastic buffer read data                      4  80%              268    0.141
=========================================================  =====  =========  =========  =======

The gates open on most cycles with many registers follow the data rate, so
finer gating gains little. Lane 3's first deskew entry is written with every
word (80%) although its words pass straight through, worth 0.1 mW at most.

Registers
---------

An SDFHx1 whose data never moves draws 1.21 uW through its clock pin on
``core_clk``. The table weighs each register's clock pin power by the share of
rising edges at which QN does not change (D and QN give the same rates for
every ungated register). All figures in mW.

================  =========  =======  ==========  ==========  ==========  =============
unit              registers  ungated  sequential  clock pins  idle edges  idle, ungated
================  =========  =======  ==========  ==========  ==========  =============
g_rx_lane[0..3]       5,348      656       2.562       1.318       0.886          0.484
g_tx_lane[0..3]       9,056      628       2.264       1.124       0.766          0.483
u_reorder             2,101    1,189       1.946       1.609       1.451          1.325
u_deskew              1,688      368       1.195       0.657       0.475          0.323
u_segmenter           1,348       36       0.960       0.449       0.245          0.034
u_reassembler         1,734      187       0.567       0.306       0.205          0.154
u_cell_merge            641      129       0.461       0.270       0.194          0.130
u_queue_manager         581      293       0.383       0.354       0.338          0.332
u_registers             250      250       0.303       0.303       0.303          0.303
u_grant                 242      242       0.282       0.270       0.264          0.264
others                1,099      107       0.392       0.266       0.202          0.109
all                  24,088    4,085      11.316       6.926       5.329          3.943
================  =========  =======  ==========  ==========  ==========  =============

1,737 ungated registers change on fewer than 1% of edges and cost 2.02 mW,
and 731 never change. 1,729 ungated registers hold a synthesized load enable
(``$_DFFE_``, ``$_SDFFE_``), so a gate's enable exists already. The quietest
are the per-source state of ``u_reorder``, the totals of ``u_grant``,
``u_queue_manager.length`` and the counters of ``u_registers``. The loss
timers of ``u_reorder`` count on 41% to 70% of cycles. The other 4.39 mW is QN
switching and D and QN internal power. Registers clocked on at most 10% of
cycles still draw about 1.0 mW through D pins on shared write buses (a fit to
the pin rates), 0.41 mW of it where ``pending_data`` reaches all 16 transmit
FIFO entries of a lane.

Wide buses
----------

Data nets switch 6.09 mW over 82,714 nets, none above 6 uW (the largest are
the elastic buffers' read pointer fan-outs, used on 80% of cycles). A bus
below carries the power (mW) of its registers' outputs and the buffers and
delay cells behind them.

================================  ====  =============  ===========================  ====
bus                               bits  toggles/cycle  used                           mW
================================  ====  =============  ===========================  ====
``u_deskew.out_data``              264  0.28           by the receive cells, 80%    0.60
``u_segmenter.cell_payload``       448  0.097          cell buffer writes, 19.5%    0.47
``u_cell_merge.out_cell_data``     512  0.103          reorder buffer writes, 21%   0.33
transmit FIFO ``pending_data``     260  0.19           by one entry of 16           0.28
``u_reassembler.egr_pkt_data``     128  0.36           every output beat            0.17
``u_cell_buffer.read_data``        480  0.095          by one lane of 4             0.10
reorder buffer ``rd_out``          512  0.20           reads, 21%                   0.08
================================  ====  =============  ===========================  ====

Write data changes only with cells that are written, but one bus feeds both
cell buffer banks, so half the ``wd_in`` transitions at each macro come with
its ``we_in`` low. The SRAM model drives ``rd_out`` on writes too (the old
word), so half the ``rd_out`` transitions come with no read pending (0.14 mW)
and stop at muxes in front of gated registers. The three lanes that do not
take a cell still see ``read_data`` at their D pins (0.07 mW).

Hold and repair buffers
-----------------------

=============================  ======  =====  =====  =========================
hold cells, by the pin padded   cells     mW    um2  placed
=============================  ======  =====  =====  =========================
scan input (SI)                10,295  0.149  605.1  over the whole core
register D                      2,382  0.166  152.5  mostly south of the SRAMs
SRAM write data and address     1,340  0.179   96.7  in the SRAM channels
output ports                      153  0.051    8.9  southern quarter
all, with 23 into logic        14,193  0.547  864.8
=============================  ======  =====  =====  =========================

The SI cells pad the scan connections, which run straight from one
register's QN to the next one's SI (:doc:`shift_hold_between_trees`). In the
functional mode they follow the previous register and toggle to no purpose.
The SRAM input cells come from the 30 ps guard (:doc:`sram_hold_guard`).

The 3,862 repair buffers (260 um2, 2,522 south of the SRAM row and 1,340 in
its channels) take 1.71 mW, 1.17 mW of it on mux selects and fan-outs:
``u_deskew.out_data`` (474 cells, 0.30 mW), the reorder read selects
``read_in_flight`` and ``spare_valid`` (94, 0.19 mW), the segmenter's beat
words (367, 0.18 mW) and ``pending_data`` (206, 0.16 mW).

Fixes by expected saving
------------------------

=  ==================================================  =====  ==============
#  fix                                                    mW  risk
=  ==================================================  =====  ==============
1  gate each SRAM clock with its ``ce_in``              15.5  medium
2  gate the quiet ungated state by source or queue       2.2  low
3  order the scan chains to need fewer SI hold cells    0.15  low to medium
4  gate ``u_deskew.out_data`` per lane with ``pop``      0.1  medium
=  ==================================================  =====  ==============

Fix 1 puts a clock gate enabled by the SRAM enable in front of each cell
buffer bank, each next-pointer half and the reorder buffer pair. It saves
8.7, 3.8 and 3.1 mW there (SRAM views from 22.9 to 7.4 mW) and leaves the
stated 52 mW as it is. The SRAM clock pins hold the worst ``core_clk`` skew
(62.5 ps of 80) and the 30 ps hold guard, so the tree must balance the new
gates, and ``ce_in`` has at least 170 ps of setup slack at SS. The rerun::

    MACRO u_reorder_buffer.u_high.u_macro ce_duty 0.422156 clk_rate 1.99997e+09

Fix 2 gates 1,360 registers with about 100 gates, as the scheduler does per
destination, from load terms that exist: ``u_reorder`` 1.2 mW,
``u_registers`` 0.36, ``u_grant`` 0.35 and ``u_queue_manager.length`` 0.28
(1.5 mW at clock pins, 0.7 mW in leaf buffers). Both are RTL changes, which
need the bench and the equivalence check again, and fixes 1 and 2 together
take the sign-off figure from 99.8 to about 82 mW. Fix 3 repeats the shift hold
repair, and fix 4 puts ``pop`` on an enable path that the RTL keeps it off.
Data gating of the FIFO entries (0.41 mW that per-entry logic would spend
again), the SRAM input hold cells and the loss timers are left as they are.

Not checked
-----------

No layout was built with any fix, and every saving is computed from the s3
activity with the change modelled. For fix 2 the share of cycles in which a
gate opens was taken as the sum of its bits' change rates, which counts high.
The gates, their enables and the rebuilt trees will take back part of each
saving, and the timing of the fixes was not checked beyond the slack figures
of s3. The activity is one workload at TT in the functional mode, so glitch
power, an idle port and a fully loaded port were not measured. Whether the
real SRAMs' power follows the access rate, or whether they hold ``rd_out`` on
a write, is not known.
