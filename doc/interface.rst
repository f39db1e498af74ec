AAU interface
=============

The AAU (append and atomic unit) executes atomic operations and append-counter
increments that pixel shaders on every die send to their home die. This
document gives everything that you can see at the ports and registers of the
unit, ``aau_top``, and of its partition, ``aau_slice``. The testbench, the
reference model and the RTL are written from it.

Bit numbering is little-endian throughout. A field ``[h:l]`` includes both ends.
All core-domain ports are sampled and launched on the rising edge of
``core_clk``. All AHB ports are sampled and launched on the rising edge of
``fab_clk``.

Operations
----------

A request addresses memory by a 40-bit byte address. A line is 16 bytes and
holds two 64-bit words. Word 0 is bytes 0 to 7 of the line and word 1 is bytes
8 to 15. A 32-bit operation acts on bits ``[31:0]`` of a 64-bit word when
address bit 2 is 0 and on bits ``[63:32]`` when it is 1.

Every operation returns the old value of its word or counter, so its result is
known when it reads and does not wait for the new value. A 32-bit operation
returns its old value zero-extended to 64 bits.

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - width
     - new value
   * - 0x0
     - ``ADD``
     - 64
     - old + operand, modulo 2^64
   * - 0x1
     - ``AND``
     - 64
     - old & operand
   * - 0x2
     - ``OR``
     - 64
     - old | operand
   * - 0x3
     - ``XOR``
     - 64
     - old ^ operand
   * - 0x4
     - ``XCHG``
     - 64
     - operand
   * - 0x5
     - ``SMIN``
     - 64
     - the smaller, as signed two's complement
   * - 0x6
     - ``SMAX``
     - 64
     - the larger, as signed
   * - 0x7
     - ``UMIN``
     - 64
     - the smaller, as unsigned
   * - 0x8
     - ``UMAX``
     - 64
     - the larger, as unsigned
   * - 0x9
     - ``CAS32``
     - 32
     - operand ``[63:32]`` if old equals operand ``[31:0]``, else old
   * - 0xA
     - ``FADD``
     - 32
     - old + operand ``[31:0]`` in FP32
   * - 0xB
     - ``FMIN``
     - 32
     - FP32 minimum of old and operand ``[31:0]``
   * - 0xC
     - ``FMAX``
     - 32
     - FP32 maximum of old and operand ``[31:0]``
   * - 0xD
     - ``APPEND``
     - 32
     - counter + operand ``[31:0]`` if that is at most the counter's limit
   * - 0xE, 0xF
     - reserved
     -
     - answered with ``ERROR``

A 64-bit operation needs address bits ``[2:0]`` at zero and a 32-bit one needs
bits ``[1:0]`` at zero. A misaligned slot or a reserved opcode is answered with
``ERROR`` and changes nothing. Compare-swap always answers ``OK``, and you tell
success from failure by comparing the returned old value with the compare
value.

FP32 rules
~~~~~~~~~~

``FADD`` follows IEEE 754 binary32 addition with round to nearest, ties to even,
with these exceptions, which are usual for GPU atomics:

- Subnormal inputs are taken as zero of the same sign, and a subnormal result
  is flushed to zero of the same sign.
- Any NaN result is the canonical quiet NaN ``0x7FC00000``, whether the
  inputs were quiet or signalling NaNs.
- An exact zero sum of operands of opposite sign is +0.
- A flushed result keeps the sign of the exact sum. A sum in the subnormal
  range is always exact, so it does not matter whether tininess is detected
  before or after rounding.

``FMIN`` and ``FMAX`` return one of their two inputs unchanged (subnormals are
not flushed). -0.0 counts as smaller than +0.0. A value whose exponent is all
ones and whose fraction is not zero is a NaN. If exactly one input is a NaN the
other input is returned, and if both are NaN the result is ``0x7FC00000``.

Append counters
~~~~~~~~~~~~~~~

The top holds 64 append counters. Each has a 32-bit value and a 32-bit limit.
An ``APPEND`` slot names counter ``address[5:0]``, which needs no alignment.
Address bits ``[39:6]`` must be zero, or the slot is answered with ``ERROR``. The increment is operand
``[31:0]`` and operand ``[63:32]`` is ignored. If value + increment, computed
without overflow, is at most the limit, the value becomes value + increment and
the status is ``OK``. Otherwise the value is unchanged and the status is
``LIMIT``. Either way the result carries the old value.

The slots of one flit that name one counter are applied in slot order, each
seeing the value that the slots before it left. After the initialization walk
every value is 0 and every limit is ``0xFFFFFFFF``.

Die-to-die ingress
------------------

An ingress flit is 512 bits and holds four request slots. Slot k lies in bits
``[128k+127:128k]``.

.. list-table:: Request slot
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - operand
   * - ``[103:64]``
     - byte address
   * - ``[115:104]``
     - return tag
   * - ``[119:116]``
     - opcode
   * - ``[120]``
     - slot valid
   * - ``[127:121]``
     - header fragment (slots 0 to 2), reserved zero in slot 3

The 21-bit flit header is split over the fragments: header ``[6:0]`` is in
slot 0, ``[13:7]`` in slot 1 and ``[20:14]`` in slot 2. Header bits ``[11:0]``
are the sequence number, ``[19:12]`` the ordering group and ``[20]`` the
ordered flag. The header is read whether or not the slots are valid. A flit
with no valid slot is legal: it is answered with nothing, and if it is ordered
it still takes its sequence number.

Flow control
~~~~~~~~~~~~

The top has an ingress buffer of 8 flits. It returns one credit for each entry
that it frees, as a one-cycle pulse on ``d2d_rx_credit`` (at most one a cycle).
The adapter may present a flit (``d2d_rx_valid`` high for one cycle) only while
it holds a credit, and each flit uses one. The adapter must turn a credit into a flit within two cycles: when the top
launches a credit pulse in cycle t and the adapter has a flit waiting, the top
samples that flit at the end of cycle t+2 at the latest. The 8 entries cover
that round trip with margin, so one flit a cycle is sustained.

Egress runs the other way. The adapter returns egress credits as one-cycle
pulses on ``d2d_tx_credit``, and the top sends a flit (``d2d_tx_valid`` high)
only while it holds one. The top holds at most 15 egress credits. It turns an
egress credit into a flit within two cycles when it has a result waiting.

Egress flits
~~~~~~~~~~~~

An egress flit holds up to five 96-bit results. Result k lies in bits
``[96k+95:96k]`` and the 32-bit egress header in ``[511:480]``. Header bits
``[4:0]`` are the valid bits of results 0 to 4, and header bits ``[31:5]``
are zero. Any result slot may be empty, and an empty slot is all zero.
The packer sends a flit whenever it holds a result and a credit, without
waiting to fill it. Slot k (0 to 3) carries the result of slice k. The top's
own results (appends, ``RETRY`` and ``ERROR``) take slot 4 first and then the
slots of slices that have no result in that flit, lowest slot first, oldest
result first, and at most four of them in one flit. Every source with a
result is served in every flit sent, so no source waits for another. The
flit bus is all zero while ``d2d_tx_valid`` is low. Egress credits that
arrive while ``d2d_link_up`` is low are dropped.

.. list-table:: Result
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - old value (zero for ``RETRY`` and ``ERROR``)
   * - ``[75:64]``
     - return tag of the slot
   * - ``[77:76]``
     - status: 0 ``OK``, 1 ``RETRY``, 2 ``ERROR``, 3 ``LIMIT``
   * - ``[95:78]``
     - zero

Every valid slot gets exactly one result. Results leave in no fixed order
across slots, flits or slices, so the sender matches them by return tag.

Ordering
--------

A flit whose ordered flag is 0 is dispatched as soon as the request queues have
room. An ordered flit belongs to one of 256 groups. The top keeps for each
group the next expected sequence number E and an arrival bitmap of the 32
numbers after E (bit i stands for E + 1 + i). With d = (seq - E) mod 4096:

.. list-table:: Order decision
   :header-rows: 1

   * - d
     - case
     - action
   * - 0
     - in order
     - dispatched. E then moves past it and past every following number whose
       bit is set, and the flits so freed are released.
   * - 1 to 32, bit clear
     - early
     - takes a hold slot, its bit is set, and its slots are dispatched as held
   * - 1 to 32, bit set
     - duplicate
     - every valid slot answered with ``ERROR``
   * - 33 to 2047
     - beyond the window
     - every valid slot answered with ``RETRY``
   * - 2048 to 4095
     - stale
     - every valid slot answered with ``ERROR``

An early flit is also answered with ``RETRY`` on every valid slot, and leaves
no trace, if no hold slot is free (16 in all), if a slice it addresses has
fewer free held entries than the flit has slots for it (32 a slice), or if its
appends do not fit the held-append buffer (8 entries). Malformed slots count
in neither check. A flit answered with
``RETRY`` must be sent again with the same group and sequence number.

Held operations are applied when the flit that frees them arrives, in sequence
order, and before any operation of a later flit of that group. Operations of
different groups, and of unordered flits, are applied in the order in which
the top dispatches them, and that order is free between groups.

A malformed slot (reserved opcode, misaligned address, bad counter address) is
answered with ``ERROR``, and the other slots of its flit go on as usual. In a
flit that is answered as a whole (duplicate, beyond the window, stale, or
refused for want of resources) a malformed slot gets the same answer as the
other slots. In an early flit that is held, a malformed slot is answered with
``ERROR`` at once and takes no held entry.

An ordered flit with no valid slot has nothing to answer, so it is never
answered. Send one only in order: it is then dispatched with nothing in it
and takes its sequence number. An empty early flit is held like any other
early flit if a hold slot is free, and is dropped otherwise, and an empty
flit beyond the window or stale is dropped.

The ordered flit's own operations are applied before the flits that it
releases. A hold slot is free again once its release token is queued, and a
held entry once the slice has replayed its operation (``req_hold_credit``).
The delay is not fixed, so an early flit that needs what a release is still
freeing may be held or answered with ``RETRY``.
A sender must keep fewer than 2048 sequence numbers of one group
unacknowledged, so that a late copy of a flit is still recognised as stale or
as a duplicate. Of two copies of one flit, the first accepted is applied and
the other is answered with ``ERROR``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- One word twice in one flit: applied in slot order. The second slot sees the
  first slot's new value.
- One word in two flits of one group: applied in sequence order.
- One word in two flits of different groups, or of unordered flits: applied in
  dispatch order, which for flits that are not held is their arrival order.
  Which of two such operations comes first is free to the sender only through
  the arrival order.
- One counter from flits and from AHB: each access is atomic, and the order
  between an AHB access and a flit's increments is free.
- Two lines of one index in a slice: both give the results of a serial
  execution in dispatch order. The later one waits for the earlier one's
  miss.
- A flush under traffic: every operation whose result left the egress pins
  before the flush command was accepted is in L2, and acknowledged, when the
  flush is reported done. Operations after that may or may not be.

L2 ports
--------

Each slice has its own set of L2 ports, at the top named ``l2_s<N>_<name>``
for slice N (0 to 3) and at the slice ``l2_<name>``. A line moves in one
128-bit beat: word 0 in ``[63:0]`` and word 1 in ``[127:64]``. Line addresses
are byte address ``[39:4]``.

- Read: ``rd_valid``, ``rd_addr[35:0]`` and ``rd_id[4:0]`` are held until
  ``rd_ready`` is sampled high with them. The id is the miss entry.
- Fill: ``fill_valid`` for one cycle with ``fill_id`` and ``fill_data``. Each
  read gets exactly one fill, in any order. A fill is always accepted while
  ``l2_link_up`` is high. The L2 must not send a fill while it is low, and it
  drops every outstanding read when it falls.
- Writeback: ``wb_valid``, ``wb_addr[35:0]`` and ``wb_data[127:0]`` are held
  until ``wb_ready`` is sampled high with them.
- Write acknowledgement: ``wb_ack`` pulses once for each accepted writeback,
  in acceptance order. A read accepted after the acknowledgement returns the
  written data. The slice sends no read of a line whose writeback is not yet
  acknowledged.

A slice keeps up to ``MISS_ENTRIES`` reads outstanding and at most 4
writebacks that are not yet acknowledged. One miss entry is kept for misses
found while a filled batch replays, and new requests are taken only while at
least three entries are free (four while S2 holds an operation), so under a
stream of new missing lines a slice keeps between ``MISS_ENTRIES`` - 3 and
``MISS_ENTRIES`` - 1 reads outstanding. A slice presents at most one read and
one writeback every two cycles on its port. A read held back by the
unacknowledged writeback of its line also holds back the reads behind it.

Address hashing
~~~~~~~~~~~~~~~

A line address L is hashed to a slice by folding it two bits at a time:
slice = L[1:0] ^ L[3:2] ^ ... ^ L[35:34]. Inside the slice the index is
L[8:2] and the tag L[35:9]. A slice rebuilds L[1:0] from its number and the
other bits when it reads or writes L2.

Feedthrough
-----------

``ft_in_data[511:0]`` and ``ft_in_ctrl[31:0]`` enter at the south edge, and
``ft_out_data`` and ``ft_out_ctrl`` leave at the north edge exactly two
``core_clk`` cycles later. ``ft_in_ctrl[0]`` is the beat's valid bit. The
control field passes every cycle. The data passes in every cycle whose valid
bit is set, and otherwise the output data holds its last valid beat. Neither
reset touches the feedthrough. Two cycles of known input make the control
output known, and the data output is known once a valid beat has passed.

AHB-Lite registers
------------------

The AHB-Lite slave is 32 bits wide on ``fab_clk``. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses in the map below are accepted.
Any other transfer gets an ``ERROR`` response, and so does a write to a
read-only register or a read of ``CONTROL``. A register that needs the core
domain also gets an ``ERROR`` response until the core-ready bit is set, that is
until the core domain's initialization walks have ended. An access that the
core domain serves takes wait states while it crosses to the core domain and
back. A transfer that the register map refuses gets the two-cycle ``ERROR``
response with no wait state. Reserved register bits read as zero.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - core
     - contents
   * - 0x000
     - ``ID``
     - RO
     - no
     - 0x41415501
   * - 0x004
     - ``STATUS``
     - RO
     - no
     - [0] core ready, [1] flush busy, [2] error captured
   * - 0x008
     - ``CONTROL``
     - WO
     - yes
     - write [0] = 1 starts a flush, [1] = 1 clears the error capture
   * - 0x00C
     - ``ERROR_INFO``
     - RO
     - yes
     - the first ``ERROR`` since the last clear: [0] valid, [2:1] reason
       (0 stale, 1 duplicate, 2 malformed slot), [10:3] group, [22:11] sequence
       number, [24:23] slot
   * - 0x010
     - ``HIT_COUNT``
     - RO
     - yes
     - slice hits, all slices, wrapping
   * - 0x014
     - ``MISS_COUNT``
     - RO
     - yes
     - slice misses, all slices, wrapping
   * - 0x018
     - ``RETRY_COUNT``
     - RO
     - yes
     - flits answered with ``RETRY``, wrapping
   * - 0x01C
     - ``ERROR_COUNT``
     - RO
     - yes
     - slots answered with ``ERROR``, wrapping
   * - 0x100 + 4i
     - ``COUNTER[i]``
     - RW
     - yes
     - value of append counter i (0 to 63)
   * - 0x200 + 4i
     - ``LIMIT[i]``
     - RW
     - yes
     - limit of append counter i

``ERROR_INFO`` names the lowest valid slot of a stale or duplicate flit. Its
group and sequence fields are the flit header's, as received, also for an
unordered flit. Its fields other than the valid bit carry meaning only while
the valid bit is set.
``RETRY_COUNT`` counts flits with at least one valid slot. ``HIT_COUNT`` counts
every operation that a slice executes on a cached line, replayed ones
included, and ``MISS_COUNT`` every miss that takes a miss entry; an operation
that joins a pending miss counts as neither.

The flush busy bit is set from the cycle a flush is accepted until every slice
has written back its dirty lines and L2 has acknowledged them. A flush leaves
lines valid and clean. A flush started while one is busy is ignored.

Resets and link events
----------------------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous to the
clocks. Each is sampled by a synchronizer in its own domain, so a reset takes
effect at a clock edge, two or three cycles after the pin changes. Hold each
reset low for at least 4 cycles of its clock, with that clock running.

A core reset is a link event. ``d2d_link_up`` and ``l2_link_up`` fall within 3
``core_clk`` cycles of ``core_rst_n`` falling, and rise only when the
initialization walks of the order table, the counter table and every slice's
tag array have ended after release. While they are low the unit accepts no
flit, fill or write acknowledgement, returns no credit and sends no flit, read
or writeback. The adapter then clears its credits in both directions, the L2
drops the unit's outstanding reads, and every sender restarts each ordering
group at sequence 0. When they rise, the top returns its 8 ingress credits (one
a cycle) and the adapter returns its egress credits. Counter values and limits
are cleared by the walk, so AHB software sets the limits again.

A core reset drops held flits without an answer and clears ``ERROR_INFO``
and the four counts.

A fabric reset alone resets the AHB slave and the fabric half of each crossing.
A core-domain access that was half done is dropped, and core state is kept.
The core-ready bit stays set, so core registers are served from the first
cycle after the fabric reset ends.
A core reset alone ends an AHB access in flight with an ``ERROR`` response and
clears the core-ready bit until the walks end.

The feedthrough is touched by neither reset.

Slice ports
-----------

The slice is reached only by the top. Every slice port is registered inside
the slice next to its pin.

.. list-table:: Slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's reset synchronizer, active low
   * - ``req_valid``
     - in
     - 1
     - a request or token this cycle
   * - ``req_token``
     - in
     - 1
     - the transfer is a release token
   * - ``req_opcode``
     - in
     - 4
     - opcode
   * - ``req_addr``
     - in
     - 36
     - {tag[26:0], index[6:0], word, half}, that is byte address ``[39:13]``,
       ``[12:6]``, ``[3]`` and ``[2]``
   * - ``req_operand``
     - in
     - 64
     - operand, or the token's slot list
   * - ``req_tag``
     - in
     - 12
     - return tag, or the token's slot count
   * - ``req_held``
     - in
     - 1
     - the operation is held for hold slot ``req_hold_slot``
   * - ``req_hold_slot``
     - in
     - 4
     - hold slot
   * - ``req_credit``
     - out
     - 1
     - one request entry freed
   * - ``req_hold_credit``
     - out
     - 1
     - one held entry freed
   * - ``rsp_valid``
     - out
     - 1
     - a result this cycle
   * - ``rsp_value``
     - out
     - 64
     - old value
   * - ``rsp_tag``
     - out
     - 12
     - return tag
   * - ``rsp_status``
     - out
     - 2
     - status
   * - ``rsp_credit``
     - in
     - 1
     - one result entry freed in the top
   * - ``l2_*``
     - 
     - 
     - the L2 ports above
   * - ``cfg_slice_id``
     - in
     - 2
     - slice number, tied at the top
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse that starts a flush
   * - ``sts_ready``
     - out
     - 1
     - the tag array's initialization walk has ended
   * - ``sts_flush_busy``
     - out
     - 1
     - a flush is in progress
   * - ``sts_hit``
     - out
     - 1
     - pulse for each operation that hit
   * - ``sts_miss``
     - out
     - 1
     - pulse for each miss that allocated a miss entry
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Slice requests and tokens
~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends at most one transfer a cycle to each slice and never sends an
``APPEND``, a reserved opcode or a misaligned operation there. Before it sends
a transfer it must hold a request credit. A slice grants 6 request credits at
reset and returns one on ``req_credit`` for each transfer that leaves its input
buffer. A slice never refuses a transfer that the top had a credit for.

A held operation (``req_held`` high) also uses one of the slice's 32 held
entries, which the top counts separately. The slice parks it in the hold list
of ``req_hold_slot``, in arrival order, and pulses ``req_hold_credit`` when the
entry is freed by its release.

A release token (``req_token`` high) lists the hold slots that one in-order
flit frees, in sequence order. Slot number j of the list is in operand
``[4j+3:4j]`` and the count (1 to 16) is in ``req_tag[4:0]``. The other
request fields of a token are zero. The slice applies the hold lists of the
token's slots one after another, each in arrival order, before any transfer
that came after the token. A token uses a request credit but no held entry.
The top sends the token to every slice, and a slot that holds nothing in a
slice is simply skipped there.

Results
~~~~~~~

A slice returns one result for each operation, on ``rsp_valid`` with
``rsp_value``, ``rsp_tag`` and ``rsp_status``. A slice answers only ``OK``.
The top has a 4-entry result buffer for each slice, so a slice starts with 4
result credits and sends a result only while it holds one. The top returns one
on ``rsp_credit`` for each entry that it frees. Results of one slice leave the
top in the order in which the slice sent them.

Top ports
---------

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     - north
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - north
     - fabric reset, active low
   * - ``d2d_rx_valid``
     - in
     - 1
     - west
     - ingress flit valid
   * - ``d2d_rx_flit``
     - in
     - 512
     - west
     - ingress flit
   * - ``d2d_rx_credit``
     - out
     - 1
     - west
     - ingress credit pulse
   * - ``d2d_tx_valid``
     - out
     - 1
     - west
     - egress flit valid
   * - ``d2d_tx_flit``
     - out
     - 512
     - west
     - egress flit
   * - ``d2d_tx_credit``
     - in
     - 1
     - west
     - egress credit pulse
   * - ``d2d_link_up``
     - out
     - 1
     - west
     - die-to-die link up
   * - ``l2_link_up``
     - out
     - 1
     - east
     - L2 link up
   * - ``l2_s<N>_rd_valid``, ``_rd_ready``, ``_rd_addr``, ``_rd_id``
     - out, in, out, out
     - 1, 1, 36, 5
     - east
     - read of slice N
   * - ``l2_s<N>_fill_valid``, ``_fill_id``, ``_fill_data``
     - in
     - 1, 5, 128
     - east
     - fill of slice N
   * - ``l2_s<N>_wb_valid``, ``_wb_ready``, ``_wb_addr``, ``_wb_data``
     - out, in, out, out
     - 1, 1, 36, 128
     - east
     - writeback of slice N
   * - ``l2_s<N>_wb_ack``
     - in
     - 1
     - east
     - write acknowledgement of slice N
   * - ``ft_in_data``, ``ft_in_ctrl``
     - in
     - 512, 32
     - south
     - feedthrough in
   * - ``ft_out_data``, ``ft_out_ctrl``
     - out
     - 512, 32
     - north
     - feedthrough out
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - north
     - AHB-Lite request
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - north
     - AHB-Lite response
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 50, 50
     - north
     - scan chains: bits 8N to 8N+7 are slice N's chains, bits 32 to 48 the
       top's core chains and bit 49 its ``fab_clk`` chain

Configuration constants
-----------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ingress buffer, ingress credits
     - 8
   * - egress credits held by the top, at most
     - 15
   * - ordering groups
     - 256
   * - hold slots
     - 16
   * - held entries a slice
     - 32
   * - held-append buffer
     - 8
   * - request queue a slice
     - 5
   * - request credits a slice
     - 6
   * - result credits a slice
     - 4
   * - top result queue (appends, ``RETRY`` and ``ERROR``)
     - 8
   * - ``MISS_ENTRIES``
     - 16
   * - writebacks awaiting acknowledgement a slice
     - 4
