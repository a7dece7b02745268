route-009: clk_line balanced against clk_core
=============================================

In route-008 the crossing skew between clk_core and clk_line was 0.88 ns at ss
in func, against 0.6 ns. Left free, the tree builder spends skew on timing
and delays the divided trees only partly. With ``-max_skew 0.4`` it balances
every tree and brings clk_mem within 0.41 ns of clk_core, but then leaves
clk_line 1.7 ns early, since that tree is two to three levels shallower
(trials on the placed database, placement parasitics). Two delay cells behind
the clk_line select (``clkdlybuf4s50_2`` and ``clkdlybuf4s25_2``, about 1.5 ns at
ss) make up the difference. The flow of commit 3cb39ba then went from the
floorplan to GDS, and ``make signoff`` ran the full sign-off and the project's
scripts. The sign-off command ended ``SIGNOFF PASS dubhe_sar: 29 passed`` and
renewed runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-008
     - route-009
   * - Crossing skew at ss, func: core-mem, core-line
     - 0.60, 0.88 ns
     - 0.47, 0.22 ns
   * - Crossing skew at ss, shift: core-mem, core-line
     - 0.75, 0.69 ns
     - 0.62, 0.42 ns
   * - Insertion delay at ss, func and shift
     - 4.22 to 5.36 ns
     - 4.50 to 5.47 ns
   * - Skew within a tree at ss
     - 0.52 ns at most
     - 0.56 ns at most
   * - Setup, func, ss
     - +0.475 ns
     - +0.639 ns
   * - Hold at ff, func and shift
     - +0.075 and +0.075 ns
     - +0.077 and +0.096 ns
   * - Hold buffers, tree stage and global route stage
     - 1,348 and 2,821
     - 1,611 and 3,079
   * - Placed cells, utilization with taps
     - 61,966, 49.23%
     - 61,186, 49.07%

Sign-off
--------

The run took 46 minutes with ``-j 8``, most of it DRC. Every check passed,
with the same notes as in route-008 (typical SRAM views, SRAMs as black boxes
in DRC and LVS, no density check); the rtl check now rests 22 compare points of
``u_reassembly.decoded_residue`` on random cycles, and the same five mutants
survive. Coverage is 98.4% of lines and 96.8% of branches, IR drop 3.0 mV
(0.17%).

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed      port skew 0.70 ns (its own bar)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubhe_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss is again an address adder of the DMA engine, now the
receive-done one (``u_regs.u_rxdone_base.value[0]`` to
``u_dma.u_rxdone.low_sum[15]``, +0.639 ns). The worst hold path is the register
port input ``reg_wdata[15]`` into ``u_regs.hold_wdata[15]`` at ff, +0.077 ns.

Clock trees
-----------

``scripts/clock_report.tcl`` on the sign-off run's extracted parasitics, in ns
from the ``clk_core`` pin (from the ``clk_mgmt`` pin for clk_mgmt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core
     - mem
     - line
     - mgmt
     - Crossing core-mem, core-line
   * - func, ss
     - 4.71 to 5.27
     - 4.93 to 5.31
     - 5.03 to 5.07
     - 4.64 to 4.85
     - 0.47, 0.22
   * - func, tt
     - 2.60 to 2.92
     - 2.70 to 2.90
     - 2.71 to 2.73
     - 2.53 to 2.65
     - 0.22, 0.19
   * - func, ff
     - 1.73 to 1.94
     - 1.78 to 1.93
     - 1.77 to 1.79
     - 1.67 to 1.74
     - 0.13, 0.15
   * - shift, ss
     - 4.71 to 5.27
     - 5.09 to 5.47
     - 5.23 to 5.27
     - 4.30 to 4.50
     - 0.62, 0.42

Crossing skew now meets 0.6 ns everywhere but clk_mem against clk_core in
shift mode at ss (0.62 ns). In shift the selects take clk_core through the
matched delay, which is 0.16 ns slower at ss than a divider's clock-to-output.
Insertion delay misses 3.5 ns at ss in every tree by 1.0 to 2.0 ns; the line
delay added 0.8 ns to clk_line. Both stay in ``signoff/pending``.

Routing
-------

Global routing used 24.1% of the met1 to met4 resources, with 285 edges over
capacity and no area above 100%; the tightest spot, at (1090, 1863) um, is 97%
full. Detailed routing ended with no violation. The utilization, scan shift
and both four-state checks passed (``scan_out`` bits 1 and 3 stay unknown on
the netlist, as doc/xcheck.rst explains).

.. image:: ../doc/images/congestion-009.png
   :width: 160

.. image:: ../doc/images/route-009.png
   :width: 160

.. image:: ../doc/images/clock-009.png
   :width: 160
