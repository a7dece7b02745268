Scan shift check
================

The eight scan chains of ``dubhe_sar`` are checked on a gate-level netlist in
shift mode. ``make scan-sim`` first traces every chain through the netlist with
``scripts/scan_chains.py``, which takes pin directions and cell functions from
the Liberty views. The testbench ``tb/scan_shift_tb.sv`` then simulates the
netlist with the kit's functional cell models and the testbench's SRAM model,
and compares each scan output with the traced length and polarity of its chain.
The expectation therefore comes from the connections of the netlist and not from
the simulation. ``tools/netlist_sim.sh`` holds the simulator's command line.

The target runs on the flow's ``6_final.v`` by default, and
``NETLIST=build/dubhe_sar/placed.v`` selects the placed netlist. The netlist is
not rebuilt by the target. Each run takes 7 to 12 s and writes
``build/dubhe_sar/scan_sim``, where ``chains.log`` holds the traced chains,
``chains.txt`` lists every flip-flop in chain order with its clock root, and
``sim.log`` holds the simulation.

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``test_mode``, ``scan_en``, ``rst_n``, ``mgmt_rst_n``
     - 1
   * - ``clk_core``
     - 50 ns period
   * - ``clk_mgmt`` and every functional input
     - 0
   * - ``scan_in[i]``
     - changed at the falling edge of ``clk_core``, after ``scan_out[i]`` is sampled

Flip-flops and latches switch one time unit after their clock edge and gates
switch at once, so every branch of every clock tree sees its edge at the same
time and the hold buffers on the chains add nothing. The collision check of the
SRAM model is held off, because in shift mode the wrapper registers hold scan
data.

Each chain is fed four segments, each 16 bits longer than the chain: 0011 as
the flush, a walking one, a walking zero and 0101. Once the chain is full, every
bit on ``scan_out[i]`` must equal the bit put on ``scan_in[i]`` exactly one
chain length earlier, inverted for an inverting chain.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Trace
     - ``scan_out[i]`` does not lead back to ``scan_in[i]`` through Q to SCD
       connections, buffers, delay cells and inverters
   * - Cover
     - a scan flip-flop is on no chain or on two
   * - Shift
     - a bit on ``scan_out[i]`` is unknown or differs from the expected bit
   * - Run
     - the netlist, a Liberty file, a cell model or the simulator is missing, a
       netlist or Liberty statement can't be read, or the simulation ends
       without its PASS line or outlives ``SCAN_SIM_LIMIT`` (600 s)

A copy of the final netlist with one SCD moved to skip a flip-flop fails the
trace, since that flip-flop is then on no chain. A copy with the SCE of a single
flip-flop tied low traces cleanly and fails the simulation with unknown bits on
its chain.

The following are not covered:

* The order of the flip-flops within a chain. Two flip-flops that change places
  keep the length, and the order taken is the traced one.
* Timing, which is left to the static timing of ``constraints/shift.sdc``.
* Capture, and every path that is used only with ``scan_en`` at 0.
