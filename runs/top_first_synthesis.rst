Top first synthesis
===================

``make synth-top`` on commit ``c08f7fd`` (slices as black boxes, ASAP7 at
SS) gives the top's own logic:

=====================  =======  =========================================
figure                 result   plan
=====================  =======  =========================================
cells, macros aside    65,094   about 25,000 (the requirements: 16,000)
registers              13,109   about 10,000
SLVT share             0%       at most 25%
=====================  =======  =========================================

The size check of sign-off allows 1.5 times the locked 32,000 cells, or
48,000, so the top is 17,000 cells over. The registers by unit, counted in
the RTL:

========================  =========  ===============================
unit                      registers  plan's estimate
========================  =========  ===============================
ingress (pin register     4,562      4,600
and 8 entries)
request queues            2,515      2,400
egress (return buffers,   2,318      1,000 (return and egress)
top queue, flit)
append unit               1,990      part of control (1,000)
feedthrough stations      1,088      1,088
order, dispatch, core     about 900  part of control
registers, AHB
========================  =========  ===============================

The register count is 30% over the plan, mostly in the egress (four 4-entry
return buffers and the 8-entry top result queue) and in the append unit,
which the plan counted as control. The cells are 2.6 times the plan, because
the plan priced the multiplexers as a small share. Synthesized alone, the
egress takes 14,100 cells, the ingress 11,200 (two 512-bit read ports, one
for the head and one for the decode of the flit behind it), each request
queue 3,000 (a write select from any of four slots on every entry bit) and
the append unit 9,800.

The top's area pass works on these in that order: a fixed result slot for
each slice in the egress flit, which the specification now allows, a decode
port that carries only the fields decode reads, cheaper queue write
selection, and prefix adders in place of the ripple chains that the delay
mapping leaves.
