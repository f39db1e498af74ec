Top first placement
===================

The top was floorplanned and placed globally with ``make place-top`` (8
threads) on the RTL of commit ``c08f7fd``, the slice views of the placed
slice (``make abstract-slice``, ideal clock, so the slice's arcs are
estimates until it is routed) and the flow of commit ``69fea41``.

.. image:: img/top_place_global.png
   :width: 80%

The four slices stand R0 from south to north, 224.694 x 43.740 um each, with
4.596 um channels between them, 10 um strips at the south and north edges and
a 4 um east margin. The west column is 63.504 um wide and holds the top's
logic and its three macros along its east side. The feedthrough stations sit
in the strips under the band at x = 209.5 to 254.5 um. The outline is
292.194 x 208.710 um (1.40:1).

Placed density by region, after global placement (cells only, before repair
buffers)::

    region            cells   used um2   rows um2   util
    south_strip        1292      190.2     2040.0   9.3%
    column            65175     9273.6    12783.3  72.5%
    south_station      1131      185.5      400.8  46.3%
    north_station      1131      185.5      400.8  46.3%

The stations are at 46% under the band, well below the 86% that the plan's
review found for a narrow strip (DR14). The column is the problem: at 72.5%
before any repair buffer it is far above the 53% of the plan, because the top
synthesized to 65,094 cells against a planned 25,000 (see the top's first
synthesis record). Timing after global placement and before repair reads::

    setup wns -28128.1 ps

which reflects unbuffered nets across the column, not logic depth. Detailed
placement then stopped with::

    [ERROR DPL-0036] Detailed placement failed.

after repair had inserted its input and fan-out buffers, which found no legal
site in the full column.

What follows
------------

- The top's area pass (fixed egress result slots, a narrower decode read
  port, cheaper queue write selection, prefix adders) is the first fix,
  since the size check allows 48,000 cells and the column was planned for
  about 53%.
- If the top still needs more room after it, the column widens at RTL
  freeze, when the outline is fixed from the placed cells of both levels.

No top timing at 1.0 GHz exists yet, and the top's early sign-off was run on
its synthesized netlist only.
