eco-001: first ECO layouts of release 1.1, routed clean but not signed off
=========================================================================

The ECO stage (``make irqmod-eco``, eco/irqmod.tcl) ran three times on release 1.0's final database, all
with the RTL patch of commit 26fdbb8 and the glue of 329 synthesized cells (62 flip-flops, 3 clock gates).
Each run placed the glue in a window cleared of fill around the middle of the frozen flops that it connects to
(1131.8, 1844.4 um), 600 spare cells in 75 groups, and routed incrementally. The third layout was signed off
as it stood, and the sign-off showed that the stage's own timing had been blind to the new wires.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Outcome
   * - 1
     - glue legalized from one point, hold repaired with a margin of 0.05 ns
     - 74 hold endpoints under the margin, all of them signed-off paths of release 1.0 at zero slack in shift
       mode (UTOPIA inputs, ``reg_rdata``), took 338 buffers; detailed route still at 372 to 536 violations
       after 12 minutes, stopped
   * - 2
     - no margin repair (1 buffer)
     - global route left 2,268 tracks of overflow at 1104, 1849 um, the glue's window; detailed route at
       1,201 violations after 17 passes, stopped
   * - 3
     - glue spread over its window in the order of its connections before legalization
     - routed clean in 15 s, the stage in 52 s; 930 cells added, none moved or resized, 1,116 nets rerouted

Sign-off of run 3
-----------------

``signoff run signoff/dubhe_sar_irqmod.toml`` (without ``--release``) gave 27 passes and these failures::

    FAIL  frozen       fail listed: 3 frozen.except names that match no change: eco_irqmod_*, FILLER_*, ECO_FILL_*
    FAIL  slack        fail setup/func/ss_100C_1v60: -13.961 ns (at least 0), u_regs.u_rx_moderation.timer[1]
                       to u_regs.u_rx_moderation.timer[8]; 48 of 44856 endpoints miss
    FAIL  electrical   fail slew/func/ss_100C_1v60: 343 pins over; worst eco_irqmod_484/Y 3.749 ns (at most 1.473)
    FAIL  clocks       fail slew/func/tt_025C_1v80: 500.01 ps (at most 150), u_regs.u_tx_moderation.timer[4]/CLK
    ERROR record       runs/signoff.csv has no row for dubhe_sar_irqmod

The bench, equivalence with the resynthesized RTL, the rtl check, crossings, gatesim, coverage (98.4% and
96.9% by the design's bench alone) and mutants (93.3% and 95.0% by the bench alone) passed on the patched copy,
and so did placement, routing, antennas, DRC, LVS, power (119.3 mW) and IR drop (0.16%). The frozen check
counted 930 cells added, none removed, moved or resized, and 1,116 nets rerouted.

Causes
------

* The stage timed the new logic without wire parasitics: it extracted the routed wires but never read them
  back, so its report showed +5 ns where the sign-off found -14 ns. A glue cell of drive 1 drove up to 120 fF of
  wire across the window.
* One clock gate of drive 4 drove 23 flip-flops spread over the window, so its clock pins saw 500 ps of slew at
  tt, and the core tree's insertion delay rose from 3.20 to 3.60 ns at ss (skew 0.86 ns against 0.6), by the
  project's clock report on the extracted views.
* Fill cells are not counted by the frozen check, so the exceptions for them and for the glue's other cells
  named no change.

Fixes, in runs/eco-002: the stage reads its extraction back and repairs the new nets and cells only, on
estimated and then on extracted wires; the gates are copied as the tree's gate copies are and form clusters with
their flops near the tree's last level; the exceptions name only the new clock sinks and the spare flops.
