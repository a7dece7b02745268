eco-004: release 1.2 as a metal-only ECO on release 1.1
=======================================================

Superseded: release 1.2's layout is now that of runs/eco-006 (after runs/eco-005), built by a new ECO stage; this
record stays as the run that it describes.

Release 1.2 (the moderation bound and REVISION) was built as a metal-only ECO on release 1.1's final database,
with the ECO stage of commit 5e5742a, in one checkout with every earlier stage up to date, and signed off without the release bars
at first, since two items were seen to be open before the run. Every cell of release 1.1 stands where it was, the
change rewires 58 of the 600 spare cells, and met5 with via4 is unchanged. The sign-off passes everything but
the electrical check: five nets of release 1.1's logic, which the patch reads from spares 200 to 250 um away,
exceed the slew or capacitance limit at ss. The project's clock report fails on one figure: the shift-mode
crossing between clk_core and clk_line at ss rises from 0.596 to 0.601 ns, 1 ps over the limit. Release 1.2 is
therefore not signed off, and both items stand in ``signoff/pending``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dubhe_sar_rev12 (not signed off): 29 passed; failed: electrical, rebuilt, record;
   not applicable: levels, faults

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 28 pins over; worst eco_irqmod_350/Y 1.755 ns (at most 1.486),
              eco_spare_4_0_2/A 1.755 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 5 pins over; worst eco_irqmod_350/Y 111.7 fF (at most 93.39),
              u_regs.u_tx_moderation.timer[12]$_DFFE_PP0P_/Q 126.9 fF (at most 115.4)
         (the same in shift mode)
   PASS  frozen        8 of 8 items passed
   PASS  equiv         6 of 6 items passed
   PASS  slack        45 of 45 items passed

The rebuilt item failed because the run started while the 1.2 views were still being written; run alone
afterwards it passed (``PASS rebuilt 6 of 6``). The record item asks for a first ``--record`` run of the new
configuration, which followed (below). The five nets are the time field's zero test (``eco_irqmod_net088``, driven by a ``nand2_1``) and four timer
bits of the moderation units (``u_tx_moderation.timer[8]``, ``[11]``, ``[12]`` and ``u_rx_moderation.timer[7]``),
at 1.53 to 1.76 ns of slew against 1.5.

The netlist difference and the patch
------------------------------------

The 1.2 RTL, synthesized as the frozen design, differs from release 1.1's synthesized netlist at 49 next-state
points: the count and timer registers of both moderation units, irq_events[1:0] and read_data bits 1 and 8. The
patch enters release 1.1's final netlist at six pins of four glue cells, where the old value ORed with the
change's term gives the new function at every changed point (doc/floorplan.rst, section Metal-only ECO of release
1.2). It needs 40 gates: 15 two-input NAND, 12 NOR, 2 AND-OR-invert, 1 AND and 1 OR on muxes, 3 muxes that select a
tie cell's high output for REVISION, and 6 inverters; nine nets longer than 300 um take an inverter pair of their
group as driver. By type, 12 ``inv_2``, 12 ``inv_4``, 10 ``nand2_2``, 9 ``nor2_2``, 10 ``a21oi_2`` and 5
``mux2_2`` are used, in 13 groups of rows 4 to 6, and 517 spares are left, the 75 ``dfrtp_1`` among them. The
patched 1.1 netlist agrees with the synthesized 1.2 netlist at all 25,831 next-state points over 16,384
simulated patterns, and the sign-off's equivalence check proves the final netlist equal to it.

.. list-table:: Spare cells used, as eco_spare_ROW_COLUMN_N (N is 1 for inv_2 to 6 for mux2_2)
   :header-rows: 1

   * - Type
     - Used
     - Groups (ROW_COLUMN)
   * - ``inv_2``
     - 12
     - 4_0 to 4_4, 5_0 to 5_4, 6_0, 6_2
   * - ``inv_4``
     - 12
     - 4_0 to 4_4, 5_0 to 5_4, 6_0, 6_2
   * - ``nand2_2``
     - 10
     - 4_0, 4_1, 4_2, 5_0 to 5_4, 6_0, 6_1
   * - ``nor2_2``
     - 9
     - 4_0, 4_1, 4_2, 5_0 to 5_3, 6_0, 6_1
   * - ``a21oi_2``
     - 10
     - 4_0, 4_1, 4_2, 5_0 to 5_4, 6_0, 6_1
   * - ``mux2_2``
     - 5
     - 4_0, 5_0 to 5_3

Every other spare cell is left: all of the 62 groups outside rows 4 to 6 and the cells of those rows not named
above, 517 in all, among them the 75 ``dfrtp_1``. The tie nets ``eco_spare_4_0_high``, ``eco_spare_5_0_high`` to
``eco_spare_5_4_high`` and ``eco_spare_6_0_high`` carry the high inputs; REVISION bit 8 is ``eco_spare_5_1_high`` and bit 1
``eco_spare_5_0_high``.

How the ECO reached this
------------------------

The ECO stage reports timing on its own extraction at ss and ff. Each row is one run of the stage on release
1.1's database, in order; the decisive changes are in bold.

.. list-table::
   :header-rows: 1
   :widths: 48 14 14 24

   * - Patch and placement
     - Setup at ss (ns)
     - Slew, capacitance misses
     - Cause of the worst miss
   * - insertion at the units' outputs and the read data, nearest spare of the mapped type
     - -4.772
     - 44, 17
     - six spare stages on 300 to 800 um wires
   * - at-change gates first, terms read from the layout where it carries them
     - -2.899
     - 73, 18
     - the OR at read_next sits after the read mux's long path
   * - **edits at one or two input pins, on the shortest path in logic levels**
     - -0.254
     - 89, 21
     - the tap of ``access_addr[0]`` slows its flop on the read mux path
   * - **register bits read from their strongest carrier**
     - +0.195
     - 40, 10
     - weak taps over long wires
   * - inverter pairs on spare nets over 300 um
     - +0.317
     - 34, 5
     - weak taps
   * - REVISION value from the groups' tie cells (muxes)
     - +0.131
     - 51, 10
     - the muxes take row 5's spares
   * - the bound through the time field ORed into the comparison
     - -5.450
     - 7, 2
     - the field's zero test now stands ahead of the whole comparison
   * - **the count joins the bound in the last gate; 400 placement orders, least wire beyond reach kept**
     - +0.339
     - 28, 5
     - four timer taps and the field's zero test, 200 to 250 um
   * - the same with routing blockages beside the clk_core trunk
     - +0.327
     - 28, 5
     - the router rerouted 36 clock nets, the trunk among them (+82 ps on the trunk's sinks)
   * - the same with three times the spacing on the rerouted nets
     - -0.907
     - 15, 4
     - a timer tap detoured (2.45 ns), a frozen path slowed

The last three rows were not kept. A fourth trial rerouted, in a second pass at three times the spacing, the
nine nets of the change that ran within 2 um of the trunk: the router then moved 918 nets, 20 clock nets among
them, and the shift-mode crossing read 0.518 ns on the stage's extraction, against 0.510 without that pass and
0.505 for release 1.1. The cause that stays is the geometry of release 1.1's spares: the moderation
units sit at 800 to 1100, 1800 to 1940 um, and only groups eco_spare_5_0 and eco_spare_5_1 lie within 150 um of
them, against some 30 register outputs and terms that the patch reads. Every arrangement tried left four or more
of those reads on wires of 200 um or more from a weak driver.

The worst paths through the changed logic, from the stage's extraction:

.. code-block:: text

   func setup at ss   +1.259 ns  u_regs.u_moderation.value[8] -> eco_irqmod_350 -> spares 4_0_2, 6_0_3, 6_0_1, 6_0_2,
                                  5_1_4, 5_1_5, 5_1_2 -> eco_irqmod_373 ... -> u_regs.u_tx_moderation.timer[10]/D
   func hold at ff    +0.856 ns  u_regs.u_moderation.value[1] -> eco_spare_5_0_6 -> u_regs.read_data[1]/D
   shift setup at ss  +43.023 ns
   shift hold at ff   +0.322 ns  u_regs.u_moderation.value[1] -> u_regs.read_data[1]/D

The sign-off's slack check passed all 45 items.

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-004
     - Goal
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 429
     - \-
   * - keeps (ports, pins, pin order, outline, base layers, clock tree) and layers met5, via4
     - 8 of 8 passed
     - \-

By a comparison of the two final DEFs 367 nets differ: the 114 that the change touched and the neighbours that the router
moved, three leaf nets of the clk_core tree among them (``clock_core_0_395_net``, ``_396_``, ``_400_``).

Clock report
------------

The clock report now measures each crossing over every register pair (commit 407440d): 5,247 core-mem and 4,100
core-line pairs in func, 5,384 and 4,349 in shift, the same at every corner. It passes on releases 1.0 and 1.1
with the parasitics of their clean-checkout sign-off runs; the two give equal figures. With a limit lowered to 0.5
ns it failed, as it must:

.. code-block:: text

   crossing core-mem    5247 pairs (716 core to mem, 4531 mem to core), 4202 registers  skew  0.59 ns (limit 0.5)
       u_reasm_state.buffer_data_q[18]$_DFF_P_/CLK at 2.77 to u_reasm_state.u_bank0.wr_data_q[18]$_DFF_P_/CLK at 3.36  FAIL
   clock_report: FAIL 1 figures over their limits

On release 1.2's layout every tree figure equals release 1.1's, and every crossing stays as it was but one:

.. list-table::
   :header-rows: 1

   * - Crossing at ss
     - Release 1.1
     - Release 1.2
   * - func, core-mem / core-line
     - 0.593 / 0.40
     - 0.59 / 0.40
   * - shift, core-mem / core-line
     - 0.549 / 0.596
     - 0.545 / **0.601**

The shift-mode pair is ``u_rx_buffer.g_stage[1].data_q[16]`` (clk_core, 3.047 ns in release 1.1, 3.051 ns now) to
``u_utp_rx0.partial[22]`` (clk_line, 2.451 ns). No net of that sink's clock path was rerouted, so the 4 ps come
from the coupling of new wires beside the clk_core trunk (``clock_core_4_542_net``, ``clock_core_5_546_net``),
which passes between spare groups eco_spare_5_1 and eco_spare_5_2. On the stage's own extraction the same pair
moves from 0.505 to 0.510 ns. A fix needs the new wires kept off the trunk's tracks; blockages beside the trunk
made the router reroute the trunk itself.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-003 (1.1)
     - eco-004 (1.2)
   * - Setup at ss, func and shift (ns)
     - +0.664, +1.484
     - +0.403, +1.484
   * - Hold at ff, func and shift (ns)
     - +0.093, +0.087
     - +0.093, +0.087
   * - Clock trees at ss, func (ns)
     - core 2.73 to 3.20, mem 2.91 to 3.36, line 2.47 to 2.93
     - the same
   * - Crossings at ss, core-mem and core-line (ns, pair measure)
     - 0.59, 0.40 (func); 0.549, 0.596 (shift)
     - 0.59, 0.40 (func); 0.545, 0.601 (shift)
   * - Slew and capacitance misses
     - none
     - 28 pins on 5 nets, 5 drivers
   * - Placed cells, cell area
     - 60,814, 890,833 um2
     - the same cells in the same places
   * - Power in the workload
     - 119.36 mW
     - 119.15 mW (the workload run is shorter)
   * - Static IR drop
     - 0.16%
     - 0.16%
   * - Bench, simulated seconds in the sign-off run
     - 39.8 s (34.0 s recorded)
     - 28.2 s
   * - Coverage, mutants (bench alone)
     - 98.7%, 97.1%; 93.3%, 95.0%
     - 98.8%, 97.3%; 100%, 100%

Bench, coverage and mutants
---------------------------

The bench of release 1.2 keeps every run and case of release 1.1 and adds the bound and REVISION cases
(doc/design_review.rst). Its ten runs took 28.2 s of simulation in the sign-off run, against 28.0 s in
a run of the bench alone on a quieter machine and 34.0 to 49 s for release 1.1's bench; the per-run wall times in
the sign-off run:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall (s)
   * - workload
     - 744 us
     - 2.0
   * - lengths
     - 3.68 ms
     - 7.8
   * - rx_errors
     - 433 us
     - 1.1
   * - axi_errors
     - 220 us
     - 0.6
   * - reset_core
     - 427 us
     - 1.2
   * - reset_mgmt
     - 257 us
     - 0.6
   * - lookup
     - 1.09 ms
     - 3.0
   * - tx_control
     - 565 us
     - 1.6
   * - rings
     - 943 us
     - 2.7
   * - moderation
     - 2.82 ms
     - 7.7

``lengths`` (a 65,535-byte PDU at line rate) and ``moderation`` (four waits of the 32,640-cycle bound) take half
of it. The design's own cost per simulated cycle is about 95% of the time; the bench's share fell when its AXI
and PHY models drove their outputs at the falling edge of ``clk_core`` instead of 1 ns after the rising one, and
its edge events fired only while a wait was open, 27% fewer instructions for the same runs. The workload keeps
125 cells on its quietest stream in the measuring window (199 before), with the cell gap at 53 and the state
write-back at 5.

Coverage and mutants by the bench alone: 98.8% of lines and 97.3% of branches. All 30 mutants over all modules were caught, one more
was proved equivalent (``dubhe_sar.sv`` line 350), and all 20 in control logic; the draw held none in the lines that
release 1.2 adds. Three faults planted in those lines (the bound at 254 x 128 cycles, the bound only from a count
of 3, REVISION reading 0x0103) are listed under ``[[fault]]`` in the configuration.

Other checks
------------

* Utilization 45.08% of the core by synthesized cells and macros, 49.60% with taps, aspect ratio 3.499.
* Scan shift through all eight chains, 12,579 cycles, as release 1.1's.
* Four-state reset check of the 1.2 RTL and of the routed netlist: pass.
* The views differ from release 1.1's only in the Liberty tables (54 ps at most, ``reg_rdata[14]``) and the block
  SDC's clock arrival (3 ps); the models were checked against the layout's timing within 24 ps.
* ``releases/sha256sums`` holds the final DEF and GDS of the three releases. A rebuild of the 1.0 flow and the 1.1
  ECO in this checkout gave byte-identical DEFs. With one byte added to release 1.1's DEF the check failed:

  .. code-block:: text

     release 1.1: dubhe_sar_irqmod/final.def DIFFERS (sha256 29025cb2...)
     release_sums: 1 of 6 layouts differ from releases/sha256sums or are missing

Record run
----------

The first recording run of the configuration was killed for lack of memory 30 minutes in, while a CI trial and an
ECO trial ran beside it. It ran again alone, in 41 minutes, with the two misses listed in ``signoff/pending``, and
wrote the configuration's 16 figures to runs/signoff.csv:

.. code-block:: text

   PASS  faults       3 of 3 items passed
   OPEN  electrical   15 of 19 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dubhe_sar_rev12 (not signed off): 31 passed; open: electrical; not applicable: levels, record

The three faults planted in the new logic each failed the bench. The bench's ten runs took 23.1 s of simulation
in this recording run. At the release bars (``--release``) nothing may be open, so the configuration fails
there until the electrical item is closed.

Not run
-------

``make signoff`` from a clean checkout over all three configurations was not run; at about four hours it does not
fit beside this run's work. The 1.0 and 1.1 configurations were not signed off again; their layouts match the
checksums of eco-003's builds (the DEFs byte for byte, the GDS files by geometry, since they are now written
without dates).
