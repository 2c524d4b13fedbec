ULSYNC interface
================

ULSYNC takes tones from the FFT on its west edge, sends one 64-bit result beat per
user to the demodulator on its east edge, and is programmed through an AHB-Lite
slave with an interrupt on its north edge. The tone and result ports run on
``clk_core`` and the fabric ports on ``clk_fab``, which is asynchronous to it. This
document gives what you see at the ports and in the registers. The processing
behind them, the handling of responses and the cycle counts of each reset are in
*ULSYNC specification*.


Ports
-----

Every output comes from a flip-flop, and no path runs combinationally from an
input to an output. The timing column gives the external delay of each port,
counted as described under Integration notes.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 41 18

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - Timing
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 133 MHz
     -
   * - ``rst_core_n``
     - in
     - 1
     - none
     - Core reset, active low
     - asynchronous
   * - ``clk_fab``
     - in
     - 1
     -
     - Fabric clock, 100 MHz
     -
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab``
     - Fabric reset (HRESETn), active low, asserted asynchronously and released
       synchronously
     - input 5.0 ns
   * - ``tone_valid``
     - in
     - 1
     - ``clk_core``
     - A tone is offered
     - input 3.0 ns
   * - ``tone_ready``
     - out
     - 1
     - ``clk_core``
     - The block takes tones
     - output 3.0 ns
   * - ``tone_data``
     - in
     - 48
     - ``clk_core``
     - Antenna 0 in bits 23:0, antenna 1 in bits 47:24. Each is a 12-bit I in
       the upper half over a 12-bit Q, both two's complement.
     - input 3.0 ns
   * - ``tone_tag``
     - in
     - 12
     - ``clk_core``
     - Bits 9:0 signed tone index k, bit 10 LTF symbol (0 or 1), bit 11 last tone
       of that symbol
     - input 3.0 ns
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - A result beat is offered
     - output 3.4 ns
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - The demodulator takes the beat
     - input 3.4 ns
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - Result beat (Result stream)
     - output 3.4 ns
   * - ``fab_hsel``
     - in
     - 1
     - ``clk_fab``
     - HSEL
     - input 5.0 ns
   * - ``fab_haddr``
     - in
     - 12
     - ``clk_fab``
     - HADDR, byte address
     - input 5.0 ns
   * - ``fab_htrans``
     - in
     - 2
     - ``clk_fab``
     - HTRANS
     - input 5.0 ns
   * - ``fab_hwrite``
     - in
     - 1
     - ``clk_fab``
     - HWRITE
     - input 5.0 ns
   * - ``fab_hsize``
     - in
     - 3
     - ``clk_fab``
     - HSIZE
     - input 5.0 ns
   * - ``fab_hwdata``
     - in
     - 32
     - ``clk_fab``
     - HWDATA
     - input 5.0 ns
   * - ``fab_hready``
     - in
     - 1
     - ``clk_fab``
     - HREADY from the bus
     - input 5.0 ns
   * - ``fab_hreadyout``
     - out
     - 1
     - ``clk_fab``
     - HREADYOUT
     - output 5.0 ns
   * - ``fab_hresp``
     - out
     - 1
     - ``clk_fab``
     - HRESP, 0 OKAY, 1 ERROR
     - output 5.0 ns
   * - ``fab_hrdata``
     - out
     - 32
     - ``clk_fab``
     - HRDATA
     - output 5.0 ns
   * - ``fab_irq``
     - out
     - 1
     - ``clk_fab``
     - Interrupt, active high level
     - output 5.0 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan shift mode, 0 in functional mode
     -
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable and clock gate test enable, 0 in functional mode
     -
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - Scan chain inputs
     - shift mode only
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - Scan chain outputs
     - shift mode only

Every fabric-domain port except the clock and reset starts with ``fab_``, and no
other port does.


Tone stream
-----------

A tone is transferred on a rising edge of ``clk_core`` at which ``tone_valid`` and
``tone_ready`` are both 1. ``tone_ready`` comes from a register. It is 0 while the
core domain is in reset and in the first cycles after it (*ULSYNC
specification*, section Resets), and 1 at all other times, so the block never
holds the FFT back. ``tone_valid`` may be low in any cycle.

The FFT sends each response as the tones of symbol 0 in ascending index order,
the last of them marked, followed by those of symbol 1. A response must begin with
tone -244 of symbol 0 and must end with a symbol-1 tone marked last. A response
without that first tone is discarded whole. DC tones and tones outside the RUs
may be sent or left out.

The ingress frames the stream as follows, on every accepted tone and before any
RU lookup.

* While no response is open, every tone is discarded except tone -244 of symbol
  0, which opens a response. No response is open after a core reset or after a
  response has ended.
* Within a response every tone is accepted and processed by its tag. A symbol-1
  tone marked last ends the response. The last flag of a symbol-0 tone, and a
  tone -244 of symbol 0 inside a response, have no framing effect.
* A tone outside every allocated RU (an index below 3 or above 244 in magnitude,
  a tone between RUs, or a tone of an RU that no user has) is not written and
  forms no coarse product, but it counts for framing like any other tone.

Tones out of order or repeated are each processed by their tag as they come.

* A tone with an odd offset writes its word with the last even-offset tone of the
  response as the low half, which may belong to another word. A word whose
  odd-offset tone never arrives keeps its earlier contents.
* A coarse product is formed only between consecutive accepted tones of the same
  user and symbol with indices k - 1 and k.
* Words of other users never change.

The results of a user whose tones arrived out of order are computed from the
buffer contents that these rules leave, bit for bit as the specification gives.


Result stream
-------------

A beat is transferred on a rising edge of ``clk_core`` at which ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` and ``res_data`` come from the head register
of a four-entry FIFO. Once ``res_valid`` is 1 it stays 1 and ``res_data`` stays
unchanged until the beat is taken. ``res_ready`` may stay low for any time, and no
result is lost (*ULSYNC specification*, section Responses and banks).
``res_valid`` is 0 during and after a core reset until a new result is pushed.

Responses send their beats in the order in which the responses ended. Within a
response the beats come in user order 0, 1, ... up to NUM_USERS - 1, at most 18.
Only results written while CTRL.STREAM_EN is 1 are sent. Every result, sent or
not, is also written to the result table of its bank.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - 15:0
     - RAMP
     - Final ramp r, signed
   * - 31:16
     - CFO_PHASE
     - Final CFO phase φ, signed
   * - 47:32
     - LEVEL_M
     - Level mantissa M
   * - 53:48
     - LEVEL_N
     - Level exponent n
   * - 58:54
     - USER
     - User index u
   * - 59
     - BANK
     - Bank of the response
   * - 63:60
     - RESPONSE
     - Response number modulo 16

The units of r, φ and the level are given in *ULSYNC specification*, section
Number formats.


Fabric port
-----------

The fabric port is an AHB-Lite slave with a 12-bit byte address and 32-bit data.
A transfer is taken at a rising edge of ``clk_fab`` at which ``fab_hsel``,
``fab_htrans[1]`` and ``fab_hready`` are all 1, and the bridge captures its
address and control in its address-phase registers. There are no HBURST, HPROT
or HMASTLOCK ports. A SEQ transfer is served like a NONSEQ transfer, one word at a
time.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - ``fab_hsel`` 0, or HTRANS IDLE or BUSY
     - OKAY with no wait state and no effect
   * - NONSEQ or SEQ with HSIZE other than word (2), or with address bits 1:0
       not 0
     - Two-cycle ERROR, no effect
   * - Word access while the bridge sees the core domain in reset
     - Two-cycle ERROR
   * - Any other word access, whatever its address
     - Waits while it crosses to the core domain and back, then OKAY

A two-cycle ERROR drives ``fab_hreadyout`` 0 and ``fab_hresp`` 1 in its first cycle
and ``fab_hreadyout`` 1 and ``fab_hresp`` 1 in its second. An OKAY transfer ends in
the cycle with ``fab_hreadyout`` 1 and ``fab_hresp`` 0, and on a read
``fab_hrdata`` is valid in that cycle only. The master must keep ``fab_hwdata``
stable through the data phase, as AHB-Lite requires, because the bridge loads it
into its held registers when it raises its request. While ``rst_fab_n`` is low,
``fab_hreadyout`` is 1 and ``fab_hresp`` is 0.

Each word access crosses by the four-phase handshake of the specification
(section Clocks, modes and crossings). A register access typically has about six
wait states, and a reference store access up to about three more. An access that
closely follows the previous one also waits until the bridge has seen the
previous acknowledge fall, about five cycles. The count depends on the phase of
the two clocks, so the master must wait on ``fab_hreadyout``.


Interrupt
---------

``fab_irq`` is 1 while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. The core domain registers this level, and it reaches ``fab_irq``
through a two-flop synchronizer and the output register, within one core cycle
and four fabric cycles. After you clear the last enabled bit, ``fab_irq`` can
therefore stay high for up to four fabric cycles after the write has completed.
``fab_irq`` is 0 while ``rst_fab_n`` is low.


Registers
---------

Only 32-bit word accesses are supported. Reserved bits and unmapped addresses
read 0, and writes to them, or to a read-only register, are ignored with an OKAY
response. Every register except the result tables and the reference store is
reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Address
     - Register
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - Result stream enable
   * - 0x008
     - STATUS
     - RO
     - Banks, completed responses
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - Interrupt events
   * - 0x010
     - IRQ_ENABLE
     - RW
     - Interrupt enables
   * - 0x014
     - ALLOC_CTRL
     - RW
     - Allocation valid and user count
   * - 0x040 + 4u
     - NEXT_ALLOC[u], u = 0 to 17
     - RW
     - Next allocation
   * - 0x100 + 4u
     - BOUND_ALLOC0[u]
     - RO
     - Allocation bound to bank 0
   * - 0x148
     - BOUND_USERS0
     - RO
     - User count bound to bank 0
   * - 0x180 + 4u
     - BOUND_ALLOC1[u]
     - RO
     - Allocation bound to bank 1
   * - 0x1C8
     - BOUND_USERS1
     - RO
     - User count bound to bank 1
   * - 0x200 + 8u
     - RESULT0[u]
     - RO
     - Result table of bank 0
   * - 0x300 + 8u
     - RESULT1[u]
     - RO
     - Result table of bank 1
   * - 0x400 + 4m
     - REF[m], m = 0 to 255
     - RW
     - Reference store

All other addresses are unmapped: 0x018 to 0x03C, 0x088 to 0x0FC, 0x14C to 0x17C,
0x1CC to 0x1FC, 0x290 to 0x2FC, 0x390 to 0x3FC and 0x800 to 0xFFC.

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ID
     - RO
     - 0x554C5359
     - Constant, "ULSY" in ASCII

CTRL (0x004)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - STREAM_EN
     - RW
     - 1
     - 1 pushes each result to the result stream as well as the table. A change
       applies from the next result written.

STATUS (0x008)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - LAST_BANK
     - RO
     - 0
     - Bank of the last completed response
   * - 1
     - ANY_DONE
     - RO
     - 0
     - 1 once a response has completed since the core reset
   * - 15:8
     - DONE_COUNT
     - RO
     - 0
     - Completed responses modulo 256
   * - 16
     - BANK0_BUSY
     - RO
     - 0
     - Bank 0 is bound and not yet freed
   * - 17
     - BANK1_BUSY
     - RO
     - 0
     - Bank 1 is bound and not yet freed
   * - 18
     - RECEIVING
     - RO
     - 0
     - A response is open, bound or dropped
   * - 19
     - FITTING
     - RO
     - 0
     - The fit engine is working on a bank

IRQ_STATUS (0x00C)
~~~~~~~~~~~~~~~~~~

Writing 1 to a bit clears it, and writing 0 has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - DONE
     - W1C
     - 0
     - A response has completed
   * - 1
     - OVERRUN
     - W1C
     - 0
     - A response found no free bank and was dropped
   * - 2
     - NO_ALLOC
     - W1C
     - 0
     - A response started while ALLOC_CTRL.VALID was 0 and was dropped

IRQ_ENABLE (0x010)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 2:0
     - ENABLE
     - RW
     - 0
     - One enable per IRQ_STATUS bit

ALLOC_CTRL (0x014)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - VALID
     - RW
     - 0
     - The allocation is complete and may be bound
   * - 12:8
     - NUM_USERS
     - RW
     - 0
     - Number of users. A value above 18 acts as 18 and reads back as written.

A write to ALLOC_CTRL always sets VALID from bit 0. NUM_USERS takes bits 12:8 only
if VALID was 0 before the write. While VALID is 1, writes to NEXT_ALLOC and to
NUM_USERS are ignored with an OKAY response. To change the allocation you clear
VALID, write NEXT_ALLOC, and set VALID again, with NUM_USERS in the same write if
you like. A response binds the allocation at its first tone and leaves VALID at 1,
so the same allocation serves every later response until you change it.

NEXT_ALLOC[u] (0x040 + 4u)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 2:0
     - SIZE
     - RW
     - 0
     - RU size code: 0 for 26 tones, 1 for 52, 2 for 106, 3 for 242, 4 for 484,
       5 to 7 for an empty RU
   * - 8:4
     - INDEX
     - RW
     - 0
     - RU index within its size
   * - 10
     - NEG0
     - RW
     - 0
     - P-matrix code, negate symbol 0
   * - 11
     - NEG1
     - RW
     - 0
     - P-matrix code, negate symbol 1
   * - 23:16
     - BASE
     - RW
     - 0
     - First LTF buffer word of the user

Writes are ignored while ALLOC_CTRL.VALID is 1. Users must not overlap in the
buffer, which the block does not check.

BOUND_ALLOC and BOUND_USERS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

BOUND_ALLOCb[u] (0x100 + 0x80·b + 4u) has the fields of NEXT_ALLOC[u], and
BOUND_USERSb (0x148 + 0x80·b) holds in bits 4:0 the bound user count, which is
NUM_USERS limited to 18.
They are read-only with reset value 0, and they are loaded from NEXT_ALLOC and
NUM_USERS when a response binds bank b.

RESULTb[u] (0x200 + 0x100·b + 8u)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Offset
     - Content
     - Access
     - Reset
     - Description
   * - +0
     - bits 31:0 of the result
     - RO
     - none
     - Same layout as a result beat
   * - +4
     - bits 63:32 of the result
     - RO
     - none
     - Same layout as a result beat

Entry u of bank b is written when the result of user u of a response bound to
bank b is written, and at no other time. The tables keep their contents over a
core reset and are undefined after power-up.

REF[m] (0x400 + 4m)
~~~~~~~~~~~~~~~~~~~

Word m of the reference store holds the entries of grid indices 2m and 2m + 1.
Words 242 to 255 are not used by the block. The store keeps its contents over a
core reset and is undefined after power-up.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - SIGN_EVEN
     - RW
     - none
     - LTF sign of grid index 2m, 1 for -1
   * - 1
     - NULL_EVEN
     - RW
     - none
     - 1 sets the samples of grid index 2m to zero
   * - 8:2
     - CAL0_EVEN
     - RW
     - none
     - Calibration phase of antenna 0, unit 2π/128
   * - 15:9
     - CAL1_EVEN
     - RW
     - none
     - Calibration phase of antenna 1
   * - 16
     - SIGN_ODD
     - RW
     - none
     - LTF sign of grid index 2m + 1
   * - 17
     - NULL_ODD
     - RW
     - none
     - 1 sets the samples of grid index 2m + 1 to zero
   * - 24:18
     - CAL0_ODD
     - RW
     - none
     - Calibration phase of antenna 0
   * - 31:25
     - CAL1_ODD
     - RW
     - none
     - Calibration phase of antenna 1


Where requests meet
-------------------

The following table gives the outcome wherever two requests can meet on one
address or resource. Within one core cycle a register read returns the value
before any write of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The ingress and a fabric access need the reference store in one cycle
     - The ingress goes first, and the fabric access is served in the next cycle
       without an ingress read. With tones in order it waits at most two core
       cycles.
   * - A fabric write to a reference word that the ingress holds
     - The ingress uses the word it read for the rest of that pair. Its next read
       of the word returns the new value.
   * - A write to NEXT_ALLOC or NUM_USERS while VALID is 1
     - Ignored, OKAY.
   * - A write to the allocation while VALID is 0, during a response
     - Changes NEXT_ALLOC only. The bound copy of every bank is unaffected, and
       the new allocation is bound at the next first tone.
   * - A register write and the first tone of a response in the same core cycle
     - The response binds the values from before the write.
   * - A read of RESULTb[u] while bank b is bound again
     - The entry keeps the old result until the new result of user u is written.
       If that happens between your reads of the two words, they come from
       different responses, which the RESPONSE field of the upper word shows.
       STATUS names the bank and count of the last completed response.
   * - An interrupt event and a write of 1 to the same IRQ_STATUS bit in one
       cycle
     - The bit stays set.
   * - A response without users and a fitted response complete in one cycle
     - DONE_COUNT counts both, and LAST_BANK names the bank of the response
       without users.
   * - A response starts with no bank free
     - Dropped, OVERRUN is raised and its tones are accepted.
   * - A response starts with a free bank and VALID 0
     - Dropped, NO_ALLOC is raised and its tones are accepted.
   * - A response starts with no bank free and VALID 0
     - Dropped with OVERRUN only.
   * - ``res_ready`` stays low
     - The fit stops at a user boundary, the FIFO never overflows and no result
       is lost. The bank stays busy, so later responses can be dropped as
       overruns.
   * - The ingress writes and the fit reads the LTF buffers
     - They always work on different banks.
   * - Two lanes read the LTF buffers
     - They read in different slots of the four-cycle frame and never meet.
   * - An access while the bridge sees the core domain in reset, which includes
       the first cycle after ``rst_core_n`` rises
     - Two-cycle ERROR. The window is given in the specification, section
       Resets.
   * - An access that is crossing when the core reset begins
     - ERROR, and the access may or may not have taken effect. If the reset is
       too short for the bridge to see, the access completes after the reset
       with its held values and gets OKAY.
   * - An access that is crossing when the fabric reset begins
     - The master sees no response. The core domain performs the access with the
       held values or not at all, and never with a torn word.
   * - An access in the first cycle after ``rst_fab_n`` rises
     - Taken, with ``fab_hreadyout`` high in its address phase. Its data phase
       waits for the guard and the acknowledge low (specification, section
       Resets) and then completes normally.
   * - An access offered while ``rst_fab_n`` is low
     - Not taken. ``fab_hreadyout`` stays 1.
   * - A tone offered during the core reset or before ``tone_ready`` rises
     - Not taken.
   * - An unsupported HSIZE or an unaligned address
     - Two-cycle ERROR, no effect.
   * - A write to a read-only register or to an unmapped address
     - Ignored, OKAY. An unmapped address reads 0.


Integration notes
-----------------

The port delays in the table of ports are counted from the mean clock arrival at
this block's registers, not from the clock at the port. The FFT and the
demodulator are balanced to this block's core insertion delay (at most 2.7 ns at
the slow corner), so their registers are clocked together with this block's, and
a delay they measure from their own registers is a delay from that mean arrival.
The constraints take the port delays against the ideal clock before the tree is
built and against the mean arrival at every corner after it (``at_mean_arrival``).
The fabric's registers are taken to be clocked at the mean arrival of ``clk_fab``
at the bridge in the same way.

``clk_core`` comes from the baseband divider and enters at the southwest corner as
the divided clock itself. ``rst_fab_n`` must be the fabric's HRESETn, released
synchronously with ``clk_fab``. ``rst_core_n`` may be asserted and released at any
time. The block's supply pins are TopMetal1 straps, and TopMetal2 is left free for
the chip.

The hand-off views (``make views``) give an SDC of each mode at each corner, in
which the port delays above are resolved to numbers against that corner's
measured arrival, and a Liberty model of the ``func`` mode at each corner. There
is no model of the ``shift`` mode. The models come from OpenROAD's
``write_timing_model``, which leaves out the 5% OCV derate. Their setup and hold
are therefore optimistic by 5% of the data and clock paths behind them, up to
0.26 ns for setup and 0.20 ns for hold at the slow corner on run f5's database,
and you must add that margin where you time the block by its model. Their
clock-to-output is one nominal figure, 15 to 49 ps later than the block's own
nominal arrival on the same database, so your own cell derate must apply to
those arcs.

On run f5 the core clock reaches the registers 2.102 to 2.872 ns after the
``clk_core`` port at the slow corner in the model's clock tree, and the own clock
report reads an insertion delay of 2.822 ns with 0.627 ns of skew at the slow
corner, 1.964 and 0.506 ns at typical and 1.465 and 0.429 ns at fast. These miss
the 2.7 ns and 0.6 ns limits at the slow corner and are not signed off.
