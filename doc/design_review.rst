=============
Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who
worked concrete cases through it. Rows R1 to R15 are the faults found in the first plan. Rows C1 to C6 are the
cases found when the transmit and receive rules were worked through again. A serious fault keeps the block
from meeting a requirement in normal operation. A minor one does so only in a rarer case (a nearly full table,
an error response, a reset in the middle of a burst) or misstates a size that the plan depends on. All faults
were fixed in the plan, and no requirement was eased. The run column names the testbench run (``test=...``),
the protocol models (``make model``) or the check that covers the row, and says so where that has not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - R1
     - serious
     - A cache miss froze the whole state pipeline. A hit in P1 behind a dirty transmit miss waited out the
       write-back and the fill, about 14 core cycles, and was written back after about 20 cycles against the
       bound of 8.
     - A miss holds only P0 and the requests behind it, P1 to P7 drain, and the fill writes the victim's slot
       once the last write-back of P7 has passed, sharing the entries' input bus (specification, state
       pipeline).
     - the pipeline model, and a workload with 40 transmit and 40 receive connections against the
       caches of 8 entries and back-to-back cells on one connection, write-back figure at 8 or less. Counters 14 and 15 are
       checked at 8 or less in every run.
     - ``test=workload``, ``make model``
   * - R2
     - serious
     - A 40-byte PDU is one cell whose CRC covers 44 bytes. Combining that CRC with the residue by the 48-byte
       matrix multiplied the residue by x^32, so every transmitted PDU carried a wrong CRC.
     - A second fixed matrix for 44 bytes is used in the last cell, and the side CRC stops at byte 44.
     - transmit PDUs of 1, 40, 41, 48, 88, 9,180 and 65,535 bytes checked against the reference model's CRC
       and looped back through the block's own receive CRC check
     - ``test=lengths``
   * - R3
     - serious
     - With one shared request ring, a second PDU for a connection busy with a 9,180-byte PDU stopped the ring.
       A port 1 request behind it waited about 509 us, a gap of about 10,000 line cycles.
     - The request ring carries connection numbers, and each transmit connection has its own descriptor queue
       with presence bits.
     - a PDU of 65,535 bytes and one more queued on a port 0 connection, then a port 1 request, first port 1
       cell within 40 us and port 1 gap 53 or less
     - ``test=lengths``
   * - R4
     - serious
     - Two transmit cells per port covered only about 2 us of host read latency. At 2.5 us a port fell to 79%
       of full rate.
     - Full rate is required up to 4 us of latency. Each transmit FIFO holds four cells, since three still
       left gaps of 54 to 57 line cycles with single-cell PDUs at 4 us, and the shaper runs ahead by the free
       places (specification, section Host read latency).
     - workload with the AXI model's read latency at 4 us
     - ``test=workload``
   * - R5
     - serious
     - Two connections rescheduled into one slot within that slot's read-to-write window both saw the same
       tail, and one was lost from the wheel. A delete written on port 0 while a lookup read the same set on
       port 1 returned undefined data.
     - No controller reads and writes one word on both ports in one ``clk_mem`` cycle, and the macro model
       stops on it. A later update of a word waits until the first has been written.
     - wheel model, equal intervals on both ports posted together, and inserts, queries and deletes during
       traffic
     - ``test=tx_control``, ``test=lookup``, ``make model``
   * - R6
     - serious
     - ``mgmt_rst_n`` alone cleared the request toggle, and the core saw a request that nobody made. ``rst_n``
       alone let ``reg_ack`` rise while the core was in reset.
     - A four-phase level handshake in which each reset returns only its own side to idle, and ``reg_ack``
       stays low through the core reset and its sweep.
     - ``rst_n`` during a held write, a held read and a high ``reg_ack``, with a first access after its
       release. ``mgmt_rst_n`` as an idle pulse with a first access, during a CMD write (which takes effect once
       or not at all) and at the acknowledge.
     - ``test=reset_core``, ``test=reset_mgmt``
   * - R7
     - serious
     - An asynchronous divider reset cut a ``clk_mem`` or ``utp_clk`` high phase to about 0.3 ns, below the
       macro's minimum pulse of 0.98 ns. Without a reset the dividers stayed unknown in four-state simulation.
     - The dividers are reset synchronously from a two-flop synchronizer of ``rst_n`` on ``clk_core``, so
       every phase stays whole.
     - ``rst_n`` at all four divider phases and at four points between edges, the ``utp_clk`` pulse monitor in
       every run, and the workload run in the four-state simulator
     - ``test=reset_core``, ``test=workload``
   * - R8
     - serious
     - With 35 cells of an old VC buffered, the host deleted it and closed and reopened its connection for a
       new VC, and the old cells were reassembled into the new VC's buffer. On transmit, a connection closed
       while on a slot list and reopened sat on two lists and cut the rest of the first list off the wheel.
     - The lookup is made as a cell leaves the receive buffer, and commands enter there in cell order. A
       transmit close completes only off every list (C2), and an open meanwhile is refused as busy.
     - delete, close and reopen while stalled writes fill the receive buffer, and close and reopen of a
       connection on a 20-slot interval with busy status 6
     - ``test=lookup``, ``test=tx_control``
   * - R9
     - serious
     - ``clk_mem`` from the ``clk_core`` pin to the far clock pin of an end macro came to 4.0 to 4.7 ns at ss
       with gated registers and buffered met3 wire, and ``clk_core`` had to follow it past 3.5 ns.
     - Dividers and selects at the ``clk_core`` pin, a designed trunk of clkinv_16 or clkbuf_16 with
       double-width routing, ungated macro registers at the strip end of each channel, and a stage-by-stage
       derivation (specification, section Insertion delay of clk_mem).
     - clock-tree report of insertion delay, skew and crossing skew at ss, tt and ff
     - runs/route-002 and runs/route-006: run, and missed at ss (insertion 4.2 to 5.9 ns against 3.5; tt and
       ff meet it), so the designed clk_mem trunk is still to come
   * - R10
     - minor
     - 512 keys in two ways of 512 sets left about 31 inserts with both candidate sets full.
     - A 4-entry stash searched beside both ways, and an insert status.
     - inserts until status 2, the failed key then absent and an existing key answered with status 1
     - ``test=lookup``
   * - R11
     - minor
     - A read error response on cell 3 of a 10-cell PDU was folded into a valid CRC, so corrupt data left
       with a correct trailer.
     - An AXI error ends a transmit PDU with an AAL5 abort and a failed done entry, and marks a receive
       completion failed.
     - error responses on reads and on writes, a payload read that fails on a middle beat only, and a
       failing read burst cut by a clean burst of another read ID
     - ``test=axi_errors``
   * - R12
     - minor
     - ``rst_n`` in the middle of a write burst left the bridge with a partial burst, which the next burst's
       beats completed.
     - ``rst_n`` is also the reset of the host bridge's AXI port (integration notes).
     - ``rst_n`` in the middle of a write burst with the AXI model reset with it, and traffic afterwards
     - ``test=reset_core``
   * - R13
     - minor
     - The plan put all port 0 pins on the macro's south face and all port 1 pins on its north face. The LEF
       puts port 0's clock, select, write enable and upper address pins on the west face and port 1's select
       and address pins on the east face.
     - Channels are sized from the LEF faces (about 164, 70, and 35 to 72 nets), and a 30 um west gap carries
       the wrapped nets on met2.
     - global route overflow and the floorplan check in CI
     - runs/place-002 (floorplan check in CI, 19 of 19) and runs/route-002 (no overflow after detailed route)
   * - R14
     - minor
     - The cost per cache entry and the accepted range did not add up. The range moved 6,400 cells either way
       and left 700 cells for the rest of the state stores.
     - About 750 cells per entry pair, a range of about 6,000 cells down and 3,000 up, and about 11,000
       ``clk_core`` endpoints.
     - the first synthesis's cell count by unit
     - runs/synth-001
   * - R15
     - minor
     - In shift mode the selects bypassed the divider's clock-to-output of 0.8 to 0.9 ns, so crossings
       balanced in functional mode showed about 0.9 ns of skew in shift.
     - Each select's test input passes through a delay cell matched to the divider.
     - crossing-skew script in shift mode at ss and ff
     - scripts/clock_report.tcl in shift mode: 0.51 and 0.46 ns in runs/route-002; not yet run on the
       current layout
   * - C1
     - serious
     - A connection sending single-cell PDUs back to back needed one descriptor read per PDU. With 4 us of
       read latency against a cell time of 2.65 us it reached only about 60% of full rate.
     - Descriptors are read four at a time (one 64-byte burst) into a prefetch buffer of six connections, three
       for each port, by four descriptors, refilled when no more than two remain. Two descriptors cover 5.3 us.
       Above a peak interval of 2 a connection reads one descriptor per PDU into its state and holds a place
       only for that read.
     - single-cell PDUs back to back at 4 us read latency with a gap figure of 53 or less, more
       connections per port than places at intervals 1, 2 and 4 with 115 cells in 115 cell times, and a
       newcomer that takes a place from holders in mid-PDU 1024 to 1536 core cycles after their PDUs started
     - ``test=workload``, ``test=tx_share``
   * - C2
     - serious
     - A close was to complete when the wheel next dequeued the connection. An idle connection is on no list,
       so its close never completed and every later open was refused as busy. A close that completed with a
       payload read outstanding let the old data into the reopened connection's first PDU.
     - A close completes when the connection is on no shaper list and has no descriptor or payload read
       outstanding, and at once when that already holds.
     - close of an idle connection and of a connection with reads in flight, each followed by an open and a
       PDU
     - ``test=tx_control``
   * - C3
     - serious
     - A request that arrived while the connection's descriptor read was in flight was dropped as redundant.
       When that read returned before the host's new descriptor was visible, the connection went idle and the
       new PDU waited for a request that never came.
     - A request pending flag per connection is set by a request while the connection is active or reading,
       and cleared when a read is issued. A read that finds no present entry reads again while the flag is
       set.
     - slow descriptor reads and fast, reordered ring reads, with a new descriptor and request posted while
       the read that finds the queue empty is in flight
     - ``test=tx_control``
   * - C4
     - serious
     - Presence bits that only the host sets stay set in host memory, since the block never writes a queue.
       When the read index came round again after 16 descriptors, the old entries still read as present and
       were sent a second time.
     - Presence is a phase bit. The expected phase is 1 after an open and inverts each time the read index
       wraps.
     - 16 PDUs, then two more posted 25 us apart over stale phase bits, TX_READ then giving index 2 and phase
       0
     - ``test=tx_control``
   * - C5
     - serious
     - After an error on the payload read of cell k, the reads of cells k + 1 and k + 2 were already issued.
       Their data were sent after the abort cell as the start of a bogus PDU, and their CRC was folded into
       the next PDU's residue, so that PDU failed too.
     - The PDU is marked aborted, the second pass discards its remaining cells in flight and releases their
       FIFO places, and the next PDU starts with a fresh residue.
     - an error on cell 3 of a 10-cell PDU, with the next PDU's CRC checked
     - ``test=axi_errors``
   * - C6
     - serious
     - The plan did not say what an empty free ring does. Waiting for a buffer held every connection behind
       one cell, filled the receive buffer and stopped both ports, and a host that frees buffers only after
       their done entries could then wait forever.
     - The cell and the rest of its PDU are discarded and counted in rx_nobuf, no done entry is written, and
       later cells and commands go on. A free-ring read in flight only delays the cell.
     - free ring run dry, discards counted, the rest of the PDU dropped after buffers return, and recovery by
       close and open
     - ``test=rx_errors``

All nine testbench runs pass on the integrated RTL in Verilator. The workload run gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Verilator
     - Four-state simulator
   * - cell_gap_max_line_cycles
     - 53 at most
     - 53
     - 53
   * - state_writeback_max_core_cycles
     - 8 at most
     - 5
     - 5
   * - workload_cells_min_stream
     - 100 at least
     - 197
     - 193

The protocol models pass with the sizes and run times given in the specification, section Protocol models.

Interrupt moderation (release 1.1)
----------------------------------

The interrupt moderation of release 1.1 changes the register map and the interrupt, so it was reviewed against
the requirements and this interface description before its RTL and tests were written, with the planned
implementation at hand. No serious fault was found. Rows M1 to M5 are the minor faults, all in the text of
doc/interface.rst, section Moderation, which was fixed before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - M1
     - minor
     - With IRQ_MODERATION at 0, neither condition of the rule applied (each needed a field of 1 or more), so
       read literally the bit was never set, against the table and the requirement that 0 behaves as
       release 1.0.
     - A third condition: both fields 0 and an entry counted, which includes an entry in its own set cycle.
     - a transmit PDU after reset with no write to IRQ_MODERATION, bit and ``irq`` as in release 1.0, and
       every release 1.0 run unchanged
     - ``test=moderation``, all runs
   * - M2
     - minor
     - With C = 8 and T = 0 and three entries counted, the text said that any write to IRQ_MODERATION ends the
       wait, but a rewrite of 8 (or 16) meets no condition and sets nothing.
     - The wait ends when a write makes one of the conditions hold.
     - the case above, then a write of C = 3 that sets the bit before ``reg_ack``
     - ``test=moderation``
   * - M3
     - minor
     - A write to IRQ_MODERATION in flight at ``mgmt_rst_n`` can take effect, while the text said that the
       register keeps its value.
     - The write takes effect once or not at all, and acts as a write while entries are counted.
     - the register read back after the reset, either value taken, with no counted entry lost
     - ``test=moderation``
   * - M4
     - minor
     - The set cycle had no offset from any event at the ports, so 128 x T could not be checked to the cycle,
       and an entry meeting a write to IRQ_MODERATION could be judged by either value.
     - The set cycle is the fourth ``clk_core`` edge after the write response's handshake. An entry between
       the rise of ``reg_req`` and of ``reg_ack`` is judged by either value and never lost.
     - the offset measured with T = 0, then moderated sets checked to the cycle
     - ``test=moderation``
   * - M5
     - minor
     - Rings and indices, and the interrupt table, still said that an OKAY done entry sets its bit, which is
       not so under moderation.
     - Both refer to the moderation rules.
     - an OKAY entry under C = 4 that moves the producer index without setting the bit
     - ``test=moderation``

The patched bench has ten runs, the nine of release 1.0 unchanged and ``test=moderation``, which also covers
the count holding at 255, a write to IRQ_MODERATION cut by ``mgmt_rst_n`` at 22 points of its handshake, an
entry swept across the window of a write, and a transmit done entry with an error response. All ten pass on
the patched RTL in runs/eco-003, in 34.0 s of simulation together.

Interrupt moderation bound and REVISION (release 1.2)
-----------------------------------------------------

Release 1.2 limits the wait under a count of 2 or more with a time of 0 to 32,640 ``clk_core`` cycles and adds
the read-only REVISION at 0x018. The text of the change, in the Dubhe-SAR interface (sections Registers,
Revision and Moderation) and in the Dubhe-SAR specification (section register_file), was reviewed against the
requirements and the rest of the interface description, namely the register port and its resets, the
interrupt, and the rings and indices. Cases were worked through in normal operation, at each reset alone and
both together with writes in flight and a first access after them, and at the limits of the count, the timer
and the bound. No serious fault was found. Rows N1 to N5 are the minor faults, all in the text, which was fixed
before the tests were written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Run
   * - N1
     - minor
     - A driver that reads 0 at REVISION cannot tell release 1.0 from 1.1, and the text dropped release 1.1's
       advice to poll the producer index under a count alone.
     - Revision gives the read-back of IRQ_MODERATION as the test between 1.0 and 1.1, and keeps the advice for
       release 1.1.
     - REVISION reads 0x0000_0103 and ignores a write; IRQ_MODERATION reads back as written
     - ``test=moderation``
   * - N2
     - minor
     - "Cycles have passed since the set cycle" allowed the set at s + 32,640 or at s + 32,641.
     - The bit is set in cycle s + 128 x T, or s + 32,640 under the bound.
     - one entry under C = 2, T = 0, no rise by s + 32,639 and one at s + 32,640; the count met and an entry in
       the bound's cycle
     - ``test=moderation``
   * - N3
     - minor
     - A time limit or the bound running out between the rise of ``reg_req`` and of ``reg_ack`` of a write to
       IRQ_MODERATION had no outcome the bench could check.
     - Either the old value's or the new value's outcome, with no entry lost.
     - a write in flight in the bound's cycle, C = 3 to 2 over two transmit entries and C = 0, T = 255 over
       one receive entry, and a write of T = 2 to 4 in flight as the time runs out, on each ring. One set, in
       the old limit's cycle or by the new value, and every entry taken
     - ``test=moderation``
   * - N4
     - minor
     - The register_file paragraph left out the "field of 1 or more" conditions, so it did not say whether the
       bound's 255 also passes the test of the time field.
     - Both conditions are stated, and the 255 is used in the test and in the comparison.
     - C = 0, T = 5 sets at s + 640; C = 4, T = 0 sets at s + 32,640
     - ``test=moderation``
   * - N5
     - minor
     - The specification pointed to a section of the floorplan description that did not exist.
     - The reference names Floorplan, section Metal-only ECO of release 1.2, which now exists.
     - no test; a cross-reference
     - none

The bench of release 1.2 keeps every run, case and check of release 1.1. Two cases of ``test=moderation``
changed their expectation with the specification: one entry under C = 2 and T = 0 is now signalled at the bound,
and the write of a time limit that the timer has already passed uses T = 250 after 32,000 cycles, since the
timer no longer passes 255 x 128 under the bound. The new cases cover every item of the release: the bound to
the cycle, C = 255 with entries across the bound, the count met and an entry in the bound's cycle, writes of T
and C near the bound and in flight as the bound or a time runs out, ``rst_n`` alone while the bound runs, and
REVISION reads, a write to it and a read in the first cycle after each reset. Each new check was seen to fail on
a planted fault of the RTL. Two planted faults are not visible at the ports and stay uncaught: the bound applied
with C = 1, where every entry sets the bit anyway, and units that keep their group across ``rst_n``, whose flush
into IRQ_STATUS is lost while IRQ_STATUS is held in reset.

Three mutants survived at the release bars of release 1.1, where the extra bench does not count.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome in release 1.2
   * - state_store.sv line 138, ``p0_valid_q && match[i]`` stuck at 1 in grant_entry of u_seg_state
     - Caught. One transmit cache entry is granted once and then held, so the cache works with seven entries.
       ``test=tx_control`` opens eight connections and posts requests for the four oldest, whose descriptor
       reads must come less than 14 core cycles apart, as hits do (7 cycles). With the mutant planted they
       come 22 cycles apart and the run fails.
   * - event_counter.sv line 14, ``increment != 2'd0`` stuck at 1 in a counter's clock gate enable
     - Not visible at the ports. The gate of counter 3 then opens in every cycle until the counter saturates,
       and the counter loads its own value when there is no event, so the count and every port stay as they
       are. Only the number of gated clock pulses changes. The extra bench's clock gate checker
       (tb/clock_gate_check.sv, with ``+gate_checks``) compares each counter's pulses with its count and
       catches it; with the mutant planted it reported 58,922 pulses for a count of 148. The survivor stays
       listed for this reason.
   * - dubhe_sar.sv line 350, ``core_ready`` stuck at 1 in ``rx_enable & core_ready``
     - Equivalent. rx_enable is bit 1 of CONTROL, which the core reset clears together with core_ready. A
       register access waits for core_ready, so CONTROL cannot be written before it rises, and core_ready stays
       high until the next core reset. rx_enable is never high while core_ready is low, and the AND never
       changes rx0_enable. The sign-off's mutant check proved it equivalent in a run of the 1.2 bench.
