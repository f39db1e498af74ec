Protocol models
===============

Two protocols of the AAU are model-checked in Murphi before their RTL: the
ordering protocol between the senders, the top and the slices, and the miss,
batch and replay pipeline of a slice. Each model is cut down to the smallest
size at which requests collide, explored exhaustively by rumur, and checked
for ownership, data, order and deadlock.

You run them with ``make model``. It calls ``model/murphi/run.sh``, which
generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16``, runs
it on 4 threads with a limit of 300 s and writes everything to
``build/murphi/``. It prints progress, one final line per model, and a
closing ``N passed, N failed`` line, and it exits non-zero when a model finds
an error, misses a cover, runs out of time or cannot be built. The log of a
failed model holds the counterexample trace. The runner needs the Debian
package ``rumur`` and gcc.

``run.sh -D NAME=VALUE MODEL`` changes one constant of a model. Each fix
that the models check has a switch constant, and clearing it brings back the
plan's first form and its counterexample, for example
``run.sh -D HAZARD_COVERS_S2=false slice_pipeline``.

Ordering model
--------------

``ordering.m`` is a message model. The sender of each group issues flits
with sequence numbers modulo M, and the link delivers them in any order. The link also
delivers duplicates of any flit in the sender's window and stale copies of
recently accepted flits. The top takes one flit at a time and decides it with
d = (seq - E) mod M: in order at 0, early from 1 to W, retry from W+1 to
M/2-1 and stale from M/2 to M-1. An early flit takes a hold slot and held
credits in the slices it addresses, and its operations are queued as held. An
in-order flit that frees held flits sends one token to each slice, listing
every freed hold slot in sequence order. The top's queue for each slice takes
a flit's slots and one token behind them, and a flit is dispatched only when
every queue it needs has room for both. A slice applies a token's hold
lists in order before it takes the next request and returns the credits. A
flit answered with ``RETRY`` goes back to the link and is sent again.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - specification
     - ``ordering``
     - ``ordering_two_groups``
   * - groups
     - 256
     - 1
     - 2
   * - modulus M, early window W
     - 4096, 32
     - 8, 2
     - 4, 1
   * - unacknowledged flits a sender keeps
     - under 2048 (rule 1 below)
     - 4
     - 2
   * - hold slots
     - 16
     - 2
     - 1
   * - slices, operations a flit sends each slice
     - 4, up to 4
     - 2, 0 or 1
     - 2, 0 or 1
   * - queue entries a slice, held entries a slice
     - 5, 32
     - 2, 1
     - 2, 1
   * - stale copies, numbers behind the sender
     - any
     - 1 to 2
     - 1

The model checks that every operation of an accepted flit is applied exactly
once, that operations of one group are applied in sequence and slot order at
each slice, that no flit that was never accepted is refused, that a busy hold
slot always matches a set bit and the reverse, that held credits are
conserved, and that no state is a deadlock. A message that a state does not
expect, such as a held operation for a hold list of another flit, is an
error.

It leaves out the order-table bypass (a decision is atomic), unordered flits,
appends, egress and the link credits. The slice applies a token in one step
and returns its credits at once. Flits have at most one operation for each
slice, so a queue needs room for one slot and one token. The ``ordering``
run reaches the retry range, credit shortage and a token that frees two
flits, but never lacks a hold slot. The ``ordering_two_groups`` run lacks hold
slots but has no retry range. The ghost state that checks the order is indexed by sequence number, so a
sender waits when a slice lags M-1 numbers behind the numbers it has issued.

Slice pipeline model
--------------------

``slice_pipeline.m`` advances the whole slice one clock cycle per rule:
S1, S2, S3, S4, S5 and W, the tag array and line store, the MSHRs, the
reservation table, the hold list, the writeback buffer and an L2 that accepts
reads at once, returns fills in any later cycle, accepts writebacks when it
chooses and performs and acknowledges them in order later. In every cycle the
environment may present one request, held request or token, return one fill
and accept or perform one write.

S2 takes the youngest of S3, S4, S5, W, the last W write and the macro read.
The macro read returns an unknown value for an entry written in the same
cycle, and using an unknown value is an error. An integer add forwards from
S3, and an FP32 add has its result only at the end of S5. A fill takes the W
slot in the cycle after it arrives, holding S1 to S5 for that cycle, and its
batch is then replayed in order ahead of new requests.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - specification
     - model
   * - lines
     - 128 indexes, direct mapped
     - lines A and B share index 0, C and D have indexes 1 and 2
   * - words a line, addresses used
     - 2
     - 2, requests to A.0, A.1, B.0, C.0 and D.0
   * - MSHRs
     - 16
     - 3
   * - reservation entries, held entries
     - 128, 32
     - 5, 1 (one hold list)
   * - writeback buffer, L2 write queue
     - 4 awaiting acknowledgement
     - 1, 2
   * - operations
     - integer, compare-swap, FP32
     - integer add of 1 (one cycle), FP32 add of 1 on A.0 (three cycles),
       held operations are integer adds to A.0
   * - data
     - 64 bits
     - values 0 and 1
   * - requests
     - unbounded
     - 4 a run, then the slice drains and starts again

Three start states are used: an empty slice, a slice holding dirty A and
clean C, and a slice holding clean B with a writeback of dirty A queued. A
ghost memory executes every request serially at the moment the slice takes it
(a held operation at the moment its token is taken) and records the old value
that it must see. The model checks that S2 returns that value, that W writes
the words of one address in request order and only into a line that is still
present, that at most one MSHR per index waits for a fill, that the drained
slice and the L2 hold the serial result, that the reservation table never
overflows, and that no state is a deadlock. Covers confirm that the FP32 wait,
the victim wait, the forward from the last write, a dirty victim, a read held
behind a writeback, a replayed miss, a join to a batch allocated in the same
cycle and a released held operation are reached.

It leaves out compare-swap, min, max and the data widths, the result path
and its credits (results always leave), resets, and the flush. The
reservation table is a list per MSHR, so its pointers are not modeled. At 4
requests a run the rest of a replaying batch is always empty when a replayed
operation misses, so moving that rest to the new MSHR is in the model but not
reached. Deadlock is checked as a state from which every step returns to
itself. A cycle of states that never completes is not checked, because the
liveness check of rumur did not finish within the time limit at these sizes.

Rules the specification must state
----------------------------------

The models could only be written once these rules were fixed. They are not
all in the plan.

Ordering:

#. A sender keeps fewer than M/2 (2048) numbers of a group unacknowledged, so
   a new flit never falls into the stale range.
#. A copy of a flit reaches the top before its group has moved M/2 numbers
   past it. A later copy can look early or in order and be applied twice.
#. The first copy of a flit to be accepted is the one applied. A later copy,
   including the original, is answered with ``ERROR``, so a sender can get
   ``ERROR`` after ``OK`` for one number and must ignore it.
#. The checks run in this order: duplicate (``ERROR``), then hold slot and
   held credits (``RETRY``), then queue room. A flit that waits only for
   queue room waits at the head of the ingress buffer and is not answered
   with ``RETRY``. ``RETRY`` and ``ERROR`` change nothing in the top.
#. A hold slot is free again in the cycle its token is queued. The held
   operations of the next flit to take it queue behind that token, so a
   slice must finish every hold list of a token before it takes the next
   transfer.
#. Held credits are checked per slice against the flit's operations for that
   slice and returned per replayed operation.

Slice pipeline:

#. The tag and line reads are issued every cycle for the operation that will
   be in S2 in the next cycle. An operation that waits in S2 reads its
   entries again in each cycle it waits.
#. The dirty bit is in the tag entry, and every W write rewrites that entry.
   The last-write forward source therefore covers the tag entry as well as
   the word, and a read of either word of a line in the cycle of a W write to
   that line gets an unknown tag from the macro.
#. The S1 hazard check joins an operation to the batch of any MSHR of its
   index, including one that the operation in S2 allocates in the same
   cycle. A replayed operation skips the batch it came from.
#. A replacing miss waits in S2 while any operation on its index is in S3 to
   W, for a clean victim too, because those operations make it dirty. A miss
   whose dirty victim finds the writeback buffer full also waits in S2.
#. A miss to a line in the writeback buffer takes its MSHR at once and holds
   only the L2 read until the acknowledgement. It does not stall the
   pipeline.
#. New requests and released held operations enter S1 only when the free
   MSHRs, less one for an operation in S2, number at least two. The plan's
   form (at least two free) lets an operation admitted with two free MSHRs
   find only the reserved one in S2 and wait there, in front of the replay
   that would free one.
#. A new or released operation enters S1 only when the reservation table
   has room for it and for the operation in S2, with the held entries set
   aside.
#. An MSHR is freed when the last operation of its batch is issued for
   replay. One batch replays at a time, filled batches wait in MSHR number
   order, and batch replay goes before token replay, which goes before new
   requests.
#. A dependent of an FP32 add takes the add's result from S5 and waits in S2
   while the add is in S3 or S4.

Counterexamples and directed tests
----------------------------------

Each counterexample below comes from the run named in the table, which clears
one switch or changes one size, and each list shows what the plan's first
form does. Cycle numbers count from the cycle in which the slice takes the
first request, and lines are as in the sizes table. Each list becomes a
directed test, run at full size with the same shape, and the review items are
those of the design review.

.. list-table::
   :header-rows: 1

   * - item
     - run
     - reported as
   * - DR1
     - ``-D TOKEN_PER_SLICE=false ordering``
     - operation applied out of sequence order
   * - DR1
     - ``-D QUEUE_DEPTH=1 ordering``
     - deadlock
   * - DR12
     - ``-D DUPLICATE_REFUSED=false -D HELD_CREDITS=2 ordering``
     - a copy of an accepted flit is accepted again
   * - DR2
     - ``-D HAZARD_COVERS_S2=false slice_pipeline``
     - two MSHRs own one index
   * - R1
     - ``-D VICTIM_WAITS=false slice_pipeline``
     - W updates a line that has left the line store
   * - R2
     - ``-D FORWARD_LAST_WRITE=false slice_pipeline``
     - S2 uses an unknown tag
   * - R3
     - ``-D RESERVED_MSHR=false -D MSHRS=2 slice_pipeline``
     - deadlock
   * - R3
     - ``-D ADMIT_COUNTS_PIPELINE=false slice_pipeline``
     - deadlock
   * - R5
     - ``-D WRITEBACK_UNTIL_ACK=false slice_pipeline``
     - an operation reads a value that serial execution would not give
   * - FP32 wait
     - ``-D FP_DEPENDENT_WAITS=false slice_pipeline``
     - S2 uses an unknown word

DR1, tokens queued late. Flits 0, 1 and 2 of one group each have one
operation for slice 1.

#. Flit 1 arrives first and is held. Its held operation enters slice 1's
   queue.
#. Flit 0 arrives in order, and its operation fills slice 1's queue. It frees
   flit 1, whose token enters slice 0's queue but waits for room at slice 1.
#. Slice 1 parks the held operation.
#. Flit 2 arrives in order, and its operation enters slice 1's queue ahead of
   the waiting token.
#. Slice 1 applies flit 2 before flit 1.

The test sends an in-order flit that frees held flits while one slice's queue
is full, followed at once by the next flit of the group with a slot for that
slice. Results must come back in sequence order.

DR1, no room for the token. With queues that hold only a flit's slots, flit 2
(both slices) arrives early and is held, and flit 1 (slice 0) then arrives in
order. It needs its slot and a token in slice 0's queue and never
dispatches. The test is the bench case of DR1 (one in-order flit with four
slots for one slice frees 16 held flits aimed at that slice).

DR12, duplicate of a held flit. Flit 1 (slice 0) arrives before flit 0 and is
held in slot 0. A copy of flit 1 arrives, takes slot 1 and the second credit,
and is accepted a second time. The test sends a held flit twice, expects
``ERROR`` for the copy and one application.

DR2, back-to-back misses to one word.

#. Cycle 0: add to D.0 (D absent).
#. Cycle 1: add to D.0.
#. Cycle 2: the first misses in S2 and takes an MSHR. The second is in S1.
#. Cycle 3: the second misses in S2 and takes a second MSHR for the index.

The test expects one L2 read, old values 0 and 1 and a final value of 2.

R1, conflict miss behind an update of the victim.

#. Cycle 0: add to B.0 with index 0 empty. The L2 returns B's fill one cycle
   after the read (cycle 3).
#. Cycle 6: add to A.0. It misses in S2 while the replayed add to B.0 is in
   S4, and B is captured as a clean victim.
#. The L2 returns A's fill one cycle after the read. It replaces B, and the
   add to B.0 then writes into line A.

The test follows with an add to B.0, which must see 1, and checks that the L2
received B's writeback. The same case behind an FP32 add is the ``fp_cas``
case.

R2, read during the W write.

#. Cycle 0: add to A.0 (A present).
#. Cycle 5: add to A.0. Its S1 read meets the first add's W write.

The test repeats the second operation at every distance from one to six
cycles, to both words of the line, and behind a fill.

R3, replay behind a waiting miss. All lines absent, two MSHRs and no
reservation.

#. Cycles 0 to 3: adds to C.0, A.0, C.0 and D.0. C and A take both MSHRs, and
   the second add to C.0 joins C's batch.
#. The add to D.0 misses with no free MSHR and waits in S2.
#. The fills for C and A return. C's replay enters S1 behind D.0 and cannot
   move, and C's MSHR frees only when its batch has been issued.

With the reservation in its first form, three MSHRs and the same lines, adds
to C.0, C.0, A.0 and D.0 in cycles 0 to 3 end the same way: D.0 was admitted
with two MSHRs free and finds only the reserved one in S2. The test fills
all but three MSHRs with misses to distinct indexes, one of them with a batch
of two, sends two more misses to new indexes back to back, returns the fills
in any order, and expects every operation to complete.

R5, read before the writeback takes effect. The slice holds clean B at index
0 and a queued writeback of dirty A (A.0 is 1, the L2 holds 0).

#. Cycle 0: add to A.0. It misses and its read waits for the writeback.
#. Cycle 2: the L2 accepts the writeback but does not perform it, and the
   read of A is sent.
#. Cycle 3: the L2 returns A's fill from its old contents.
#. The replayed add reads 0 where 1 is expected.

The test makes A dirty, evicts it with an add to B.0, then adds to A.0 while
the bench's L2 delays the write acknowledgement behind later reads. The read
of A must not leave before the acknowledgement, and A.0 must return 1.

FP32 wait. An FP32 add to A.0 in cycle 0 and an integer add to A.0 in cycle
1. The integer add reads the unfinished sum in S2. The test is the
``forwarding`` case with the dependent one, two and three cycles behind.

Run times
---------

.. list-table:: ``make model`` on the project machine, 4 threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check (s)
     - total (s)
   * - ``ordering``
     - 1,525,112
     - 13,215,856
     - 26
     - 38
   * - ``ordering_two_groups``
     - 1,494,842
     - 10,984,020
     - 22
     - 33
   * - ``slice_pipeline``
     - 1,460,382
     - 4,428,028
     - 59
     - 75

The total includes generating and compiling the verifier, and the whole
target took 147 s. Every counterexample run above ends within 30 s in all.
