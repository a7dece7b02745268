place-002: placement with 8-entry caches, and the CI flow
=========================================================

This is the flow that CI runs (``make test-flow``), on commit 9e6b910 with
``CACHE_ENTRIES`` at 8: synthesis, floorplan, placement, the floorplan check,
the equivalence of the placed netlist with the RTL and the sign-off command's
early run. It took 6 minutes 14 seconds on four threads with the machine
loaded by other runs. The picture is ``doc/images/place-002.png``.

.. image:: ../doc/images/place-002.png
   :width: 160

.. list-table:: place-001 against place-002
   :header-rows: 1

   * - Item
     - place-001 (16 entries)
     - place-002 (8 entries)
   * - Synthesized cells, registers
     - 52,759, 22,354
     - 47,100, 19,532
   * - Die
     - 1508.5 x 5257.6 um
     - 1491.4 x 5199.8 um
   * - Utilization at synthesis, placed
     - 45.03%, 48.37%
     - 45.03%, 48.54%
   * - Placed cells (taps aside)
     - 60,464
     - 54,083
   * - Global placement overflow
     - 0.097
     - 0.094
   * - Setup, ss_100C_1v60, ideal clocks
     - WNS 0, worst +0.99 ns
     - WNS 0, worst +1.03 ns
   * - Hold, ideal clocks
     - -0.37 ns
     - -0.54 ns, 22 endpoints
   * - Scan
     - 8 chains of 2,794
     - 8 chains of 2,441 or 2,442
   * - Floorplan check
     - 19 of 19
     - 19 of 19
   * - Equivalence, placed netlist against RTL
     - not run
     - EQUIVALENT, 62 s
   * - Early sign-off
     - PARTIAL, nothing failed
     - PARTIAL, nothing failed

Excerpts::

    worst slack max 1.03
    worst slack min -0.54
    check_floorplan: 19 passed, 0 failed
    equiv: placed.v proven equal to the RTL
    SIGNOFF PARTIAL dubhe_sar (not signed off): 5 passed

The worst setup path, ``u_dma.u_txdone.fill[11]``, is in the done-ring
writer and has 1.03 ns to spare. The hold misses are the UTOPIA outputs
against the forwarded clock with ideal clocks, which the clock-tree stage
repairs with delay cells. The logic still gathers in the middle of the strip,
as in place-001.
