Top: trials of the tree and the placement, and the first full pass
===================================================================

The top was built again on a new machine, with the slice views written
from the slice's detailed routing before its repair after routing (its
``6_3_route_detail`` database taken as the final one): the insertion delay
of those views is 299.3 ps at SS, 233.5 ps at TT and 197.0 ps at FF, and
the abstract is the same as that of the repaired slice, since the slice's
M1 to M6 are wholly blocked in it. The top's placement itself was timed
against the views of the placed slice, with an ideal clock, so that it
could run while the slice routed. A clean ``make signoff`` places the top
against the final views instead; only the timing-driven placement differs.

All runs are at 4 to 8 threads. Timing is at SS with the functional SDC
and propagated clocks, hold at SS and FF.

Trial: placement density 0.55, port registers fed early
--------------------------------------------------------

Commit ``5c0045b``. Two changes were judged together, since there was time
for one clock-tree and global-route run only.

*Placement density.* At 0.80 the placer packs the column's logic, about
30% of its rows, into one clump (see ``img/top_frozen_placed.png``); the
first detailed-routing pass of the previous top left 34,009 violations at
half of the die. At 0.55 the logic spreads over most of the column, with
the same slack after placement (+10.5 ps against +10.0 ps).

.. image:: img/top_density055_placed.png
   :width: 100%

The trial's placement at a density of 0.55.

*Port registers' branches.* Input delays count from the mean clock arrival
of the registers with no minimum delay outside, and the tree clocks the
input-port registers last. The tree stage listed the registers that miss
hold on a path from a data input (1,063), grouped them by branch (a clock
gate with its subtree, or a leaf buffer of the ungated tree), and fed each
branch whose registers mostly miss from the nearest tree net whose
arrival, with 0.4 ps per micron of repeated wire, comes earlier by the
worst miss and 15 ps more. Nineteen branches moved: eight of the ingress
lanes' clock gates, eight of the south feedthrough station's and three
leaves of the middle feedthrough registers. Within 40 um only four had
such a net.

Result::

    cts_repaired   slow setup wns -137.7 ps tns -4893.3 ps hold wns -134.7 ps
    cts_repaired   fast setup wns  225.8 ps tns     0.0 ps hold wns  -84.8 ps
    core_clk latency 227.2 to 510.5 ps at SS (283.4 ps of skew)
    route_global   slow setup wns -203.6 ps tns -16655.8 ps hold wns -179.6 ps
    Total overflow 3960 (M5 1365, M6 1323), wirelength 1,014,986 um

Hold at the tree improved by 30 ps at SS and 41 ps at FF, but the misses
moved to the moved registers' successors: the worst is now a scan shift
from ``head_group[0]_reg``, clocked at 367.1 ps, into
``u_order.match_group[1]_reg`` at 556.4 ps. The worst setup path ends on
the enable of the clock gate ``u_dispatch.u_head_gate.u_icg``, clocked at
279.1 ps, from ``u_order.seq_less_one[2]_reg`` at 552.8 ps, through
nets of 140 to 208 ps of slew on the spread placement. Of the 3,960
overflow, 3,109 lie over the slices, and most of it within 20 um of
(290, 215): the wires into the north feedthrough station, which over slice
3 have M7 alone and no layer for a horizontal step.

Both changes were withdrawn (commit ``8e1f0a7``). The branch feed leaves
the hold problem in place and doubles the spread, so the top's hold needs
a repair of its own: delay at the input ports, or a tree that clocks the
port registers no later than the mean.

Two fixes of that trial stay:

- Each slice's clock buffer sits beside the slice's clock pin, on the
  column side of its west edge, so that the long wire is the tree net's.
  The repeaters that ``repair_clock_nets`` puts on a wire that crosses a
  slice or a register file are moved to the row beyond the nearer edge
  before legalizing. One such repeater, 5 um inside slice 0 and in line
  with the south station's fence, had stopped the legalizer (DPL-0036).
- The global router, where overflow remained after its 20 congestion
  iterations, took the non-default rule off one clock net and ran all 20
  iterations again, about 7 minutes a round, with 253 such nets; it was
  stopped after an hour. The stage now takes the rules off first.

First full pass
---------------

Placement density 0.80 and the tree without the branch feed (commit
``8e1f0a7``)::

    cts_repaired   slow setup wns -25.6 ps tns -296.0 ps hold wns -196.4 ps
    cts_repaired   fast setup wns 153.6 ps tns    0.0 ps hold wns -141.6 ps
    core_clk latency 219.9 to 627.6 ps at SS

The worst hold misses are again the input ports of the middle feedthrough
registers (``ft_in_ctrl[6]`` into ``u_feedthrough.middle_ctrl[6]_reg``,
-196.4 ps at SS).

.. image:: img/top_full_pass_placed.png
   :width: 100%

The placement of the full pass, at 0.80.

Global routing took 1,253 s and ended with no overflow once the non-default
rules were off; the bounded setup repair then took SS from -71.8 ps to
-16.9 ps::

    M2   1091984  308412  28.24%  0 / 0 / 0
    M5   1066346  131697  12.35%  0 / 0 / 0
    M7   1021890  175076  17.13%  0 / 0 / 0
    Total  6543980  1341397  20.50%  0 / 0 / 0
    route_global_repaired slow setup wns -16.9 ps tns -43.7 ps hold wns -192.8 ps
    route_global_repaired fast setup wns 122.4 ps tns   0.0 ps hold wns -141.1 ps
    cells 53,100 (taps and macros apart), utilization 63.7%, SLVT 3.2%

No antenna rule is broken on the global routes. Hold is not repaired in
this pass (see the trial above), so the top's sign-off will miss hold at
both corners.

Detailed routing started from this database at 12 threads with at most 8
passes (``make DROUTE_END_ITER=8``), so that the pass ends in bounded time;
whatever violations the router leaves are listed, not waived. Its first
pass had 16,693 violations at 30% of the die after 11 minutes, in 24.5 GB.
At 40%, after 19 minutes, the kernel stopped it for lack of memory (26 GB
resident), while the slice's repair after routing (12 GB) and two runs of
the project's checks shared the machine::

    Out of memory: Killed process 14564 (openroad.bin) total-vm:28596564kB, anon-rss:26071968kB

It was started again alone at 14 threads with a single pass
(``make DROUTE_END_ITER=1``), so that the pass reaches a routed database,
GDS and sign-off in the time left; the router's violations after that one
pass are then the pass's routing misses.

The restarted routing ran 4,860 s at 14 threads and peaked at 33 GB. With
the bound of one, the router ran its initial pass (65,943 violations) and
one repair pass (28,004), and left 23,996 violations in its report::

    10000 Lef58EolKeepOut (the report's cap for one type)
     4851 Short
     3667 Metal Spacing
     3345 Lef58SpacingEndOfLine
     1225 Lef58CutSpacingTable
      722 Recheck
      183 Cut Short

By place, 23,735 of them lie in the column, and by layer 10,776 on M2,
7,187 on M3 and 3,697 on M4: they sit in the clump of logic that a density
of 0.80 packs into the column, not over the slices (35) or in the east
margin (66). The pass therefore needs both a lower local density in the
column and a way into the north feedthrough station that does not overflow
over slice 3, which the 0.55 trial showed.

The final stage (``flow/top_finish.tcl``, run on this database by hand,
since its ``make`` target would have rebuilt the slice) extracted the routed
top and timed it at three corners; its own checks (placement, macros,
supply pins, grid, antennas) pass, and the router's violations are counted
apart::

    final slow    setup wns -33.7 ps tns -147.2 ps hold wns -190.2 ps
    final typical setup wns 111.7 ps tns   0.0 ps hold wns -161.7 ps
    final fast    setup wns 164.9 ps tns   0.0 ps hold wns -144.1 ps
    cells 172,691 with fill (taps and macros apart), SLVT 2.3%
    router violations 23996, antenna nets 0

The worst hold miss is still ``ft_in_ctrl[6]`` into
``u_feedthrough.middle_ctrl[6]_reg``. ``flow/gds.py`` then wrote the top's
first GDS (202 cells), with the slice's GDS from the same unrepaired routed
slice merged in and the register files left empty, as the kit has no
layout for them.

.. image:: img/top_full_pass_routed.png
   :width: 100%

The routed top without its supply nets: the column's logic with its
crowded centre, M7 over the slices, and the feedthrough stations in the
strips.

A partial sign-off run, ``signoff run signoff/aau_top.toml --only slack``
(14 cores, about 9 minutes), timed the final data in both modes, with the
slice by its Liberty views and the register files by their typical views::

    fail setup/func/SS: -0.033746 ns, u_order.take_last_reg/QN to u_order.classify_entry[11]_reg/D; 19 of 27655 endpoints miss, by 0.1472 ns in all
    fail hold/func/SS: -0.17951 ns, ft_in_ctrl[6] to u_feedthrough.middle_ctrl[6]_reg/D; 3238 of 27648 endpoints miss
    fail hold/func/FF: -0.13406 ns, ft_in_ctrl[6] to u_feedthrough.middle_ctrl[6]_reg/D; 5346 of 27648 endpoints miss
    fail hold/shift/FF: -0.13406 ns, ft_in_ctrl[6] to u_feedthrough.middle_ctrl[6]_reg/D; 5346 of 27648 endpoints miss
    SIGNOFF PARTIAL aau_top (not signed off): 0 passed; open: slack

The top's full sign-off run was not reached in this pass, nor flat timing, the
scan shift and four-state checks on the final netlists, or ``make
signoff`` from a clean build folder.

