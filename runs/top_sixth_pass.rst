Top: sixth pass, padding in front of the register files' pins
==============================================================

The fifth pass (:doc:`top_fifth_pass`) met timing at both corners after
global routing, but its detailed routing left 2,912 violations, 2,728 of
them in front of the pin edges of ``u_order_ram0`` and ``u_order_ram1``,
where repair, legalization and the tree stage had packed cells to 94%.
This pass takes the top again from its floorplan on the same slice views,
at 12 threads (flow ``d587816`` with ``7c95339``), with two changes:

- Padding in front of the register files' pins (``pad_pin_edges`` in
  ``flow/top_regions.tcl``). Before every legalization of the top (detailed
  placement, both legalizations of the tree stage, the global-route stage
  and the repair after routing), each cell whose centre lies within 10 um
  of a register file's west edge, over its height, gets two sites of
  padding on each side; the padding is taken off after the legalization.
  The first try kept it, and the tree stage's placement check failed
  (DPL-0033, 8 padded cells).
- The feedthrough band ends 4.32 um short of the slices' east edge
  (``BAND_EAST_GAP`` in ``flow/top.mk``), 164.106 to 314.118 um, against the
  fifth pass's overflows in the gcells over that edge.

Placement and tree
------------------

Cell area by cell centre in the 5 um by 20 um area x = 112 to 117 um,
y = 86 to 106 um (own script, not committed), and the fullest 2 um by 4 um
bin within 10 um of the register files' pin edges:

=====================  ==============  ==============
stage                  fifth pass      sixth pass
=====================  ==============  ==============
global placement       51.5%           51.6%
detailed placement     77.4%           74.5%
tree stage             93.5%           78.3%
global route           93.5%           78.2%
fullest bin, GR        105%            82%
=====================  ==============  ==============

.. image:: img/top_pin_edge_fifth_sixth.png

*Cells in front of ``u_order_ram0`` and ``u_order_ram1`` (x = 90 to 130 um,
y = 70 to 130 um) at the global-route stage, fifth pass on the left, sixth
on the right (``save_image`` of each ``6_2_route_global.odb``).*

.. image:: img/top_sixth_pass_placed.png

*The sixth pass after detailed placement (the flow's own picture,
``reports/5_place_detail.png``, scaled down).*

The cells pushed out of that strip now fill a bin 20 um from the pin edge
(x = 100 to 102 um, y = 108 to 112 um) to 100% at the global-route stage.

Detailed placement: setup +9.6 ps, hold +10.2 ps at SS, 51,041 cells,
63.1%. The tree stage::

    cts: south station registers at 410.8 ps, all registers at 474.6 ps
    cts: north station registers at 500.6 ps, all registers at 474.6 ps
    [INFO RSZ-0032] Inserted 16272 hold buffers.
    cts_repaired slow setup wns 13.8 ps tns 0.0 ps hold wns -46.7 ps
    cts_repaired fast setup wns 204.5 ps tns 0.0 ps hold wns -55.3 ps

against 11,589 hold buffers and hold -9.3 and -24.5 ps in the fifth pass.
The padded legalizations moved the tree's own buffers in the strip (21
gated-clock BUFx12f cells stood there in the fifth pass) after the tree was
built, and the legalization after hold repair moved the new hold buffers;
the worst hold paths after it start at ``u_append.u_held.entry`` registers.
Clock cells are left unpadded from ``8875fc7`` on, after this pass. The stations
also lie further from the mean than in the fifth pass (434.2 and 461.3 ps
against 461.7 ps there).

Global routing
--------------

The stage took 2,565 s (917 s in the fifth pass), most of it in setup and
hold repair::

    Total          6486259       1501572           23.15%             3 /  1 / 40
    route_global slow setup wns -19.3 ps tns -37.9 ps hold wns -60.2 ps
    route_global fast setup wns 193.5 ps tns 0.0 ps hold wns -70.5 ps
    [INFO RSZ-0046] Found 1057 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Total          6486259       1508989           23.26%             3 /  1 / 40
    route_global_repaired slow setup wns 1.1 ps tns 0.0 ps hold wns 20.2 ps
    route_global_repaired fast setup wns 193.5 ps tns 0.0 ps hold wns 4.0 ps

Timing is met at both corners on the router's estimate (71,805 cells,
65.7%, SLVT 2.0%), with no antenna violation. The overflow rose from 20 to
40, and 37 of its 39 markers still lie at x = 315 to 318 um, in the gcells
over the slices' east edge (``u_feedthrough.middle_data[319]``, ``[373]``,
``[382]``, repeater nets ``net13681``, ``net13622`` and a leaf clock net),
with horizontal capacity 0 there. Ending the band short of the edge did not
keep the links off it. The guides of the overflowing nets (own script on
``6_2_route_global.odb``, not committed) show where they go:

- ``net13681``, the link from repeater ``ft_link_repeater13682`` in the
  middle channel (282.4, 115.2 um) to ``ft_out_data[399]_reg`` in the north
  strip (274.9, 221.0 um), runs east on M2 along the north strip to the
  die's east edge and down the east margin on M2 and M3, instead of 106 um
  straight north on M7; ``net13622`` (``ft_out_data[340]``) does the same.
- ``clknet_leaf_24_core_clk``, from a leaf buffer in the south strip
  (271.2, 5.5 um) to a repeater in the south channel (296.7, 62.8 um), runs
  east on M4 to the die's edge and north in the margin on M5.

Across the band, the M7 guides that cross the middle of each slice number
one to three a gcell, but eight a gcell at x = 313 to 319 um. So the global
router sends some links and clock nets that cross a slice through the east
margin, whose M2 to M6 are free of the slices' obstructions, and their M7
steps beside it then overflow the edge gcells, whose horizontal capacity is
zero.

The same guides, read for every link net (the 1,086 nets into and out of
the 543 ``ft_link_repeater`` cells), at four heights through the middle of
each slice row:

============  ===============  ================  ===========  ===========
height (um)   M7 over band     M7, x 312-318.4   east margin  column
============  ===============  ================  ===========  ===========
30            244              21                133          142
85            248              20                131          142
140           250              19                131          141
195           250              19                132          139
============  ===============  ================  ===========  ===========

(the other half of the nets, about 545, do not cross that height). About
half of the link crossings thus go round the slices through the east margin
or the column on M2 to M6, although M7 shows 14.4% usage and no overflow in
the same global route (1,015,805 tracks after derating, 16.4% less than its
1,214,535). This is the fourth pass's finding again, with a band twice as
wide, so the band's width is not what keeps the links off M7. The links through the column are those at the band's
west end: ``net13284`` (``ft_out_data[1]_reg`` at 164.7, 221.3 um to its
repeater at 195.1, 61.4 um) runs west on M6 along the north strip to
x = 129 um and south on M7 there, over the column's edge, and
``middle_data[2]`` and ``net13287`` (bit 6) do the same. Over the slices, the
M7 guides at x = 131 to 180 um number about 3 in ten gcells, against 8 to
14 further east, while the grid's M7 straps are the same there (1.1 to
1.6 um of strap in each 10 um). Why the router leaves M7 over the slices'
west part empty and prefers those detours is not read yet; that
these detours lengthen the links is the likely source of the fourth pass's
slew misses on them.

Detailed routing
----------------

Started on this database at 16:10 with 12 threads and at most 10 passes
(``make ... DROUTE_END_ITER=10``). Its violations after each pass, against
the fifth pass's::

    pass            1       2       3       4       5       6       7
    fifth pass  58229   24795   22876    6464    4539    3448    3196
    sixth pass  66007   32733   30448   13212   10153    8911    8213

So the padding did not bring the router's count down: after seven passes it
stands at 2.6 times the fifth pass's. Where the violations lie is written
only at the end of the run, which had not come when this record was
written; the session's end stops the run, so this pass has no routed
database yet. The counts are from ``logs/6_3_route_detail.log``.

Open
----

- Detailed routing: where the sixth pass's violations lie (more than the
  fifth pass's after seven passes), then repair after routing, final stage
  and a whole sign-off run.
- Clock cells are left out of the pin-edge padding from ``8875fc7`` on, so
  that legalization no longer moves the tree after it is built; no pass has
  run with that yet.
- Why the global router takes half of the link crossings, and some clock
  nets, round the slices through the east margin and the column rather than
  over them on M7, where usage is 14%; the overflow at the slices' east
  edge follows from it.
