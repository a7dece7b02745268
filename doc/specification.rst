=========================
Dubhe-SAR specification
=========================

Dubhe-SAR is the AAL5 segmentation and reassembly engine of a dual OC-3 network interface controller. It is one
flat block, ``dubhe_sar``, in sky130hd at 80 MHz, with about 38,000 placed instances and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It sits between the on-chip SONET framer, which it meets on two
UTOPIA Level 1 ports at its west edge, and the host bus bridge, which it meets as an AXI4 master at its east
edge. A register port on the south edge sets it up and runs its commands.

What is seen at the ports, registers and host structures is specified in doc/interface.rst. The floorplan, pin
order and power grid are in doc/floorplan.rst. This document gives the design behind them.

Data flow
=========

On receive, each port's ``utopia_rx`` assembles the cell's bytes into 32-bit words and writes them into a slot
of the receive buffer (``rx_buffer``), a 36-cell store in one macro. Cells leave the buffer in arrival order.
The header lookup (``header_lookup``) maps each cell's key to a receive connection with a two-way hashed table
in two macros. Reassembly (``reassembly``) reads and updates the connection's state through its state store
(``u_reasm_state``), folds the payload into the CRC, and has the DMA engine (``dma_engine``) write the payload
into the current host buffer and a done entry for each filled buffer and each PDU end.

On transmit, the DMA engine reads the request ring and hands connection numbers to segmentation
(``segmentation``). Segmentation fetches the connection's descriptors, and the shaper (``shaper``), a timing
wheel in one macro, decides when each connection may send. For each cell, segmentation reads the payload over
AXI, builds the cell with its header, pad and trailer, and writes it into the port's transmit FIFO
(``tx_cell_fifo``), from which ``utopia_tx`` sends it. The connection's state lives in its own state store
(``u_seg_state``). A done entry reports each PDU.

The register file (``register_file``) holds the configuration, counters and interrupt, and passes host commands
to the receive path and to segmentation. ``clock_gen`` makes the divided clocks, their phase enables and the
synchronized resets.

Rates
=====

A UTOPIA Level 1 port moves one byte per cycle of ``utp_clk`` (20 MHz), so a 53-byte cell takes 53 line cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Value
     - Derivation
   * - cell time
     - 2.65 us
     - 53 x 50 ns
   * - cell time in ``clk_core`` cycles
     - 212
     - 2.65 us / 12.5 ns
   * - cell time in ``clk_mem`` cycles
     - 106
     - 2.65 us / 25 ns
   * - cells per second, one stream
     - 377,358
     - 1 / 2.65 us
   * - cells per second, four streams
     - 1.51 M
     - two ports, each direction
   * - OC-3 cell rate
     - 353,208
     - 149.76 Mb/s of SONET payload / 424 bits
   * - AXI payload, four streams
     - 72.5 MB/s
     - 48 bytes x 1.51 M cells/s
   * - AXI capacity, each direction
     - 640 MB/s
     - 8 bytes x 80 MHz

A port at full UTOPIA rate carries 6.8% more cells than an OC-3 line can deliver, so the framer does not have to
wait for the block when the block keeps up with 53 line cycles per cell. That is the throughput target. It
includes back-to-back cells on one connection.

Payload for all four streams takes 11% of the 640 MB/s that either direction carries alone. In beats, the worst
case is a stream of single-cell PDUs in both directions. Each transmit cell then costs 6 payload beats, 2
descriptor beats (8 per group of four) and at most 1 request entry beat on the read channel, and 2 done-entry
beats on the write channel. Each receive cell costs 6 payload and 2 done-entry beats on the write channel and 1
free-ring beat on the read channel. With 754,717 cells per second in each direction, each channel carries 10
beats per cell pair, 7.5 M beats per second, which is 9.4% of its 80 M beats. The bus is therefore not the
limit, and the host's read latency is what the buffers below must cover.

Host read latency
-----------------

Full rate must hold with a host read latency of up to 4 us.

On transmit, a place in a port's FIFO is freed when its cell has been sent. The shaper then dispatches the next
cell for that port, segmentation's first pass issues its payload read, and the cell reaches the FIFO after the
read latency and the second pass. The cell must be there when the cells ahead of it in the FIFO have been sent.
With n places, n - 1 cells are ahead, so the allowance is n - 1 cell times.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Time
     - Note
   * - dispatch, first pass, read issue
     - 0.25 us
     - about 20 core cycles
   * - host read latency
     - 4.00 us
     - requirement
   * - 6 data beats, second pass, 13 FIFO words
     - 0.25 us
     - about 20 core cycles
   * - a state cache miss in each pass
     - 0.30 us
     - 2 x 12 core cycles
   * - crossing to ``clk_line``, cell start
     - 0.10 us
     - 2 line cycles
   * - total
     - 4.90 us
     - 
   * - allowance with three places
     - 5.30 us
     - 2 x 2.65 us
   * - allowance with four places
     - 7.95 us
     - 3 x 2.65 us

On this estimate three places leave 0.40 us. The estimate did not hold in simulation. With single-cell PDUs at
4 us of read latency, three places gave longest gaps of 54 to 57 line cycles on five of six seeds, and four
places gave 53 on every seed. Each FIFO therefore holds four cells, which leaves about 3 us of margin on the
estimate.

Descriptors are fetched up to four at a time, and more are read when no more than two present descriptors
remain for an active connection. The hardest case is a connection sending single-cell PDUs back to back at
full rate. Its two remaining descriptors last 2 x 2.65 us = 5.3 us, against 4 us of latency and about 0.3 us
for the request to be issued and the entries to be checked, so the connection is not starved. Without the
prefetch, each PDU would wait for its own descriptor read and the connection would reach only about 60% of full
rate. A connection at a peak interval above 2 has at least three cell times (7.95 us) between cells, so it
reads its next descriptor at or after its last cell and holds a prefetch place only for that read (section
`segmentation`_).

On receive, payload and done entries are posted writes. The block waits for write responses only before the last
done entry of a PDU. With single-cell PDUs on both ports at full rate a PDU ends every 106 core cycles
(1.33 us). In simulation a PDU took 65 core cycles with every write response within 40 cycles, and 96 with
responses within 80. Full receive rate therefore needs write responses within about 1 us, which is an
integration requirement on the host bridge.
Free-ring entries are read up to eight ahead, so a free-ring read delays a cell only when that queue has run
dry. While the block then waits 4 us, the two ports deliver about three cells, against 36 slots in the receive
buffer. The 36 slots hold 47.7 us of both ports at full rate (36 / 2 x 2.65 us).

State loop
----------

Each cell passes its connection's state through a state store once on receive and twice on transmit (once
per pass). In one cell time the receive store sees two cell requests, against 212 core cycles in which it can
grant one request per cycle on a hit.

On transmit the worst load is single-cell PDUs with one PDU queued per connection, because every PDU then
takes four passes: its request, its descriptor read, its cell and its done entry. With more connections than
cache entries nearly every pass misses. A pass that misses with a dirty victim takes about 18 core cycles,
12 of them in the store, and the engine makes one pass at a time. Both ports at full rate then need 8 passes or about 144 of the 212 cycles of a cell
time. A request entry of a connection without a prefetch slot costs 2 cycles, since it goes into the waiting
set without a pass. The spare cycles absorb host commands and the waits behind a payload or free-ring read.
PDUs of several cells need fewer passes per cell (two per cell and two per PDU).

Units
=====

Each unit is one module in one file under rtl/, with the instance names below. The port list of each module
is binding between units.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 8 32

   * - Instance
     - Module
     - Clocks
     - Macros
     - Function
   * - u_clocks
     - clock_gen
     - ``clk_core``
     - 
     - dividers, test selects, forwarded clock, reset synchronizers, phase enables
   * - u_utp_rx0, u_utp_rx1
     - utopia_rx
     - ``clk_line``
     - 
     - receive handshake, cell assembly into words
   * - u_utp_tx0, u_utp_tx1
     - utopia_tx
     - ``clk_line``
     - 
     - transmit handshake, cell transmit from the FIFO
   * - u_rx_buffer
     - rx_buffer
     - ``clk_line``, ``clk_mem``, ``clk_core``
     - 1
     - 36-cell receive buffer and its free list
   * - u_lookup
     - header_lookup
     - ``clk_mem``, ``clk_core``
     - 2
     - two-way hashed lookup, 4-entry stash, table commands
   * - u_reassembly
     - reassembly
     - ``clk_core``
     - 
     - receive state update, CRC-32, AAL5 checks, buffers and done entries
   * - u_reasm_state
     - state_store
     - ``clk_core``, ``clk_mem``
     - 3
     - write-back cache of 96-bit receive state
   * - u_segmentation
     - segmentation
     - ``clk_core``
     - 
     - requests, descriptor prefetch, CRC-32, pad and trailer, cell build
   * - u_seg_state
     - state_store
     - ``clk_core``, ``clk_mem``
     - 3
     - write-back cache of 192-bit transmit state
   * - u_tx_fifo0, u_tx_fifo1
     - tx_cell_fifo
     - ``clk_core``, ``clk_line``
     - 
     - four cells per port in flip-flops
   * - u_shaper
     - shaper
     - ``clk_core``, ``clk_mem``
     - 1
     - 512-slot timing wheel, four priority queues per port
   * - u_dma
     - dma_engine
     - ``clk_core``
     - 
     - AXI4 master, rings, payload moves
   * - u_regs
     - register_file
     - ``clk_mgmt``, ``clk_core``
     - 
     - register port, registers, counters, commands, interrupt

Streams between units use valid and ready. A transfer happens at a ``clk_core`` edge where both are 1, valid
never depends combinationally on ready, and data are stable while valid is 1 and ready is 0. Outputs are registered
where possible, and a combinational ready passes through at most one unit.

The sizing parameter is ``CACHE_ENTRIES``, the number of entries of each state cache, 8 to 20 accepted. An
entry costs about 110 flip-flops in the receive cache and 205 in the transmit cache. The first synthesis
(runs/synth-001) measured the pair of caches at 13,072 cells with 16 entries and 7,480 with 8, and the whole
block at 52,724 and 46,997 cells. Every accepted value leaves the block above the estimate of 38,000 placed
instances, so the smallest, 8, is the value used. runs/synth-001 gives the count of every unit.

utopia_rx
---------

Each receive port runs the UTOPIA Level 1 cell handshake of doc/interface.rst. It asks for a cell only when the
receive buffer has reserved a slot for it (``slot_ready``), collects the 53 bytes, drops the HEC byte and
writes the cell as 32-bit words with their index into the slot. ``cell_end`` marks a complete cell and
``cell_cut`` a cell cut short by a new start of cell, which the buffer discards and the register file counts.

Implementation
~~~~~~~~~~~~~~

The unit runs on ``clk_line`` with ``rst_line_n``. ``rx_data`` and ``rx_soc`` are registered at the pins and
``rx_enb_n`` comes from a flip-flop. ``rx_clav`` goes straight into the decision to start a cell, which is taken
at the edge that ends the 53rd enable cycle of the current cell, so back-to-back cells start exactly 53 line
cycles apart. A framer that keeps ``rx_clav`` high through its last cell receives up to 53 more enables, and
whatever it drives then without a start of cell is discarded.

A start of cell restarts the byte count from the enable that fetched it. In mid-cell it cuts the partial cell
(``cell_cut``), and the new cell is written into the same slot. Bytes 0 to 3 form word 0, the HEC byte is
dropped, and bytes 5 to 52 form words 1 to 12. Each word is held for a whole line cycle.

``enable`` is rx_enable AND core_ready. Both come from ``clk_core`` registers that load at any core edge, so
the enable is taken as quasi-static. A change of it can reach the unit one line cycle earlier in zero-delay
simulation than in hardware, which the host cannot observe.

utopia_tx
---------

Each transmit port starts a cell when its FIFO holds a complete cell, the port is enabled and ``tx_clav`` was
high, and sends the 53 bytes without a pause. The HEC byte is sent as 0. ``cell_done`` reports each cell sent,
for the FIFO's place accounting and the tx_cells counters.

Implementation
~~~~~~~~~~~~~~

The unit runs on ``clk_line`` with ``rst_line_n``, and its outputs are driven from flip-flops whose hold
against ``utp_clk`` is met with delay cells (section `UTOPIA timing`_). ``tx_clav`` is registered once. A cell
starts only when the registered ``tx_clav``, a whole cell in the FIFO and ``enable`` (tx_enable AND
core_ready, quasi-static as on receive) are all 1. Back-to-back cells keep ``tx_enb_n`` low. The HEC byte is
not stored in the FIFO and is sent as 0x00. ``cell_done`` is a one-cycle ``clk_line`` pulse after byte 53.
Because the FIFO holds only whole cells, a cell never runs dry once started, and an assertion checks this.

rx_buffer
---------

The receive buffer holds 36 cells in one macro and keeps a free list of its slots and a queue of full slots in
arrival order, both in flip-flops. It reserves a slot for each port ahead of the port's next cell, so a port
starts a cell only when it has a place for it. Full slots are offered to the lookup in arrival order with their
port and header (``cell_valid``). Reassembly then reads the payload of a slot (``pay_req``), or discards it
without a read, and either releases the slot.

The two ports write the macro through one write port. Each writes 14 words per cell time, 28 of the 106
``clk_mem`` cycles of a cell time. Reads take the header and status words and the 12 payload words of each cell,
another 28 cycles for both ports.

Implementation
~~~~~~~~~~~~~~

Each port holds a word for a whole line cycle. The word is captured on ``clk_core`` with ``line_edge_next``
into one staging register per port. Writes go to the macro one word per ``clk_mem`` cycle, port 0 first. A
port brings at most one word per line cycle, which is two memory cycles, so neither port waits. The status word
of a slot, which holds the port, is written after the other 13 words, and only then does the slot join the
arrival queue. The slot layout is given in section `Memories`_.

Free slots are kept in a 36-bit map that is scanned one slot per core cycle. Each port keeps two slots reserved,
and ``slot_ready`` means that the second is reserved, because ``utopia_rx`` decides on its next cell while the
last bytes of the current one are still arriving. The arrival queue is 36 slot numbers in flip-flops.

Reads also take one word per ``clk_mem`` cycle. A header read takes word 0 and then the status word of the
oldest slot, and goes before payload reads, which take words 1 to 12 of the slot that reassembly names. Read
data are matched to their reads in order by ``rd_valid``. The macro's request registers load between
``clk_mem`` edges (section `Crossing rule`_). The unit needs no sweep and is ready one cycle after reset.

header_lookup
-------------

The lookup key is {port, VPI[11:0], VCI[15:0]}, 29 bits, with VPI[11:8] zero on a UNI port. Each way folds the
key into a 9-bit set index with its own function, of the form key[8:0] XOR f(key[28:9]), so the low nine key
bits follow from the index and the upper twenty. Only those twenty bits are stored as the tag. A cell reads
its set in both ways and is compared against both and against the four stash entries at once. The lookup
follows the hashed table of Design and implementation of a high-speed ATM host interface controller, section
Reassembly Engine, with two ways in place of a bucket chain so that a lookup takes a fixed time.

An insert goes to its set in way 0, else to its set in way 1, else to the 4-entry stash in flip-flops, and
fails with status 2 when all three are full. Entries are never moved between ways. With 512 random keys about
31 inserts find both candidate sets full, far more than the stash holds, so the table does not reach 512 random
keys. Counted through the two folds below for 2,000 sets of random keys, the first failed insert comes after
295 keys on average, and after 234 to 353 keys for 90% of the sets. One simulation with random keys failed
first at 242. The expected capacity for random keys is therefore about 300. Keys that differ only in key[8:0]
fall into distinct sets of way 0, so a table of such keys, for example VCIs 0 to 511 on one port and VPI,
fills completely.

Host commands LOOKUP_INSERT, LOOKUP_DELETE and LOOKUP_QUERY are served here. They and the receive connection
commands enter the path at the point where cells leave the receive buffer, and the items (cells and commands)
go on to reassembly in that order. A command therefore takes effect between two cells, which is what makes a
delete, close and reopen of a connection safe while old cells are still buffered.

Implementation
~~~~~~~~~~~~~~

The ways are u_way0 and u_way1, two sram_512x32 instances on ``clk_mem``. The stash entries are gated
flip-flops. A way word is {valid [31], 0 [30:29], key[28:9] [28:9], connection [8:0]}. The set indices are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Way
     - Set index
   * - 0
     - key[8:0] XOR key[17:9] XOR key[26:18] XOR key[28:27]
   * - 1
     - key[8:0] XOR key[17:9] XOR (key[26:18] times x modulo x^9 + x^4 + 1) XOR (key[28:27] shifted left by 2)

Two keys that share their set in both ways differ in key[28:18] by one of only four patterns, zero included.

The unit takes one cell or one command at a time, in about 14 core cycles. A waiting command goes before the
next cell as soon as no cell is offered or a cell has just been taken, so a stream of cells never holds a
command back. A cell with PTI[2] = 1 is reported as OAM whether its key is in the table or not. The macro's
request registers load between ``clk_mem`` edges. The sweep starts 7 ``clk_mem`` cycles after reset, because
the memory domain leaves reset a few core cycles after the core domain. It clears the valid bit of every set of
both ways in 512 ``clk_mem`` cycles, and ``ready`` then rises.

reassembly
----------

Reassembly takes cells and receive commands from the lookup in order. For a cell of an open connection it asks
the state store for the connection's entry, reads the payload from the receive buffer, folds the 48 bytes into
the CRC residue, and has the DMA engine write them at buffer address + 48 x offset. It takes a new buffer from
the free ring when a PDU starts or the buffer has filled. It reports a buffer with a done entry when its PDU
ends, or when it is full and the PDU's next cell needs a new one, so an oversize end always finds a buffer to
report, and so does a close unless the PDU is being discarded for lack of a buffer. At the end cell it checks the
CRC residue against 0xC704DD7B, the trailer length against the cell count, and the oversize limit of
ceil((RX_MAX_PDU + 8) / 48) cells, and sets the status of the last entry. A PDU that meets an empty free ring, or
goes past the oversize limit, is marked discarding, and its remaining cells are released unread.

The receive state entry holds the open flag, the CRC residue, the host buffer address (64-byte aligned), the
offset in cells within the buffer, the PDU length so far in bytes, and the discard and error flags. A PDU of
65,535 bytes is 1,366 cells, or 65,568 bytes of cells, so the byte count needs 17 bits, and the offset needs 8
for 255 cells per buffer.

The receive side needs only the 48-byte CRC matrix, because the residue check covers the whole last cell, CRC
field included. The cell's own CRC is computed beside the pipeline and combined with the residue by the
matrix (the CRC of a residue followed by 48 bytes is the residue multiplied by a fixed 32 x 32 matrix, XOR the
CRC of the bytes alone).

Implementation
~~~~~~~~~~~~~~

The unit runs on ``clk_core``. The 96-bit state entry, which RX_READ returns as result0 to result2, is laid out
as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [31:0]
     - CRC residue, 0xFFFFFFFF at open and after each PDU
   * - [32]
     - buffer valid
   * - [33]
     - oversize
   * - [34]
     - discard (no buffer)
   * - [35]
     - open
   * - [37:36]
     - 0
   * - [63:38]
     - buffer address [31:6], so result1 is the address with the flags in its low bits
   * - [71:64]
     - offset in cells within the current buffer
   * - [88:72]
     - PDU bytes so far, 48 per cell written
   * - [95:89]
     - 0

The PDU is counted in bytes rather than cells, so the oversize test is one compare. A cell is oversize when
the bytes before it are at least RX_MAX_PDU + 8.

Items are taken from the lookup one at a time. For a cell the unit requests the connection's entry from
u_reasm_state with a token, decides at the grant what the cell does, and writes the entry back 3 cycles after
the grant. The state store measured at most 5 cycles from P0 to the write-back, inclusive. Cells, including
misses in the state cache, take about 58 core cycles each on average against the 106 of a cell time on both
ports.

Reassembly keeps one free-ring entry in hand as a spare. A cell that needs a buffer waits only while the ring is
neither delivering an entry nor reporting empty. A buffer that fills with a cell that is not the last is
reported with last = 0 when the next cell of its PDU arrives, and not at once, so an oversize end cell always
finds a current buffer to report with last = 1, and so does a close unless the PDU is being discarded for lack of
a buffer. When a cell needs a buffer, the ring is empty and a full buffer is held, that buffer is reported full
(last = 0), and the rest of the PDU is discarded and counted in rx_nobuf. Status bit 21 is never written.

Each cell goes to the DMA engine as one 6-beat write request (``rxw_beats`` = 6) and each done entry as a 2-beat
request. The DMA engine splits a move at a 4 KB boundary. rx_cells_port0 and rx_cells_port1 count a cell when it
leaves the receive buffer, rx_oam counts every cell with PTI[2] = 1 whether or not its key is in the table, and
rx_pdus counts end cells without a CRC or length error. rx_pdus cannot see an AXI error that the DMA engine adds
to the entry later. Cells already in the receive buffer are still processed after rx_enable is cleared, and
their done entries written. A command waits in the same place as a cell, until the writes of the item before it
have been handed to the DMA engine, so a done entry that finds the receive done ring full also holds the
receive and lookup commands behind it.
Configuration registers are gated.

state_store
-----------

Each state table is kept in three macros behind a write-back cache of ``CACHE_ENTRIES`` entries in flip-flops,
following the cached connection state of DART: a low overhead ATM network interface chip, section 2.4.3. The
host reaches a state macro only through the cache, by commands that pass through the same pipeline as cells.
The receive store holds 512 entries of 96 bits, one word per bank. The transmit store holds 256 entries of 192
bits, two words per bank. The pipeline is described in section `State pipeline`_.

Implementation
~~~~~~~~~~~~~~

Two instances, u_reasm_state (96 bits, 9-bit connection) and u_seg_state (192 bits, 8-bit connection), with
u_bank0 to u_bank2 as sram_512x32 instances on ``clk_mem``. A 96-bit entry is one word per bank at address
conn. A 192-bit entry holds bits [95:0] at address {conn, 0} and bits [191:96] at {conn, 1}, 32 bits per bank
in each word. The cache entries are gated flip-flops. The pipeline is described in section `State pipeline`_.

The victim is read through the P0 select, which is idle during a miss. The least recently used order is kept
as one flip-flop per pair of entries, and its reset order makes entries that were never filled the oldest. With
8 or more entries the victim search never waits, because at most 7 entries are held (P1 to P7). Every
write-back sets the dirty flag, host reads included.

A dirty victim enters the one-entry write buffer at the next ``clk_mem`` edge, and the fill read is issued at
the same edge. The victim is written through the macros' write port and the fill is read through their read
port, at another address, because the connection in P0 missed. With a clean victim the fill read waits only
for the last word of a write still in progress. The fill
data are taken at a ``mem_edge_next`` edge into the victim's slot, and P0 compares again in the next cycle. The
fill shares each entry's input bus with the write-backs. A separate fill path made the 192-bit store with 20
entries about 27,600 cells, and the shared bus 10,300. Sharing is safe because P0 grants nothing during a miss,
so the last write-back (at P7) always comes before the fill data. The pipeline model proves that the two never
meet in one cycle, and an assertion checks it. The macros' request registers load between ``clk_mem`` edges.

After ``rst_n`` every word of the three banks is written with zero, starting once the memory-domain reset has
ended, and then ``ready`` rises, about 1,030 core cycles after reset. ``req_ready`` stays low until then.
``writeback_max`` holds the largest count from P0 to a write-back, inclusive, so a write-back at P7 reads 8. It
saturates at 255. Assertions fail on:

* a held entry not written back within 8 cycles,
* a write-back to an entry that is not held,
* a fill and a write-back in one cycle,
* a fill over a held entry,
* read data when no fill is waiting.

segmentation
------------

Segmentation reads request entries from the DMA engine, keeps a request pending flag per connection, and
fetches up to four descriptors per read (at most one 64-byte burst) into a prefetch buffer of six slots of
four descriptors in gated flip-flops, one slot per connection. It reads more for a connection when no more than
two present descriptors remain. A connection at a peak interval above 2 reads its next descriptor, which it
takes into its state as soon as it arrives, and the one after, only to learn whether it is present. A connection with a present descriptor is put on the shaper, which returns it
when it may send.

For each scheduled cell the first pass reads the connection's state, advances the payload address and the
remaining length, and issues the payload read (48 bytes, or the bytes left in the last cell). The second pass
runs when that payload returns, in order of request. It folds the cell's CRC into the residue, builds the cell
with the header from the state, and in the last cell adds the pad and the trailer {UU, CPI, length, CRC-32}
and sets PTI bit 0. The cell's own CRC covers 48 bytes, or 44 in the last cell, whose CRC field is excluded,
and the pipeline combines it with the residue by the fixed matrix for 48 or 44 bytes. After the last cell it
hands a done entry to the DMA engine. All payload reads of the PDU have returned by then, so the entry also
tells the host that it may reuse the buffer. The exception is an aborted PDU, whose later reads may still be in
flight when its entry is written. Their data are discarded.

The pending flag is set when a request arrives for a connection that has a descriptor read in flight, or that
is active and has a PDU in progress or descriptors in its slot, or when the connection's prefetched descriptors are given back, and cleared when a descriptor read is
issued. When a read returns the entry at the read index not present, the connection reads again if the flag is
set, and otherwise goes idle. A request is therefore not lost while a read is in flight. Presence is the phase
bit, so an entry left over from the queue's previous pass is not taken as new.

An AXI error on a payload read marks the PDU aborted. The second pass sends that cell as an abort cell with a
done entry of status 1, discards the PDU's later cells that are still in flight and releases their FIFO places,
and the next PDU starts with a fresh residue. A close sets the closing flag. It completes when the connection is
on no shaper list and has no descriptor or payload read outstanding, at once when the connection is idle, and an
open of a closing connection is refused with status 6.

The transmit state entry holds the CRC residue, the payload address, the remaining and total length, UU, CPI,
the cell header, the peak interval, priority, port, the descriptor read index, the expected phase and the
flags. Transmit has 256 connections against 512 on receive because its entry is twice as wide.

Implementation
~~~~~~~~~~~~~~

The unit runs on ``clk_core``. The 192-bit state entry is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [191]
     - expected phase
   * - [190:187]
     - descriptor read index
   * - [186:155]
     - host tag
   * - [154:147]
     - CPI
   * - [146:139]
     - UU
   * - [138:123]
     - PDU length
   * - [122:107]
     - remaining length
   * - [106:78]
     - payload address [31:3]
   * - [77:46]
     - CRC residue
   * - [45:18]
     - cell header [31:4]
   * - [17:9]
     - peak interval
   * - [8:7]
     - priority
   * - [6]
     - port
   * - [5]
     - discarding
   * - [4]
     - PDU in progress
   * - [3]
     - request pending
   * - [2]
     - active (owned by the shaper)
   * - [1]
     - closing
   * - [0]
     - open

A single pass engine makes one state request at a time to u_seg_state and writes the entry back 3 cycles after
the grant. It serves, in this order: a second pass, a command, a finished descriptor read, a first pass and a
request entry. A pass starts only when every output register it may load is free, so it never waits after its
grant.

Payload beats land in a buffer of 24 beats, and a credit count keeps at most 24 beats requested. A queue of six
records carries the cells between the two passes, and a first pass waits while all six are taken, because the
two ports together can hold eight cells in flight. A cell is written to the FIFO only when all its beats have
arrived, so an error is known before its header goes out. A cell is dispatched to a port only when the port
has one of its four FIFO places free, counting the cells in flight for it (``port_ready``).

On an AXI error the errored cell goes out as an abort cell (last cell, length 0) with a done entry of status 1,
and the residue restarts. Later cells of that PDU that are already queued are dropped, and the next first pass
ends the PDU. A close of a connection with a PDU in progress ends that PDU with an abort cell and a done entry
of status 2. Prefetched descriptors not yet started get no done entry. A PDU taken into the state before its
first cell counts as in progress. The close completes at the first pass
that finds the connection on no shaper list, with no descriptor read and no cell in flight. The queue restarts
at index 0 with phase 1, so the host must clear its phase bits before it reopens a connection.

The prefetch buffer has 6 slots of 4 descriptors. Slots 0 to 2 serve port 0 and slots 3 to 5 serve port 1,
so one port's connections never hold the slots of the other. Three slots let three connections at a peak
interval of 2 keep a port's FIFO full, so that a late read or pass does not leave a gap on the line. A
connection that needs descriptors takes an empty slot of its port.

A connection at a peak interval above 2 uses a slot only to read its next descriptor. The read fetches two
descriptors, the next one and the one after, and one at descriptor 15. The descriptor pass that follows the
read starts the next PDU from the slot's head entry, as a first pass would (length, UU, CPI, tag, payload
address and read index), and gives the slot back with the second entry unused. It sets the pending flag when
the second entry was present or the read stopped at the end of the queue. The first pass of the last cell of
each PDU reads again if the flag is set. The connection leaves the wheel after its last cell, and that pass
writes a 16-bit count of the shaper's slots, which the shaper marks with a pulse each cell time, with a valid
bit into the payload address field of its state, which the PDU no longer needs. A pass that puts an idle connection on the wheel subtracts
it from the current count and gives the shaper the rest of the interval as the delay, so the next PDU keeps
the spacing without a pass at the slot where it would have been due. The count wraps after 65,536 cell times,
which can delay a PDU of a connection idle that long by up to one interval. A slot is thus held for about
4.5 us per PDU, against an interval of at least three cell times (7.95 us), so each port's three slots carry
one read every 1.5 us or so, and a port sends one PDU per cell time at most. A host that queues one PDU at a
time costs one read per PDU, made when its request comes, and a read finds no descriptor present only where
the host posts the next PDU after the block has looked for it, or after descriptor 15. A connection above
interval 2 that still holds a slot with descriptors at a first pass gives it back there.

At an interval of 1 or 2, a read that returns one present descriptor and stops at one that is not present is
taken into the state in the same way, and its slot given back, since nothing is left for the connection to
keep.

A read for each PDU would leave gaps at an interval of 1 or 2, so such a connection keeps its slot between
PDUs. It gives the slot back at a first pass after it has started 15 PDUs from the slot, while another
connection of its port waits and another slot of its port holds descriptors. A slot with
descriptors is also taken for a waiting connection without a pass of its holder when the holder has had a
cell dispatched since the slot was filled, its next dispatch will not start a PDU, it has started no PDU from
the slot for three ticks of a 512-cycle timer (1024 to 1536 core cycles) and another slot of the port holds
descriptors. That slot then keeps the port supplied while this
one is read for the new connection.

Descriptors given back are dropped and read again from the connection's read index and expected phase when it
needs them, because the read index only advances when a PDU starts. A connection that gives its slot back sets
its pending flag in the same pass. A slot taken without a pass puts its holder into the waiting set below. The
pass that takes a connection from the set treats it as a request. A connection that is active with no PDU in
progress and no descriptors then reads at once, so that its next PDU is taken before its slot on the wheel
comes.

A connection that finds no slot of its port waits in a 256-bit set, which is searched 8 connections per cycle,
round robin from the connection after the last one taken. A 256-bit map written at TX_OPEN holds each
connection's port, and the search passes over connections whose port has no free slot, so that a slot given
back goes to a waiting connection of its own port within a few cycles, whatever the numbering. A request
entry is first looked up in the slots, in one cycle. The entry of a connection that holds a slot takes a pass,
and any other goes into the set without a pass, one cycle later. The passes are thus spent on connections that
can read, and entries of a port with no free slot never hold up those of the other. A connection taken from
the set comes before a request entry. A port counts as waiting from the time a pass puts a connection of it
into the set, or the search passes over one for want of a free slot of its port, until the set is empty. A
read for a
connection that has just received a slot fetches 4 descriptors, or 2 above interval 2. A refill, made when 2 or fewer remain, fetches
only the room left in the slot (2 to 4 descriptors). No read goes past descriptor 15 of the queue, so a read can
also be shorter.

With tx_enable at 0 no new cell is started, while commands and request entries already read are still served.

shaper
------

The shaper is a timing wheel of 512 slots, one per cell time, after the timing chain of DART: a low overhead
ATM network interface chip, section 3.1. Each slot heads a list of connections that become eligible in it. As
the current slot advances, its list is moved onto the per-port priority queues, four per port (0 highest), whose
heads and tails are in flip-flops. When a port can take a cell, the head of its highest non-empty queue is
dispatched to segmentation. At the cell's first pass, a connection with more cells is put back on the wheel
its peak interval after the current slot. A cell that is dispatched late therefore pushes the later cells back,
and the peak rate is never exceeded. A connection is on at most one list at a time.

The peak interval (1 to 511 slots) spans rates from one cell per cell time, 160 Mb/s of cells, down to
738 cells/s, about 313 kb/s. When a slot's list is long, moving it takes several memory cycles per connection
and the scan falls behind the current slot. It catches up in later slots, and no connection is skipped.

The wheel macro carries the slot lists and the links of both kinds of list. Per cell time and port, the shaper
reads a link, reads and rewrites a slot word and writes a link, about 9 of the 106 ``clk_mem`` cycles of a cell
time for both ports.

Implementation
~~~~~~~~~~~~~~

The wheel is u_wheel, an sram_512x32 instance on ``clk_mem`` with byte-masked writes. Word n holds the fields
of slot n and of transmit connection n.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [7:0]
     - link of connection n
   * - [15:8]
     - head of slot n's list
   * - [16]
     - slot n's list is not empty
   * - [23:17]
     - 0
   * - [24]
     - port of connection n
   * - [26:25]
     - priority of connection n
   * - [31:27]
     - 0

Slot fields are written with byte mask 0110 and connection fields with 1001. Slot lists are last in, first
out, and a list ends with a connection whose link points to itself. The priority queues are first in, first out
through the same link byte, with head and tail in flip-flops. An enqueue writes the connection word before the
slot word.

The controller moves on ``clk_mem`` edges, and its requests to the macro are copied one core cycle later,
between ``clk_mem`` edges. Two engines share the macro. The main engine clears the wheel after reset, enqueues
connections, detaches an expired slot's list and walks it onto the priority queues. The dequeue engine reads the
link of a queue head when the head is dispatched. A read never issues in a cycle that writes its word, and the
dequeue engine's read goes first on the read port. An append sees the queue as it was before a pop in the same
cycle, and the pop of a queue with one entry reads no link.

The current slot advances every 106 ``clk_mem`` cycles. Expiry can fall behind the current slot when lists are
long. Behind by d slots (d of 2 or more), an enqueue with a delay above 512 - d waits (``enq_ready`` low) until
expiry catches up, because it would otherwise land in a slot that still awaits expiry and be released a whole
revolution early. The wheel stops advancing at 511 slots behind. An enqueue with a delay of 0 goes straight to
the priority queue. Segmentation uses it for a connection that was idle and for interval 1, whose cells the port
paces by itself. The offer to segmentation is registered, and the ports alternate when both have work. After
``rst_n`` every wheel word is cleared in 512 ``clk_mem`` cycles, and then ``ready`` rises.

tx_cell_fifo
------------

Each port's FIFO holds four cells of 13 words (the header word and 12 payload words) in flip-flops. Segmentation
writes it on ``clk_core``, and ``utopia_tx`` reads it byte by byte on ``clk_line``. A place is freed when its
cell has been sent, and ``cell_sent`` tells segmentation so.

Implementation
~~~~~~~~~~~~~~

Each word has its own clock gate. The cell pointers are a cell index and a lap bit. The write pointer is
published between ``clk_line`` edges, and the read pointer is taken at ``clk_line`` edges (section
`Crossing rule`_). ``cell_sent`` is a ``clk_core`` pulse. The word under the read position sits in a
``clk_line`` register whose loads are addressed from ``clk_line`` registers only, so the path from the cell
words is one multiplexer deep.

The depth of four cells is derived in section `Host read latency`_.

dma_engine
----------

The DMA engine is the AXI4 master. It reads the request and free rings into small queues (read ID 2), serves
segmentation's descriptor reads (ID 1) and payload reads (ID 0), and writes receive payload, receive done
entries and transmit done entries (write ID 0). It keeps the block's ring indices, splits any move that would
cross a 4 KB boundary, counts error responses and raises the events for the interrupt. Receive writes pass
through one ordered stream from reassembly, so a buffer's payload always precedes its done entry. Before the last
done entry of a PDU the engine waits for the responses of the payload writes it has issued, so that the entry
carries the AXI error status of the whole PDU.

Implementation
~~~~~~~~~~~~~~

The unit runs on ``clk_core`` and issues nothing until ``core_ready``. Each AXI output is driven from a
flip-flop, except ``axi_awid``, ``axi_awsize``, ``axi_awburst``, ``axi_arsize``, ``axi_arburst`` and
``axi_wstrb``, which are constants (synthesis would remove constant flip-flops). ``axi_rready`` and
``axi_bready`` are 1 from ``core_ready`` on. Read data are routed by ``axi_rid``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Queue or rule
     - Limit
   * - payload read bursts in flight
     - 16
   * - descriptor read bursts in flight
     - 8
   * - ring read bursts in flight
     - 8
   * - entries prefetched per ring
     - 8
   * - write bursts awaiting their response
     - 8
   * - read requests
     - round robin among payload, descriptor, request ring and free ring, at most one every 2 cycles
   * - write requests
     - alternate fairly between receive and transmit, one transaction at a time, address and data overlapped
   * - write data
     - at most one beat every 2 cycles

Payload and descriptor read data reach segmentation from flip-flops, two cycles after the AXI R beat. The error
flag is given per beat, and the last flag marks only the final beat of a request, after any 4 KB split. A
receive write request is a header followed by its data beats. For a done entry the address and beat count are
ignored, and the entry always goes out as 2 beats at the ring's producer index, beat 0 being {word1, word0}.
A payload header with 0 beats is dropped. For a transmit done entry, bit 31 of word 0 is replaced by the phase
bit.

Ring indices are 12-bit and free-running. A ring is full at 2^SIZE entries, or 4095 for SIZE of 12. The phase
bit is 1 after ``rst_n`` and inverts when the last position of the ring is written. A done ring's producer
index advances on the entry's write response, also when that response is an error, and ``event_*_done``
pulses only on OKAY. A failed ring read leaves its entries unread and holds the ring until the next doorbell.
``rxfree_empty`` is 1 when nothing is prefetched, nothing is in flight and no read is to come. That holds when
the ring is empty, while the ring is held after a read error, while rx_enable is 0, and before ``core_ready``.

Every burst with an error beat counts once in axi_errors, for every read ID, and so does every failed write
burst. Each half of a 4 KB split counts on its own. A last receive done entry (word 0 bit 12) waits until every
earlier payload write has its response. It then gets status bit 19 if the connection's error flag is set, and the
flag is cleared. Transmit done entries, receive payload and receive done entries are written whatever the
enables are.

register_file
-------------

The register file ends the register port on ``clk_mgmt`` and holds the registers and counters on ``clk_core``.
The handshake is a four-phase level exchange. On the ``clk_mgmt`` side a flip-flop ``req_level`` is set from
``reg_req`` when the side is idle and the synchronized core acknowledge is low. The core side synchronizes
``req_level`` with ``sync_2ff``, performs the access once per rising level and sets ``ack_level``, which the
``clk_mgmt`` side synchronizes in turn and turns into ``reg_ack`` from a flip-flop. Because each side is only
ever waiting for the other's level, each reset can return its own side to idle without making a request or an
acknowledge appear.

The file also sends commands (codes 1 to 6 to the receive path, 7 to 9 to segmentation), takes their
completions, keeps the 17 counters and the interrupt, and forms ``core_ready`` as the AND of the units'
``ready``.

Implementation
~~~~~~~~~~~~~~

The ``clk_mgmt`` side holds the request in hold_we, hold_addr and hold_wdata one cycle before ``req_level``
rises, so the core never samples them changing. The core copies them into access_we, access_addr and
access_wdata, and returns read_data, which the ``clk_mgmt`` side loads into ``reg_rdata``. Control crosses
through u_req_sync and u_ack_sync. u_ack_sync resets to 1, so after ``mgmt_rst_n`` a stale acknowledge is
waited out. A further synchronizer on ``clk_mgmt``, u_core_alive_sync, takes ``rst_n`` as data and is reset by
``mgmt_rst_n``. The state of the port, ``req_level``, ``reg_ack`` and the ``reg_rdata`` load therefore see the
core reset at the same ``clk_mgmt`` edge, and an access is either acknowledged once or left pending for the
core to perform after ``core_ready``.

Ring BASE and SIZE writes are ignored while the matching enable is set, and CMD_ARG writes while a command
waits to be taken. An unknown command code returns status 15 at once. A CMD write while busy sets overrun, and
the next accepted command clears it. A lookup completion puts its result in CMD_RESULT0 and zeroes
CMD_RESULT1 and CMD_RESULT2. Counters 14 and 15 read the maxima of the state stores directly. Every write to
TXREQ_PROD or RXFREE_PROD gives a one-cycle doorbell pulse to the DMA engine, even when the value does not
change, because a failed ring read is retried only after the next doorbell.

The counter events arrive as ``clk_core`` pulses, except the line-domain events (cells sent, cells cut short),
which are taken with ``line_edge_next``. The configuration registers are gated banks. ``irq`` is driven from a
flip-flop.

From release 1.1 the done events pass through two ``irq_moderation`` units, u_tx_moderation and
u_rx_moderation, on their way into irq_events, and u_moderation holds IRQ_MODERATION as a gated bank of 16
bits. Each unit keeps an 8-bit count and a 15-bit timer, both saturating, behind its own clock gate, which is
open while the count is not 0 or an event arrives. In each cycle the unit adds the event to the count and sets
its output when the sum is not 0 and either the count field is 1 or more and the sum has reached it, the time
field is 1 or more and the timer has reached 128 times it with an entry already counted, or both fields are 0. The output then clears the count and the timer.
Otherwise a first entry sets the timer to 1 and later cycles advance it, so that the timer holds the number of
cycles since the first counted entry. With both fields 0 the output equals the event in every cycle, so
irq_events, IRQ_STATUS and ``irq`` follow release 1.0 exactly. Release 1.1 is built as a functional ECO on the
released layout (doc/floorplan.rst, section ECO and spare cells).

In release 1.2 each unit uses a time field of 255, in the test for 1 or more as well as in the comparison, when
the time field is 0 and the count field is 2 or more, so that no entry waits longer than 32,640 cycles. The time
field of IRQ_MODERATION is unchanged and reads back as written. Release 1.2 also adds REVISION, a read-only
word at 0x018 that gives the release (doc/interface.rst, section Revision). With IRQ_MODERATION at 0
the units behave as in release 1.1, so the block matches release 1.0 cycle for cycle apart from the REVISION
read. Release 1.2 is built as a metal-only ECO on the layout of release 1.1, with the spare cells that release 1.1
placed (Floorplan, section Metal-only ECO of release 1.2).

clock_gen
---------

``clock_gen`` divides ``clk_core`` into ``clk_mem`` and ``clk_line``, selects ``clk_core`` for both in shift
mode, forwards ``clk_line`` as ``utp_clk``, makes the phase enables and synchronizes the resets. Section
`Clocks`_ and section `Resets`_ describe it.

Implementation
~~~~~~~~~~~~~~

The dividers are flip-flops on the ``clk_core`` root with a synchronous reset from a ``sync_2ff`` of ``rst_n``.
The test selects are ``clock_mux`` instances (u_mem_mux, u_line_mux, u_mgmt_mux) whose test input comes through a
``clock_delay`` matched to the divider. The phase enables come from copies of the dividers, so that no clock
net is used as data. In test mode the synchronized resets are bypassed by the reset pins.

Wrappers
--------

Macros, clock gates, clock selects, delay cells and synchronizers are used only through these wrappers:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Wrapper
     - Content and behaviour
   * - sram_512x32
     - One macro (u_ram) with input and output registers on ``clk`` (``clk_mem``). Write and read requests are
       sampled at an edge E0, applied to the macro at E1, and read data are in the output register at E2 with
       ``rd_valid`` for one cycle. Port 0 writes with byte masks, port 1 reads. The registers are never gated.
   * - clock_gate
     - One sky130_fd_sc_hd__sdlclkp (u_cell). ``test_enable`` is ``scan_en`` everywhere.
   * - clock_mux
     - One kit mux cell (u_cell).
   * - clock_delay
     - One kit clock delay cell (u_cell), matching the divider's clock-to-output in shift mode.
   * - sync_2ff
     - Two flip-flops, stage1_q and stage2_q, with an asynchronous reset.

A register bank whose enable covers at least 8 bits and changes seldom is clocked through ``clock_gate``:
cache entries, FIFO cells, configuration, descriptor prefetch entries and stash entries.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 7 20 33 20 20

   * - Macro
     - Instance
     - Content
     - Port 0 (write)
     - Port 1 (read)
   * - 1
     - u_rx_buffer.u_ram
     - 36 cells of 14 words
     - cell words from both ports
     - headers and payload for reassembly
   * - 2, 3
     - u_lookup.u_way0, u_way1
     - 512 sets of one word
     - table commands, sweep
     - cell lookups, command probes
   * - 4 to 6
     - u_reasm_state.u_bank0 to u_bank2
     - 512 receive connections, 96 bits
     - write-backs, sweep
     - fills
   * - 7 to 9
     - u_seg_state.u_bank0 to u_bank2
     - 256 transmit connections, 192 bits
     - write-backs, sweep
     - fills
   * - 10
     - u_shaper.u_wheel
     - 512 slot words
     - byte-masked list updates, sweep
     - list reads

Word layouts
------------

The receive buffer stores slot s in words 14s to 14s + 13, so 36 slots use 504 of the 512 words. Word 0 of a
slot holds the cell header, with header byte 1 in bits [31:24]. Words 1 to 12 hold the 48 payload bytes in the
same order, payload byte 4w + b in bits [31-8b:24-8b] of word 1 + w. Word 13 holds the port, and is written
last.

A lookup word holds the valid bit in bit 31, the tag (key[28:9]) in bits [28:9] and the connection in bits
[8:0]. Bits [30:29] are 0.

The receive state entry of connection c is split over the three banks at address c, with bits [31:0] in bank 0,
[63:32] in bank 1, [95:64] in bank 2. The transmit state entry of connection c lies at addresses 2c and 2c + 1
of each bank. Bank b holds bits [32b+31:32b] at 2c and bits [32b+127:32b+96] at 2c + 1.

Wheel word n holds the head and the valid bit of slot n's list and the port, priority and list link of transmit
connection n (n below 256). The layout is given with the shaper. Byte masks keep an update of one kind of field
from touching the other.

Collision rule
--------------

No controller issues a port 1 read and a port 0 write of the same word in one ``clk_mem`` cycle, because the
macro's read of a word that is written in the same cycle is undefined. The wrapper asserts this on its input
registers, and the simulation model of the macro stops with an error. Each owner keeps to it as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - How a collision is avoided
   * - receive buffer
     - A slot is read only after it is complete, and written again only after it is released.
   * - lookup ways
     - A command's write and a cell's read of the same set are separated by at least one cycle. Commands and
       cells are one ordered stream, so the unit holds the read that follows a write to its set.
   * - state banks
     - A fill reads a connection that is not in the cache. A dirty victim waits in the write buffer, and the
       fill waits until that buffer has been written, so the fill of a connection that was just evicted reads
       the new data.
   * - wheel
     - A read never issues in a cycle that writes its word, and the dequeue engine's read goes first on the
       read port. Word n is both slot n and connection n, so this holds even when the bytes written and read
       do not overlap.

State pipeline
==============

Each state store serves its requests in order through a fixed pipeline of eight ``clk_core`` stages, P0 to P7.
Requests are cell updates, transmit payload passes and host commands (open, close, read).

P0 compares the connection against the tag of every cache entry and selects the entry in one core cycle. On a
hit the entry's data and index are granted to the client pipeline, which computes in P1 to P6 and writes the
updated entry back into the cache at P7 or earlier. An entry granted for a cell is thus written back within 8
core cycles.

A request that hits an entry still held by an earlier request (granted and not yet written back) stalls in P0
until the cycle after that write-back. There is no bypass, so requests for one connection follow each other no
faster than every 8 core cycles, which is still 26 times the rate at which a port delivers cells.

A skid register in front of P0 lets ``req_ready`` come straight from a flip-flop. A hit on an entry that is not
held is granted at the edge from P0 to P1. The entry is then held and becomes the most recently used. The
write-back is always taken, clears the held flag and sets the dirty flag.

A miss holds P0 and the requests behind it while P1 to P7 drain, so requests already granted still meet the
8-cycle bound. The victim is the least recently used entry that is not held. A dirty victim goes to a one-entry
write buffer in the ``clk_mem`` domain. The fill of the new connection reads its words from the banks (port 1)
while the buffer is written through port 0, and writes them into the victim's slot, after which P0 compares
again and the request is granted. A dirty transmit miss takes about 12 core cycles.

The bound is checked in the model, in the RTL and in the workload run. The pipeline model checks it for every
interleaving of its small configuration (section `Protocol models`_). An assertion in the state store fails when
an entry is still held 8 cycles after P0. Counters 14 and 15 keep the worst case observed, and the sustained
workload run reads them over the register port and reports the larger as state_writeback_max_core_cycles.
Both clients write back 3 cycles after the grant, and the largest value seen in the workload run, counted from
P0 inclusive, is 5.

Protocol models
===============

The state cache protocol, the state pipeline and the list updates of the wheel are model-checked with Murphi
models. ``make model`` runs them outside CI. It compiles each verifier with -O2 -mcx16, and a model passes only
when its verifier reports no error within five minutes. Fields that are idle are left undefined in every model,
which keeps the state counts small.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Model
     - Size
     - States
     - Run time
   * - models/state_cache.m
     - 2 entries, 3 connections, 3 requests in flight
     - 1.33 M
     - 24 s
   * - models/state_pipeline.m
     - as state_cache, one word per entry
     - 0.63 M
     - 59 s
   * - models/state_pipeline.m
     - as state_cache, two words per entry
     - 0.64 M
     - 67 s
   * - models/wheel.m
     - 3 connections, 4 slots, 1 port, 2 priorities
     - 518,646
     - 65 to 91 s

State cache and pipeline
------------------------

state_cache.m models the messages between client, cache and memory, in any order. A message that the
receiving state does not expect is an error: a fill while no miss waits, a write-back to an entry that is not
held, a second read in flight, a write buffer loaded while full, or a read of a word whose write is still
buffered. state_pipeline.m runs cycle by cycle with the cache tables, the skid register, the write buffer and
the memory pipeline, whose steps are taken at memory edges. It is also built with two words per entry, as in
the transmit store. Two entries, three connections and three requests in flight are the fewest at which both
entries are held while a third request misses.

Both models check that a connection has at most one entry, that a held entry is never evicted or overwritten,
that every grant sees the last write-back, that clean entries match memory, that grants follow request order,
and that every request is eventually granted. The pipeline model also checks the 8-cycle write-back bound,
that no word is written and read in one memory cycle, that a fill and a write-back never meet in one cycle,
and that a request stalls in P0 for at most 19 cycles (23 with two words per entry).

The models leave out the reset sweep, the data widths (a state is one of two values), byte masks, tokens,
scan, clock gating and caches of 8 or more entries. The decisions that they forced are given with the state
store: the victim is read through the P0 select, the least recently used order makes never-filled entries the
oldest, every write-back sets the dirty flag, and fills share the entry input bus with the write-backs.

Wheel
-----

wheel.m holds the wheel words as in the RTL, with the slot lists last in, first out and ended by a self-link,
and the priority queues first in, first out with head and tail in registers. One rule firing is one
``clk_mem`` cycle. The model has both engines (main: enqueue, slot detach and walk, dequeue: link read), the
5-cycle read turnaround, byte-masked writes and the rule for reads and writes of one word. It checks that a
connection owned by the shaper is on exactly one list, that no list has a cycle, that every connection is on
its own priority and slot, that no connection expires before its delay, that idle fields are never read, and
that every connection can drain.

The model leaves out the second port, priorities 2 and 3, the reset sweep, the exact 106-cycle slot time and
the handshakes with segmentation between memory edges. It decided that an enqueue writes the connection word
before the slot word, that the delay counts from the slot current at the first pass, and that interval 1 is
enqueued with delay 0.

Counterexamples
---------------

Each counterexample below was found on an earlier plan or on a mutant of the final model, and the rule that
removed it is in the RTL. The last column gives the directed case that it became in the unit's own simulation.
None of these cases is yet a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 10 32 30 28

   * - Model
     - Counterexample
     - Rule
     - Unit case
   * - state
     - With P1 to P7 frozen during a miss (the first plan), the hit granted just before the miss is written
       back more than 8 cycles after its grant.
     - A miss holds only P0 and the requests behind it (design review R1).
     - Fill every entry dirty, then send back-to-back requests for a cached, an uncached and a cached
       connection.
   * - state
     - The fill read is issued while the write buffer still holds a victim, so the next dirty miss finds the
       buffer full.
     - The fill read is issued one memory cycle after the victim's last word is written.
     - Fill every entry dirty, miss on a new connection, then request the evicted connection at once.
   * - state
     - The victim is chosen without regard to the held flag.
     - The victim is the least recently used entry that is not held.
     - With 8 entries, hold 7 in P1 to P7 and miss in P0.
   * - state
     - A held entry is granted in the cycle of its write-back (a bypass).
     - A hit on a held entry stalls until the cycle after the write-back.
     - Four back-to-back requests for one connection.
   * - wheel
     - Word n is both slot n and connection n, so the dequeue's read of link(h) collides with a write to slot
       h although the bytes do not overlap.
     - A read never issues in a cycle that writes its word, and the dequeue read goes first.
     - Pop connection h while another connection is enqueued into slot h.
   * - wheel
     - With expiry behind by d slots (d of 2 or more), an enqueue with a delay above 512 - d lands in a slot
       that still awaits expiry and is released a whole revolution early.
     - Such an enqueue waits until expiry catches up, and the wheel stops at 511 slots behind.
     - none yet
   * - wheel
     - An append in the cycle of a pop of the queue's only entry loses the appended connection.
     - The append sees the queue as it was before the pop.
     - none yet
   * - wheel
     - The pop of a queue with one entry reads a link.
     - That pop reads no link.
     - none yet

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 34

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Drives
   * - ``clk_core``
     - pin, east edge middle
     - 12.5 ns
     - 0.375 ns
     - DMA, CRC, caches, shaper, segmentation, reassembly, about 11,000 flip-flops
   * - ``clk_mem``
     - divide by 2 in u_clocks
     - 25 ns
     - 0.75 ns
     - the ten macros and their wrapper registers, about 900 flip-flops
   * - ``clk_line``
     - divide by 4 in u_clocks
     - 50 ns
     - 1.5 ns
     - UTOPIA logic, about 1,500 flip-flops
   * - ``utp_clk``
     - ``clk_line`` at a west pin
     - 50 ns
     - 1.5 ns
     - the framer
   * - ``clk_mgmt``
     - pin, south edge
     - 40 ns
     - 1.2 ns
     - register port front end, about 150 flip-flops

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The macros run on ``clk_mem`` because
their read does not fit in half a 12.5 ns cycle.

Dividers and phase enables
--------------------------

Every rising edge of ``clk_line`` falls on a rising edge of ``clk_mem``, and every rising edge of ``clk_mem`` on
one of ``clk_core``. The phase enables mark the cycle before a shared edge:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Enable
     - Domain
     - 1 in the cycle that ends on
   * - ``mem_edge_next``
     - ``clk_core``
     - a ``clk_mem`` rising edge
   * - ``line_edge_next``
     - ``clk_core``
     - a ``clk_line`` rising edge
   * - ``mem_line_edge_next``
     - ``clk_mem``
     - a ``clk_line`` rising edge

Crossing rule
-------------

The three synchronous clocks are timed together, with no false path, clock group or multicycle path between
them, and every crossing between them is a single-cycle path of 12.5 ns. Functionally:

* A ``clk_core`` register that a ``clk_mem`` or ``clk_line`` register samples loads only between that clock's
  edges, in a cycle where the domain's phase enable is 0. The slower domain samples it 12.5 ns later. In
  zero-delay simulation the divided clocks rise after the ``clk_core`` registers have updated, so a register
  loaded at a shared edge would be seen one cycle early there and not in hardware. Loading between edges makes
  the two agree.
* A value from a divided clock is taken by ``clk_core`` only in a cycle where the phase enable is 1, at that
  clock's edge. This captures the value held through the cycle that ends there, and a pulse of the slower
  domain is seen exactly once.
* ``clk_mem`` registers read by ``clk_line`` and the reverse need no care.

The enables of the UTOPIA units (CONTROL and core_ready) load at any core edge and are taken as quasi-static.

The only asynchronous crossing is the register port to ``clk_mgmt``, through ``sync_2ff`` in each direction
with address and data held stable by the handshake, and through u_core_alive_sync for ``rst_n``.

A crossing register pair sees the skew between ``clk_core`` and the divided clock at its two ends, within
0.6 ns. A core-to-memory path then has 12.5 - 0.6 - 0.75 = 11.15 ns for logic and wire at ss, and at ff the
same skew makes it a hold path that needs at least 0.65 ns of delay.

Test selects
------------

In shift mode each divided clock is ``clk_core`` through its select. The select's test input comes through a
``clock_delay`` cell matched to the divider's clock-to-output, so every tree keeps its functional insertion
delay, and crossings balanced in functional mode stay balanced in shift. Without it the crossings showed about
0.9 ns of skew in shift. A third select, ``u_mgmt_mux``, passes the same delayed ``clk_core`` to the
``clk_mgmt`` domain, so that every domain shifts from the ``clk_core`` pin.

Divider reset
-------------

The dividers have no asynchronous reset. They are reset synchronously from a two-flop synchronizer of ``rst_n``
on ``clk_core``, so they stop low at a ``clk_core`` edge. Every phase of ``clk_mem`` stays one core cycle long,
which keeps the macro's minimum pulse width of 0.98 ns, and a high phase of ``clk_line`` and ``utp_clk`` can be
cut to 12.5 ns, never shorter. An asynchronous reset could cut such a phase to about 0.3 ns. A four-state
simulation resolves the dividers at the third core edge after ``rst_n`` falls.

Insertion delay of clk_mem
--------------------------

The skew target is 0.6 ns in each domain and the insertion delay target 3.5 ns, counted from the ``clk_core``
pin for the divided clocks. ``clk_mem`` is the hardest, because it must reach the clock pin of the macros at
both ends of the column. Its path runs from the ``clk_core`` pin at mid-height of the east edge, west across the
720 um logic strip, about 2,330 um along the east side of the macro column to the end macro, and about 830 um
around that macro and its channel to the port 0 clock pin on its west face, about 3.9 mm in all. The trunk is
built from clkinv_16 or clkbuf_16 with double-width routing on met3 and met4.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Stage
     - Delay at ss
     - Basis
   * - root buffer to the divider
     - 0.30 ns
     - 
   * - divider clock-to-output
     - 0.50 to 0.80 ns
     - flip-flop on the root
   * - test select
     - 0.50 ns
     - mux cell
   * - trunk
     - 1.56 ns
     - 3.9 mm at 0.4 ns/mm
   * - leaf buffer to the macro pin
     - 0.45 ns
     - 
   * - total
     - 3.31 to 3.61 ns
     - target 3.5 ns

The estimate leaves between 0.19 ns of margin and 0.11 ns of excess, so it decides nothing by itself. It is
derived again from the cells that the tree builder chose, stage by stage, after the tree is built, and the
floorplan is changed if the target cannot be met. ``clk_core``'s tree is delayed to match ``clk_mem`` at the
crossing registers, which sit at the strip end of each channel.

UTOPIA timing
-------------

The framer's budgets are taken at the pins against ``utp_clk`` at its own pin. Let d be the insertion delay of
``utp_clk`` to its pin less that of ``clk_line`` to the UTOPIA registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Path
     - Requirement
     - Room
   * - output setup
     - valid 20 ns before the next rise
     - 50 - 20 - 1.5 + d = 28.5 + d ns from register clock to pin
   * - output hold
     - held 2 ns after the rise
     - at least 2.05 + d ns from register clock to pin at ff
   * - input setup
     - valid 26 ns after the rise
     - 50 - 26 - 1.5 - d = 22.5 - d ns from pin to register
   * - input hold
     - held 2 ns after the rise
     - met unless d falls below -1.95 ns

``utp_clk`` leaves the ``clk_line`` tree through its own branch and a pin, so the insertion delay of that
branch counts against the input setup room and adds to the output hold delay. ``utp_clk`` is taken off
``clk_line`` at the UTOPIA channel, next to the UTOPIA registers, so that d stays small. The output hold is met
with delay cells sized at ff, against 28.5 ns of setup room.

AXI and register port timing
----------------------------

The AXI budgets leave 12.5 - 5.0 - 0.375 = 7.1 ns from an input pin to its first register and 12.5 - 5.6 -
0.375 = 6.5 ns from a register's clock to an output pin, measured against the mean arrival of ``clk_core`` at the
registers. The register port leaves 40 - 16 - 1.2 = 22.8 ns on input and 40 - 18 - 1.2 = 20.8 ns on output
against ``clk_mgmt``. The DMA engine sits against the middle of the east edge beside ``clk_core`` to use the
short AXI budgets.

Resets
======

``rst_n`` (east edge) resets everything on ``clk_core``, ``clk_mem`` and ``clk_line``. ``mgmt_rst_n`` (south
edge) resets only the ``clk_mgmt`` side of the register port. Both assert asynchronously and release through
``sync_2ff`` synchronizers in their own domains (``rst_core_n``, ``rst_mem_n``, ``rst_line_n``,
``rst_mgmt_n``). Each control register takes the reset of its domain. Wide data registers that a control bit
qualifies may go without one.

Reset of the core domains
-------------------------

When ``rst_n`` falls, every control register of the three synchronous domains is reset at once. At the third
``clk_core`` edge after that the dividers stop low, so ``clk_mem``, ``clk_line`` and ``utp_clk`` stay low while
``rst_n`` is low. Cells in the ports, the receive buffer and the transmit FIFOs are lost, and AXI transactions
in flight are abandoned together with the host bridge's port, which ``rst_n`` also resets.

The register port sees ``rst_n`` through a two-flop synchronizer on ``clk_mgmt``. An access that the core
finished before ``rst_n`` fell can still be acknowledged at the first two ``clk_mgmt`` edges after the fall, or
at the third when the synchronizer's first stage resolves late. Such an access counts as acknowledged and is
not repeated. From then until ``core_ready``, ``reg_ack`` does not rise.

When ``rst_n`` rises, ``rst_core_n`` releases two ``clk_core`` edges later. The dividers restart on the third
edge, which is the first edge of both divided clocks, and ``rst_mem_n`` and ``rst_line_n`` release at the second
edge of their own clocks, the fifth and seventh ``clk_core`` edges. Then the sweep runs. Each unit that owns a
macro clears what must be clear in one pass of 512 ``clk_mem`` cycles (the valid bits of both lookup ways, every
word of the six state banks and of the wheel) and raises its ``ready``. The register file ANDs them into
``core_ready``, about 12.9 us after the release.

Until ``core_ready``, no port accepts a transfer: ``reg_ack`` does not rise, neither ``utopia_rx`` asserts
``rx_enb_n`` nor ``utopia_tx`` ``tx_enb_n``, the DMA engine issues nothing on AXI, and no command is accepted.
A register request that was pending when ``rst_n`` asserted is served after ``core_ready``, on the reset
values.

Reset of the management side
----------------------------

``mgmt_rst_n`` alone returns the ``clk_mgmt`` side of the handshake to idle and lowers ``reg_ack``. Nothing
else changes. After the release, the side accepts a request only once the synchronized ``ack_level`` is low,
so an acknowledge left from before the reset is never taken for a new one. A write in flight takes effect once
or not at all.

The testbench applies each reset alone in mid-traffic and makes an access in the first cycle after each reset
ends.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 44

   * - Mode
     - Constraints
     - ``test_mode``, ``scan_en``
     - Clocks
   * - func
     - constraints/func.sdc
     - 0, 0
     - as in section `Clocks`_
   * - shift
     - constraints/shift.sdc
     - 1, 1
     - every domain on ``clk_core`` at 20 MHz (50 ns), ``clk_mgmt`` through its own select

The design has full scan in 8 chains of about equal length, 2,441 or 2,442 flip-flops each for the 19,530
scan flip-flops of the block (runs/place-002), so one load takes about 122 us at 20 MHz. The chains are stitched by location after
global placement between ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north edge. No chain ends on a
synchronizer's first stage. The macros are not in the chains, and their wrapper registers are.

``scan_en`` is the test enable of all clock gates, so gated banks shift too. ``test_mode`` selects
``clk_core`` for the divided clocks and for ``clk_mgmt``, and takes the synchronized resets straight from the reset pins, so the
flip-flops of the synchronizers can shift without resetting anything. A multicycle path is used only where a
phase enable proves it, with an assertion in the testbench.

Power and IR drop
=================

Static IR drop stays within 3% per rail (54 mV of 1.8 V), with each macro taken at 5 mW, 50 mW for the ten.
The grid has met1 rails and met4 and met5 straps, connects to each macro's met4 ring, and is fed from the
block's met5 pins. Decap cells fill the free area beside the macro column. When the block is placed in the chip,
its drop adds to the drop of the chip's grid, so the 3% is the block's share of the chip's budget. The grid and
its derivation are in doc/floorplan.rst.
