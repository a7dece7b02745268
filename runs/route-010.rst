route-010: every clock target met, full sign-off passes
=======================================================

``make signoff`` ran on a clean checkout of commit bf58a9b with an empty build
folder and eight threads, and ended with exit status 0 after 70 minutes: the
sign-off command gave ``SIGNOFF PASS dubhe_sar: 30 passed; not applicable:
frozen, levels, faults, record``, and the clock report, the utilization check,
the scan shift simulation and both four-state checks passed. Its figures are in
runs/signoff.csv. The views that ``make views`` built equal the committed ones
(``rebuilt``, 6 of 6), so the layout builds the same from the committed files.
A second clean build, of commit 346c657 (release 1.0), ended the same way in
68 minutes with a byte-identical final DEF and the same figures.

What changed since route-009
----------------------------

* Clock trees from the budget of doc/floorplan.rst (runs/cts-002): gate copies as
  leaves, inverter levels, a root buffer and a feed stage at the clk_core pin, the
  clk_mem column tree on double-width trunk wires, the clk_mgmt select beside its
  registers. The clock generator's cells follow the budget (commit 4fa4df7).
* Wrapper registers in bands at the channel ends and chains ending on flops with
  reset (runs/place-003).
* The shaper's reset sweep waits for the memory domain (commit 2cfb55a).
* Hold misses are classed ahead of each repair, and an ECO stage repairs what the
  detailed route leaves, on extracted parasitics.

Clock trees
-----------

From ``make clock-report`` on the sign-off's extracted parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core
     - mem
     - line
     - mgmt
     - Crossings core-mem, core-line
   * - func, ss
     - 2.73 to 3.20
     - 2.91 to 3.36
     - 2.47 to 2.93
     - 2.38 to 2.52
     - 0.59, 0.57
   * - func, tt
     - 1.54 to 1.81
     - 1.62 to 1.89
     - 1.33 to 1.59
     - 1.31 to 1.43
     - 0.32, 0.39
   * - func, ff
     - 1.06 to 1.23
     - 1.11 to 1.29
     - 0.88 to 1.06
     - 0.87 to 0.96
     - 0.22, 0.29
   * - shift, ss
     - 2.73 to 3.20
     - 2.87 to 3.32
     - 2.44 to 2.90
     - 2.14 to 2.29
     - 0.55, 0.60
   * - shift, tt
     - 1.54 to 1.81
     - 1.64 to 1.90
     - 1.35 to 1.62
     - 1.18 to 1.30
     - 0.34, 0.36
   * - shift, ff
     - 1.06 to 1.23
     - 1.14 to 1.32
     - 0.91 to 1.09
     - 0.78 to 0.87
     - 0.25, 0.26

Skew stays within 0.47 ns in every tree and insertion delay within 3.36 ns. The
crossings at ss are the thin margin of the design: 0.59 ns core-mem in func and
0.60 ns core-line in shift against 0.6 ns. The latest clk_mem sink, against the
budget (Liberty at ss, late derate in the measured column):

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - route-010
   * - Pin and root buffer
     - 0.45
     - 0.41
   * - Divider, select
     - 1.20
     - 1.15
   * - Across the strip, spine, tap
     - 1.55
     - 1.65, wires 0.23 of it
   * - Leaf
     - 0.16
     - 0.32
   * - Latest sink (mean of early and late)
     - 3.36
     - 3.36

The edge at every clock pin is 129.5 ps at most at tt against 150 ps, and the
mean arrival at the port registers is 2.97 ns (clk_core), 3.25 ns (clk_mem),
2.78 ns (clk_line) and 2.46 ns (clk_mgmt) at ss.

Hold repair
-----------

``flow/hold_classes.tcl``, ahead of the repair after the tree:

.. list-table::
   :header-rows: 1

   * - Scene
     - Misses
     - Largest classes
   * - func, ss
     - 23
     - 21 UTOPIA outputs (2 ns hold after ``utp_clk``, -1.56 ns)
   * - func, ff
     - 117
     - 59 AXI inputs (hold 0 against the clock's arrival), 22 UTOPIA outputs,
       34 clk_line to clk_core crossings and scan neighbours (-0.11 ns)
   * - shift, ss
     - 22
     - 20 clk_mgmt to clk_core (-0.11 ns)
   * - shift, ff
     - 123
     - 59 inputs, 44 clk_mgmt to clk_core (-0.23 ns), 11 clk_line to clk_core

.. list-table:: Hold buffers
   :header-rows: 1

   * - Repair
     - route-009
     - route-010
   * - After the tree
     - 1,611
     - 484
   * - After global route
     - 3,079
     - 700
   * - ECO after detailed route
     - \-
     - 120
   * - Total
     - 4,690
     - 1,304

The crossings between clk_core and clk_mem no longer need repair. The inputs and
the UTOPIA outputs are hold budgets of the interfaces and take delay cells by
design. The clk_mgmt registers shift 0.4 to 0.6 ns before clk_core's, because
the relay chain that brings clk_core to the clk_mgmt select in shift mode is
shorter than the clk_core tree. Balancing that chain or a lockup latch where
chain 7 enters and leaves the clk_mgmt flops would remove this class, and was
not done. Scan chains are still ordered by location, not by tree leaf.

The ECO stage found 0, 13, 11 and 22 hold misses by scene on the rule-based
extraction of the routed database (none of setup, slew, capacitance or
antennas), inserted 120 hold buffers and rerouted incrementally; the finish and
sign-off read its database.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-009
     - route-010
   * - Worst setup slack, func ss / shift ss
     - +0.639 / -
     - +1.069 / +1.484 ns
   * - Worst hold slack, func ff / shift ff
     - +0.077 / +0.096 ns
     - +0.093 / +0.087 ns
   * - Static IR drop, VDD / VSS
     - 0.17%
     - 0.15% / 0.16% (2.70 / 2.86 mV)
   * - Power on the workload, tt
     - 108 mW
     - 119.3 mW (clock 26.5 mW, macros 72.3 mW)
   * - Placed cells, utilization with taps
     - 61,186, 49.07%
     - 59,832, 49.47%
   * - Die
     - 1491.28 x 5199.48 um
     - 1490.94 x 5198.29 um (7.750 mm2)
   * - Coverage, lines / branches
     - 98.4 / 96.8%
     - 98.4 / 96.9%
   * - Mutants caught, all / control
     - 90 / 90%
     - 100 / 100% (96.7 / 95.0% by the bench alone)

DRC, LVS, antennas and routing are clean. The outline follows the synthesized
area at 45% (45.04%, aspect 3.499), which the RTL changes moved by 0.3 um in
width and 1.2 um in height; the die stays under the specification's goal of
7,760,000 um2. Global routing reached 24.7% of the capacity with 2,564 overflow
edges on its first routes (tightest spot 104% at (1270, 2815) um) and none after;
the detailed route ended with no violation.

.. image:: ../doc/images/route-010.png
   :width: 140
   :alt: routed dubhe_sar of route-010

.. image:: ../doc/images/clock-010.png
   :width: 140
   :alt: clock nets of route-010

.. image:: ../doc/images/congestion-010.png
   :width: 140
   :alt: global-route congestion of route-010

Not checked
-----------

* SRAM paths are timed on the typical view at every corner, with double derate;
  the SRAMs are black boxes in DRC and LVS, and no density check runs.
* 21 of 59,419 compare points of the rtl check rest on 20,000 random cycles.
* The equivalence job of CI takes the RTL's X values as free choices.
* The clock gate checker runs in an extra bench, which the sign-off command does not
  count at a release; the bench alone catches 96.7% of all mutants and 95.0% of
  those in control logic.
