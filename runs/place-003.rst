place-003: wrapper registers at the channel ends, chains ending on reset flops
==============================================================================

In the placement of route-009 the 878 ``clk_mem`` registers, all but four of them
registers of the SRAM wrappers, lay along the column's east keep-out, in the
channels and in the west gap (157 of them in the channels and the gap). The
``clk_mem`` tree had to reach 74 groups of up to 40 registers within 150 µm, as
``scripts/clock_clusters.tcl`` counts them. The logic gathered in the middle third
of the strip, and four chains ended on registers without a reset, of which
``scan_out[1]`` and ``scan_out[3]`` stay unknown after a reset in functional mode.

The floorplan now puts each wrapper's registers in bands at the east end of the
channels that their macro pins face (doc/floorplan.rst, section Regions). The 20
bands hold 874 of the registers, and ``clk_mem`` reaches 28 groups: 25 at the
eleven channel ends (the 106 registers at a port 0 channel end take three), the
clock generator's reset synchronizer and the two ``mem_awake_q`` registers of the
state stores. Setup improved with the bands alone, but the tightest spot at global
route rose from 94 to 98% to 99 to 102% full. Placement aims at a lower routing
demand (``-routability_target_rc_metric 0.9`` in ``GLOBAL_PLACEMENT_ARGS``,
flow/config.mk), which brought the tightest spot back to 94 to 96% with 2 to 3%
less global-route wire than route-009. It costs 0.1 to 0.3 ns of setup slack at
placement against route-009, with no failing endpoint.

Guiding the units towards their macros did not work out. The placer treats
inclusive and suggested regions alike as fences that keep every other cell out, so
regions over the state stores' registers pushed their logic outside and failed
setup by 2.89 ns. Fences that take a unit's logic with it (each cell joins the
unit of the nearest named register) did move the shaper, the state stores, the
lookup and the receive buffer beside their macros, but every one of them cost
setup slack, and most raised congestion as well. A density cap over the middle of
the strip (a partial blockage) stopped detailed placement, which counts the taps
under it as overlaps. Lower density spreads the logic but lengthens the wire by 4
to 10%. None of these was kept.

The scan stitch now moves the last flop with an asynchronous reset, in the stitch
order, to the end of each chain, never a synchronizer's first stage or a clk_mgmt
flop. Every chain of the placed netlist ends on an ``sdfrtp_1``, and the floorplan
check holds this rule from now on. The four-state reset check, run on the placed
netlist, reads ``scan_out`` known in every sample (``1000x0x0`` at the end on
route-009's placement). The placed netlist was proven equal to the RTL, and the
early sign-off run ended PARTIAL with 5 passed and nothing failed.

Each setup was placed three times, with ``-random_seed`` 1 to 3 (1 is the flow's
run), because a change as small as one chain end moves the figures. The table
gives seed 1. Wire length is the half perimeter after detailed placement. The
congestion figures come from a global route of the placed database with the flow's
capacity (flow/global_route.tcl) and 30 rounds: the overflow of the first routes
and the tightest 27.6 µm square. The overflow left when the router stops is not
compared, since it stops once no edge is short of tracks. For one setup it left
158 edges over the adjusted capacity in one run and 1,032 in another run that
differed by one chain end. Setup and hold are the worst slacks at ss from
``placed_timing.rpt``, with ideal clocks. WNS was 0 in every run.

.. list-table:: route-009's placement against place-003 (seed 1)
   :header-rows: 1

   * - Figure
     - route-009
     - place-003
   * - ``clk_mem`` groups (up to 40 within 150 µm), of one register
     - 74, 11
     - 28, 2
   * - Registers in the channels and the west gap
     - 157 (153 of the wrappers)
     - 0 (761 buffers)
   * - Wire length after detailed placement
     - 3.684 m
     - 3.661 m
   * - Global route: wire, first-route overflow (edges, of them short of tracks)
     - 5.706 m, 20,326 (8,369)
     - 5.572 m, 13,156 (2,421)
   * - Tightest spot at global route
     - 94% at (1242, 3105) µm
     - 96% at (1090, 1960) µm
   * - Worst setup slack, ss (WNS)
     - +1.07 ns (0)
     - +0.93 ns (0)
   * - Worst hold slack, ideal clocks
     - -0.64 ns
     - -0.28 ns
   * - Chains ending on a flop without reset
     - 4 (1, 2, 3 and 7)
     - 0
   * - Floorplan check
     - 18 passed, 1 failed (chain ends)
     - 19 passed

.. list-table:: Every attempt (three seeds, or as given)
   :header-rows: 1

   * - Attempt
     - Wire (m)
     - Global route wire (m)
     - First routes (thousand edges, short)
     - Tightest
     - Setup (ns)
   * - route-009's setup
     - 3.72
     - 5.75
     - 20.6, 8.8
     - 94 to 98%
     - 1.06 to 1.07
   * - Bands
     - 3.75
     - 5.70
     - 15.2, 2.8
     - 99 to 102%
     - 1.09 to 1.28
   * - Bands at 40% fill
     - 3.79
     - 5.75
     - 15.6, 4.0
     - 95 to 100%
     - 1.02 to 1.10
   * - Bands, suggested regions over the registers of the state stores and the shaper (one run)
     - 4.52
     - 6.68
     - \-
     - 129%
     - -2.89
   * - Bands, fences of the shaper, state stores, lookup and receive buffer at 50% fill (one run)
     - 3.93
     - 6.03
     - \-
     - 100%
     - 0.15
   * - The same at 25% fill (one run)
     - 4.07
     - 6.22
     - \-
     - 98%
     - 0.35
   * - Bands, one fence at 35% fill, two runs each: shaper, ``u_seg_state``, ``u_reasm_state``, lookup with receive buffer
     - 3.66, 3.79, 3.74, 3.78
     - 5.57, 5.79, 5.71, 5.72
     - 13.7, 15.8, 16.4, 15.3
     - 100 to 103, 100, 94 to 99, 98%
     - 0.61 to 0.85
   * - Bands, at most 40% density in the middle of the strip
     - \-
     - \-
     - \-
     - \-
     - stopped in detailed placement
   * - Bands, density 0.45 (one run)
     - 4.08
     - 6.13
     - \-
     - 94%
     - 1.19
   * - Bands, density 0.50
     - 3.98
     - 6.00
     - 13.9, 3.4
     - 92 to 94%
     - 1.10 to 1.32
   * - Bands, density 0.55
     - 3.87
     - 5.84
     - 13.9, 3.2
     - 97%
     - 1.06 to 1.36
   * - Bands, aim 0.95
     - 3.67
     - 5.59
     - 14.0, 2.5
     - 95 to 96%
     - 0.76 to 0.93
   * - Bands, aim 0.9 (kept)
     - 3.68
     - 5.59
     - 13.5, 2.5
     - 94 to 96%
     - 0.77 to 0.93
   * - Bands, aim 0.85
     - 3.69
     - 5.58
     - 13.2, 2.7
     - 91 to 92%
     - 0.49 to 0.95
   * - Bands, aim 0.8
     - 3.70
     - 5.59
     - 13.4, 3.1
     - 88 to 89%
     - 0.41 to 0.87
   * - Aim 0.9, density 0.50
     - 3.90
     - 5.87
     - 12.4, 3.1
     - 90 to 92%
     - 0.85 to 1.01
   * - Aim 0.9, density 0.55
     - 3.80
     - 5.72
     - 12.4, 2.9
     - 93 to 95%
     - 0.68 to 1.27
   * - Aim 0.9, fence of the shaper
     - 3.68
     - 5.59
     - 13.1, 2.7
     - 91 to 96%
     - 0.43 to 0.70
   * - Aim 0.9, fence of ``u_reasm_state``
     - 3.76
     - 5.70
     - 14.8, 2.9
     - 92 to 94%
     - 0.52 to 0.81

Fences cost setup mostly on ``u_shaper.mem_rd_addr``, the latest path at
synthesis, and on ``u_segmentation.record_discard`` (fence of ``u_seg_state``,
seed 2)::

    u_shaper.mem_rd_addr[3]$_DFFE_PP_/D          11.18   10.40    0.77 (MET)
    u_segmentation.record_discard[0]$_DFFE_PP0P_/D  11.43  10.66  0.78 (MET)

The south group of the column has its channels the wrong way round: the channels
where port 0 faces port 0 are 66.5 µm and those where port 1 faces port 1 are 80.3
µm, against 75 and 60 µm in the section Macro column of doc/floorplan.rst, so the
port 0 bands there are 29.9 µm deep instead of 38.1. With the heights swapped,
edges short of tracks on the first routes fell from 2.5 to 1.7 thousand and setup
stayed at 0.71 to 0.92 ns. The change moves macros and the documented channel
heights, so it is left for a change of its own.

Not checked: the clock tree, routing and sign-off were not run, so the insertion
delay and skew that fewer ``clk_mem`` groups should bring are not measured, nor
whether 0.1 to 0.3 ns less setup slack at placement still meets timing at
sign-off. The four-state reset check ran on the placed netlist, not on a routed
one. The clusters are the script's count, and the tree builder groups its leaves
in its own way.
