Slice placement at 1.0 GHz
==========================

``aau_slice`` was taken through synthesis, floorplan, power grid, global and
detailed placement with ``make place-slice``, 8 threads, at the SS corner
with the functional SDC (5% cell and net derates, 10% on the register
files, 30 ps setup uncertainty, ideal clocks). Scan registers are not yet
swapped in.

.. image:: img/slice_placed.png
   :width: 100%

The five register files stand upright on the south edge of the western half:
the tag array facing the input lane, the two line-store macros facing each
other across the data lane, and the two reservation-table macros across
their own lane.

Mapping of the adders
---------------------

The early placements, on the RTL as it was being written, missed by 708 to
1,297 ps. Their worst path was the integer forward loop, a 64-bit add that
yosys had mapped as a ripple chain::

    Startpoint: s3_old[0]_reg
    Endpoint: s3_old[63]_reg
       ... about 60 stages of AO21x1, AND2x4, NOR2x2 and INVx2 ...
    -708.3 slack (VIOLATED)

ABC's delay mapping relaxes every path to the depth of the deepest one,
which here was the 128-entry search of the free reservation entry, so the
adder was never restructured. A mapping script that balances delay
(``flow/abc.script``) brought the worst slack to -199 ps. The rest was a
slew miss on ``scan_en``, which repair skipped while the net was held
constant by case analysis; freeing it during repair gave -13 ps.

Result
------

After the slice's result credit was counted in the cycle it arrives (commit
``30caf6a``) the slice was rebuilt:

==================  ===========  ==========
figure              first fit    ``30caf6a``
==================  ===========  ==========
setup WNS (SS)      -13.1 ps     +37.1 ps
setup TNS           -16.3 ps     0
hold WNS            -2.5 ps      -2.1 ps
cells (no taps)     22,429       22,580
utilization         45.6%        45.9%
SLVT share          0%           0%
==================  ===========  ==========

The worst path is now the S2 path, from the tag array through the tag
compare into a miss entry::

    u_tag_ram.u_macro/rdata_out[17]   239.8
    ... XNOR2, AND4, AND5, AND5, AND4, OR3, NOR2, AO222, OR4 ...
    u_mshr_table.state[1][13]_reg/D   924.8
    required                          961.9
    slack                              37.1 (MET)

Hold is judged only after the clock tree. The utilization is below the
plan's 53% because the slice outline still follows the plan's first
estimate; it is fixed from the placed cells at RTL freeze.
