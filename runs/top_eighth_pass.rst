Top: eighth pass, repaired RTL
==============================

The eighth pass takes the top from synthesis on the repaired RTL: the
egress send and ingress credit stop on the pin reset (``667f7b6``), and
register accesses go past the append unit's stages (``c6990b4``). Synthesis
gives 45,340 cells (44,893 at the freeze), and the four-state reset check
passes on that netlist (``make xcheck``, both reset orders). The flow is the
seventh pass's, with the link guides of ``flow/top_link_guides.tcl`` moved
clear of the M7 supply straps and applied to every link whose guides leave
the slices' span, the east margin's M7 included (``2af7895``).

The slice's repair after routing had not finished when this pass started,
so the pass runs on views written from the routed slice before that repair
(``6_3_route_detail.odb``), by the flow's own abstract scripts. Their clock
figures at SS are 299.3 ps of insertion delay (the repaired slice's record:
300.4 ps) and up to 114.7 ps of register clock slew, which the repair
brings under 60 ps. The slice's final views will differ, so this pass
judges the top's floorplan, tree and global routing, and the whole top is
run again on the final views. It runs at 8 threads beside the slice's
repair.

Placement, tree and global routing
----------------------------------

=====================  ============================  ============================
stage                  seventh pass                  eighth pass
=====================  ============================  ============================
placement (ideal)      not recorded here             +17.1 ps, 51,545 cells, 63.2%
tree stage, repaired   -61.0 ps SS, hold -31.3 SS    -51.6 ps SS (TNS -1,003.6),
                       and -47.8 FF                  hold -14.2 SS and -24.1 FF
hold buffers (tree)    16,887                        14,819, and 1,087 at the
                                                     feedthrough inputs
global-route overflow  415, all at x = 310 to 320    24 (6 at x = 310 to 320, 6
                                                     at x = 120 to 140)
global route, repaired -57.4 ps SS (TNS -773.3),     -53.9 ps SS (TNS -183.6),
                       hold +9.3 SS and +4.0 FF      hold +12.1 SS and +5.0 FF
cells at global route  72,382, 65.7%                 70,425, 65.6%
=====================  ============================  ============================

Stage times at 8 threads beside the slice's repair: global placement
957 s, detailed placement 491 s, tree 97 s and its repair 1,869 s, global
routing with its repair 2,437 s (the first route 1,102 s).

The link guides, run on this database in a session of their own, moved
436 link nets onto an M7 column of their own (the seventh pass 426), 241 of
them to a place clear of the 80 M7 straps, and left 650 to the global
router's guides::

    link_guides: 80 M7 straps kept clear
    link_guides: 436 link nets given an M7 column of their own, 241 of them moved clear of a strap, 650 left to the global router's guides

Detailed routing
----------------

Detailed routing was started on this database at 8 threads with ten
passes at most, beside the slice's ECO stage, to see the link guides at
work. Half-way through its first pass it stood at 36,997 violations (the
seventh pass had 63,466 after its whole first pass); the end of the working
session stopped it. Since the views are provisional, the pass is to be run
again from its floorplan on the slice's final views.
