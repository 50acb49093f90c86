Bedstraw-QPA specification
==========================

Bedstraw-QPA is a broadcast-SIMD array of binary128 elements. A sequencer
in the top level (``qpa_array``) reads one 64-bit microcode word per cycle,
pairs it with one 128-bit word from the broadcast memory, and sends the pair
east through two rows of identical element tiles (``qpa_tile``). Every tile
executes every word, one cycle after its west neighbor, on operands held in
its own register file. Results travel west along a second chain of
registers into the result collector, which sends them out on the stream
output. The structure follows the GRAPE-MP accelerator (the microcode word
and broadcast memory described in "GRAPE-MP: An SIMD Accelerator Board for
Quadruple-Precision Arithmetic", sections on the processor element and the
broadcast memory), with IEEE binary128 in place of its number format.

The number of elements is the parameter ``ELEMENTS`` of ``qpa_array``, an
even number from 6 to 14. It is 14 as built: the first placement gave
19,500 cells a tile, and 14 elements bring the placed cells of all levels
nearest the planned 330,000. The tiles stand in two rows of
``ELEMENTS/2``. Throughout this document *N* means ``ELEMENTS`` and *R*
means ``ELEMENTS/2``, the tiles in a row.

The RTL of release 1.0 is frozen at commit d90710f. Release 1.1 changes
it by a patch in ``eco/``, made as an ECO on the routed 1.0 database, and
gives its reason in its commit message and in ``runs/``. Release 1.1 adds
the revision number to the ``ID`` register (revision 1, where 1.0 reads
revision 0). Release 1.2 is a new low-power base of both levels, built
again from RTL. Its patches in ``lp/`` apply after those of ``eco/`` and
add the clock gates of `Clock gating`_, because the power record of
release 1.1 (``runs/16-power-release-1.1.rst``) found the SRAMs clocked on
every edge (25.9 of their 27.1 mW at the clock pins) and 3,965 top
registers on the free clock, most of them holding. The gates change no
function at the array's ports, so ``ID`` still reads revision 1.

Release 1.3 is a production base of both levels, built again from RTL with
the patches of ``prod/`` applied after those of ``lp/``. It cuts the scan
chains anew, twelve in each tile, and adds `Spare cells`_ to the layout.
Its function is that of release 1.2, except that ``ID`` reads revision 2,
so that a tester or driver can tell the chains of release 1.3 from those of
release 1.2.

Release 1.4 changes the routed 1.3 array in metal alone, with cells taken
from its spares, and keeps the 1.3 tile. Its patches in ``eco/1.4/`` apply
after those of ``prod/``. The control port answers SLVERR to an access
whose address selects no register, and ``ID`` reads revision 3.

Release 2.0 is a speed grade of both levels at 1.3 GHz, built again from
RTL with the patches of ``speed/`` applied after those of ``eco/1.4/``. Its
function is that of release 1.4, cycle for cycle at every port, except
that ``ID`` reads revision 4, because the netlist and the scan chain
definition are new. This document describes release 2.0, and says where
an earlier release differs.

Port lists, the register map and the packet formats are in
:doc:`interface`. This document states the behaviour that you verify
against. The reference model (``model/``) implements it bit for bit.

Elements and their numbering
----------------------------

Tile *k* of the north row (counted from the west, starting at 0) is element
2\ *k*, and tile *k* of the south row is element 2\ *k* + 1. The top ties
each tile's ``tile_id`` input to its element number. Results leave the
array in element order.

Element tile
------------

Each tile contains a broadcast register, a decoder, an 8-entry register
file, an add pipeline, an iterated multiplier, a reciprocal square root
seed unit and one result chain register.

Steps and held cycles
~~~~~~~~~~~~~~~~~~~~~

The bundle that enters a tile holds a valid bit, a reset bit, the microcode
word and the broadcast word. The broadcast register captures the bundle in
every cycle and drives both the tile's decoder and the east edge, so the
next tile sees the same bundle one cycle later.

A cycle in which the registered bundle is valid is a *step*. In a step the
word is executed and every operation already in flight advances by one
stage. A cycle with the valid bit low is a *held cycle*: no word is
executed, every execution stage, the multiplier's iteration and both write
ports keep their state, and no register file entry is written. The
broadcast register and the result chain register keep moving in held
cycles.

All latencies below count steps, not cycles. Held cycles therefore change
no result, and a program computes the same values however the sequencer
spaces its words.

The step in which a word is executed is its step 0. A value written "in
step *j*" is stored at the end of that step, so a word executed *j* + 1
steps later is the first to read it.

Microcode word
~~~~~~~~~~~~~~

Every field is decoded in every tile. Bits marked reserved are ignored and
should be written as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op0``
     - Write port W0 operation: 0 none, 1 add (*a* + *b*), 2 subtract
       (*a* − *b*), 3 move (*a*, copied unchanged)
   * - 2
     - ``a_bc``
     - Operand *a* is the broadcast word instead of register ``ra``
   * - 3
     - ``b_bc``
     - Operand *b* is the broadcast word instead of register ``rb``
   * - 6:4
     - ``ra``
     - Read port A address
   * - 9:7
     - ``rb``
     - Read port B address
   * - 12:10
     - ``wd0``
     - Destination of the W0 operation
   * - 13
     - ``mul``
     - Start a multiply of *c* by *b*
   * - 14
     - ``seed``
     - Start a reciprocal square root seed of *c*
   * - 15
     - ``c_bc``
     - Operand *c* is the broadcast word instead of register ``rc``
   * - 18:16
     - ``rc``
     - Read port C address
   * - 21:19
     - ``wd1``
     - Destination of a multiply or seed started by this word (W1)
   * - 22
     - ``rload``
     - Load operand *c* into the result chain
   * - 23
     - ``elem_en``
     - A move writes only in the element whose number equals ``elem``
   * - 27:24
     - ``elem``
     - Element number for ``elem_en``
   * - 28
     - ``first_only``
     - Execute the word in the first pass of a kernel only
   * - 29
     - ``last_only``
     - Execute the word in the last pass of a kernel only
   * - 31:30
     - reserved
     -
   * - 40:32
     - ``bc_addr``
     - Broadcast memory address, before the pass offset is added
   * - 63:41
     - reserved
     -

A word whose ``first_only`` or ``last_only`` condition is false is issued as
a no-operation (a valid word with every operation field cleared), so it
still takes a step. A word with both bits set executes only in a pass that
is both first and last.

Operands *a*, *b* and *c* are read in step 0. ``elem_en`` applies to moves
only. An add or subtract with ``elem_en`` set executes in every element.

Latencies and write ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Port
     - Written in step
     - First word that reads the result
   * - add, subtract, move
     - W0
     - 7
     - step 8
   * - seed
     - W1
     - 2
     - step 3
   * - multiply
     - W1
     - 11
     - step 12
   * - result load
     - result chain
     - 0
     - (leaves the tile)

A read and a write of the same entry in the same step return the old value.
There is no bypass and no interlock, because the microcode is statically
scheduled.

When W0 and W1 write the same entry in the same step, the W1 value is
stored and the W0 value is lost.

When a multiply and a seed would both write W1 in the same step, the
product is written and the seed is lost.

The multiplier accepts a start only when at least 8 steps have passed since
the last start that it accepted. A ``mul`` bit in steps 1 to 7 after an
accepted start is ignored: nothing is written for it, and the product in
progress completes normally. One product can therefore be started every
eighth step.

Result chain
~~~~~~~~~~~~

The result chain register holds a valid bit and 128 data bits. In each
cycle it either loads operand *c* with the valid bit set (a step whose word
has ``rload``) or takes the value arriving on ``rc_in`` from the east tile.
It drives ``rc_out`` on the west edge. The last tile of each row receives
zeros on ``rc_in``.

A result load at cycle *T* in the first tile of a row reaches tile *k* at
cycle *T* + *k*, and the value of tile *k* reaches the collector at cycle
*T* + 2\ *k* + 1. A row therefore delivers one result every second cycle,
and the south row, which is one cycle behind, fills the other cycles. Two
result loads must be at least *N* cycles apart (14 in the array as built),
or a tile would load its own value over one passing from the east. The
sequencer enforces this spacing by holding (see below), so no program can
break it. A tile that loaded over a passing value would keep its own value,
and the passing one would be lost. This cannot occur in the array as built.

Reset of a tile
~~~~~~~~~~~~~~~

A bundle whose reset bit is set clears, at the end of that cycle, every
valid and busy flag in the tile: the operations in flight in the add
pipeline, the multiplier and the seed unit, and the result chain register's
valid bit. The register file is not cleared. The top never sends a bundle with both the
valid and the reset bit set. Its contents after a reset are
undefined until written, and a program must write an entry before reading
it. The reset bit travels east with the bundle, so tile *k* of a row is
cleared one cycle after tile *k* − 1.

Arithmetic
----------

Numbers are IEEE 754 binary128: one sign bit, a 15-bit exponent with bias
16383, and a 112-bit fraction. The arithmetic differs from the standard in
the following points.

* An input with exponent field 0 is taken as a zero of its sign
  (subnormal inputs are flushed).
* Every NaN result is the canonical NaN, ``0x7FFF8000_00000000_00000000_00000000``
  (sign 0, quiet bit set, every other fraction bit 0).
* There are no exception flags.
* The only rounding mode is round to nearest, ties to even.

A finite non-zero result is computed in this order, for add, subtract and
multiply alike:

#. The exact result is rounded to a 113-bit significand, with the exponent
   unbounded.
#. If the rounded magnitude is at least 2\ :sup:`16384`, the result is an
   infinity of the result's sign.
#. If the rounded magnitude is below 2\ :sup:`-16382`, the result is a zero
   of the result's sign (a subnormal result is flushed after rounding).

For example, the product of (1 + 2\ :sup:`-112`) × 2\ :sup:`-8191` and
(2 − 2\ :sup:`-111`) × 2\ :sup:`-8192` is exactly
2\ :sup:`-16382` × (1 − 2\ :sup:`-224`). It rounds up to 2\ :sup:`-16382`,
the smallest normal number, which is the result. It is not flushed.

Add and subtract
~~~~~~~~~~~~~~~~

Subtract is an add with the sign of *b* inverted.

.. list-table::
   :header-rows: 1

   * - Operands
     - Result
   * - either is a NaN
     - canonical NaN
   * - +∞ and −∞
     - canonical NaN
   * - one infinity and a finite value, or two infinities of one sign
     - that infinity
   * - two zeros of the same sign
     - that zero
   * - two zeros of opposite signs
     - +0
   * - a zero and a finite non-zero *x*
     - *x*
   * - *x* and −*x*, finite and non-zero
     - +0
   * - other finite values
     - rounded as above

Multiply
~~~~~~~~

The sign of every result but a NaN is the exclusive OR of the operands'
signs.

.. list-table::
   :header-rows: 1

   * - Operands
     - Result
   * - either is a NaN
     - canonical NaN
   * - an infinity and a zero
     - canonical NaN
   * - an infinity and a finite non-zero value, or two infinities
     - infinity
   * - a zero and a finite value
     - zero
   * - two finite non-zero values
     - rounded as above

Move
~~~~

A move copies the 128 bits of operand *a* unchanged. NaNs and subnormals
are not altered.

Reciprocal square root seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seed gives an approximation of 1/√\ *x* with about 8 correct bits, for
Newton steps that a program runs on the adder and the multiplier.

.. list-table::
   :header-rows: 1

   * - Operand *x*
     - Result
   * - NaN
     - canonical NaN
   * - negative and non-zero, −∞ included
     - canonical NaN
   * - +0 (or a positive subnormal)
     - +∞
   * - −0 (or a negative subnormal)
     - −∞
   * - +∞
     - +0
   * - positive normal
     - the table seed below

For a positive normal *x* with exponent field *E* and fraction *f*, let
*u* = *E* − 16383, *p* = *u* mod 2 (0 or 1) and *q* = (*u* − *p*)/2. The
table index is *i* = 128·\ *p* + *f*\ [111:105], the parity and the top
seven fraction bits. The result has sign 0, exponent field 16382 − *q*, and
fraction ``T[i]`` in bits 111:104 with every lower bit 0. Its value is
(1 + ``T[i]``/256) × 2\ :sup:`-q-1`.

The 256 entries ``T[i]`` are
min(255, round(256 × (2/√\ *z* − 1))), rounded to nearest with ties to
even, where *z* = (1 + (*j* + ½)/128) × 2\ :sup:`p` is the middle of the
interval of index *i* = 128·\ *p* + *j*. The table is listed in
:doc:`seed_table`, which ``model/seed_table.py`` generates together with
the RTL's table.

Top level
---------

Sequencer
~~~~~~~~~

A kernel runs the selected program *P* times (``LOOP_LAST`` + 1 passes).
Each pass issues program words 0 to ``PROGRAM_LAST`` in order. The
broadcast word of a word is read from the selected bank at
(``bc_addr`` + *o*) mod 512, where the pass offset *o* is ``BROADCAST_BASE``
in the first pass and grows by ``BROADCAST_STRIDE`` (mod 512) in each
later pass. The program select, bank select, ``PROGRAM_LAST``,
``LOOP_LAST``, ``BROADCAST_BASE`` and ``BROADCAST_STRIDE`` are sampled
when the kernel starts. Later writes to them apply to the next kernel.

After the last word of the last pass the sequencer issues 12 valid
no-operation words. They complete every operation in flight, the longest
being a multiply written in step 11. The kernel ends when those words are
issued and every result of the kernel has been written into the collector.
Only then is ``STATUS.done`` set and can the next kernel start. A new
kernel therefore always starts with empty pipelines and sees every write of
the kernels before it.

The sequencer sends held cycles (valid low) when no kernel runs, and in a
kernel when it must wait. It holds a word that has ``rload`` until:

* at least *N* cycles have passed since the previous result load, and
* the collector has room for the *N* results that the load will produce.

It may also hold while it re-reads a memory word after a wait. Held cycles
never change results (see `Steps and held cycles`_). The sequencer counts
the kernel's cycles, its executed words and its held cycles (see
:doc:`interface`).

The bundle of the north row leaves the top one cycle ahead of the south
row's, so that the rows' results reach the collector in alternate cycles.

Start conditions
~~~~~~~~~~~~~~~~

Each program memory and each broadcast bank has two flags:

* *loaded*, set when the last word that its header's length names has been
  written, and cleared by a new header for that memory.
* *fresh*, set with *loaded*, and cleared by a new header for that memory
  and when a kernel that uses the memory starts.

A start command names a program and a bank, and can require a fresh
program, a fresh bank or both. It acts in the core in the cycle that
`Control registers`_ gives. A start that acts while a kernel runs, while
another start is pending, or while the core is in reset is dropped, and
``STATUS.dropped`` is set; a core reset clears that flag as it begins. Any
other start is *pending*, and ``STATUS.pending`` reads 1, until its kernel
starts. The kernel starts one or two cycles after the first cycle in which
the named memories are loaded (and fresh where required) and the core is
idle, because it also waits while the stream input can take a header. A
pending start whose memories become ready starts before the next header is
accepted.

The fresh flags let a host send new operands and a start without waiting
for the load to finish, in either order of arrival. For example, when a
start that requires a fresh bank 0 arrives before the packet that reloads
bank 0, the start stays pending until that packet has been written, even
though bank 0 is still loaded from the previous kernel.

Loads
~~~~~

The stream input takes packets (see :doc:`interface`). A header beat names
a target (program 0, program 1, bank 0 or bank 1), a start address and a
length. Data beats follow and are written in order. A header for a memory
that the running kernel uses is not accepted (``s_axis_tready`` stays low)
until the kernel ends. A header for the other program or bank is accepted
and loads while the kernel runs.

Result collector
~~~~~~~~~~~~~~~~

The collector has two SRAMs of 256 results. One fills from the result
chains while the other drains to the stream output. A *result set* is the
results of one kernel, in the order of its result loads, and within a load
in element order. The stream output sends each result set as one packet,
two results per beat, with ``tlast`` on the packet's last beat. A kernel
that loads no result sends no packet. Both results of a beat are read from
one single-port SRAM, so the output sends at most one beat every two
cycles, which matches the rate at which the result chains deliver.

The filling SRAM is switched to draining when the other SRAM is empty and
either a result load is waiting for room or the kernel has ended with
results in it. A waiting result load therefore proceeds as soon as the
stream output has taken the previous SRAM's results. Results are never
dropped, reordered or mixed between kernels, so the first result load of a
kernel waits while the filling SRAM still holds results of an earlier
kernel.

Control registers
~~~~~~~~~~~~~~~~~

The control registers are reached over AXI4-Lite on ``cfg_clk``. Counters
and sticky status bits are ``core_clk`` registers, which the read
multiplexer samples directly. A command write becomes one strobe of one
``core_clk`` cycle on the core side, so every command acts exactly once. It
acts two ``core_clk`` cycles after ``s_axil_bvalid`` rises for the write,
at the ``cfg_clk`` edge at which the master can first take the response,
and the start conditions (a kernel running, a start pending, the core in
reset) are judged then. A start accepted while the core is still in reset
therefore goes pending if it acts after the core's reset has been released,
four to five cycles after ``core_rst_n`` rises, and is dropped otherwise. A
header for one of the start's memories that is accepted up to one
``core_clk`` cycle after the start acts is taken before it: it clears the
memory's loaded flag, and the kernel waits for that load and runs on its
data. For a start whose memories are ready, a write accepted at
``core_clk`` edge 0 has ``s_axil_bvalid`` from edge 2, the master takes the
response at edge 4 and the start acts there. A header for its bank accepted
at edge 5 loads the data that the kernel then uses, and one offered for
edge 6 or later waits until the kernel ends.

The response of each access is decoded from all 12 bits of its address. An
address of the register table in :doc:`interface` is answered OKAY, also
for a write to a read-only register, which is ignored, and for a read of
``COMMAND``, which returns 0. Every other address is answered SLVERR
(``2'b10``). A read of such an address returns 0, and a write to it
changes no register and sends no command. The response code is set in the
cycle in which its valid rises, is held while the response waits for its
ready, and returns to OKAY in the cycle in which the valid falls.
``s_axil_bresp`` and ``s_axil_rresp`` therefore read OKAY whenever no
response is valid, and during a control reset. A control reset abandons a
waiting SLVERR response like any other. Up to release 1.3 every response
is OKAY, with the same read data and the same effect of a write.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``core_clk``
     - port
     - 769 ps (1.3 GHz)
     - everything except the control registers
   * - ``cfg_clk``
     - ``core_clk`` divided by 2
     - 1,538 ps (650 MHz)
     - AXI4-Lite slave and control registers

In releases 1.0 to 1.4 ``core_clk`` runs at 833 ps (1.2 GHz) and
``cfg_clk`` at 1,666 ps (600 MHz).

The divider is a register without reset that samples the input
``cfg_phase`` at every rising edge of ``core_clk``, and ``cfg_clk`` is its
output. So ``cfg_clk`` rises at every rising edge of ``core_clk`` at which
``cfg_phase`` is 1, and the chip, which drives ``cfg_phase`` from its
common half-rate divider, clocks the AXI4-Lite master in the same phase.
``cfg_phase`` must toggle at every ``core_clk`` edge from before either
reset is released. Paths between the two clocks are timed as synchronous,
at one ``core_clk`` period.

Modes
-----

In the functional mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In
the test mode (``shift``) ``scan_mode`` is 1 and ``core_clk`` runs at
200 MHz. A clock multiplexer in the divider then puts the ``cfg_clk``
registers on ``core_clk``, so that every scan chain shifts on one clock, and
the reset synchronizers' outputs are held inactive. ``scan_en`` selects
between shift (1) and capture (0), and every clock gate passes the clock
while it is 1.

The timing modes cover the transitions as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Mode
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0
     - Functional paths at 1.3 GHz (1.2 GHz up to release 1.4).
   * - ``shift``
     - Free, with the test controller's budget
     - Shift paths, capture paths, and the ``scan_en`` tree into every
       scan flop and clock gate (the shift-to-capture and
       capture-to-shift transitions), all at 200 MHz. The budget of
       ``scan_en`` is that of the scan inputs: 40% of the period outside
       the array, 60% outside a tile.
   * - Layout only
     - Free. No outside share at the array, and 40% of the period outside
       a tile (60% up to release 1.2).
     - The ``scan_en`` tree at the functional clock, which is stricter
       than the shift mode, so that hold repair also sees the shift
       paths.

Sign-off and the flat timing check time both ``func`` and ``shift`` at the
slow and fast corners, at both levels.

Resets
------

Each domain has its own active-low reset input: ``core_rst_n`` for
``core_clk`` and ``cfg_rst_n`` for ``cfg_clk``. ``core_rst_n`` is the
ARESETn of both stream interfaces, and ``cfg_rst_n`` that of the AXI4-Lite
interface, so the NoC endpoints on each interface are reset with it.

Each input is asserted asynchronously into a two-stage synchronizer of its
own clock, and the synchronizer's output passes through two more registers
of that clock. The last register is the domain's reset, so the domain's
logic sees both edges of its reset synchronously: it is asserted two to
three cycles after the input falls and released four to five cycles after
the input rises. Hold each reset input low for at least three cycles of its
own clock: three ``core_clk`` cycles for ``core_rst_n``, and three
``cfg_clk`` cycles (six ``core_clk`` cycles) for ``cfg_rst_n``. A shorter
pulse can end before the domain is in reset. Every register other than the
synchronizers is reset synchronously. ``cfg_clk`` runs through every reset,
because its divider has no reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset, from the domain's reset (2 to 3 cycles after the
       input falls)
     - After it ends
   * - ``core_rst_n`` alone
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are 0. Any
       packet in progress on either stream ends. The sequencer stops, the
       loaded and fresh flags, the collector and the counters clear, and
       the tiles are cleared through the bundle's reset bit. The program
       and bank memories keep their contents, with every beat accepted
       before the pin falls written. The control
       registers stay readable, ``STATUS.core_reset`` reads 1, and a start
       command is dropped and sets ``STATUS.dropped``.
     - The first beat offered in any cycle is accepted as soon as the
       domain's reset has been released, and it is taken as a header.
       Programs and banks must be loaded again before a start. Register
       file contents are undefined.
   * - ``cfg_rst_n`` alone
     - Every ready and valid output of the AXI4-Lite port is 0, and a
       transfer in progress is abandoned. The configuration registers
       return to their reset values. A running kernel finishes and its
       results are sent. No command reaches the core.
     - The first request offered is accepted as soon as the domain's reset
       has been released.
   * - both
     - as above for each domain
     - Either may be released first.

A request that a master offers in the first cycle after its reset input
rises is held off (its ready stays 0) until the domain's reset has been
released, and is then accepted normally.

Clock gating
------------

From release 1.2 the SRAMs and the registers that mostly hold are clocked
through clock gates. Every gate is the wrapper ``qpa_clock_gate``, one
ICGx1 cell, whose test enable is the array's ``scan_en``. A register behind
a gate keeps its name, width and next-state logic. Where the gate's enable
is the only condition under which the register loads, the hold multiplexer
in front of it is removed. Releases 1.0 and 1.1 have the tile's add
pipeline, multiplier, seed and register file gates only.

Gates
~~~~~

Instance paths are relative to ``qpa_array``, and those of the tile to
``qpa_tile``. A register behind a gate is read only in the cycles given in
the last column, and every such cycle follows a cycle in which the gate was
open, so a closed gate never leaves a stale value where it is read.

.. list-table::
   :header-rows: 1
   :widths: 30 26 7 19 18

   * - Gate
     - Registers
     - Bits
     - Enable
     - Read only
   * - ``u_program_memory.program_sram[p].u_sram.u_clock_gate``
     - program SRAM *p*
     - macro
     - the macro's enable (a loader write or a program read)
     - as a macro
   * - ``u_broadcast_memory.bank_sram[s].u_sram.u_clock_gate``
     - broadcast SRAM *s*
     - macro
     - the macro's enable (a loader write, or a read for a word with a
       broadcast operand)
     - as a macro
   * - ``u_collector.result_sram[s].u_sram.u_clock_gate``
     - collector SRAM *s*
     - macro
     - the macro's enable (a result written, or a read for the stream
       output)
     - as a macro
   * - ``u_collector.u_read_gate``
     - ``read_data``
     - 256
     - a collector read in the previous cycle (``read_taken``)
     - by a result returning to the stream output
   * - ``u_collector.u_north_gate``, ``u_south_gate``
     - ``receive_north_data``, ``receive_south_data``
     - 128 each
     - a valid result from that row's first tile
     - while the matching receive valid bit is set
   * - ``u_collector.u_write_gate``
     - ``write_select``, ``write_address``, ``write_data``
     - 137
     - a result received (``result_written``)
     - in the SRAM write of the next cycle
   * - ``u_stream_out.u_entry_gate``
     - ``entry_data``
     - 768
     - a result returning from the collector (``data_valid``)
     - while the entry is full
   * - ``u_stream_in.u_header_gate``
     - ``target``, ``address``, ``remaining``
     - 19
     - a header or a data write
     - within the packet
   * - ``u_stream_in.u_write_gate``
     - ``write_target``, ``write_address``, ``write_data``
     - 266
     - a data write
     - in the memory write and its flags
   * - ``u_sequencer.u_config_gate``
     - ``program_select``, ``bank_select``, ``last_address``,
       ``last_pass``, ``stride``
     - 35
     - core reset or a kernel start
     - during the kernel
   * - ``u_sequencer.u_position_gate``
     - ``read_address``, ``read_pass``, ``read_offset``
     - 33
     - a kernel start or a program read
     - by the next program read
   * - ``u_sequencer.u_pass_gate``
     - ``read_first``, ``read_last``, ``read_final``,
       ``read_pass_offset`` and the ``word_`` copies
     - 24
     - a program read in this cycle, or one in the previous cycle that no
       core reset cancelled
     - beside the word that they describe
   * - ``u_sequencer.u_queue_gate``
     - ``queue_word``, ``queue_address``, ``queue_final``
     - 222
     - a word arriving or the head leaving
     - while the entry holds a word
   * - ``u_sequencer.u_launch_gate``
     - ``launch_word``, ``launch_half``
     - 65
     - core reset, or a valid word launched in this or the previous cycle
     - in every cycle (see below)
   * - ``u_sequencer.u_issue_gate``
     - ``issue_word``, ``issue_half``
     - 65
     - core reset, or a valid word launched in the previous cycle or issued
     - in every cycle (see below)
   * - ``u_sequencer.u_kernel_cycles.u_gate`` and the ``u_words_issued``,
       ``u_held_cycles`` and ``u_results`` gates
     - ``count`` of each counter
     - 32 each
     - core reset, a kernel start, or the counted event
     - in every cycle
   * - ``u_status_hold.u_gate``
     - every register of the status hold
     - 141
     - ``cfg_phase`` low
     - in every cycle
   * - ``u_north_bundle.u_gate``, ``u_south_bundle.u_gate``
     - ``out_word``, ``out_data``
     - 192 each
     - core reset, or a valid bundle entering or leaving
     - in every cycle (see below)
   * - tile ``u_broadcast.u_gate``
     - ``out_word``, ``out_data``
     - 192
     - a valid or reset bundle entering, or a valid one leaving
     - in every cycle (see below)
   * - tile ``u_result.u_gate``
     - ``out_data``
     - 128
     - a result load, a valid result from the east, or a valid one leaving
     - in every cycle (see below)

The top has 28 gates (8 at the SRAMs) in front of 2,799 register bits, and
each tile has 2 more in front of 320. Groups under 16 bits stay on the free
clock, because a gate costs about 1.4 uW and a branch of the clock tree.
Three large groups stay on it too. The stream input's beat registers
(257 bits) sample the ports in every cycle, and behind a gate they were
clocked later than the input budget's reference, which took over 1,000 hold
buffers at the port. The program and broadcast memories' read data
registers (128 and 512 bits) load in 98.5% of the kernel's cycles, and
behind gates they needed about 600 hold buffers after the SRAMs' early
clock, for a saving of under 0.2 mW.

The bundle, the launch and issue words and the result chain are seen at
the tiles' ports in every cycle, so their gates also take the first cycle
behind each valid one. In normal operation a held bundle then still carries
the zero word of release 1.1, and a result chain carries zeros between
results. After a reset shorter than the row, or at power-up, they can keep
a stale value while their valid bit is 0. :doc:`interface` states which
tile port values are undefined from release 1.2.

SRAMs
~~~~~

Each SRAM wrapper places its gate beside the macro, with the macro's enable
as the gate's enable, so the macro is clocked exactly in the cycles in
which it is selected. The wrappers have a ``test_enable`` input, which the
memory modules and the collector drive from ``scan_en``. The macro's
simulation model returns all ones after a clocked cycle with ``ce_in`` low,
while a gated macro keeps its last output. No logic depends on either,
because each read data register is clocked only in the cycle after a read
of its SRAM and read only beside that read's word or result.

The SRAM Liberty model charges a deselected clock edge in full, so by the
model the gates save the share of the SRAMs' 25.9 mW of clock power that
falls on deselected edges. What a real memory saves depends on its energy
for a deselected edge, which its own datasheet must give.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate sits early on its clock branch, ahead of the buffers that drive its
registers, so its enable must settle earlier than the registers' data by
the delay of that branch. Every enable is a function of registers except
these:

* ``cfg_phase``, which comes from a port with 370 ps of the period outside
  the array (400 ps up to release 1.4).
* The tile's enables from ``bc_in_valid``, ``bc_in_reset`` and
  ``rc_in_valid``, which come from the neighbor's register across a channel
  with 60% of the period outside the tile.
* The SRAM enables, which are the macros' own enables (the sequencer's
  word pop, the stream output's read and the loader's write), several
  gates deep.

The SRAM clock must lead the registers by 30 to 60 ps at FF, so that the
SRAM inputs need little hold padding, and the SRAM gate adds its delay to
the SRAM's branch. The flow puts each SRAM gate in place of the buffer at
the SRAM's clock pin on the SRAMs' early branch, and lengthens the branch
ahead of the gates until the lead is within its bound at the SRAM pins.

Scan and reset
~~~~~~~~~~~~~~

In shift (``scan_en`` at 1) every gate passes every edge, the SRAM gates
included, so the chains shift as they would without the gates. In capture
the gates follow their enables, which are functions of scan flops.

Every register that resets synchronously behind a gate
(``program_select``, ``bank_select`` and the four counters) has the core
reset in its gate's enable, and the words of the bundle pipeline do too, so
a reset that arrives while the gates are closed opens them for as long as
it lasts. The shortest reset of the domain lasts two cycles, which clears
every such register. The tile's broadcast gate opens for a reset bundle.
``tests/gating/run_gating_reset.py`` closes every gate after a kernel,
applies the core reset and checks that these registers clear.

Spare cells
-----------

The layouts of release 1.3 contain spare cells (instances ``spare_*``) for
a metal-only fix. They are small groups of logic cells and one scan flop,
fixed in place on a grid. They carry no function. Every input is tied low
through the group's own tie cell, except the flop's clock, which is on
``core_clk``. Every output other than the tie cell's is unconnected, and
no spare flop is on a scan chain, so the spares change no result, no chain
and no port. The grid and the cells of a group are given in
:doc:`floorplan`.
