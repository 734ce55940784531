Restart start and LOSS_TIMEOUT, release 1.5
============================================

Release 1.5 makes the restart sequence wait until SOURCE is written and the
transmit side is out of reset, holds the transmit lanes' core side until
then, and resets LOSS_TIMEOUT to 4096 (Restart and Loss in the interface
document). It is made in the metal and via masks of two layouts with one edit
script, ``eco/restart_source.tcl``: ``fip_port_eco3`` on release 1.4's final
layout (1.0 GHz) and ``fip_port_1100_eco1`` on release 1.4's grade layout
(1100 MHz). The RTL change is ``eco/restart_source_rtl.patch`` on release
1.4's patched copy, and the same patch serves both grades.

The plan on the spares
----------------------

The edit finds its points by query and stops where a layout differs. Spare
flip-flops hold the new registers ``started``, ``steps_held`` (set from the
release to the cycle after the start) and ``source_written``, and the
last stage of the transmit reset's synchronizer in the core, whose old
flip-flop becomes ``tx_enable``. Each spare takes the core clock leaf of the
register nearest it and joins one of the shortest scan chains, so that the
chains stay within one flip-flop of each other. A leaf must have no wire
above M4, since it is routed again.

Two nets change their meaning, so that every load of them changes at once
without a wire above M4 being touched:

* ``restart_quiet``'s output net carries the inverse of
  ``running = restart_quiet | steps_held`` from an OA21 beside the register.
  The register keeps its scan path on a net of its own.
* the transmit reset synchronizer's output net is still driven by the
  synchronizer's last flip-flop, which now holds ``tx_enable`` and is loaded
  with ``tx_ready & started_next``. The transmit lanes' core side therefore
  stays as in a transmit reset until the start, leaves it with ``started``
  and enters it a cycle after ``tx_ready`` falls. The second stage feeds the
  spare that is now the last stage, among the restart's registers, through
  a buffer beside the synchronizer.

``count`` is held at zero from the release until the start by an OA21
between each bit's next state and its register. Their keep term, the NAND
of ``started``'s inverse and of ``source_written | steps_done``, is formed
once among the restart's registers and buffered to the count's gates.
``steps_done`` is cleared at the start through another OA21,
``restart_flag`` is held set until the start through an AO21, and an OA21
and an AO21 at bits 11 and 12 of LOSS_TIMEOUT give the reset value 4096.

The runs
--------

The plan took 26 edits, each judged by the equivalence job and a
sign-off run of the timing and electrical checks (``--only
slack,electrical,clocks``, from v22 with crossings, and from v24 with equiv
and frozen) on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - run
     - change
     - result
   * - v1
     - the loads of ``restart_quiet``, the reset and the flag split between
       the restart's registers and the rest of the port
     - stopped by the script: the nets to split have wires on M5 to M7
       (``net4565 has wires on level 5``)
   * - v2
     - new drivers on the two nets, a ``start_seen`` register a cycle after
       the start
     - equivalence inconclusive until the job was told that bits 11 and 12
       of LOSS_TIMEOUT keep their names; then equivalent. 1.0 GHz setup
       -300 ps from ``started`` to ``u_reorder.candidate_slot[3]``, 17 pins
       over the slew limit on the start's buffered net
   * - v3
     - ``steps_held`` registered beside ``restart_quiet``, so that
       ``running`` adds one OA21 to its loads; the flag held until the start
       (design review L1)
     - -49 ps from ``started`` to a transmit lane's clock gate, 8 pins over
       the slew limit on ``started``'s output
   * - v4
     - a buffer beside ``started`` for its far loads; a SOURCE write during
       the steps starts them again (L2)
     - 1.0 GHz -47 ps from ``steps_held`` to the reorder; grade -133 ps from
       the control port's request through the SOURCE write to ``count[8]``
   * - v5
     - the start without the write's cycle, a buffer on ``steps_held``'s
       scan path, the start's inverse buffered
     - electrical passes; -35 ps (1.0 GHz) and -52 ps (grade) from
       ``started`` through the AO21 to the transmit lanes' clock gates
   * - v6
     - ``started`` beside the transmit reset's synchronizer
     - 1.0 GHz slack passes, 5 pins over the slew limit on
       ``source_written``'s output; grade -217 ps to ``count[8]``, with
       ``started``'s output slowed by a scan wire of 129 um
   * - v7
     - a buffer on each far scan path and on ``source_written``'s far load
     - 1.0 GHz passes both checks; grade -24 ps from ``restart_quiet`` to
       ``u_reorder.candidate_slot[1]``, 4 pins over the slew limit on the
       scan path into ``started``
   * - v8
     - an OA21 used as AND keeps its second input on the tie net, the
       inverse of ``restart_quiet`` for the restart's own logic beside it,
       a buffer at each end of a far scan path
     - 1.0 GHz passes; grade -161 ps from ``started``, 130 um from the
       restart's registers, to ``count[9]``
   * - v9
     - ``started`` back among the restart's registers, and a fourth
       register, ``tx_enable``, beside the synchronizer, loaded from the
       synchronizer's next value and ``started``'s, whose output drives the
       synchronizer's old net with no gate
     - grade passes; 1.0 GHz -9.7 ps from ``steps_held`` to the reorder,
       whose scan path now went 42 um
   * - v10
     - ``steps_held`` takes its chain first
     - 1.0 GHz -14.6 ps and grade -58.1 ps, both on the start's path into
       ``count`` through two buffers; the grade's ``tx_enable`` took a far
       scan enable
   * - v11 to v13
     - the start's inverse formed again beside each four of the count's
       gates, and then its NAND too; scan enable from the nearest register;
       a buffer for ``started``'s next value towards ``tx_enable``
     - 1.0 GHz slack passes from v11; slew over the limit on the
       start's inputs (0.45 ns), and grade -17.7 ps from ``ctl_write`` to
       ``tx_enable``
   * - v14 to v19
     - ``tx_enable``'s next state formed among the restart's registers, a
       buffer for ``tx_ready`` beside the synchronizer; in the RTL patch, a
       transmit release during the steps starts them again (Restart in the
       interface document), and the steps' reset follows the start
     - the grade's setup still missed, last on the start's path into
       ``count``; the figures of these runs were not kept
   * - v20
     - ``count`` cleared by ``!started & (source_written | steps_done)``,
       without ``tx_ready``, and held cleared until the start
     - the grade's slack passed; the keep term, which loads every bit of
       ``count``, was then buffered once more for the 1.0 GHz layout (the
       figures of v20 were not kept)
   * - v21
     - the keep term buffered once more
     - both layouts pass: slack 42 of 42 and electrical 13 of 13 items,
       equivalence proven, detailed route 0 violations. The first full
       sign-off (run s8) then failed the crossing check at both grades
       (design review L8), and the own clock report at 1100 MHz (L9)
   * - v22
     - ``tx_enable`` loaded from the synchronizer's last stage; its leaf at
       most 20 um away, from any spare
     - 1.0 GHz passes slack, electrical, clocks and crossings; grade -39.5
       ps from ``tx_enable``, now 125 um from the synchronizer, to a
       transmit lane's clock gate, and one pin over the slew limit on its
       output (0.328 ns)
   * - v23
     - a far ``tx_enable`` drives the lanes through a buffer beside it
     - grade -36.2 ps on the same path, whose launch clock arrives 129 ps
       after the clock gate's
   * - v24
     - the synchronizer's last flip-flop becomes ``tx_enable``, and a spare
       among the restart's registers the last stage
     - grade passes slack, and crossings, equivalence and the clock report
       pass on both; 1.0 GHz -13.1 ps from ``steps_held`` to the reorder,
       whose scan buffer had gone to another spare first, and grade slew of
       0.364 ns at the new last stage's input, 190 um from the second stage
   * - v25
     - ``steps_held``'s scan buffer taken first, a buffer beside the
       synchronizer for the second stage's long wire
     - grade passes every check of the set; 1.0 GHz slack passes, and two
       pins over the slew limit (0.3215 ns) on ``source_written``'s output,
       whose flip-flop had to take a spare farther from its loads
   * - v26
     - ``source_written`` takes its spare before the last stage
     - both layouts pass slack, electrical, clocks, crossings, equiv and
       frozen, and the own clock report; see below

The result
----------

Edit v26 is the change of release 1.5. Run s10 made it on both layouts from
a fresh clone, with the base layouts equal to the released runs by sha256:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 1.0 GHz (``fip_port_eco3``)
     - 1100 MHz (``fip_port_1100_eco1``)
   * - spares used
     - 50, 715 left besides the tie cells
     - 48, 742 left
   * - nets rerouted
     - 108
     - 105
   * - detailed route of the changed nets
     - 0 violations
     - 0 violations
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - masks changed
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - new clock sinks
     - 4 (``spare_sdfh_44``, ``_57``, ``_36``, ``_45``)
     - 4 (``spare_sdfh_45``, ``_4``, ``_57``, ``_50``)
   * - equivalence with the patched RTL (own job)
     - EQUIVALENT, conclusive
     - EQUIVALENT, conclusive
   * - worst setup at SS, hold at FF
     - +14.6 ps, +3.7 ps
     - +21.8 ps, +6.3 ps
   * - own clock report, core_clk skew at SS
     - 58.0 ps
     - 61.0 ps
   * - port's cells to itself, round-trip case
     - 2045.2 cycles, 100% under 4096
     - 2169.0 cycles at 0.910 ns, 89% under 4096

The testbench notes give 2055.8 and 2330.3 cycles for the round-trip case,
measured on the RTL of an earlier edit; the figures above are sign-off's
bench figures of run s10.

The new checks on release 1.4
-----------------------------

Release 1.5's testbench was compiled with release 1.4's RTL, the patched
copy of the 1.0 GHz release and the grade's copy, by Verilator as sign-off
builds the bench, and all twelve runs were run at ``+period_ns=1.0`` and
``+period_ns=0.909`` (run w1). The bench stops a run at its twentieth
failure, so a scratch copy with that limit raised was used, which lets every
check of a run be reached. Every run fails at both clocks: five failures in
each of the seven runs with one core reset, 13 and 12 in ``planes``, 20 in
``rx_resets``, 12 in ``control``, 1145 and 1198 in ``core_tx_resets`` and
11347 and 11376 in ``review``, most of them cells sent before the steps' end
counted from the start. One line of each check:

.. list-table:: Failing lines of release 1.4 under release 1.5's testbench
   :header-rows: 1
   :widths: 22 78

   * - check
     - line at 1.0 ns (release 1.4), then at 0.909 ns (its grade)
   * - step 1
     - ``transmit lane 0: idle block 1e000002000000d9 10.4 ns after the core
       reset, before the restart can start (at 3587.0 ns at the earliest)``;
       at 0.909 ns 9.1 ns and 3586.9 ns
   * - flag source
     - ``transmit lane 0: restart flag from source 0 10.4 ns after the core
       reset, the port is number 11`` (``workload``); at 0.909 ns ``restart
       flag from source 0 9.1 ns after the core reset, the port is number
       1`` (``core_tx_resets``)
   * - flag step
     - ``idle block 1eb00000000000bc without the restart flag 2570.8 ns after
       the core reset, the flag step runs from 322.0 to 2882.0 ns at the
       earliest``; at 0.909 ns 2576.8 ns, from 293.1 to 2855.7 ns
   * - flags
     - ``first restart flag 10.4 ns after the core reset, the restart starts
       322.0 to 324.5 ns after it`` and ``restart flags stopped 2567.1 ns
       after the core reset, 2245.0 ns after the earliest start``; at 0.909
       ns 9.1 ns, 293.1 to 295.3 ns, and 2570.6 ns
   * - end
     - ``request, grant or cell 3597.3 ns after the core reset, before the
       restart's steps end``; at 0.909 ns 3600.8 ns
   * - peers, transmit reset released after the flag step
     - ``port 0 took no restart flag of port 1 after its restart started (0
       flags sent before the planes locked on the lanes again)`` and
       ``transmit reset released after the flag step counted from the core
       release: 8 cells of the port lost at the peers``; at 0.909 ns 16
       cells
   * - transmit reset released within a frame of the flag step's end
     - ``port 0 took no restart flag of port 1 after its restart started
       (1176 flags sent before the planes locked on the lanes again)``, then
       ``watchdog: run core_tx_resets still going at 104001 ns, in transmit
       reset released within a frame before the flag step's end``; at 0.909
       ns 1200 flags
   * - port 0 that never writes SOURCE (``review``)
     - ``restart flags stopped 2570.2 ns after the core reset, -1016.8 ns
       after the earliest start`` and ``port 1 took no restart flag of port
       0 after its restart started``, at each of the eight restarts at both
       clocks
   * - limit of the wait for lock (``control``)
     - ``STATUS bit 8 fell between 6611.0 and 6665.1 ns after the release,
       the limit is 6978.2 ns``; at 0.909 ns 6248.1 to 6301.7 ns, limit
       6565.0 ns
   * - LOSS_TIMEOUT's reset value (``control``)
     - ``reset value: register 03 reads 00000800, expected 00001000 under
       mask 0000ffff`` at both clocks

The round-trip case of ``core_tx_resets`` does not fail on release 1.4
under the new testbench, because the bench writes the value that it expects
around that case's core reset, and so the port runs it at 4096: its own
cells arrived up to 2050.7 cycles after their grant at 1.0 ns and 2402.2 at
0.909 ns. Under release 1.4's own testbench, which writes 2048, the case
failed at 0.909 ns with seeds 1 to 5 (run s7). The reset value is checked
by ``control`` alone.

Seeds of ``planes`` and ``control``
-----------------------------------

Seed 4 of ``planes`` lost a cell at 1.0 ns on release 1.4 because the
bench's planes repeated an unchanged grant from the rotation of the changed
ones, so a grant that the port's merge of header events had replaced was not
repeated in time. The interface's rule for the grant field rotates it over
every source that has granted cells not yet read or requests not yet
granted, so that a lost grant is repeated, and the planes now repeat
unchanged totals from a rotation of their own (testbench notes). On the RTL of edit v26, compiled by
Verilator as sign-off builds the bench, every seed passes (run w2):

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - ``planes``
     - 1.0 ns
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``planes``
     - 0.909 ns
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``control``
     - 1.0 ns
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``control``
     - 0.909 ns
     - pass
     - pass
     - pass
     - pass
     - pass
