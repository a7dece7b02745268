route-014: release 1.3 with the transmit prefetch read once per PDU and a waiting set served per port
=====================================================================================================

Release 1.3 is laid out again from ``rtl/`` in one full run (commit 050f9d4 for the layout and views), in the
die of release 1.0 with the rows filled to its margins. Its recording run (``make signoff-record`` on commit 050f9d4) gave
``SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record``, and the project's clock report,
utilization check, scan shift through all eight chains and both four-state checks passed on it. route-013's layout is superseded.

Cause
-----

route-013 left two faults that its full-rate cases did not show, both with the host keeping one PDU queued per
connection or with the connections of the two ports numbered in blocks. The bench's ``tx_rate`` run now holds
such cases (commits 7e01ad1 and bf1122c). On route-013's RTL, with 48 connections per port at interval 4 and
one PDU queued each, both ports fell short in 17 of 18 runs:

.. code-block:: text

   48 connections per port at interval 4 with one pdu queued, port 0 on 0 to 47, port 1 on 64 to 111 over 115
   cell times: port 0 82 cells longest gap 285, port 1 78 cells longest gap 236        (CACHE_ENTRIES 8, seed 1)

* Above interval 2, the descriptor pass set the pending flag after every one-descriptor read that found its
  entry, so the last cell of each PDU read the next descriptor at once. With one PDU queued that read found
  nothing, held a prefetch slot for 4.5 us and kept the connection on the wheel for a dispatch without a
  cell; the host's request for the next PDU then read again with a second slot.
* The waiting set was searched over all 256 connections without their ports. A request pass for a
  connection whose port had no free slot was refused, and the set was held for up to 32 cycles, while the
  other port's slots stood free.

Fix
---

* A 256-bit map written at TX_OPEN holds each connection's port, and the search of the waiting set passes
  over connections whose port has no free slot. The 32-cycle hold is gone.
* Above interval 2 a read fetches two descriptors, the next and the one after, and the pending flag is set
  only when the second was present (or the read stopped at descriptor 15). A host that queues one PDU at a
  time then costs one read per PDU, made when its request comes.

A first trial with these two changes alone passed every case at ``CACHE_ENTRIES`` 20 but not at 8: the cases
with one PDU queued at interval 4 gave 99 to 114 cells and gaps of 66 to 203 line cycles. A monitor of the
pass engine in one such window (seed 1) showed why:

.. list-table:: One window of 115 cell times (24,380 core cycles), 48 per port at interval 4, one PDU queued, CACHE_ENTRIES 8
   :header-rows: 1

   * - Figure
     - First trial
     - Final RTL
   * - Passes (second, descriptor, first, request)
     - 213, 220, 370, 267
     - 230, 293, 230, 301
   * - Core cycles per pass, from the state request to the second execute cycle
     - 15.6 to 19.8
     - 19.4 to 19.9
   * - Pass engine idle
     - 18%
     - 11%
   * - Requests refused for want of a slot
     - 54
     - 9
   * - Share of cycles with a free slot on a port while the waiting set held connections
     - 66%
     - 3%
   * - Cells on port 0 and port 1
     - 109, 105
     - 115, 115

At 8 cache entries nearly every pass misses the state cache and takes about 20 cycles, so four or five passes
per single-cell PDU on both ports fill the engine, and free slots wait behind other passes. The final RTL's
window parks more descriptors than it sends cells, because the host offers four times the line rate and the
parked PDUs wait for their slots. 156 of the first trial's 370 first passes were dispatches
without a cell: the connection stayed on the wheel one interval after its last cell, only to keep the spacing
to its next PDU. A trial that took the connection off the wheel at its last cell passed two of three seeds,
and one that also held request entries back while no slot of either port was free passed all three. The
final RTL (commit 9ebd071) therefore also:

* takes a connection above interval 2 off the wheel after its last cell and keeps the slot of that cell in
  its state (a 16-bit count of the shaper's slots in the free payload address field, with a valid bit); the
  pass that puts it on the wheel again gives the rest of the interval as the delay, so the spacing holds
  without a pass at the slot;
* holds request entries back while no slot of either port is free, with both ports counted as waiting so
  that holders still give their slots back, and serves a waiting connection that can take a free slot before
  an unread request entry;
* takes a read that finds one descriptor and no more into the state at any interval and gives the slot back,
  since at interval 1 a slot otherwise stayed taken until the cell was dispatched (with the interval-1 case
  in two blocks, gaps of 56 to 137 line cycles at ``CACHE_ENTRIES`` 8 before, none after).

.. list-table:: tx_rate, cells in 115 cell times (least of both ports) and longest gap in line cycles
   :header-rows: 1

   * - Case
     - route-013's RTL, seeds 1 to 3, sizes 8 and 20
     - route-014's RTL, seeds 1 to 9, sizes 8 and 20
   * - Seven full-queue cases of route-013 (intervals 1 to 8)
     - 115, 53
     - 115, 53
   * - 48 per port, one PDU queued, interval 4, blocks, swapped or interleaved
     - 78 to 115, gaps up to 285 (17 of 18 runs fail)
     - 115, 53
   * - 48 per port, one PDU queued, interval 1, blocks
     - fails at size 8 (gaps 86 to 131)
     - 115, 53
   * - 48 per port, one PDU queued, interval 1, interleaved
     - 115, 53
     - 115, 53
   * - 16 per port, interval 2, three numberings
     - 115, 53 (2 of 60 runs on seeds 1 to 30 failed)
     - 115, 53
   * - Shaping at interval 400, next PDU three cell times after the last cell
     - 21,189 to 21,203 line cycles apart (at least 21,147)
     - 21,188 to 21,201 apart (seeds 1 to 3)

The crowded case of bf1122c (96 connections of port 1 numbered first, 14 of port 0) passes on seeds 1 to 3 at
both sizes and failed on all 40 runs of route-013's RTL. It has little margin at ``CACHE_ENTRIES`` 8: on seeds 4
to 12 it failed once (a gap of 66 line cycles on port 0), and runs of the case alone with 16 to 48 connections
on port 0 failed on up to half the seeds, while every run at size 20 passed.

Area and outline
----------------

The port map and the slot count add about 10,000 um2 of synthesized cells. With the default build the
synthesized cells and macros came to 3,512,190 um2, 45.67% of route-013's core, against the 45.5% that the
utilization check allows. Two changes make room (commits e70bce8 and 4d9576a):

* synthesis builds for area at high effort, 3,504,825 um2 for the final RTL at the same clock estimate;
* the rows fill the margins that release 1.0's 4 um setting left to the site grid, to a core of 1484.88 by
  5192.48 um, while the macro column, channels, pins and supply straps are drawn on release 1.0's core. A
  floorplan with this setting gave the same signal pins and macro places as route-013's, and the met5 straps
  at the same heights.

The synthesized cells and macros fill 45.46% of the core.

A first layout of the final RTL (not kept) left one clk_mem leaf, a delay buffer, driving the memory reset
synchronizer at the east edge and the shaper's ``mem_awake_q`` 1 mm away, with an output slew of 1.68 ns
against 1.5 and 0.225 pF against 0.186; the repair after the route leaves clock nets alone. The clock builder
now splits the sinks far from every macro tap into clusters as it does leaves (commit 7aed17d), and the run
ended with no slew or capacitance miss.

Figures
-------

Sign-off's extraction and the project's clock report at ss (the sign-off command's figures for setup and
hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-013
     - route-014
     - Limit
   * - clk_core skew at ss, tt, ff
     - 0.40, 0.22, 0.15 ns
     - 0.42, 0.22, 0.15 ns
     - 0.6 ns
   * - clk_core to clk_mem at the crossings, ss (func, shift)
     - 0.48, 0.43 ns
     - 0.50, 0.42 ns
     - 0.6 ns
   * - clk_core to clk_line at the crossings, ss (func, shift)
     - 0.38, 0.42 ns
     - 0.44, 0.49 ns
     - 0.6 ns
   * - Insertion delay at ss
     - 3.36 ns (clk_mem)
     - 3.46 ns (clk_mem)
     - 3.5 ns
   * - Setup at ss (func, shift)
     - +0.797, +1.321 ns
     - +0.580, +0.901 ns
     - 0
   * - Hold (worst, ff)
     - +0.094 ns
     - +0.103 ns
     - 0
   * - Synthesized cells, area with macros
     - 50,273, 45.49% of 7.690 mm2
     - 50,120, 45.46% of 7.710 mm2
     - 45% within 0.5
   * - Placed cells besides fill, decap and taps
     - 63,831
     - 64,354
     - \-
   * - Bench: gap, write-back, quietest stream
     - 53, 5, 124
     - 53, 5, 125
     - 53, 8, 100

The worst setup path in func mode runs from the write index of port 0's transmit FIFO to the segmentation
unit's beat credit count (+0.580 ns). In shift mode the worst path is the recovery of the reset input at a
reset register of the macro column (+0.901 ns). Global routing left 2,979 tracks over the adjusted capacity on
2,650 edges, all with free tracks, and detailed routing ended with no violation. The clock balance stage
resized 316 cells (clk_mem 3.08 to 3.53 ns before, 3.17 to 3.47 after), and the ECO stage added 523 cells for
hold at ff under its 0.05 ns margin. Static IR drop was 0.16% (2.88 mV) on VSS. The scan shift took 13,039
cycles through eight chains.

Sign-off report
---------------

Excerpt of the recording run's summary:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 727 s
   PASS  slack        45 of 45 items passed, 1926 s
   PASS  ir           2 of 2 items passed, 2453 s
   PASS  drc          3 of 3 items passed, 3204 s
   PASS  rtl          7 of 7 items passed, 4134 s
         note: not a full proof: 280 of 63455 compare points rest on 20000 random cycles (u_reassembly.decoded_residue[12], ...
   PASS  gatesim      24 of 24 items passed, 4624 s
   PASS  mutants      2 of 2 items passed, 4831 s
         note: survivor 21 (all): rtl/dubhe_sar.sv:351: u_regs.core_ready stuck at 1 in 'rx_enable & core_ready', in the logic of rx0_enable
         note: survivor 107 (control): rtl/segmentation.sv:575: u_segmentation.age_timer[3] stuck at 0 in 'age_timer + 9'd1', ...
   PASS  faults       6 of 6 items passed, 207 s
   SIGNOFF PASS dubhe_sar: 31 passed; not applicable: frozen, levels, record

Line and branch coverage by the bench were 99.2% and 97.6%. The mutant draw caught 29 of 30 mutants, 28 by the
bench alone, and 19 of 20 control mutants. The six planted faults were caught by the bench, park_keeps_slot by
tx_share (8 connections per port at interval 4: port 0 sent 92 cells in 115 cell times) and spacing_lost by
tx_control's peak-rate case (connection 90 at interval 3 sent 23 cells in 60 cell times). The waiting-set fault
of ``tb/faults`` is checked by ``make tx-rate-faults`` (commit 500a704).

Release run from a clean checkout
---------------------------------

``make signoff`` ran on a clean checkout of 9b98f7d in 108 minutes: the layout matched
``releases/sha256sums``, the sign-off at the release bars gave ``SIGNOFF PASS dubhe_sar: 31 passed; not
applicable: lock, frozen, levels`` in 87 minutes, and the clock report, utilization, scan shift and both
four-state checks passed. Its mutant draw left two survivors, counter 3's clock gate enable held at 1 (caught
only by the extra bench, which does not count at the release bars) and the equivalent core_ready mutant.

Left open
---------

The synthesized area leaves 0.04 points below the utilization check's bound, and the clk_mem insertion delay
0.04 ns below its limit at ss. At ``CACHE_ENTRIES`` 8 the pass engine is about 90% busy in the cases with one
PDU queued per connection, so the crowded case has little margin there. The core_ready survivor is
equivalent (doc/design_review.rst), and tx_share's aged-holder case (commit 6b2b842, after this run) catches
the age-timer survivor. The rtl check compares hit_long by its random runs (listed under ``[[retimed]]``), and
the project's equivalence check was not run on the final netlist. A trial host turn of about 5 us gave receive
mismatches on two of 40 runs that have not been traced.

.. image:: ../doc/images/route-014.png
   :width: 140
   :alt: routed dubhe_sar, release 1.3, route-014

.. image:: ../doc/images/clock-014.png
   :width: 140
   :alt: clock nets of route-014
