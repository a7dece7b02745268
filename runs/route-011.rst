route-011: release 1.3, a full run of rtl/ with the clock balance stage
=======================================================================

Release 1.3 is one full run of ``rtl/`` (commit e52d45b for the layout and views) in the fixed outline of
release 1.0, with every mend of the release in the sources. Its recording run (``make signoff-record`` on
commit 43b6d11 with that layout) gave ``SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels,
record``, and the project's clock report, utilization check, scan shift through all eight chains and both
four-state checks passed. ``make signoff`` from a clean checkout has not been run on it.

Cause
-----

The first full runs of the merged sources met setup and hold, but the project's clock report failed. A run
of the merged sources of release 1.2 gave 0.82 ns of clk_core skew at ss (limit 0.6). The same sources with the transmit done
mend, routed as route-011a (the flow of commit 6140674), gave the figures in the first column below:
clk_core skew 0.57 ns, and 0.70 ns between clk_core and clk_mem at the crossing registers:

.. code-block:: text

   tree core   18418 sinks  latency  2.67 to  3.24 ns  skew  0.57 (limit 0.6)  insertion  3.24 (limit 3.5)  pass
   crossing core-mem    5247 pairs (716 core to mem, 4531 mem to core), 4202 registers  skew 0.7041 ns (limit 0.6)
     u_seg_state.u_bank0.rd_valid$_DFF_PP0_/CLK at 3.4129 to u_seg_state.g_entry[6].entry_data_q[161]$_DFF_P_/CLK at 2.7088  FAIL

The tree builder sizes each cell from a straight-line fit of its Liberty tables at an input slew of
0.3 ns and from a wire length estimated from the cluster's span. Timed on the routed wires, the branches
below each cell of clk_core stood up to 0.1 to 0.17 ns apart at every level from the fourth up to the
leaves, and the eight levels added up. At the top, taps of 0.37 pF (edge 0.43 ns) sat beside taps of
0.18 pF, a ``clkinv_8`` at level 0 took 0.46 ns where its neighbours took 0.27, and clock gate copies of
one size drove between one and 24 registers. The builder's skew thus depends on the placement, which
is why the two runs gave 0.82 and 0.57 ns.

Fix
---

``flow/balance.tcl`` is a stage between the detailed route and the ECO (``make balance``). It extracts
the routed wires, times the clk_core and clk_mem trees at ss and resizes their cells from the leaves up
(``flow/clock_balance.tcl``): the branches below each cell go to the latency that leaves the widest miss
smallest, by a smaller or larger cell of their kind, and keep their mean where another target is as good
within 10 ps. Leaves keep 0.21 ns of edge at ss, the cells above 0.6 ns. Only the resized cells move
(328 here), and their 474 nets are routed again. The extraction of this stage and the sign-off's agreed
within 0.01 ns on the clk_core latencies of route-011a.

Two other tries were timed on route-011a and dropped. Bringing every branch to the latest one from the
root down, by smaller cells only, left 0.43 to 0.48 ns, because a gate copy that is already the smallest
cannot be slowed. Delay cells ahead of the early branches cost 0.3 s of timing update for each trial
insertion and ran past 20 minutes, and the smallest delay cell added 0.59 ns ahead of a level-0
inverter, far more than the gaps.

The first run of the stage left five hold misses at ff of up to 17 ps. The ECO stage had counted its
misses on timing without wires (the extraction reached the timer only through the SPEF that it wrote
for the repair), and it counted hold only below zero. It now times on its own extraction and counts and
repairs hold under 0.05 ns; it added 598 cells.

The first recording run, on commit e52d45b, passed every check but gatesim. All twelve runs on the
synthesized netlist failed at 293.8 ns with ``MISMATCH tx port 0: byte 90 outside a cell``: registers start
at random in that simulation, and tx_enb_n came up asserted before the first reset. The bench now judges the
transmit port from the first release of rst_n on (commit 43b6d11), and the recording run was made again.

Figures
-------

Sign-off's extraction, the project's clock report and the sign-off command's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-011a
     - route-011
     - Limit
   * - clk_core skew at ss, tt, ff
     - 0.57, 0.31, 0.22 ns
     - 0.38, 0.22, 0.16 ns
     - 0.6 ns
   * - clk_mem skew at ss
     - 0.42 ns
     - 0.26 ns
     - 0.6 ns
   * - clk_core to clk_mem at the crossings, ss (func, shift)
     - 0.70, 0.66 ns
     - 0.50, 0.45 ns
     - 0.6 ns
   * - clk_core to clk_line at the crossings, ss (func, shift)
     - 0.32, 0.29 ns
     - 0.31, 0.36 ns
     - 0.6 ns
   * - Insertion delay at ss (clk_mem)
     - 3.43 ns
     - 3.48 ns
     - 3.5 ns
   * - Setup at ss (func)
     - +1.243 ns
     - +1.209 ns
     - 0
   * - Hold (worst, ff)
     - +0.088 ns
     - +0.120 ns
     - 0
   * - Clock pin edge at tt
     - 127.8 ps
     - 137.5 ps
     - 150 ps

Sign-off report
---------------

Excerpt of the recording run's summary:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 176 s
   PASS  bench        16 of 16 items passed, 416 s
   PASS  electrical   19 of 19 items passed, 718 s
   PASS  slack        45 of 45 items passed, 721 s
   PASS  lvs          10 of 10 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 2092 s
   PASS  clocks       19 of 19 items passed, 2123 s
   PASS  ir           2 of 2 items passed, 2652 s
   PASS  gatesim      24 of 24 items passed, 3720 s
   PASS  mutants      2 of 2 items passed, 3940 s
   figures: bench_cell_gap_max_line_cycles=53 bench_state_writeback_max_core_cycles=5 bench_workload_cells_min_st
   SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record

Left open
---------

The clk_mem insertion delay at ss is 3.48 ns against 3.5 ns, the thinnest clock figure. The stage
balances clk_core and clk_mem only; clk_line (0.22 ns) and clk_mgmt (0.11 ns) are left as built. The
tree builder's model is unchanged, so the skew before the stage still varies with the placement.
One mutant of the prefetch-slot mend survives (``u_segmentation.age_timer[3]`` stuck at 0). 19 of 20 control
mutants are caught, above the bar of 70%, and the survivor has no better test yet.

.. image:: ../doc/images/route-011.png
   :width: 140
   :alt: routed dubhe_sar, release 1.3

.. image:: ../doc/images/clock-011.png
   :width: 140
   :alt: clock nets of route-011
