route-012: release 1.3 with three prefetch slots per port
========================================================

Release 1.3 is laid out again from ``rtl/`` in one full run (commit 9b69885 for the layout and views) in
the fixed outline of release 1.0. Its recording run (``make signoff-record`` on commit 9b69885) gave
``SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record``, and the project's clock
report, utilization check, scan shift through all eight chains and both four-state checks passed.
route-011's layout, with two prefetch slots per port, is superseded.

Cause
-----

Two transmit faults of the prefetch slots remained in route-011's netlist. A slot taken from its holder
without a pass was recorded against the slot, and the record closed only at the holder's next pass, one
peak interval later. While it was open the slot could not be taken again, so a newcomer on port 0 behind
four connections at interval 511 waited about 500 cell times. And a connection gave its slot back at every
pass while another waited whenever its peak interval was above 1, so three or more connections per port at
interval 2 read their descriptors again for each PDU. The bench case ``tx_share`` gave, on route-011's RTL:

.. code-block:: text

   MISMATCH tx_share: connection 40 (priority 0, port 0) sent no cell in 2123 line cycles after its request,
     with four slow connections holding the places of port 0 (requested one at a time)
   3 connections per port at interval 2 over 115 cell times: port 0 112 cells longest gap 96, port 1 114 cells longest gap 97
   8 connections per port at interval 2 over 115 cell times: port 0 86 cells longest gap 126, port 1 87 cells longest gap 122

Fix
---

The taken holder now goes into the waiting set, and the pass that takes it from there sets its pending
flag, or reads again if it has gone idle, so no record holds the slot. A connection at interval 1 or 2
keeps its slot between PDUs and gives it back after 15 PDUs or on the age rule. With two slots per port
that left two interval-2 holders offering exactly the line rate, and any late read or pass became a gap
(57 line cycles on port 0 with three connections, 55 and 64 with eight, in a trial on the RTL). Each port
now has three slots, so three such holders keep the FIFO full. The synthesized cells and macros now fill
45.48% of the core (45.13% in route-011), against the 45.5% that the utilization check allows.

The first layout of this netlist (route-012a, commit 5925583) failed the project's clock report. The clock
balance stage chose, under one depth-3 cell of clk_core, ``clkinv_4`` for both children (3.431 and 3.436 ns)
over their ``clkinv_16`` (3.014 and 3.051 ns) to close a 0.036 ns miss to 0.005 ns. Half the tree moved
0.4 ns later, which the root could not match:

.. code-block:: text

   clock balance core: depth 1, 1 groups, widest miss 0.179 ns
   clock balance core: 19220 sinks, 294 cells resized, latency 2.64 to 3.20 ns before, 3.00 to 3.60 after
   tree core   19220 sinks  latency  3.10 to  3.63 ns  skew  0.52 (limit 0.6)  insertion  3.63 (limit 3.5)  FAIL
   crossing core-line   4100 pairs (3950 core to line, 150 line to core), 3648 registers  skew 0.8666 ns (limit 0.6)  FAIL

The stage now takes no latency later than a family's latest branch by more than 20 ps (commit a0b32eb).
On the same routed database it gave clk_core 2.78 to 3.27 ns.

Figures
-------

Sign-off's extraction and the project's clock report at ss (the sign-off command's figures for setup and
hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-011
     - route-012a
     - route-012
     - Limit
   * - clk_core skew at ss, tt, ff
     - 0.38, 0.22, 0.16 ns
     - 0.52, 0.27, 0.18 ns
     - 0.48, 0.24, 0.17 ns
     - 0.6 ns
   * - clk_core to clk_mem at the crossings, ss (func, shift)
     - 0.50, 0.45 ns
     - 0.57, 0.61 ns
     - 0.49, 0.45 ns
     - 0.6 ns
   * - clk_core to clk_line at the crossings, ss (func, shift)
     - 0.31, 0.36 ns
     - 0.87, 0.89 ns
     - 0.50, 0.52 ns
     - 0.6 ns
   * - Insertion delay at ss
     - 3.48 ns (clk_mem)
     - 3.63 ns (clk_core)
     - 3.35 ns (clk_mem)
     - 3.5 ns
   * - Setup at ss (func)
     - +1.209 ns
     - +1.149 ns
     - +1.150 ns
     - 0
   * - Hold (worst, ff)
     - +0.120 ns
     - +0.085 ns
     - +0.095 ns (shift)
     - 0
   * - Synthesized cells, area with macros
     - 47,679, 45.13%
     - 50,126, 45.48%
     - 50,126, 45.48%
     - 45% within 0.5
   * - Bench: gap, write-back, quietest stream
     - 53, 5, 125
     - 53, 5, 124
     - 53, 5, 124
     - 53, 8, 100

Global routing left 3,106 tracks over the adjusted capacity on 2,972 edges, all with free tracks, and
detailed routing ended with no violation. The ECO stage added 513 cells for 12 hold endpoints at ff under
its 0.05 ns margin in each mode.

Sign-off report
---------------

Excerpt of the recording run's summary:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 202 s
   PASS  crossings    8 of 8 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 600 s
   PASS  slack        45 of 45 items passed, 606 s
   PASS  lvs          10 of 10 items passed, 1218 s
   PASS  clocks       19 of 19 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  ir           2 of 2 items passed, 2755 s
   PASS  gatesim      24 of 24 items passed, 4562 s
   PASS  mutants      2 of 2 items passed, 4701 s
   figures: bench_cell_gap_max_line_cycles=53 bench_state_writeback_max_core_cycles=5 bench_workload_cells_min_st
   SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record

The mutant draw caught 30 of 30 mutants and 20 of 20 control mutants, among them
``u_segmentation.age_timer[3]`` stuck at 0, which survived route-011's draw and which tx_share now catches.

Left open
---------

The synthesized area leaves 0.02 points below the utilization check's bound, so little more logic fits
the outline. Three slots per port keep three connections at interval 2 at the line rate, but three
connections at interval 3, or four at interval 4, offer exactly the line rate to the slots, so a late read
would leave a gap; that case was reasoned, not simulated. A connection at interval 1 or 2 keeps its slot
for up to 15 PDUs while a connection of higher priority waits. A port counts as waiting until the waiting
set is empty, so its holders can give slots back while only the other port's connections wait. The
full-rate cases of ``tx_share`` run at a fixed 4 us of read latency without jitter, and the newcomer case
does not run the four slow connections to the end. A probe bound into one workload run outside the bench
(not committed) saw four slots taken from their holders, and that run drained every connection. The clock
balance stage still treats each family alone, and clk_core's skew at ss is 0.48 ns against 0.38 ns in
route-011. The recording run was made before the bench's newcomer checks were gathered into one task
(f209ad0), which prints the same lines. ``make signoff`` from a clean checkout of
c78590e rebuilt the layout to the sums in ``releases/sha256sums`` and gave ``SIGNOFF PASS dubhe_sar: 31
passed; not applicable: lock, frozen, levels`` with ``--release``; the clock report at every corner in both
modes, utilization, scan shift and both four-state checks passed, in 75 minutes after the layout.

.. image:: ../doc/images/route-012.png
   :width: 140
   :alt: routed dubhe_sar, release 1.3, route-012

.. image:: ../doc/images/clock-012.png
   :width: 140
   :alt: clock nets of route-012
