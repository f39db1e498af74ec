Slice sizing by miss entries
============================

The first synthesis of ``aau_slice`` was repeated with ``MISS_ENTRIES`` set to
each value below, on the RTL of commit ``30caf6a`` with ``flow/synth.tcl``
(ASAP7 at SS, cells without the five macros). Only the package constant
changed between runs.

==============  ======  =====
MISS_ENTRIES    cells   flops
==============  ======  =====
8               19,495  4,209
16              21,162  4,527
17              23,039  5,023
18              24,553  5,062
19              24,690  5,101
20              23,940  5,140
24              24,614  5,296
==============  ======  =====

Sixteen entries come nearest the plan's 22,000 cells, 838 below it. At 17 the
miss entry number needs a fifth bit, which widens every list pointer and
entry field of the reservation table and adds about 500 flops at once, so
the count jumps by 1,877 cells. Above 17 the counts move by a few hundred
cells and not monotonically, because ABC's delay mapping restructures the
logic differently in each run. ``MISS_ENTRIES`` therefore stays at 16.

The placed slice at 16 entries holds 22,580 cells, without its 1,496 taps
(see the slice placement record).
