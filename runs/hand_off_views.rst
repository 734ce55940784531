Hand-off views against sign-off and the block
=============================================

Run v1 wrote the hand-off views of the layout of run b8 with ``make views``
and held them with ``make view_checks`` to sign-off's timing of the same
layout (``signoff run --only slack``: setup +51.6 ps at SS, hold +4.3 ps at
FF) and to the layout itself. It started from the views that the views step
of commit d888e70 writes of that layout. Three of those views were at fault,
the constraints, the parasitics and the timing models, and the pin table was
missing.

Constraints
-----------

The delivered ``func.sdc`` and ``shift.sdc`` were copies of the committed
files. They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and take
the SRAM derate from ``SIGNOFF_ROLE``, and the chip top has neither. The
views step now reads each committed file in a run of its own for each
corner, where ``at_mean_arrival`` picks the reference pins on the final
layout, and writes ``MODE_CORNER.sdc`` with every command on a line of its
own, the values written out and the comments of the source above each
command. The
reference pins differ between all three corners, so there are six files and
three model files. Read by OpenSTA with only the delivered netlist, the
delivered SPEF and the kit's libraries, each gives sign-off's worst slack::

    func/SS   setup      51.629     51.629    0.000
    func/TT   setup     236.701    236.235   -0.466
    func/FF   hold        4.584      4.584   -0.000
    shift/FF  hold        4.272      4.272    0.000
    12 passed, 0 failed

The 0.47 ps at TT is the input path from ``egr_pkt_ready``. Its budget
counts from the router's pick of the register nearest the mean arrival of
``core_clk`` (``g_tx_lane[3].u_tx_lane.u_fifo.g_entry[3].word[41]``), where
sign-off's timer picks ``u_cell_buffer.read_data[409]``, whose clock arrives
0.47 ps later. The
router's own timer reads the same files and parasitics 6.9 ps away from
sign-off on setup at SS (+44.8 ps against +51.6 ps), so the check runs in
OpenSTA. A copy of ``func_SS.sdc`` whose packet stream budgets count from the
clock edge at the port fails by 135 ps on setup and 207 ps on hold.

Parasitics
----------

The delivered SPEF came from the router's own extraction, which holds 8.5%
more capacitance than sign-off's (118.4 pF against 109.1 pF over the 84,031
nets that both annotate, 16% more on the median net). The router's older
extraction versions gave 115.2 pF, and its options for resistance merging
and coupling threshold changed nothing. With that SPEF the delivered
constraints missed sign-off's setup by 8.9 ps at SS and by 4.0 ps at FF. The
views step now extracts as sign-off does, with OpenROAD's extractor on
``final.def``, the platform's rules and the via resistances of
``setRC.tcl``, and the SPEF equals sign-off's line for line but for its
date.

Timing models
-------------

Each model was compared with the block flat, both in OpenSTA under the same
model constraints, on the worst setup and hold slack of every port with a
budget. All arcs agreed within 1 ps but the hold of ``egr_pkt_ready``,
which was 11.7 ps worse in the SS model than flat (7.6 ps at TT, 4.7 ps at
FF). The model takes the router's timing, which counts inputs of one gate
that carry the same signal as switching together. ``egr_pkt_ready`` reaches
AO32x1 gates on A2 and A3, and the router reads their falling output 17.7 ps
faster for it (``_107889_``: 26.0 ps against 42.8 ps in OpenSTA). Sign-off
does not count this, nor does the chip top's timer, so the model runs now
time such inputs one by one, through a setting of the router that
``tools/`` gives them (``VIEW_MODEL_HOOK``). Under its budget
``egr_pkt_ready`` has 100.4 ps of hold slack at SS and 44.6 ps at FF in
OpenSTA, so the difference changes no result.

The models hold the on-chip variation derates in their checks but not in
their clock-to-output arcs. Timed without the derates, the outputs of the
SS model were 24 ps early on the latest arc and 23 ps late on the earliest,
so the check applies the constraints' 5% derates to the model as well, as
the chip top must. A copy of the SS model with 20 ps added to one setup table
fails::

    FAIL  SS/setup/ing_pkt_data[5]: slack 503.980 ps in the model, 524.002 ps flat

Abstract
--------

The abstract was right. Read back with the kit's technology LEF against
``final.def``, its 917 signal pins have the layout's layers and shapes (819
on M5, 98 on M4), the 32 VDD and 32 VSS straps are on M7 as in the layout,
and its obstruction covers the whole outline on M1 to M7, the layers that
the layout uses. A copy with ``core_clk`` moved by one pin pitch,
``scan_en`` on M3, the M3 obstruction cut to half and VDD on M6 fails on
exactly these four items.

The pin table ``fip_port_pins.csv`` is new. The views step writes it from the
layout and stops if an edge holds its pins in another order than
``flow/pin_order.tcl``.

Figures
-------

Differences in ps, views less sign-off for the constraints and model less
flat for the models. Before is the views of commit d888e70. Its constraints
cannot be read without the sign-off installation's ``sdc.tcl``, so the rows
on slack read the new constraints files on the old SPEF, and the old models
are compared with the block flat on the old SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - v1
   * - constraints stand alone
     - no, they source ``/opt/signoff/sdc.tcl``
     - yes
   * - worst setup, func, SS / TT / FF
     - -8.93 / -2.89 / +4.02
     - 0.00 / -0.47 / -0.37
   * - worst hold, func, SS / TT / FF
     - -0.58 / -0.58 / -1.07
     - 0.00 / 0.00 / 0.00
   * - worst setup and hold, shift, all corners
     - -0.76 at worst (hold, FF)
     - 0.00
   * - SPEF capacitance against sign-off's
     - +8.5%
     - equal
   * - model input setup, SS / TT / FF
     - -0.18 / -0.10 / +0.07
     - -0.18 / +0.13 / +0.07
   * - model input hold, SS / TT / FF
     - -11.70 / -7.65 / -4.66 (``egr_pkt_ready``)
     - -0.09 / -0.12 / -0.10
   * - model latest output, SS / TT / FF
     - -0.91 / -0.76 / -0.54
     - -1.01 / -0.86 / -0.42 (``ing_pkt_ready``)
   * - model earliest output, SS / TT / FF
     - -0.33 / -0.34 / -0.21
     - -0.33 / -0.32 / -0.22
   * - abstract items
     - 12 of 12 (the same file)
     - 12 of 12

Views of run c1
---------------

``make views view_checks`` on the layout of run c1, with the constraints that
carry the SRAM hold guard and the full sign-off of that layout as reference,
passed every item and showed every check failing on its broken input::

    ok    func/TT/setup: +0.305 ps from sign-off (tolerance 3.0 ps)
    ok    func/FF/setup: -0.851 ps from sign-off (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    SS/output max: 405 arcs, worst -0.716 ps at ing_pkt_ready (tolerance 3.0 ps)
    12 passed, 0 failed
    ok    pins: 917 signal pins at the layout's positions and layers (819 on M5, 98 on M4)
    12 passed, 0 failed

What was not checked
--------------------

The models were compared only on the 813 ports with a budget to a clock. The
98 control, reset and scan ports, which the functional constraints bound
with ``set_max_delay`` or hold constant, and the six clock ports with their
clock tree arcs were not compared. The constraints were compared only on the
worst slack of each mode and corner, not path by path. In v1 sign-off's
timing was of the constraints as committed in d888e70; the constraints with
the SRAM hold guard were compared on the layout of c1 (above). The chip top's
own timer was taken
to be OpenSTA, and no other timer read the files. The abstract's cut layers
carry no obstruction, which the check does not ask for, and the abstract has
no antenna data, since the kit has no antenna rules.

Whether gate inputs that switch together make the gate faster is not
settled here. The router counts it and sign-off does not, so the block's
sign-off, like its models now, leaves it out of every hold path, 17.7 ps on
the gate above at SS.
