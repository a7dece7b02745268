eco-005: release 1.2 within every limit, with the changed nets routed among held wires
======================================================================================

Superseded: release 1.2's layout is now that of runs/eco-006, with the same patch and placement and wider
blockages beside the clock nets in the routing session; this record stays as the run that it describes.

Release 1.2 (the moderation bound and REVISION) was built again as a metal-only ECO on release 1.1's final
database, with the ECO stage of commit 7ce9d32 and the layout committed in 732f628, and signed off. Every cell of
release 1.1 stands where it was, the change rewires 49 spare cells and the high outputs of five groups' tie cells, and met5 with via4 is
unchanged. Against eco-004 the slew and capacitance misses are gone (28 pins on 5 nets and 5 drivers then, none
now) and the project's clock report passes again in both modes at every corner; the shift-mode crossing between
clk_core and clk_line at ss stands at 0.5967 ns, 0.8 ps above release 1.1's 0.5959 ns on the same extraction and
within the 0.6 ns limit.

Verdict
-------

The recording run of the configuration at 8 jobs took 45 minutes, beside a build of the layouts in another
checkout for its first half. Its verdict, with the items that release 1.2's requirements name (all 32 passed):

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  equiv         6 of 6 items passed
   PASS  coverage      3 of 3 items passed
   PASS  frozen        8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants       2 of 2 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals         8 of 8 items passed
   PASS  faults        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubhe_sar_rev12: 32 passed; not applicable: levels, record

The margins that are left are thin: the worst slew at ss is 1.491 ns at eco_irqmod_250/C (limit 1.5), the worst
load 192.1 fF on ``u_regs.access_addr[5]`` (limit 194.1), and the worst setup path at ss, +0.173 ns, runs from
``u_regs.access_addr[0]`` to ``u_regs.read_data[10]``, a frozen path that the REVISION decode's tap on the
address slows (+0.403 ns in eco-004). runs/signoff.csv holds the 16 figures of this run. At the release bars
the configuration passed too, in the clean-checkout ``make signoff`` below.

The netlist difference and the patch
------------------------------------

The 1.2 RTL, synthesized as the frozen design, differs from release 1.1's synthesized netlist at the same 49
next-state points as in eco-004, and the patch enters release 1.1's final netlist at the same six pins:
eco_irqmod_373/A and eco_irqmod_439/C1 (the transmit and receive done bits) and the A1 and A2 pins of
eco_irqmod_265 and eco_irqmod_254 (read_next bits 8 and 1). Three things changed in eco/rev12_patch.py:

* The bound's term is the time field's zero test alone. The bound applies with a count of 2 or more, but with a
  count of 0 or 1 the old function already sets the bit whenever the next count is not 0, and the bound's term
  implies that (the count saturates), so the next-state functions stay those of the 1.2 RTL without the count
  test. The patch needs 35 gates in place of 44 with the count test: 14 two-input NAND, 9 NOR, 6 inverters, 2 AND and 1 OR on
  muxes, and the 3 muxes that select a tie cell's high output for REVISION.
* Each unit's count joins the bound in the last gate as NAND(NOT old, NAND(count, partial)), where eco-004 used an
  AND-OR-invert per unit: the old value of the two edited pins (``eco_irqmod_net089``, driven by a ``nor2_2``)
  is then read once, through an inverter, instead of by two gates 200 um apart. A term or register bit is read
  from the strongest net that carries it with 20 fF of room (the receive count from ``eco_irqmod_net057``, a
  ``nor2_2``, through an inverter, in place of ``eco_irqmod_net058``, an ``inv_1``).
* The placement scores each assignment of gates to spares by a load model and the length of the moderation
  paths. The model takes each frozen net's load from release 1.1's extracted parasitics, adds 0.19 fF per um of
  a net's span (a new branch runs from the spare to the nearest cell on the net) and 4 fF a pin, and allows 75%
  of the driver's capacitance limit at ss; on an earlier placement its estimates came within about 20% of the
  stage's extraction. The best of 400 greedy orders is then improved by six annealing searches of 40,000 moves each (a
  gate moves to a free spare within 400 um, or two gates of one type trade places), and the lowest score is
  kept: no net over its allowance in the model.

The patched 1.1 netlist agrees with the synthesized 1.2 netlist at all 25,831 next-state points over 16,384
simulated patterns, and the sign-off's equivalence check proves the final netlist equal to the 1.2 RTL.

.. list-table:: Spare cells used, as eco_spare_ROW_COLUMN_N (N is 1 for inv_2 to 6 for mux2_2)
   :header-rows: 1

   * - Type
     - Used
     - Left
     - Groups (ROW_COLUMN)
   * - ``inv_2``
     - 9
     - 66
     - 4_0, 4_1, 4_2, 4_3, 5_0, 5_2, 5_3, 5_4, 6_1
   * - ``inv_4``
     - 11
     - 64
     - 4_0, 4_1, 4_2, 4_3, 5_0, 5_2, 5_3, 5_4, 6_1, 6_2, 7_0
   * - ``nand2_2``
     - 9
     - 66
     - 4_0, 4_1, 4_2, 4_3, 5_0, 5_1, 5_2, 5_3, 6_1
   * - ``nor2_2``
     - 6
     - 69
     - 4_1, 5_0, 5_1, 5_2, 5_3, 6_1
   * - ``a21oi_2``
     - 8
     - 67
     - 4_0, 4_1, 4_2, 5_0, 5_1, 5_2, 5_3, 6_1
   * - ``mux2_2``
     - 6
     - 69
     - 4_0, 4_1, 5_0, 5_1, 5_2, 5_3
   * - ``dfrtp_1``
     - 0
     - 75
     - none

The tie nets ``eco_spare_4_1_high``, ``eco_spare_4_2_high`` and ``eco_spare_5_0_high`` to ``eco_spare_5_2_high``
carry the high inputs; REVISION bit 8 is ``eco_spare_5_0_high`` at eco_spare_5_0_6/A1 and bit 1
``eco_spare_5_2_high`` at eco_spare_5_2_6/A1. Seven nets longer than 300 um are driven through an ``inv_2`` and
``inv_4`` pair of their driver's group; three (``eco_rev12__22_``, 681 um from a ``mux2_2``, ``eco_rev12__08_``,
607 um from a ``nand2_2``, and ``eco_rev12_revision_4``, 351 um from a ``mux2_2``) found no free pair within
130 um and stay within their limits on the sign-off's extraction. The build folder's plan/count.txt lists every cell with its pins.

Two gates of the REVISION decode stand far from the logic that they join: eco_spare_7_0_2 (``inv_4``) 1,257 um
and eco_spare_6_2_2 (``inv_4``) 410 um. The score has no term for wire that loads no driver beyond its allowance
and lies off the moderation paths, so the searches left them there. A wire-length term was tried at two weights
(0.2 and 0.05 of the score per um) in a build folder of its own: the first left 16 fF over the model's allowance
and a frozen path at -0.020 ns, the second 4 slew and 2 capacitance misses on the stage's extraction, so neither
was kept.

The ECO stage
-------------

The stage runs in three sessions (eco/rev12.mk, target ``rev12-eco``):

* eco/rev12.tcl rewires the spares and the edited pins in release 1.1's database, destroys the wires of the 96
  nets that it touched, checks that no cell moved and writes the patched DEF;
* eco/rev12_route.tcl routes, on met1 to met4, those nets and the 601 nets with wire within 2 um of the spares
  in use (their held wires would leave the router no way to the spares' pins). Every other routed net is held as
  a special net with its shapes as special wires, since the router moves ordinary wires of other nets, clock
  trunks among them, even when they are fixed. Beside each clock trunk wire on met2 to met4 (the clock nets that
  drive no register, clock gate or memory) a blockage on each side, from the spacing rule's distance to one pitch, keeps the
  neighbouring track free, with the stretches where held metal lies left out (2,881 blockages);
* eco/def_splice.py copies the routing of those nets into the patched DEF, and eco/rev12_check.tcl reads it,
  checks the cells against release 1.1's, counts the router's rule violations, extracts and reports timing and
  electrical figures.

The routing session ends with 55 violations, every one between a held wire and a blockage (those stretches of a
blockage that come closer than the spacing to held metal at their ends); the whole layout after the splice has
none (``eco_rev12: 0 routing violations``). The count reads the rule check's report; with a met2 bar planted
across two nets of the routed database it read 16, as the check's own log did.

How the ECO reached this
------------------------

Each row is one run of the stage, in order; the figures are the stage's own extraction (which reads slew about
0.1 to 0.17 ns above the sign-off's), and the decisive changes are in bold. The rows before the load model
placed by the wire that each driver carries within the slew limit, as eco-004 did.

.. list-table::
   :header-rows: 1
   :widths: 50 12 14 24

   * - Patch, placement and routing
     - Setup at ss (ns)
     - Slew, capacitance misses
     - Worst miss and cause
   * - eco-004's plan, routed among held wires
     - +0.244
     - 33, 7
     - timer bits read 200 to 250 um away
   * - timer pairs read by the nearest spare of their group first
     - +0.162
     - 28, 5
     - an ``a21oi_2`` on a 587 um net (2.27 ns)
   * - the bound's term as the zero test alone, same placement method
     - -0.542
     - 40, 8
     - REVISION's select on one ``nor2_2`` over four muxes (2.91 ns)
   * - the bound as each comparator's view of the time field ORed with the zero test (12 gates)
     - -3.122
     - 33, 5
     - the zero test now stands ahead of the comparison's ripple
   * - **a local search after the greedy orders**
     - +0.275
     - 3, 1
     - ``eco_irqmod_net089`` read by two gates 200 um apart (1.69 ns)
   * - the timer pairs' gates movable in the search too
     - -0.473
     - 17, 5
     - ``eco_irqmod_net089`` (2.39 ns)
   * - the old value read once through an inverter (NAND form)
     - -0.987
     - 22, 4
     - a spare NAND on a long net (2.10 ns)
   * - **the load model from release 1.1's parasitics**, 85% of each limit
     - +0.031
     - 62, 5
     - the model's estimates up to 20% low
   * - the frozen nets' new branches summed per net
     - +0.143
     - 19, 4
     - the zero test's ``nand2_1`` (1.72 ns)
   * - 75% of each limit
     - -0.496
     - 8, 0
     - the count field's term, seven spares deep
   * - **the bound's term as the zero test alone; each gate counted in the path length**
     - +0.232
     - 2, 0
     - sign-off: ``eco_irqmod_320/Y`` 116 fF for 115.4; shift-mode crossing over 0.6 ns
   * - terms read from the carrier with the most room
     - +0.232
     - 2, 0
     - the same layout: no other carrier had room
   * - the receive timer pair on an ``a21oi_2``
     - -0.729
     - 35, 2
     - the spares beside the receive unit taken
   * - six annealing searches
     - +0.244
     - 35, 2
     - the receive count's ``inv_1`` stays over its allowance
   * - **terms read from the strongest carrier with room**
     - +0.161
     - 2, 1
     - sign-off: electrical passes; shift-mode crossing over 0.6 ns
   * - blockages on met2 to met4, also beside nets that drive clock gates
     - \-
     - \-
     - 5 routing violations left, 28,172 in the session
   * - routing on met1 to met3 only
     - \-
     - \-
     - the router stops: an SRAM pin has no shape below met4
   * - blockages off the trunk itself, on met2 to met4, also beside clock-gate nets
     - \-
     - \-
     - 5 routing violations left, 32,275 in the session
   * - the same, only near the routed nets' cells
     - \-
     - \-
     - 5 routing violations left, 22,454 in the session
   * - the same, clear of held metal
     - \-
     - \-
     - 6 routing violations left, 178 in the session; extraction refused
   * - the row before the blockage trials, again
     - +0.161
     - 2, 1
     - the same layout as that row
   * - **blockages beside the trunk, off the trunk itself and clear of held metal**
     - +0.128
     - 0, 0
     - sign-off: electrical and slack pass; crossing 0.5967 ns
   * - the same, also beside nets that drive clock gates
     - \-
     - \-
     - 6 routing violations left

The blockages of the first routed runs were meant for met2 to met4 but, through a layer count that starts at
li1, stood on met1 to met3: a changed net (``net11274``, ``access_addr[3]``'s carrier) then ran 110 um on met4
on the track beside the clk_core trunk ``clock_core_4_542_net`` and added 8.2 fF to it, and the sink
``u_rx_buffer.g_stage[1].data_q[16]`` below it arrived about 10 ps later than in release 1.1. The layers are now
named.

The worst paths through the changed logic, from the stage's extraction:

.. code-block:: text

   func setup at ss   +0.569 ns  u_regs.u_moderation.value[14] -> eco_irqmod_348, 350 (zero test) -> spares 5_0_5,
                                  5_2_5, 5_3_4, 5_3_5, 5_3_3, 5_4_1, 5_4_2 -> eco_irqmod_373 ... -> u_tx_moderation.timer[10]/D
   func hold at ff    +0.869 ns  u_regs.u_moderation.value[8] -> eco_spare_5_0_6 -> eco_irqmod_265 -> u_regs.read_data[8]/D
   shift setup at ss  +42.863 ns u_rx_moderation.count[0] -> ... -> spares 6_1_5, 6_1_3, 6_1_1, 6_1_2 -> eco_irqmod_439 ...
   shift hold at ff   +0.306 ns  u_regs.u_moderation.value[1] -> eco_spare_5_2_6 -> eco_irqmod_254 -> u_regs.read_data[1]/D

The stage also reports shift-mode hold at -0.142 ns (ss) and -0.089 ns (ff) away from the patch, at
``u_utp_rx1.byte_data[7]`` and ``[0]``: the same session on release 1.1's final DEF gives the same two figures at
the same ends, so they come from the stage's estimate of the input ports' timing, not from the change; the
sign-off's slack check passes with hold at +0.087 ns in shift mode.

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-004
     - eco-005
     - Goal
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 429
     - 165
     - \-
   * - keeps (ports, pins, pin order, outline, base layers, clock tree) and layers met5, via4
     - 8 of 8 passed
     - 8 of 8 passed
     - \-

The routing session routed 697 nets, and the sign-off counts 165 as rerouted. By a comparison of the two final
DEFs 169 net statements differ, 54 of them the patch's new nets; none is a clock net.

Clock report
------------

The project's clock report on the 1.2 layout, with the parasitics of the recording run, passes in both modes at
ss, tt and ff. Every tree figure equals release 1.1's (at ss in func: core 2.73 to 3.20 ns, mem 2.91 to 3.36,
line 2.47 to 2.93, mgmt 2.38 to 2.52; skew 0.47 at most, insertion 3.36 at most). The crossings at ss, with the
shift-mode pair also read to four decimals from a copy of the report script that prints them (the committed
script prints two):

.. list-table::
   :header-rows: 1

   * - Crossing at ss
     - Release 1.1
     - eco-004
     - eco-005
   * - func, core-mem / core-line
     - 0.59 / 0.40
     - 0.59 / 0.40
     - 0.59 / 0.40
   * - shift, core-mem
     - 0.5490
     - 0.545
     - 0.5466
   * - shift, core-line
     - 0.5959
     - 0.601
     - 0.5967

The shift-mode core-line pair is ``u_rx_buffer.g_stage[1].data_q[16]`` (clk_core, 3.0467 ns in release 1.1,
3.0477 ns now) to ``u_utp_rx0.partial[22]`` (clk_line, 2.4508 and 2.4509 ns). On that register's clock path,
against release 1.1's parasitics, ``clock_core_0_412_net``, which drives its clock gate and takes no blockage,
gains 1.4 fF (``net11274`` now runs beside it), and the trunk net ``clock_core_5_546_net`` 1.3 fF from address
wires that cross it; the trunk net ``clock_core_4_542_net``, 8.2 fF heavier before the blockages stood on met4,
gains 0.2 fF. Blockages beside nets that drive clock gates too left routing violations in two trials (rows
above), so the rise stays, listed in ``signoff/pending``; it is within the limit.
At tt and ff every crossing is 0.37 ns or less.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-003 (1.1)
     - eco-004 (1.2)
     - eco-005 (1.2)
   * - Setup at ss, func and shift (ns)
     - +0.664, +1.484
     - +0.403, +1.484
     - +0.173, +1.484
   * - Hold at ff, func and shift (ns)
     - +0.093, +0.087
     - +0.093, +0.087
     - +0.093, +0.087
   * - Slew and capacitance misses
     - none
     - 28 pins on 5 nets, 5 drivers
     - none (worst 1.491 ns for 1.5, 192.1 fF for 194.1)
   * - Crossings at ss, shift (ns, pair measure)
     - 0.549, 0.596
     - 0.545, 0.601
     - 0.547, 0.597
   * - Spare cells rewired, nets rerouted
     - \-
     - 58, 429
     - 49, 165
   * - Power in the workload, static IR drop
     - 119.36 mW, 0.16%
     - 119.15 mW, 0.16%
     - 119.16 mW, 0.16%
   * - Bench, simulated seconds in the recording run
     - 34.0 s
     - 23.1 s
     - 22.1 s
   * - Coverage, mutants (bench alone)
     - 98.7%, 97.1%; 93.3%, 95.0%
     - 98.8%, 97.3%; 100%, 100%
     - 98.8%, 97.3%; 96.7%, 100%

Bench, coverage and mutants
---------------------------

The bench of release 1.2 now holds the test of writes in flight as the bound or a time limit runs out (review
row N3, commit 09bd810). Its ten runs took 22.1 s of simulation in the recording run, under the 30 s that
release 1.2 asks for and the sign-off's 40 s:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall (s)
   * - workload
     - 744 us
     - 1.43
   * - lengths
     - 3.68 ms
     - 7.03
   * - rx_errors
     - 433 us
     - 0.83
   * - axi_errors
     - 220 us
     - 0.65
   * - reset_core
     - 427 us
     - 0.65
   * - reset_mgmt
     - 257 us
     - 0.46
   * - lookup
     - 1.09 ms
     - 1.93
   * - tx_control
     - 565 us
     - 1.05
   * - rings
     - 943 us
     - 1.96
   * - moderation
     - 3.27 ms
     - 6.20

The workload keeps 125 cells on its quietest stream in the window, with the cell gap at 53 and the state
write-back at 5. Coverage by the bench alone: 98.8% of lines and 97.3% of branches. Mutants: all 30 of the draw
were caught, one more was proved equivalent, and all 20 in control logic; by the bench alone 96.7% and 100%, which
is what binds at a release. The three faults planted in the new logic each failed the bench.

Other checks
------------

``make rev12-checks`` with the recording run's parasitics, on the 1.2 layout:

* the clock report passes in func and shift at ss, tt and ff (above);
* utilization 45.08% of the core by synthesized cells and macros, 49.60% with taps, aspect ratio 3.499;
* scan chains: 19,593 scan flops, each on exactly one of 8 chains; scan shift through all 8 chains in 12,579
  cycles, as release 1.1's;
* the four-state reset check of the 1.2 RTL and of the routed netlist: pass.

The views differ from release 1.1's only in the Liberty tables (58 ps at most, ``reg_rdata[14]`` from
``clk_mgmt``, at ss; 31 ps at tt, 17 ps at ff) and the block SDC's clock arrivals (2 ps); the LEF and the pin
order are unchanged, and the models were checked against the layout's timing within 24 ps at each corner.
``releases/sha256sums`` holds the new 1.2 layout's checksums; the 1.0 and 1.1 lines are unchanged, and a rebuild
of the stage from the same inputs gave byte-identical DEF and GDS.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=8`` from a clean checkout of 300d3cb with an empty build folder, on this machine (15
cores, 47 GB; a CI trial and ``make rev12-checks`` in the working checkout ran beside it for its first 20
minutes), ended with exit 0 after 157 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - the three layouts and their views, from committed files
     - 31
     - ``release_sums: all 6 layouts match releases/sha256sums``
   * - releases 1.0 and 1.1 at the release bars, side by side at 6 jobs each
     - 54 and 57
     - ``SIGNOFF PASS dubhe_sar: 30 passed; not applicable: lock, frozen, levels, faults`` and
       ``SIGNOFF PASS dubhe_sar_irqmod: 31 passed; not applicable: lock, levels, faults``
   * - release 1.2 at the release bars, 8 jobs
     - 47
     - ``SIGNOFF PASS dubhe_sar_rev12: 32 passed; not applicable: lock, levels``
   * - the project's scripts on the three layouts
     - 22
     - all pass: the clock report in func and shift at ss, tt and ff (18 reports), utilization and aspect
       ratio, scan chains and shift (8 chains; 12,274 cycles for 1.0, 12,579 for 1.1 and 1.2), the four-state
       reset check of each RTL and routed netlist

The lock item is not applicable there because the specification's lock folder does not stand beside a clone
elsewhere, as in CI; the working checkout's runs pass it (``PASS lock`` in the recording run above). The
bench's simulated time in these runs was 28.9 s (1.0) and 35.5 s (1.1), run side by side, and 24.4 s (1.2),
under the sign-off's 40 s. At this length a ``make signoff`` fits in a working session with some two hours
to spare.

Weaknesses
----------

* The margins at ss are thin: 9 ps of slew, 2 fF of load and 0.173 ns of setup (above). A later change that
  loads the same nets has no room.
* The load model's wire capacitance (0.19 fF per um of span) was fitted on four nets of one placement, and its
  75% allowance on this layout; the searches are seeded and repeat exactly, but a small change of the patch
  moves many gates, as the table above shows.
* Two gates of the REVISION decode stand 0.4 and 1.3 mm from the logic they join (above).
* The blockages cover trunk nets only; nets that drive clock gates and leaf nets take new neighbours, which is
  where the crossing's 0.8 ps comes from.
* The stage's own extraction differs from the sign-off's (slew about 0.1 to 0.17 ns higher, shift-mode hold at
  the UTOPIA inputs below zero on release 1.1's layout too); only the sign-off's figures are taken as results.
