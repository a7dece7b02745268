cts-001: insertion delay of the stock and the designed trees
============================================================

The stock tree builder reaches every sink of clk_core through 10 to 13 clock
buffers of 0.3 to 0.55 ns each at ss, and it delays clk_mem, clk_line and
clk_mgmt to meet clk_core at the crossings. Insertion delay is therefore about
5.3 ns at ss against the 3.5 ns limit, although skew is small. Each run below
built the tree alone on the placed database of the current netlist, and
``scripts/clock_report.tcl`` timed it in func mode with placement parasitics.

.. list-table:: Stock builder, latest sink at ss (ns)
   :header-rows: 1

   * - Run
     - Options
     - core
     - mem
     - line
     - mgmt
     - Crossing core-mem, core-line
   * - cts-001a
     - as in the flow
     - 5.29
     - 5.70
     - 4.33
     - 5.53
     - 0.81, 0.95
   * - cts-001b
     - clusters of 40 sinks within 80 um
     - 5.49
     - 5.76
     - 4.69
     - 5.47
     - 0.67, 1.25
   * - cts-001c
     - ``-max_skew 0.3 -no_timing``
     - 5.59
     - 5.98
     - 4.23
     - 5.58
     - 0.77, 1.36
   * - cts-001d
     - ``-distance_between_buffers 600``
     - 5.44
     - 6.06
     - 4.72
     - 6.37
     - 0.95, 0.82

``flow/clock_build.tcl`` builds the trees from the sinks up instead
(``make gds CLOCK_TREES=designed``). Sinks are split by location into groups that
one clock cell can drive, each clock gate first gets the tree of its own net,
and the levels above the deepest gate are ``clkinv_16`` inverters, which take
0.2 to 0.45 ns at ss against 0.35 to 0.55 ns for ``clkbuf_16``. The divider
buffer and the matched delay at the root are left out, and ``clk_mgmt`` runs
from its pin to the select through four ``clkbuf_16`` at even steps.

.. list-table:: Designed trees (cts-001e), ss and ff (ns)
   :header-rows: 1

   * - Tree
     - Levels
     - Latency at ss
     - Skew at ss
     - Latency at ff
   * - core
     - 7
     - 2.99 to 4.17
     - 1.18
     - 1.21 to 1.66
   * - mem
     - 6
     - 3.92 to 4.70
     - 0.78
     - 1.54 to 1.89
   * - line
     - 4
     - 2.60 to 3.23
     - 0.63
     - 0.96 to 1.24
   * - mgmt
     - 3
     - 3.86 to 4.43
     - 0.57
     - 1.55 to 1.74

The designed trees are about 1 ns shorter at ss, but they are not balanced.
A clock gate loaded like a leaf buffer is 0.2 to 0.7 ns slower than one, so
gated branches arrive late in clk_core, and clk_mem is unbalanced against clk_core at the
crossings by 1.57 ns (core-line 1.25 ns). The wrapper registers of the SRAMs
are spread through the strip instead of standing at the channel ends, so
clk_mem needs 94 leaf buffers and six levels for 898 sinks. Lighter loads per
level (cts-001f, cts-001g) added levels and made skew worse (core 4.44 to
4.78 ns, skew 1.36 to 1.43 ns). The flow keeps the stock builder, and insertion
delay and crossing skew stay open in ``signoff/pending``. Balancing the gated
branches and holding the wrapper registers at the channel ends remain to be done.
