Integration notes
=================

The port is delivered as a hardened block for the chip top. The chip holds four
copies, one for each 100 Gb/s of line traffic. This page gives what the chip
top must provide and what it can rely on.

Placement and pins
------------------

The outline is about twice as wide as it is high (339 by 170 um of core at the
built size). Every lane and packet bus leaves on the south edge in the order
that ``flow/pin_order.tcl`` writes: the ingress stream in the traffic
manager's bit order, transmit lanes 0 to 3 in the PHY's lane order, ``core_clk``
at the centre, receive lanes 0 to 3 each with its clock and valid beside its
data, then the egress stream. The control port, the resets and the scan pins
are on the west edge. The block routes on M1 to M7 and takes its supplies on M7
straps. The SRAM row lies along the north edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - requirement
   * - ``core_clk``
     - 1000 MHz from the chip PLL.
   * - ``tx_clk``
     - 804.92 MHz from the PHY transmit PLL, asynchronous to the core.
   * - ``rx_clk0`` to ``rx_clk3``
     - 804.92 MHz recovered clocks, ±100 ppm between planes.
   * - resets
     - Active low, asynchronous. Each must last at least four cycles of the
       slowest clock, with that clock running.
   * - ``scan_clk``
     - In shift mode the chip drives its 100 MHz test clock on all six clock
       ports and holds ``scan_en`` high.

After ``core_rst_n`` is released, the port runs a restart sequence of 3584
core cycles in which it sends no cells. The chip must write SOURCE with the
port's own number before traffic starts. PLANE_DOWN marks planes that are out
of service.

Fabric conditions
-----------------

The protocol relies on two conditions that the fabric and the software must
keep:

* The difference in delay between planes must stay below one request-and-grant
  round trip, about 64 core cycles plus the fabric's own delay, or an old
  total can be read as a new one.
* LOSS_TIMEOUT must be longer than the longest time from a grant to the arrival
  of its cell, repeats of a lost grant included. It must be at least 2048 core
  cycles, its reset value.

Power
-----

The static IR drop limit of 3% per rail is shared between the block and the
chip grid above it. The block's own share is measured on its M7 pins with the
SRAMs at 8 mW for each 256x256 and 2 mW for each 256x32.

Timing views
------------

The SRAMs have a typical-corner view only. Their delays are derated late by
45% at the slow corner and by 10% at the others, so every figure that rests on
them is an estimate. Port budgets count from the mean clock arrival at the
registers.
