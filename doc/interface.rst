Interface
=========

This page gives what you see at the ports of ``qpa_array`` and ``qpa_tile``
and in the control registers. The behaviour behind them is in
:doc:`specification`.

Array ports
-----------

Every port of ``qpa_array`` is on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.3 GHz (1.2 GHz up to release 1.4)
   * - ``core_rst_n``
     - in
     - (async)
     - Core domain reset, active low; ARESETn of both streams
   * - ``cfg_rst_n``
     - in
     - (async)
     - Control domain reset, active low; ARESETn of AXI4-Lite
   * - ``cfg_phase``
     - in
     - ``core_clk``
     - Phase of the chip's half-rate clock; ``cfg_clk`` is this input
       registered on ``core_clk``
   * - ``s_axis_tdata[255:0]``
     - in
     - ``core_clk``
     - Stream input data
   * - ``s_axis_tvalid``
     - in
     - ``core_clk``
     -
   * - ``s_axis_tlast``
     - in
     - ``core_clk``
     - Last beat of a packet
   * - ``s_axis_tready``
     - out
     - ``core_clk``
     -
   * - ``m_axis_tdata[255:0]``
     - out
     - ``core_clk``
     - Stream output data, two results a beat
   * - ``m_axis_tvalid``
     - out
     - ``core_clk``
     -
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - Last beat of a kernel's result set
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     -
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - ``cfg_clk``
     - Write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - ``cfg_clk``
     - Write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - ``cfg_clk``
     - Write response channel
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - ``cfg_clk``
     - Read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - ``cfg_clk``
     - Read data channel
   * - ``scan_en``
     - in
     - ``core_clk``
     - Scan shift enable; 0 in the functional mode
   * - ``scan_mode``
     - in
     - (static)
     - Test mode; 0 in the functional mode
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``core_clk``
     - Scan chains. Chains 0 to 5 run through the north row of tiles and
       back, and 6 to 11 through the south row, and each chain then passes
       a share of the top region's flops, stitched in the layout. Up
       to release 1.2 chains 0 to 3 ran through the north row, 4 to 7
       through the south row and 8 to 11 through the top region alone,
       and in the RTL chains 8 to 11 ended on outputs tied to 0.

The stream ports follow AXI4-Stream and the control port AXI4-Lite. A
source that has asserted a valid keeps it and its data until ready is 1 in
a rising edge. The array's ready outputs wait for no valid, except that
``s_axis_tready`` falls at each packet boundary and rises again for a header
only once the header's target is not in use.

Stream input packets
--------------------

A packet is one header beat followed by data beats, the last of which has
``tlast`` set.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``target``
     - 0 program 0, 1 program 1, 2 broadcast bank 0, 3 broadcast bank 1
   * - 15:8
     - ``start``
     - First address, in beats
   * - 24:16
     - ``length``
     - Number of data beats, 0 to 256 (larger values are reserved)
   * - others
     - reserved
     - Ignored

A program data beat carries one microcode word in ``tdata[63:0]``, written
at word address ``start`` + *n* (mod 256) for the *n*-th data beat. A bank
data beat carries two broadcast words, ``tdata[127:0]`` at word address
2(``start`` + *n*) and ``tdata[255:128]`` at the next address, both mod
512. Bits that a target does not use are ignored.

The target's loaded flag is cleared when the header is accepted and set
when data beat number ``length`` has been written. A packet ends at the beat
with ``tlast``:

* A header with ``tlast`` set writes nothing, and leaves the target not
  loaded.
* If ``tlast`` comes before beat number ``length``, the beats received are
  written and the target stays not loaded.
* Data beats after beat number ``length`` are accepted and dropped.
* A header with ``length`` 0 and no ``tlast`` marks the target loaded once
  accepted, and its data beats are dropped.

A header for the program or bank that a running kernel uses waits, with
``s_axis_tready`` at 0, until the kernel ends. Data beats are accepted at
up to one a cycle.

Stream output packets
---------------------

Each result set (the results of one kernel) is one packet. Beat *n* carries
result 2\ *n* in ``tdata[127:0]`` and result 2\ *n* + 1 in
``tdata[255:128]``. Results are ordered by result load, and within a load
by element number. ``tlast`` marks the last beat of the set. An element
count *N* is even, so every beat is full.

Control registers
-----------------

Addresses are byte addresses. ``s_axil_wstrb`` is ignored: every write
writes the whole register. Bits not listed read 0. The response of an
access depends on its address alone:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Address
     - Response
     - Read data and write
   * - One of the eleven addresses of the table below
     - OKAY (``2'b00``)
     - As the table gives. A write to a read-only register is ignored, and
       ``COMMAND`` reads 0.
   * - 0x01C, an address with bits 1:0 other than 0, and 0x030 to 0xFFF
     - SLVERR (``2'b10``)
     - A read returns 0. A write changes nothing.

Up to release 1.3 every response is OKAY, and an unlisted address returns 0
and ignores a write as above. When the response codes change is given in
the specification's section on the control registers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5150_04\ *NN*
     - bits 7:0 the element count *N*, bits 15:8 the revision, bits 31:16
       0x5150. The revision is 0x04 in release 2.0, so ``ID`` reads
       0x5150_040E with 14 elements. Release 1.4 reads revision 0x03,
       release 1.3 reads 0x02, releases 1.1 and 1.2 read 0x01 and release
       1.0 reads 0x00.
   * - 0x004
     - ``COMMAND``
     - WO
     -
     - bit 0 start; bit 1 program select; bit 2 bank select; bit 3 require
       a fresh program; bit 4 require a fresh bank. A write with bit 0 at 0
       does nothing. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``, a kernel runs; bit 1 ``pending``, a start has acted
       and its kernel has not yet started; bit 2 ``done``, a kernel has
       ended since the last start command that was not dropped; bit 3 ``core_reset``, the core
       domain is in reset; bit 4 ``dropped``, a start command was dropped
       since the last one that was not dropped; bits 11:8 loaded flags and bits 15:12 fresh flags, of
       program 0, program 1, bank 0 and bank 1 in that order
   * - 0x00C
     - ``PROGRAM_LAST``
     - RW
     - 0
     - bits 7:0, the address of a pass's last word
   * - 0x010
     - ``LOOP_LAST``
     - RW
     - 0
     - bits 15:0, the number of passes minus 1
   * - 0x014
     - ``BROADCAST_BASE``
     - RW
     - 0
     - bits 8:0, the first pass's broadcast offset
   * - 0x018
     - ``BROADCAST_STRIDE``
     - RW
     - 0
     - bits 8:0, added to the broadcast offset at each new pass
   * - 0x020
     - ``KERNEL_CYCLES``
     - RO
     - 0
     - Core cycles from the start of the running or last kernel to its end
   * - 0x024
     - ``WORDS_ISSUED``
     - RO
     - 0
     - Program words issued in the running or last kernel, the
       no-operations of ``first_only`` and ``last_only`` included and the
       12 closing no-operations not
   * - 0x028
     - ``HELD_CYCLES``
     - RO
     - 0
     - Held cycles in the running or last kernel
   * - 0x02C
     - ``RESULTS``
     - RO
     - 0
     - Results written into the collector by the running or last kernel

The counters and ``STATUS`` bits 0 to 2, 4 and 8 to 15 are core registers
and clear as a core reset begins, while bit 3 reads 1. A start that acts
during the reset sets bit 4 again. ``KERNEL_CYCLES`` counts every cycle from
the kernel's start to its end, and equals ``WORDS_ISSUED`` + 12 +
``HELD_CYCLES``. Every kernel holds 3 cycles before its first word, while
that word is read, and at least 3 after its 12 closing no-operations, while
they leave the sequencer, with more until its last result is in the
collector: a one-word kernel without results reads ``KERNEL_CYCLES`` 19,
``WORDS_ISSUED`` 1 and ``HELD_CYCLES`` 6. The counters clear when a kernel
starts, count while it runs, keep their values after it ends, and stop at
their largest value. The configuration registers clear during a control
reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read and a write of one register accepted in the same ``cfg_clk``
       cycle
     - The read returns the value before the write.
   * - A start that acts while a kernel runs, a start is pending, or the
       core is in reset (when a command acts is in :doc:`specification`)
     - Dropped, and ``STATUS.dropped`` set, also during a core reset.
   * - A start arrives before the packet that loads its program or bank
     - The start is pending until the load is complete (and fresh if the
       start requires it), then runs.
   * - A start and a header for its program or bank
     - A header accepted up to one ``core_clk`` cycle after the start acts
       is taken first: the kernel waits for that load and runs on it. If
       the start's memories were ready when it acted, a header offered
       later is held until the kernel ends.
   * - A header for the program or bank in use
     - Held (``s_axis_tready`` 0) until the kernel ends.
   * - A header for the other program or bank during a kernel
     - Accepted and loaded.
   * - A configuration register written while a kernel runs
     - The running kernel keeps the values sampled at its start.
   * - A result load while the collector has no room
     - The sequencer holds until room is made; results are not lost.
   * - Two result loads closer than *N* cycles
     - The second is held until *N* cycles have passed.
   * - W0 and W1 writing one entry in one step
     - W1's value is stored.
   * - A multiply and a seed writing W1 in one step
     - The product is stored, the seed is lost.
   * - A read and a write of one entry in one step
     - The read returns the old value.
   * - A multiply started within 7 steps of an accepted one
     - Ignored.
   * - Write and read address channels both valid
     - Served in either order; the outcome is as in the first row.
   * - Core reset with a packet in progress on a stream
     - The packet ends on both sides; nothing of it is written after the
       reset. A partly loaded target stays not loaded.
   * - Control reset during a transfer
     - The transfer is abandoned; a command whose write had been accepted
       before the reset still acts.
   * - Control reset while an SLVERR response waits
     - The response is abandoned. After the reset no response is pending,
       and both response codes read OKAY.

Tile ports
----------

``qpa_tile`` has one netlist and one layout for all tiles. Its east-west
ports are feedthroughs, with each west pin at the same height as its east
partner.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Edge
     - Function
   * - ``bc_in_valid``, ``bc_in_reset``, ``bc_in_word[63:0]``, ``bc_in_data[127:0]``
     - in
     - west
     - Bundle from the west neighbor or the top
   * - ``bc_out_valid``, ``bc_out_reset``, ``bc_out_word[63:0]``, ``bc_out_data[127:0]``
     - out
     - east
     - The broadcast register, to the east neighbor
   * - ``rc_in_valid``, ``rc_in_data[127:0]``
     - in
     - east
     - Result chain from the east neighbor
   * - ``rc_out_valid``, ``rc_out_data[127:0]``
     - out
     - west
     - The result chain register
   * - ``scan_in_e[5:0]``, ``scan_out_w[5:0]``
     - in, out
     - west
     - East chain *j* enters at ``scan_in_e[j]``, and west chain *j*
       leaves at ``scan_out_w[j]``
   * - ``scan_out_e[5:0]``, ``scan_in_w[5:0]``
     - out, in
     - east
     - East chain *j* leaves at ``scan_out_e[j]``, and west chain *j*
       enters at ``scan_in_w[j]``
   * - ``core_clk``
     - in
     - south
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - south
     -
   * - ``tile_id[3:0]``
     - in
     - south
     - Element number, tied at the top

The tile has twelve scan chains of 306 or 307 flops, six running east and
six running west (:doc:`floorplan`). Each of the west and east edges has
335 signal pins: 194 for the bundle, 129 for the result chain and 12 for
scan. The pins of chains 4 and 5 sit between pins of release 1.0, and
every release 1.0 pin keeps its place. In the RTL the tile's scan outputs
are tied to 0, and the chains are stitched in the layout.

Up to release 1.2 the scan buses are four bits wide, with eight chains of
459 or 460 flops and 331 signal pins on each edge. Chains 0 to 3 enter at
``scan_in_e`` and run east, and chains 4 to 7 enter at ``scan_in_w`` and
run west.

From release 1.2 the broadcast register and the result chain register are
clocked through gates (see the specification's clock gating section), and
some tile port values are undefined:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Undefined while
   * - ``bc_out_word``, ``bc_out_data``
     - ``bc_out_valid`` is 0
   * - ``bc_out_data``
     - the step's word has none of ``a_bc``, ``b_bc`` and ``c_bc``, because
       the top clocks the broadcast memory's read data only for a word that
       reads it
   * - ``rc_out_data``
     - ``rc_out_valid`` is 0

In normal operation a held bundle still carries a zero word, and the result
chain carries zeros between results, as in release 1.1. Nothing changes at
the array's ports.
