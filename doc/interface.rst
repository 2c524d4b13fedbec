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
     - input 3.0 ns (``func``), 8.0 ns (``shift``)
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - Scan chain outputs
     - output 3.0 ns (``func``), 8.0 ns (``shift``)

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
  a tone between RUs, or a tone of an RU that no user has) is not written, is not
  held and forms no coarse product, but it counts for framing like any other
  tone.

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
     - A bank is queued or being fitted, also while its fit waits for FIFO room

The fields of one read do not always describe one moment. At a bind RECEIVING
rises a core cycle before BANKb_BUSY, and at a completion FITTING can fall a core
cycle before BANKb_BUSY falls and DONE_COUNT counts.

The framing effects of a tone show in STATUS and IRQ_STATUS at the rising edge of
``clk_core`` that the table gives, counted from the edge that transfers the tone.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Tone
     - Effect
     - Edge
   * - First tone, or last tone of a response
     - RECEIVING rises or falls
     - 1
   * - First tone of a bound response
     - BANKb_BUSY rises
     - 2
   * - First tone of a dropped response
     - OVERRUN or NO_ALLOC is set
     - 2
   * - Last tone of a response without users
     - BANKb_BUSY falls, DONE is set, DONE_COUNT counts and LAST_BANK names the
       bank
     - 2
   * - Last tone of a response with users
     - FITTING rises, unless another bank is queued or being fitted
     - 13 (14 when a response without users ends 11 edges later)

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

The hand-off views and every figure in this section come from run f10, a ``make
grt`` followed by ``make signoff`` from a clean checkout of flow commit cbebf4c
with RTL 066fa75. That run does not sign the block off. Its open items are listed
at the end of the section.

Clocks
~~~~~~

``clk_core`` comes from the baseband divider and enters as the divided clock
itself on the west edge, 58.38 µm north of the southwest corner, on Metal3. It
drives one ``sg13g2_buf_16`` at the root of the clock trunk, and its pin
capacitance is 18.5 fF in the slow model of run f10. ``clk_fab`` enters on the
north edge, 801.12 µm east of the northwest corner, on Metal2, with a pin
capacitance of 40.9 fF.

The table gives the core clock of run f10 on its extracted routes, with sign-off's
wire scale at each corner and without the OCV derate (``make clock-report``). The
insertion delay is the latest arrival after the ``clk_core`` pin at any of the
11,204 sinks, which are the flip-flop and SRAM clock pins, and the skew is the
spread from the earliest to the latest sink. The mean arrivals are those that
sign-off reports and that the port budgets count from, and the port register
spread is the largest distance of a port register's clock from that mean. Every
figure was taken with an ``sg13g2_buf_4`` driving the clock pin, as the
constraints assume.

.. list-table::
   :header-rows: 1
   :widths: 10 15 13 10 15 17 20

   * - Corner
     - Insertion delay (ns)
     - Earliest sink (ns)
     - Skew (ns)
     - Mean arrival, ``clk_core`` (ns)
     - Port register spread, ``clk_core`` (ns)
     - Mean arrival, ``clk_fab`` (ns)
   * - Slow
     - 2.482
     - 1.995
     - 0.487
     - 2.244
     - 0.136
     - 0.556
   * - Typical
     - 1.603
     - 1.309
     - 0.294
     - 1.465
     - 0.110
     - 0.351
   * - Fast
     - 1.133
     - 0.929
     - 0.204
     - 1.024
     - 0.095
     - 0.239

Insertion delay and skew are within the specification's 2.7 ns and 0.6 ns at
every corner. At the slow and typical corners the latest sink is
``registers.result_bank_table[0].result_entry[10].entry[41]`` and the earliest is
``ingress.previous_index[7]``.

The FFT and the demodulator must be balanced so that their registers at these
ports see ``clk_core`` at this block's mean arrival, which in run f10 is 2.244 ns
after the ``clk_core`` pin at the slow corner, 1.465 ns at typical and 1.024 ns at
fast. A neighbour whose registers are clocked earlier or later than that loses
the difference from its setup budget or from its hold margin. The fabric's
registers are taken to be clocked at the mean arrival of ``clk_fab`` at the bridge
in the same way, 0.556 ns after the ``clk_fab`` pin at the slow corner, and the
bridge's port registers lie within 5 ps of it. The clock report does not cover
``clk_fab``. Its tree in the Liberty model of run f10 reaches the registers 0.454
to 0.488 ns after the pin at the slow corner, without the pin's driving cell.

Port timing
~~~~~~~~~~~

The port delays in the table of ports are counted from the mean clock arrival at
this block's registers, not from the clock at the port. Because the FFT and the
demodulator are balanced to that arrival, a delay that they measure from their
own registers is a delay from the mean arrival. The constraints take the port
delays against the ideal clock before the tree is built and against the mean
arrival at every corner after it (``at_mean_arrival``).

The hand-off views (``make views``) give an SDC of each mode at each corner, in
which the port delays are resolved to numbers against that corner's measured
arrival. A maximum input delay is the external delay plus the late mean arrival,
which is the mean with the 5% late derate, and a maximum output delay is the
external delay less the late mean arrival. Every minimum delay takes the external
path as zero, so a minimum input delay is the early mean arrival and a minimum
output delay is its negative. Both modes drive every input with an
``sg13g2_buf_4`` and load every output with 10 fF. The resolved delays of run f10
are as follows, in ns.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Ports
     - Delay
     - External
     - Slow
     - Typical
     - Fast
   * - ``tone_valid``, ``tone_data``, ``tone_tag``
     - input, max
     - 3.0
     - 5.3562
     - 4.5378
     - 4.0756
   * - ``tone_ready``
     - output, max
     - 3.0
     - 0.6438
     - 1.4622
     - 1.9244
   * - ``res_ready``
     - input, max
     - 3.4
     - 5.7562
     - 4.9378
     - 4.4756
   * - ``res_valid``, ``res_data``
     - output, max
     - 3.4
     - 1.0438
     - 1.8622
     - 2.3244
   * - Fabric inputs and ``rst_fab_n``
     - input, max
     - 5.0
     - 5.5834
     - 5.3689
     - 5.2512
   * - Fabric outputs
     - output, max
     - 5.0
     - 4.4166
     - 4.6311
     - 4.7488
   * - ``rst_core_n``
     - input, max
     - 0
     - 2.3562
     - 1.5378
     - 1.0756
   * - ``scan_in`` in ``func``
     - input, max
     - 3.0
     - 5.3562
     - 4.5378
     - 4.0756
   * - ``scan_out`` in ``func``
     - output, max
     - 3.0
     - 0.6438
     - 1.4622
     - 1.9244
   * - ``scan_in`` and ``scan_en`` in ``shift``
     - input, max
     - 8.0
     - 10.3562
     - 9.5378
     - 9.0756
   * - ``scan_out`` in ``shift``
     - output, max
     - 8.0
     - 5.6438
     - 6.4622
     - 6.9244
   * - Every ``clk_core`` input
     - input, min
     - 0
     - 2.1318
     - 1.3913
     - 0.9732
   * - Every ``clk_fab`` input
     - input, min
     - 0
     - 0.5278
     - 0.3337
     - 0.2272

In the ``shift`` mode the other ports keep their ``func`` delays against the 40 ns
period, and the reset ports are held inactive. ``rst_core_n`` is bounded by a
maximum delay of 7.518 ns without clock latency and has no hold check, since it
reaches only the reset synchronizer. The 8.0 ns on the scan ports is the tester's
skew allowance, a fifth of the shift period.

In run f10 every port meets its budget. The table gives the worst slack of the
paths that start or end at each group, taken from the sign-off run's worst path
to each endpoint, in the ``func`` mode unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``tone_valid``, ``tone_data``, ``tone_tag``
     - 2.479
     - 0.252
   * - ``tone_ready``
     - 3.568
     - 0.192
   * - ``res_ready``
     - 0.362
     - 0.203
   * - ``res_valid``, ``res_data``
     - 2.482
     - 0.233
   * - Fabric inputs
     - 2.635
     - 0.122
   * - ``rst_fab_n``, recovery and removal
     - 3.012
     - 0.110
   * - Fabric outputs
     - 3.937
     - 0.141
   * - ``rst_core_n``, recovery
     - 4.574
     - not checked
   * - ``scan_in`` in ``func``
     - 1.238
     - 0.127
   * - ``scan_out`` in ``func``
     - 2.242
     - 0.309
   * - ``scan_in`` in ``shift``
     - 28.949
     - 0.127
   * - ``scan_out`` in ``shift``
     - 29.724
     - 0.309

Pins
~~~~

Every signal pin is a 0.20 by 0.72 µm rectangle on the die edge, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. The die is
2,736.72 by 1,368.36 µm. The pin placer set the pins within their edge regions
after global placement, following the placed logic, so the bits of most buses are
not in index order. Your abutting neighbour must take every position from the LEF
of the hand-off views. The table gives pin centres of run f10 in µm, counted
northward from the southwest corner on the west and east edges and eastward from
the west edge on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 30 10

   * - Edge
     - Ports
     - Layer
     - Position (µm)
     - Pins
   * - West
     - ``clk_core``
     - Metal3
     - 58.38
     - 1
   * - West
     - ``rst_core_n``
     - Metal3
     - 59.22
     - 1
   * - West
     - ``tone_data[47:24]`` (antenna 1)
     - Metal3
     - 150.78 to 170.10
     - 24
   * - West
     - ``tone_ready``, ``tone_valid``
     - Metal3
     - 1,000.02 and 1,000.86
     - 2
   * - West
     - ``tone_tag``
     - Metal3
     - 1,066.38 to 1,209.18
     - 12
   * - West
     - ``tone_data[23:0]`` (antenna 0)
     - Metal3
     - 1,140.30 to 1,217.58
     - 24
   * - East
     - ``res_data``
     - Metal3
     - 486.78 to 759.78
     - 64
   * - East
     - ``res_ready``, ``res_valid``
     - Metal3
     - 702.66 and 703.50
     - 2
   * - North
     - ``fab_hwdata``
     - Metal2
     - 388.32 to 794.40
     - 32
   * - North
     - ``fab_hrdata``
     - Metal2
     - 509.28 to 707.04
     - 32
   * - North
     - ``fab_haddr``
     - Metal2
     - 564.00 to 699.36
     - 12
   * - North
     - ``fab_hwrite``, ``rst_fab_n``, ``fab_hready``, ``fab_hsel``,
       ``fab_htrans[1]``, ``fab_hreadyout``, ``fab_hresp``, ``fab_hsize``,
       ``fab_irq``
     - Metal2
     - 633.12 to 700.32
     - 11
   * - North
     - ``clk_fab``
     - Metal2
     - 801.12
     - 1
   * - North
     - ``fab_htrans[0]``
     - Metal2
     - 1,231.20
     - 1
   * - South
     - ``scan_en``, then ``scan_in[0]`` to ``scan_in[7]`` in index order
     - Metal2
     - 60.00, then 60.96 to 67.68
     - 9
   * - South
     - ``scan_out[0]`` to ``scan_out[7]`` in index order
     - Metal2
     - 444.00 to 450.72
     - 8
   * - South
     - ``scan_mode``
     - Metal2
     - 636.00
     - 1

The block does not read ``fab_htrans[0]``, because it serves SEQ like NONSEQ.
``res_data[53]``, the top bit of LEVEL_N, is driven by a tie cell and is always
0, because the level exponent never exceeds 24. It has no timing arc in the
Liberty models. Every other output is driven by its own ``sg13g2_buf_1``.

Power
~~~~~

The block has one supply pair. VDD and VSS are each 36 vertical straps on
TopMetal1, 4.0 µm wide, running the full die height from 0 to 1,368.36 µm at a
pitch of 75.24 µm. The VSS straps have their west edges at x = 28.08 + 75.24·k µm
and the VDD straps at x = 65.70 + 75.24·k µm, for k = 0 to 35. The SRAMs' array
and periphery supplies join VDD inside the block. Nothing of the block is drawn on
TopVia2 or TopMetal2, which are left to the chip's power distribution.

Your TopMetal2 straps must cross the block and land with TopVia2 on every one of
the 72 straps, anywhere along their length. The block's drop was measured with
each strap held at the supply over its whole length, so the drop along TopMetal1
between your TopMetal2 crossings, and the drop in your own grid, belong to the
chip's share of the budget.

The specification allows a static drop of 3% per rail, 36 mV at 1.20 V, shared
between the block and the chip because their drops add. The static analysis of
run f10 ran at the typical corner with the power of the workload bench run,
64.05 mW in all and 4.18 mW of it in the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Rail
     - Worst drop
     - Share of 1.20 V
     - Left to the chip grid
   * - VDD
     - 0.99 mV
     - 0.082%
     - 35.01 mV, 2.918%
   * - VSS
     - 1.11 mV
     - 0.093%
     - 34.89 mV, 2.907%

The activity comes from a bench run without cell delays, so glitch power is left
out. The SRAMs are the kit's abstracts in this analysis, and the drop inside them
is not included, so both drops are estimates.

Routing blockages and free layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF of the hand-off views obstructs Metal1 to TopMetal1 over the whole die.
Inside the block, signals are routed on Metal2 to TopMetal1, and clock nets that
feed other clock buffers on Metal4 to TopMetal1. Run f10 carries 21,678 µm of
signal and clock wire on TopMetal1 between the supply straps, so TopMetal1 is not
free over the block either. TopMetal2 is the only layer that you may use over the
block, and TopVia2 may land only on the VDD and VSS straps. Your wires reach the
signal pins at the die edge on the pin's own layer. The LEF carries no antenna
figures for the pins, so your antenna check cannot count this block's gates on
your wires.

Resets
~~~~~~

The two resets are independent, and they may be asserted and released in any
order, at power-up as at any other time. ``rst_fab_n`` must be the fabric's
HRESETn, released synchronously with ``clk_fab``. ``rst_core_n`` may be asserted
and released at any time, but ``clk_core`` must run while it is low, because the
SRAM enables clear at the first rising edge of ``clk_core`` after the reset
asserts. The result tables, the reference store
and the LTF buffers are undefined after power-up and neither reset clears them,
so firmware must write the reference store after power-up and the allocation
after every core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What it resets, and what the ports show
     - What goes on unaffected
   * - ``rst_core_n``
     - Every core register, so both banks are freed, the allocation and status
       are cleared and the FIFO is emptied. ``tone_ready`` and ``res_valid`` are
       0, and the bridge answers every access with a two-cycle ERROR while it sees
       the core in reset.
     - The fabric bridge and the contents of the SRAMs and result tables.
   * - ``rst_fab_n``
     - The bridge's state machines, request, synchronizers and output registers.
       ``fab_hreadyout`` is 1, ``fab_hresp`` is OKAY, ``fab_irq`` is 0 and no
       transfer is taken.
     - Every core function, the tone and result ports included. An access that
       the core domain has taken completes with its held values or not at all,
       never with a torn word.

After a core reset the ingress waits for tone -244 of symbol 0, and after either
reset the bridge holds new accesses for a guard time. The cycle counts of both
releases and of the guard are in *ULSYNC specification*, section Resets. In run f10
the bench runs ``core_reset`` and ``fab_reset`` pass on the RTL and on the
synthesized and final netlists, the four-state simulation finds no control output
unknown in or after reset, and the sign-off run meets ``rst_fab_n``'s recovery and
removal and ``rst_core_n``'s bound, as the port timing tables show. In the
``shift`` mode the tester holds both resets high, and ``scan_mode`` bypasses the
core reset synchronizer.

Scan
~~~~

All 11,306 flip-flops of run f10 are scan flip-flops on eight chains. The chains
were stitched in placement order after global placement and are balanced to
within one register. No chain ends on a synchronizer first stage, and each
``scan_out`` port is driven by the last register of its chain through the port's
output buffer.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Chain
     - Ports
     - Registers
     - Clock domains from ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,414
     - 111 on ``clk_fab``, the lockup latch, then 1,303 on ``clk_core``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,414
     - ``clk_core``
   * - 2 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,413 each
     - ``clk_core``

The lockup latch (``scan_lockup_0``, an ``sg13g2_dllrq_1``) stands in chain 0
between the last fabric register (``bridge.fabric_guard_count[2]``) and the first
core register (``ingress.lookup_data[26]``). It is open while ``clk_fab`` is low
and its reset is tied inactive, so it holds the fabric register's bit through the
next rising edge and adds no shift cycle.

To shift, you set ``scan_mode`` and ``scan_en`` to 1, hold both resets high and
pulse ``clk_core`` and ``clk_fab`` together, in phase, at 25 MHz. Every clock gate
is then open and every SRAM enable is held low. A load or an unload takes 1,414
shift cycles. In run f10 sign-off meets shift setup by 18.30 ns at the slow corner,
on the path from the lockup latch into chain 0's core part, and shift hold by
0.017 ns at the fast corner. The latch's own input meets hold by 0.136 ns at the
fast corner.

The shift simulation of run f10 ran the final netlist in Icarus, with cell outputs
delayed by 0.1 ns and without specify blocks. It shifted 1,926 cycles on both
clocks, and every ``scan_out`` matched its ``scan_in`` delayed by the chain's
length over 512 checked bits.

Sign-off times the two clock pins as in phase, with the 0.05 ns hold
uncertainty, so you must deliver them to the block with no skew beyond that. No
larger skew between the pins was analyzed. The capture cycle, the change of
``scan_en`` between shift and capture, test patterns and fault coverage were not
analyzed or measured.

SRAM test pins
~~~~~~~~~~~~~~

The eight LTF buffers (RM_IHPSG13_1P_256x48_c2_bm_bist) and the reference store
(RM_IHPSG13_1P_256x32_c2_bm_bist) have their test pins tied off by tie cells
inside the block's wrappers, and none of them reaches a port. The BIST inputs are
inactive, so the functional port is always in use.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - SRAM pins
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
   * - ``A_BM``
     - all ones, so every bit of a word is written
   * - ``A_DLY``
     - 1
   * - ``A_MEN``
     - the functional enable, forced to 0 while ``scan_mode`` is 1

The block has no memory BIST, and scan does not reach the arrays. You can test the
reference store through REF[m] from the fabric port. The LTF buffers can be
reached only through tone traffic and the results that it gives.

Timing models
~~~~~~~~~~~~~

The hand-off views contain a Liberty model of the ``func`` mode at each corner,
and there is no model of the ``shift`` mode. The models come from OpenROAD's
``write_timing_model``, which leaves out the 5% OCV derate, and they are written
without the ports' driving cells, because the instantiating level drives the ports
itself. ``make check-views`` compares each model with the block's own timing at
its corner, at the SDC's load of 10 fF, with and without the derate.

At every corner of run f10 the models' setup, hold and clock-tree figures equal
the block's own nominal timing to within 0.1 ps, and their clock-to-output reads
later than the block's own nominal arrival. The first table gives that difference
in ps, the largest of each port group in the comparison's report. Each
model's clock-to-output is one nominal figure, so your own cell derate must apply
to those arcs. The clock-tree arcs of ``clk_core`` lie about 54 ps below the clock
report at the slow corner, 32 ps at typical and 18 ps at fast, because they
leave out the driving cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outputs
     - Slow
     - Typical
     - Fast
   * - ``tone_ready``
     - 38.9
     - 25.3
     - 16.8
   * - ``res_valid``, ``res_data``
     - 37.5 to 47.0
     - 24.7 to 30.1
     - 16.4 to 19.4
   * - Fabric outputs
     - 36.3 to 40.5
     - 24.0 to 26.4
     - 16.0 to 17.3
   * - ``scan_out``
     - 38.2
     - 25.1
     - 16.5

Against the block's derated timing the models are optimistic. The second table
gives, for each group of ports and each corner of run f10, the model's worst figure
and the largest difference of the group, which is the model's figure less the
block's own derated figure, in ns. The block's own derated figure is therefore the
model's figure less this difference, and you must allow for it where you time the
block by its model. At the slow corner that is up to 0.246 ns of setup
(``res_ready``) and up to 0.158 ns of hold (``tone_valid``), and at the fast corner
up to 0.102 ns of setup and 0.070 ns of hold.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 10 10 10 10 10

   * - Ports
     - Figure
     - Slow, model
     - Slow, less own
     - Typical, model
     - Typical, less own
     - Fast, model
     - Fast, less own
   * - ``tone_valid``, ``tone_data``, ``tone_tag``
     - Setup
     - -0.6673
     - -0.1586
     - -0.5314
     - -0.1014
     - -0.4380
     - -0.0699
   * - ``tone_valid``, ``tone_data``, ``tone_tag``
     - Hold
     - 1.2028
     - -0.1576
     - 0.8178
     - -0.1008
     - 0.5954
     - -0.0697
   * - ``tone_ready``
     - Clock-to-output, late
     - 2.9250
     - -0.1079
     - 1.8733
     - -0.0696
     - 1.2892
     - -0.0482
   * - ``tone_ready``
     - Clock-to-output, early
     - 2.8850
     - +0.1832
     - 1.8467
     - +0.1177
     - 1.2759
     - +0.0804
   * - ``res_ready``
     - Setup
     - 0.9535
     - -0.2462
     - 0.4646
     - -0.1536
     - 0.1927
     - -0.1021
   * - ``res_ready``
     - Hold
     - 1.2595
     - -0.1423
     - 0.8640
     - -0.0917
     - 0.6447
     - -0.0634
   * - ``res_valid``, ``res_data``
     - Clock-to-output, late
     - 3.5818
     - -0.1342
     - 2.2575
     - -0.0837
     - 1.5123
     - -0.0567
   * - ``res_valid``, ``res_data``
     - Clock-to-output, early
     - 3.0005
     - +0.2197
     - 1.9175
     - +0.1392
     - 1.3198
     - +0.0928
   * - Fabric inputs
     - Setup
     - 1.4523
     - -0.1003
     - 0.8567
     - -0.0619
     - 0.5278
     - -0.0404
   * - Fabric inputs
     - Hold
     - -0.0097
     - -0.0625
     - 0.0083
     - -0.0389
     - 0.0157
     - -0.0260
   * - ``rst_fab_n``
     - Setup
     - 1.0779
     - -0.0826
     - 0.6362
     - -0.0518
     - 0.3787
     - -0.0339
   * - ``rst_fab_n``
     - Hold
     - -0.0213
     - -0.0349
     - 0.0146
     - -0.0224
     - 0.0307
     - -0.0154
   * - Fabric outputs
     - Clock-to-output, late
     - 1.2192
     - -0.0296
     - 0.7679
     - -0.0176
     - 0.5190
     - -0.0110
   * - Fabric outputs
     - Clock-to-output, early
     - 0.9822
     - +0.0965
     - 0.6229
     - +0.0618
     - 0.4248
     - +0.0413
   * - ``rst_core_n``
     - Setup
     - -1.5437
     - -0.1174
     - -1.0535
     - -0.0766
     - -0.7773
     - -0.0539
   * - ``scan_in``
     - Setup
     - 0.4108
     - -0.1535
     - 0.2251
     - -0.0983
     - 0.1271
     - -0.0692
   * - ``scan_in``
     - Hold
     - 1.4025
     - -0.1535
     - 0.9736
     - -0.0983
     - 0.7154
     - -0.0692
   * - ``scan_out``
     - Clock-to-output, late
     - 4.1844
     - -0.1731
     - 2.7154
     - -0.1129
     - 1.8699
     - -0.0782
   * - ``scan_out``
     - Clock-to-output, early
     - 3.2443
     - +0.2428
     - 2.0442
     - +0.1581
     - 1.3971
     - +0.1084
   * - ``clk_core``
     - Clock tree, latest
     - 2.4285
     - -0.1214
     - 1.5714
     - -0.0786
     - 1.1146
     - -0.0557
   * - ``clk_core``
     - Clock tree, earliest
     - 1.9418
     - +0.0979
     - 1.2778
     - +0.0654
     - 0.9107
     - +0.0462
   * - ``clk_fab``
     - Clock tree, latest
     - 0.4884
     - -0.0244
     - 0.3204
     - -0.0160
     - 0.2224
     - -0.0111
   * - ``clk_fab``
     - Clock tree, earliest
     - 0.4543
     - +0.0240
     - 0.2924
     - +0.0156
     - 0.2047
     - +0.0107

The model also keeps a hold check of ``scan_in[0]`` against ``clk_fab``, whose
path the ``func`` constraints bound for setup and exempt from hold as a crossing.

Open sign-off items
~~~~~~~~~~~~~~~~~~~

The sign-off command ends run f10 with ``SIGNOFF FAIL`` and 25 checks passing.
Its electrical check failed only on a listed open item that had no miss left, and
that entry has been removed. The following items remain open.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Item
     - Figure
     - What it means for you
   * - Setup (``ulsync:slack``)
     - Run f10 misses setup in ``func`` at the slow corner by 0.337 ns on 5 of
       23,227 endpoints, 0.588 ns in all, from ``fit.angle_unit.exponent[2]`` to
       ``fit.angle_unit.x[15]``. Setup is met by 1.754 ns at typical and by
       2.535 ns at fast, and hold is met in both modes at every corner by
       0.017 ns or more.
     - The block does not yet run at 133 MHz at the slow corner. No port path
       fails.
   * - Antennas (``ulsync:antenna``)
     - In run f10, 103 nets break the antenna ratio after detailed routing, up
       to 432.47 against 200 on Metal3 at the input of ``place21878``, a
       placement buffer.
     - The GDS carries these violations.
   * - Clock slew (``ulsync:clocks``)
     - In run f10, six register clock pins exceed 150 ps of slew at the typical
       corner in both modes, up to 231.69 ps at ``fit.angle_unit.y[7]``.
     - Inside the block only.
   * - Slack correlation (``slack_correlation``)
     - In run f10, global-route slack differs from sign-off by 769 ps at worst
       and 439 ps at the 95th percentile, against 200 ps, with a mean of
       175 ps.
     - The flow's estimates only.
   * - Second fit pass (``pass2_gain``)
     - Not a figure of run f10. In the reference model's channel study, pass 2
       is better than pass 1 in 0 of 33 timing cells and worse in 6, and better
       in 2 of 33 CFO cells.
     - The results follow the specification bit for bit, but the second pass
       does not refine them measurably, as *ULSYNC specification*, section
       Pass 2 against pass 1, explains.

Run f10 meets the flow's other correlation targets. The wire capacitance
estimated before routing lies within 3.4% of extraction on every layer from
Metal2 to TopMetal1, and the 95th-percentile slack loss to sign-off is 443 ps at
placement, 295 ps after the clock tree and 184 ps at global route, against stage
margins of 0.45, 0.35 and 0.20 ns.

Run f10 did not measure the following:

* the timing of the block together with the FFT, the demodulator and the fabric
  at the chip level,
* the static drop with the chip's TopMetal2 grid in place, the dynamic drop,
  electromigration and the drop inside the SRAMs,
* scan capture, test patterns and fault coverage, and any skew between the two
  clock pins in the ``shift`` mode,
* the kit's extra DRC rules and density, and DRC and LVS inside the SRAMs, which
  are the kit's black boxes.
