route-015: release 1.3 with the waiting flag held until the set is empty and ring entries kept off the pass engine
===================================================================================================================

Release 1.3 is laid out again from ``rtl/`` in one full run (commit d4eec6d for the layout and views), in the die
and core of route-014. Its recording run (``make signoff-record`` on commit d4eec6d) gave ``SIGNOFF FAIL
dubhe_sar (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, record``. The rtl check
then passed alone on the same layout with one more ``[[retimed]]`` entry (commit 9b54c96). The project's
utilization check, scan shift through all eight chains, both four-state checks and ``make equiv`` passed, but
its clock report failed at ss, so the layout is not signed off. route-016 keeps its synthesis, placement and
route and mends the clock trees.

Cause
-----

route-014 left two faults in the segmentation unit, both shown by new bench cases (commit a7f6648).

* A newcomer behind three holders at interval 1 never had its descriptor read. ``wanted_empty`` was a copy of
  ``wanted == 0`` one cycle old, so the waiting flag that a pass set for the first connection put into an empty
  set was cleared again in the next cycle. No later pass set it, so no holder gave its slot back. tx_share's
  new case ``share_busy_holders`` failed on every seed at both cache sizes:

  .. code-block:: text

     MISMATCH tx_share: connection 41 (priority 0, port 0) sent no cell in 3186 line cycles after its request,
     behind three holders at interval 1 on port 0                                  (CACHE_ENTRIES 8, seed 1)

* With 48 connections on port 0 against 96 or 191 on port 1, one PDU queued each, port 0 fell short at
  ``CACHE_ENTRIES`` 8. Request entries were read from the ring in order, one pass each, and a pass for a
  connection whose port had no free slot could only put it into the waiting set. While those passes ran,
  port 0's slots stood free, and its reads started late by more than the 4 us read latency could absorb:

  .. code-block:: text

     48 connections of port 0 on 0 to 47 and 191 of port 1 on 64 to 254 at interval 4 with one pdu queued
     over 115 cell times: port 0 101 cells longest gap 412, port 1 115 cells longest gap 53  (size 8, seed 1)

Fix
---

Commit 88ba495 makes three changes:

* The waiting flag of a port is cleared only while the set is empty (``wanted == 0``), on every path that
  sets it.
* A request entry is first looked up in the prefetch slots, in one cycle (state ``P_RING``). The entry of a
  connection that holds a slot takes a pass as before, and any other goes into the waiting set without a pass.
  The search of the set sets a port's waiting flag when it passes over a connection of that port for want of
  a free slot. Holding the ring while no slot of either port is free is no longer needed, and is gone.
* The state store issues the fill read at the same memory edge as the first word of a dirty victim's write,
  on the macros' separate read port, where it waited for the write before. A pass that misses now takes about
  18 core cycles instead of about 21.

A monitor of the pass engine (outside the repository) counted one window of 115 cell times at
``CACHE_ENTRIES`` 8, seed 1:

.. list-table:: Pass engine, crowded cases at interval 4, one PDU queued, CACHE_ENTRIES 8, seed 1
   :header-rows: 1

   * - Figure
     - route-014's RTL, 96 on port 1
     - route-015's RTL, 96 on port 1
     - route-014's RTL, 191 on port 1
     - route-015's RTL, 191 on port 1
   * - Engine busy
     - 89.7%
     - 74.5%
     - 90.1%
     - 77.6%
   * - Core cycles from the state request to the first execute cycle
     - 16.3 to 19.0
     - 14.8 to 14.9
     - 13.9 to 19.0
     - 14.7 to 14.9
   * - Request passes, and those that only put the connection into the set
     - 360, 84
     - 304, 0
     - 340, 121
     - 323, 0

The busy share includes the parks of PDUs that join the backlog, since the host offers more than the line rate.
The synthesized area fell to 3,500,937 um2 (3,504,825 in route-014), because the set's write port is shared
by the ring and the passes. The protocol models follow the store's change (``make model``: no error in any of
the four).

.. list-table:: Port 0 in the new cases, cells in 115 cell times and longest gap in line cycles (port 1 always 115, 53)
   :header-rows: 1

   * - Case
     - route-014's RTL, CACHE_ENTRIES 8, seeds 1 to 3
     - route-015's RTL, seeds 1 to 9, sizes 8 and 20
   * - 48 against 96 at interval 4
     - 113 to 114, gaps 101 to 147
     - 115, 53
   * - 48 against 191 at interval 4
     - 98 to 101, gaps 412 to 464 (size 20 passed)
     - 115, 53
   * - 48 against 96 at interval 1
     - 113 to 114, gaps 95 to 166
     - 115, 53
   * - 48 against 96 at interval 8
     - 113 to 114, gaps 97 to 101
     - 115, 53
   * - Newcomer behind three holders at interval 1 (tx_share)
     - no cell in 60 cell times, both sizes
     - cell after 1,961 to 2,280 line cycles (37 to 43 cell times; bound 50)

Every earlier case of ``tx_rate`` and ``tx_share`` still passes, with every connection within its peak rate.
A trial with port 1's 191 connections numbered 0 to 190 and port 0's 48 from 200 sent no cell on port 0 in the
case's first 100 us, on both RTLs: the host posts request entries by connection number, and at 4 us of read
latency the ring reader brings about two entries a microsecond, so port 0's first entry is read after about
95 us. With the start-up bound raised to 300 us in the trial, both ports then sent 115 cells with gaps of 53 on
seeds 1 to 3 at both sizes. The bench holds no such case.

A run of ``tx_share`` at seed 1 also showed a fault of the PHY model: a reset that fell in the same time step as
a start of cell left a one-byte cell open through the reset (commit a282645).

Figures
-------

Sign-off's extraction and the project's clock report at ss (the sign-off command's figures for setup and
hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-014
     - route-015
     - Limit
   * - clk_core skew at ss, tt, ff
     - 0.42, 0.22, 0.15 ns
     - 0.62, 0.33, 0.22 ns
     - 0.6 ns
   * - clk_core to clk_mem at the crossings, ss (func, shift)
     - 0.50, 0.42 ns
     - 0.43, 0.40 ns
     - 0.6 ns
   * - clk_core to clk_line at the crossings, ss (func, shift)
     - 0.44, 0.49 ns
     - 0.27, 0.31 ns
     - 0.6 ns
   * - Insertion delay at ss
     - 3.46 ns (clk_mem)
     - 3.55 ns (clk_core), 3.53 ns (clk_mem)
     - 3.5 ns
   * - Setup at ss (func, shift)
     - +0.580, +0.901 ns
     - +1.204, +3.159 ns
     - 0
   * - Hold (worst, ff)
     - +0.103 ns
     - +0.114 ns
     - 0
   * - Synthesized cells, area with macros
     - 50,120, 45.46% of 7.710 mm2
     - 48,888, 45.41% of 7.710 mm2
     - 45% within 0.5
   * - Placed cells besides fill, decap and taps
     - 64,354
     - 63,482
     - \-
   * - Bench: gap, write-back, quietest stream
     - 53, 5, 125
     - 53, 5, 125
     - 53, 8, 100

The worst setup path in func mode runs from the receive done ring's base register to its address adder
(+1.204 ns), and in shift mode the worst check is the recovery of ``mgmt_rst_n`` at the register port's read
data (+3.159 ns). Global routing left 5,308 tracks over the adjusted capacity on 4,903 edges, none short of
tracks, and detailed routing ended with no violation. Static IR drop was 0.16% (2.86 mV) on VSS. The scan
shift took 13,039 cycles through eight chains.

The clock report at ss:

.. code-block:: text

   tree core   19494 sinks  latency  2.94 to  3.55 ns  skew  0.62 (limit 0.6)  insertion  3.55 (limit 3.5)  FAIL
   tree mem      899 sinks  latency  3.22 to  3.53 ns  skew  0.31 (limit 0.6)  insertion  3.53 (limit 3.5)  FAIL

The latest clk_core sink lies below two inverters that the balance stage had made smaller (clkinv_4 at 0.142
pF, 0.47 ns, and clkinv_8 at 0.254 pF, 0.56 ns), and the latest clk_mem sink below a clkinv_16 that drives
0.523 pF (0.68 ns). The balance stage timed the trees on the platform's extraction rules and saw 2.96 to 3.51 ns
on clk_core and 3.13 to 3.47 ns on clk_mem, where the PDK's max rules, which the views and the sign-off use,
give 0.04 to 0.06 ns more. Three trials that were not kept, each timed with the PDK's max rules at ss:

* the balance stage on those rules, taking the earliest target of each family and none later than its latest
  branch: clk_core 3.05 to 3.59 ns and clk_mem 3.16 to 3.58 ns after the stage, from 2.82 to 3.52 and 3.12 to
  3.61 ns before it, so the trees as built are already at the limit;
* a further step that grows cells above the latest sinks one size at a time: clk_core's latest fell only from
  3.66 to 3.64 ns, since nearly every cell on those paths above the leaves is a clkinv_16 already;
* the tree builder's branch load raised from 0.35 to 0.5 and 0.7 pF, which cut clk_core from 6 to 5 and 4
  levels: the latest sink came at 3.51 and 3.73 ns before the balance stage, against 3.40 ns with 0.35 pF on the
  same placement (platform rules).

Sign-off report
---------------

Excerpt of the recording run's summary:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1363 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  slack        45 of 45 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  gatesim      24 of 24 items passed, 4439 s
   FAIL  rtl          5 of 6 items passed, 4521 s
         fail registers: 466 of 21117 registers' next states differ from the RTL: u_segmentation.g_slot[4].g_entry[0].even_q[0], ...
         note: 6 registers of the RTL have no partner: u_segmentation.slot_head[2], u_segmentation.slot_starts[5], ...
         note: 6 registers of the final netlist have no partner: u_segmentation.slot_head[4][0], u_segmentation.slot_head[4][1], ...
   PASS  mutants      2 of 2 items passed, 4572 s
   PASS  faults       6 of 6 items passed, 230 s
   SIGNOFF FAIL dubhe_sar (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, record

The rtl check's reading of the RTL names slot 4's head index as ``slot_head[2]`` and ``[3]``, as it already did
for the slot's start counter (``[[retimed]]`` since route-013), so slot 4's descriptor entries found no proof.
With ``u_segmentation.slot_head*`` listed too (commit 9b54c96), the rtl check alone on the same layout gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 341 s
         note: not a full proof: 21 of 63094 compare points rest on 20000 random cycles (u_reassembly.decoded_residue[1], ...

``make equiv`` proved the placed netlist equal to the RTL. Line and branch coverage by the bench were 99.2% and
97.7%. The mutant draw caught 30 of 30 mutants, 29 by the bench alone, and 20 of 20 control mutants. The six
planted faults were caught by the bench.

Left open
---------

The clock report's misses stand in ``signoff/pending``: the trees as built leave no room under the insertion
limit at ss, and a mend needs a tree with fewer or faster stages, which was not found in this run. The layout
passed every other check. At ``CACHE_ENTRIES`` 8 the pass engine is still about 75% busy in the crowded cases.
The bench holds no case in which the crowded port's request entries are posted ahead of the other port's, and
in that trial the ring reader, not the pass engine, set port 0's first cell. The final netlist's equivalence
was not run.

.. image:: ../doc/images/route-015.png
   :width: 140
   :alt: routed dubhe_sar, release 1.3, route-015

.. image:: ../doc/images/clock-015.png
   :width: 140
   :alt: clock nets of route-015
