eco-002: the ECO keeps the clock tree of release 1.0
====================================================

After eco-001 the stage times the new logic on its own extraction, read back, and repairs only the new cells and
the nets that they touch. The gates are copied as the tree's gate copies are, with twelve flops at most, and
each copy joins a net of the tree's last inverter level. The remaining question was the clock tree: the runs
below were judged by the project's clock report at ss on parasitics extracted from each final layout with the
views' rules (``make views``), which give release 1.0 the sign-off's figures (core tree 2.73 to 3.20 ns,
crossings 0.59 and 0.57 in func, 0.55 and 0.60 in shift).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 18 18

   * - Run
     - Change
     - Core tree at ss (ns)
     - core-line, shift
     - Trunk nets (pF)
   * - 4
     - gate copies of eight flops, clusters at their level nets near the glue
     - 2.75 to 3.20
     - 0.61, fail
     - 0.1768, 0.2312
   * - 7
     - glue window moved 280 um east, off the trunk's extent; copies of twelve
     - 2.74 to 3.25
     - 0.60 (0.601), fail
     - 0.1713, 0.2285
   * - 8
     - new nets at twice the spacing (a non-default rule)
     - \-
     - \-
     - \-
   * - 9
     - glue window 240 um west, by the trunk extents widened by 60 um, with the corridor back to the frozen flops
     - 2.73 to 3.20
     - 0.60, pass
     - 0.1703, 0.2249

The trunk nets are ``clock_core_4_542_net`` and ``clock_core_5_546_net``, at 0.1702 and 0.2251 pF in release
1.0. Run 8 left 275 routing faults, which the extraction refused, and the rule was dropped.

Cause
-----

The crossing that binds runs from ``u_rx_buffer.g_stage[1].data_q[16]`` on clk_core to
``u_utp_rx0.partial[22]`` on clk_line, and release 1.0 left it at 0.595 ns in shift mode at ss. Its clk_core
branch passes ``clock_core_5_546`` and ``clock_core_4_542``, the trunk that runs through the register file. In
run 4 the glue's wires beside that trunk added 6.7 and 6.1 fF to those two nets by coupling, and the flop's
clock came 16 ps later. In run 7 the read-data nets, buffered on their way east, ran just below the trunk's
eastern branch and still added 3.4 fF, for 6 ps. Neither touched the line tree. In run 9 the two nets carry
0.1703 and 0.2249 pF, the clk_core branch arrives within 1 ps of release 1.0, and every figure of the clock
report equals release 1.0's at ss in both modes.

Sign-off of run 9
-----------------

``signoff run signoff/dubhe_sar_irqmod.toml --release`` on the layout of run 9 passed frozen (7 of 7: 930 plus
the repair's cells added, none moved), placement, routing, antennas, crossings, equivalence, the rtl check,
macros and power, and failed four checks::

    FAIL  electrical   slew/func/ss_100C_1v60: 102 pins over; worst u_regs.u_rx_moderation.timer[2]/SCE 1.76 ns
    FAIL  slack        setup/func/ss_100C_1v60: -0.011596 ns, u_regs.u_rx_moderation.timer[0] to timer[8]
    FAIL  clocks       slew/func/tt_025C_1v80: 179.54 ps (at most 150), u_regs.u_rx_moderation.timer[11]/CLK
    FAIL  grid         pins: 38872 supply pins are on no net of their kind: ECO_FILL_1074_2756/VGND ...

* The scan enables of the new cells hung on one net of the ``scan_en`` tree, carried 240 um to the window.
  ``scan_en`` is constant in both modes, so repair never saw its slew. They now join the nearest leaf of that
  tree (68 pins on 14 leaves).
* The stage found 0.7 ns more slack on the timer's carry chain than the sign-off. The new paths now keep 0.6 ns
  in hand, and the stage reports its worst slack over all endpoints, where a single worst path per group had
  hidden the carry chain.
* Gate copies of twelve flops left 180 ps of clock slew at tt. Copies now take six neighbouring flops at most.
* The stage marked every net as not to be touched, the supplies too, so the fill and cells placed at the end were
  never tied to VDD and VSS. The supplies are now left free.

Run 10 carries these changes. With ``--only frozen,slack,electrical,clocks`` its layout passed all four checks
(frozen 7 of 7, electrical 19 of 19, slack 45 of 45, clocks 19 of 19).
