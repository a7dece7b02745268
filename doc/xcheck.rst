Reset X check
=============

The reset X check is a short four-state simulation of ``dubhe_sar`` from power-up. Every register and SRAM
word starts unknown. The testbench ``tb/xcheck_tb.sv`` holds every input at a known value, runs both clocks,
applies and releases both resets and lets the table sweep finish. The run fails if any control output is
unknown (x or z) at any sample from shortly after reset onward. The same testbench runs on the RTL and on
the routed netlist, with the kit's cell models in their functional form and without timing.

Schedule
--------

``clk_core`` runs at 12.5 ns and ``clk_mgmt`` at 40 ns, with its first rise at 27.3 ns so that its edges never
meet those of ``clk_core``. The testbench drives every change 1 ns after a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Event
     - Time
     - Condition
   * - ``rst_n`` and ``mgmt_rst_n`` fall
     - 44.75 ns
     - after 4 ``clk_core`` cycles of running clocks with both resets high
   * - first sample
     - 95.75 ns
     - 2 ns after the fourth ``clk_core`` rise after the resets fall
   * - ``rst_n`` rises
     - 244.75 ns
     - after 16 ``clk_core`` cycles of reset
   * - ``mgmt_rst_n`` rises
     - 248.3 ns
     - at the next ``clk_mgmt`` rise
   * - read of STATUS starts
     - 288.3 ns
     - at the next ``clk_mgmt`` rise
   * - read acknowledged
     - 13,427.3 ns
     - 1,054 ``clk_core`` cycles after ``rst_n`` rose, limit 2,000
   * - last sample
     - 18,508.25 ns
     - 400 ``clk_core`` cycles after the read ends

Sampling starts at the fourth edge because the dividers take their reset synchronously through a two-flop
synchronizer of ``rst_n``, so ``clk_mem``, ``clk_line`` and ``utp_clk`` resolve at the third ``clk_core``
edge after ``rst_n`` falls. Every other control register has an asynchronous reset and is known as soon as
the resets fall. The fourth edge leaves one cycle of margin.

From then on the outputs are sampled 2 ns after every rising and falling edge of ``clk_core`` and of
``clk_mgmt``, which is 3,867 samples. At 2 ns the block has answered the edge and the inputs driven at 1 ns
have settled.

The register port answers only when STATUS.core_ready is 1, so the acknowledge of the STATUS read marks the
end of the sweep and the read data must have bit 0 set. Nothing else is written or read.

Inputs
------

Every input is 0 for the whole run, except the register port during the one read. The AXI ready and valid
inputs are held low on purpose, because a valid register that misses its reset then keeps its x where a
ready would clear it. ``test_mode`` and ``scan_en`` are 0.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Ports
   * - control, checked
     - ``utp0_tx_soc``, ``utp0_tx_enb_n``, ``utp0_rx_enb_n``, ``utp1_tx_soc``, ``utp1_tx_enb_n``,
       ``utp1_rx_enb_n``, ``utp_clk``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``,
       ``axi_arvalid``, ``axi_rready``, ``irq``, ``reg_ack``
   * - qualified field, reported only
     - ``utp0_tx_data``, ``utp1_tx_data``, ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``, ``axi_wdata``, ``axi_wstrb``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``, ``reg_rdata``
   * - scan data, reported only
     - ``scan_out[7:0]``

A control output fails the run when any of its bits is unknown in any sample. The first 20 unknown samples
are printed with their bits, and the summary gives each failing output's count, first and last unknown
sample and last value. A qualified field is a data, address or burst field that a valid or the register
handshake qualifies. For each field the summary tells whether it was known in every sample, known from a
given time, or still unknown at the end.

Running it
----------

The targets are in ``scripts/xcheck.mk``, which runs alone (``make -f scripts/xcheck.mk xcheck``) or included
from the top Makefile. ``tools/xcheck.sh`` holds the simulator command line. Results go to
``build/dubhe_sar/xcheck``, one folder for each target, with the source list and ``xcheck.log``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - Design
     - Result
   * - ``xcheck``
     - RTL in the order of ``design.json``
     - pass, 0.8 s
   * - ``xcheck-fault``
     - RTL with the reset of ``axi_arvalid`` deleted from a copy of ``rtl/dma_engine.sv``
     - check fails on ``axi_arvalid`` in all 3,867 samples, as required, 0.5 s
   * - ``xcheck-netlist``
     - ``6_final.v`` of the last layout run (``XCHECK_NETLIST``)
     - pass, 1.4 s

Only a simulator exit of 0 together with the testbench's closing line ``xcheck: pass`` is a pass. A missing
simulator, source list or source file, a compile error, a crash, a run longer than 120 s
(``XCHECK_TIMEOUT``) or a log without the closing line all fail. The testbench itself fails when the read is
not acknowledged within 2,000 ``clk_core`` cycles, when STATUS.core_ready is not set, when fewer than 800
samples follow the sweep, when ``utp_clk`` rises fewer than 99 times after it (102 are expected), and after
60 us of simulated time.

``xcheck-fault`` makes the copy under ``build/dubhe_sar/xcheck/fault`` and never touches ``rtl/``. It fails
when the edit no longer applies to exactly one line, when the check passes on the copy, and when the check
fails on the copy for a reason other than ``axi_arvalid``.

Routed netlist
--------------

On ``6_final.v`` every control output is known in every sample, the read is acknowledged in the same cycle
as on the RTL, and the qualified fields match the RTL. The RTL ties ``scan_out`` to 0, and in the netlist each
bit is the last flip-flop of a scan chain, which holds design data in functional mode like any other register.
It is therefore reported, not checked. Since the stitch ends every chain on a flip-flop with an asynchronous
reset (doc/floorplan.rst, Scan), every bit of ``scan_out`` is known from the reset onward (runs/route-010).
Up to runs/route-009 three chains ended on registers without a reset, and ``scan_out[1]`` and ``scan_out[3]``
stayed unknown for the whole run.

Not covered
-----------

* Four-state RTL takes an unknown ``if`` or ``case`` condition as false, so an x can vanish in the RTL run.
  The netlist run does not hide it in this way, and it agrees with the RTL.
* Only the power-up reset with idle inputs is run. A reset in mid-traffic, ``mgmt_rst_n`` alone and traffic
  after the sweep are left to the main testbench.
* An x that appears and clears between two samples is not seen.
* Shift mode is not run, and the RTL run says nothing about ``scan_out``, which is a constant there.
* Unknown qualified fields are reported but do not fail the run. ``axi_awaddr``, ``axi_araddr`` and
  ``axi_wdata`` are unknown until the first transfer, which the AXI rules allow while their valid is low.
* The check runs from an all-x start. A random two-state start is not tried.
