Clock tree buffers: LVT against SLVT
====================================

Two trees were built on the same placed database (ELASTIC_DEPTH 8, 64,383
cells), with the same buffer sizes (``BUFx4``, ``BUFx8``, ``BUFx12f``, root
``BUFx24``), first in LVT and then in SLVT. Both were timed on placement
estimates at the slow corner, as the tree builder reports them.

The LVT tree met the insertion limit of 350 ps, but its ``core_clk`` branch
reached 310 ps, which left only 40 ps for routing and for later changes. The
SLVT tree ends 38 ps earlier, needs fewer buffers and keeps its skew.

.. list-table::
   :header-rows: 1

   * - tree
     - ``core_clk`` latency, SS (ps)
     - ``core_clk`` skew (ps)
     - buffers, all clocks
     - lane clock latency, SS (ps)
   * - LVT
     - 284 to 310
     - 26.0
     - 2,334
     - 107 to 170
   * - SLVT
     - 246 to 270
     - 23.4
     - 1,550
     - 105 to 149

The SLVT buffers were kept in ``flow/cts.tcl``. Together with the port
buffers and the buffers at the lane clock pins that came later, they leave
the SLVT share of the routed design at 4.6% of the cells, against the limit
of 32%. Latency at the fast corner was not compared, because the limit binds
at the slow corner.
