Top: ninth pass, IR drop and routing leftovers repaired on the routed database
==============================================================================

The ninth pass (:doc:`top_ninth_pass`) broke the top's IR share, which the
seventh pass had met with the same grid scripts and slice power, and its
router left ten times the seventh pass's violations. This record finds the
cause of both on the ninth pass's own data and repairs them with two stages
after the repair after routing: ``6_5_reroute`` routes the nets that the
router left in violation again, on new link guides, and ``6_6_grid`` adds
a third M8 and M9 strap between the grid's pairs and reads the slice's
supply pins from its new abstract.

Cause of the IR rise
--------------------

The worst node of the ninth pass's sign-off run is ``u_slice0`` at
(224.478, 32.751) um, the middle of the slice, and all four slices read
20.0 to 20.3 mV there, where the top's grid around them reads 10 to 12 mV.
The solver's current file shows why: it feeds each of the slice's supply
pin shapes at the middle of the shape, and each of the slice's nine M6
strap pins a net is one shape 187.92 um long. Each strap's 8.8 mA so enters
the top's grid at x = 224.478 um, runs 0.5 um along one 0.288 um M6 strap
to the nearest M7 strap (x = 224.976 um) and goes up through one V6 array
there; that path alone takes 8 to 10 mV. The slice draws that current all
along the strap, from the M5 straps that cross it every 5.4 um.

Sign-off's own script for VDD (``build/signoff/aau_top/ir/VDD.tcl``) was
run again on the ninth pass's final database with one thing changed at a
time, outside the flow and the repository. The database keeps a master's
pin shapes once read, so the pieces of these trials were added beside the
whole strap shapes, which kept part of each strap's current at its middle:

===========================================================  ===========
case                                                         VDD drop
===========================================================  ===========
as sign-off ran it                                           2.89%
8 um pieces added to the slice's strap pins                  1.98%
M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3 ohm/sq  1.35%
M8 and M9 at two thirds of sign-off's 0.401 ohm/sq           2.47%
the same, with the 8 um pieces added                         1.73%
===========================================================  ===========

The seventh pass's 1.74% therefore cannot be read against the ninth
pass's 2.89% as a change of the layout: the grid and the slice's pins are
the same, and the drop lies in how the slice's current enters the grid and
in M8 and M9, whose resistance sign-off takes as 0.401 ohm/sq. The
seventh pass's sign-off run (recorded on 25 December at 00:39) is older
than the installed sign-off command and OpenROAD, whose files are dated
08:38 that day; its logs are not kept, so what it computed differently is
not known.

The repairs:

- ``flow/abstract_lef.tcl`` writes each supply strap pin of the slice as
  abutting pieces one M5 pitch (5.4 um) long, with the same metal, so
  that the current of each piece enters where the slice draws it.
- ``flow/top_grid_straps.tcl`` (stage ``6_6_grid``) adds a 2 um strap in
  the middle of each 5.2 um space between the M8 pairs and between the M9
  pairs, VDD and VSS by turns, with vias of the grid's own kinds to the M7,
  M8 and M9 straps of the same net: 22 M8 and 31 M9 straps with 2,622 vias.
  No signal runs on M8 or M9. The bump sources stay on the straps whose
  middle lies under a pad (385 points a net, as before). The stage then
  writes the design as DEF and reads it back on the LEFs with the slice's
  new abstract, since a master's pins cannot be changed in the database.

The same trial script read 1.61% with the third straps and the added
pieces, and 1.43% if the new straps at the pads' edges were also fed. A
first final database made with the pieces added beside the whole shapes
failed sign-off's macro check (the slice's pins differed from its LEF), and
that sign-off run was stopped; the DEF step replaced the database.

Cause of the routing leftovers
------------------------------

Of the 1,244 violations that the repair after routing left, 562 lie on M6,
M7 and V6 over the slices, within 0.3 um of a slice's edge, at
x = 233 to 237 um and 289 to 306 um. The M7 shorts are two links on one
track over a whole slice (``u_feedthrough.middle_data[50]`` and ``[61]`` at
x = 237.06 um from y = 9.86 to 59.44 um). ``flow/top_link_guides.tcl``
had placed the M7 columns of 436 links at their station registers and then
moved each to the nearest place clear of the M7 straps, so that columns
whose stations lie close together came to the same place: 44 links shared
the 2.85 um column at x = 292.41 um, 43 that at 300.39 um and 40 that at
236.55 um, where a gcell column holds seven M7 tracks. The links leave the
columns through the slices' edge rows, where the channel run's guide began
one gcell row inside the slice, and the M6 and V6 markers lie there.

The link guides now count the M7 tracks that the links already take, in
bins of eight gcell rows, and take the nearest column up to 32 gcells from
the station that is clear of the straps and under five tracks of a gcell
column's seven, else the least loaded one. The channel run keeps to the
gcell rows wholly inside the channel.

Routing again (stage ``6_5_reroute``)
-------------------------------------

``flow/top_reroute.tcl`` reads the repair stage's database and its router
report, takes the wires off the 566 signal nets that the report names (227
of them links), gives the links new guides and routes in detail on the
routing stage's layers with the repair stage's pass limit
(``ECO_END_ITER`` = 2), at 6 threads::

    reroute: 566 signal nets in the report, 227 of them links
    link_guides: 227 link nets given an M7 column of their own, 221 of them moved from the station, 80 over the load limit, 859 left as they were
    violations after each pass: 6,500  1,381  1,018   (46.4, 42.9 and 8.1 min, peak 36.2 GB)

=========================  ===============  ===============
router violations          repair stage     rerouted
=========================  ===============  ===============
over the slices            620              220
  M6, M7 and V6            562              192
in the column              624              798
all                        1,244            1,018
=========================  ===============  ===============

Over the slices the link piles are gone: the markers that are left lie at
x = 314 um (69), at the band's east end, where the links that found no
column under the limit were put, and a few at other columns. In the column
the count rose. Its markers lie on M2 and M3 in front of the counter
register file's pin edge, x = 110 to 120 um and y = 140 to 160 um, which
holds 917 ``BUFx2`` cells (the macro inputs' delay) at 66 to 80% of the
rows' area, next to rows at 91 to 98% west of it (x = 100 to 110 um,
y = 135 to 145 um). The detailed routing stage left 388 markers there,
the repair after routing 624, and routing its nets again 798: the cause is
the placement there, which routing alone does not mend. The flow's
``PIN_EDGE_PADDING`` (``flow/top_regions.tcl``) pads the cells in front of
the register files' pin edges; this pass ran with it off.

The final stage (``6_6_grid`` then ``6_final``) read::

    final slow setup wns -65.4 ps tns -1169.4 ps hold wns 14.0 ps
    final fast setup wns 238.6 ps tns 0.0 ps hold wns 4.7 ps
    router violations 1018
    antenna nets 0

The first final database of these stages, made before the DEF step with
the slice's views from before its second repair, read the same setup.
After the DEF step and with the slice's new views, the final stage's own
extraction reads -49.6 ps at SS (TNS -538.2 ps) on the same worst path,
while sign-off's extraction of that database reads -65.4 ps; the cause of
the difference was not looked into, and the figures below are sign-off's.

.. figure:: img/top_ninth_pass_repairs_final.png

   The final data after the closure stages (the flow's own picture, supply
   nets hidden).

Sign-off
--------

``signoff run signoff/aau_top.toml --record -j 10`` on the final data, on
the slice's second repair (started at 09:03, 4,468 s)::

    PASS  lock, size, placement, structure, grid, design, bench, crossings,
          equiv, coverage, parasitics, corners, macros, gatesim, power, rtl,
          mutants, exceptions, constrained, sdc, goals
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        33 of 36 items passed
    OPEN  lvs          6 of 7 items passed
    FAIL  ir           2 of 3 items passed
    OPEN  routing      4 of 33 items passed
    OPEN  drc          3 of 11 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL aau_top (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
        fail port_skew/func/SS/core_clk: 0.076047 ns (at most 0.05), l2_port_up[0]_reg/CLK at 0.5417, mean 0.4657; 33 of 1967 port registers over
        fail port_skew/func/TT/core_clk: 0.055257 ns (at most 0.05), l2_port_up[0]_reg/CLK at 0.4057, mean 0.3505; 1 of 1967 port registers over

The clock, constraint and level checks ended this time: the constraint
audit took about an hour for each mode at SS. Port skew is 76.0 ps at SS on 33
registers (the seventh pass 80.7 ps on 199) and met at FF; the level check
stays open while the slice's own run is ``SIGNOFF OPEN``.

The slice's own sign-off run was going on beside it and had emptied its
report when this run's power and IR checks read it, so they counted each
slice at 0 mW (42 mW in all, 1.45% on VDD): those two checks were run
again alone once the slice's run had ended
(``signoff run signoff/aau_top.toml --only power,ir --out build/signoff_top_ir``)::

    PASS  power        4 of 4 items passed
            note: each aau_slice counts with the 49.4 mW of its own run
    pass drop/VDD: 1.6109 % (at most 2), 11.3 mV at u_counter_ram.u_macro (124.168, 149.808)
    pass drop/VSS: 1.4923 % (at most 2), 10.4 mV at u_counter_ram.u_macro (124.168, 149.808)
    fail pending/*: nothing fails under the pending row aau_top:ir: remove the row

The row is removed, and the two checks run once more with it gone
(``--out build/signoff_top_ir2``) read the same drop::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed

The worst node is again over the counter register
file in the column, where the seventh pass had it (12.2 mV). The whole
run's ``power_mw`` in ``runs/signoff.csv`` (41.96) is the top's own power;
the run of the two checks alone reports 239.56 mW with the slices.

=================================  ======================  ======================  ======================
item                               seventh pass            ninth pass              ninth pass, repaired
=================================  ======================  ======================  ======================
IR drop, VDD and VSS               1.74%, 1.60%            2.89%, 2.59%            1.61%, 1.49%
setup at SS                        -55.9 ps, 29 endpoints  -65.5 ps, 45            -65.4 ps, 46
hold at FF                         -0.5 ps, 1 endpoint     -0.1 ps, 1              -0.2 ps, 1
router violations                  107                     1,244                   1,018
LVS shorts                         20                      104                     121
DRC markers (sampled windows)      10 in 1 rule            69 in 7 rules           65 in 8 rules
slew pins over 320 ps at SS        128 (worst 661.6 ps)    128 (798.7 ps)          123 (878.7 ps)
port skew at SS                    80.7 ps, 199 registers  not reached             76.0 ps, 33 registers
=================================  ======================  ======================  ======================

Of the DRC markers, 59 lie in the column around (116, 150) um, three at
the band's east end (313.6 to 313.9, 113.0) um and three at (290.5,
59.2) um, at a slice's edge. The slew's
worst pin, ``ft_link_repeater13878/A``, is a link whose M7 column the
reroute moved away from its station.

Project's own checks
--------------------

On the final netlists and parasitics of both levels::

    SCAN SHIFT PASS (50 chains)
    xcheck: both reset cases pass
    flat: func SS setup -142.8 ps (65 endpoints), hold +14.5 ps, 0 unconstrained: FAIL
    flat: func FF setup +237.8 ps, hold -8.9 ps (1 endpoint): FAIL
    flat: shift SS PASS; shift FF FAIL on the same hold path
    check_targets: every target is met

Flat timing's worst setup paths lie inside the slices
(``u_reservation_lists.walk_list[0]_reg`` to ``token_active_reg``, the
slice's own miss); across a slice boundary setup has +55.7 ps. Its one hold
miss crosses a boundary: ``g_queue[2].u_queue.entry[206]_reg`` to
``u_slice2/request_q[79]_reg`` at FF, -8.9 ps, with the top's register
clocked at 242.6 ps and the slice's at 386.3 ps; the slice's timing view
gives the top's sign-off no miss there. ``flow/check_targets.py`` read the
slice's sign-off report and the top's IR run above (its ``SIGNOFF_DIR``
pointed at both): 2.82% on VDD and 2.55% on VSS in both levels, within 3%.
