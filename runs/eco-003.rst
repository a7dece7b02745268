eco-003: release 1.1 signed off from a clean checkout
=====================================================

A clean checkout of commit 0bb3b00 with an empty build folder ran ``make signoff`` with eight threads. It built
release 1.0's layout, whose final DEF equals the build of commit 346c657 in route-010 byte for byte, the ECO of
release 1.1 on it, and the views of both, in 28 minutes. Its two sign-off runs stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``, because the recipe
asked for ``--release`` and ``--record`` in one run, and the clock reports then had no parasitics to read. The
utilization, scan shift and four-state checks passed on both layouts in that run. Commit c60f839 split the
recipe: ``make signoff`` runs at the release bars only, and ``make signoff-record`` writes runs/signoff.csv. In
the same checkout, with every stage up to date, the release 1.1 configuration was recorded in a run of its own,
and ``make signoff`` then ran again, in 119 minutes, and ended with exit status 0. The two runs overlapped, and
43 of 47 GB of memory were in use at the peak.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, faults              (--release)
   SIGNOFF PASS dubhe_sar_irqmod: 31 passed; not applicable: levels, faults, record        (--record)
   SIGNOFF PASS dubhe_sar_irqmod: 32 passed; not applicable: levels, faults                (--release)

At the release bars the extra bench of release 1.0 does not count. By the bench alone, release 1.1 reached
98.7% of lines and 97.1% of branches, and caught 93.3% of the mutants over all modules and 95.0% of those in
control logic. Three survivors stand in frozen logic (``event_counter.sv`` line 14, ``dubhe_sar.sv`` line 350,
``state_store.sv`` line 138) and have no new test. The ten bench runs took 39.8 s of simulation together in the
release run, against 40 s, with the machine loaded, and 34.0 s in the recording run.

The project's checks in the same checkout passed on both layouts: utilization (45.04% and 45.07% of the core
by synthesized cells and macros, 3.499 aspect ratio), the scan shift through all eight chains (12,274 and
12,579 cycles, the second with the 62 new flops in one chain), and the four-state reset checks of the RTL and
the routed netlist. The clock report on release 1.1's layout with the sign-off's parasitics passed in both modes
at ss, tt and ff with every figure equal to release 1.0's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core
     - mem
     - line
     - mgmt
     - Crossings core-mem, core-line
   * - func, ss
     - 2.73 to 3.20
     - 2.91 to 3.36
     - 2.47 to 2.93
     - 2.38 to 2.52
     - 0.59, 0.57
   * - func, tt
     - 1.54 to 1.81
     - 1.62 to 1.89
     - 1.33 to 1.59
     - 1.31 to 1.43
     - 0.32, 0.39
   * - func, ff
     - 1.06 to 1.23
     - 1.11 to 1.29
     - 0.88 to 1.06
     - 0.87 to 0.96
     - 0.22, 0.29
   * - shift, ss
     - 2.73 to 3.20
     - 2.87 to 3.32
     - 2.44 to 2.90
     - 2.15 to 2.29
     - 0.55, 0.60
   * - shift, tt
     - 1.54 to 1.81
     - 1.64 to 1.90
     - 1.35 to 1.62
     - 1.18 to 1.30
     - 0.34, 0.36
   * - shift, ff
     - 1.06 to 1.23
     - 1.14 to 1.32
     - 0.91 to 1.09
     - 0.78 to 0.87
     - 0.25, 0.26


The ECO
-------

``make irqmod-eco`` on release 1.0's final database, from the stage's log:

.. code-block:: text

   eco_irqmod: frozen flops of the glue centred at 1131.8 1844.4 um
   eco_irqmod: glue anchor at 901.8 1834.4 um, 240 um away, 9713 um2 of trunk extents in its window
   eco_irqmod: 329 glue cells, 62 scan flops, 3 clock gates
   eco_irqmod: 600 spare cells in 75 groups, 5333 fill cells cleared
   eco_irqmod: 68 scan enables join 14 leaves of the scan_en tree
   eco_irqmod: placed: 34 timing misses through the new logic, 138 slew and capacitance misses
   eco_irqmod: routed: 19 timing misses through the new logic, 4 slew and capacitance misses
   eco_irqmod: rerouted: 0 timing misses through the new logic, 0 slew and capacitance misses
   eco_irqmod: cells added 2100, removed 1574 (fill), resized 0, moved 0

The stage's misses count paths under 0.6 ns of setup slack. The frozen check of the sign-off counts what it
keeps and leaves fill out:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-003
     - Goal
   * - cells_added
     - 982 (329 glue, 600 spare, 9 gate copies, 44 repair buffers and antenna diodes)
     - 1,040 at most
   * - cells_moved, cells_removed, cells_resized
     - 0, 0, 0
     - 0 moved
   * - nets_rerouted
     - 893
     - \-
   * - frozen keeps (ports, pins, pin order, outline, placement, clock tree)
     - 7 of 7 passed
     - \-

Worst paths at the new logic's endpoints, from the stage's own extraction: setup +0.617 ns at ss (the
transmit timer's carry chain into ``u_regs.u_tx_moderation.timer[11]``), hold +0.192 ns at ff in func and
+0.210 ns in shift. The sign-off's worst setup slack, +0.664 ns at ss in func, is on the same logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-010 (1.0)
     - eco-003 (1.1)
   * - Setup at ss, func and shift (ns)
     - +1.069, +1.484
     - +0.664, +1.484
   * - Hold at ff, func and shift (ns)
     - +0.093, +0.087
     - +0.093, +0.087
   * - Clock trees at ss, func (ns)
     - core 2.73 to 3.20, mem 2.91 to 3.36, line 2.47 to 2.93
     - the same, skew 0.47, 0.45 and 0.46 ns
   * - Crossings at ss, core-mem and core-line (ns)
     - 0.59, 0.57 (func); 0.55, 0.60 (shift)
     - the same
   * - Synthesized, placed cells
     - 47,065, 59,832
     - 47,341, 60,814
   * - Cell area (um2), utilization with taps
     - 881,141, 49.47%
     - 890,833, 49.60%
   * - Power, IR drop
     - 119.32 mW (119.27 mW in eco-003's run of release 1.0), 0.16%
     - 119.36 mW, 0.16%
   * - Coverage by the bench alone (lines, branches)
     - 98.4%, 96.9%
     - 98.7%, 97.1%
   * - Mutants by the bench alone (all, control)
     - 96.7%, 95.0%
     - 93.3%, 95.0%
   * - Bench runs, simulation time
     - 9 runs
     - 10 runs, 34.0 s

The outline stays 1490.94 by 5198.29 um. The ECO's cells add 9,692 um2 of cell area, 0.13% of the core.
