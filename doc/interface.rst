avtp_vdec interface
===================

This note gives what is seen at the ports and registers of avtp_vdec, fully
enough to verify the block from it. Data formats, the operating model and the
coding of a line are in *avtp_vdec specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - south
     - core clock (850 MHz) and its active-low reset
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - west
     - MAC clock (156.25 MHz) and reset
   * - ``ppi_clk``, ``ppi_rst_n``
     - in
     - 1
     -
     - east
     - TxByteClkHS (375 MHz) and reset
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - south
     - register clock (100 MHz) and reset
   * - ``rx_axis_tdata``
     - in
     - 64
     - rx_clk
     - west
     - frame bytes, byte ``i`` of a beat on bits ``8i+7:8i``
   * - ``rx_axis_tkeep``
     - in
     - 8
     - rx_clk
     - west
     - valid bytes of the last beat
   * - ``rx_axis_tvalid``
     - in
     - 1
     - rx_clk
     - west
     - beat valid; no ready, a beat is taken in every valid cycle
   * - ``rx_axis_tlast``
     - in
     - 1
     - rx_clk
     - west
     - last beat of a frame
   * - ``rx_axis_tuser``
     - in
     - 1
     - rx_clk
     - west
     - with the last beat: FCS failed
   * - ``ppi_tx_data_hs``
     - out
     - 64
     - ppi_clk
     - east
     - 16 bits for each of four lanes
   * - ``ppi_tx_valid_hs``
     - out
     - 8
     - ppi_clk
     - east
     - byte valid, two for each lane
   * - ``ppi_tx_request_hs``
     - out
     - 4
     - ppi_clk
     - east
     - TxRequestHS of each data lane
   * - ``ppi_tx_request_hs_clk``
     - out
     - 1
     - ppi_clk
     - east
     - TxRequestHS of the clock lane
   * - ``ppi_tx_ready_hs``
     - in
     - 4
     - ppi_clk
     - east
     - TxReadyHS of each data lane
   * - ``apb_paddr`` ... ``apb_pslverr``
     - 
     -
     - apb_clk
     - south
     - APB4 completer, 12-bit byte address, 32-bit data
   * - ``ptp_time_ns``
     - in
     - 32
     - core_clk
     - south
     - gPTP time in nanoseconds, registered at the pins
   * - ``irq``
     - out
     - 1
     - apb_clk
     - south
     - level interrupt, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift clocks
     - south
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - shift clocks
     - south
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Every output comes straight from a register. ``ppi_tx_ready_hs`` goes through at
most one mux level into the data registers. The port timing budgets are in
*avtp_vdec integration notes*.

APB
---

Every access completes in its access phase (``apb_pready`` is high with
``apb_penable``) except around an APB reset. An access in its access phase when
``apb_rst_n`` falls completes at the next rising ``apb_clk`` edge, and a write
then has no effect. From that edge ``apb_pready`` is low, and it is set again at
the third rising edge after ``apb_rst_n`` rises.
``apb_pstrb`` and ``apb_pprot`` are ignored: a write sets the whole register.
Bits 1 and 0 of ``apb_paddr`` are ignored. An address that names no register
reads 0 and takes no write, without an error.

``apb_pslverr`` is high, and the write has no effect, for:

- a write to a configuration register while any domain is not stopped,
- a write of CTRL with ``enable`` 1 while any domain is not stopped,
- a write of CTRL with ``enable`` 1 whose configuration breaks a rule below
  (STATUS ``config_error`` is then set, and cleared by the next accepted
  enable).

A write of CTRL with ``enable`` 0 is always taken.

In revision 2 every write that completes with ``apb_pslverr`` high, whatever
its cause, also sets IRQ_STATUS bit 7 (write refused).

Registers
---------

All registers are 32 bits wide. Reserved bits read 0. The reset values are
those after an APB reset. The block exists in two revisions, which ID tells
apart. Revision 1 is releases 1.0 to 1.3. Revision 2 is releases 1.4 and 1.5,
which add bit 7 of IRQ_STATUS and IRQ_ENABLE and change no other register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x17220102 (revision 1), 0x17220202 (revision 2)
     - ``[31:16]`` 0x1722, ``[15:8]`` revision, ``[7:0]`` engines 2
   * - 0x004
     - CTRL
     - RW
     - 0
     - ``[0]`` enable
   * - 0x008
     - STATUS
     - RO
     - 0x7
     - ``[0]`` rx stopped, ``[1]`` core stopped, ``[2]`` ppi stopped,
       ``[3]`` config_error, ``[7:4]`` stream synchronized, ``[11:8]``
       stream locked
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - ``[0]`` rx error, ``[1]`` late or out of window, ``[2]`` duplicate
       or no slot, ``[3]`` incomplete row, ``[4]`` stopped (set when STATUS
       bits 0 to 2 become all 1), ``[5]`` lock lost,
       ``[6]`` malformed, ``[7]`` write refused (revision 2)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits as IRQ_STATUS
   * - 0x014
     - STREAM_ENABLE
     - RW, config
     - 0
     - ``[3:0]`` one bit a stream
   * - 0x018
     - SLICE_WIDTH
     - RW, config
     - 960
     - ``[10:0]`` pixels a slice
   * - 0x01C
     - ROWS
     - RW, config
     - 1536
     - ``[11:0]`` slice rows a frame
   * - 0x020
     - SLICE_HEIGHT
     - RW, config
     - 1
     - ``[2:0]`` lines a slice row
   * - 0x024
     - CHUNK_BYTES
     - RW, config
     - 960
     - ``[12:0]`` bytes a chunk
   * - 0x028
     - FRAG_BYTES
     - RW, config
     - 320
     - ``[12:0]`` payload bytes of every fragment but a chunk's last
   * - 0x02C
     - RC_TARGET
     - RW, config
     - 22
     - ``[7:0]`` bits a group for rate control
   * - 0x030
     - LINE_PERIOD
     - RW, config
     - 0x298DF0
     - ``[23:0]`` nominal line period, ns with 8 fraction bits (10,637.9 ns)
   * - 0x034
     - FILL_RGB
     - RW, config
     - 0x000000
     - ``[23:16]`` R, ``[15:8]`` G, ``[7:0]`` B
   * - 0x040 + 8n
     - STREAM_ID_HI n
     - RW, config
     - 0
     - stream ID bytes 0 to 3 (bits 63 to 32), n = 0 to 3
   * - 0x044 + 8n
     - STREAM_ID_LO n
     - RW, config
     - 0
     - stream ID bytes 4 to 7 (bits 31 to 0)
   * - 0x080
     - CNT_RX_FRAGMENTS
     - RO
     - 0
     - fragments forwarded with a good end
   * - 0x084
     - CNT_RX_IGNORED
     - RO
     - 0
     - frames not for this block (EtherType, subtype, format, stream ID),
       whether or not their FCS failed
   * - 0x088
     - CNT_RX_ERRORS
     - RO
     - 0
     - bad fragments (FCS, length, FIFO overflow)
   * - 0x08C
     - CNT_SEQ_GAPS
     - RO
     - 0
     - sequence numbers out of order
   * - 0x090
     - CNT_LATE
     - RO
     - 0
     - late fragments
   * - 0x094
     - CNT_WINDOW
     - RO
     - 0
     - fragments out of window, and, while unsynchronized, fragments of rows
       other than 0 and row 0 fragments whose presentation time has passed
   * - 0x098
     - CNT_DUPLICATE
     - RO
     - 0
     - duplicate fragments
   * - 0x09C
     - CNT_NO_SLOT
     - RO
     - 0
     - fragments that found no free slot
   * - 0x0A0
     - CNT_MALFORMED
     - RO
     - 0
     - malformed fragments
   * - 0x0A4
     - CNT_INCOMPLETE
     - RO
     - 0
     - rows due but incomplete
   * - 0x0A8
     - CNT_ROWS_DECODED
     - RO
     - 0
     - rows released to the engines, each counted when its first line goes to
       the engines. A row dropped after a ppi reset or at a disable is not
       counted.
   * - 0x0AC
     - CNT_RESYNC
     - RO
     - 0
     - returns to unsynchronized
   * - 0x0B0
     - CNT_LINES_SENT
     - RO
     - 0
     - long packets sent
   * - 0x0B4
     - CNT_FILL_LINES
     - RO
     - 0
     - long packets of fill lines
   * - 0x0B8
     - CNT_FRAMES_SENT
     - RO
     - 0
     - FE packets sent

Counters are 16 bits, saturate at 0xFFFF and read with bits 31 to 16 at 0.
Each is kept in the domain that counts it (rx for 0x080 to 0x08C, core for
0x090 to 0x0AC, ppi for 0x0B0 to 0x0B8), cleared when that domain loads its
configuration and by its reset, and copied to the APB domain by a request
and acknowledge transfer at least every 2 us, so a read returns a value at
most 2 us old. During a domain's reset no transfer runs, and reads return
the last copy until the first transfer after the release. STATUS bits 4 to
11 are copied the same way.

The interrupt bits are set by events of the domains and stay set until written
with 1. An event that meets a transfer of its domain's status to the APB domain
is carried by that transfer or the next, so every event sets its bit.
Bit 7 (revision 2) is set in the cycle in which a write completes with
``apb_pslverr`` high. ``irq`` is the OR, over the implemented bits (0 to 6 in
revision 1, 0 to 7 in revision 2), of IRQ_STATUS AND IRQ_ENABLE, registered,
so it follows a change of either register one ``apb_clk`` cycle later.

Configuration rules
~~~~~~~~~~~~~~~~~~~

Enable is refused with PSLVERR unless:

- at least one stream is enabled,
- ``SLICE_WIDTH`` is a multiple of 3 from 3 to 1,024,
- ``SLICE_HEIGHT`` is 1 to 4 and ``ROWS`` is 1 or more,
- ``FRAG_BYTES`` is a multiple of 16 from 16 to 4,096, and ``CHUNK_BYTES`` is
  16 to 4,096 with at most 16 fragments,
- the slot rule holds: ``min(32, floor(1024 / ceil(CHUNK_BYTES / 16)))`` is at
  least ``2 x streams x 2 x SLICE_HEIGHT``.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write of IRQ_STATUS and an event on the same bit in one cycle: the event
  wins and the bit stays set.
- A refused write and a write of IRQ_STATUS cannot complete in one cycle
  (revision 2). The port completes one access a cycle, and a write of
  IRQ_STATUS is never refused, so bit 7 has no such meeting.
- A disable and an enable write: the enable write is refused until every
  domain has stopped, so a disable always completes first.
- A counter event and the configuration load in one cycle: the counter is
  cleared and the event is lost.
- Two counter events on one counter in one cycle cannot happen (each counter
  has one source).

Resets
------

Every reset must be asserted for at least 200 ns, with every clock running.
No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - its own domain
     - partner domains
   * - ``rx_rst_n``
     - beats are ignored, and so are beats sampled on the first two rising
       ``rx_clk`` edges after ``rx_rst_n`` rises; from the third edge on, the
       next valid beat is taken as a frame start. The domain's counters
       clear, and STATUS shows rx stopped.
     - core discards a fragment in progress (nothing committed) and empties
       the rx FIFO; rx counts as stopped for disable
   * - ``core_rst_n``
     - slots, pointers, media clocks and the domain's counters clear; every
       stream is unsynchronized; after release the core runs again from the
       current configuration if enable is set; STATUS shows the core
       stopped while it is in reset
     - rx drops the frame in progress and every frame whose header falls due
       until rx sees the release, two ``core_clk`` edges and then two
       ``rx_clk`` edges after ``core_rst_n`` rises, and counts each as an rx
       error. A header falls due at the second ``rx_clk`` edge after the beat
       that holds the offset field, or in a VLAN-tagged frame at the first
       edge after the beat that follows it. The packetizer pads a line in
       progress with the fill colour to its word count, then sends FE on
       every open channel, and drops tx FIFO contents
   * - ``ppi_rst_n``
     - the PPI outputs are low, channel state and the domain's counters
       clear, and STATUS shows ppi stopped
     - the core drops each stream's lines up to its next frame start, and
       with them every packet waiting in the tx FIFO, so each channel starts
       again with the FS of a frame whose row 0 came due after the reset was
       asserted
   * - ``apb_rst_n``
     - registers return to their reset values, so enable is 0; ``apb_pready``
       is low
     - the block disables as after a write of enable 0, and IRQ_STATUS bit 4
       is then set only if the stop completes after the reset ends

The end of a ppi reset can meet a frame's first line on its way out of the
core. The core sees the end two ``ppi_clk`` edges and then two ``core_clk``
edges after ``ppi_rst_n`` rises. If that falls within about three
``core_clk`` cycles after the line start has left the line stitch, the start
still reaches the packetizer, which sends the FS, while the core drops the
line itself. The packetizer sends that line in the fill colour once the next
line start arrives, and the channel stays open until the stream's next frame
starts. That first line then closes it with an FE, as for any channel still
open at a frame start. On the RTL the FS request rises on the PPI 14 to 17 ns
after the line start leaves the core.
