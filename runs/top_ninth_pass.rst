Top: ninth pass, repaired RTL on the repaired slice's views
===========================================================

The ninth pass takes the top from its floorplan on the repaired RTL
(45,340 cells at synthesis, as in the eighth pass) with the flow of the
eighth pass. Its floorplan, placement, tree and global routing ran on
views written from the repaired slice (``6_4_eco.odb``) by the flow's own
abstract scripts, since the writeback ECO stage was still routing; its
detailed routing and the stages after it read the final views of the slice
with the ECO. The two sets differ by under 1 ps in insertion delay (300.4 ps
at SS in both, 197.7 and 197.8 ps at FF), and the abstract is the same
file. The eighth pass's views came from the slice before its repair after
routing, with up to 114.7 ps of register clock slew where these have
61.1 ps.

Placement, tree and global routing
----------------------------------

=====================  ============================  ============================
stage                  eighth pass                   ninth pass
=====================  ============================  ============================
placement (ideal)      +17.1 ps, 51,545 cells, 63.2%  +13.7 ps, 51,555 cells, 63.2%
tree stage, repaired   -51.6 ps SS (TNS -1,003.6),   -90.0 ps SS (TNS -598.9),
                       hold -14.2 SS and -24.1 FF    hold -11.4 SS and -26.9 FF
hold buffers (tree)    14,819, and 1,087 at the      14,701, and 1,087 at the
                       feedthrough inputs            feedthrough inputs
global-route overflow  24                            18
global route, repaired -53.9 ps SS (TNS -183.6),     -48.3 ps SS (TNS -331.1),
                       hold +12.1 SS and +5.0 FF     hold +6.5 SS and +5.0 FF
cells at global route  70,425, 65.6%                 70,509, 65.6%
=====================  ============================  ============================

The tree stage's repair began at -92.5 ps on the west ingress registers
(``u_ingress.g_pin[6].data_reg[42]_reg``) and ended at -90.0 ps; the
global-route stage's repair took the top to -48.3 ps. Stage times at
8 threads beside the slice's ECO stage: global placement 913 s, detailed
placement 528 s, tree 86 s and its repair 1,887 s, global routing with its
repair 2,681 s.

Detailed routing
----------------

The link guides moved 434 link nets onto an M7 column of their own, 243 of
them clear of a strap::

    link_guides: 80 M7 straps kept clear
    link_guides: 434 link nets given an M7 column of their own, 243 of them moved clear of a strap, 652 left to the global router's guides

A first start of detailed routing at 6 threads beside the slice's ECO stage
reached 34 GB at 70% of its first pass, which with the slice's run would
have overrun the machine's 47 GB, and was stopped. A later start of the
flow's make went back to the floorplan, because the top's stamps hold the
slice views' content and the views had been written again; it was stopped
during global placement, and detailed routing was started from the global
route database with make told to keep that database (``-o``). It runs at
10 threads, with the slice's sign-off and a run of CI beside it for its
first hour.

Its first pass took 47 minutes (peak 36.2 GB) and left 64,466 violations,
against 63,466 after the seventh pass's first pass. Its second pass stood
at 32,309 at 80% after 34 minutes, when the working session had to end, so
the pass has no routed database, repair, final data or sign-off run. The
seventh pass had ten passes in 79 minutes at the same thread count; these
passes are two to three times slower, and the cause was not looked into.

Next
----

- Run detailed routing again from ``6_2_route_global.odb`` (make with
  ``-o`` on it, since the top's floorplan stamp holds the slice views'
  content), then the repair after routing, the final stage and sign-off
  with the project's own checks (flat timing, scan shift of the top,
  four-state check of the final netlists, ``flow/check_targets.py``).
- Give the detailed router about 40 GB and the whole machine: at
  10 threads its first pass peaks at 36 GB.
