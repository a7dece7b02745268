eco-006: release 1.2 with two tracks kept clear beside the clock nets above the leaves
========================================================================================

Release 1.2 (the moderation bound and REVISION) was built again as a metal-only ECO on release 1.1's final
database, with the routing rule of commit 92a88f7 and the layout committed in f964695, and signed off. The patch,
the spare cells and their placement are eco-005's (runs/eco-005 gives the netlist difference, the patch and the
search that placed it); only the routing session changed. Beside each clock trunk wire on met2 to met4 and each
wire of a net that drives clock gates on met3 and met4, blockages now keep two tracks free on each side, one
strip a track. Against eco-005 the shift-mode crossing between clk_core and clk_line at ss falls from 0.5967 to
0.5929 ns, below release 1.1's 0.5959 ns, and of the twelve crossing figures (two pairs of trees, two modes,
three corners) eleven are equal to or below release 1.1's. One rises by 0.11 ps: the functional-mode crossing
between clk_core and clk_line at ss, 0.4027 to 0.4028 ns, 0.2 ns inside its limit (section Clock report). It
stays listed in ``signoff/pending``.

Verdict
-------

The recording run of the configuration at 8 jobs took 40 minutes. Beside it ran, in its first two minutes, a
mistaken rebuild of release 1.1's flow stages up to routing in the same build folder (a make call by hand with a
relative path, which stopped on an error; release 1.1's final DEF, the only file of that folder that this
configuration reads, was left as it was), and later reads of the run's parasitics. Its verdict, with the items that release 1.2's requirements name (all 32 passed):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical  19 of 19 items passed
   PASS  slack       45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs         10 of 10 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubhe_sar_rev12: 32 passed; not applicable: levels, record

The margins stay thin: the worst slew at ss is 1.494 ns at ``_049097_/B1`` (limit 1.5), the worst load 339.7 fF
on ``u_regs.access_addr[4]`` (limit 341.5), and the worst setup path at ss, +0.179 ns (+0.173 in eco-005), runs
from ``u_regs.access_addr[0]`` to ``u_regs.read_data[10]``, the frozen path that the REVISION decode's tap on
the address slows. Hold is +0.087 ns (shift, ff). The bench's ten runs took 26.4 s of simulation, under the
30 s that release 1.2 asks for; eco-005 gives the time of each run.
runs/signoff.csv holds the figures of this run (commit 1c519bb).

The change to the routing session
---------------------------------

eco-005 kept one track free beside clock trunk wires only (clock nets that drive buffers and inverters alone),
and the shift-mode crossing rose 0.8 ps. On the clk_core path of its worst pair's register,
``u_rx_buffer.g_stage[1].data_q[16]``, three kinds of new neighbour were found in the sign-off's parasitics:

* ``net11274`` ran 34 um on met4 on the track beside ``clock_core_0_412_net``, the net that drives the register's
  clock gate and had no blockage (2.6 fF of coupling);
* address and patch nets ran on met3 on the second track beside the trunk ``clock_core_5_546_net``, outside the
  one-track blockage (``u_regs.access_addr[2]`` and ``[1]``, ``eco_rev12__18_`` and ``net11288``, 3.8 fF
  together);
* with the blockage widened to two tracks in one strip, held metal on the second track cut the whole strip, and
  ``net11274`` then ran 79 um on the near track beside the trunk ``clock_core_4_542_net`` (6.0 fF).

The session (eco/rev12_route.tcl) now sorts clock nets into trunks, nets that drive clock gates, and leaf nets
that reach registers or memories. Trunk wires get blockages on met2 to met4, clock-gate nets on met3 and met4
(their met2 lies among the cells' pins, and blockages there left the router with 106 violations after 5 minutes
in one trial), leaf nets none. Each blockage covers two tracks on each side in one strip a track, from the
spacing rule's distance to the track's far edge, and leaves out the stretches where held metal lies: held metal
on the far track no longer opens the near one. The session placed 10,335 blockages (2,881 in eco-005),
routed the 96 changed nets and the 601 nets beside the spares in use with the stage's own check at 0 routing
violations, 0 slew, capacitance and antenna misses, and the stage rebuilt from the same inputs gives the same
DEF at 4 and at 8 threads.

How the rule was chosen
-----------------------

Each row is one run of the routing session on eco-005's patched DEF in a build folder of its own, then the
stage's check and the sign-off's slack check (``--only slack``) for its parasitics. The crossings were read
from those parasitics with a copy of the clock report that writes every pair (the committed report prints the
worst pair to four decimals since 92a88f7); the difference to release 1.1, on the same extraction, is in ps.
The core-mem crossings stayed below release 1.1's in every run that was read. Up to the row marked in bold, a
blockage of two or three tracks was one strip across all of them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Blockages, and which nets are routed again
     - shift ss core-line
     - func ss core-line
     - func tt core-line
     - setup at ss
   * - eco-005: one track beside trunks, met2 to met4
     - 0.59674 (+0.87)
     - 0.40271 (0)
     - 0.29245 (+1.56)
     - +0.173
   * - and one track beside clock-gate nets, met3 and met4
     - 0.59592 (+0.05)
     - 0.40271 (0)
     - 0.29166 (+0.77)
     - +0.161
   * - trunks one track, clock-gate nets two
     - 0.59531 (-0.56)
     - 0.40271 (0)
     - 0.29125 (+0.36)
     - +0.187
   * - clock-gate nets three tracks
     - \-
     - \-
     - \-
     - 2 slew, 1 capacitance misses in the stage
   * - both two tracks
     - 0.59687 (+1.00)
     - 0.40276 (+0.05)
     - \-
     - +0.186
   * - **both two tracks, one strip a track** (this run)
     - 0.59291 (-2.96)
     - 0.40282 (+0.11)
     - 0.29055 (-0.34)
     - +0.179
   * - the same, clock-gate nets one track
     - 0.59315 (-2.72)
     - 0.40282 (+0.11)
     - 0.29049 (-0.40)
     - +0.139
   * - as this run, with the nets within 1.0 um of the spares routed again (2.0 um in this run)
     - 0.59317 (-2.70)
     - 0.40282 (+0.11)
     - 0.29072 (-0.17)
     - +0.180
   * - within 0.5 um
     - 0.59342 (-2.45)
     - 0.40278 (+0.07)
     - 0.29088 (-0.01)
     - +0.170; 1 slew miss in the stage
   * - as this run, with only the nets whose met1 or met2 (or met1 to met3) lies near the spares routed again
     - 0.59824 (+2.37), 0.59770 (+1.83)
     - 0.40275 (+0.04)
     - 0.29127, 0.29055
     - +0.164, +0.167
   * - as this run, with the nets beside trunks (within 0.5 or 2 um, on the layer or the next) held
     - 0.59899 (+3.12), 0.59904 (+3.17)
     - 0.40271 (0)
     - 0.29179, 0.29182
     - +0.171, +0.175
   * - nets beside trunks and clock-gate nets held (0.5 or 2 um)
     - \-
     - \-
     - \-
     - 4 and 6 slew misses in the stage
   * - nets beside every clock net held (0.5 or 2 um)
     - \-
     - \-
     - \-
     - 3 and 4 routing violations

Holding the nets beside the clock nets keeps their coupling as it was, but it also keeps ``net3834``, which in
release 1.1 runs beside ``clock_core_1_515_net`` (10.0 fF of coupling) on the same register's path and which
the other runs move away (3.0 fF less on that net in this run): the crossing then rises by 3 ps. Routing fewer
nets again moved other neighbours. The chosen rule blocks the new wires' coupling on the two nearest tracks of
every clock net above the leaves; none of the rules tried held all twelve crossings at or below release 1.1's.

Clock report
------------

The crossings on release 1.1's layout and on this one, each on the sign-off's extraction of its own layout
(release 1.1's from a slack run of its configuration, this one's from the recording run), in ns, with the
worst pair of each. The committed clock report prints the same worst pairs to four decimals; in the
clean-checkout run below it gave, for release 1.1 and this layout at ss, 0.5930 and 0.5916 (func core-mem),
0.4027 and 0.4028 (func core-line), 0.5490 and 0.5476 (shift core-mem) and 0.5959 and 0.5929 (shift
core-line), and at tt and ff every figure of this layout at or below release 1.1's.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Release 1.1
     - eco-005
     - eco-006
   * - func ss, core-mem
     - 0.59296
     - 0.59052
     - 0.59157
   * - func ss, core-line
     - 0.40271
     - 0.40271
     - 0.40282
   * - shift ss, core-mem
     - 0.54900
     - 0.54656
     - 0.54761
   * - shift ss, core-line
     - 0.59587
     - 0.59674
     - 0.59291
   * - func tt, core-mem / core-line
     - 0.32229 / 0.29089
     - 0.32109 / 0.29245
     - 0.32153 / 0.29055
   * - shift tt, core-mem / core-line
     - 0.33721 / 0.36330
     - 0.33600 / 0.36346
     - 0.33645 / 0.36146
   * - func ff, core-mem / core-line
     - 0.22002 / 0.22826
     - 0.21946 / 0.22906
     - 0.21934 / 0.22815
   * - shift ff, core-mem / core-line
     - 0.24724 / 0.25783
     - 0.24667 / 0.25786
     - 0.24656 / 0.25692

The pairs at ss: core-mem ``u_reasm_state.buffer_data_q[18]`` (clk_core, 2.76901 ns; 2.76794 in release 1.1)
to ``u_reasm_state.u_bank0.wr_data_q[18]`` (clk_mem, 3.36057 in func; 3.36090); shift core-line
``u_rx_buffer.g_stage[1].data_q[16]`` (clk_core, 3.04369; 3.04670) to ``u_utp_rx0.partial[22]`` (clk_line,
2.45079; 2.45083); func core-line ``u_tx_fifo0.g_cell[2].g_word[2].word_q[22]`` (clk_core, 3.19704 in both) to
``u_tx_fifo0.rd_word[22]`` (clk_line, 2.79422; 2.79434). On the clk_core path of ``data_q[16]``, against
release 1.1 at ss, ``clock_core_0_412_net`` is 0.08 fF lighter, ``clock_core_1_515_net`` 2.99 fF lighter
(``net3834``, routed again, left its side), ``clock_core_4_542_net`` 0.50 fF lighter, and
``clock_core_2_532_net`` and ``clock_core_5_546_net`` 0.67 fF heavier each, from new wires beyond the kept
tracks and on the layers above and below (``eco_rev12__18_`` alone adds 0.92 fF of coupling to the second).
The one figure above release 1.1's, func ss core-line, comes from the clk_line side: the line trunk
``clock_line_2_691_net`` above ``rd_word[22]`` is 0.08 fF lighter, since ``net1896``, routed again beside a
spare in use, now runs on met2 where it crossed the trunk on met4, and ``rd_word[22]`` is clocked 0.12 ps
earlier. Every tree figure equals release 1.1's at two decimals but one, in the clean-checkout run below: in shift mode
at ss the earliest clk_mgmt sink reads 2.14 ns for 2.15 (skew 0.14 and insertion 2.29 ns as before). At ss the
skew is 0.47 ns at most and the insertion 3.36 ns at most.

Frozen check
------------

``[frozen]`` on release 1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-005
     - eco-006
     - Goal
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 165
     - 263
     - \-
   * - keeps (ports, pins, pin order, outline, base layers, clock tree) and layers met5, via4
     - 8 of 8 passed
     - 8 of 8 passed
     - \-

The routing session routed the same 697 nets as in eco-005 (96 changed, 601 beside the spares in use); with
more blockages more of the 601 left their old wires, and the sign-off counts 263 nets as rerouted. The spare
cells used and left are those of eco-005 (49 used: 9 ``inv_2``, 11 ``inv_4``, 9 ``nand2_2``, 6 ``nor2_2``, 8
``a21oi_2`` and 6 ``mux2_2``, in groups 4_0 to 7_0 as eco-005 lists them; 551 left, the 75 ``dfrtp_1`` among
them), since the plan is unchanged.

Worst paths through the changed logic
-------------------------------------

The worst paths through the changed logic, from the stage's extraction (the same ends and spares as in
eco-005):

.. code-block:: text

   func setup at ss   +0.634 ns  u_regs.u_moderation.value[14] -> eco_irqmod_348, 350 (zero test) -> spares 5_0_5,
                                  5_2_5, 5_3_4, 5_3_5, 5_3_3, 5_4_1, 5_4_2 -> eco_irqmod_373 ... -> u_tx_moderation.timer[10]/D
   func hold at ff    +0.866 ns  u_regs.u_moderation.value[8] -> eco_spare_5_0_6 -> eco_irqmod_265 -> u_regs.read_data[8]/D
   shift setup at ss  +42.863 ns u_rx_moderation.count[0] -> ... -> spares 6_1_5, 6_1_3, 6_1_1, 6_1_2 -> eco_irqmod_439 ...
                                  -> u_rx_moderation.timer[2]/D
   shift hold at ff   +0.306 ns  u_regs.u_moderation.value[1] -> eco_spare_5_2_6 -> eco_irqmod_254 -> u_regs.read_data[1]/D

Away from the patch the stage reports the whole layout at +0.141 ns of setup at ss and, as in eco-005 and on
release 1.1's layout, shift-mode hold at -0.142 ns (ss) and -0.089 ns (ff) at the UTOPIA inputs, from its
estimate of the input ports' timing; the sign-off's slack check is in the verdict above.

Before and after
----------------

Against release 1.1 (eco-003) and the earlier 1.2 layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-003 (1.1)
     - eco-004 (1.2)
     - eco-005 (1.2)
     - eco-006 (1.2)
   * - Setup at ss, func (ns)
     - +0.664
     - +0.403
     - +0.173
     - +0.179
   * - Hold at ff, func and shift (ns)
     - +0.093, +0.087
     - +0.093, +0.087
     - +0.093, +0.087
     - +0.093, +0.087
   * - Slew and capacitance misses
     - none
     - 28 pins on 5 nets, 5 drivers
     - none (worst 1.491 ns, 192.1 fF for 194.1)
     - none (worst 1.494 ns, 339.7 fF for 341.5)
   * - Crossings at ss, shift, core-mem and core-line (ns, pair measure)
     - 0.5490, 0.5959
     - 0.545, 0.601
     - 0.5466, 0.5967
     - 0.5476, 0.5929
   * - Crossings at ss, func, core-mem and core-line (ns, pair measure)
     - 0.5930, 0.4027
     - 0.59, 0.40
     - 0.5905, 0.4027
     - 0.5916, 0.4028
   * - Spare cells rewired, nets rerouted
     - \-
     - 58, 429
     - 49, 165
     - 49, 263
   * - Power in the workload, static IR drop
     - 119.36 mW, 0.16%
     - 119.15 mW, 0.16%
     - 119.16 mW, 0.16%
     - 119.15 mW, 0.16%
   * - Bench, simulated seconds in the recording run
     - 34.0 s
     - 23.1 s
     - 22.1 s
     - 26.4 s
   * - Coverage, mutants (bench alone)
     - 98.7%, 97.1%; 93.3%, 95.0%
     - 98.8%, 97.3%; 100%, 100%
     - 98.8%, 97.3%; 96.7%, 100%
     - 98.8%, 97.3%; 96.7%, 100%

Clean-checkout sign-off
-----------------------

``make signoff THREADS=8`` from a clean checkout of 1c519bb with an empty build folder, on this machine (15
cores, 47 GB; a CI trial ran beside it for its first 6 minutes), ended with exit 2 after 110 minutes: release
1.1's sign-off ended without a verdict.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - the three layouts and their views, from committed files
     - 22
     - ``release_sums: all 6 layouts match releases/sha256sums``
   * - releases 1.0 and 1.1 at the release bars, side by side at 6 jobs each
     - 41 (1.0)
     - ``SIGNOFF PASS dubhe_sar: 30 passed; not applicable: lock, frozen, levels, faults``; release 1.1's run
       was killed about 19 minutes in, after its power item, by the kernel's out-of-memory killer (a 12.6 GB
       python3 process), and wrote no verdict
   * - release 1.2 at the release bars, 8 jobs
     - 32
     - ``SIGNOFF PASS dubhe_sar_rev12: 32 passed; not applicable: lock, levels``
   * - the project's scripts on the three layouts
     - 15
     - all pass: the clock report in func and shift at ss, tt and ff (18 reports; release 1.1's with the
       parasitics that its killed run had written and checked), utilization and aspect ratio, scan chains
       and shift (8 chains; 12,274 cycles for 1.0, 12,579 for 1.1 and 1.2), the four-state reset check of
       each RTL and routed netlist

Release 1.1's configuration was then run alone at the release bars in the same build folder: at 6 jobs it was
killed again, 18 minutes in, by the same killer (a 12.3 GB python3 process, with the rule checks and the
layout-versus-schematic extraction running beside it). At 4 jobs it passed, after 56 minutes:
``SIGNOFF PASS dubhe_sar_irqmod: 31 passed; not applicable: lock, levels, faults``, with at most 23.7 GB in use
on the machine in samples every 20 s. All three configurations therefore pass at the release bars on layouts
rebuilt from a clean checkout, but not within one ``make signoff`` that exits 0.

``make signoff`` now runs the three configurations one after another at 4 jobs, the count at which release 1.1's
run alone passed (commits 0164ac2 and the one that records this run); that recipe has not been run whole, and at
56 minutes a configuration it would take about three hours and a quarter. In eco-005's clean-checkout run the
same side-by-side runs passed, so the peak depends on which checks meet.

Weaknesses
----------

* The functional-mode crossing between clk_core and clk_line at ss is 0.11 ps above release 1.1's (above),
  listed in ``signoff/pending``.
* The chosen rule was judged on the crossings that the runs above read; the per-pair figures come from a copy of
  the clock report that is not committed, and the committed report gives the worst pair of each crossing only.
* The nets routed again beside the spares move where the router takes them: a rule that keeps them on their old
  wires where nothing forces them off was not written.
* Every weakness of eco-005 that concerns the patch stands: the thin margins at ss, the load model's fit, and
  the two REVISION-decode inverters 0.4 and 1.3 mm from the logic they join.
* The stage's own extraction differs from the sign-off's (slew about 0.1 to 0.17 ns higher, shift-mode hold
  at the UTOPIA inputs below zero on release 1.1's layout too); only the sign-off's figures are taken as results.
