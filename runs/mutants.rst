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

The first shows only in shift mode, where no bench run shifts. The reset
survivor needs a run that reaches a state of the miss table that reset must
clear, and the AHB one an unmapped access beside the 0x200 block that must answer an
error. Both levels' mutants now run in CI.
