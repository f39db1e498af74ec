AAU plan
========

The AAU (append and atomic unit) executes the atomic operations and ordered
append-counter increments that pixel shaders on all dies send to their home
die. The GPU has four AAUs, one for each compute die. Requests arrive in
512-bit die-to-die flits that carry up to four 128-bit requests, and results
leave in 512-bit flits that carry up to five 96-bit results. At peak the AAU
takes one flit in, sends one flit out and executes four operations in each
cycle of its 1.0 GHz core clock. The interface specification gives the
formats, the status codes and the ordering rules as they are seen at the
ports.

The AAU is built in ASAP7 at two levels. The top level, ``aau_top``, decodes
and orders flits, executes append increments and packs results. It contains
four instances, ``u_slice0`` to ``u_slice3``, of one hardened partition,
``aau_slice``. A slice caches lines of the shared buffers, executes the
other atomics on them and fills its misses from the home L2. All instances
are placed in orientation R0 and take no parameter override. One abstract
and one set of port budgets serve all four.


Names
-----

The sign-off limits and the scripts use these names.

================  ==========================================================
Item              Name
================  ==========================================================
levels            ``aau_top``, ``aau_slice``
slice instances   ``u_slice0`` to ``u_slice3``
core clock        ``core_clk`` at both levels
fabric clock      ``fab_clk``, top level only
resets            ``core_rst_n``, ``fab_rst_n``
modes             ``func``, ``shift``
west edge         ``d2d_rx_*`` (ingress), ``d2d_tx_*`` (egress),
                  ``d2d_link_up``
east edge         ``l2_s0_*`` to ``l2_s3_*`` (one port set for each slice),
                  ``l2_link_up``
south edge        ``ft_in_*``
north edge        ``ft_out_*``, ``ahb_*``, ``scan_*``
slice ports       ``core_clk``, ``core_rst_n``, ``req_*`` (requests and
                  release tokens), ``rsp_*`` (results), ``l2_*``, ``cfg_*``
                  and ``sts_*`` (configuration and status), ``scan_*``
miss entries      package constant ``MISS_ENTRIES``
================  ==========================================================


Top level
---------

A flit is registered within a few microns of the west pins and enters an
8-entry ingress buffer with bypass. Eight entries cover the credit round
trip of about seven cycles, which includes the adapter's two-cycle turnaround,
and let the link deliver one flit a cycle. The head flit is decoded where it
sits. The 36-bit line address of each request is hashed to a slice by an XOR
fold that replaces two address bits, and a slice keeps a 27-bit tag above a
7-bit index.

An unordered flit is dispatched at once. An ordered flit reads the entry of
its group in the order table. For each of 256 groups the table holds the
next expected sequence number and an arrival bitmap of the 32 numbers after
it, in two 128x64 macros split by the low bit of the group. A flit in order
is dispatched and moves the entry past all following numbers that have
already arrived. Each slice then receives one release token that lists, in
sequence order, the hold slots that this frees. An early flit takes one of
16 hold slots, and its operations are dispatched marked as held. The read,
compare and write of an entry take one cycle, and a flit of the same group
in the next cycle is served from a bypass of the entry being written.

The request crossbar has a five-entry queue for each slice. In one cycle a
queue takes up to four requests of one flit, in slot order, and one release
token behind them. A flit is dispatched only when all queues it needs have
room for its requests and its token. The token that frees flit s+1 therefore
reaches each slice after all requests of s and before any request of s+2.
Each queue sends one request or token a cycle to its slice, against credits
from the slice.

The append unit executes increments on 64 counters, each with its limit,
held in one 64x64 macro. It reads, adds, checks the limit and writes one
counter a cycle, and increments of one flit to the same counter are combined
by a prefix sum. The increments of an early flit wait in an 8-entry
held-append buffer. Append results, and the ``RETRY`` and ``ERROR`` answers
of the top, pass through the append unit into an 8-entry result queue. The
dispatch checks room in the append unit's own queue of two flits, and the
unit holds each group's results until the result queue has room for all of
them, so a stalled egress stops the unit and then the dispatch of flits that
need it. A counter access from AHB reads the counter macro in a cycle of its
own and is answered a cycle later through the unit's write path, past any
group that waits for the result queue.

The return crossbar takes up to one result a cycle from each slice and up to
four from the result queue. The egress packer sends a flit in each cycle in
which it holds a result and an egress credit, without waiting to fill the
flit.

The AHB-Lite slave runs on ``fab_clk`` and reaches configuration, status,
error capture, counter access and a flush command through a handshake
crossing into the core domain. Until the core domain has finished its
initialization walks, an access that needs it ends with an AHB error
response.

The memory fabric's L2-to-shader read-return bus (512 data and 32 control
bits) crosses the AAU from the south edge to the north edge. It is
registered exactly twice on ``core_clk``, in a station behind the south pins
and in a station ahead of the north pins, which gives a latency of two
cycles. The station data registers are clock-gated by the valid bit of the
control field. The stations have no reset, and a reset of the AAU drops no
beat.


Slice
-----

A slice accepts one request or token a cycle. It caches 128 lines of 16
bytes, direct mapped, in a tag array (one 128x64 macro) and a line store
(two 128x64 macros, each holding one 64-bit word of each line). A
reservation table (two 128x64 macros, 128 entries of 128 bits) holds the
operations that wait for a fill and the held operations.

======  ====================================================================
Stage   Work
======  ====================================================================
S1      Request registered at the slice pins. Hazard check against the
        operation in S2 and against the MSHRs by index. Tag and word reads
        issued.
S2      Tag compare, word select and forward from S3, S4, S5, W and the kept
        last write, youngest first. Old value registered as the result.
S3      Integer, compare-swap and FP32 min and max, or the first cycle of
        FP32 add.
S4, S5  FP32 add, or the S3 result carried along.
W       Each operation writes its whole 64-bit word, and the line store
        takes one write a cycle.
======  ====================================================================

An integer result is forwarded to the next operation on the same word in the
next cycle. An operation that depends on an FP32 add waits in S2 until the
add ends, three cycles after it starts.

The last W write, with its address and data and including fills, is kept for
one more cycle as a forward source. An operation five cycles behind a writer
reads the macro in the cycle in which the writer's write lands, and a macro
returns unknown data when one address is read and written in the same cycle.
The project's simulation model of the macro returns unknown data in that
case too, and a missing forward therefore shows up in simulation.

A miss allocates an MSHR, parks the operation in the reservation table and
sends a read to the L2. MSHRs match by index, not by line. An operation to
an index with a pending miss joins that miss's batch whatever its line,
including an operation one cycle behind the miss in S2. After the replay it
hits or misses in the normal way. A fill is always accepted while the link
is up, and its acceptance never waits for a writeback or for the result
path. It enters the pipeline as a write that takes the W slot and then
replays its batch in order, ahead of new requests.

A miss that replaces a valid line waits until every older operation on that
index has left W. It then reads the victim's tag, dirty bit and both words
again, which gives the captured victim all updates. A dirty victim goes to
the writeback buffer. The entry stays there, and holds off misses to its
line, until the L2 acknowledges the write. The interface specification
states that a read accepted after that acknowledgement returns the written
data.

A replayed operation can miss again, for example when a batch holds several
lines of one index. One MSHR is reserved for such a replayed miss, and the
rest of the batch joins it. When no other MSHR is free, new requests and
released operations stop before S1. A replay therefore always finds its
MSHR.

Held operations are kept in one list for each hold slot and may use at most
32 reservation-table entries. The slice returns a held credit to the top as
each entry frees. A release token replays its hold lists in order before the
slice takes any later request.

After a core reset, initialization walks clear the tag arrays, the order
table and the counter table. No credit is returned until the walks end.


Hit latency
-----------

A hit without contention must leave the egress pins at most 12 cycles after
its flit enters. Cycle 0 is the cycle in which the flit is valid at the
``d2d_rx_*`` pins.

=====  =====  ==============================================================
Cycle  Level  Work
=====  =====  ==============================================================
0      top    flit registered at the west pins
1      top    flit decoded at the head of the ingress buffer, slots hashed,
              order table read
2      top    order table entry registered ahead of the head
3      top    order decision, order table write, dispatch check
4      top    request written to its slice queue, or bypassed when the
              queue is empty
5      slice  S1
6      slice  S2
7      slice  result registered at the ``rsp_*`` pins (S3)
8      top    return crossbar register
9      top    egress flit registered at the west pins
10     top    result valid at the ``d2d_tx_*`` pins
=====  =====  ==============================================================

The estimate is therefore 10 cycles. The flit waits one cycle between decode
and the order decision while its order-table entry is read and registered,
because the macro's read and the decision behind it do not fit one cycle at
1.0 GHz. Two cycles remain for stages added for distance or timing. The
testbench measures the figure in its workload run.

=========================  =========  ================
Figure                     Planned    Measured
=========================  =========  ================
hit latency (cycles)       10         9 (workload run)
=========================  =========  ================


Memories
--------

==========================  ==================  ===========  =====  ===  =====
Use                         Macro               Size (µm)    Slice  Top  Total
==========================  ==================  ===========  =====  ===  =====
order table                 fakeregfile_128x64  8.36 x 33.6         2    2
append counters and limits  fakeregfile_64x64   8.36 x 28.0         1    1
tag array                   fakeregfile_128x64  8.36 x 33.6  1           4
line store                  fakeregfile_128x64  8.36 x 33.6  2           8
reservation table           fakeregfile_128x64  8.36 x 33.6  2           8
all                                                          5      3    23
==========================  ==================  ===========  =====  ===  =====

The slice column counts the macros in one slice.

Each macro is reached through a wrapper, and both of its clock pins take
``core_clk``. Writes are whole entries, and the write masks are tied high.
No function relies on a read and a write of one address in the same cycle,
since the forward paths cover that case. The project writes the simulation
model, since the kit ships no usable one.

The kit's views of these macros are typical only (0.70 V, 25 C). The slow
corner therefore derates them by 10%, and a read output takes about 240 ps
(218 ps in the view). Timing figures that rest on these views are estimates.
Macro inputs need 50 ps of hold, which costs about two delay cells an input
at the fast corner, or about 1,000 cells a slice. The signal pins lie on the
macro's west edge on M4, and the macro blocks M1 to M4. A level routes over
it on M5 and above.


Size
----

All sizes here are estimates until the first synthesis. The top is mostly
registers.

==============================================  =========
Top registers                                   Planned
==============================================  =========
input register and 8-entry ingress buffer       4,600
request queues                                  2,400
return crossbar and egress                      1,000
feedthrough stations                            1,088
control                                         1,000
all                                             10,088
==============================================  =========

With its multiplexers and port buffers the top comes to about 25,000 cells.
This is well above the specification's first estimate of 16,000 but within
its limit of 32,000. Because the function cannot shrink, the first synthesis
corrects the planned size and the floorplan follows it.

A slice is planned at 22,000 cells, which include the hold cells at its
macro inputs. ``MISS_ENTRIES`` moves its size more than anything else. It is
planned at 16 and accepted from 8 to 24, and it is set after trial synthesis
to the value that comes nearest 22,000 cells per slice. It is a package
constant because a hardened partition takes no parameter override. Peak
throughput does not depend on it, only the number of distinct missing lines
that a slice tolerates.

The table compares the plan with the synthesis of the frozen RTL (see
``runs/`` for the records). The top came to 65,094 cells at its first
synthesis, over the size that sign-off allows, and an area pass brought it
under that size.

============================  ========  ================
Figure                        Planned   Frozen RTL
============================  ========  ================
top cells                     25,000    44,893
top registers                 10,088    13,150
slice cells                   22,000    21,620
slice registers                         4,527
``MISS_ENTRIES``              16        16
============================  ========  ================

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen from commit ``74f849e`` on, and the
outline below is fixed from it. A later RTL change needs a reason from a
report, a review or a failing test, and the floorplan figures are then
derived again.


Floorplan
---------

The four slices are stacked from south to north as strips. Each reaches from
the top's logic column on the west to a 4 µm margin at the east edge. A
slice therefore takes requests and returns results on its west edge, next to
the column, and has its L2 port at the east edge of the AAU. A top strip
runs along the south and north edges for the feedthrough stations, and plain
channels separate the slices. Above the slices the top uses only M7, whose
tracks run north and south, and the top needs no east-west route over a
slice.

The outline is fixed at RTL freeze from the slice's placed area at 53%
utilization. If a size below changes, derive the outline again in the same
way.

Slice area
~~~~~~~~~~

A slice holds five 128x64 macros of 8.36 x 33.6 µm. After detailed placement
with scan, its cells, taps and macros take 4,840 µm² (run of the slice
floorplan). At 53% utilization the slice core needs 4,840 / 0.53 =
9,132 µm².

The height comes from the macros. They stand upright on the south edge and
block M1 to M4, so every east-west wire of the slice's western half crosses
them on M5 and M6 or in the channel above them. A 9.6 µm channel did not
route and a 15 µm channel did (see the run record of the slice floorplan),
so the slice core is 180 rows, or 48.6 µm, high. It is then 9,132 / 48.6 =
187.92 µm wide, and the macros end 93.6 µm from its west edge, inside the
western half. With a row of margin above and below, the slice is
187.92 x 49.14 µm.

Outline and column
~~~~~~~~~~~~~~~~~~

The stack is two 9.7 µm strips, four slices of 49.14 µm and three 4.6 µm
channels, which makes the AAU 230.31 µm high. The 1.4:1 outline makes it
322.43 µm wide. The column takes the width that remains after the slice and
the 4 µm east margin, or 130.52 µm.

The column holds the whole top except the feedthrough stations: 44,900
cells at synthesis, of which 13,150 are registers, and three macros. The
floorplan estimates it at 26% before placement. The slice's height, and not
the top, sets the outline. The smallest slice that would leave the column
at 53% is about 163 rows high, and its channel above the macros would be
too narrow to route.

Strips, channels and margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A feedthrough station has 544 scan registers, or 198 µm². Spread along the
80 µm band in a 10 µm strip it has 800 µm² and sits near 25% before its
clock gates and buffers. The strips are about 10 µm high for that reason,
and they run from the column to the east edge.

No slice signal crosses a channel, because all slice ports lie on the
slice's west or east edge. A channel carries only the few top nets that
reach the east pins (``l2_link_up``) and rows for their repeaters. For these
about 5 µm (about 18 rows) is planned. The specification allows up to 12 µm.

The east margin holds a straight wire from each ``l2_*`` pin of the AAU to
the slice pin at the same height, and 4 µm is enough for that.

Feedthrough band
~~~~~~~~~~~~~~~~

The 544 feedthrough bits run north on M7 in one band over the slices'
eastern half, away from their macros. At the M7 pitch of 0.064 µm the bits
need 544 x 0.064 = 34.8 µm of tracks. The band also keeps the grid's VDD and
VSS M7 strap pair about every 8 µm, and each pair with its spacing takes
about 1.6 µm, or 25 of the 125 tracks in 8 µm. The bits therefore need
544 / 100 x 8 = 43.5 µm of band. The global router also holds back a share
of every track for vias and pin access, 5% on M7, and a first trial route
of a 45 µm band had too few tracks left, so it spread the bits over the
slices and overflowed there by 129,000 on M3. A 54 µm band routed without
overflow, but the bits then filled about 85% of its free tracks, and the
detailed router moved 157 of the 544 bits off M7 into the east margin and
the channels on M2 to M6, where their slew reached 1.36 ns at SS. The global
router, however, counts only about 2 free M7 tracks in each 0.57 µm gcell
over the slices, against the detailed router's 7, so it saw about 420 tracks for the 544
links in an 80 µm band and again sent links through the east margin, where
they shorted to the slices' supply pins. A 150 µm band did not help: the
global router still sent links through the column and the margin, and
detailed routing stalled at 2,912 violations (``runs/top_fifth_pass.rst``).
The band is therefore 80 µm wide, from 231.44 to 311.42 µm east of the
AAU's west edge, and each link that the global router sends off M7 gets a
guide of its own before detailed routing: a column of M7 five gcells wide
at its station register, down to its repeater's channel, and a run along
that channel on M4 to M6 (``flow/top_link_guides.tcl``). With those guides
detailed routing converged to 114 violations (``runs/top_seventh_pass.rst``).
Each station is spread along the band in its strip.

The M7 route between the stations is about 210 µm long. At the kit's M7
resistance and capacitance (12.5 Ω and 0.147 fF a micron) it has 2.6 kΩ and
31 fF, but the extracted links reached 3.4 kΩ and 45 fF, and half of them
broke the 320 ps slew limit at the north station with any driver. Each link
therefore has one ``BUFx4f`` repeater in a channel. The repeaters stand in bit
order 0.22 µm apart over 119.5 µm that ends at the band's east edge, dealt
in turn to the three channels, so that no channel takes more than a third
of the links' jogs.

Regions
~~~~~~~

Origins are lower left corners, measured from the AAU's lower left corner.
The floorplan script snaps all edges to the 0.27 µm rows and 0.054 µm sites,
which can move a figure by a fraction of a row.

==================  ==================  ===================
Region              Size (µm)           Origin (µm)
==================  ==================  ===================
AAU outline         322.43 x 230.31     0, 0
west column         130.52 x 230.31     0, 0
south strip         191.92 x 9.98       130.52, 0
``u_slice0``        187.92 x 49.14      130.52, 9.98
``u_slice1``        187.92 x 49.14      130.52, 63.70
``u_slice2``        187.92 x 49.14      130.52, 117.41
``u_slice3``        187.92 x 49.14      130.52, 171.12
channels            187.92 x 4.57       130.52, 59.12 and
                                        130.52, 112.84 and
                                        130.52, 166.55
north strip         191.92 x 10.05      130.52, 220.26
east margin         4.00 x 210.28       318.44, 9.98
feedthrough band    79.97 x 230.31      231.44, 0
==================  ==================  ===================

The outline is 322.434 x 230.310 µm, or 74,260 µm². The strips and the
column lose a row at the die's south and north edges, where the core
begins.

Macro placement
~~~~~~~~~~~~~~~

A slice's five macros stand upright in its western half, flush with its
south edge, and their pin edges face shared logic lanes. In R0 a macro's
pins are on its west edge, and MY turns them to the east.

=====  ======================  ===========  ==========================
Order  Macro                   Orientation  Pins face
=====  ======================  ===========  ==========================
1      tag array               R0           input logic, to the west
2      line store, word 0      MY           data lane
3      line store, word 1      R0           data lane
4      reservation table 0     MY           reservation lane
5      reservation table 1     R0           reservation lane
=====  ======================  ===========  ==========================

Order 1 is the westernmost macro. The data lane holds the tag compare, the
word select, the forward paths and the integer unit. The MSHRs, the
writeback buffer and the L2 registers lie in the slice's eastern half, near
its L2 pins.

In the column the three top macros stand upright along its east side, at
mid-height where the flit enters, in R0 with their pins facing the decode
and order logic. Each request queue and each return register lies beside its
slice, a few tens of microns from the slice's west pins, and reaches them
over the macros on M5 to M7. The AHB slave and the rest of the ``fab_clk``
logic lie at the north end of the column, next to their pins.

Nearly every M4 track in front of a register file's pin edge carries one of
its 208 signal pins' wires, so the cells there are reached on M2 and M3
alone. With the 150 µm band, repair and the tree packed that strip to 94%
and detailed routing left 2,728 violations there
(``runs/top_fifth_pass.rst``). With the 80 µm band it stays near 74% and
routes; the flow can pad the cells there at every legalization
(``PIN_EDGE_PADDING``), which the current pass leaves off
(``runs/top_sixth_pass.rst``).

Pins
~~~~

=====  ====================================================================
Edge   Pins
=====  ====================================================================
west   ``d2d_rx_*``, ``d2d_tx_*`` and ``d2d_link_up``, with ``core_clk``
       and ``core_rst_n`` at mid-height
east   ``l2_s<N>_*`` of each slice at that slice's height, ``l2_link_up``
south  ``ft_in_*`` in bit order within the band
north  ``ft_out_*`` in bit order within the band, and ``ahb_*``,
       ``fab_clk``, ``fab_rst_n`` and ``scan_*`` above the column
=====  ====================================================================

The pin orders of the west and east edges and of the feedthrough are written
out for the neighbouring teams.

Layers and cells
~~~~~~~~~~~~~~~~

Slices route on M1 to M6. The top routes on M1 to M7 and uses M8 and M9 for
power only. At each level SLVT cells are at most 25% of the cells, and LVT
cells are not limited.


Clocks and timing
-----------------

==============  ======  ==============================  =====================
Clock           Mode    Frequency                       Enters at
==============  ======  ==============================  =====================
``core_clk``    func    1.0 GHz                         west edge, mid-height
``fab_clk``     func    500 MHz, asynchronous to        north edge, above the
                        ``core_clk``                    column
both            shift   100 MHz, scan enable at 1
==============  ======  ==============================  =====================

Setup and hold are checked at SS (0.63 V, 100 C) and hold also at FF, with
30 ps of setup and 10 ps of hold uncertainty.

The top's ``core_clk`` tree drives the top's registers and the clock pin of
each slice. A slice's views publish its insertion delay, from its clock pin
to its registers. The top's tree reaches each slice pin earlier by that
amount, and the registers of both levels see the same edge.

Each feedthrough station has a clock root of its own beside its clock gates,
fed from the tree net whose arrival brings the station's registers to the
mean arrival of the top's registers, through a line of repeaters down the
column and along the station's strip. The south station is aimed 40 ps
earlier, because its inputs' hold budget counts from a register at the mean
with no minimum delay outside. The north station is aimed 30 ps earlier,
because aimed at the mean it came 22 to 54 ps after the mean on final
data (``runs/top_fourth_pass.rst``). Each feedthrough input also gets one or two
of the kit's slowest hold buffers beside its register, so that the hold
repair does not fill the station's rows with small buffers.

The five registers that drive the east pins (``l2_link_up`` and each
slice's copy of the L2 link state) stand beside those pins, outside the
column. Each gets a clock buffer of its own, fed from the tree net whose
arrival, with its wire counted at 0.5 ps a micron, brings the register to
the mean arrival. Left to the tree builder, they shared a leaf at the east
end of the south strip, fed from the column through 280 µm of wire, and one
was clocked 290 ps after the mean.

=============================  ======================================
Figure                         Measured
=============================  ======================================
slice insertion delay          300.4 ps at SS (routed slice's views)
south station registers        443.6 ps against a mean of 500.1 ps
north station registers        458.1 ps against a mean of 500.1 ps
=============================  ======================================

The station figures are at SS on placement parasitics, at the top's tree
stage (``runs/top_seventh_pass.rst``).

Signals cross between ``core_clk`` and ``fab_clk`` only through
synchronizers, in the AHB handshake crossings and for single status bits
such as core-ready. Each crossing synchronizes its control signal in two
registers and holds its data stable until the acknowledgement returns. The
data paths between the clocks are constrained to one core period (1.0 ns)
without a hold check, because the synchronized request reaches the receiving
logic at least one core period after it is sent.

Top ports
~~~~~~~~~

These budgets are the specification's, outside the AAU on the edge of each
interface. Each port is registered within a few microns of its pin.

======================  ======  ===========================
Ports                   Edge    Outside the AAU
======================  ======  ===========================
``d2d_*``               west    400 ps
``l2_*``                east    550 ps
``ft_in_*``             south   500 ps
``ft_out_*``            north   500 ps
``ahb_*``               north   45% of 2 ns, or 900 ps
======================  ======  ===========================

Slice ports
~~~~~~~~~~~

A slice pin sees the top's budget less the top's register and wire on the
way. One set serves all four instances. The figures are times outside the
slice on ``core_clk``, and the slice pins carry the same driver and load as
the AAU's pins.

========================  =====  ======  ====================================
Ports                     Mode   Budget  Derivation
========================  =====  ======  ====================================
inputs from the top       func   300 ps  top register 100 ps, a few tens of
(``req_*``,                              microns of buffered wire 60 ps,
``rsp_credit``,                          clock mismatch 50 ps, and 90 ps left
``cfg_*``,                               for routing around the column macros
``core_rst_n``)
outputs to the top        func   300 ps  buffered wire 60 ps, select logic
(``rsp_*``,                              ahead of the return crossbar
``req_credit``,                          register 100 ps, setup 40 ps, clock
``req_hold_credit``,                     mismatch 50 ps, and 50 ps left
``sts_*``)
``l2_*``, in and out      func   570 ps  550 ps outside the AAU, and 20 ps
                                         for the wire across the 4 µm east
                                         margin and the via stacks at both
                                         pins, which add under 10 ps
``scan_*``                both   300 ps  as for the other ports to and from
                                         the top, far inside the 10 ns
                                         shift period
========================  =====  ======  ====================================

The register and setup times are those of the kit's scan register at SS.
With these budgets a slice keeps 1,000 - 300 - 30 = 670 ps between its pin
and its pin register on the ports to and from the top, and 400 ps on
``l2_*``.

Critical paths
~~~~~~~~~~~~~~

==================  ==========================================================
Path                Plan
==================  ==========================================================
slice S2            macro output 240 ps, 27-bit tag compare, word select,
                    6:1 forward select (S3, S4, S5, W, kept write, macro) and
                    setup within about 750 ps
order table loop    macro output, bypass select, 12-bit compare, bitmap
                    search, write data at the macro's setup
integer forward     64-bit add or compare back to its input register
                    through the forward select in one cycle
==================  ==========================================================


Resets
------

``core_rst_n`` resets the core domain and ``fab_rst_n`` the fabric domain.
Both are active low. Each domain's functional reset comes from a
synchronizer on that domain's clock whose registers have no asynchronous
clear. Assertion and release therefore both start from a clock edge and are
timed like any other path. The synchronous resets of the functional
registers need this, because an asynchronous assertion would reach them at
an untimed moment. The synchronized core reset reaches the ``core_rst_n``
pin of each slice as a timed input.

A raw reset must be held low for at least 4 cycles of its clock, with the
clock running. ``d2d_link_up`` and ``l2_link_up`` fall within 3 core cycles
of the assertion of ``core_rst_n``, which covers the two synchronizer
registers and the output register. Neither reset touches the feedthrough
stations. The interface specification gives what each reset alone does at
the ports.

The core half of the register crossing runs no request until the core-ready
bit is set. It answers with an error any request toggle that changed before
then, because that change is left over from before a reset or comes from a
fabric half whose own reset has not yet acted. A fabric domain whose reset
arrives only after the core's walks have ended starts from an unknown state,
which no core-side logic can guard against, so the fabric reset must be
asserted with or before the core reset at power-up.


Power grid
----------

A slice carries its supply on M1 and M2 rails and on M5 and M6 straps, and
its supply pins are its M6 straps. The macros' M4 supply bars connect to the
M5 straps above them. The top uses the same rails and straps in its rows and
adds three layers:

- M7, north and south, a VDD and VSS pair about every 8 µm across the whole
  AAU, over all of each slice, its macro half included, with vias to the
  slice's M6 strap pins where they cross
- M8, east and west, a pair of 2 µm straps every 10 µm, one centred on
  each bump row and one between, and a third 2 µm strap in the middle of
  each 5.2 µm space between two pairs, VDD and VSS by turns
- M9, north and south, the same as M8, with the pairs centred on the bump
  columns

The third M8 and M9 straps are added after routing (``flow/top_grid_straps.tcl``),
since no signal runs on M8 or M9.

The grid is fed from bumps on a 30 µm grid whose first site is 20 µm from
the AAU's lower left corner in both directions, ten columns by seven rows.
VDD and VSS alternate along each row and column, which gives 35 sites of
each. The IR run models each bump as source points every micron along the
M9 strap of its net whose middle lies under a 10 µm pad centred on the
site; the third straps lie at the pads' edges and get none. Each
slice draws 49.3 mW in the workload run, 197 mW of the AAU's 239 mW, and the
top's grid carries it to the slices' M6 strap pins. The slice's abstract
writes each strap pin as pieces one M5 pitch (5.4 µm) long, so that an IR
analysis that feeds a block's current at the middle of each pin shape feeds
it along the strap, as the slice draws it. With that current, M8
and M9 pairs of 1.6 µm straps every 20 µm and bumps on a 40 µm grid dropped
5.87% at the top (``runs/top_fourth_pass.rst``). 2 µm is the widest strap
that the kit allows on M8 and M9. This bump pattern is the plan, and the die's bump map replaces
it when chip integration supplies one.

The specification allows a static drop of 3% on each rail across both
levels, counting 2.5 mW (3.6 mA at 0.70 V) for each macro. Because the drops
of the two levels add, the limit is shared out as 1.0% inside a slice and
2.0% in the top's grid. The 3% is taken from the SS supply of 0.63 V, while
the IR check runs at the typical corner, 0.70 V. When you compare a drop in
millivolts, use the column of the supply at which it was computed.

=====  =====  ===================  ========================
Level  Share  At 0.63 V (SS)       At 0.70 V (typical)
=====  =====  ===================  ========================
slice  1.0%   6.3 mV               7.0 mV
top    2.0%   12.6 mV              14.0 mV
both   3.0%   18.9 mV              21.0 mV
=====  =====  ===================  ========================

A slice's five macros draw 17.9 mA and the top's three draw 10.7 mA. The
standard cells' power comes from the activity of the testbench's workload
run.


Scan
----

All registers are scan registers. The kit's scan register (SDFH) has no
asynchronous reset, and the functional registers therefore use synchronous
resets. Clock gates use the kit's ICG cell behind a wrapper, with its test
enable on ``scan_en``, so that a shift reaches all registers. The scan ports
stand in the RTL of both levels. In shift mode both clocks run at 100 MHz.
The shift SDCs hold the scan enable pin of every scan register at 1 and give
``scan_en`` a 300 ps input budget, so that the clock gates still pass the
clock and every register is timed. Holding ``scan_en`` itself at 1 would stop
the clock at every gate in static timing.

======  ============  ===================================================
Level   Clock         Chains
======  ============  ===================================================
slice   ``core_clk``  8
top     ``core_clk``  17
top     ``fab_clk``   1
======  ============  ===================================================

Chains hold at most 800 registers, which bounds a slice at 6,400. The top
has 13,044 ``core_clk`` registers after its timing pass, so 16 chains would
hold 815 each, and it has 17, which hold about 770. No chain ends on
a synchronizer's first stage, because the last register of a chain drives
its ``scan_out`` pin directly in all modes and a first stage can be
metastable. Each chain has a ``scan_in`` and a ``scan_out`` pin at the AAU's
north edge, 50 of each in all.
