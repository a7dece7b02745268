cts-000: the stock clock tree, stopped
======================================

The stock tree builder took the dividers as leaves of the clk_core tree, at
4.47 ns of insertion at ss, so clk_mem reached the SRAMs at 9.61 ns. Hold then
failed by 4.65 ns at ``u_shaper.u_wheel.wr_data_q[23]`` with a TNS of
-7,388 ns, and repair stayed at -4.651 ns after 5,004 buffers, so the run was
stopped before routing.

Cause and fix: the divided clocks must start at the root, as the architecture
plans. ``flow/clock_tree.tcl`` now moves the two dividers and the matched
delay onto their own buffer at the clk_core pin before the tree is built
(route-001 onward).
