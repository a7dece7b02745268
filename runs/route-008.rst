route-008: both modes repaired, full sign-off
=============================================

The 8-entry design (RTL of commit 01cb281) went from synthesis to GDS with the
flow of commit c7d0ed0, and ``make signoff`` ran the sign-off command in func and
shift at ss, tt and ff, then the project's own scripts. The command ended
``SIGNOFF PASS dubhe_sar: 29 passed`` and wrote runs/signoff.csv. Of the
project's scripts, utilization, the scan shift and both four-state runs pass,
and the clock report fails on insertion delay and crossing skew at ss.

Two runs came first on the same netlist. In route-007 the flow repaired func
alone and the forwarded clock left through ``clkdlybuf4s25_2``. Its first
sign-off failed structure, because the root net of clk_line had kept the name
``utp_clk`` after the port moved behind its buffer, and a reader that joins nets
to ports by name saw the select and the buffer drive the port together. With
the net renamed (``clk_line_root``) structure passed and shift-mode hold failed:

.. code-block:: text

   fail hold/shift/ff_n40C_1v95: -0.16762 ns (at least 0), u_regs.req_level$_DFFE_PP0P_/Q to
        u_regs.u_req_sync.stage1_q$_DFF_PP0_/D; 45 of 41912 endpoints miss, by 3.767 ns in all
   fail output_hold/shift/ff_n40C_1v95: -0.064668 ns (at least 0), clk_core to utp_clk

Paths between the clk_mgmt and clk_core registers are asynchronous in func and
single-clock in shift, so the flow never saw them. ``flow/modes.tcl`` now loads
a shift mode with a scene at each corner beside func, and the repair after the
tree and after global route works on both. The forwarded clock leaves through
``clkdlybuf4s50_1``. The stitch also follows the functional input of the clock
selects now, so the 85 clk_mgmt flops sit together near the end of chain 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-007
     - route-008
   * - Setup, func, ss (sign-off)
     - not reported (flow +0.18 ns)
     - +0.475 ns
   * - Hold, func, ff
     - met
     - +0.075 ns
   * - Hold, shift, ss / tt / ff
     - -0.083 / -0.154 / -0.168 ns
     - +0.255 / +0.119 / +0.075 ns
   * - Output hold at ``utp_clk``, shift, tt / ff
     - -0.041 / -0.065 ns
     - met
   * - Hold buffers, tree stage and global route stage
     - 1,140 and 2,889
     - 1,348 and 2,821
   * - Placed cells, utilization with taps
     - not recorded
     - 61,966, 49.23%

Sign-off
--------

The whole run took 47 minutes with ``-j 8``, most of it DRC.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed       lines 98.4%, branches 96.8%
   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed      port skew 0.67 ns (its own bar)
   PASS  ir           2 of 2 items passed        3.0 mV, 0.17%
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed        90% and 90% caught
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubhe_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes that limit what a pass says:

* SRAM paths are timed with the macro's typical view at every corner.
* The rtl check rests 19 of 59,416 compare points (``u_reassembly.decoded_residue``)
  on 20,000 random cycles, not on a proof.
* DRC and LVS treat the SRAMs as the kit's black boxes, and DRC checked no density.
* Five mutants survive: bit 30 of the receive buffer's free map, an event
  counter's clock-gate enable, the test input of the clk_mgmt select,
  ``tx_cmd_valid`` on unknown command codes and one state-store grant term.

The worst setup path at ss is the carry chain of the transmit-done address
adder in the DMA engine (``u_regs.u_txdone_base.value[0]`` to
``u_dma.u_txdone.low_sum[15]``, eleven full adders, 11.0 ns from the launch
clock pin, with the capture clock 0.45 ns earlier than the launch clock). The worst hold path is shift
mode at ff, ``u_seg_state.u_bank0.rd_addr_q[2]`` into ``addr1`` of its SRAM,
+0.075 ns.

Clock trees
-----------

``scripts/clock_report.tcl`` on the extracted parasitics of the sign-off run
(latency from the ``clk_core`` pin, or from the ``clk_mgmt`` pin for clk_mgmt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core
     - mem
     - line
     - mgmt
     - Crossing core-mem, core-line
   * - func, ss
     - 4.37 to 4.90
     - 4.71 to 5.21
     - 3.90 to 4.22
     - 4.30 to 4.66
     - 0.60, 0.88
   * - func, tt
     - 2.42 to 2.70
     - 2.58 to 2.87
     - 2.07 to 2.24
     - 2.37 to 2.56
     - 0.32, 0.56
   * - func, ff
     - 1.60 to 1.79
     - 1.71 to 1.90
     - 1.34 to 1.45
     - 1.57 to 1.69
     - 0.20, 0.40
   * - shift, ss
     - 4.37 to 4.90
     - 4.87 to 5.36
     - 4.10 to 4.42
     - 3.99 to 4.35
     - 0.75, 0.69

Skew within each tree is 0.11 to 0.52 ns, within 0.6 everywhere. Insertion
delay misses 3.5 ns at ss in every tree by 0.7 to 1.9 ns, and the crossing skew
misses 0.6 ns at ss (core-line 0.88 ns in func, both pairs in shift). Both stay
in ``signoff/pending``; runs/cts-001 has the cause and the trials so far.

Routing
-------

Global routing used 24.5% of the met1 to met4 resources, with 290 edges over
capacity (263 on met2, at the mouths of the macro channels and in the logic
cluster) and no area above 100%. The tightest spot is at (1242, 3105) um, 99%
full. Detailed routing ended with no violation. The logic gathers in the middle
third of the strip, where the congestion is.

.. image:: ../doc/images/congestion-008.png
   :width: 160

.. image:: ../doc/images/route-008.png
   :width: 160

.. image:: ../doc/images/clock-008.png
   :width: 160

Not run or not checked here: the designed trees (``CLOCK_TREES=designed``)
through routing, a timing check of shift capture (the shift mode holds
``scan_en`` at 1), and the chip-level view of the unknown ``scan_out`` bits
(doc/xcheck.rst).
