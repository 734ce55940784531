Hold guard at the SRAM clock pins
=================================

The SRAMs have a single timing view, which gives a flat hold of 50 ps on
every input at every corner, whatever the slews. Up to run b8 the
constraints held those inputs to the same 10 ps of hold uncertainty as every
other endpoint, and the 15 ps that the flow gave the SRAM clock pins lived
only in its repair steps (:doc:`sram_hold_margin`). Sign-off therefore judged
the SRAM inputs with 10 ps, and the worst of them stood at +4.6 ps at the
fast corner in b8 (the layout of s2).

Size of the guard
-----------------

The error of the SRAM estimate was taken from the kit's own flip-flops, whose
hold requirement the kit gives at each corner. The largest hold in the
flip-flop tables is 49.9 ps at the typical corner, 33.8 ps at the fast corner
(37.9 ps in SLVT) and 69.2 ps at the slow corner (``DFFHQNx1``, RVT), so the
slow corner needs up to 1.39 times the typical hold. Applied to the SRAMs'
50 ps, that is 69.4 ps, or 19.4 ps more than the view gives. At the typical
and fast corners the view's 50 ps already lies above every flip-flop's
requirement.

The guard is therefore 20 ps on top of the 10 ps of hold uncertainty, that is
30 ps at the clock pins of the eight SRAMs, in both modes and at every
corner. One value serves every corner because the flow repairs hold with
the slow and the fast corner in one timer run, which reads one set of
constraints. At the fast corner it is larger than the estimate's error, so
it costs some delay cells and no risk. Every other endpoint keeps 10 ps.

The constraints set it with ``set_clock_uncertainty -hold 30`` on the SRAM
clock pins, found by their cell's name. The derate that the constraints
already gave the SRAMs (``-late -cell_check`` 1.45 at the slow corner) acts
on setup checks only, which a small timer test showed: a late check derate
of 2.0 changed the setup requirement and left the hold requirement as it was.
The repairs before routing add their 5 ps for the loss from estimated to
extracted wires on top of the 30 ps.

Figures
-------

Sign-off timing (``--only slack,electrical,clocks``), in ps; the SRAM column
is the worst hold slack at an SRAM input, measured against 10 ps of
uncertainty in b8 and 30 ps in c1.

.. list-table::
   :header-rows: 1

   * - figure
     - b8
     - c1
   * - setup, func, SS
     - +51.6
     - +57.7
   * - hold, func, SS / TT / FF
     - +21.0 / +14.2 / +4.6
     - +15.8 / +12.2 / +8.6
   * - hold, shift, FF
     - +4.3
     - +8.6
   * - worst SRAM input hold, FF
     - +4.6 (against 10)
     - +9.4 (against 30)
   * - worst SRAM input hold, SS
     - +64.0 (against 10)
     - +86.3 (against 30)
   * - delay cells added by the ECO round
     - none
     - 3,289
   * - cell area, routed (um2)
     - 31,881
     - 32,192

Run c1 is ``make finish`` after the XOR2 and XNOR2 cells were barred
(:doc:`corner_views`) and the guard was committed, so both changes are in
its figures. Its ECO round started from a worst hold of +2.7 ps on the
flow's extraction, under its 3 ps margin, and padded 3,289 paths to reach
+9.5 ps. It routed with no marker.
