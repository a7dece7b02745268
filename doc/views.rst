Views for the top level
=======================

The top level takes ``dubhe_sar`` as a hard macro. ``make views`` builds its views from the final layout in
the build folder (the flow's ``6_final.def``), checks them and copies the committed ones to ``views/``. Every
step runs in a session of its own, so ``make -j3 views`` runs the three corners side by side. Netlists,
parasitics and logs stay in ``build/dubhe_sar/views/``. The views of release 1.1 are built the same way from
the ECO's layout by ``make irqmod-views``, which copies them to ``views/1.1/`` (Integration notes, section
Release 1.1, lists what changed), and those of release 1.2 by ``make rev12-views`` into ``views/1.2/``
(Integration notes, section Release 1.2).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Abstract
     - ``views/dubhe_sar.lef``
     - ``write_abstract_lef``, then ``scripts/views/finish_lef.py``
   * - Timing models
     - ``views/dubhe_sar_CORNER.lib``
     - ``write_timing_model``, then ``scripts/views/finish_model.py``
   * - Constraints
     - ``views/dubhe_sar.sdc``
     - ``scripts/views/block_sdc.py``
   * - UTOPIA pin order
     - ``views/utopia_pins.csv``
     - ``scripts/views/pin_order.py``
   * - Netlists
     - ``build/dubhe_sar/views/dubhe_sar.v``, ``dubhe_sar_pg.v`` (with supply pins)
     - ``write_verilog``
   * - Parasitics
     - ``build/dubhe_sar/views/spef/CORNER.spef``
     - ``extract_parasitics``

Abstract
--------

The abstract has the die outline (1490.94 by 5198.29 um in route-010), every signal pin with its layer and
shape, and the supply pins ``VDD`` and ``VSS`` as the met5 straps of the grid, which the top ties to its
``vccd1`` and ``vssd1``. li1 and met1 to met4 are obstructed over the whole block, and met5 is left free
between the straps. Each signal pin carries the antenna figures of the cell pins on its net, read from the
cells' LEFs: ``ANTENNAGATEAREA`` is the gate area of the inputs it reaches and ``ANTENNADIFFAREA`` the
diffusion of its drivers and diodes. The tied AXI outputs and the unread inputs (see the sign-off
configuration's allowances) have none.

Timing models
-------------

Each corner is written in a session of its own, because with several corners loaded the fast model takes the
slow clock-to-output. The session reads the final layout, the corner's cell library, the SRAM view and the
parasitics extracted at that corner, and a copy of the functional constraints that ``write_sdc`` gives after
``constraints/func.sdc`` is read, with clocks propagated. The copy drops every driving cell, which the model
writer would count into every arc, and the port delays, derates and uncertainties, which are the top's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
   * - ss_100C_1v60
     - sky130_fd_sc_hd__ss_100C_1v60
     - rules.openrcx.sky130A.max.calibre
   * - tt_025C_1v80
     - sky130_fd_sc_hd__tt_025C_1v80
     - rules.openrcx.sky130A.nom.calibre
   * - ff_n40C_1v95
     - sky130_fd_sc_hd__ff_n40C_1v95
     - rules.openrcx.sky130A.min.calibre

The cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm) come from the extraction section
of the kit's magic technology file, since the technology LEF has none. The ``spef_extractor`` rules give about
half the capacitance and are not used. On route-010 the three files equal the parasitics of the sign-off run,
dates aside.

``write_timing_model`` gives setup and hold of the AXI and register-port inputs against ``clk_core`` and
``clk_mgmt``, clock-to-output arcs of their outputs, and the clock tree paths. ``finish_model.py`` then
mends what the writer leaves out or gets wrong:

* The UTOPIA registers run on ``clk_line``, which starts inside the block, and the writer relates arcs only to
  clocks on a pin. Setup and hold of the UTOPIA inputs and clock-to-output of the UTOPIA outputs (at seven
  loads) are measured against ``utp_clk`` at its pin and added with ``utp_clk`` as the related pin. OpenSTA
  reads them with a warning (STA-1212, timing group from an output port) and times them.
* The writer relates ``utp_clk`` to itself. Its arc becomes one ``rising_edge`` arc from ``clk_core``, since
  both of its edges follow a rising edge of ``clk_core`` at the divider.
* The clock tree paths of ``clk_core`` and ``clk_mgmt`` are the least and greatest latency of their
  registers. The two dividers stand at the root and would set the least, so they are left out.
* The resets are bounded by 12.5 ns with the clock latency ignored. The writer subtracts the latency all the
  same, so the recovery of ``rst_n`` and ``mgmt_rst_n`` is measured as the constraints time it.
* ``VDD`` and ``VSS`` become supply pins.

The models hold no derate. The top derates the block's arcs as it does its cells. They cover the functional
mode only, with ``test_mode`` and ``scan_en`` at 0, so the scan ports have no arcs.

Without the driving cell and the derates, the latencies of the models are 0.1 to 0.2 ns shorter at ss than
those of the block's clock report (Integration notes, section Clocks). The rising edges of route-010, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` tree paths
     - ``clk_mgmt`` tree paths
     - Mean arrival in the constraints, ``clk_core``, ``clk_mgmt``
   * - ss_100C_1v60
     - 2.53 to 3.00
     - 2.27 to 2.42
     - 2.771, 2.356
   * - tt_025C_1v80
     - 1.44 to 1.70
     - 1.25 to 1.37
     - 1.576, 1.304
   * - ff_n40C_1v95
     - 0.98 to 1.16
     - 0.83 to 0.92
     - 1.081, 0.872

Constraints
-----------

``views/dubhe_sar.sdc`` constrains the block's pins in the top's terms: ``clk_core`` and ``clk_mgmt`` on
their pins, ``utp_clk`` created on its pin from ``clk_core`` divided by 4, and the port budgets of
doc/interface.rst by interface. Inside the block the AXI and register-port budgets count from the mean clock
arrival at the registers. The model puts that arrival after its clock pin, so each delay is moved by the mean
arrival at the corner that ``sar_corner`` names. The UTOPIA budgets stand against ``utp_clk`` at its pin, as
in the block. The resets and the ``clk_mgmt`` crossings keep their bounds and reasons.

Checks
------

``check_pin_order.py`` reads the table 'UTOPIA pin order' of doc/floorplan.rst and holds the CSV to it: the
same 45 pins in the same order from north to south, all on the west edge, at distinct heights.

``check_model.tcl`` times each model around a wrapper and the block with its parasitics at the model's corner,
with the same clocks, zero port delays and 20 fF on the outputs. Each port's setup and hold slack, rise and
fall, against its interface clock, and the latency of ``utp_clk`` at its pin must agree within 30 ps. The model
lacks the clock reconvergence credit and interpolates its output tables between loads, which gave up to 24 ps
at ss on route-010 (setup of ``axi_araddr[20]``, falling), 16 ps at tt and 14 ps at ff. A port with a slack on
one side only fails, as does any path from an input straight to an output on one side only.

Not checked
-----------

* The models at input slews and output loads other than the constraints' (0 ns and 20 fF in the check).
* Where a port reaches registers of two clocks, only its worst slack against its interface clock.
* The clock tree paths against an independent measure, and the arcs' load tables away from 20 fF.
* The shift mode, and the abstract against the GDS.
* The budgets of the constraints against the block's own sign-off.
