Floorplan
=========

``dubhe_sar`` is a tall, narrow block of 3.5 to 1, pressed between the SONET
framer on its west edge and the host bridge on its east edge. The ten SRAMs stand
in one column along the west side, and the logic fills the strip east of the
column. The scripts that build it are ``flow/floorplan.tcl`` (outline, column,
keep-outs, pins), ``flow/pdn.tcl`` (power grid), ``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl`` (scan). ``flow/check_floorplan.tcl`` holds every placed
database to the figures of this page. Figures marked with a run name come from
that run of ``make place``.

Outline
-------

The core holds the synthesized cells and the macros at 45% utilization:

.. math::

   A_{core} = \frac{A_{cells} + 10 \cdot 683.1 \cdot 416.54\ \mu m^2}{0.45},
   \qquad W = \sqrt{A_{core} / 3.5}, \qquad H = 3.5\,W

The macros take 2.845 mm² whatever the logic does. The flow computes the outline
from the netlist (``CORE_UTILIZATION = 45``, ``CORE_ASPECT_RATIO = 3.5``), so it
follows the logic at every synthesis, and a 4 µm margin separates core and die.

.. list-table:: Outline of runs/place-001
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells and registers
     - 52,759 and 22,354
   * - Cell area, macro area
     - 0.702 mm², 2.845 mm²
   * - Core, from the formula
     - 1500.8 µm by 5252.7 µm
   * - Core, on the row grid
     - 1500.52 µm by 5249.60 µm (45.03%)
   * - Die
     - 1508.76 µm by 5260.67 µm

The first estimate of 0.46 mm² of cells gave a core of 1449 µm by 5070 µm.
Every further 0.1 mm² of cells adds about 21 µm of width and 74 µm of height,
and all of that height goes to the UTOPIA channel (see below).

Macro column
------------

The column stands 30.36 µm (66 sites) east of the core's west edge. This gap
carries the port 0 nets that leave the macros' west faces (clock, select, write
enable and the upper address bits) north or south on met2 into the next channel.
The macros are found by their master, ``sky130_sram_2kbyte_1rw1r_32x512_8``, and
sorted by the unit that owns each one:

.. list-table:: Column, north to south
   :header-rows: 1

   * - Position
     - Instance
     - Orientation
   * - 1
     - ``u_shaper.u_wheel.u_ram``
     - R0
   * - 2
     - ``u_seg_state.u_bank2.u_ram``
     - MX
   * - 3
     - ``u_seg_state.u_bank1.u_ram``
     - R0
   * - 4
     - ``u_seg_state.u_bank0.u_ram``
     - MX
   * - UTOPIA channel
     -
     -
   * - 5
     - ``u_rx_buffer.u_ram.u_ram``
     - R0
   * - 6
     - ``u_lookup.u_way0.u_ram``
     - MX
   * - 7
     - ``u_lookup.u_way1.u_ram``
     - R0
   * - 8
     - ``u_reasm_state.u_bank0.u_ram``
     - MX
   * - 9
     - ``u_reasm_state.u_bank1.u_ram``
     - R0
   * - 10
     - ``u_reasm_state.u_bank2.u_ram``
     - MX

Each unit's macros sit beside its logic: transmit north of the UTOPIA channel,
receive south of it. R0 and MX alternate within each group, so that the faces
of like ports meet across every channel. The macro's LEF puts its signal pins on
these faces:

.. list-table:: SRAM signal pins by face
   :header-rows: 1

   * - Face (R0)
     - Pins
     - Port
   * - South
     - 72 (``din0``, ``dout0``, ``wmask0``, two bits each of ``addr0`` and ``addr1``)
     - 0
   * - West
     - 10 (``clk0``, ``csb0``, ``web0``, seven bits of ``addr0``)
     - 0
   * - North
     - 35 (``clk1``, ``dout1``, two bits of ``addr1``)
     - 1
   * - East
     - 6 (``csb1``, five bits of ``addr1``)
     - 1

A channel where port 0 faces port 0 carries 2 x (72 + 10) = 164 nets, one where
port 1 faces port 1 carries 70, and each end of the column carries 35. Every net
leaves its face on a horizontal track of its own towards the strip. Half of met1
(0.34 µm pitch) and half of met3 (0.68 µm pitch) is counted, which is
2.2 tracks per µm, and no channel is narrower than 60 µm, below which stacked
SRAMs overflowed at the channel mouths:

.. list-table:: Channel heights
   :header-rows: 1

   * - Channel
     - Nets
     - Tracks needed
     - Height
   * - Port 0 faces port 0 (5)
     - 164
     - 74.3 µm
     - 75 µm
   * - Port 1 faces port 1 (3)
     - 70
     - 31.7 µm
     - 60 µm
   * - Ends of the column (2)
     - 35
     - 15.9 µm
     - 60 µm
   * - UTOPIA channel
     - 70 macro nets, 45 pins, clk_mem trunk
     - 52.1 µm
     - the rest of the height

Each macro's top edge is then moved to 0.8 µm above a multiple of 6.9 µm (down in
the north group, up in the south group), an offset at which stacked SRAMs routed
where others overflowed. The north group is packed from the north edge and the
south group from the south edge, and the UTOPIA channel takes what is left; the
floorplan stops with an error when that is under 60 µm. In runs/place-001 the
channels from north to south are 65.4, 80.3, 66.5, 80.3, 370.1 (UTOPIA), 66.5,
80.3, 66.5, 80.3, 66.5 and 61.8 µm.

Keep-outs
---------

Rows are cut 10 µm east and west of each macro and 5 µm north and south of it,
so no cell stands against a macro's pins. The west gap and every channel carry a
soft placement blockage: global placement keeps logic out of them, and repair and
legalization may still put a buffer or a macro's own register there. The clock
generator (every cell under ``u_clocks``) is held in a 60 µm by 60 µm region
against the east edge, centred on the ``clk_core`` pin.

Pins
----

Pins are placed in a fixed order, evenly spread over each interface's stretch of
its edge, on met3 on the west and east edges and on met2 on the north and south
edges.

.. list-table:: Pins by interface
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Stretch
   * - UTOPIA and forwarded clock
     - 45
     - West
     - the UTOPIA channel, 5 µm in from each macro
   * - AXI4, ``irq``, ``clk_core``, ``rst_n``
     - 261
     - East
     - the middle 60% of the height, ``clk_core`` near the centre
   * - Register port, ``clk_mgmt``, ``mgmt_rst_n``
     - 81
     - South
     - the strip, from 20 µm past the column's keep-out to 20 µm short of the east corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - North
     - the strip, as on the south edge

In runs/place-001 the pins stand 8.0 µm apart on the west edge, 12.1 µm on the
east edge, 9.1 µm on the south edge and 41.0 µm on the north edge, and
``clk_core`` is at 2702.7 µm from the south edge. The UTOPIA pins run from north
to south in this order, which the top level must keep:

.. list-table:: UTOPIA pin order, north to south
   :header-rows: 1

   * - Positions
     - Pins
   * - 1 to 22
     - ``utp0_rx_clav``, ``utp0_rx_data[0]`` to ``utp0_rx_data[7]``, ``utp0_rx_enb_n``,
       ``utp0_rx_soc``, ``utp0_tx_clav``, ``utp0_tx_data[0]`` to ``utp0_tx_data[7]``,
       ``utp0_tx_enb_n``, ``utp0_tx_soc``
   * - 23
     - ``utp_clk``
   * - 24 to 45
     - the 22 pins of port 1 in the order of port 0, ``utp1_rx_clav`` first

The forwarded clock sits between the two ports, at the middle of the channel.

clk_mem trunk
-------------

The dividers and clock muxes sit beside the ``clk_core`` pin at the middle of the
east edge. ``clk_mem`` leaves them westward across the strip at that height,
through the UTOPIA channel's latitude, to the column's east keep-out, and then
runs north and south along the column with a branch into each channel. The
``clk1`` pins lie on the north and south faces next to the column's east side.
The ``clk0`` pins lie on the west faces, so their branches cross a port 0 channel
and turn into the west gap. The trunk is to be built of ``clkbuf_16`` (or
``clkinv_16`` pairs) with double-width wire on met3 across and met4 along the
column.

.. list-table:: Longest clk_mem path in runs/place-001
   :header-rows: 1

   * - Stretch
     - Length
   * - Clock generator to the column keep-out, westward
     - 0.72 mm
   * - Along the column to the channel above ``u_reasm_state.u_bank2``
     - 2.19 mm
   * - Across that channel and into the west gap to ``clk0``
     - 0.77 mm
   * - Total
     - 3.67 mm

With the stage figures of the clock section of the specification (root 0.3 ns,
divider 0.5 to 0.8 ns, clock mux 0.5 ns, 0.4 ns per mm of buffered trunk, leaf
0.45 ns) this gives 3.2 to 3.5 ns of insertion delay at ss, against a limit of
3.5 ns. The margin is thin, so the clock-tree stage derives the delay again from
the cells it places, and the floorplan changes (narrower port 0 channels, or the
clock generator moved towards the column) if the trunk can't meet 3.5 ns.

The trunk is not built as planned yet. The stock tree builder takes clk_mem
through about ten buffers after the select and delays it to meet clk_core, whose own
tree is 10 to 13 buffers deep, so clk_mem arrives 5.1 to 5.7 ns after the
``clk_core`` pin at ss. Trees built level by level with inverters above the
clock gates (``CLOCK_TREES=designed``) took this to 3.9 to 4.7 ns, but left
clk_mem 1.6 ns off clk_core at the crossings (runs/cts-001). The wrapper
registers spread through the strip rather than standing at the channel ends,
so clk_mem has 94 leaf clusters instead of about 12, and that is the next
change to make. The flow bounds the stock builder's skew to 0.4 ns and delays
clk_line by two delay cells behind its select, which balances the divided
trees against clk_core at the crossings (runs/route-009).

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - met1
     - rails on every row
     - 0.48 µm
     - 2.72 µm
   * - met4
     - vertical straps, off the macros
     - 1.6 µm
     - 27.14 µm
   * - met5
     - horizontal straps, also the block's supply pins
     - 1.6 µm
     - 27.2 µm

The met5 straps pass over the macros and drop onto the met4 sides of each macro's
supply ring (``vccd1``, ``vssd1``). The met4 straps stop short of the macros.
Signals stay on met1 to met4.

The top joins the met5 straps at both long edges. Sign-off feeds each net at
every eighth strap at 10 µm and at 1400 µm from the west edge (217.6 µm apart in
height), as ``power.sources`` in ``signoff/dubhe_sar.toml`` lists, from the first
strap up to 4.8 mm. The drop is estimated below with 5 mW for each macro and,
until the workload run gives the real figure, 100 mW for the logic, so 83 mA for
each rail at 1.8 V, or 10.5 mA per mm² of core. Sheet resistances of
0.0285 ohm (met5) and 0.047 ohm (met4) per square are taken and vias are left
out.

.. list-table:: Static drop estimate
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - Fed met5 strap, 1500 µm long, fed at both ends, carrying eight pitches
     - 3.4 mA
     - 11.4 mV
   * - Same strap beside a macro, with its share of the macro's 2.8 mA
     - 4.9 mA
     - 16.3 mV
   * - met4 strap midway between fed straps
     - 0.06 mA
     - 0.05 mV
   * - Total, worst rail
     -
     - about 17 mV (0.9%)

The limit is 3% of 1.8 V, 54 mV per rail. The figure is an estimate until the
sign-off ``ir`` check runs on a routed database with the workload's power.

Scan
----

After the floorplan every flip-flop is swapped for its scan twin of the same
drive (``dfrtp`` for ``sdfrtp`` and so on) under its own name, and its scan
enable joins ``scan_en``. The two divider flip-flops stay plain, because their
clock-to-output delay is part of the matched clock paths. After global placement
the scan flops are stitched by location into 8 chains whose lengths differ by
one at most: the flops are taken from north to south, cut into eight groups, and
ordered within each group in serpentine bands 50 µm high. The clk_mgmt flops
sit together near the end of the last chain, so that one chain crosses into that
clock and back once. No chain ends on a synchronizer's first stage
(``*.stage1_q``). Repair builds the buffer tree of ``scan_en``.

.. list-table:: Scan in runs/place-001
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 22,352, of which 85 on clk_mgmt
   * - Chain length
     - 2,794 in each chain
   * - Pins driven by the ``scan_en`` port
     - 1 (a buffer tree reaches all 22,665 scan enables, clock gates included)

Results
-------

.. list-table:: runs/place-001 after detailed placement
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 125,643: 60,464 cells (10,069 of them buffers and inverters), 65,169 taps, 10 macros
   * - Cell area, taps aside
     - 0.883 mm²
   * - Utilization of the core (cells, taps and macros)
     - 48.37%
   * - Global placement overflow, wire length
     - 0.097, 3.57 m
   * - Worst setup slack at ss, 100 C, 1.60 V (5% derate, setup uncertainty, ideal clocks)
     - +0.99 ns (``u_dma.u_txdone.low_sum[15]``), no failing endpoint
   * - Worst hold slack, before the clock tree
     - -0.37 ns (``utp0_tx_enb_n``, the 2 ns UTOPIA output hold)
   * - Floorplan check
     - 19 passed, 0 failed
   * - Sign-off, early
     - PARTIAL (lock, sdc, constrained, exceptions and taps passed)
