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

The macros take 2.845 mm² whatever the logic does. Release 1.0 took its outline from this formula at 3.5:1 with
a 4 µm margin between core and die, and the outline has stayed fixed since, so that the top keeps the block's
place and pins: a die of 1490.94 µm by 5198.29 µm (``DIE_AREA``). The macro column, the channels, the pins and the
supply straps are drawn on release 1.0's core, the site grid inside the 4 µm margin, from 4.14, 5.44 µm to
1486.72, 5192.48 µm (``PLAN_CORE_AREA``). The rows fill the margins that this grid left, to 3.68 µm from the west
edge, 2.72 µm from the south, 2.38 µm from the east and 3.09 µm from the north (``CORE_AREA``), so the core is
1484.88 µm by 5192.48 µm, 7.710 mm². That leaves the pins and macros where release 1.0 put them and gives the
logic 20,000 µm² more room. ``flow/check_floorplan.tcl`` and ``make utilization`` hold the synthesized cells and
macros to 45% of that core within half a point.

Macro column
------------

The column stands 30.36 µm (66 sites) east of the plan core's west edge, 30.82 µm from the first site. This gap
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
legalization may still put a buffer there (761 buffers in runs/place-003).

Regions
-------

Placement regions hold two kinds of cells in place. The clock generator (every
cell under ``u_clocks``) stands in a 60 µm by 60 µm region against the east edge,
centred on the ``clk_core`` pin. The registers of each SRAM wrapper (the input
registers of both ports and the read-data register, all on ``clk_mem``) stand in
bands at the east end of the channels that their macro pins face, so that
``clk_mem`` meets them in one group at each channel end.

A wrapper's registers are found by name under the macro's parent instance
(``u_seg_state.u_bank0`` for ``u_seg_state.u_bank0.u_ram``). Each register joins
the face that holds most of the macro pins it drives, directly or through one
inverter, or reads. Registers that reach no macro pin (``rd_pending_q``,
``rd_valid``) follow the read data. Since ``addr1[2]`` to ``addr1[8]`` leave the
macro on its port 0 face and on the end of its east face next to it, seven of the
nine read-address registers stand with the write registers:

.. list-table:: Registers by face
   :header-rows: 1

   * - Face
     - Registers
     - Count
   * - Port 0
     - ``wr_en_q``, ``wr_addr_q``, ``wr_data_q``, ``wr_mask_q``, ``rd_addr_q[8:2]``
     - 53
   * - Port 1
     - ``rd_data``, ``rd_addr_q[1:0]``, ``rd_en_q``, ``rd_pending_q``, ``rd_valid``
     - 37, or 35 where banks read together share one read pipeline; 23 for the wheel, which uses 20 read bits

A band starts at the column's east keep-out (10 µm east of the macros) and spans
whole rows of its channel from the macro's face: half the channel where two macros
share it, the whole of an end channel, and 40 µm at most. Its length holds the
registers' scan twins at 55% fill, which leaves room for the repair buffers on
their nets. In runs/place-003 the 20 bands are 29.9 to 38.1 µm deep and 29.4 to
85.1 µm long, and hold 874 of the 878 ``clk_mem`` registers.

The placer treats every region as a fence, whether inclusive or suggested: it
keeps all other cells out of it, and repair buffers on the nets of a region's
cells join that region. A soft guide that only draws a unit towards its macros is
therefore not available, and the units are placed by their connections alone
(runs/place-003).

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

Clock trees
-----------

The dividers, the matched delay and the ``clk_mem`` and ``clk_line`` selects sit
beside the ``clk_core`` pin at the middle of the east edge. Every tree is built
from its sinks up by ``flow/clock_build.tcl`` before the tree stage, which then
keeps it. Each sink has exactly one cell right above it (the leaf), and an even
number of inversions lies between the tree's source and every leaf, so every
sink of a tree sits the same number of cells below the source.

* ``clk_core``. Each clock gate is copied once for each cluster of its
  registers (at most 24 registers and 0.035 pF, which keeps the edge at the
  registers within 150 ps at tt), and each copy stands among its
  registers, so a gate is the leaf of its own registers. The registers that no
  gate drives get a clock buffer for each cluster, sized so that its delay comes
  closest to the median delay of the gate copies. Above the leaves, inverter
  levels group the cells by location (at most 0.35 pF a cell), and one cell
  beside the pin drives each of the top branches. A root buffer at the pin drives
  the dividers, the matched delay and one feed buffer for the branch cells. The
  pin thus sees one small input and the dividers a sharp clock edge, and the feed
  buffer is the stage that matches the divider and select of the divided trees,
  so that clk_core reaches the crossing registers with them.
* ``clk_mem``. Behind the select one inverter drives the 0.75 mm across the strip
  to the column's east keep-out at the pin's height. There, two inverters drive
  the spine north (one for the near half of the taps, one for the far half) and
  two the spine south. Each macro has a tap beside the middle of its east edge,
  which drives one inverter for each cluster of the wrapper registers of the
  bands nearest to it (at most 48 registers and 0.12 pF) and one for each macro
  clock pin. The tap drives the 0.7 mm to the west face, where the ``clk0`` leaf
  stands beside its pin, so that the pin sees a sharp edge. The four registers far from the column (the ``clk_mem`` reset
  synchronizer and the two state stores' ``mem_awake_q``) hang on the near
  spine behind two delay buffers, which bring them to the column's arrival.
* ``clk_line`` is built like ``clk_core`` and has no gates, so its leaves are
  inverters.
* ``clk_mgmt``. The select leaves the clock generator for the middle of the
  ``clk_mgmt`` registers by the south edge. ``clk_mgmt`` reaches it from its pin
  through clock buffers at even steps of less than 0.9 mm, and in shift mode a
  second chain of buffers brings ``clk_core`` from its pin to the select's test
  input, so the shift clock takes no detour through the clock generator. A third
  chain carries ``test_mode`` to the select from beside the other selects.

The builder sizes each cell from a straight-line fit of its Liberty tables at an input slew of 0.3 ns
and from a wire length estimated from each cluster's span. On the routed layout that leaves each level's
branches up to 0.1 ns apart, which adds up over the eight levels of ``clk_core``. After the route,
``flow/balance.tcl`` times the ``clk_core`` and ``clk_mem`` trees on wires extracted with the PDK's max
rules, which the views and the sign-off use at ss, and resizes their cells from the leaves up. The
platform's rules read up to 0.06 ns less at the latest sinks. The branches below each cell are brought,
by a smaller or larger cell of their kind, to the latency that leaves the widest miss smallest, and among
latencies within 10 ps of that, to the earliest. No latency later than the family's latest branch is
taken, because a whole family slowed for a closer match moves away from its cousins and adds insertion
delay. The trees as built leave little room under the insertion limit at ss (runs/route-015 and
route-016), so the stage must not add to it. A leaf keeps an edge of 0.21 ns at ss at its output, which is about 130 ps at tt,
and the cells above it keep 0.6 ns. Only the resized cells move, and their nets are routed again.

In shift mode the selects pass ``clk_core`` through the matched delay, a
``dlygate4sd1_1`` and a ``dlymetal6s2s_1`` in series, whose delay tracks the
divider's clock-to-output within 0.03 ns at ss, tt and ff (0.80, 0.40 and 0.26 ns
against 0.83, 0.41 and 0.26 ns, Liberty at the loads of the layout).

Budget
^^^^^^

The budget is counted from the Liberty of the ss corner (100 C, 1.60 V) for the
latest sink of each tree, with the input slew of each stage taken as 0.3 ns and
wires at 0.22 fF per µm. The 5% late derate adds about 0.15 ns to each total, and
the insertion delay that the limit applies to is the mean of the early and the
late arrival. The aim was 3.3 ns, so that extraction leaves margin under the
limit of 3.5 ns. clk_mem comes to 3.36 ns, because the root buffer that sign-off's
tree rule needs and the 0.7 mm to the ``clk0`` pins cost more than the aim
allowed, and it keeps 0.14 ns. Sign-off also wants an edge of 150 ps at most at every clock pin
at tt, which sets the loads of the leaf cells (0.04 pF on a gate copy).

.. list-table:: clk_mem, to the ``clk0`` pin of the end macro
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Delay
   * - ``clk_core`` pin, driven by ``buf_2`` (the constraints' driving cell)
     -
     - 0.02 pF
     - 0.15 ns
   * - Root buffer
     - ``clkbuf_16``
     - 0.02 pF
     - 0.30 ns
   * - Divider, clock to output
     - ``dfxtp_4``
     - 0.016 pF
     - 0.80 ns
   * - Select
     - ``mux2_8``
     - 0.045 pF
     - 0.40 ns
   * - Across the strip, 0.75 mm on met3
     - ``clkinv_16``
     - 0.32 pF
     - 0.40 ns
   * - Spine to the far taps, 2.2 mm on met4
     - ``clkinv_16``
     - 0.45 pF
     - 0.60 ns, wire included
   * - Tap at the macro, 0.7 mm to the west face
     - ``clkinv_16``
     - 0.45 pF
     - 0.55 ns, wire included
   * - Leaf beside the ``clk0`` pin
     - ``clkinv_16``
     - 0.02 pF
     - 0.16 ns
   * - Total
     -
     -
     - 3.36 ns

.. list-table:: Latest sink of the other trees
   :header-rows: 1

   * - Tree
     - Stages after the pin
     - Total
   * - ``clk_core``
     - pin 0.15, root buffer 0.30, feed buffer 0.25, branch buffer ``clkbuf_16``
       at 0.2 pF 0.50, three inverter levels at 0.2 to 0.35 pF 1.15, level above
       the leaves 0.30, gate copy ``sdlclkp_4`` at 0.035 pF 0.50
     - 3.15 ns
   * - ``clk_line``
     - pin 0.15, root buffer 0.30, divider 0.80, select 0.40, three inverter
       levels 1.05, leaf inverter 0.20
     - 2.90 ns
   * - ``clk_mgmt``
     - pin 0.20, two ``clkbuf_16`` at 0.2 pF 1.04, select 0.40, two inverter
       levels 0.60, gate copy 0.50
     - 2.74 ns

``clk_line`` and ``clk_mgmt`` run through one or two cells less than
``clk_core`` and ``clk_mem``, and their crossings with ``clk_core`` keep the same
margin as long as each tree lies within 0.3 ns of 3.0 ns. The floorplan reaches
the budget without change: the column is as long as the ten macros and their
channels need, and the trunk's two long wires are driven by one inverter each.
``scripts/clock_report.tcl`` prints the same stages for the latest and the
earliest sink of each tree, and runs/cts-002 compares them with this budget.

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
clock and back once. Each chain ends on a flip-flop with an asynchronous reset, so
that ``scan_out`` is known after a reset in functional mode: the last such flop in
the stitch order moves to the end of its chain. A synchronizer's first stage
(``*.stage1_q``) and a clk_mgmt flop never end a chain. Repair builds the buffer
tree of ``scan_en``.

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

ECO and spare cells
-------------------

Release 1.1 is a functional ECO on the final database of release 1.0 (eco/irqmod.tcl). The
patched RTL is synthesized whole, with the design's settings, for the equivalence check, and the new logic with
its glue to the frozen netlist (eco/irqmod_glue.sv) is synthesized on its own with the same settings. Its cells
keep the names that the whole synthesis gives them under ``u_regs``: registers and clock gates as
``u_regs.u_moderation.*``, ``u_regs.u_tx_moderation.*`` and ``u_regs.u_rx_moderation.*``, other glue cells as
``eco_irqmod_*``. The glue reads the access registers of the register file and the D nets of irq_events[1:0]
and read_data[15:0], whose D pins it then drives.

The frozen flops that the glue reads and feeds sit around 1131.8, 1844.4 um, right beside the trunk of the
clk_core tree (``clock_core_4_542`` and ``clock_core_5_546``). New wires along a trunk add to its capacitance
and delay every sink below it, and the crossing from clk_core to clk_line in shift mode has no margin at ss
(0.60 ns against 0.6 in route-010). The glue therefore moves, by 350 um at most, to the window of 80 um half
width that, together with the corridor back to those flops, overlaps the least of the extents of the tree's
nets from the third level up, each widened by 60 um. In runs/eco-002 that window lies 240 um to the west, at
901.8, 1834.4 um. Fill cells are cleared from it until their area is five times the glue's, and the glue is
spread over it in the order of its connections before legalization, since one starting point packs the middle
of the window full and the router then detours around it.

Each of the three clock gates forms a cluster with its flops on the side of the window nearest to its own net
of the tree's last inverter level. After legalization a gate is copied, as the tree's gate copies are, so that
each copy drives six neighbouring flops at most and their clock pins keep the slew limit of 150 ps at tt, and
each copy joins the nearest net of that level that has fewer than three new loads. The scan enables of the new
flops and gates join the nearest leaf of the ``scan_en`` buffer tree, the net on the scan enable of the nearest
frozen scan flop. Every frozen cell is locked while the new cells are legalized, so only new cells move, and
fill is put back, under its own name, wherever no new cell took its place. The flops are scan twins
(``sdfrtp_1``) and are stitched into the chain link between two clk_core flops of the register file nearest to
them, in a nearest-neighbour order, so the other chains keep their order. Repair may size and buffer only the
new cells and the nets that they drive or read, first on wires estimated from the placement and then on the
extracted wires of the route. It keeps 0.6 ns of setup slack on the new paths, since the stage's extraction
reads a little more slack than the sign-off's, and every frozen setup path had more than that in route-010.
Only nets that changed are routed again.

While the base layers are open, 600 spare cells are placed for later metal-only changes, 1% of the placed
cells. They stand in 75 groups on a grid of 5 columns and 15 rows over the logic area, from 120 um east of the
macro column to 30 um inside the east edge of the core and 40 um inside its north and south edges. Each group
holds ``inv_2``, ``inv_4``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``mux2_2`` and ``dfrtp_1`` with every input
tied low by the group's ``conb_1``. A spare cell is named ``eco_spare_ROW_COLUMN_N`` and its tie cell
``eco_spare_ROW_COLUMN_tie`` (row 0 in the south, column 0 in the west), so a query finds them, for example
``get_cells eco_spare_*`` in OpenSTA, or the instances of the block whose name matches ``eco_spare_*`` in odb,
with their master and location.


The spare flops are ``dfrtp_1``, not scan flops, so a metal-only change that used one would leave a flop off
the scan chains. Release 1.2 uses none, and the next change that opens the base layers places scan flops
(``sdfrtp_1``) as spares in their place.

Metal-only ECO of release 1.2
-----------------------------

Release 1.2 changes metal only, on the final database of release 1.1 (eco/rev12.mk, target rev12-eco). No cell is added, removed,
resized or moved, fill and tie cells included. The 1.2 RTL is synthesized whole with the design's settings,
and eco/netlist_functions.py compares it with release 1.1's synthesized netlist register by register, by
bit-parallel simulation with every register output and input port as a shared variable. 49 next-state points
differ, all in the two moderation units, irq_events[1:0] and read_data bits 1 and 8. eco/rev12_patch.py then
finds where the change enters release 1.1's final netlist: a net, or one or two input pins of one cell, whose
old value ORed with the change's term gives the new function at every changed point and changes no other. It
prefers the edit on the shortest path in logic levels, away from the old critical paths, and takes terms and
register bits from the strongest net of the layout that already carries them. The edits are these.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Edit
     - New function
   * - tx_done bound
     - eco_irqmod_373/A reads ``eco_rev12_tx_0`` in place of ``eco_irqmod_net089``
     - old OR (bounded AND count of the transmit unit not 0 AND timer[14:7] all 1)
   * - rx_done bound
     - eco_irqmod_439/C1 reads ``eco_rev12_rx_1`` in place of ``eco_irqmod_net089``
     - the same for the receive unit
   * - REVISION select
     - eco_irqmod_265/A1 and eco_irqmod_254/A1 read ``eco_rev12_revision_2`` in place of the decode of 0x014
     - old OR a read of 0x018
   * - REVISION bit 8, bit 1
     - eco_irqmod_265/A2 and eco_irqmod_254/A2 read ``eco_rev12_revision_3`` and ``eco_rev12_revision_4`` in
       place of IRQ_MODERATION bits 8 and 1
     - the tie cell's high output in a read of 0x018, the register bit otherwise

Here bounded is the time field at 0: the bound applies with a count of 2 or more, but with a count of 0 or 1 the
old function already sets the bit whenever the next count is not 0, so the term needs no count test. The
patch is mapped onto the spare functions (two-input NAND and NOR, AND-OR-invert, 2:1 mux and inverter). Each
unit's count joins the bound in the last gate, NAND(NOT old, NAND(count, partial)), since it arrives late from
the units' adders, and the old value of the two edited pins is read once, through an inverter. The gates are
placed by a greedy choice of the nearest free spare of a type that carries each gate, in 400 orders, then by
six annealing searches that move gates between spares; the score weighs each net's load against 75% of its
driver's capacitance limit at ss (frozen nets with their load in release 1.1's parasitics, new wire at 0.19 fF
per um of span) and the length of the moderation paths. A net of a spare gate longer than 300 um is driven
through the ``inv_2`` and ``inv_4`` of a group where a pair is free within 130 um. Before any layout work the
patched 1.1 netlist is simulated against the synthesized 1.2 netlist at all 25,831 next-state points.

.. list-table:: Spare cells of release 1.2 (runs/eco-005 and runs/eco-006, the same patch and placement)
   :header-rows: 1

   * - Type
     - Used
     - Left
   * - ``inv_2``
     - 9
     - 66
   * - ``inv_4``
     - 11
     - 64
   * - ``nand2_2``
     - 9
     - 66
   * - ``nor2_2``
     - 6
     - 69
   * - ``a21oi_2``
     - 8
     - 67
   * - ``mux2_2``
     - 6
     - 69
   * - ``dfrtp_1``
     - 0
     - 75

The 49 cells used stand in 12 groups of rows 4 to 7 (runs/eco-005 lists them by group), and the build folder's
plan/count.txt lists each by name with its pins. Each group's ``conb_1`` drives ``eco_spare_ROW_COLUMN_low``,
which still ties every unused input, and, where a used spare needs a high input, ``eco_spare_ROW_COLUMN_high``
from its HI output (groups 4_1, 4_2, 5_0, 5_1 and 5_2). REVISION's value comes from these tie nets: bit 8 is
``eco_spare_5_0_high`` at eco_spare_5_0_6/A1 and bit 1 is ``eco_spare_5_2_high`` at eco_spare_5_2_6/A1, each the
selected input of a mux whose select is the decode of 0x018. A later metal-only release clears a bit by moving
that pin to the group's low net, and sets another bit with a mux of the same kind at that bit's A2 pin of the
read glue (the ``a21o`` cells ``eco_irqmod_*`` that drive read_data[15:0]).

The changed nets and the nets with wire within 2 um of the spares in use are routed again, on met1 to met4 with
antennas cured by metal bridges, in a session in which every other net is held as special wiring. Blockages
keep the two nearest tracks on each side of the clock nets above the leaves free of new wire: beside the
trunks' wires on met2 to met4 and beside the wires of nets that drive clock gates on met3 and met4, one strip a
track, leaving out the stretches where held metal lies (eco/rev12_route.tcl, runs/eco-006). Leaf nets, among
the cells' pins, take none.
The sign-off's ``[frozen]`` check holds the base layers, the clock tree and met5 with via4 to release 1.1's.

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
