Mutants of both levels
======================

The first mutant runs failed with no mutant on: every run of the bench
failed on the RTL as Yosys reads it, while the Verilator build of the same
RTL passed. The cause was the register-file simulation model. Its check for
an unknown write address, ``^waddr_in !== 1'bx``, has no two-state meaning,
and Yosys reads the ``x`` as 0, so every write to an address of even parity
cleared the whole model. The models now stay whole in the mutant runs
(``[[mutants.keep]]``, with that reason), since the netlist holds the real
macros.

``signoff run signoff/aau_top.toml --only mutants`` on commit ``69fea41``
(482 s) and ``signoff run signoff/aau_slice.toml --only mutants`` on the same
RTL and an earlier state of the bench (236 s):

=========  ================  ===============  =========
level      all modules       control logic    bars
=========  ================  ===============  =========
aau_top    29 of 30 caught   18 of 20 caught  26, 14
aau_slice  28 of 30 caught   18 of 20 caught  26, 14
=========  ================  ===============  =========

Survivors, which still need better tests::

    top   10 (all)      aau_clock_gate.sv:10  test_enable stuck at 0 at a queue entry's gate
    top   93 (control)  aau_mshr_table.sv:247 u_slice2.reset_n stuck at 1 in the miss-entry state
    top   99 (control)  aau_ahb_slave.sv:61   'ahb_haddr[11:8] == 4'h2' stuck at 1
    slice 16 (all)      aau_reservation_lists.sv:65  group_first[11] stuck at 1
    slice 21 (all)      aau_mshr_table.sv:127 free_mask[6] inverted
    slice 96 (control)  aau_mshr_table.sv:127 the free test stuck at 1
    slice 108 (control) aau_mshr_table.sv:261 the fill-state load stuck at 1

Top survivor 10 shows only with ``scan_en`` high, which no run drives. Survivor
93 lets one miss entry's state be written in the first cycle of a reset, and
the second reset cycle clears it again; since a reset lasts at least four
cycles, no run written from the specification can see it. Survivor 99 still
answers an unmapped address with ERROR, only after 7 wait states instead of 1,
because the refused access now crosses to the core domain; a test can catch
it only once the specification bounds the wait states of a refused transfer.
The slice's survivors 21 and 96 need the miss table completely full while a
batch replays, and no run yet keeps more than 15 reads open.

Survivors 109, 105, 7, 96 and 107 of earlier draws were answered by new
checks in the bench: every L2 read must be of a line that an open operation
addresses, 32 flushes each started one cycle later against an update of a
line at index 0, bursts of 1 to 16 misses with dirty victims, and 32 held
operations with a long batch behind a slow fill. HIT_COUNT and MISS_COUNT are
now tied to the traffic.

Coverage of the same bench, run separately (``--only coverage``, not yet in
CI), was 99.71% of lines (1,727 of 1,732) and 99.30% of branches (709 of
714), with no exclusion. Both levels' mutants now run in CI.

Second round
------------

The bench gained two checks: a transfer that the register map refuses must
get the two-cycle ``ERROR`` with no wait state (the specification now says
so), and a conflicts phase makes a replayed batch miss again while a stream
of slow misses is open. A hand-made copy of survivor 99 now fails the bench
("took 6 wait states before its ERROR"), and slice survivor 21 is caught by
the new conflicts phase. The top's RTL changed in the same round, so the top
drew new mutants (on commit ``4cb2ed2``'s bench, 344 s; slice 183 s):

=========  ================  ===============
level      all modules       control logic
=========  ================  ===============
aau_top    28 of 30 caught   18 of 20 caught
aau_slice  29 of 30 caught   18 of 20 caught
=========  ================  ===============

Survivors::

    top   14 (all)      clock gate test pin, seen only with scan_en high
    top   93 (control)  miss-entry state reset lost in the first reset cycle
    top   2             aau_append_held.sv:238, not yet answered
    top   105           aau_slice.sv:396 s2_writes, caught only by the AHB flush walk
    slice 16, 96, 108   as before

Top survivor 14 is of the same kind as survivor 10 before it. The top's
configuration now declares the inserted scan ports with ``scan_en`` held at
0, as the slice's does. Survivor 93 is unchanged in kind. Survivors 2 and
105 are new in this draw and have no better test yet. From the pins the
bench can only show that at most 15 reads were open, not that all 16 miss
entries were in use, which survivors 96 and 108 need.

Coverage now runs in CI with the mutants: 99.73% of lines (1,825 of 1,830)
and 99.47% of branches (748 of 752) at the top, and 100% of lines and
99.69% of branches at the slice, with no exclusion. The lines not reached
are ``aau_ahb_slave.sv`` 105 to 108, ``aau_core_regs.sv`` 131 and an
``else`` in ``aau_slice.sv`` at 1076.

Third round
-----------

The append unit, the egress packer and the ingress credit changed (a
register access now goes past the append stages, and the egress send stops
on the pin reset), and the slice's benches read the patched copy of its RTL
(``build/eco/rtl``). ``signoff run signoff/aau_top.toml --only
lock,design,bench,mutants,coverage -j 2`` and ``signoff run
signoff/aau_slice.toml --only mutants,coverage -j 2`` on commit ``dc48c03``:

=========  ================  ===============  ======================
level      all modules       control logic    coverage
=========  ================  ===============  ======================
aau_top    29 of 30 caught   19 of 20 caught  99.74% lines, 99.52%
                                              branches
aau_slice  28 of 30 caught   18 of 20 caught  100% lines, 99.72%
                                              branches
=========  ================  ===============  ======================

The first draw on the new append unit left a survivor in it, ``update_stale``
never set, which lets a group predicted to fit whole under its limit finish
in one cycle after a ``COUNTER`` write has made it no longer fit. The bench
now writes counter 3 one below its limit while a two-append group waits
behind a stalled egress, and that mutant fails the ``ahb`` run at the ports
(an append result never leaves). Survivors of this draw::

    top   1 (all)      aau_append_held.sv:256 out_select[0] inverted in the released append's slot
    top   93 (control) miss-entry state reset lost in the first reset cycle, as before
    slice 17, 22, 96, 108  the reservation group pick and the full miss table, as before

Top survivor 1 changes only the lane in which a released append travels
through the append unit. A released append always issues alone, its counter
comes from its own lane's data, and the result queue takes a lone result
whatever its lane, so the ports see no difference. A copy of the bench that
hashed every top output on every edge gave identical hashes for all eleven
runs with and without the mutant, while the mutant moved the lane of 1 of
12 released appends in the ordering run and of 72 of 120 in the first
random run; a side-by-side run of both append units for three million
random cycles gave no output mismatch. A bounded formal check of the pair
reached only five cycles, short of the nine that a release needs, so the
survivor stands as unproved rather than as equivalent. No test can catch
it, and none was added.
