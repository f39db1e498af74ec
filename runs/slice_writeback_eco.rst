Slice: the writeback room as an ECO
====================================

The slice let at most three writebacks wait for their acknowledgement,
where the interface specification (L2 ports, and Configuration constants)
allows four. Its ``writeback_room`` flag is computed a cycle ahead and
reserved an entry for a line read that might enter S2 in that cycle, whether
or not one did, so the fourth entry filled only when line reads came in
consecutive cycles. The repair counts the line read actually taken
(``take_capture || take_flush``) in place of the constant one. The other
flags computed the same way (result, miss entries, reservation table) were
read against the specification: the miss-entry reserve is stated there
(three free entries, four while S2 holds an operation), and the result queue
and the reservation table have no figure at the ports.

New layout of the repaired netlist
----------------------------------

The repaired RTL was first taken through the slice's flow from synthesis
(build folder ``build8``, 8 threads). Synthesis gave 21,264 cells against
the frozen netlist's 21,620, placement and the tree were as good as before
(+28.9 ps at placement, +25.2 ps after the tree's repair), but the first
global route overflowed by 9,638 over the line-store and reservation macro
pair::

    M2  187487  101145  53.95%  28 /  1 / 1709
    M4  207353  108361  52.26%  52 /  2 / 4965
    M6  170888   59527  34.83%  14 /  1 / 1877
    Total  1066770  432138  40.51%  97 / 47 / 9638

Every overflowed gcell lies between x = 50 and 70 um, over ``u_line_ram1``
and ``u_resv_ram0``, which stand back to back and leave only M6 for
east-west wires over their 17 um. Counted from the placed pins, 709 nets
span that pair (the frozen floorplan's record counted 839 over the busiest
column), so the demand is not larger; the placement of the new netlist put
the line-store data and the input buffer's head on both sides of the pair
in a way that the global router could not resolve. The frozen netlist,
run again on this machine from the same flow, overflowed by 94 at the same
point (the frozen record gives 296 for the whole stage), so the floorplan
is sensitive to small changes of the netlist. The new layout was stopped
during the global route's repair, before detailed routing.

ECO on the routed slice
-----------------------

The repair is therefore made as an ECO on the frozen slice's routed and
repaired database (``6_4_eco.odb``). ``rtl/`` keeps the frozen text, and
``eco/aau_slice_writeback_room.patch`` holds the change, which
``make eco-rtl`` applies to a copy in ``build/eco/rtl`` that the benches and
the slice's sign-off read. Stage ``6_5_eco_rtl``
(``flow/eco_writeback_room.tcl``) adds the new term with seven cells. The
new flag is the old one OR (no line read taken AND count plus the line read
in S2 = 3), and like the old one it is cleared in reset. Synthesis encodes the S2 kind one hot (bit 0 a capture, bit 3 a
flush, as its FSM recoding reports), so the D pins of those two bits carry the line read taken, and
their outputs and ``s2_valid`` give the line read in S2::

    not_taken   = NOR2(D(s2_kind[0]), D(s2_kind[3]))
    line_in_s2  = NOR2(QN(s2_valid), AND2(QN(s2_kind[0]), QN(s2_kind[3])))
    odd         = XNOR2(QN(count[0]), line_in_s2)
    three       = AND4(not_taken, QN(count[2]), INV(QN(count[1])), odd)
    room_next   = AO21(three, reset_n, old room_next)

Every other cell is locked while the new ones are legalized, and only the
changed nets are routed again. ``signoff/aau_slice.toml`` compares the
final database with ``6_4_eco.odb`` (``[frozen]``: ports, clock tree, pins,
pin order and outline) and the final netlist with a synthesis of the
patched RTL (``make eco-synth-slice``).

Rebuild of the frozen slice
---------------------------

The frozen slice was built again from ``rtl/`` at 8 threads (10 for the
repair after routing) in build folder ``build_frozen``. Every stage gave the
frozen figures again: 21,620 cells at synthesis, 22,947 and +88.6 ps at
placement, -18.1 ps at SS and -60.1 ps of hold at FF after global routing,
and detailed routing with no violation after eight passes, 12,506 and
2,641 after the first two (6,678 s beside other runs). The repair after
routing reproduced its record as well (179 new or resized cells, +20.2 ps
at SS and +5.0 ps of hold at FF on its estimate, 353 nets to route again,
then 2,701, 514, 391, 79 and 60 violations after its first passes).

Its first passes took 9 to 13 minutes each, and it stayed at four or five
violations for about twenty passes of 1 to 3 minutes before it ended clean
after 30 passes, with the recorded figures (-145.3 ps at SS on six
endpoints, +18.0 ps of hold at SS and -13.3 ps at FF, no router
violation).

The writeback ECO stage then ran on that database at 4 threads. Its first
run stopped with a segmentation fault in ``est::estimate_parasitic_net``,
which the stage called to estimate the changed nets in a session that had
read SPEF and made no estimate before; the stage now reports slack only on
the extraction after routing. The second run also counted the supply nets
among the changed nets (the new cells' supply pins), and was stopped before
routing; supply nets are now skipped. The third run placed the seven cells
and routed 16 changed nets again::

    eco_rtl: writeback_room_reg/D now on eco_wb_room_y, from net7960 and seven new cells
    eco_rtl: 16 nets to route again: _00760_ _00852_ _00987_ _01017_ _01542_ _01688_ _09315_ net1749 net7960 eco_wb_not_taken_y ...
    [INFO DRT-0199]   Number of violations = 128.

Its detailed routing left 128 violations after the first pass, which runs
over the whole slice, and ended clean after its passes (59 minutes at
6 threads). The extracted result kept setup, but missed hold at every
corner::

    eco_rtl_after slow setup wns -145.1 ps tns -421.7 ps hold wns -23.2 ps
    eco_rtl_after typical setup wns 144.0 ps tns 0.0 ps hold wns -58.8 ps
    eco_rtl_after fast setup wns 205.4 ps tns 0.0 ps hold wns -80.9 ps

The failing path is the new term's shortest one, from
``u_writeback_buffer.count[1]_reg`` through the inverter, the AND4 and the
OR2 to ``writeback_room_reg/D``: 74 ps of data against 155 ps of clock
skew at FF (the counter's registers at 181 ps, the room register at
336 ps). The old term reached the register through hold buffers that the
frozen flow had put on it. The stage now puts delay cells
(``HB4xp67``) at the register's D pin before it legalizes the new cells,
one at a time while the pin's hold slack is under 5 ps and its setup slack
over 100 ps. The new nets carry no parasitics at that point, which reads
their hold low and their setup high. Three cells were placed::

    eco_rtl: 3 delay cells at writeback_room_reg/D, hold slack 8.6 ps, setup slack 126.0 ps before routing
    eco_rtl: 19 nets to route again: ...

That run routed clean in four passes (3,333 s for the stage at 6 threads)
and gave back the repaired slice's figures (-145.2 ps at SS, hold +17.8 ps
at SS and -13.3 ps at FF, the last on the three scan-in endpoints of the
frozen slice), with +101.4 ps of setup and +23.2 ps of hold at FF through
the new cell. Its sign-off run then failed equivalence on the one register
that the ECO changes::

    FAIL  equiv        5 of 6 items passed, 212 s
            fail registers: 1 of 4527 registers' next states differ from the synthesised netlist: writeback_room_reg

The patched RTL clears the flag in reset, and the old term carries that
reset (``AND3`` of the buffered ``reset_n``, ``!count[2]`` and the rest),
but the new term did not. A small proof in Yosys of the two expressions
over the registers' outputs (``sat -prove`` on a miter of the RTL's
expression and the cells' expressions, outside the repository) found the
same difference, with ``reset_n`` low, and none once the new term is
gated by the reset. The stage now finds the old term's reset input, going
back from the flag's first gate through buffers and an odd number of
inverters to ``reset_n_reg``, and the last cell is an ``AO21``:
``room_next = old OR (three AND reset_n)``. It stops with an error when no
such input is found, which was seen on a copy of the search looking for a
register name that does not exist.

The third routed run (``3c5fc0b``, 14 threads, 2,351 s) placed the cells
and rerouted 20 nets, its detailed routing went 168, 113, 100, 6, 6 and
0 violations, and the slice came out with its repaired figures again::

    eco_rtl: reset term net2249 at _35850_
    eco_rtl: 3 delay cells at writeback_room_reg/D, hold slack 10.0 ps, setup slack 123.2 ps before routing
    eco_rtl_after slow setup wns -143.6 ps tns -412.1 ps hold wns 17.7 ps
    eco_rtl_after typical setup wns 144.0 ps tns 0.0 ps hold wns 9.6 ps
    eco_rtl_after fast setup wns 205.3 ps tns 0.0 ps hold wns -13.3 ps

Through the new cell the setup slack is +103.9 ps at SS and the hold slack
+26.4 ps at FF. The final stage and the views followed (insertion delay
300.4 ps at SS, 197.8 ps at FF, the abstract unchanged), and the scan
shift through the final netlist's eight chains passes (``make
scan-shift``).

Sign-off
--------

``signoff run signoff/aau_slice.toml --record -j 3`` on the final data
(36 minutes beside the top's detailed routing)::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  frozen       5 of 5 items passed, 136 s
    OPEN  slack        33 of 36 items passed, 907 s
            fail setup/func/SS: -0.14363 ns (at least 0), s2_kind[1]_reg/QN to token_active_reg/D; 6 of 9449 endpoints miss, by 0.4121 ns in all
            fail hold/func/FF: -0.01334 ns (at least 0), u_reservation_walker.position[2]_reg/QN to u_input_buffer.head_stored_reg/SI; 3 of 9449 endpoints miss
    OPEN  ir           0 of 2 items passed, 1213 s
    SIGNOFF OPEN aau_slice (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, goals, faults, record

The equivalence check proves the final netlist against the synthesis of the
patched RTL, and the frozen check finds the ports, clock tree, pins, pin
order and outline of ``6_4_eco.odb`` kept. The bench, gate-level runs,
mutants, coverage, DRC and LVS pass. What stays open is the frozen slice's
own misses, with the same figures as before the ECO to within 2 ps: setup
-143.6 ps at SS on six endpoints, hold -13.3 ps at FF on three scan-in
endpoints, port skew 126.4 ps at SS on three port registers, four to six
pins over the slew limit, and static drop 1.20% on VDD against the
slice's 1.0% share.

The ECO stage was tried on the clock-tree database instead (a copy renamed
as the stage's input, placement parasitics): the seven cells were placed
within 0.8 um of their legal sites with every other cell locked, and the
slack at every corner was unchanged (+23.9 ps at SS, +4.0 ps of hold at
FF). That trial checks the script and the names it finds, not the logic,
which is left to sign-off's equivalence check with the synthesis of the
patched RTL (21,264 cells): it failed on the first routed run and passes
on the third.

.. image:: img/slice_writeback_eco_final.png

*The slice's final data after the writeback ECO (the flow's own picture,
``reports/6_final.png``, scaled down).*
