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

Hand-off views
--------------

The chip top takes the port as an abstract, a netlist, parasitics,
constraints and a timing model for each corner. ``make views`` writes them
from ``final.odb`` into ``build/fip_port/views`` with ``flow/views.tcl``. A
first session writes the abstract, the netlist, the parasitics and the
constraints. Each timing model is then written in a session of its own, with
only the cell libraries and parasitics of its corner loaded, because a
session with several corners gives every model the slow corner's
clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - abstract
     - ``fip_port.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which keeps the signal
       pins and the VDD and VSS straps on M7 and blocks M1 to M7 over the
       whole outline
   * - netlist
     - ``fip_port.v``
     - copy of ``final.v``, which the last layout stage writes with
       ``write_verilog`` and without tap and filler cells
   * - parasitics
     - ``fip_port_SS.spef``, ``fip_port_TT.spef``, ``fip_port_FF.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - timing models
     - ``fip_port_SS.lib``, ``fip_port_TT.lib``, ``fip_port_FF.lib``
     - ``write_timing_model`` of the functional mode, on the corner's SPEF
       and ``func_model.sdc``
   * - model constraints
     - ``func_model.sdc``
     - ``func.sdc`` without its ``set_driving_cell`` line

The platform's extraction rules hold a single process corner, so the three
SPEF files carry the same extraction and the corners differ only in their
cell libraries.

The constraints are copied rather than written again with ``write_sdc``
after the tree. Each port budget counts from the mean clock arrival at the
registers, and the SRAM derate follows the corner, so the session that reads
the file works both out for its own layout and corner. A file from
``write_sdc`` holds the reference pins and the SRAM derate of the one corner
at which it was written, and drops the comment that sign-off asks for beside
every exception. Note that the copies source ``/opt/signoff/sdc.tcl``, which
must be readable where the top is timed.

A timing model counts the driving cell of the clock ports into every arc,
which makes hold at the top look better than in flat timing. The models are
therefore written from ``func_model.sdc``. Each model session sets
``SIGNOFF_ROLE`` to ``slow``, ``typical`` or ``fast`` for SS, TT and FF, so
that the constraints apply the SRAM derate that sign-off applies at that
corner.

Every arc and check of a model that passes through an SRAM rests on the
SRAMs' typical view under the derates given above, and is an estimate. Each
Liberty file says so in a comment at its top. The models also leave out
exceptions given with ``-to`` or ``-through``, so a check under such an
exception can be tighter in the model than in the block itself. The
shift mode has no model and is timed at the top from the netlist, the SPEF
and ``shift.sdc``.

The views of the layout at ``ELASTIC_DEPTH`` 6 read back in OpenROAD as
follows.

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - ``fip_port.lef``
     - one block of 343.548 by 173.88 um with 917 signal pins (819 on M5,
       98 on M4), one power and one ground pin
   * - ``fip_port_*.lib``
     - 917 pins of which ``core_clk``, ``tx_clk`` and ``rx_clk0`` to
       ``rx_clk3`` are clocks
   * - ``fip_port_*.spef``
     - every driver annotated except 1,240 outputs that drive no load
       (unused carry outputs and SRAM read bits)
   * - ``egr_pkt_valid`` after ``core_clk``
     - rise of 411 ps (SS), 298 ps (TT) and 235 ps (FF) at the smallest
       clock slew and load of the tables
