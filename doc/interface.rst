=========================
Dubhe-SAR interface
=========================

Dubhe-SAR (block ``dubhe_sar``) connects two UTOPIA Level 1 ports on its west edge to an AXI4 master on its
east edge. Cells that arrive on a port are reassembled into AAL5 PDUs in host buffers, and PDUs that the host
queues are segmented into cells for the ports. The host sets the block up and runs it through a register port
on the south edge and through rings and descriptor queues in its own memory. This document gives what is seen
at those ports and in host memory, in enough detail to verify the block from it. The internal design is in
doc/specification.rst, and the pin order on each edge is in doc/floorplan.rst.

All multi-byte values in host memory are little endian. A word is 32 bits. Bit ranges are written ``[msb:lsb]``.
Reserved fields are written as 0 by the block, ignored when read by the block, and read as 0 from registers.

Ports
=====

Outputs other than ``utp_clk`` are driven from flip-flops, except the AXI outputs that are constant
(``axi_awid``, ``axi_awsize``, ``axi_awburst``, ``axi_arsize``, ``axi_arburst`` and ``axi_wstrb``), which are
tied. The timing budgets are those of the requirements, and the port constraints in constraints/func.sdc carry
them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 8 43

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing budget
   * - ``clk_core``
     - in
     - 1
     - 80 MHz
     - east
     - 12.5 ns period, from the chip PLL
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - low active, asserts at any time
   * - ``clk_mgmt``
     - in
     - 1
     - 25 MHz
     - south
     - 40 ns period, asynchronous to ``clk_core``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - south
     - low active, asserts at any time
   * - ``utp_clk``
     - out
     - 1
     - 20 MHz
     - west
     - ``clk_line`` forwarded to the framer, the reference of every UTOPIA budget
   * - ``utpN_rx_data``
     - in
     - 8
     - ``utp_clk``
     - west
     - valid 26 ns after the ``utp_clk`` rise at the pin, held 2 ns after the next rise
   * - ``utpN_rx_soc``
     - in
     - 1
     - ``utp_clk``
     - west
     - as ``utpN_rx_data``
   * - ``utpN_rx_clav``
     - in
     - 1
     - ``utp_clk``
     - west
     - as ``utpN_rx_data``
   * - ``utpN_rx_enb_n``
     - out
     - 1
     - ``utp_clk``
     - west
     - valid 20 ns before the next ``utp_clk`` rise at the pin, held 2 ns after it
   * - ``utpN_tx_data``
     - out
     - 8
     - ``utp_clk``
     - west
     - as ``utpN_rx_enb_n``
   * - ``utpN_tx_soc``
     - out
     - 1
     - ``utp_clk``
     - west
     - as ``utpN_rx_enb_n``
   * - ``utpN_tx_enb_n``
     - out
     - 1
     - ``utp_clk``
     - west
     - as ``utpN_rx_enb_n``
   * - ``utpN_tx_clav``
     - in
     - 1
     - ``utp_clk``
     - west
     - as ``utpN_rx_data``
   * - ``axi_aw*``, ``axi_w*``, ``axi_ar*``, ``axi_bready``, ``axi_rready``
     - out
     - see `AXI4 master`_
     - ``clk_core``
     - east
     - output delay 5.6 ns
   * - ``axi_awready``, ``axi_wready``, ``axi_b*``, ``axi_arready``, ``axi_r*``
     - in
     - see `AXI4 master`_
     - ``clk_core``
     - east
     - input delay 5.0 ns
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - east
     - output delay 5.6 ns
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_mgmt``
     - south
     - input delay 16 ns
   * - ``reg_addr``
     - in
     - 12
     - ``clk_mgmt``
     - south
     - input delay 16 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_mgmt``
     - south
     - input delay 16 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_mgmt``
     - south
     - output delay 18 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_mgmt``
     - south
     - output delay 18 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - north
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - north
     - shift mode only, at 20 MHz
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - north
     - shift mode only, at 20 MHz

``N`` is 0 or 1. Inputs are assumed to be driven by a sky130_fd_sc_hd__buf_2, and outputs to see 20 fF.
The UTOPIA budgets are taken at the pins against ``utp_clk`` at its own pin, so the insertion delay of the
forwarded clock counts against them (doc/specification.rst, section Clocks, derives the margins).

UTOPIA ports
============

Each port follows UTOPIA Level 1 with an 8-bit data path and the cell-level handshake. The pin order of both
ports on the west edge is given in doc/floorplan.rst. The block is the ATM layer and sources the clock
(``utp_clk``), which both ports share. Signals are sampled and launched on the rising edge of ``utp_clk``. A
cell is 53 bytes in this order:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 1 to 4
     - header, bits [31:24] first: UNI {GFC[3:0], VPI[7:0], VCI[15:0], PTI[2:0], CLP}, or NNI {VPI[11:0],
       VCI[15:0], PTI[2:0], CLP}
   * - 5
     - HEC. Sent as 0x00 (the framer inserts the HEC), and ignored on receive.
   * - 6 to 53
     - 48 payload bytes. Payload byte k (k = 0 to 47) is byte 6 + k.

Receive
-------

The block asserts ``utpN_rx_enb_n`` (drives it low) for a cell only when all of these hold: ``rx_clav`` was
sampled high, CONTROL.rx_enable is 1, the block is ready (STATUS.core_ready), and a slot of the receive buffer
is reserved for the port. It then keeps ``rx_enb_n`` low until the cell is complete, except when a start of
cell comes on the 52nd or 53rd enable of the cell in progress and no further cell starts at the edge that ends
that 53rd enable (``rx_clav`` low there, for example). ``rx_enb_n`` then goes high for one or two cycles after
the new cell's first or second byte, and the framer holds its place. The framer drives
``rx_data`` and ``rx_soc`` in the cycle that follows each cycle with ``rx_enb_n`` low, and the block samples them
at the end of that cycle. The first byte carries ``rx_soc`` = 1. When ``rx_clav`` is still high at the end of a
cell and another slot is free, ``rx_enb_n`` stays low and the next cell follows without a gap, so a port can
deliver one cell every 53 cycles of ``utp_clk``. ``rx_clav`` is sampled for the next cell at the edge that ends
the 53rd enable cycle of the current one. A framer that still drives it high there with no further cell gets up
to 53 more enables, and whatever it drives during them without ``rx_soc`` is discarded.

A byte with ``rx_soc`` = 1 always starts a cell. When it arrives before the cell in progress has 53 bytes, the
partial cell is discarded, counted in rx_cells_dropped_short, and the new cell is received into the same slot.
Bytes that arrive with ``rx_soc`` = 0 while no cell is in progress are discarded without a count.

When the receive buffer has no free slot, ``rx_enb_n`` stays high at the next cell boundary and the cell waits
in the framer. A cell is never dropped for lack of a slot. Clearing CONTROL.rx_enable lets the cell in progress
complete and then holds ``rx_enb_n`` high. Cells already in the receive buffer are still processed.

The receive buffer holds 36 cells. Reassembly takes a cell's payload out of the buffer before it has a host
buffer for the cell, so while that cell waits for its buffer, for example behind a free-ring read that the
host bridge holds, the two ports deliver 37 cells between them and the 38th waits in the framer. Each port
keeps two slots reserved for its next cells, so a port that receives alone in that case delivers 35. The cells
that wait follow once the read completes, and none is lost.

A complete cell is counted in rx_cells_port0 or rx_cells_port1 when it leaves the receive buffer, whatever
happens to it then.

Transmit
--------

The block starts a cell on a port when the port's transmit FIFO holds a complete cell, CONTROL.tx_enable is 1,
the block is ready, and ``tx_clav`` was high at the previous rising edge of ``utp_clk``. It then drives
``tx_enb_n`` low for exactly 53 consecutive cycles with the cell on ``tx_data`` and ``tx_soc`` = 1 in the first
of them. Data are valid in the cycle in which ``tx_enb_n`` is low. For back-to-back cells that previous edge is
the one that launches the last byte of the current cell, and the next cell follows without a gap when
``tx_clav`` was high there. A framer that cannot take another cell must therefore have lowered ``tx_clav``
before that edge.

Apart from ``rst_n``, a cell is never cut short. When no cell is ready, or ``tx_clav`` is low, ``tx_enb_n``
stays high and ``tx_data`` and ``tx_soc`` are 0. The block sends no idle cells. Clearing CONTROL.tx_enable lets
the cell in progress complete and starts no further cell. Each cell sent is counted in tx_cells_port0 or
tx_cells_port1.

Reset
-----

``utp_clk`` stops low at the third ``clk_core`` edge after ``rst_n`` falls and stays low while ``rst_n`` is low.
A high phase can be cut to 12.5 ns, never shorter. All UTOPIA outputs are held at their idle
values (both ``enb_n`` high, ``tx_soc`` 0, ``tx_data`` 0). ``utp_clk`` rises again at the third ``clk_core``
edge after ``rst_n`` rises, and the outputs stay idle until STATUS.core_ready is 1, about 12.9 us after
``rst_n`` rises. A cell that was in transfer when ``rst_n`` fell is lost on both sides.

AXI4 master
===========

The block is an AXI4 master with 32-bit addresses, 64-bit data and 4-bit IDs. It has no lock, cache,
protection, QoS, region or user signals, and the host bridge supplies fixed values for them (integration notes).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Value
   * - burst type
     - INCR only (``axi_awburst`` = ``axi_arburst`` = 1)
   * - beat size
     - 8 bytes (``axi_awsize`` = ``axi_arsize`` = 3)
   * - burst length
     - 1 to 8 beats (``axi_awlen``, ``axi_arlen`` 0 to 7)
   * - write strobes
     - ``axi_wstrb`` = 0xFF on every beat
   * - alignment
     - addresses are multiples of 8
   * - 4 KB rule
     - no burst crosses a 4 KB boundary
   * - read IDs
     - 0 transmit payload, 1 transmit descriptors, 2 request ring and free ring entries
   * - write ID
     - 0 for every write (receive payload, transmit and receive done entries)
   * - outstanding reads
     - up to 16 payload, 8 descriptor and 8 ring bursts
   * - outstanding writes
     - up to 8 bursts awaiting their response. Address and data of one burst overlap. The next burst's address
       is presented after the last data beat of the one before has been presented, and the slave may accept it
       before that beat.

Transfers
---------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Transfer
     - ID
     - Bursts
   * - transmit payload
     - read 0
     - 48 bytes per cell (6 beats) from the PDU's buffer. The last cell of a PDU reads only the beats that hold
       PDU bytes, and none when it holds no PDU byte. A read that would cross a 4 KB boundary is split in two.
   * - transmit descriptors
     - read 1
     - 1 to 4 consecutive descriptors (2 to 8 beats), starting at the next descriptor that the connection has
       not yet read and never going past descriptor 15 of the queue
   * - request and free ring entries
     - read 2
     - 1 to 8 entries of 8 bytes, below the producer index and at most eight ahead of the consumer index,
       never past the ring's end or a 4 KB boundary
   * - receive payload
     - write 0
     - 48 bytes per cell (6 beats) at buffer + 48 * (cell number in the buffer), split in two where it would
       cross a 4 KB boundary
   * - done entries
     - write 0
     - 16 bytes (2 beats) at ring base + 16 * index

Ordering
--------

Reads with ID 0 return in the order of request, so payload arrives in the order in which cells were scheduled.
The slave may return the three read IDs in any order between them, and may interleave their beats. All writes
share ID 0, so the slave completes them in the order of issue. The block issues a buffer's payload writes before
that buffer's done entry, so a host that sees the done entry in memory also sees the payload. It waits for write
responses only before the last done entry of a PDU (see `Error responses`_). ``axi_rready`` and ``axi_bready``
are 0 until STATUS.core_ready is 1 and stay 1 from then on.

Integration requirements
------------------------

The host bridge must meet two requirements that the block cannot check at its ports.

* Write responses must return within about 1 us for full receive rate with single-cell PDUs. The last done
  entry of a PDU waits for the responses of every earlier payload write, and with single-cell PDUs on both
  ports a PDU ends every 1.33 us. Slower responses do not lose data, but the receive buffer then fills and
  ``rx_enb_n`` is held high.
* The two beats of each descriptor must be read from one snapshot of host memory, because the phase bit is in
  the second beat and the address and length are in the first. A bridge that reads each 64-byte line as one
  snapshot meets this, since a descriptor never crosses a 64-byte line.

Error responses
---------------

A response is an error when ``resp[1]`` is 1 (SLVERR or DECERR). Every burst with at least one error beat, on
any read ID, and every write burst with an error response adds one to axi_errors and sets
IRQ_STATUS.axi_error. A move split at a 4 KB boundary is two bursts and counts as two.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Failing transfer
     - Outcome
   * - transmit payload read
     - The cell becomes an abort cell (see `Transmit cells`_). Cells of the PDU whose reads were already issued
       are discarded and the PDU gets a done entry with status 1. The connection goes on with its next
       descriptor, whose PDU starts with a fresh CRC.
   * - descriptor read
     - The entries of that read are treated as not present. The connection goes idle with its request pending
       flag set, so the next request for it reads the descriptors again.
   * - request or free ring read
     - The entries are treated as not present, later bursts of the ring already in flight are dropped, and the
       consumer index does not move. The ring is held until the next write to its producer index, which may
       write the same value. A read that the block issues by the second ``clk_core`` edge after the edge that
       takes the failing burst's last beat is dropped too, and a write to the producer index that the block
       performs by the first of those edges does not release the ring. The host therefore writes the index
       after it has seen axi_error. While the free ring is held, a cell that needs a buffer finds none (see
       `No free buffer`_).
   * - receive payload write
     - The last done entry of the PDU has status bit19 (axi error). The block waits for the responses of every
       payload write it has issued before it issues a last entry, so an error is never missed.
   * - done entry write
     - Counted. The producer index still moves past the entry, whose contents in memory are then unknown, and
       the done bit of IRQ_STATUS is not set for it.

After ``rst_n``
---------------

While ``rst_n`` is low, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are 0. They stay 0 until
STATUS.core_ready is 1. ``rst_n`` is also the reset of the host bridge's AXI port (integration notes), so
transactions in flight when it asserts are abandoned on both sides and no response of them may arrive after
``rst_n`` rises.

Register port
=============

The register port is a four-phase handshake on ``clk_mgmt``. The address is a byte address, and bits [1:0] of
``reg_addr`` are ignored. Accesses are whole 32-bit words.

#. The host drives ``reg_we``, ``reg_addr`` and (for a write) ``reg_wdata`` and raises ``reg_req``. It holds
   them stable while ``reg_req`` is high.
#. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

Requests cross into ``clk_core`` through two-flop synchronizers in each direction, so an access takes a few
cycles of each clock and its length is not fixed. The host times nothing and waits for ``reg_ack``. Accesses are
performed one at a time, in the order of the port. A read has no side effect on any register.

Reads of unmapped addresses return 0 and writes to them are ignored, as are writes to read-only registers.

Resets and the register port
----------------------------

Each reset returns only its own side of the handshake to idle.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Every register, counter and table returns to its reset value. The assertion reaches the clk_mgmt side
       through a synchronizer, so from the fourth ``clk_mgmt`` edge after ``rst_n`` falls, ``reg_ack`` does
       not rise while ``rst_n`` is low and until STATUS.core_ready is 1 (the reset sweep, about 12.9 us after
       ``rst_n`` rises). An access already acknowledged when ``rst_n`` asserts completes its handshake, and
       ``reg_ack`` falls after ``reg_req``.
   * - request pending at ``rst_n``
     - An access that the core finished just before ``rst_n`` can still be acknowledged at the first three
       ``clk_mgmt`` edges after the fall, and it is then not repeated. A request not acknowledged by then is
       performed after core_ready and acknowledged then, even when the core had performed it before the
       reset. A write then takes effect on the reset values, so a pending write to CMD starts its command with
       zero arguments. A request already acknowledged is never repeated.
   * - ``mgmt_rst_n`` low
     - ``reg_ack`` goes low and the clk_mgmt side returns to idle. Registers, counters, tables and traffic are
       not affected.
   * - after ``mgmt_rst_n``
     - The clk_mgmt side accepts a new request only once the core side's acknowledge has been seen low, so an
       acknowledge left over from before the reset is never taken for a new access.
   * - write in flight at ``mgmt_rst_n``
     - The write takes effect once or not at all. The host cannot tell which and must read the register back.
   * - read in flight at ``mgmt_rst_n``
     - The data are lost. The register is unchanged.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44534152
     - ASCII "DSAR"
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] tx_enable, [1] rx_enable, [2] port 0 is NNI, [3] port 1 is NNI
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] core_ready (reads 1, since the port answers only when the core is ready), [1] cmd_busy (as
       CMD_STATUS.busy)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] tx_done, [1] rx_done, [2] axi_error, [3] rx_drop
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] as IRQ_STATUS
   * - 0x014
     - IRQ_MODERATION
     - RW
     - 0
     - [7:0] count, [15:8] time in units of 128 ``clk_core`` cycles (1.6 us), see `Moderation`_
   * - 0x018
     - REVISION
     - RO
     - 0x0000_0103
     - [15:8] major, [7:0] minor release number, see `Revision`_
   * - 0x020
     - TXREQ_BASE
     - RW
     - 0
     - [31:3] request ring base, [2:0] read as 0
   * - 0x024
     - TXREQ_SIZE
     - RW
     - 0
     - [3:0] log2 of the number of entries, 2 to 12
   * - 0x028
     - TXREQ_PROD
     - RW
     - 0
     - [11:0] producer index (host doorbell)
   * - 0x02C
     - TXREQ_CONS
     - RO
     - 0
     - [11:0] consumer index
   * - 0x030
     - TXDONE_BASE
     - RW
     - 0
     - [31:3] transmit done ring base, [2:0] read as 0
   * - 0x034
     - TXDONE_SIZE
     - RW
     - 0
     - [3:0] log2 of the number of entries, 2 to 12
   * - 0x038
     - TXDONE_PROD
     - RO
     - 0
     - [11:0] producer index
   * - 0x03C
     - TXDONE_CONS
     - RW
     - 0
     - [11:0] consumer index, written by the host
   * - 0x040
     - RXFREE_BASE
     - RW
     - 0
     - [31:3] free ring base, [2:0] read as 0
   * - 0x044
     - RXFREE_SIZE
     - RW
     - 0
     - [3:0] log2 of the number of entries, 2 to 12
   * - 0x048
     - RXFREE_PROD
     - RW
     - 0
     - [11:0] producer index (host doorbell)
   * - 0x04C
     - RXFREE_CONS
     - RO
     - 0
     - [11:0] consumer index
   * - 0x050
     - RXDONE_BASE
     - RW
     - 0
     - [31:3] receive done ring base, [2:0] read as 0
   * - 0x054
     - RXDONE_SIZE
     - RW
     - 0
     - [3:0] log2 of the number of entries, 2 to 12
   * - 0x058
     - RXDONE_PROD
     - RO
     - 0
     - [11:0] producer index
   * - 0x05C
     - RXDONE_CONS
     - RW
     - 0
     - [11:0] consumer index, written by the host
   * - 0x060
     - TXQ_BASE
     - RW
     - 0
     - [31:8] base of the transmit descriptor queues, [7:0] read as 0
   * - 0x064
     - RX_BUF_CELLS
     - RW
     - 0
     - [7:0] cells per receive buffer, 1 to 255 (a buffer holds 48 times this many bytes)
   * - 0x068
     - RX_MAX_PDU
     - RW
     - 0xFFFF
     - [15:0] largest receive PDU accepted, in bytes (AAL5 length field)
   * - 0x080
     - CMD_ARG0
     - RW
     - 0
     - [31:0] first argument
   * - 0x084
     - CMD_ARG1
     - RW
     - 0
     - [31:0] second argument
   * - 0x088
     - CMD_ARG2
     - RW
     - 0
     - [31:0] third argument
   * - 0x08C
     - CMD
     - RW
     - 0
     - [3:0] command code. A write starts the command.
   * - 0x090
     - CMD_STATUS
     - RO
     - 0
     - [0] busy, [7:4] status of the last command, [8] overrun
   * - 0x094
     - CMD_RESULT0
     - RO
     - 0
     - first result
   * - 0x098
     - CMD_RESULT1
     - RO
     - 0
     - second result
   * - 0x09C
     - CMD_RESULT2
     - RO
     - 0
     - third result
   * - 0x100 + 4k
     - counter k
     - RO
     - 0
     - k = 0 to 16, see `Counters`_

Revision
--------

REVISION gives the release of the block, so that a host driver knows which rules of `Moderation`_ hold.
Releases 1.0 and 1.1 have no register at 0x018 and read 0 there, as at every unmapped address. A driver that
reads 0 writes 0x0000_0001 to IRQ_MODERATION and reads it back, which gives 1 in release 1.1 and 0 in release
1.0, and then writes the value it means to use. A count of 1 sets the bit for every entry, as the reset value
does, so the test changes no interrupt. In release 1.1 a host that uses a count of 2 or more with a time of 0
also polls the producer index, because the entries after the last full group wait with no time limit. Writes
to REVISION are ignored. A read in the first cycle after a reset is performed as for every
register (`Resets and the register port`_) and returns the same value.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Release
     - REVISION
     - IRQ_MODERATION
     - Count of 2 or more with time 0
   * - 1.0
     - 0
     - not present, reads 0 and ignores writes
     - not applicable
   * - 1.1
     - 0
     - present, reads back as written
     - entries wait with no time limit
   * - 1.2
     - 0x0000_0102
     - present
     - entries wait at most 32,640 ``clk_core`` cycles
   * - 1.3
     - 0x0000_0103
     - present
     - entries wait at most 32,640 ``clk_core`` cycles

Configuration
-------------

The BASE and SIZE registers of the transmit request and done rings are written only while tx_enable is 0, and
those of the receive free and done rings only while rx_enable is 0. A write to one of them while its enable is
1 is ignored. TXQ_BASE, RX_BUF_CELLS and RX_MAX_PDU are not locked, but they take effect at once, so they are
changed only while the matching enable (tx_enable for TXQ_BASE, rx_enable for the other two) is 0. SIZE values
outside 2 to 12 and an RX_BUF_CELLS of 0 are reserved and must not be in place when the enable is set. The
done rings lie on 16-byte boundaries, so that no entry crosses a 4 KB boundary. The consumer and producer
indices are cleared by ``rst_n`` only, so a ring is set up once after ``rst_n``, and moving a ring that has been
used needs ``rst_n``.

With tx_enable at 0 the block reads no request entries and starts no new cell, and the ports start no cell.
Request entries already read and commands are still served. Cells already in the transmit FIFOs wait there,
while reads already issued complete and transmit done entries are still written.

With rx_enable at 0 the ports take no new cell, while the cells in the receive buffer are still processed and
their payload and done entries written. The free ring is not read, so a cell that needs a buffer after the
entries already read have been used is discarded as in `No free buffer`_. Commands run with either enable at 0.

The NNI bits may change at any time. A cell is looked up with the bit in place when it leaves the receive
buffer.

Interrupt
---------

A bit of IRQ_STATUS is set by its event:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Event
   * - tx_done
     - the write of a transmit done entry has completed without error (subject to `Moderation`_)
   * - rx_done
     - the write of a receive done entry has completed without error (subject to `Moderation`_)
   * - axi_error
     - an AXI error response arrived. The bit is set at the third ``clk_core`` edge after the edge that takes
       the last beat of a read burst with an error, and at the fourth after the edge that takes an error write
       response. When a read and a write error would set it at the same edge, it is set again at the next.
   * - rx_drop
     - one of rx_no_match, rx_nobuf, rx_oam or rx_cells_dropped_short moved

Writing 1 to a bit clears it, and writing 0 leaves it. When an event and a clearing write reach a bit in the
same cycle, the bit stays set. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, taken from a flip-flop, so it
follows both registers one ``clk_core`` cycle later.

Moderation
~~~~~~~~~~

IRQ_MODERATION lets several done entries share one interrupt. The tx_done and rx_done bits are moderated each
on their own, with the same two fields, count (C) and time (T). axi_error and rx_drop are not moderated.

Without moderation a done entry sets its bit at the fourth ``clk_core`` edge after the edge that completes its
write response (``axi_bvalid`` and ``axi_bready`` high), and ``irq`` follows one edge later. The cycle that this
edge ends is called here the entry's set cycle. With moderation the entries are counted in their set cycles, and
the bit is set in the first cycle in which one of these holds:

* the count of entries since the bit was last set by moderation reaches C, when C is 1 or more;
* it is cycle s + 128 x T, where s is the set cycle of the first of those entries, when T is 1 or more, or
  cycle s + 32,640 (408 us after s) when T is 0 and C is 2 or more, as if T were 255;
* both fields are 0 and at least one entry is counted, which includes an entry in its own set cycle.

Every entry whose set cycle is that cycle is signalled by that set. The count then returns to 0 and the timer
stops, and the next entry starts both again. The bit is set whether or not it is still set from before. A done
entry whose write response is an error is not counted, as it sets no bit (see `Error responses`_). The timer
runs while entries are counted whatever the value of T.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - C
     - T
     - Outcome
   * - 0
     - 0
     - Every entry sets the bit in its set cycle, exactly as without moderation. This is the reset value.
   * - 1
     - any
     - Every entry sets the bit in its set cycle.
   * - 0
     - 1 to 255
     - The bit is set 128 x T cycles after the first entry of each group, however many follow it.
   * - 2 to 255
     - 0
     - The bit is set by the C-th entry or 32,640 cycles after the first, whichever comes first, as with T
       at 255. IRQ_MODERATION still reads back a time of 0. In release 1.1 the entries after the last full
       group wait with no time limit.
   * - 2 to 255
     - 1 to 255
     - The bit is set by the C-th entry or 128 x T cycles after the first, whichever comes first.

The count holds at 255 and the timer at 32,767 cycles, so neither wraps while entries wait. Where events meet,
the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - an entry in the cycle in which the time runs out
     - The entry is counted and signalled by that set. The next entry starts a new group. This holds for
       the 32,640-cycle bound as for a time T.
   * - count reached in the cycle in which the time runs out
     - One set. Count and timer start again with the next entry. This holds for the bound too.
   * - write to IRQ_MODERATION while entries are counted
     - The counted entries stay counted, and the timer keeps running from the first of them. The new value
       applies from the cycle after the core performs the write. When the count already meets a new C of 1 or
       more, the timer has already reached a new T of 1 or more, or both new fields are 0, the bit is set at
       once, before the write is acknowledged on the register port. When an entry's set cycle, or the cycle
       in which the old time or the 32,640-cycle bound runs out, falls between the rise of ``reg_req`` and the
       rise of ``reg_ack``, the outcome is that of the old value or that of the new one, and no entry is lost.
   * - write of T from 0 to 1 or more, or of C, while entries wait under the bound
     - The timer keeps running from the first entry and is compared with the new limit from the cycle after
       the write. A new T of 1 or more that the timer has already reached sets the bit at once. A new C of 0
       or 1 with T at 0 ends the bound, and then the count decides as in the table above (C of 1 sets the bit
       at once, and both fields 0 set it at once as well).
   * - clearing write to IRQ_STATUS in the cycle of a moderated set
     - The bit stays set, as for any event.
   * - ``rst_n`` while entries are counted
     - IRQ_MODERATION returns to 0, and the count and timer are cleared together with the rings' indices.
       This also ends a running bound, with ``mgmt_rst_n`` high or low.
   * - ``mgmt_rst_n`` while entries are counted
     - Counting and the timer go on unchanged, and IRQ_MODERATION keeps its value. A write to it in flight at
       ``mgmt_rst_n`` takes effect once or not at all, and when it does, it acts as a write while entries are
       counted.
   * - access to IRQ_MODERATION in the first cycle after ``rst_n`` or ``mgmt_rst_n`` rises
     - As for every register (`Resets and the register port`_): after ``rst_n`` the access is performed once
       STATUS.core_ready is 1, on the reset value 0, and after ``mgmt_rst_n`` as soon as the core side's
       acknowledge has been seen low.

Rings and indices
-----------------

Each ring has 2^SIZE entries, and entry i lies at BASE + i * (entry size). Indices are free-running 12-bit
counts that wrap from 4095 to 0, on the block's side and on the host's. Index value v names entry v modulo
2^SIZE. The number of entries in a ring is the producer index less the consumer index, modulo 4096, and it is at
most 2^SIZE (4095 for a ring of 4096 entries). The producer writes entries and then advances its index. The
phase bit of a done entry is 1 on the first pass through the ring after ``rst_n`` and inverts each time the
producer comes back to entry 0.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Ring
     - Producer
     - Entry
     - The consumer's index moves when
   * - transmit request
     - host
     - 8 bytes
     - segmentation takes the entry from the block's read-ahead queue
   * - transmit done
     - block
     - 16 bytes
     - the host writes TXDONE_CONS after it has read the entries
   * - receive free
     - host
     - 8 bytes
     - reassembly takes the entry from the read-ahead queue (the buffer then belongs to the block until it is
       reported done)
   * - receive done
     - block
     - 16 bytes
     - the host writes RXDONE_CONS after it has read the entries

The block reads request and free entries up to eight ahead into a queue of its own. It writes a done entry
only when the ring has room, counting the entries it has issued against the consumer index last written by the
host. It advances the producer index when the entry's write response has arrived, and sets the done bit of
IRQ_STATUS when that response is OKAY (subject to `Moderation`_), so a host that reads the index or takes the interrupt finds the entry in
memory. While a done ring is full the path behind it waits. On receive this fills the receive buffer
and then holds ``rx_enb_n`` high.

Every write to TXREQ_PROD or RXFREE_PROD is a doorbell, also when it writes the value already there. A
doorbell may arrive at any time, also while the block is reading that ring. The
block compares the indices when it issues a read and reads only entries below the producer index it saw then.
Entries that a later doorbell adds are read by a later burst, so the order of doorbell and read is free. The
host writes the entries to memory before it writes the doorbell, and it does not move a producer index
backwards or past the consumer index.

Transmit
========

Connections
-----------

The transmit side has 256 connections (0 to 255). A connection is opened with TX_OPEN, which sets its port,
priority, cell header and peak interval, sets its descriptor read index to 0 and its expected phase to 1. Each
connection has a descriptor queue of 16 entries in host memory. The host posts the connection number in the
request ring when it has added descriptors. A request for a connection that is not open, or that is closing,
is discarded. A request for a connection that already has work in progress sets its request pending flag,
so no request is lost.

After TX_CLOSE the queue restarts at index 0 with expected phase 1. Before it reopens the connection, the host
must write the phase of every descriptor of the queue to 0, or descriptors left from before the close are
taken as present.

Request entry
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bits
     - Field
   * - 0
     - [7:0]
     - transmit connection with new descriptors
   * - 0
     - [31:8]
     - reserved
   * - 4
     - [31:0]
     - reserved

Descriptor queue
----------------

The queue of connection c lies at TXQ_BASE + 256 * c. Descriptor i (0 to 15) lies at TXQ_BASE + 256 * c +
16 * i.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bits
     - Field
   * - 0
     - [31:0]
     - buffer address of the PDU, a multiple of 8
   * - 4
     - [15:0]
     - PDU length in bytes, 1 to 65535
   * - 4
     - [23:16]
     - UU, sent in the AAL5 trailer
   * - 4
     - [31:24]
     - CPI, sent in the AAL5 trailer
   * - 8
     - [0]
     - phase
   * - 8
     - [31:1]
     - reserved
   * - 12
     - [31:0]
     - host tag, returned in the done entry

A descriptor is present when its phase equals the connection's expected phase. The expected phase is 1 after
TX_OPEN and inverts each time the read index wraps from 15 to 0. The host fills descriptors in queue order,
writes the phase last, and writes the phase of a queue's entries to 0 before it opens the connection. The block
never writes a queue.

The block reads up to four descriptors in one burst into its prefetch buffer, starting at the next descriptor
that it has not read, and never past descriptor 15. It reads more when no more than two present descriptors
remain for an active connection, and then reads only as many as its prefetch buffer has room for (2 to 4). A
connection with a peak interval above 2 reads two descriptors instead, the next one and the one after it, which
only tells whether another PDU follows (see `Shaping`_). The block
uses present descriptors in order from the read index and stops at the first one that is not present. When a
read finds the descriptor at the read index not present, the block reads again if a request came for the
connection meanwhile, and otherwise the connection goes idle until its next request.

Writing the phase last follows the presence bits of DART: a low overhead ATM network interface chip, section
2.4.2. The block reads the phase in the second beat of each descriptor, after the address and length, so it
relies on the two beats of a descriptor being read from one snapshot of host memory (see
`Integration requirements`_). A descriptor may be read any number of times before it is present.

A descriptor belongs to the block from the time it is present until its done entry is written. A descriptor
that the host rewrites before that may be sent with its old contents, its new contents or a mixture of both,
so the host must not do it.

Transmit cells
--------------

A PDU of L bytes is sent as N = ceil((L + 8) / 48) cells on the connection's port. Each cell carries the header
given at TX_OPEN with PTI and CLP replaced by 0, except that PTI bit 0 is 1 in the last cell. Payload byte j of
the PDU is the byte at buffer address + j. The last cell ends with zero padding and the 8-byte AAL5 trailer:
UU, CPI, length (L, most significant byte first) and the AAL5 CRC-32 over the whole PDU, padding and the
first four trailer bytes.

When a payload read gets an error response, the cell it belonged to is sent as an abort cell. That is a last
cell (PTI bit 0 = 1) with 40 zero bytes, the PDU's UU and CPI, a length field of 0 and a CRC field that the
receiver ignores. The PDU's later cells are not sent, including those whose reads were already issued, and the
done entry has status 1. Reads of the later cells may still complete after that entry is written, and their data
are discarded. The next PDU of the connection is sent normally. A PDU cut short by TX_CLOSE also ends with an
abort cell, after the cells whose reads were already issued, and its done entry has status 2.

Shaping
-------

A connection with a new PDU and nothing scheduled is eligible at once, so at an interval of 1 or 2 the spacing
is not kept across a time in which the connection had nothing to send. Above an interval of 2, the first cell of
a new PDU comes no sooner than one interval after the last cell of the PDU before, also when the connection had
nothing to send meanwhile. The block keeps the slot of that last cell in the connection's state for this. The
slot count wraps after 65,536 cell times (174 ms), so a PDU that comes to a connection idle for that long can
wait up to one interval more than it needs. When a cell is dispatched, a connection with more cells is made
eligible again its peak interval after the current slot. A cell dispatched late therefore delays the later
cells, and the peak rate is never exceeded. A connection with a peak interval of 1 is eligible at once after
each cell, and its port paces it. A slot lasts one cell time (212 ``clk_core`` cycles, 53 ``utp_clk`` cycles).
The same spacing applies between the last cell of one PDU and the first cell of a next PDU that is already
queued.

Each port has three prefetch places. A connection with a new PDU becomes eligible when its descriptors have
been read, and while the three places of its port are taken it waits until one is given back. Waiting
connections are served in turn per port, so a place that is given back goes to a connection of its own port,
whatever the numbering of the connections. A request entry of a connection without a place puts it among the
waiting connections at once, so that the connections of a port with every place taken never delay those of the
other port. A waiting connection that can take a free place comes before request entries that are not read
yet.

A connection with a peak interval above 2 holds a place only while its next descriptor is read. Its read also
looks at the descriptor after the next one. If that one was present, or a request came for the connection
since, the connection reads again at the last cell of the PDU. Otherwise it reads when its next request comes.
A read of descriptor 15, which cannot look past the end of the queue, counts as if the one after had been
present. When the descriptor arrives the connection takes it as its next PDU, gives the place back and is
scheduled as the spacing above allows. At 4 us of read latency a place is held for about 4.5 us, while the
connection's next cell is due no sooner than three cell times (7.95 us) after the last. The three places of a
port therefore carry more reads than the port can send PDUs, for any number of connections at any interval
above 2.

A connection at an interval of 1 or 2 keeps its place between PDUs, so that the holders can fill the port. A
read that finds one descriptor and then one that is not present is taken as above 2, and the place given back
at once. A connection gives its place back when it goes idle. While others of its port wait and another place
of the port holds descriptors, a holder also gives its place back after it has started 15 PDUs from it, and
loses it when it has started no PDU for 1536 ``clk_core`` cycles, unless it has sent no cell since the place was
filled or its next cell starts a PDU at an interval of 1. The port then keeps a connection to send. Descriptors
given back are read again, so a descriptor can be read more than once.

Each port sends the eligible connection of the highest priority (0 highest) first, and connections of one
priority in the order in which they became eligible. The order of connections that became eligible in the same
slot is free. A cell is dispatched to a port only when the port's transmit FIFO has room for it, counting cells
in flight. The FIFO holds four cells, so a cell reaches the wire up to four cell times after it is dispatched.
The interval sets the peak rate. The spacing of one connection's cells on the wire can be shorter than its
interval by up to one cell time, because a cell can be dispatched anywhere in its slot, and by the time that
cells wait in the FIFO.

Transmit done entry
-------------------

One entry is written for each PDU, in the order in which PDUs end. A connection's PDUs end in queue order. An
entry can be written before the PDU's last cells, an abort cell included, have left the port's transmit FIFO.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bits
     - Field
   * - 0
     - [7:0]
     - connection
   * - 0
     - [11:8]
     - queue index of the descriptor
   * - 0
     - [15:12]
     - status, 0 sent, 1 aborted after an AXI error, 2 cut short by TX_CLOSE
   * - 0
     - [30:16]
     - 0
   * - 0
     - [31]
     - phase
   * - 4
     - [31:0]
     - host tag from the descriptor
   * - 8
     - [31:0]
     - PDU length from the descriptor ([31:16] are 0)
   * - 12
     - [31:0]
     - 0

The phase bit follows the rule of `Rings and indices`_. The host clears the ring to zero before it sets
tx_enable and can then poll memory for the phase instead of reading TXDONE_PROD. The entry is written as one
16-byte burst, and polling relies on the host bridge making that burst visible at once.

Receive
=======

Header lookup
-------------

Each cell is looked up when it leaves the receive buffer, by the 29-bit key {port, VPI[11:0], VCI[15:0]}. On a
UNI port (its CONTROL NNI bit 0) the first header nibble is GFC and is ignored, and VPI[11:8] of the key is 0. On
an NNI port that nibble is VPI[11:8]. The table is filled with LOOKUP_INSERT and maps each key to one of 512
receive connections.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cell
     - Outcome
   * - PTI[2] = 1 (OAM or RM cell)
     - dropped, counted in rx_oam, whether or not its key is in the table
   * - key not in the table
     - dropped, counted in rx_no_match
   * - connection not open
     - dropped, counted in rx_no_match
   * - user data cell of an open connection
     - reassembled

Reassembly
----------

A connection's PDU starts with the first user data cell after RX_OPEN or after the previous PDU ended. The cell
with PTI bit 0 = 1 ends it. Reassembly holds one entry of the read-ahead queue ready as its next buffer, and
RXFREE_CONS counts that entry (after one single-cell PDU with four entries posted, RXFREE_CONS is 2). A cell
takes it when it needs a buffer, which is the first cell of a PDU and the first cell after a buffer has filled.
Cell n of a buffer, counted from 0, is written at buffer address + 48 * n.

A buffer is reported with a done entry when its PDU ends (last = 1), or with last = 0 when it is full and the
PDU's next cell needs a new buffer. A full buffer is therefore held until the PDU's next cell arrives. A buffer
that fills with the PDU's last cell gets a single entry with last = 1. The end of an oversize PDU always finds
a buffer to report, and so does a close, unless the PDU is being discarded for lack of a buffer.

At the end cell the block checks the PDU of N cells with trailer length L:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Fails when
     - Outcome
   * - CRC
     - the AAL5 CRC-32 residue is not 0xC704DD7B
     - status bit16, counted in rx_crc_errors
   * - length
     - L = 0, or L < 48 * N - 55, or L > 48 * N - 8
     - status bit17, counted in rx_length_errors
   * - oversize
     - N > ceil((RX_MAX_PDU + 8) / 48)
     - see below

A PDU that passes all three checks is counted in rx_pdus, and its status is 0 unless a payload write failed. A
PDU that fails CRC and length gets both bits and both counts. With the reset value of RX_MAX_PDU (65535) the
oversize limit is 1366 cells.

Oversize is found at the first cell beyond the limit. That cell and the rest of the PDU are not written, and the
PDU's end cell writes the last entry of the current buffer with status bit18, counted in rx_oversize. The CRC
and length of an oversize PDU are not checked.

Free entry
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bits
     - Field
   * - 0
     - [31:6]
     - buffer address, a multiple of 64 bytes, for a buffer of 48 * RX_BUF_CELLS bytes
   * - 0
     - [5:0]
     - ignored
   * - 4
     - [31:0]
     - reserved

No free buffer
--------------

When a cell needs a buffer, the block uses one that it has already read from the free ring, or reads the next
entry when RXFREE_PROD differs from RXFREE_CONS. A read in flight only delays the cell. The block finds no
buffer when it holds no entry, has no read in flight and will issue none. That is the case when the ring is
empty (the indices are equal and the entry held ready has been taken), while the ring is held after a read error,
while rx_enable is 0 and before STATUS.core_ready. The cell and the rest of its PDU are then discarded, and each
discarded cell is counted in rx_nobuf. A full buffer of the PDU that the block still holds is first reported with
last = 0. The discarded cells get no done entry, and the next PDU of the connection starts normally. Buffers of
that PDU that were already reported (last = 0) are not followed by a last entry, so the host finds such a chain
by the trailer length of the next last entry of the connection. Later cells of other connections and commands go
on.

Receive done entry
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Offset
     - Bits
     - Field
   * - 0
     - [8:0]
     - connection
   * - 0
     - [11:9]
     - 0
   * - 0
     - [12]
     - last, 1 when the PDU ended, was closed or was cut off in this buffer
   * - 0
     - [15:13]
     - 0
   * - 0
     - [23:16]
     - status, with bit16 CRC error, bit17 length error, bit18 oversize, bit19 AXI error, bit20 closed, bit21 no
       buffer (never written, the case is only counted), bits 22 and 23 are 0
   * - 0
     - [30:24]
     - 0
   * - 0
     - [31]
     - phase, as for the transmit done ring
   * - 4
     - [31:0]
     - buffer address
   * - 8
     - [15:0]
     - bytes of this buffer holding PDU cells, 48 times the cells written, pad and trailer included
   * - 8
     - [31:16]
     - 0
   * - 12
     - [15:0]
     - last entry of a PDU that reached its end cell: L from the trailer, else 0
   * - 12
     - [23:16]
     - as above: UU from the trailer, else 0
   * - 12
     - [31:24]
     - as above: CPI from the trailer, else 0

Status bits are set only in last entries. The host clears the ring to zero before it sets rx_enable, as for
the transmit done ring. A buffer's payload writes are issued before its done entry on the same
write ID, so they complete first.

Commands
========

The host writes the arguments to CMD_ARG0 to CMD_ARG2 and then the code to CMD. The write sets CMD_STATUS.busy,
and the command's end clears it, writes the status to CMD_STATUS[7:4] and the results to CMD_RESULT0 to
CMD_RESULT2. Results that a command does not define are written as 0. Commands are accepted with the enables
at 0, so the tables can be set up before traffic starts.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 22 28

   * - Code
     - Name
     - Arguments
     - Results
     - Status
   * - 1
     - LOOKUP_INSERT
     - arg0 [28:0] key {port [28], VPI [27:16], VCI [15:0]}, arg1 [8:0] receive connection
     - 
     - 0 ok, 1 key exists, 2 table full
   * - 2
     - LOOKUP_DELETE
     - arg0 [28:0] key
     - 
     - 0 ok, 3 not found
   * - 3
     - LOOKUP_QUERY
     - arg0 [28:0] key
     - result0 [8:0] connection, [31] found
     - 0
   * - 4
     - RX_OPEN
     - arg0 [8:0] receive connection
     - 
     - 0 ok, 4 already open
   * - 5
     - RX_CLOSE
     - arg0 [8:0] receive connection
     - 
     - 0 ok, 5 not open
   * - 6
     - RX_READ
     - arg0 [8:0] receive connection
     - result0 to result2: state bits [31:0], [63:32], [95:64]
     - 0
   * - 7
     - TX_OPEN
     - arg0 [7:0] transmit connection, [9:8] port, [11:10] priority. arg1 cell header. arg2 [8:0] peak
       interval in slots, 1 to 511.
     - 
     - 0 ok, 4 already open, 6 busy (closing)
   * - 8
     - TX_CLOSE
     - arg0 [7:0] transmit connection
     - 
     - 0 ok (close started, or already closing, which changes nothing), 5 not open
   * - 9
     - TX_READ
     - arg0 [7:0] transmit connection
     - result0 [0] open, [1] closing, [2] active. result1 [3:0] read index, [4] expected phase. result2
       remaining bytes of the PDU in progress, 0 when no PDU is in progress, except after a PDU cut short,
       when it is free.
     - 0

Argument bits not listed are ignored, and so is bit 9 of the TX_OPEN port field. A peak interval of 0 acts as an
interval of 1. Codes 0 and 10 to 15 end at once with status 15, do not set busy, and leave CMD_RESULT0 to
CMD_RESULT2 unchanged. While busy is 1 they are ignored and set overrun, like every CMD write. The state bits of
RX_READ are those of the receive state entry, laid out in doc/specification.rst with the reassembly unit. A
connection is active (TX_READ) while it has a PDU in progress, is scheduled, or has a descriptor read outstanding.

Command rules
-------------

Only one command runs at a time. While CMD_STATUS.busy is 1, a write to CMD is ignored and sets
CMD_STATUS.overrun, and the next accepted CMD write clears overrun. The running command keeps the arguments it
started with. A write to CMD_ARG0 to CMD_ARG2 is ignored while the command waits to be taken by its unit and
stored after that, so the host writes arguments only while busy is 0. The CMD write is acknowledged like any
other write, with busy already set, and later register accesses, doorbells included, proceed while the command
runs. The host relies on a command's effect only after it has read busy = 0, for example before it posts
requests for a connection that it has just opened.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - lookup or receive command and cells
     - The command enters the receive path where cells leave the receive buffer, so it takes effect in cell
       order. A cell that left the buffer before the command is handled with the old table and state, and every
       later cell with the new ones.
   * - RX_CLOSE and a PDU in progress
     - The PDU's current buffer is reported with last = 1 and status bit20, also when the PDU was already
       found oversize, which then gets no bit18 and no count in rx_oversize. A PDU being discarded for lack of a
       buffer has no current buffer and gets no entry. The entry follows the payload of all cells
       handled before the close. Later cells of the connection count in rx_no_match.
   * - RX_OPEN
     - The connection starts with no PDU in progress and no buffer.
   * - LOOKUP_INSERT and a full table
     - The key goes to its set in way 0 when that is free, else to its set in way 1, else to the 4-entry
       stash. When both sets and the stash are full, the status is 2 and nothing changes.
   * - TX_CLOSE and traffic
     - The connection stops taking descriptors and is not scheduled again. Cells whose payload read was already
       issued are sent. The close completes when the connection is on no shaper list and has no descriptor or
       payload read outstanding, at once when it is idle. A scheduled connection leaves the shaper when its
       slot comes, so a close can take up to one peak interval. A PDU that was cut short then gets a done entry
       with status 2. Descriptors not yet started get no done entry, and TX_READ gives the read index of the
       first of them. A connection with a peak interval above 2 starts its next PDU when that PDU's descriptor
       arrives, before its first cell is due, so a close can end a PDU of which no cell was sent. That PDU
       gets an abort cell and status 2.
   * - TX_OPEN of a closing connection
     - status 6, nothing changes. The host polls TX_READ until closing is 0.
   * - transmit command and a full transmit done ring
     - Segmentation takes a command between cell passes, and not while a cell waits behind a done entry
       that finds the ring full. The command can therefore stay busy until the host has read entries and
       written TXDONE_CONS.
   * - lookup or receive command and a full receive done ring
     - The command waits behind the cells and done entries ahead of it in the receive path, and a done entry
       that finds the ring full waits for room. The command can therefore stay busy until the host has read
       entries and written RXDONE_CONS, with rx_enable at 0 as well.
   * - TX_READ, RX_READ and traffic
     - The command passes the state pipeline between two requests and returns the state after one cell and
       before the next. The order of the read and the cells around it is free.
   * - request, doorbell and a command for one connection
     - A request is acted on only when it reaches segmentation. One that arrives before TX_OPEN has completed,
       or after TX_CLOSE has started, is discarded.
   * - other register writes and a command
     - No command reads a configuration register, so their order is free. Clearing an enable does not stop a
       running command.

Counters
========

Counters 0 to 13 and 16 are 32 bits, count up by one per event, saturate at 0xFFFFFFFF, and are cleared only
by ``rst_n``.
Writes to them are ignored. Each read returns one counter, so a set of counters is not read at one instant.

.. list-table::
   :header-rows: 1
   :widths: 6 10 26 58

   * - k
     - Address
     - Name
     - Counts
   * - 0
     - 0x100
     - rx_cells_port0
     - complete cells of port 0, counted as they leave the receive buffer
   * - 1
     - 0x104
     - rx_cells_port1
     - complete cells of port 1, counted as they leave the receive buffer
   * - 2
     - 0x108
     - tx_cells_port0
     - cells sent on port 0, abort cells included
   * - 3
     - 0x10C
     - tx_cells_port1
     - cells sent on port 1, abort cells included
   * - 4
     - 0x110
     - rx_pdus
     - receive PDUs that passed the CRC and length checks
   * - 5
     - 0x114
     - tx_pdus
     - transmit PDUs ended with status 0
   * - 6
     - 0x118
     - rx_crc_errors
     - receive PDUs with a CRC error
   * - 7
     - 0x11C
     - rx_length_errors
     - receive PDUs with a length error
   * - 8
     - 0x120
     - rx_oversize
     - receive PDUs cut off as oversize
   * - 9
     - 0x124
     - rx_no_match
     - cells dropped by a lookup miss or a connection that is not open
   * - 10
     - 0x128
     - rx_nobuf
     - cells discarded for lack of a free buffer
   * - 11
     - 0x12C
     - rx_oam
     - cells with PTI[2] = 1
   * - 12
     - 0x130
     - tx_aborts
     - transmit PDUs aborted after an AXI error
   * - 13
     - 0x134
     - axi_errors
     - AXI error responses, one per burst
   * - 14
     - 0x138
     - reasm_writeback_max
     - largest number of ``clk_core`` cycles from a receive state request's P0 to its write-back, inclusive
   * - 15
     - 0x13C
     - seg_writeback_max
     - the same for the transmit state
   * - 16
     - 0x140
     - rx_cells_dropped_short
     - partial cells cut short by a new ``rx_soc``

Counters 14 and 15 hold a maximum rather than a count, read directly from the state stores. Each counts the
core cycles from the request's compare stage (P0) to its write-back inclusive, in bits [7:0], saturating at
255, and bits [31:8] read as 0. The specification bounds them at 8.
