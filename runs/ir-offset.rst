Static IR drop with the bumps off their strap crossings (ir1)
=============================================================

The requirements give no bump map, so the IR analysis of every release feeds each rail
at 32 assumed bump sites, 50 um apart, each on a crossing of its rail's M9 and M8 straps
(``scripts/bump_sites.py``, the ``[power]`` sources of ``signoff/tdmap.design.toml``).
There the drop reads 0.86% on ``VDD`` and 0.92% on ``VSS`` (sr4, sr6). Earlier sites off
the M8 straps had failed: ``VDD`` read 3.22% with the bump columns off centre, and
``VSS`` 3.31% with its bumps 6.9 um from the nearest M8 strap of its rail. The 3% limit
was therefore shown only for bumps that stand exactly where the block chose.

Run
---

``make ir-offset IR_CONFIG=tdmap_rev1 IR_STAGE=eco_rev1`` on the release 1.3 database,
rebuilt at commit dc59e62. ``scripts/bump_sites.py --offset`` moves every bump along its
M9 strap by half its rail's M8 strap pitch (25 um / 2 = 12.5 um), midway between two M8
straps of its rail, and ``scripts/ir_offset_config.py`` writes a copy of the release
configuration with these sources in place of the design file's. Sign-off then ran its
power and IR checks alone (``--only power,ir -j 4``)::

    PASS  power        4 of 4 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 2317 s
            note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 32 points of power.sources
    figures: power_mw=70.366

    drop/VDD  2.6884 % (at most 3), 18.8 mV at trunk_root (165.078, 1.89)
    drop/VSS  2.5816 % (at most 3), 18.1 mV at rebuffer18091 (164.97, 1.62)

.. list-table::
   :header-rows: 1

   * - bump sites
     - ``VDD``
     - ``VSS``
     - run
   * - on the M8 and M9 crossings
     - 0.86%
     - 0.92%
     - sr4, sr6
   * - half an M8 pitch off, along the M9 strap
     - 2.69%
     - 2.58%
     - ir1

The worst point moves to the south edge, under the clock trunk's root, where the
current of the root buffer and the cells around the register port meet the longest
path through M9 alone. The limit holds at these sites with 0.31 points to spare, so
the grid was not strengthened. Release 1.4's ECO keeps the grid and every standing
cell and adds 191 small cells, so ir1 was not repeated on its database. Points between the two sets of
sites, and bumps off the M9 straps, were not analysed.
