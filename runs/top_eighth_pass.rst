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
