Hold at the SRAM write inputs
=============================

Run b6 was the first layout at ``ELASTIC_DEPTH`` 6, built by make from a
fresh synthesis through the floorplan with abutting SRAM pairs and every
back-end stage. It routed without a marker and passed every electrical item
and every setup item of sign-off, but missed hold at the fast corner on one
SRAM write data input, in both modes::

    fail hold/func/FF: -0.000428 ns (at least 0), u_segmenter.cell_payload[307]$_DFF_P_/QN
         to u_cell_buffer.g_bank[1].u_high.u_macro/wd_in[51]; 1 of 49872 endpoints miss

Cause
-----

The ECO round had read this path at +1.55 ps on the flow's extraction and
left it, since its hold margin was 0. Sign-off read it 2 ps worse. With an
ECO hold margin of 3 ps the round padded 3,223 paths and reached 6.7 ps on
estimates, but after routing the worst SRAM input stood at 1.38 ps
(``g_bank[1].u_low``, ``wd_in[102]``). The SRAM write inputs lose about 5 ps
of hold from the estimates of the repairs to extraction, more than the other
ends. Their clock pins are the latest sinks of ``core_clk`` at the fast
corner, by up to 5.7 ps, and their data come from registers a few microns
away through the delay cells of the earlier repairs.

Fix
---

``flow/timing.tcl`` keeps an ECO hold margin of 3 ps, for the difference
between the flow's extraction and sign-off's, and gives the SRAM clock pins a
hold uncertainty of 15 ps in place of 10 ps during the repairs after the
trees and on global routes (``add_sram_hold_margin``). The ECO round and the
reports use the constraints as they are.

Figures
-------

Slack in ps at the fast corner; own figures on the flow's extraction before
the ECO round.

.. list-table::
   :header-rows: 1

   * - figure
     - b6, ECO margin 0
     - b6, ECO margin 3
     - b7
   * - worst hold, own
     - +1.55
     - +1.38 after a round of 3,223 cells
     - +3.43, no round needed
   * - worst hold, sign-off
     - -0.43
     - not run
     - +4.6 (func), +4.3 (shift)
   * - worst setup at SS, own / sign-off
     - +50.0 / +63.0
     - +50.0 / not run
     - +34.1 / +51.6
   * - delay cells added by hold repair
     - 9,429
     - 12,652
     - 9,739
   * - cell area (um2)
     - 31,856
     - 32,043
     - 31,881

With b7 every item of ``--only slack,electrical`` passed in both modes at the
slow, typical and fast corner. The worst hold at the fast corner is an SRAM
write input in functional mode (+4.6 ps) and a receive lane Gray read pointer
in shift (+4.3 ps). Sign-off read setup 17 ps better than the flow, whose
worst setup path at the slow corner was +34.1 ps.
