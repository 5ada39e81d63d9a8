Ellijay-DMAP interface
======================

This is what is seen at the ports and registers of ``dmap``, and the outcome
wherever two requests can meet. It is written to verify from. The function
itself is in the Ellijay-DMAP specification.

Ports
-----

=====================  ===  =====  ======  =======================================
port                   dir  width  edge    function
=====================  ===  =====  ======  =======================================
``clk``                in   1      north   core clock, 136 MHz
``rst_n``              in   1      south   core reset, active low
``sym_tvalid``         in   1      west    symbol beat valid
``sym_tdata``          in   16     west    Q in [15:8], I in [7:0], two's complement
``llr_tvalid``         out  1      notch   LLR beat valid
``llr_tdata``          out  24     notch   LLR[b] in [6b+5:6b], b = label bit
``ring_clk``           in   1      south   register ring clock, 25 MHz
``ring_rst_n``         in   1      south   ring reset, active low
``ring_in_valid``      in   1      south   ring byte valid, from the previous node
``ring_in_data``       in   8      south   ring byte
``ring_out_valid``     out  1      south   ring byte valid, to the next node
``ring_out_data``      out  8      south   ring byte
``scan_en``            in   1      south   scan shift enable
``scan_mode``          in   1      south   test mode
``scan_in``            in   8      south   chains 0 to 6 on ``clk``, 7 on ``ring_clk``
``scan_out``           out  8      south   chain outputs
=====================  ===  =====  ======  =======================================

``sym_`` inputs are timed 3.3 ns and ``llr_`` outputs 2.6 ns against ``clk``.
Every south-edge port is timed 20 ns against ``ring_clk``, and every port 20 ns
in scan shift. ``llr_tvalid`` and ``llr_tdata`` come straight from the LLR
register.

Streams
-------

Both streams are valid-only: there is no ready, and a beat is transferred in
every cycle in which valid is high at the clock edge.

- Symbol beats must be at least two cycles apart. Every beat is counted at
  the input, in ``CNT_IN`` when accepted or in ``CNT_DROP`` when dropped.
- A beat is dropped at the input when it follows the previous accepted beat
  after one cycle, while the core is not configured, and during a fill. A
  symbol that an init request flushes later is counted in ``CNT_DROP`` as
  well, so ``CNT_IN + CNT_DROP`` exceeds the beats sent by the number
  flushed.
- While ``rst_n`` is low, beats are ignored and not counted.
- ``llr_tdata`` holds the last beat's value between beats, and is zero after
  the core reset until the first beat.
- Each accepted symbol gives exactly one LLR beat, in order, unless it is
  flushed. The last symbol of a burst gives its beat only after the next
  symbol is decided.
- The latency from the input register to the LLR register is fixed at full
  rate and must be at most 24 cycles.

Register ring
-------------

The ring is byte-wide and runs on ``ring_clk``. The node forwards every byte
it receives one cycle later, changed as described below. A packet is three
bytes on three consecutive cycles with ``ring_in_valid`` high; a cycle with
valid low ends a packet. A fourth byte in a row starts the next packet.

====  ===================================================================
byte  content
====  ===================================================================
0     header: bit 7 write, bit 6 done, bits 5:0 hop count
1     register address
2     write data, or read data on the way back
====  ===================================================================

- A header with done clear and hop count 0 addresses this node. The node
  forwards it with done set, executes the access when byte 2 arrives, and for
  a read replaces byte 2 with the register value.
- A header with done clear and a nonzero hop count is forwarded with the hop
  count less one, and the packet is not executed.
- A packet with done set is forwarded unchanged.
- ``ring_out_data`` is zero in every cycle in which ``ring_out_valid`` is low.
- A packet cut short by a gap is forwarded as far as it came and not
  executed.
- While ``ring_rst_n`` is low, and on the first two ring edges after it rises,
  ``ring_out_valid`` is low and input bytes are ignored.

Registers
~~~~~~~~~

Addresses not listed read 0 and ignore writes. Bits that a register does not
define read 0 and ignore writes, and CONTROL reads 0. Multi-byte fields are
little-endian. Reset values apply at ``ring_rst_n``.

=======  ===============  ====  =======  ===========================================
address  name             acc   reset    function
=======  ===============  ====  =======  ===========================================
0x00     ID               RO    0x4D     block identifier
0x01     CONTROL          WO    0        bit 0 APPLY, 1 INIT, 2 SNAPSHOT, 3 TABLE_READ
0x02     STATUS           RO    -        bit 0 apply busy, 1 init busy, 2 snapshot
                                         busy, 3 table read busy, 4 core configured;
                                         bit 0 also during the ring's own apply;
                                         bit 1 also while any fill is pending or
                                         running
0x03     SHIFT            RW    4        bits 2:0, a write of 0 or 1 stores 2
0x04     THRESHOLD_LO     RW    0x7A     THRESHOLD[7:0]
0x05     THRESHOLD_HI     RW    0x03     bits 3:0 THRESHOLD[11:8]
0x06     SCALE            RW    0x40     LLR scale factor
0x08     MAG_INNER        RW    1588     13 bits, two bytes, six fraction bits
0x0A     MAG_OUTER45      RW    4525     13 bits, two bytes
0x0C     MAG_OUTER15_I    RW    6182     13 bits, two bytes
0x0E     MAG_OUTER15_Q    RW    1656     13 bits, two bytes
0x10     TABLE_CONTEXT    RW    0        context of the table read-back
0x11     TABLE_POINT      RW    0        bits 3:0, point of the table read-back
0x14     TABLE_DATA       RO    0        32 bits: I in 13:0, Q in 27:14, 31:28 zero
0x20     CNT_IN           RO    0        32 bits, accepted symbols, from the snapshot
0x24     CNT_OUT          RO    0        32 bits, LLR beats, from the snapshot
0x28     CNT_DROP         RO    0        32 bits, dropped beats, from the snapshot
=======  ===============  ====  =======  ===========================================

The reset values describe an outer radius of 100 and an inner radius of 35.1
(gamma 2.85), with the threshold halfway between them in gain-scaled units
(890).

The setting registers (SHIFT to MAG_OUTER15_Q) take effect only through an
apply. The counters are 32 bits wide, wrap, and are cleared by the core reset.

Requests
~~~~~~~~

A write of 1 to a CONTROL bit makes a request; writing 0 does nothing. A
request made while the same kind is busy is remembered once and carried out
after the current one.

- APPLY copies the setting registers to the core at a slot boundary. It is
  busy from the write until the core's acknowledge has returned to the ring.
- INIT starts a fill. It is busy from the write until the fill has ended and
  the core's init-busy level has reached the ring. An INIT written while init
  is busy gets a fill that starts after the write, either a restart of the
  running fill or a fill of its own after it.
- SNAPSHOT copies the three counters, taken in one core cycle, into CNT_IN,
  CNT_OUT and CNT_DROP.
- TABLE_READ reads the point TABLE_POINT of context TABLE_CONTEXT into
  TABLE_DATA. The core serves it in a write cycle in which no write-back and
  no fill write is due, so under continuous full-rate traffic it waits for a
  gap. It takes TABLE_CONTEXT and TABLE_POINT when it starts, at the CONTROL
  write unless another read is still being served.

The read registers CNT_* and TABLE_DATA change only when their request ends.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - lookup of an entry with a pending write-back of that entry
     - the lookup sees the written value: the bypass supplies it in the slot
       after, the SRAM later
   * - lookup and write-back
     - read in the first cycle of a slot, write in the second, never together
   * - table read-back and traffic
     - served only in a free write cycle
   * - init request and traffic
     - symbols from the input register through the context unit are dropped,
       the pending write-back and bypass are cancelled. An init acts in one
       core cycle. The beat taken at its start is dropped at the input, and the
       lookup and write-back due at its end are cancelled.
   * - apply, or an INIT with no other INIT outstanding, during a fill
     - the fill restarts at context 0
   * - an INIT while another is outstanding
     - a fill of its own after that one
   * - apply and a symbol in flight
     - each symbol takes the old or the new value of each setting, read at its
       own stage
   * - apply in a gap, last symbol held
     - held symbol: old threshold, new shift and new scale; later symbols: all
       new
   * - snapshot and counting
     - all three counters from one core cycle
   * - two requests of the same kind
     - the second runs after the first
   * - requests of different kinds
     - independent, in any order

Resets
------

========================  =========  ==========================================
reset                     minimum    effect
========================  =========  ==========================================
``rst_n`` alone           160 ns     core cleared, counters zero, not
                                     configured; the ring re-applies its
                                     registers by itself, and a fill follows
``ring_rst_n`` alone      160 ns     ring registers to reset values, requests
                                     dropped; the core keeps running on the
                                     last applied settings and table
both                      160 ns     as above, in either release order
========================  =========  ==========================================

160 ns is four ring clock cycles. It lets a copy that is already in the core's
synchronizer finish from the holding registers, and lets every handshake
return to idle before the ring leaves reset.

- The ring re-applies whenever it sees the core not configured and no apply is
  outstanding, so the block starts by itself in either release order.
- A core reset during a snapshot or table read makes the core acknowledge
  again after the reset, and the ring copies only on an acknowledge, so the
  result is never torn.
- An INIT outstanding at a core reset is served by the fill that follows it.
- No port accepts a transfer while the logic behind it is in reset. A reset
  ends two clock edges after its pin rises, when its synchronizer releases.
  The first ring cycle after that accepts a ring byte. Symbol beats on the
  first two core edges after ``rst_n`` rises are ignored and not counted, and
  later beats are dropped and counted until the core is configured and
  filled.

Learning freeze (release 1.1)
-----------------------------

Release 1.1 changes SHIFT only, and every other part of this document holds
for both releases. SHIFT takes effect through an apply like every setting,
and a symbol looked up while the core holds SHIFT 0 is frozen: its update is
neither written nor bypassed.

=======  =====  ====  =======  ================================================
address  name   acc   reset    function in release 1.1
=======  =====  ====  =======  ================================================
0x03     SHIFT  RW    4        bits 2:0, 0 freezes learning, a write of 1
                               stores 2, the read-back returns what is stored
=======  =====  ====  =======  ================================================

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - case
     - release
     - outcome
   * - SHIFT written with 0
     - 1.0
     - stores 2
   * - SHIFT written with 0
     - 1.1
     - stores 0
   * - SHIFT written with 1
     - both
     - stores 2
   * - lookup of an entry after a frozen symbol of that entry
     - 1.1
     - no write-back and no bypass, so the lookup reads the entry as it stands
   * - apply from SHIFT 0 to another value, or back, in mid-burst
     - 1.1
     - each symbol takes the old or the new value; a symbol is frozen exactly
       when its own value is 0, and every lookup sees the writes of all earlier
       symbols that were not frozen
   * - apply in a gap, last symbol held
     - 1.1
     - the held symbol takes the new SHIFT: frozen after an apply to 0, written
       after an apply from 0
   * - init request while frozen
     - 1.1
     - as in 1.0: the flush, the drops, the cancelled write-back and the fill
   * - fill while frozen, after an init request or a core reset
     - 1.1
     - every fill write lands
   * - ``rst_n`` alone while frozen
     - 1.1
     - as in 1.0; the re-apply takes SHIFT 0 from the ring, so the core is
       frozen again on a freshly filled table
   * - ``ring_rst_n`` alone while frozen
     - 1.1
     - SHIFT reads 4, and the core stays frozen on its last applied settings
       until the next apply
   * - table read-back while frozen
     - 1.1
     - the entry as it stands; a frozen symbol still takes its write cycle, so
       under full-rate traffic the read waits for a gap as in 1.0

Test mode
---------

In functional use ``scan_en`` and ``scan_mode`` are held low. With
``scan_mode`` high:

- each reset acts straight from its pin, with no synchronizer delay on release;
- every SRAM enable is held low, so the table is neither read nor written and
  keeps its contents, and the macro outputs keep the last word read;
- the rest of the logic runs on its clocks as in functional use while
  ``scan_en`` is low, and shifts its chains while ``scan_en`` is high.
