Iris-TSNT interface
===================

Iris-TSNT sits between the four 25GbE MAC front-ends of the analyzer and its
capture buffer. Every word that enters on ``rxN_*`` leaves on ``txN_*`` exactly
48 ``clk_core`` cycles later, unchanged, and the last word of each mPacket
carries a verdict byte and a trigger mark. This document gives everything that
can be seen at the pins and in the registers. Reference documents are cited by
title and section: IEEE 802.3 (clause 99, MAC merge sublayer) for the mPacket
format and IEEE 802.1Q (clause 8.6.8.4, enhancements for scheduled traffic, and
clause 8.6.8.2, credit-based shaper) for the schedule and the shaper.

Byte lane 0 of a word is ``data[7:0]`` and is the first byte on the wire.
Times are in nanoseconds of the analyzer's time of day unless a unit is given.

Clocks and phase
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_core``
     - 889 ps
     - pin, from the analyzer PLL
   * - ``clk_half``
     - 1778 ps
     - ``clk_core`` gated on every second cycle, on block
   * - ``clk_qtr``
     - 3556 ps
     - ``clk_core`` gated on every fourth cycle, on block
   * - ``scan_clk``
     - 5000 ps
     - pin, used in scan shift only

Every rising edge of ``clk_half`` and ``clk_qtr`` is a rising edge of
``clk_core``, and every ``clk_qtr`` edge is also a ``clk_half`` edge.
``half_phase`` is high during each ``clk_core`` cycle that ends with a
``clk_half`` edge, and ``qtr_phase`` during each cycle that ends with a
``clk_qtr`` edge. Both are driven from ``clk_core`` registers, so logic outside
the block can follow the divided clocks exactly.

A 2-bit divide counter advances on every ``clk_core`` edge. A ``clk_half`` edge
follows each cycle in which the counter is odd, and a ``clk_qtr`` edge follows
each cycle in which it is 3. The counter never stops. It is cleared to 0 in one
cycle only, the first cycle in which the three resets are no longer all seen
asserted on ``clk_core`` after one or more cycles in which they all were. Each
reset is seen through a synchronizer and two plain stages, so the counter holds
0 after the fifth ``clk_core`` edge that follows the rise of the first of the
three pins, whatever its state before. The ``clk_half`` edges that follow are
the 7th, 9th and every second edge after, and the ``clk_qtr`` edges the 9th,
13th and every fourth edge after. From 0 the next ``clk_half`` edge is two
cycles away and the next ``clk_qtr`` edge four, so a clear can lengthen a
divided cycle but never shorten it. ``half_phase`` and ``qtr_phase`` follow the
counter through the clear.

Resets
------

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are asynchronous and active
low. Each one must stay low for at least its minimum length, counted in the
cycles of its own clock, which keeps running during the reset.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - what is reset
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - partitions (parser, gate checker, delay line, statistics, partition
       registers), top ingress and egress registers
   * - ``rst_half_n``
     - 16 ``clk_half`` cycles
     - event collector, lookup and state engine, gate list streamers, AXI4-Lite
       slave and every top register
   * - ``rst_qtr_n``
     - 8 ``clk_qtr`` cycles
     - shaper model, trigger sequencer, capture-controller port

A reset of one domain alone has these effects:

* ``rst_core_n`` alone empties the delay lines. Words in flight are lost, and
  ``txN_valid`` is low from the third cycle of the reset until words sampled
  after it leave. Events already in the engine finish, but their verdicts
  reach partitions that are still in reset and are dropped, because the
  minimum length covers the longest round trip (46 cycles). The stream table,
  stream state and gate lists keep their contents. The partition registers
  return to their reset values, so the gate schedule is not established until
  it is configured again.
* ``rst_half_n`` alone drops events held in the collector and the engine, so
  those frames leave with a missing verdict. The gate list selection returns to
  list A and ``gcl_ok`` falls, so every partition gives ``not_established``
  until the next configuration change. The top registers return to their reset
  values. The SRAM contents are kept. A change that fires while the top's
  ``clk_half`` domain is in reset loses its swap. A change armed before such a
  reset swaps in list B as it stands, because the selection has returned to
  list A. After the reset, software therefore writes the pending list and arms
  a change.
* ``rst_qtr_n`` alone clears the shaper credits and returns the sequencer to
  level 0, disarmed. Events in the ``clk_qtr`` stage are lost and their frames
  leave with a missing verdict.

The AXI4-Lite slave accepts no transfer while any of the three domains, or any
partition's reset pipeline, is in reset. Because each reset passes a
synchronizer and two plain stages, the slave can still accept a transfer up to
6 ``clk_core`` cycles after ``rst_core_n`` or ``rst_half_n`` falls and up to
12 after ``rst_qtr_n`` falls. Release passes the same synchronizer and stages.
A domain leaves reset on the fourth edge of its own clock after its pin rises,
and the partitions three ``clk_core`` cycles after the core domain. An access
presented as the pin rises is taken on the 13th or 14th ``clk_core`` edge
after ``rst_core_n`` or ``rst_half_n`` rises and on the 19th to 22nd after
``rst_qtr_n`` rises, depending on the phase of the divide counter, or on the
19th or 23rd where all three rise together, since the counter's clear at their
release sets that phase.
``rst_half_n`` is also the reset of the AXI4-Lite interface itself: a transfer
in progress when it takes effect ends without a response, so the fabric must be
reset with it. When a core or
``clk_qtr`` reset, or a partition's reset pipeline, starts while a partition
register access is outstanding, the access ends with ``SLVERR`` (read data 0),
and a reply from the partition that arrives afterwards is discarded. Outside a
``clk_half`` reset every accepted access therefore gets exactly one response.
The outcome for each kind of access is given under "Where requests meet".

Each reset has a synchronizer in its own domain. Its output passes two more
plain registers of that domain before it is distributed, so reset assertion is
synchronous everywhere and timed like any other path. Flops behind it use
synchronous reset. In particular a reset that falls just before an SRAM write
edge resets the address, write enable and data registers on the same edge, so
no wrong row is written.

Frame streams
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rxN_valid``
     - in
     - 1
     - word present (N is 0 to 3)
   * - ``rxN_data``
     - in
     - 32
     - bytes, lane 0 first
   * - ``rxN_be``
     - in
     - 4
     - valid byte lanes, contiguous from lane 0
   * - ``rxN_sop``
     - in
     - 1
     - first word of an mPacket
   * - ``rxN_eop``
     - in
     - 1
     - last word of an mPacket
   * - ``rxN_err``
     - in
     - 1
     - the front-end saw a coding error in this word
   * - ``rxN_ts``
     - in
     - 64
     - start time of the mPacket, valid on its first word
   * - ``txN_valid`` ... ``txN_ts``
     - out
     - as rx
     - the rx word, 48 cycles later
   * - ``txN_verdict``
     - out
     - 8
     - verdict, on the last word of each mPacket, else 0
   * - ``txN_trig``
     - out
     - 1
     - trigger mark, on the last word of a frame, else 0

The stream has no backpressure. Fields other than ``valid`` are only meaningful
when ``valid`` is high, and words may have gaps of any length between them,
also inside an mPacket. A word may have fewer than four lanes anywhere in an
mPacket. Because every mPacket carries a preamble and a gap of 20 bytes on
the wire, first words of consecutive mPackets are at least 7 cycles apart at
25 Gb/s, and the partition relies on that spacing. The front-end strips the preamble, so the first word of
an mPacket holds the start delimiter (SMD) in lane 0. A continuation mPacket
holds its fragment count in lane 1 of its first word, so that word has at
least two lanes. The bytes that follow are the frame bytes,
ending with the FCS or the mCRC. The mPacket length is the number of bytes
after the SMD and, for a continuation, after the fragment count.

A word sampled on ``rxN_*`` at ``clk_core`` edge k is driven on ``txN_*`` from
edge k+47, so the capture buffer samples it at edge k+48. This holds for every
cycle, whether ``rxN_valid`` is high or not. ``txN_valid``, ``txN_data``,
``txN_be``, ``txN_sop``, ``txN_eop`` and ``txN_err`` are copies of the rx
fields. ``txN_ts`` is the rx timestamp on a valid first word and 0 on every
other word. ``txN_verdict`` and ``txN_trig`` are 0 except on a valid last word.
During a core reset and until the words sampled after it arrive, the tx
outputs are 0.

mPacket decoding
----------------

.. list-table::
   :header-rows: 1

   * - SMD (lane 0)
     - kind
   * - ``0xD5``
     - express frame (SMD-E)
   * - ``0xE6``, ``0x4C``, ``0x7F``, ``0xB3``
     - start of a preemptable frame, SMD-S0 to SMD-S3
   * - ``0x61``, ``0x52``, ``0x2A``, ``0x9E``
     - continuation, SMD-C0 to SMD-C3
   * - ``0x07``, ``0x19``
     - verify and respond (SMD-V, SMD-R)
   * - any other
     - unknown

The fragment count of a continuation is one of ``0xE6``, ``0x4C``, ``0x7F``,
``0xB3`` for counts 0 to 3. The first continuation of a frame has count 0 and
each following one the next count modulo 4. A continuation belongs to the
frame that was started with the same index (SMD-C1 to SMD-S1). An express
mPacket may come between the mPackets of a preemptable frame. One preemptable
frame is open at a time. An SMD-S drops the frame that is open, and that
frame's continuations then belong to no open frame. A continuation cut short by
a new first word leaves its frame open.

The CRC is the Ethernet FCS (polynomial ``0x04C11DB7``, reflected, initial
value all ones, final inversion) over the frame bytes, sent least significant
byte first. For a preemptable frame it runs over the frame bytes of all its
mPackets in order, without the mCRCs. An mPacket of a preemptable frame that
ends with the CRC so far, XORed with ``0x0000FFFF``, ends in an mCRC and is not
the last of its frame. One that ends with the CRC itself is the last. An
express mPacket must end with the CRC. A verify or respond mPacket ends in an
mCRC over its own bytes (its CRC XORed with ``0x0000FFFF``), which is checked.
A check is made on the last word of each mPacket. An mPacket with fewer than
four bytes after the SMD gets ``fcs_err``. A last word with no first word since
the partition left reset (the tail of an mPacket cut by a core reset) is a
local mPacket with ``fcs_err``.

The destination address is frame bytes 0 to 5. When frame bytes 12 and 13 are
``0x81``, ``0x00``, the frame is tagged and bytes 14 and 15 hold the priority
(PCP, the top three bits) and the VLAN ID (the low twelve). An untagged frame
has priority 0 and VLAN ID 0. Only the first mPacket of a frame carries these
fields, and the whole frame uses them. The traffic class is the priority.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``fcs_err``
     - CRC or mCRC mismatch, ``rxN_err`` in any word, a continuation that
       belongs to no open frame or has the wrong count, or an unknown SMD
   * - 1
     - ``gate_closed``
     - the gate of the frame's traffic class was closed at the mPacket's
       timestamp
   * - 2
     - ``not_established``
     - the schedule position is not known for that timestamp
   * - 4:3
     - ``path``
     - 0 engine verdict, 1 local, 2 continued, 3 engine verdict missing
   * - 5
     - ``stream_miss``
     - the stream table has no entry for the frame's address and VLAN ID
   * - 6
     - ``window_violation``
     - the interval since the stream's previous frame is outside its window
   * - 7
     - ``shaper_violation``
     - the frame started while its class had negative credit

Bits 0 to 2 are found in the partition for each mPacket. For the last mPacket
of a frame they are ORed over all the frame's mPackets. Bits 5 to 7 come from
the top and are 0 unless ``path`` is 0.

``path`` is chosen as follows:

* local (1): the mPacket is shorter than 64 bytes, has ``rxN_err``, is a verify
  or respond mPacket, has an unknown SMD, or is a continuation that belongs to
  no open frame. It takes no engine slot. A runt that ends in a correct mCRC is
  local and leaves its frame open. An mPacket with ``rxN_err`` closes its
  frame, so a later continuation of that frame belongs to no open frame.
* continued (2): the mPacket ends in a correct mCRC. It takes no engine slot.
* engine (0): every other last mPacket of a frame, express or preemptable,
  including one with a CRC error. Its frame is sent to the top as one event,
  with the address, VLAN ID, priority and timestamp of its first mPacket.
* missing (3): an event was sent, but its verdict had not returned when the
  last word reached the merge stage, 46 cycles after it entered.

An mPacket that is cut short by a new first word, before its last word, has no
last word and so no verdict. It is counted.

The trigger mark is set on the last word of the frame whose event made the
trigger sequencer fire.

Gate schedule
-------------

Each partition follows the operational gate control list of its port in real
time, from ``tod_ns``, following IEEE 802.1Q clause 8.6.9. The list has
``length`` entries (1 to 256), each with a time interval and eight gate states
(bit i open for traffic class i). Cycles start at ``base + n * cycle`` for whole
n. Within a cycle entry 0 starts at the cycle start and each entry starts when
the one before ends. An entry ends after its interval, or at the cycle end if
that is earlier. The last entry holds until the cycle end even if its interval
is shorter. Nothing is open before ``base``: a timestamp before it gives
``not_established``.

A configuration change is armed by writing ``CONFIG_CHANGE``. When ``tod_ns``
reaches the change time (at once if it has passed), the partition asks the top
to swap the gate lists, copies the admin registers to the operational ones and
searches its place. It computes ``(tod - base) mod cycle`` by a sequential
remainder and then steps through the list to the entry that holds ``tod``.
While it searches, every mPacket gets ``not_established``. With entries of
16 ns or more, the search ends within 192 + 5 * length ``clk_core`` cycles,
counted from ``gcl_ok`` being high. The partition also searches again after a
time step, which is any change of ``tod_ns`` between two cycles other than an
advance of 0 to 15 ns. A search waits while ``gcl_ok`` is low, because no list
entry can be read, so after a time step with ``gcl_ok`` low the partition stays
searching (``GATE_STATUS`` bit 3 set) until the next swap.

After the search the partition keeps the start time and gate states of the
current entry and the four entries before it (across cycle boundaries, but not
before the change). An mPacket is checked at the time that its first word is
sampled: its timestamp is looked up among the kept entries, and ``GATE_CTRL``
bit 0 and ``gcl_ok`` are taken as they are then. A timestamp before
the oldest kept start gives ``not_established``. A timestamp later than the
current time of day is judged by the current entry. When the gate check is
disabled (``GATE_CTRL`` bit 0 low), bits 1 and 2 are always 0.

``gcl_ok`` from the top falls on a ``clk_half`` reset and rises at the next
list swap. While it is low, the partition gives ``not_established``.

The partition steps through the list at one entry per three ``clk_core``
cycles and, once it has found its place, follows ``tod`` at up to one entry
per five cycles. Entries shorter than 16 ns are therefore not supported.

Stream lookup and state
-----------------------

For each event the engine forms a 64-bit key ``{4'b0, vid[11:0], da[47:0]}``
and two indexes. ``h1`` is the XOR of the key's eight bytes. ``h2`` is the XOR
of the eight bytes after byte i is rotated left by i bits (byte 0 unchanged,
byte 7 by 7). The stream table entry at an index holds the tag
(``[47:0]`` address, ``[59:48]`` VLAN ID) and ``[60]`` valid. ``da[7:0]``
holds frame byte 0 (lane order), and so do bits 7:0 of the key and of the tag.
The lookup hits at ``h1`` if that entry is valid and its tag equals the key,
else at ``h2`` under the same rule, else it misses and ``stream_miss`` is set.

.. list-table:: Stream state entry (128 bits)
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 63:0
     - ``last_ts``, timestamp of the stream's previous frame
     - engine and AXI
   * - 79:64
     - ``frame_count``, frames seen (wraps)
     - engine and AXI
   * - 95:80
     - ``violation_count``, window violations (wraps)
     - engine and AXI
   * - 111:96
     - ``min_interval`` in units of 64 ns
     - AXI only
   * - 127:112
     - ``max_interval`` in units of 64 ns, 0 for no upper bound
     - AXI only

On a hit, with the interval ``ts - last_ts`` as an unsigned 64-bit number,
``window_violation`` is set when ``frame_count`` is not 0 and the interval is
below ``64 * min_interval`` or, with ``max_interval`` not 0, above
``64 * max_interval``. The state is then written back with ``last_ts = ts``,
``frame_count + 1`` and ``violation_count`` plus the violation, unless the
event has ``fcs_err``. A frame with ``fcs_err`` is looked up but changes no
state and gets no window or shaper check.

The engine takes one event every two ``clk_half`` cycles. It reads the two tags
on two edges, reads the state on the next and writes it on the edge after that,
so a state bank never sees a read and a write on one edge, and the next event
of the same port reads after the last write.

Collector order
---------------

The partition registers an event at edge k+4, where k is the edge at which the
mPacket's last word was sampled, and holds ``evt_valid`` until the first
``clk_half`` edge after k+4 captures it. Events are served by the engine in the
order of the ``clk_half`` edge that captured them. Events captured on one edge
are served in port order, port 0 first. The sequencer sees them in this order.

Shaper model
------------

Frames of priority 3 are class A and frames of priority 2 class B. For each
port and class with a non-zero idle slope ``f`` (in 1/1024 of 25 Gb/s), the
shaper keeps a credit ``c`` in bits times 1024, the previous frame's start
``t0`` and its size ``b0`` in bits. A frame of ``len`` bytes (frame bytes with
the FCS) has ``b = 8 * (len + 20)`` bits, counting preamble, SMD and gap. At
its timestamp ``ts``:

* ``g = 25 * min(ts - t0, 2^24) - b0``, and 0 if negative (idle bit times since
  the previous frame ended),
* ``c_start = min(c + g * f, 1024 * hi_credit)``,
* ``shaper_violation`` is set when ``c_start < 0``,
* then ``c = c_start - b * (1024 - f)``, ``t0 = ts``, ``b0 = b``.

The first frame of a class after a reset or after its idle slope was written
starts with ``c = 0`` and ``g = 0``. The credit saturates at ``-2^41``. A
timestamp earlier than ``t0`` gives ``g = 0``. The credit is computed from the frame's
own timestamp and length, never from the cycle in which its event reaches the
shaper, so the result does not depend on traffic at the other ports.

Trigger sequencer
-----------------

The sequencer has four levels, of which ``SEQ_CTRL.last`` + 1 are used. Level L
matches an event when the event's port bit is set in ``port_mask`` of
``SEQ_COND[L]`` and ``(verdict & mask) == value``, with the event's full
verdict (``path`` 0). When armed at level L, a matching event moves it to
level L+1, or, at the last level, fires: the frame gets the trigger mark,
``cap_trigger`` pulses for one ``clk_qtr`` cycle, the fire count advances and
the sequencer returns to level 0, armed again only if ``SEQ_CTRL.rearm`` is
set. ``cap_rearm`` and a write of ``SEQ_CTRL`` with bit 0 set arm it at level
0. An event on the ``clk_qtr`` edge of a ``cap_rearm`` is judged with the old
state before the arm takes effect, and one on the edge that takes a
``SEQ_CTRL`` arm is judged after it. A level above
``SEQ_CTRL.last``, left by a rewrite of ``SEQ_CTRL``, counts as the last level.
Every event leaves through ``cap_event_*`` with its port, verdict and the
level before it.

Registers
---------

The AXI4-Lite slave is on ``clk_half``, with a 16-bit byte address and 32-bit
data. It handles one transfer at a time. It chooses a transfer on a
``clk_half`` edge that sees its VALID signals high and raises READY for the
next edge, and it carries the transfer out on that edge only if the VALID
signals are still high there. A master that drops VALID before that edge (as
at its own reset, asserted with ``rst_half_n``) makes no transfer. A write
needs ``s_axi_wstrb`` all ones, else it gets ``SLVERR`` and changes nothing.
Writes to read-only fields and to the operational gate lists are ignored. An
address in no row below (``0x1400`` to ``0x1FFF`` and ``0xC000`` upwards) gets
``SLVERR`` and reads 0.
Unlisted offsets inside the top register window read 0 and ignore writes.
Address bits 1:0 are ignored.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - contents
   * - ``0x0000`` to ``0x0FFF``
     - top registers
   * - ``0x1000 + 0x100 * p``
     - partition p registers (offset 0x00 to 0xFF)
   * - ``0x2000 + 0x800 * p + 8 * i``
     - stream table of port p, entry i, two words
   * - ``0x4000 + 0x1000 * p + 16 * i``
     - stream state of port p, entry i, four words
   * - ``0x8000 + 0x800 * p + 8 * i``
     - pending gate list of port p, entry i, two words
   * - ``0xA000 + 0x800 * p + 8 * i``
     - operational gate list of port p, entry i, two words, read only

The SRAMs are not cleared at power-up. Software writes every stream table
entry, and the stream state and pending gate list entries that it uses, before
traffic.

An SRAM entry is read or written as 32-bit words, lowest bits at the lowest
address. A write to any word but the highest of an entry goes to a staging
register, one for all SRAM windows. A write to the highest word writes the
whole entry from the staging register and the new word. A read returns the
addressed word of the entry as it is in the SRAM. A gate list entry holds the
interval in ns in ``[31:0]`` and the gate states in ``[39:32]``. Bits 63:40
are ignored.

The staging register holds three words, of which a 64-bit entry uses only the
lowest. It keeps its contents after the highest word is written and is cleared
only by a ``clk_half`` reset. Reads, writes refused with ``SLVERR`` and the
ignored writes to the operational gate lists leave it unchanged. Because every
window and every port share it, a lower word goes into the next entry whose
highest word is written, wherever that entry is. For example, writing word 0 of
a stream table entry, then word 0 of a stream state entry, then word 1 of the
table entry gives the table entry the state's word 0. Software must therefore
write the words of one entry without SRAM writes to other entries between them.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - bits
   * - ``0x0000``
     - ``ID``
     - ``0x15E70001``, read only
   * - ``0x0004``
     - ``STATUS``
     - [0] core ready, [1] half ready, [2] qtr ready, [7:4] partition ready;
       read only (a transfer is only accepted when all are set, so it reads
       ``0xF7``)
   * - ``0x0010 + 4 * p``
     - ``LOCAL_COUNT[p]``
     - local mPackets reported with port p's events; a write sets it
   * - ``0x0020``
     - ``SEQ_CTRL``
     - [0] arm, [1] rearm, [3:2] last level. A write with bit 0 set arms the
       sequencer, and one with bit 0 clear does not disarm it. Bit 0 reads as
       written.
   * - ``0x0024``
     - ``SEQ_STATUS``
     - [1:0] level, [2] armed, [15:8] fire count; read only. It shows the
       sequencer's own state, which a ``clk_half`` reset leaves as it is. Only
       ``rst_qtr_n`` clears it, to level 0, disarmed, fire count 0.
   * - ``0x0040 + 4 * L``
     - ``SEQ_COND[L]``
     - [3:0] port mask, [15:8] verdict mask, [23:16] verdict value
   * - ``0x0100 + 16 * p``
     - ``SHAPER_A_IDLE[p]``
     - [9:0] idle slope in 1/1024 of line rate, 0 disables the check
   * - ``0x0104 + 16 * p``
     - ``SHAPER_A_HI[p]``
     - [23:0] credit ceiling in bits
   * - ``0x0108 + 16 * p``
     - ``SHAPER_B_IDLE[p]``
     - as class A
   * - ``0x010C + 16 * p``
     - ``SHAPER_B_HI[p]``
     - as class A
   * - ``0x0200 + 4 * p``
     - ``GCL_STATUS[p]``
     - [0] list B operational, [1] ``gcl_ok``; read only

.. list-table:: Partition registers (offset within the partition window)
   :header-rows: 1

   * - offset
     - name
     - bits
   * - ``0x00``
     - ``GATE_CTRL``
     - [0] gate check enable
   * - ``0x04``
     - ``GATE_STATUS``
     - [0] established, [1] change armed, [2] ``gcl_ok``, [3] searching; read
       only
   * - ``0x08``, ``0x0C``
     - ``ADMIN_BASE``
     - base time, low and high word
   * - ``0x10``
     - ``ADMIN_CYCLE``
     - cycle time in ns, not 0
   * - ``0x14``
     - ``ADMIN_LENGTH``
     - [8:0] number of entries, 1 to 256
   * - ``0x18``, ``0x1C``
     - ``CHANGE_TIME``
     - change time, low and high word
   * - ``0x20``
     - ``CONFIG_CHANGE``
     - write with bit 0 set to arm; reads 1 while armed
   * - ``0x24`` to ``0x30``
     - ``OPER_BASE`` (two words), ``OPER_CYCLE``, ``OPER_LENGTH``
     - operational copies, read only
   * - ``0x40 + 4 * i``
     - ``STAT[i]``
     - counter i for i below ``STAT_COUNTERS``; a write sets it

Every register resets to 0. Offsets that are not listed read 0 and ignore
writes.

.. list-table:: Statistics counters, each 32 bits and wrapping
   :header-rows: 1

   * - i
     - counts
     - i
     - counts
   * - 0
     - mPackets with a last word
     - 12
     - verdicts with ``path`` 3
   * - 1
     - events sent to the top
     - 13
     - trigger marks
   * - 2
     - mPacket bytes
     - 14
     - tagged frames (first mPacket)
   * - 3
     - express mPackets
     - 15
     - untagged frames (first mPacket)
   * - 4
     - preemptable mPackets
     - 16
     - mPackets with ``rxN_err``
   * - 5
     - verdicts with ``fcs_err``
     - 17
     - mPackets cut short by a new first word
   * - 6
     - verdicts with ``path`` 1
     - 18
     - continuations with no open frame or the wrong count
   * - 7
     - verdicts with ``gate_closed``
     - 19
     - verify and respond mPackets
   * - 8
     - verdicts with ``not_established``
     - 20
     - class A frames
   * - 9
     - verdicts with ``stream_miss``
     - 21
     - class B frames
   * - 10
     - verdicts with ``window_violation``
     - 22
     - verdicts with ``path`` 2
   * - 11
     - verdicts with ``shaper_violation``
     - 23
     - mPackets over 1522 bytes

Every counter but 17 counts at the verdict merge of an mPacket's last word,
46 cycles after the word entered. Counters 14, 15, 20 and 21 count the first
mPacket of a frame (express or SMD-S), whatever its verdict, and take the
class from its priority (3 for class A, 2 for class B).

Where requests meet
-------------------

The tables give the outcome wherever two requests reach one SRAM bank,
register or state in the same cycle, or while one of them is still in
progress. An edge is a ``clk_half`` edge unless another clock is named. The
swap edge of a port is the edge after the one that captures its ``gcl_swap``,
and it is the edge on which the list selection changes.

.. list-table:: SRAM banks
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AXI access to ``u_st[p]`` or ``u_ss[p]`` while an event of port p is in
       the engine, which is from the edge after the one that takes it from the
       collector up to its state write-back, four edges in all (also when it
       writes nothing back)
     - The AXI access waits and is made on the first edge after the
       write-back. An AXI write to the state of a stream under update
       therefore overwrites the engine's result, and a read returns the
       updated state.
   * - AXI access to ``u_st[p]`` or ``u_ss[p]`` on the edge that takes an event
       of port p from the collector
     - The AXI access is made on that edge and the event's reads follow it.
       The event sees an AXI write, so its window check uses the written
       state and its write-back is the written entry updated. A read returns
       the entry before the event.
   * - AXI access to port p while the engine holds an event of another port,
       or while an event of port p still waits in the collector
     - The access does not wait.
   * - AXI read of an operational gate list on an edge where the streamer
       reads that bank
     - The streamer goes first. The AXI read is made on the next edge on
       which the streamer does not read.
   * - AXI access to a pending gate list
     - It never waits, because the streamer reads only the operational bank.
   * - AXI access to a gate list on the swap edge
     - The bank is chosen by the selection before the swap. A write to the
       pending list on that edge lands in the list that becomes operational,
       and a read of the operational list returns the list that becomes
       pending.
   * - Entry request (``gcl_req_valid``) captured on the same edge as
       ``gcl_swap``
     - It is read on the swap edge from the list that was operational. The
       partition discards every reply to a request made before it asked for
       the swap and asks for entries again only after ``gcl_swap_done``, so
       the new schedule uses only the new list.

.. list-table:: Registers and counters
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AXI write (``s_axi_awvalid`` and ``s_axi_wvalid`` both high) and AXI
       read waiting together
     - The kind not granted last goes first, and the write goes first after a
       reset. A write is taken only in a cycle in which address and data are
       both valid.
   * - Lower words of two entries written through the staging register
     - Each write replaces that word of the one staging register, so an entry
       gets the lower words written last in any window.
   * - ``STAT[i]`` written in the cycle in which it counts
     - The written value stands and that count is lost.
   * - ``STAT[i]`` read in the cycle in which it counts
     - The read returns the value before the count, and the count is made. A
       read never returns a carry into the upper 16 bits without the lower
       bits that caused it. Seen from the AXI pins, a count made within a few
       cycles of the read can be in the result or not.
   * - ``LOCAL_COUNT[p]`` written on the edge that adds an event's local
       mPackets
     - The written value stands and that event's local mPackets are not
       added. A read on that edge returns the value before the addition.
   * - ``cap_rearm`` and an event on one ``clk_qtr`` edge
     - The event is judged with the old state, so it can advance the level or
       fire and be counted. The arm then takes effect, at level 0.
   * - ``SEQ_CTRL`` written with bit 0 set, and an event on the ``clk_qtr``
       edge that takes the arm (the first after the write)
     - A ``SEQ_CTRL`` write acts as a whole. Its last level and rearm bits
       apply from the ``clk_half`` edge that writes them, so the event is
       judged after the write, armed, at level 0, with the new fields. It can
       advance the level or fire, and ``cap_event_level`` shows level 0. A
       ``cap_rearm`` on the same edge then arms the sequencer at level 0.
   * - ``SEQ_COND[L]`` or ``SEQ_CTRL`` written on the ``clk_qtr`` edge that
       judges an event
     - The event is judged with the old values.
   * - ``SHAPER_A_IDLE[p]`` or ``SHAPER_B_IDLE[p]`` written on the ``clk_qtr``
       edge at which an event of that class enters the shaper
     - That event is judged with the old slope and credit. The next event of
       the class is the first after the write. ``SHAPER_A_HI[p]`` and
       ``SHAPER_B_HI[p]`` written on that edge also apply from the next event.
   * - ``CONFIG_CHANGE`` written while a change is armed
     - A write that the partition takes before the cycle in which the change
       fires is absorbed, so one change is made. One taken in that cycle or
       later arms a second change, which fires at once because the change
       time has passed. In that cycle the two swap requests reach the top as
       one swap or as two depending on the ``clk_half`` phase, and two swaps
       leave the list that was operational before the first change in use. To
       avoid this, software does not write ``CONFIG_CHANGE`` while a change is
       armed and its change time is near.
   * - ``ADMIN_BASE``, ``ADMIN_CYCLE``, ``ADMIN_LENGTH`` or ``CHANGE_TIME``
       written in the cycle in which an armed change fires
     - The change copies each written ``ADMIN_*`` word with its old or its new
       value. A ``CHANGE_TIME`` write in that cycle does not stop the change.
   * - Events of several ports at the collector
     - Oldest first, ties in port order.

.. list-table:: An accepted AXI access against a reset (address and data
   accepted, response not yet given)
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - access
     - outcome
   * - ``rst_half_n``
     - any
     - No response. ``s_axi_bvalid`` or ``s_axi_rvalid``, if already high,
       falls without a handshake. A top register write is undone by the
       reset. An SRAM write made before the reset's first edge stays, one
       still waiting for its bank is not made, and the staging register is
       cleared. A partition access already passed to the partition is carried
       out there and its reply is discarded.
   * - ``rst_core_n``
     - partition register
     - ``SLVERR`` with read data 0, unless the partition's reply arrived
       first. A write may have been made before the partition's reset, which
       clears it again.
   * - ``rst_qtr_n``
     - partition register
     - ``SLVERR`` with read data 0, unless the partition's reply arrived
       first. The partition is not in reset, so a write is made although it
       is answered with ``SLVERR``.
   * - ``rst_core_n`` or ``rst_qtr_n``
     - top register or SRAM word
     - The access completes normally. A sequencer arm written while the
       sequencer is in reset is lost.
   * - ``rst_core_n`` or ``rst_qtr_n``
     - response given, not yet taken
     - The response stays until the master takes it.

Capture-controller port
-----------------------

All on ``clk_qtr``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``cap_trigger``
     - out
     - one ``clk_qtr`` cycle when the sequencer fires, in the cycle of the
       firing event's ``cap_event_valid``
   * - ``cap_event_valid``
     - out
     - one ``clk_qtr`` cycle per event
   * - ``cap_event_port[1:0]``
     - out
     - the event's port
   * - ``cap_event_verdict[7:0]``
     - out
     - the event's verdict
   * - ``cap_event_level[1:0]``
     - out
     - sequencer level before the event
   * - ``cap_rearm``
     - in
     - arms the sequencer at level 0

Other top pins
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``scan_clk``
     - in
     -
     - clocks
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - in
     - asynchronous
     - resets
   * - ``half_phase``, ``qtr_phase``
     - out
     - ``clk_core``
     - divided clock phase
   * - ``tod_ns[63:0]``
     - in
     - ``clk_core``
     - time of day, registered at the top
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
       ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
       ``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
       ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
       ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - ``clk_half``
     - AXI4-Lite slave
   * - ``scan_mode``, ``scan_en``
     - in
     - static, ``scan_clk``
     - test mode and shift enable
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``scan_clk``
     - scan chains, 0 to 23 through the partitions (``u_portN`` carries 6N to
       6N+5 in order), 24 to 31 top

Partition interface
-------------------

The partition ``tsn_port`` runs on ``clk_core`` alone and every port of it is
on that clock. Its rx and tx ports are the top's without the port number. The
top interface is:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous
   * - ``half_phase``
     - in
     - 1
     - as the top pin
   * - ``tod``
     - in
     - 64
     - time of day, registered at the top
   * - ``evt_valid``
     - out
     - 1
     - event, held until a ``clk_half`` edge captures it
   * - ``evt_tag``
     - out
     - 4
     - per-port sequence tag
   * - ``evt_da``, ``evt_vid``, ``evt_pcp``
     - out
     - 48, 12, 3
     - address, VLAN ID, priority of the frame
   * - ``evt_ts``
     - out
     - 64
     - timestamp of the frame's first mPacket
   * - ``evt_len``
     - out
     - 14
     - frame length in bytes, FCS included, mCRCs excluded
   * - ``evt_local``
     - out
     - 3
     - verdict bits 2:0 of the frame
   * - ``evt_short``
     - out
     - 8
     - local mPackets since the previous event (saturating)
   * - ``vrd_valid``
     - in
     - 1
     - verdict, one cycle. It reaches the last word sampled at edge k only if
       the partition samples it by edge k+44, and a later one leaves that
       mPacket with ``path`` 3.
   * - ``vrd_tag``
     - in
     - 4
     - tag of the event
   * - ``vrd_flags``
     - in
     - 3
     - verdict bits 7:5
   * - ``vrd_trig``
     - in
     - 1
     - trigger mark
   * - ``gcl_req_valid``, ``gcl_req_index``
     - out
     - 1, 8
     - read of an operational list entry, held like ``evt_valid``
   * - ``gcl_rsp_valid``, ``gcl_rsp_index``, ``gcl_rsp_gates``,
       ``gcl_rsp_interval``
     - in
     - 1, 8, 8, 32
     - the entry, one cycle
   * - ``gcl_swap``
     - out
     - 1
     - list swap request, held like ``evt_valid``
   * - ``gcl_swap_done``
     - in
     - 1
     - swap made, one cycle
   * - ``gcl_ok``
     - in
     - 1
     - the list selection is valid
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - register access, one cycle
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - reply to every access, held like ``evt_valid``
   * - ``reg_ready``
     - out
     - 1
     - the partition's reset pipeline has ended
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     -
     - scan

In shift mode (``scan_mode`` and ``scan_en`` high) every flop except the
reset synchronizers and the divide counter is on a chain, clocked by
``scan_clk``. Each scan flop passes its scan input inverted, so a chain of odd
length returns the pattern inverted. The chain lengths come from the layout
and are printed by ``scripts/scan_shift.py``.

A signal "held like ``evt_valid``" is raised by a ``clk_core`` register and
held until the end of the first cycle in which ``half_phase`` is high, so that
exactly one ``clk_half`` edge captures it. Top outputs to the partition come
from ``clk_core`` registers at the top. The partition samples ``tod`` and
``half_phase`` into its own registers before use.
