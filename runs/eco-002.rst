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
