route-006: clock tree on the 8-entry netlist
============================================

Four layouts of the 8-entry netlist followed route-002, each checked by the
sign-off command's timing groups alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route-003
     - clk_mgmt delayed to match clk_core
     - the tree builder moved its root buffer, 3.16 ns of slew
   * - route-004
     - root buffer pinned
     - shift hold -0.60 ns: the builder strung 9 buffers (1.9 ns) on the matched-delay net
   * - route-005
     - the matched-delay net left without a tree
     - electrical and clocks pass; setup +0.58 ns at ss in func, hold +0.08 ns at ff in func, -0.23 ns in
       shift at ss on the utp_clk port alone; crossing skew 0.87 and 0.82 ns at ss, insertion 4.2 to 5.3 ns
   * - route-006
     - the RTL with the clk_mgmt test select (commit 01cb281), delay chain on clk_mgmt removed
     - flow timing setup +0.21 ns, hold +0.10 ns; 0 router DRC, 0 antenna violations; core 1483 x 5190 um,
       45.02% synthesized, 48.14% final cells; crossing skew 0.81 and 0.95 ns at ss (estimate at the tree);
       clk_mgmt insertion 5.5 ns, since it now travels from the south pin to the select at the east edge

.. image:: ../doc/images/route-006.png
   :width: 160

Open after route-006: insertion delay at ss is 4.3 to 5.9 ns against 3.5 for
every tree, because the stock builder uses 10 to 13 levels of about 0.4 ns and
the designed clk_mem trunk is not built yet; crossing skew at ss is 0.8 to
1.0 ns against 0.6, since the matched delay was sized on the 16-entry tree;
the utp_clk port buffer needs about 0.3 ns more delay for shift hold. No full
sign-off has run on route-006.
