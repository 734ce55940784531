Router markers between back-to-back SRAMs
=========================================

Every routed run from r1 to r5 ended detailed routing with 12 markers, all of
them metal spacing between two macros that stand back to back in the SRAM
row. A full check of the routed database (r2) lists 888 markers: these 12 and
876 that the router leaves out of its count, between the VDD and VSS pin
bands on M4 of one macro and the obstruction of its neighbour.

.. list-table::
   :header-rows: 1

   * - x (um)
     - macros
     - layers
   * - 99.346 to 99.360
     - ``u_cell_buffer.g_bank[0].u_low``, ``u_cell_buffer.g_bank[1].u_high``
     - M1 to M4
   * - 196.546 to 196.560
     - ``u_cell_buffer.g_bank[1].u_low``, ``u_queue_manager.g_half[0].u_next``
     - M1 to M4
   * - 243.962 to 243.972
     - ``u_queue_manager.g_half[1].u_next``, ``u_reorder_buffer.u_high``
     - M1 to M4

Cause
-----

The floorplan rounds each macro width up to whole sites, so a macro of
33.25 um takes 33.264 um of the row, and the next pair starts 0.010 to
0.014 um after the obstruction of the one before. The obstructions fill each
macro on M1 to M4, so that gap is narrower than the minimum spacing of those
layers. No signal wire is involved, and neither timing nor the other markers
change from run to run.

Fix
---

The pairs have to abut exactly or stand at least one more site (0.054 um)
apart. The floorplan stage now abuts them. Run b6, built by make from a
fresh synthesis at ``ELASTIC_DEPTH`` 6 through that floorplan and the back-end
stages, ends detailed routing with no marker, and a full check of its routed
database lists none.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - full check
   * - r2 (gap of 0.010 to 0.014 um)
     - 12
     - 888
   * - b6 (pairs abutting)
     - 0
     - 0

The routing check of sign-off (``--only routing``) passed r5, gap and all,
with all six of its items, so the markers were the router's own reading of
the two obstructions. The router's checker still warns that the pins and
obstructions of the three abutting pairs meet, but the sign-off routing
check passed b7, which has the same floorplan as b6, with all six items as
well. DRC and LVS were run on neither layout.
