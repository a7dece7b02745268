place-001: first placement on the designed floorplan
====================================================

The flat netlist of commit 66b4ad4 (52,759 cells with ``CACHE_ENTRIES`` at 16)
went through the floorplan, power grid, taps, scan swap, global placement, scan
stitching and detailed placement on four threads in about 2.5 minutes. The
picture is ``doc/images/place-001.png``.

.. image:: ../doc/images/place-001.png
   :width: 160

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core
     - 1500.52 x 5249.60 um, 45.03% utilization at synthesis, height over width 3.499
   * - Channels, north to south
     - 65.4, 80.3, 66.5, 80.3, 370.1 (UTOPIA), 66.5, 80.3, 66.5, 80.3, 66.5 and 61.8 um
   * - Placed design
     - 60,464 cells, 10,069 of them buffers, 65,169 taps, 10 SRAMs; 48.37% of the core
   * - Global placement
     - overflow 0.097, wire length 3.57 m
   * - Setup, ss_100C_1v60, ideal clocks
     - WNS 0, TNS 0, worst slack +0.99 ns at ``u_dma.u_txdone.low_sum[15]``
   * - Hold, ideal clocks
     - worst -0.37 ns at ``utp0_tx_enb_n`` (the 2 ns UTOPIA output hold)
   * - Scan
     - 22,352 flops in 8 chains of 2,794; ``scan_en`` reaches 22,665 enables through one buffer tree
   * - Floorplan check
     - 19 of 19 passed; shown failing on a flipped SRAM with a UTOPIA pin moved east, a missing file and a truncated DEF
   * - Early sign-off on ``placed.def``
     - SIGNOFF PARTIAL: lock, exceptions, constrained, sdc and placement (taps) passed
   * - Trial global route, for measurement only
     - 24 edges over capacity by one track, beside ``u_seg_state.u_bank0`` on the column's east side

Excerpt of the placed timing report::

    tns max 0.00
    wns max 0.00
    worst slack max 0.99
    worst slack min -0.37

Placed timing is well inside the 5% target, so no RTL change was needed for
long paths. Three things were seen and left for the clock-tree pass. The logic
packs into about 2.7 mm of the 5.25 mm height at a placement density of 0.60,
so the macros at both ends have no logic beside them; a trial at 0.35 spread
it evenly with no overflow but 12% more wire. The UTOPIA output hold misses by
0.37 ns with ideal clocks and needs delay cells once the forwarded clock has its
real latency. The block outgrew the plan (0.70 mm2 of cells against 0.46), so
the UTOPIA channel is 370 um rather than about 200 um.

Not run: clock tree, routing and any sign-off check beyond the early run.
