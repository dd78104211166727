ILION-SED interface
===================

This is what you see at the ports and registers of ``ilion_sed``. Every input and output is registered at the boundary, so no path crosses the block combinationally. The behaviour behind the ports is given in the specification ("ILION-SED specification").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.333 ns
   * - ``axil_aclk``
     - out
     - 1
     -
     - register clock, ``clk_core`` divided by two, for the AXI4-Lite master
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_axil_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - the column on ``smp_data`` is valid
   * - ``smp_data``
     - in
     - 96
     - ``clk_core``
     - eight 12-bit unsigned samples, lane ``n`` in bits ``12n+11`` to ``12n``
   * - ``smp_angle``
     - in
     - 20
     - ``clk_core``
     - spindle angle of the column
   * - ``smp_revolution``
     - in
     - 1
     - ``clk_core``
     - the column starts a revolution (read only with ``smp_valid``)
   * - ``evt_tvalid``
     - out
     - 1
     - ``clk_core``
     - AXI4-Stream valid
   * - ``evt_tready``
     - in
     - 1
     - ``clk_core``
     - AXI4-Stream ready
   * - ``evt_tdata``
     - out
     - 64
     - ``clk_core``
     - event word
   * - ``s_axil_*``
     - both
     -
     - ``axil_aclk``
     - AXI4-Lite slave, 12-bit byte addresses, 32-bit data, no ``PROT``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, low in functional use
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs

The AXI4-Lite ports are ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix ``s_axil_``.

Sample port
-----------

The sample port has no backpressure. The block takes one column in every cycle of ``clk_core``, and a cycle with ``smp_valid`` low is a blank column. ``smp_angle`` and ``smp_revolution`` are read only when ``smp_valid`` is high. Columns are captured from the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises, and those sampled at the first three edges are ignored. A rise that meets an edge can be taken at that edge, and capture then starts one edge earlier. The first valid column with ``smp_revolution`` high after a core reset starts the first revolution, and events can only come from revolutions.

Event stream
------------

``evt_tvalid`` and ``evt_tdata`` follow the AXI4-Stream rules. Once ``evt_tvalid`` is high it stays high, with ``evt_tdata`` unchanged, until a cycle with ``evt_tready`` high. An event is transferred in each cycle with both high. ``evt_tvalid`` may rise in any cycle, whatever ``evt_tready`` does. The event word is given in the specification.

``rst_core_n`` drops ``evt_tvalid`` at once, without a clock, and events in the block are lost. The first event can leave no earlier than the first revolution after the reset. ``rst_axil_n`` has no effect on the stream.

When the FIFO is full and ``evt_tready`` stays low, closes go on into the close queue and then into the rings as closed records. Only when those are full too are events lost, and ``EVENT_LOST`` counts them. The sample port never waits.

Register interface
------------------

The slave takes a write when ``awvalid`` and ``wvalid`` are both high and no write response is waiting, and raises ``awready`` and ``wready`` together for one cycle. It takes a read when ``arvalid`` is high and no read data is waiting. Responses come in order, one outstanding write and one outstanding read. ``bresp`` and ``rresp`` are OKAY (``2'b00``) or SLVERR (``2'b10``). Address bits 1 and 0 are ignored.

A write updates only the bytes whose ``wstrb`` bits are set. The size table takes only writes with ``wstrb[1:0] = 2'b11``. Other table writes change nothing and are answered SLVERR. Writes to read-only registers change nothing and are answered OKAY. Reads and writes of addresses that hold no register are answered SLVERR, and such reads return zero. Bits that a register does not have read as zero.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - ``0x000``
     - ``ID``
     - RO
     - 31:0
     - ``0x53454401``
     - block identity and version
   * - ``0x004``
     - ``CONFIG``
     - RO
     - 3:0
     - ``TAPS``
     - filter length of this implementation (5)
   * - ``0x010``
     - ``THRESHOLD``
     - RW
     - 15:0
     - ``0x0400``
     - peak threshold, a peak must be greater
   * - ``0x014``
     - ``TOLERANCE``
     - RW
     - 15:0
     - ``0x0040``
     - angle tolerance of a match, in angle counts
   * - ``0x018``
     - ``COEFFICIENTS``
     - RW
     - 29:0
     - ``0x0229EDFF``
     - ``c(j)`` in bits ``6j+5`` to ``6j``, ``c0`` centre (63, 55, 30, 10, 2)
   * - ``0x01C``
     - ``SHIFTS``
     - RW
     - 3:0, 11:8
     - ``0x00000408``
     - filter shift in 3:0 (8), size shift in 11:8 (4)
   * - ``0x020``
     - ``STATUS``
     - RO
     - 0
     - 1 or 0
     - 1 while the core is in reset
   * - ``0x030``
     - ``CANDIDATE_LOST``
     - RO
     - 15:0
     - 0
     - candidates dropped with the new-record queue full
   * - ``0x034``
     - ``WINDOW_LOST``
     - RO
     - 15:0
     - 0
     - records that a counting column had in reach while they waited outside the window, as the specification gives under Window
   * - ``0x038``
     - ``SEAM_LOST``
     - RO
     - 15:0
     - 0
     - seam records that found no seam entry
   * - ``0x03C``
     - ``RING_LOST``
     - RO
     - 15:0
     - 0
     - records dropped with their ring full
   * - ``0x040``
     - ``STROBE_IGNORED``
     - RO
     - 15:0
     - 0
     - strobes ignored during a drain
   * - ``0x044``
     - ``EVENT_LOST``
     - RO
     - 15:0
     - 0
     - closed records lost with queue and ring full
   * - ``0x400`` to ``0x7FC``
     - ``SIZE_TABLE``
     - RW
     - 15:0
     - not reset
     - size code for index ``(offset - 0x400) / 4``

The loss counters saturate at ``0xFFFF`` and are cleared only by ``rst_core_n``. The read-write registers are cleared to their reset values by ``rst_axil_n`` alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register accepted in the same cycle
     - the read returns the value before the write
   * - A size-table read and a size-table write arriving in the same cycle
     - the write is accepted first, the read waits and returns the new value
   * - A size-table access while a close is being looked up
     - the access takes the table SRAM for one core cycle and the lookup waits one cycle, so no event is lost
   * - A size-table access while ``rst_core_n`` is asserted
     - ``awready``, ``wready`` or ``arready`` can still rise up to the third ``clk_core`` edge after ``rst_core_n`` falls, so the handshake can complete up to five core cycles after the fall. After that edge they stay low until the core reset has ended, then the access proceeds
   * - ``rst_core_n`` asserted after a size-table access was accepted or its ready had risen
     - the access completes after the core reset ends, and a write may be performed twice with the same data
   * - ``rst_axil_n`` asserted during any access
     - ``ready``, ``bvalid`` and ``rvalid`` drop at once and the access is abandoned; a size-table write already passed to the core may or may not be performed
   * - ``evt_tready`` low with the event FIFO full
     - closes wait in the close queue and the rings; see Event stream
   * - ``rst_core_n`` during an event transfer
     - ``evt_tvalid`` drops at once and the event is lost
   * - A setting written during a revolution
     - it takes effect at the next strobe, at every stage of the pipeline

A size-table access takes a few cycles of ``axil_aclk``: the request goes to the core, which performs it in its next cycle without a table lookup, and the response follows.
