Top global route
================

The top reaches its clock trees with setup met at both corners, and then stops
at global routing::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
        up to 213% near (4219.2, 158.4) um. ... 302 gcell edges short of free tracks
    [WARNING GRT-1285] 1464 nets must cross the edge of the area from (3830.4, 187.2)
        to (4564.8, 352.8) um, but at these settings the router counts 1049 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The stage stops there on purpose, since the detailed router is started only
from guides without overflow.

Where the overflow is
---------------------

The congestion map (``build/rrc_top/reports/congestion.rpt``) has two kinds of
overflow, both in the middle half of the band:

* horizontal overflow on Metal3 in the 149 um between the tops of merge SRAMs 1
  and 2 and the south edges of partitions 1 and 2, and between those SRAMs;
* vertical overflow on TopMetal1 over the top edges of merge SRAMs 1 and 2,
  where TopMetal1 is the only vertical layer left and one track in two is
  taken by the supply straps or by the ``det_data`` and scan pins below.

Partitions 0 and 3 and the outer ends of the band are clear. The box above
merge SRAM 2 takes the 319 south pins of partition 2, the pins of the SRAM,
and the traffic between the centre (skew tracker, register file, read control)
and groups 2 and 3. The nets named in the report are mostly repair buffers
and registers of ``u_skew_tracker.g_group[2]`` and ``g_group[3]``.

What was tried
--------------

Each idea was judged at global route on a clock-tree database, with the count
of gcell edges short of free tracks (edges over the adjusted capacity that
still have free tracks do not count). The first four rows are on the first top
netlist, the last two on the next one, which synthesis gave after a change of
RTL.

.. list-table::
   :header-rows: 1

   * - change
     - edges short
     - notes
   * - none (Metal2 0.65, Metal3 0.5, 0.15 above)
     - 316
     - 1021 nets across x = 3744 um against 846 tracks
   * - Metal3 0.25 to 0.3, Metal5 and TopMetal1 0 to 0.15
     - 301 to 334
     - Metal3 still 54% used with 13,253 tracks over
   * - placement density margin 0.10 (from 0.30)
     - 4,641
     - 18% more wire, setup after the tree -0.17 ns
   * - placement density margin 0.45
     - 153
     - setup after the tree -0.50 ns, against +0.06 ns
   * - buffers on the rx bus, from the port buffering or the later repairs
     - 49,456 to 50,227
     - the rx buffers land in the band, and the rx nets cross the partitions
   * - buffers on every port but the rx bus (current flow)
     - 302
     - as before the port buffers

The rx bus is now left untouched at the top (``set_dont_touch``), since the
partitions buffer it and fix its hold themselves. The density and layer
settings went back to their values, because none of them clears the overflow
and the denser placement costs setup.

A trial route in a scratch folder, with the overflow allowed, ran detailed
routing from these guides. The router fell from 21,105 violations to about
3,300 in five iterations and then stayed between 3,250 and 3,620, so the
overflow is real and not an artefact of the gcell capacities.

Status
------

The band as planned has too few horizontal tracks between merge SRAMs 1 and 2
and the partitions above them, and too few TopMetal1 tracks over those SRAMs.
The route needs a change of floorplan or netlist, for example a taller band,
merge SRAMs 1 and 2 moved outward or lowered, their ``det_data`` pins moved off
the SRAM span, or fewer nets between the tracker and groups 1 and 2 after the
re-pipelining of the tracker. The top's fill, GDS and sign-off are therefore
not reached.
