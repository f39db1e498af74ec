Slice rebuilt, with the repair after routing
============================================

The slice was rebuilt from an empty build folder on a new machine, on the
flow of commit ``5140de2`` with the repair after routing added as a stage
(``flow/eco.tcl``, commit ``6b65cff``), at 8 threads (10 for the repair).
Every stage up to detailed routing gave the figures of the frozen run in
:doc:`frozen_back_end` again, to the picosecond, so the flow repeats at a
fixed thread count.

==========================  =======  ==========================================
Stage                       Time     Result
==========================  =======  ==========================================
synthesis to placement      131 s    22,947 cells, +88.6 ps (ideal clock)
clock tree                  75 s     +23.9 ps SS, hold +4.0 ps FF
global route                1,298 s  -18.1 ps SS (TNS -226.2), overflow 296
detailed route              2,978 s  0 violations
==========================  =======  ==========================================

Repair after routing
--------------------

The stage extracts the routed slice in a session of its own and reads the
parasitics at each corner. It then gives each group of register clock pins
over 55 ps of slew at TT a buffer among them, repairs slew and capacitance,
buffers the drivers of nets whose extracted wire still breaks the slew
limit, and repairs setup and then hold with the scan enable free. Only new
and resized cells are legalized; every other cell is locked. The wires of
each net whose pins changed or moved are destroyed and routed again.

::

    eco_before   slow setup wns -57.0 ps tns -296.9 ps hold wns -18.1 ps
    eco_before   fast setup wns 205.9 ps tns 0.0 ps hold wns -46.3 ps
    eco_repaired slow setup wns 20.1 ps tns 0.0 ps hold wns 17.5 ps
    eco_repaired fast setup wns 205.9 ps tns 0.0 ps hold wns 5.0 ps
    eco: 178 new or resized cells
    eco: 348 nets to route again

These are figures on the extracted parasitics of the old routes, with the
changed nets estimated. The detailed routing of the 348 nets converged this
time (2,134, 294, 225, 11, 11 violations after its first five passes).

After routing, the repair made the slice worse, not better::

    eco_after slow setup wns -100.9 ps tns -1149.6 ps hold wns -52.0 ps
    eco_after fast setup wns 204.7 ps tns 0.0 ps hold wns -106.9 ps
    eco: 0 routing violations left

``signoff run signoff/aau_slice.toml --record`` on this slice::

    SIGNOFF OPEN aau_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical
    fail setup/func/SS: -0.10093 ns, s5_exec_reg/QN to u_line_ram0.u_macro/ren_in; 79 of 9449 endpoints miss
    fail hold/func/FF: -0.10692 ns, u_input_buffer.head_reg[121]_reg/QN to token_active_reg/D; 296 of 9449 endpoints miss
    fail slew/func/SS: 11 pins over; worst clkbuf_leaf_40_core_clk_regs/A 0.47 ns (at most 0.32)

The register clock pins now stay under 60 ps of slew (54.6 ps at TT in the
clock report of the views), but the inputs of the leaf clock buffers reach
470 ps. The cause is in the repair's own log: the step that buffers the
driver of every net still over the slew limit took a clock trunk as well
(``clkbuf_2_1__f_core_clk_regs/Y buffered for slew``), and put a BUFx6f
between that trunk buffer and its leaf buffers. That slows and delays every
register below it, which the hold and setup misses at FF and SS follow. The
step must leave clock nets to the clock-pin buffers above it; the next run
of the stage does that.

Second run of the repair
------------------------

The second run (commit ``dcc26f7``) leaves clock nets out of the
driver-buffer step. Before routing its changes it gave the same figures as
the first (+20.2 ps setup at SS, +5.0 ps hold at FF, 179 cells, 353 nets),
and no clock net was buffered. Its detailed routing went 2,701, 514 and 391
violations in its first three passes, stayed at 4 for about twenty passes,
and ended clean::

    eco_after slow setup wns -145.3 ps tns -420.3 ps hold wns 18.0 ps
    eco_after fast setup wns 205.1 ps tns 0.0 ps hold wns -13.3 ps
    eco: 0 routing violations left

``signoff run signoff/aau_slice.toml --record`` on it::

    SIGNOFF OPEN aau_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical
    fail setup/func/SS: -0.14534 ns, s2_kind[1]_reg/QN to token_active_reg/D; 6 of 9449 endpoints miss, by 0.4203 ns in all
    fail hold/func/FF: -0.013334 ns, u_reservation_walker.position[2]_reg/QN to u_input_buffer.head_stored_reg/SI; 3 of 9449 endpoints miss
    fail slew/func/FF: 6 pins over; worst clkbuf_leaf_40_core_clk_regs/A 0.3405 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.12593 ns, request_q[117]_reg/CLK; 3 of 555 port registers over
    fail drop/VDD: 1.2023 %, at clkbuf_macro_u_resv_ram0_u_macro_wclk (71.82, 31.86)

Hold is nearly closed (3 scan-in endpoints, 13.3 ps) and the register clock
pins stay under 60 ps (51.5 ps at TT), but setup at SS is worse on 6
endpoints than before the repair (-145.3 ps against -57.0 ps), although
the repair had left it at +20.2 ps on the old routes. The six paths were
not read yet, so the cause is not known. The next round reads them and
repairs them on the new extraction.

Cause of the setup loss
-----------------------

The worst path after the repair stage, ``s2_kind[1]_reg`` to
``token_active_reg/D`` (-145.3 ps at SS), was read on the rebuilt slice.
Its wires were compared with those of the routed database before the
repair:

==============  ==========================  ==============  ==============
cell            role                        wire before     wire after
==============  ==========================  ==============  ==============
``_35838_``     OR5 into the hold buffers   48.8 um         4.8 um
``hold10896``   new hold buffer             not there       92.5 um
``_35604_``     ``line_read_enable``        79.0 um         132.8 um
==============  ==========================  ==============  ==============

The repair put a hold buffer beside the OR5 at x = 50.5 um, 21 um from its
load, and the router took 92.5 um to reach it, where the repair had
estimated the plain distance. A resized cell's net (``line_read_enable``)
grew by 54 um the same way. The repair's +20.2 ps on estimates therefore
became -145.3 ps on the new routes.

A swap of threshold voltages needs no routing, so one was tried on the
extracted repaired slice in a session of its own (``repair_timing -setup
-sequence vt_swap``). By that session's own timing, 134 swaps gave +7.7 ps
at SS, but hold at FF fell from -13.3 to -19.9 ps, and with the swaps that
broke hold taken back the slice stood at -19.6 ps (``token_active_reg``),
hold unchanged; that result was not written and read again. The same step
inside the repair stage, with the swaps written to the database in a
further session, reported +7.7 ps in its own session, but the written
database read afresh gave -102.2 ps at SS and -13.3 ps at FF: the stage's
session had timed a state that it did not write. The step was not adopted.
A swap stage that reads the routed database afresh is the next attempt.
