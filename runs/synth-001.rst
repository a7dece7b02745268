synth-001: first synthesis and the cache size
=============================================

The full design was synthesized at ss_100C_1v60 from commit 66b4ad4 with every
unit and all ten SRAMs, first with ``CACHE_ENTRIES`` at its planned 16 and then
at 8, with modules kept so that each unit could be counted. Synthesis estimated
the 12.5 ns clock as met with 0.02 ns to spare after its layout estimate.

.. list-table:: Cells by unit, SRAMs not counted
   :header-rows: 1

   * - Unit
     - Cells at 16 entries
     - Registers at 16
     - Cells at 8 entries
     - Architecture estimate
   * - u_segmentation
     - 14,996
     - 5,629
     - 14,775
     - 4,000
   * - u_seg_state
     - 7,942
     - 4,315
     - 4,599
     - 8,500
   * - u_dma
     - 6,298
     - 1,987
     - 6,291
     - 5,000
   * - u_reasm_state
     - 5,130
     - 2,523
     - 2,881
     - 5,500
   * - u_regs
     - 3,901
     - 1,125
     - 3,893
     - 2,000
   * - u_reassembly
     - 3,213
     - 1,287
     - 3,244
     - 3,500
   * - u_tx_fifo0 and u_tx_fifo1
     - 6,116
     - 3,438
     - 6,147
     - 5,000
   * - u_rx_buffer
     - 1,727
     - 744
     - 1,719
     - 900
   * - u_shaper
     - 1,570
     - 451
     - 1,589
     - 1,500
   * - u_lookup
     - 1,270
     - 627
     - 1,293
     - 2,000
   * - u_utp_rx0, u_utp_rx1, u_utp_tx0, u_utp_tx1, u_clocks
     - 500
     - 228
     - 497
     - 4,100
   * - whole block
     - 52,724
     - 22,354
     - 46,997
     - 40,000

The block came out about 13,000 cells over the plan at 16 entries. Segmentation
holds most of the excess: its 24-beat payload landing buffer (about 1,560
registers), the descriptor prefetch of four connections by four descriptors
(about 1,490) and the records of cells in flight (about 700). The DMA engine's
512 write-error flags and the register file's fifteen 32-bit counters account
for most of the rest. The transmit FIFOs hold four cells per port, one more than
planned, because three left gaps of up to 57 line cycles with single-cell PDUs
at 4 us of host read latency.

The architecture sets ``CACHE_ENTRIES`` nearest to 38,000 placed instances
within 8 to 20. Every value in that range lies above the estimate, so the
smallest, 8, comes nearest. It removes about 5,700 cells. The bench carries
more active connections than cache entries in its workload run, so the
write-back bound is exercised at this size.

Not done: no reduction of segmentation was tried. The two ways noted above
(writing payload beats straight into the cell FIFO, carrying trailer fields
only with last cells) change unit ports and were left for a later change.
