route-002: first layout to GDS and the first full sign-off
==========================================================

The 16-entry netlist (commit 66b4ad4 RTL) went from placement to GDS with the
dividers at the root and a delay matched to the divider path on the clk_core
branch. route-001, the same without the matched delay, had left 1.42 and
1.43 ns of crossing skew between clk_core and clk_mem and clk_line. Here the
extracted crossing skew at ss was 0.37 and 0.31 ns in func and 0.51 and 0.46
in shift, with per-tree skew at most 0.41 ns except 0.65 on clk_core.
Insertion delay was 5.2 to 5.4 ns at ss against 3.5.

The whole sign-off took 91 minutes and ended SIGNOFF FAIL with 22 checks
passed::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  slack        39 of 45 items passed
    fail output_hold/shift/ss_100C_1v60: -2.3001 ns, clk_core to utp_clk
    fail hold/shift/ss_100C_1v60: -1.4956 ns, u_regs.hold_wdata[9] to u_regs.access_wdata[9]
    FAIL  clocks       18 of 19 items passed
    fail port_skew/shift/ss_100C_1v60/clk_core: 1.9624 ns (at most 1.5)
    FAIL  electrical   14 of 19 items passed
    fail slew/func/ss_100C_1v60: worst utp_clk 1.555 ns (at most 1.5)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Passed
     - drc, lvs, routing, antenna, ir (3.4 mV, 0.19%), power (111 mW), placement (49.7%), grid, macros,
       bench, equiv, coverage, crossings, goals (53, 5, 199)
   * - Setup, hold in func
     - +0.45 ns at ss, +0.07 ns at ff
   * - slack
     - shift hold at ss: the utp_clk port and clk_mgmt to clk_core paths, since the tester clocked both pins
   * - clocks, electrical
     - shift port skew at reg_ack; utp_clk slew 1.555 ns
   * - structure
     - constant AXI outputs and unread inputs not yet listed; listed with reasons since
   * - gatesim
     - the SRAM model's collision check fired from the all-ones start before the first reset, and test=rings
       met the record overrun of segmentation; both are fixed since
   * - mutants, rtl, record
     - the bench and the RTL (8 cache entries) changed during the run; no runs/signoff.csv row yet

The figures are from a layout older than the RTL now in the repository, so
they are kept here as the first pass and not as the current state.
