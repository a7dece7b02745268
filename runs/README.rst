Runs
====

Each run that decided something has a record beside this table. Figures come
from the reports of the run named in the first column. Setup and hold are at
ss_100C_1v60 with 5% derates and the setup uncertainty of the limits. A dash
marks a figure the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synth-001 <synth-001.rst>`_
     - 66b4ad4
     - synthesis
     - 0.02 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 52,759 cells, 3.547 mm2 with SRAMs
   * - `place-001 <place-001.rst>`_
     - 66b4ad4
     - detailed placement
     - 0.00 (worst +0.99)
     - 0.00
     - -0.37 (ideal clocks)
     - 0.097 placement, 24 edges at global route
     - \-
     - 60,464 cells, 48.37% of the core
   * - `place-002 <place-002.rst>`_
     - 9e6b910
     - detailed placement, equivalence
     - 0.00 (worst +1.03)
     - 0.00
     - -0.54 (ideal clocks)
     - 0.094 placement
     - \-
     - 54,083 cells, 48.54% of the core
   * - `cts-000 <cts-000.rst>`_
     - 66b4ad4
     - clock tree, stopped
     - \-
     - \-
     - -4.65
     - \-
     - \-
     - \-
   * - `route-002 <route-002.rst>`_
     - 66b4ad4
     - GDS, full sign-off
     - +0.45 (func, ss)
     - 0.00 (func)
     - -2.30 (shift, ss)
     - none after detailed route
     - 0
     - 49.7% placement check
   * - `route-006 <route-006.rst>`_
     - 01cb281
     - GDS, no sign-off run
     - +0.21 (flow)
     - 0.00
     - +0.10 (flow)
     - none after detailed route
     - 0 (router)
     - 48.14% final cells
   * - `cts-001 <cts-001.rst>`_
     - 7287bea, b0a1240
     - clock tree alone, seven trials
     - \-
     - \-
     - \-
     - \-
     - \-
     - insertion 4.2 to 6.4 ns at ss
   * - route-007 (in `route-008 <route-008.rst>`_)
     - between a5b1407 and a84d182
     - GDS, sign-off stopped after LVS
     - +0.18 (flow)
     - 0.00
     - -0.17 (shift, ff)
     - none after detailed route
     - 0 (router)
     - \-
   * - `route-008 <route-008.rst>`_
     - c7d0ed0
     - GDS, full sign-off, SIGNOFF PASS
     - +0.475 (func, ss)
     - 0.00
     - +0.075 (both modes, ff)
     - 290 edges at global route, none after
     - 0
     - 61,966 cells, 49.23% of the core
   * - `route-009 <route-009.rst>`_
     - 3cb39ba
     - GDS, full sign-off, SIGNOFF PASS
     - +0.639 (func, ss)
     - 0.00
     - +0.077 (func, ff)
     - 285 edges at global route, none after
     - 0
     - 61,186 cells, 49.07% of the core
   * - `place-003 <place-003.rst>`_
     - 96852c9
     - detailed placement, equivalence
     - 0.00 (worst +0.93)
     - 0.00
     - -0.28 (ideal clocks)
     - tightest spot 96% at global route
     - \-
     - 20 register bands, 28 clk_mem groups
   * - `cts-002 <cts-002.rst>`_
     - a41e30e, 1e0e9cf
     - clock tree, five designs, one routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - insertion 2.56 to 3.22 ns at ss (routed)
   * - `route-010 <route-010.rst>`_
     - bf58a9b
     - GDS, full sign-off from a clean checkout, SIGNOFF PASS
     - +1.069 (func, ss)
     - 0.00
     - +0.087 (shift, ff)
     - 2,564 edges at global route, none after
     - 0
     - 59,832 cells, 49.47% of the core
   * - `eco-001 <eco-001.rst>`_
     - 26fdbb8
     - ECO to GDS on route-010, sign-off without the release bars, FAIL
     - -13.96 (func, ss, new logic)
     - \-
     - \-
     - 2,268 tracks (run 2), none in run 3
     - 0
     - 930 cells added, none moved
   * - `eco-002 <eco-002.rst>`_
     - 0bb3b00
     - ECO to GDS, sign-off of runs 9 and 10 in parts
     - -0.012 (run 9), +0.664 (run 10, func, ss)
     - \-
     - \-
     - none
     - 0
     - 982 cells added (run 10), none moved
   * - `eco-003 <eco-003.rst>`_
     - 0bb3b00, c60f839
     - release 1.1 from a clean checkout, SIGNOFF PASS at the release bars for 1.0 and 1.1
     - +0.664 (func, ss)
     - 0.00
     - +0.087 (shift, ff)
     - none
     - 0
     - 60,814 cells (982 added), 49.60% of the core
   * - `eco-004 <eco-004.rst>`_
     - 5e5742a
     - release 1.2 as a metal-only ECO on 1.1, SIGNOFF OPEN (electrical, 5 nets), crossing 0.601 ns in shift
     - +0.403 (func, ss)
     - 0.00
     - +0.087 (shift, ff)
     - none
     - 0
     - 60,814 cells, none added or moved, 58 spares rewired
   * - `eco-005 <eco-005.rst>`_
     - 7ce9d32
     - release 1.2 rebuilt among held wires, SIGNOFF PASS (recording run, and all three releases with --release from a clean checkout), crossing 0.5967 ns in shift
     - +0.173 (func, ss)
     - 0.00
     - +0.087 (shift, ff)
     - none
     - 0
     - 60,814 cells, none added or moved, 49 spares rewired
   * - `eco-006 <eco-006.rst>`_
     - 92a88f7, f964695
     - release 1.2 with two tracks kept clear beside the clock nets above the leaves, SIGNOFF PASS (recording run, and all three releases with --release on a clean checkout's build, release 1.1 in a run of its own after an out-of-memory kill), crossing 0.5929 ns in shift, 0.11 ps above release 1.1 at 0.4028 ns in func
     - +0.179 (func, ss)
     - 0.00
     - +0.087 (shift, ff)
     - none
     - 0
     - 60,814 cells, none added or moved, 49 spares rewired
   * - `route-011 <route-011.rst>`_ (route-011a)
     - 6140674
     - full run of rtl/ for release 1.3 before the clock balance stage, clock report fails (clk_core to clk_mem at the crossings 0.70 ns at ss)
     - +1.243 (func, ss)
     - 0.00
     - +0.088 (func, ff)
     - none
     - 0
     - 47,679 synthesized cells
   * - `route-011 <route-011.rst>`_
     - e52d45b
     - release 1.3's first layout, full run with the clock balance stage, SIGNOFF PASS (recording run, 31 passed); superseded by route-012
     - +1.209 (func, ss)
     - 0.00
     - +0.120 (shift, ff)
     - none
     - 0
     - 61,520 cells, 49.57% of the core
   * - `route-012 <route-012.rst>`_ (route-012a)
     - 5925583
     - full run of rtl/ with three prefetch slots per port, clock report fails (clk_core insertion 3.63 ns, clk_core to clk_line at the crossings 0.87 ns at ss)
     - +1.149 (func, ss)
     - 0.00
     - +0.085 (func, ff)
     - none
     - 0
     - 50,126 synthesized cells
   * - `route-012 <route-012.rst>`_
     - 9b69885
     - release 1.3, full run with the balance stage's latency bound, SIGNOFF PASS (recording run); superseded by route-013
     - +1.150 (func, ss)
     - 0.00
     - +0.095 (shift, ff)
     - none
     - 0
     - 63,250 cells, 50.06% of the core
   * - `route-013 <route-013.rst>`_ (first recording run)
     - e8a54c9
     - release 1.3, full run with one descriptor read per PDU above interval 2, SIGNOFF FAIL on rtl (u_segmentation.hit_long, its slot counters unpaired)
     - +0.797 (func, ss)
     - 0.00
     - +0.094 (shift, ff)
     - none
     - 0
     - 50,273 synthesized cells
   * - `route-013 <route-013.rst>`_
     - d961754
     - release 1.3, the same layout with the slot counters under [[retimed]], SIGNOFF PASS (recording run, 31 passed)
     - +0.797 (func, ss)
     - 0.00
     - +0.094 (shift, ff)
     - none
     - 0
     - 63,831 cells, 49.99% of the core
   * - `route-013 <route-013.rst>`_ (release run)
     - addf976
     - release 1.3, ``make signoff`` from a clean checkout, layout equal to the released sums, SIGNOFF PASS with --release (31 passed) and the project's scripts pass
     - +0.797 (func, ss)
     - 0.00
     - +0.094 (shift, ff)
     - none
     - 0
     - 63,831 cells, 49.99% of the core
   * - `route-014 <route-014.rst>`_
     - 050f9d4
     - release 1.3, full run with the transmit prefetch read once per PDU, the waiting set per port and the rows filling the die's margins, SIGNOFF PASS (recording run, 31 passed), the project's scripts pass; route-013 superseded
     - +0.580 (func, ss)
     - 0.00
     - +0.103 (func and shift, ff)
     - none (2,979 tracks over the adjusted capacity, all edges with free tracks)
     - 0
     - 64,354 cells, 50.21% of the core with taps
   * - `route-015 <route-015.rst>`_
     - d4eec6d
     - release 1.3, full run with the waiting flag held until the set is empty and ring entries kept off the pass engine; 30 of 31 sign-off checks pass (rtl passes alone after 9b54c96), the project's clock report fails (clk_core skew 0.62 ns, insertion 3.55 ns at ss); not signed off
     - +1.204 (func, ss)
     - 0.00
     - +0.114 (func, ff)
     - none (5,308 tracks over the adjusted capacity, no edge short of tracks)
     - 0
     - 63,482 cells, 50.14% of the core with taps
   * - `route-016 <route-016.rst>`_
     - 1c1d284
     - release 1.3, route-015's placement and route with the clock balance stage on the sign-off's extraction rules and the earliest target, SIGNOFF PASS (recording run, 31 passed), the project's scripts pass; route-015 superseded
     - +1.204 (func, ss)
     - 0.00
     - +0.115 (func and shift, ff)
     - none (5,308 tracks over the adjusted capacity, no edge short of tracks)
     - 0
     - 63,433 cells, 50.16% of the core with taps
