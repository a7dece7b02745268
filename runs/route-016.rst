route-016: release 1.3 with the clock balance stage held to the sign-off's extraction and the earliest target
=============================================================================================================

Release 1.3 is laid out again from ``rtl/`` (commit 1c1d284 for the layout and views), on the RTL, synthesis,
placement and route of route-015, with the clock balance stage of commit 55e854a. Its recording run
(``make signoff-record`` on commit 1c1d284) gave ``SIGNOFF PASS dubhe_sar: 31 passed; not applicable:
frozen, levels, record``, and the project's clock report, utilization check, scan shift through all eight chains
and both four-state checks passed on it. route-015's layout is superseded.

Cause
-----

route-015 met every sign-off check but missed the project's clock report at ss: clk_core skew 0.62 ns and
insertion delay 3.55 ns, clk_mem insertion delay 3.53 ns, against 0.6 and 3.5 ns (runs/route-015). The balance
stage had timed the trees with the platform's extraction rules, which read up to 0.06 ns less than the PDK's
max rules that the views and the sign-off use at ss, and it let each family's target lie up to 20 ps past its
latest branch, choosing the target nearest the family's mean. Over eight levels that carried the latest
``clk_core`` sink from about 3.45 to 3.55 ns.

Fix
---

Commit 55e854a times the stage on the PDK's max rules, takes no target past a family's latest branch, and
takes the earliest of the targets within 10 ps of the smallest widest miss. The layout keeps route-015's
synthesis, placement, tree and route, so only the balance stage and the stages after it changed.

.. list-table:: Project's clock report at ss, sign-off's extraction
   :header-rows: 1

   * - Figure
     - route-015
     - route-016
     - Limit
   * - clk_core latency, skew
     - 2.94 to 3.55 ns, 0.62 ns
     - 2.94 to 3.49 ns, 0.55 ns
     - 0.6 ns skew, 3.5 ns insertion
   * - clk_mem latency, skew
     - 3.22 to 3.53 ns, 0.31 ns
     - 3.04 to 3.42 ns, 0.38 ns
     - 0.6 ns skew, 3.5 ns insertion
   * - clk_core to clk_mem and clk_line at the crossings (func, shift)
     - 0.43 and 0.27, 0.40 and 0.31 ns
     - 0.42 and 0.33, 0.42 and 0.35 ns
     - 0.6 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-015
     - route-016
     - Limit
   * - Setup at ss (func, shift)
     - +1.204, +3.159 ns
     - +1.204, +3.148 ns
     - 0
   * - Hold (worst, ff)
     - +0.114 ns
     - +0.115 ns
     - 0
   * - Synthesized cells, area with macros
     - 48,888, 45.41% of 7.710 mm2
     - 48,888, 45.41% of 7.710 mm2
     - 45% within 0.5
   * - Placed cells besides fill, decap and taps
     - 63,482
     - 63,433
     - \-
   * - Static IR drop (VSS)
     - 0.16% (2.86 mV)
     - 0.16% (2.86 mV)
     - 3%
   * - Bench: gap, write-back, quietest stream
     - 53, 5, 125
     - 53, 5, 125
     - 53, 8, 100

The balance stage resized 334 cells (277 on clk_core, 57 on clk_mem) and routed 508 nets again. On its own
extraction it read clk_core at 2.82 to 3.52 ns before and 3.05 to 3.59 ns after, as late arrivals with the 5%
derate, where the clock report takes the mean of the early and late arrivals. Detailed routing ended with no
violation, and the worst slew at ss stayed 1.068 ns against 1.5. The latest clk_core sink, at 3.49 ns, is
0.01 ns under the insertion limit.

Sign-off report
---------------

Excerpt of the recording run's summary:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 610 s
   PASS  slack        45 of 45 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  bench        16 of 16 items passed, 1826 s
   PASS  rtl          7 of 7 items passed, 2424 s
         note: not a full proof: 21 of 63094 compare points rest on 20000 random cycles (u_reassembly.decoded_residue[1], ...
   PASS  ir           2 of 2 items passed, 2477 s
   PASS  gatesim      24 of 24 items passed, 4359 s
   PASS  mutants      2 of 2 items passed, 4407 s
   PASS  faults       6 of 6 items passed, 212 s
   SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record

Line and branch coverage by the bench were 99.2% and 97.7%. The mutant draw caught 30 of 30 mutants, 29 by the
bench alone, and 20 of 20 control mutants. The six planted faults were caught by the bench.

Left open
---------

The latest clk_core sink is 0.01 ns under the insertion limit at ss, so a placement that moves it can miss
again; a tree with fewer or faster stages would give margin and was not found. ``make signoff`` was not run
on a clean checkout of this layout, so its rebuild against ``releases/sha256sums`` is unchecked. The final
netlist's equivalence was not run (``make equiv`` proved route-015's placed netlist, whose placement route-016
keeps). At ``CACHE_ENTRIES`` 8 the pass engine is about 75% busy in the crowded cases (runs/route-015).

.. image:: ../doc/images/route-016.png
   :width: 140
   :alt: routed dubhe_sar, release 1.3, route-016

.. image:: ../doc/images/clock-016.png
   :width: 140
   :alt: clock nets of route-016
