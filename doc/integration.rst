Integration notes
=================

``dubhe_sar`` is delivered to the chip as a hard macro of 1490.94 by 5198.29 um
with a core of 1482.58 by 5187.04 um (route-010, commit bf58a9b). From route-014 the
rows fill the margins to a core of 1484.88 by 5192.48 um, with the signal pins, macros
and supply strap heights where route-010 put them (doc/floorplan.rst, Outline). It holds
about 59,800 placed cells and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
in a column along the west side. Signals are routed on met1 to met4, and met5
carries only the supply straps. The layout of route-010 passes the sign-off in
both modes at every corner, with 30 checks passed and four not applicable. Each
figure below names the run it comes from. Figures marked as estimates rest on
the SRAM's typical view, the only one the kit has.

Pins stand on all four edges, on met3 on the west and east edges and on met2 on
the north and south edges (route-010, final DEF):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interface
   * - West
     - 45
     - both UTOPIA ports and ``utp_clk``
   * - East
     - 261
     - AXI4 master, ``irq``, ``clk_core``, ``rst_n``
   * - South
     - 81
     - register port, ``clk_mgmt``, ``mgmt_rst_n``
   * - North
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

The UTOPIA pins run from 3226.26 um (``utp0_rx_clav``) down to 2934.54 um
(``utp1_tx_soc``) above the south edge, 6.12 or 6.8 um apart, in the order of
Floorplan, section Pins, which the top must keep.

Clocks
------

The block takes two clocks and forwards one. ``clk_mem`` (25 ns) and
``clk_line`` (50 ns) are divided from ``clk_core`` inside the block, beside the
``clk_core`` pin, so the top delivers only ``clk_core`` and ``clk_mgmt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (route-010)
     - Period
     - Sinks
   * - ``clk_core``
     - in, east edge, met3, 2670.70 um above the south edge
     - 12.5 ns, 50 ns in shift mode
     - 18,269 clock pins, and through the dividers 899 on ``clk_mem`` (the
       macros' 20 included) and 298 on ``clk_line``
   * - ``clk_mgmt``
     - in, south edge, met2, 751.87 um from the west edge
     - 40 ns, asynchronous to ``clk_core``
     - 85 clock pins
   * - ``utp_clk``
     - out, west edge, met3, 3080.06 um above the south edge
     - 50 ns
     - the framer

Every tree is built from its sinks up (Floorplan, section Clock trees). A root
buffer (``clock_core_root``, a ``clkbuf_16``) at the ``clk_core`` pin drives the
two dividers, the matched delay and a feed buffer, so the pin sees one small
load and the dividers a sharp edge. The feed buffer, also a ``clkbuf_16``,
drives the cells at the head of the ``clk_core`` branches. It stands against the
divider and select of the divided trees, so that ``clk_core`` reaches the
crossing registers together with ``clk_mem`` and ``clk_line``. Below the
branches, inverter levels group the leaves by location. Each clock gate is
copied for every cluster of its registers, and each copy, an ``sdlclkp_4``,
stands among its registers as their leaf. The clusters are sized for 0.035 pF,
and after extraction the largest load of a copy is 0.041 pF at ss. ``clk_line``
is built the same way below its select, with inverters as its leaves.
``clk_mem`` crosses the strip to a spine along the macro column, with a tap
beside each macro, and the leaf of each macro's ``clk0`` stands beside its pin
on the west face. The ``clk_mgmt`` select stands among the ``clk_mgmt``
registers by the south edge, and ``clk_mgmt`` reaches it from its pin through a
chain of clock buffers.

The project's clock report on the final layout of route-010 and its extracted
parasitics gives the latencies below, in ns from the ``clk_core`` pin (from the
``clk_mgmt`` pin for ``clk_mgmt`` in functional mode). Each is the mean of the
early and late arrival at a clock pin, and the range spans one tree. The crossing
figures are those of the pair measure below, run on that layout in runs/eco-004. Every tree
stays within the project's limits of 3.5 ns insertion delay and 0.6 ns skew,
and every crossing within 0.6 ns. At ss the crossings keep 0.05 ns of margin
or less, and in shift mode the crossing between ``clk_core`` and ``clk_line`` reaches
the limit (0.596 ns).

The crossing skew is measured over every pair of registers in which a register
of one tree launches data into a register of the other, between ``clk_core`` and
``clk_mem`` and between ``clk_core`` and ``clk_line``, in both directions. Each
register input is traced back through the logic, with the mode's case analysis
in effect, so every corner of a mode counts the same pairs: 5,247 core-mem and
4,100 core-line pairs in func, 5,384 and 4,349 in shift. Data inputs count in
both modes and scan inputs in shift mode only. The skew of a pair is the
difference of the latencies at its two clock pins. Enables of ``clk_core``
clock gates driven from ``clk_mem`` and ``clk_line`` registers (640 paths) are
not counted as pairs: at the gate's own clock pin they show up to 0.96 ns at ss,
at the registers behind the gates 0.59 ns at most, and the sign-off times the
gate enables with the real latencies (3.4 ns of setup slack or more at ss, 0.85 ns
of hold slack or more at ff at the two worst gates). Releases 1.0 and 1.1 give
the same crossing figures in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core
     - clk_mem
     - clk_line
     - clk_mgmt
     - Crossing skew core-mem, core-line
   * - func, ss
     - 2.73 to 3.20
     - 2.91 to 3.36
     - 2.47 to 2.93
     - 2.38 to 2.52
     - 0.59, 0.40
   * - func, tt
     - 1.54 to 1.81
     - 1.62 to 1.89
     - 1.33 to 1.59
     - 1.31 to 1.43
     - 0.32, 0.29
   * - func, ff
     - 1.06 to 1.23
     - 1.11 to 1.29
     - 0.88 to 1.06
     - 0.87 to 0.96
     - 0.22, 0.23
   * - shift, ss
     - 2.73 to 3.20
     - 2.87 to 3.32
     - 2.44 to 2.90
     - 2.14 to 2.29
     - 0.55, 0.60
   * - shift, tt
     - 1.54 to 1.81
     - 1.64 to 1.90
     - 1.35 to 1.62
     - 1.18 to 1.30
     - 0.34, 0.36
   * - shift, ff
     - 1.06 to 1.23
     - 1.14 to 1.32
     - 0.91 to 1.09
     - 0.78 to 0.87
     - 0.25, 0.26

The AXI budgets (input delay 5.0 ns, output delay 5.6 ns) and the register port
budgets (16 and 18 ns) are taken against the mean arrival of the clock at the
block's registers, not against the pin. The route-010 sign-off put that arrival
at 2.97, 1.68 and 1.15 ns after the ``clk_core`` pin at ss, tt and ff, and at
2.46, 1.36 and 0.91 ns after the ``clk_mgmt`` pin. The top must therefore time
the host bridge and the register port master against the pin's clock plus this
latency. The Liberty models carry it from an ideal edge at the pin (2.77, 1.58
and 1.08 ns for ``clk_core``), and the top's own driver adds to that.

Forwarded clock
~~~~~~~~~~~~~~~

``utp_clk`` is ``clk_line`` taken off its tree at the UTOPIA channel through a
leaf inverter and a delay buffer of its own, and it leaves between the two ports
(position 23 of 45). It stops low at the third ``clk_core`` edge after ``rst_n``
falls and restarts at the third edge after ``rst_n`` rises. A high phase is
never shorter than 12.5 ns.

The framer samples and launches on the rising edge of ``utp_clk``, and every
UTOPIA budget is taken at the block's pins against ``utp_clk`` at its own pin.
Inputs must be valid 26 ns after the rise and held 2 ns after the next rise, and
outputs are valid 20 ns before the next rise and held 2 ns after it. The wires
between the block and the framer, the clock's included, count against the
framer's side of these budgets. The insertion delay of ``utp_clk`` to its pin is
counted inside the block.

.. list-table:: UTOPIA timing, route-010, functional constraints on extracted parasitics
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - ``utp_clk`` at its pin, early to late
     - 3.45 to 3.82 ns
     - 1.93 to 2.14 ns
     - 1.30 to 1.44 ns
   * - Worst input setup, input hold
     - +17.35, +3.72 ns
     - +19.84, +2.95 ns
     - +20.84, +2.61 ns
   * - Worst output setup, output hold
     - +16.13, +7.22 ns
     - +22.50, +2.73 ns
     - +24.45, +1.08 ns

``utp_clk`` reaches its pin about 0.9 ns after the UTOPIA registers' clock at ss
(0.5 ns at tt, 0.4 ns at ff). The UTOPIA outputs meet their 2 ns hold with
delay cells sized at ff.

Shift-mode clocking
~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 the ``clk_mem`` and ``clk_line`` selects pass
``clk_core`` from the root buffer through a delay matched to a divider's
clock-to-output (a ``dlygate4sd1_1`` and a ``dlymetal6s2s_1`` in series), and
the ``clk_mgmt`` select takes ``clk_core`` from its pin through a chain of two
clock buffers of its own. ``test_mode`` reaches the ``clk_mgmt`` select through
a buffer chain from beside the other selects. Every register then shifts from
the ``clk_core`` pin, and the ``clk_mgmt`` pin is not used (the scan shift
check holds it at 0). In route-010 the divided trees arrive within 0.04 ns of
their functional-mode latency at every corner, and ``clk_mem`` stands at most
0.55 ns off ``clk_core`` at the crossing registers.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin (route-010)
     - Resets
   * - ``rst_n``
     - east edge, met3, 2658.46 um above the south edge
     - every control register on ``clk_core``, ``clk_mem`` and ``clk_line``, and
       the dividers
   * - ``mgmt_rst_n``
     - south edge, met2, 761.07 um from the west edge
     - the ``clk_mgmt`` side of the register port only

Both are active low, may assert at any time and release through two-flop
synchronizers in each domain. ``rst_n`` must also reset the host bridge's AXI
port, so that transactions abandoned by the block get no response after the
release.

``rst_n`` alone loses every cell in the ports, the receive buffer and the
transmit FIFOs, and abandons the AXI transactions in flight. From the fourth
``clk_mgmt`` edge after the assertion, ``reg_ack`` does not rise until the block
is ready again. An access that the core finished just before the assertion may
be acknowledged at the first three edges and is then not repeated. A register
request still pending is served once the block is ready, on the reset values.
``mgmt_rst_n`` alone lowers ``reg_ack`` and returns the ``clk_mgmt`` side to
idle. Registers, tables and traffic are untouched. A write in flight at
``mgmt_rst_n`` takes effect once or not at all, so the host must read the
register back.

The dividers have no asynchronous reset. They stop low at the third ``clk_core``
edge after ``rst_n`` falls, and at power-up they are unknown until then.
``clk_core`` must therefore run while ``rst_n`` is low, for at least three
rising edges. ``clk_mgmt`` must run for ``mgmt_rst_n`` to release.

.. list-table:: Release of ``rst_n``
   :header-rows: 1

   * - After ``rst_n`` rises
     - Event
   * - 2nd ``clk_core`` edge
     - ``clk_core`` domain leaves reset
   * - 3rd ``clk_core`` edge
     - dividers restart, first edge of ``clk_mem``, ``clk_line`` and ``utp_clk``
   * - 5th and 7th ``clk_core`` edges
     - ``clk_mem`` and ``clk_line`` domains leave reset
   * - then 512 ``clk_mem`` cycles
     - each unit that owns a macro clears it
   * - about 12.9 us
     - STATUS.core_ready rises, and the ports, AXI and the register port start

Until ``core_ready`` neither UTOPIA port asserts an enable, no AXI request is
issued, ``axi_rready`` and ``axi_bready`` are 0 and no register access is
acknowledged.

Scan
----

The block has full scan in 8 chains between ``scan_in[7:0]`` and
``scan_out[7:0]`` on the north edge. ``test_mode`` and ``scan_en``, on the same
edge, are static. Both are 0 in functional mode. In shift mode both are 1, and
every domain shifts from the ``clk_core`` pin at 20 MHz (50 ns). ``test_mode``
then also takes the synchronized resets straight from the pins, so the tester
must hold ``rst_n`` and ``mgmt_rst_n`` at 1, and ``scan_en`` enables every clock
gate. The shift constraints give the tester 10 ns
of input and output delay against the mean arrival of ``clk_core`` at the
registers. The ``scan_in`` pins stand at 847.55 to 1127.23 um from the west edge
and the ``scan_out`` pins at 1167.25 to 1446.93 um, about 40 um apart, with
``test_mode`` at 807.53 um and ``scan_en`` at 767.51 um (route-010).

The chains were traced through the final netlist of route-010 in shift mode.
Every chain is non-inverting, and the 19,531 scan flip-flops sit on exactly one
chain each. The rest of each chain is on ``clk_core``. The macros are not in
the chains, and their wrapper registers are.

.. list-table:: Chains of route-010
   :header-rows: 1

   * - Chain
     - Length
     - On clk_mem, clk_line, clk_mgmt
   * - 0
     - 2,442
     - 306, 54, 0
   * - 1
     - 2,442
     - 1, 60, 0
   * - 2
     - 2,442
     - 37, 5, 0
   * - 3
     - 2,441
     - 37, 11, 0
   * - 4
     - 2,441
     - 108, 168, 0
   * - 5
     - 2,441
     - 70, 0, 0
   * - 6
     - 2,441
     - 0, 0, 0
   * - 7
     - 2,441
     - 320, 0, 85

One load takes 2,442 cycles, 122.1 us at 20 MHz. The scan shift check of
route-010 shifted four patterns through every chain of the final netlist
without an error, in 12,274 cycles (Scan shift check).

In functional mode each ``scan_out`` bit is the last flip-flop of its chain.
Every chain ends on a flip-flop with an asynchronous reset (``sdfrtp_1`` in
route-010), so a reset gives every ``scan_out`` bit a known value, and the
four-state reset check of the route-010 netlist read ``scan_out`` known in every
sample. The top should not use ``scan_out`` outside shift mode.

Power
-----

The block has one supply pair at 1.8 V, ``VDD`` and ``VSS``, which also feeds
the macros' ``vccd1`` and ``vssd1`` rings. Both pins are the met5 straps of the
grid, 1.6 um wide, 27.2 um apart within a net and spanning the core width from
4.14 to 1486.72 um, and from 3.68 to 1488.56 um from route-014. ``VDD`` has 190 straps
centred from 32.64 to 5173.44 um above the south edge and ``VSS`` has 191 from 19.04 to
5187.04 um (route-010, and the same in route-014).
Below them the grid has met4 straps of 1.6 um at 27.14 um, which stop short of
the macros, and met1 rails on every row. The met5 straps drop onto the met4
sides of each macro's ring.

The top joins the met5 straps at both long edges. The IR drop below assumes
that each net is fed at every eighth strap (217.6 um apart) at 10 um and
1400 um from the west edge, so the top must connect at least those straps.

.. list-table:: Power, route-010 sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Total power at tt, workload activity
     - 119.27 mW, about 66 mA per rail (estimate)
   * - Of which the ten macros
     - 72.3 mW (estimate)
   * - Static IR drop, ``VDD`` and ``VSS``
     - 2.7 mV (0.15%) and 2.9 mV (0.16%), limit 54 mV (3%) (estimate)

The activity comes from the workload simulation without cell delays, so glitch
power is left out. The kit gives the SRAM a typical view only, so the project
takes each macro at 5 mW (50 mW for the ten) in the power and IR drop figures,
and the sign-off adds that to what the typical view gives under the workload,
about 2.2 mW per macro. The block's drop adds to that of the chip's grid, and
the 3% is the block's share of the chip's budget.

Host-side requirements
----------------------

The block cannot check these at its ports.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Basis
   * - Read latency must stay within 4 us for full transmit rate.
     - Each transmit FIFO holds four cells. With single-cell PDUs at 4 us of read
       latency, the longest cell gap was then 53 line cycles on every seed in
       simulation (Dubhe-SAR specification, section Host read latency).
   * - Write responses must return within about 1 us for full receive rate with
       single-cell PDUs.
     - The last done entry of a PDU waits for every earlier payload write
       response, and a PDU ends every 1.33 us. Slower responses lose no data,
       but the receive buffer fills and ``rx_enb_n`` is held high (Dubhe-SAR
       interface, section Integration requirements).
   * - The two beats of a descriptor must come from one snapshot of host memory.
     - The phase bit is in the second beat. A bridge that reads each 64-byte line
       as one snapshot meets this.
   * - The bridge supplies fixed values for the AXI lock, cache, protection, QoS,
       region and user signals.
     - The block has none of them.
   * - The host should plan on about 300 of the 512 receive connections for
       random VPI/VCI keys.
     - For 2,000 sets of random keys the first failed insert came after 295 keys
       on average, 234 to 353 for 90% of the sets. Keys that differ only in the
       low nine bits fill the table completely (Dubhe-SAR specification, section
       header_lookup). A failed insert returns status 2.

Hand-off views
--------------

The views are built from the final layout by ``make views``, except the GDS,
which ``make gds`` writes. ``views/`` holds the committed LEF, Liberty models,
SDC and pin order. The GDS, netlists and SPEF are built into ``build/`` and
never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with the kit's SRAM cells
   * - Abstract LEF
     - outline, signal and supply pins, obstructions on met1 to met4, antenna
       areas on the pins
   * - Liberty at ss, tt, ff
     - clock latencies, port arcs, setup and hold against ``clk_core``,
       ``utp_clk`` and ``clk_mgmt``
   * - Netlist
     - final netlist, with and without supply pins
   * - SPEF
     - extracted parasitics at each corner
   * - Block SDC
     - clocks, the forwarded ``utp_clk``, port budgets and exceptions for the top
   * - UTOPIA pin order
     - name, edge, order and coordinates of every UTOPIA pin

Release 1.1
-----------

Release 1.1 adds interrupt moderation (IRQ_MODERATION at 0x014, doc/interface.rst) as a functional ECO on the
layout of release 1.0. The outline, the pins and the placement of every release 1.0 cell are unchanged, so the
top level keeps its floorplan. Its views stand in ``views/1.1``, beside release 1.0's in ``views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0
   * - Abstract LEF, UTOPIA pin order
     - none, byte for byte
   * - Liberty at ss, tt, ff
     - the same 519 arcs; the largest change of a table value is 57 ps at ss (25 ps at tt, 14 ps at ff), on
       ``reg_ack`` from ``clk_mgmt``; the area attribute grows by 9,682.5 um2 (0.22%)
   * - Block SDC
     - the mean clock arrival at the registers after the block's clock pins, 3 ps later at most (clk_core
       2.774 ns, clk_mgmt 2.358 ns at ss)
   * - Power
     - 119.36 mW in the bench's workload, against 119.27 mW for release 1.0 in the same run (runs/eco-003)

The ECO adds 329 cells of new logic and glue, their gate copies and repair buffers, and 600 spare cells for
later metal-only changes (doc/floorplan.rst, section ECO and spare cells). The figures above are from the views
that ``make signoff`` rebuilt in runs/eco-003.

Release 1.2
-----------

Release 1.2 bounds the moderation wait under a count alone and adds REVISION at 0x018 (Dubhe-SAR interface,
sections Moderation and Revision), as a metal-only ECO on the layout of release 1.1. Every cell, fill and tie cells
included, stands where release 1.1 put it, and met5 with via4 is unchanged. Its views stand in ``views/1.2``:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.1
   * - Abstract LEF, UTOPIA pin order
     - none, byte for byte
   * - Liberty at ss, tt, ff
     - the same 519 arcs and area; the largest change of a table value is 59 ps at ss (32 ps at tt, 17 ps at
       ff), on ``reg_rdata[14]`` from ``clk_mgmt``
   * - Block SDC
     - none, byte for byte (the mean clock arrivals at the registers after the block's clock pins round to
       release 1.1's)

The models were checked against the layout's own timing, 1,416 port slacks at each corner, within 24 ps at
ss, 16 ps at tt and 14 ps at ff (runs/eco-006). Release 1.2's first layout (runs/eco-005, superseded) had the
same Liberty arcs and a block SDC 2 ps later; a top level built against its views takes these instead. A host driver tells the releases apart by REVISION and, where it reads 0, by the read-back of
IRQ_MODERATION.

The spare flops of release 1.1 are ``dfrtp_1``, not scan flops, so a metal-only change that used one would leave
a flop off the scan chains; release 1.2 uses none, and the scan chains and their order are those of release 1.1.
The next change that opens the base layers places scan flops as spares. In release 1.2's layout (runs/eco-006)
every slew and capacitance limit is met, and of the crossings between clk_core and the divided clocks every
figure at ss, tt and ff in both modes is at or below release 1.1's on the same extraction but one: the
functional-mode crossing to clk_line at ss, 0.11 ps above (0.4028 ns against 0.4027), 0.2 ns inside the 0.6 ns
limit. The shift-mode crossing to clk_line at ss, the one nearest the limit, is 0.5929 ns against release
1.1's 0.5959. The sign-off's verdict is in runs/eco-006 and the README's release table.

Not checked
-----------

The route-010 sign-off passed, with these limits on what the pass says:

* The SRAMs have a typical timing view only. Paths through a macro are timed on
  it at every corner, with twice the cells' derate (10% against 5%), so every
  slack of such a path is an estimate.
* DRC and LVS treat the SRAMs as the kit's black boxes and do not check inside
  them.
* DRC checked no density. The chip's fill and density check must cover the
  block.
* The sign-off's comparison of the netlist with the RTL rests 21 of 59,419
  compare points (``u_reassembly.decoded_residue``) on 20,000 random cycles,
  not on a proof.
* The equivalence check of the placed netlist with the RTL leaves free the
  values that the RTL reads past the end of an array, which it holds as
  unknown and the netlist may fill in as it likes.
* Both comparisons hold ``scan_en`` at 0 and leave ``scan_out`` out. Scan
  capture (``test_mode`` at 1, ``scan_en`` at 0) is not timed.
