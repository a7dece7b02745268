cts-002: clock trees from a budget
==================================

route-009 met every skew target, but its trees reached the sinks 4.50 to 5.47 ns
after the pins at ss against 3.5 ns. The stock builder took clk_core through 10
to 13 buffers and delayed the divided trees to match, a delay cell sat at the
clk_core root and two behind the clk_line select, and clock gates loaded like
leaf buffers arrived 0.2 to 0.7 ns late. The trees are now built from a budget
(doc/floorplan.rst, Budget) by ``flow/clock_build.tcl``, and the stock builder
only keeps them. Each attempt below was judged on the placed database with
``scripts/clock_report.tcl`` before any routing.

Attempts
--------

All figures are the latest sink of each tree at ss in func mode, ns.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Design
     - core
     - mem
     - line
     - mgmt
     - Crossings core-mem, core-line
   * - route-009
     - stock builder, skew bounded at 0.4 ns, root delay cells
     - 5.27
     - 5.31
     - 5.07
     - 4.85
     - 0.47, 0.22
   * - a
     - gate copies as leaves, inverter levels by location, every tree from its select
     - 3.28
     - 4.74
     - 3.33
     - 4.36
     - 1.89, 0.47
   * - b
     - a, with the clk_mem column tree and the clk_mgmt select beside its registers
     - 3.66
     - 3.52
     - 2.95
     - 2.78
     - 0.44, 0.69
   * - c
     - b, with leaf and level cells sized to a common delay, port buffers in the clock generator's region
     - 3.18
     - 3.45
     - 3.29
     - 3.23
     - 0.70, 0.59
   * - d
     - c on the placement of runs/place-003 (wrapper registers in bands)
     - 3.15
     - 3.43
     - 3.01
     - 2.93
     - 0.52, 0.32
   * - e
     - d routed, with extracted parasitics
     - 2.96
     - 3.22
     - 2.86
     - 2.56
     - 0.61, 0.22
   * - f
     - e with a root buffer and a feed stage at the clk_core pin, gate copies of
       0.035 pF at most, clk0 leaves at their pins (route-010, sign-off parasitics)
     - 3.20
     - 3.36
     - 2.93
     - 2.52
     - 0.59, 0.57

Attempts a to c ran on the placement of route-009 with the wrapper registers
moved beside their macros by a scratch script, since the bands of runs/place-003
did not exist yet; d and e are flow runs. Placement parasitics served a to d.

Causes and fixes
----------------

* In a, a tree of inverters over 147 leaf cells spread along the column took six
  levels after the select, because every level only halved the count. The column
  tree of b drives the 0.75 mm across the strip and each half of the spine with
  one inverter each, and reaches clk_mem's sinks in four inversions: 4.74 to
  3.52 ns.
* clk_mgmt ran from its pin on the south edge to the select beside clk_core and
  back to its registers, 3.3 mm of relays (4.36 ns). The select now stands among
  its registers, and in shift mode a relay chain of its own brings clk_core to
  it: 2.78 ns in func, 2.79 ns in shift.
* In b, legalization pushed the port buffers up to 150 µm from the clk_core pin,
  whose wire then slowed the dividers by 0.3 ns (pin arrival 0.52 ns). They now
  join the clock generator's region (0.20 ns).
* Clusters of one or two registers on a leaf buffer arrived 0.3 ns before the
  gate copies. Leaf cells now take the size whose delay comes closest to the
  median gate copy, with two delay buffers for the smallest clusters, and each
  inverter level is sized to the delay of its most loaded cell: core skew 0.78 to
  0.43 ns at placement.
* In e the divider ran 0.14 ns behind the matched delay, so clk_mem reached the
  crossings later in func than in shift, and core-mem crossed 0.61 ns. The
  dividers take the strongest flop of their kind.
* The first clean build of this design (commit 94c5757) failed three sign-off
  checks: the dividers hung on the clk_core pin with no tree cell between, 559
  clock pins had edges over 150 ps at tt (behind ``sdlclkp_2`` gate copies, the
  clk0 leaves that drove 0.7 mm, and the dividers behind the pin's driving cell),
  and the clk_mgmt select's ``test_mode`` input slewed 1.95 ns across 2.6 mm. In
  f a root buffer drives the dividers, the matched delay and a feed buffer for
  the clk_core branches, the gate copies are ``sdlclkp_4`` only, the clk0 leaves
  stand at their pins, and a buffer chain carries ``test_mode``. The feed buffer
  also brought core-mem from 0.73 back to 0.56 ns at placement, since the root
  buffer had delayed the divided trees alone.

Hold repair
-----------

``flow/hold_classes.tcl`` counts the hold misses ahead of each repair by scene,
class and trees. Ahead of the repair after the tree in e:

.. list-table::
   :header-rows: 1

   * - Scene
     - Misses
     - Classes
   * - func, ss
     - 23
     - crossings clk_core to clk_mem, ports
   * - func, ff
     - 72
     - crossings, scan neighbours between trees, ports
   * - shift, ss
     - 1
     - port
   * - shift, ff
     - 80
     - crossings, scan neighbours between trees, ports

The repairs added 341 hold buffers after the tree and 561 after global route,
against 1,611 and 3,079 in route-009. Extracted after detailed routing, clk_mem
still reached the crossings up to 0.15 ns later than the global route's estimate
gave, and the ECO stage repaired 125 to 349 hold misses by scene with 1,373
cells. The UTOPIA outputs need 2 ns of hold after the forwarded clock, which
takes delay cells on their paths by design.
