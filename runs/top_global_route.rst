Top global route
================

With the planned utilization of 0.50, the top reached its clock trees with
setup met at both corners, and then stopped at global routing::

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

Taller band
-----------

The band was then made taller by a lower utilization target of the top, with
the partition and the strip width unchanged. Utilization 0.40 gave a die of
1417.5 um (aspect 4.69, outside the 5:1 +- 0.25 of the floorplan check), and
0.43 a die of 1387.3 um (aspect 4.79) with a band 57 um taller. Both routed
globally with no edge short of free tracks.

.. list-table::
   :header-rows: 1

   * - utilization
     - die height (um)
     - edges short
     - global route wire (um)
   * - 0.50
     - 1330.6
     - 306
     - 5,511,096
   * - 0.43
     - 1387.3
     - 0
     - 5,183,899
   * - 0.40
     - 1417.5
     - 0
     - 4,928,126

The top's settings now hold 0.43. With the antenna diodes in, global route
passed and detailed routing closed with no violations in 20 s, fill and the
GDS merge followed, and the top reached ``final.gds``. With the current,
smaller partition the same setting gives a die of 1341.9 um (aspect 4.96).
The design plan still gives 50% and the old strip, and must follow.

Timing and sign-off of the current top
--------------------------------------

The current RTL (``EQ_TAPS`` = 2, the tracker and history added) was taken
through finish. The stages took 49 s (clock trees), 66 s (routing) and 14 s
(fill and GDS), at most 2.9 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup slow
     - func hold fast
     - shift setup slow
     - shift hold slow
   * - clock trees
     - +0.688
     - +0.100
     - +1.055
     - -0.550
   * - global route, repaired
     - -0.015
     - +0.060
     - +0.637
     - -0.550
   * - detailed route, extracted
     - +0.151
     - +0.067
     - +0.530
     - -0.550

Sign-off of the layout checks took 189 s and 2.2 GB, and failed two groups::

    PASS  placement, grid, antenna, macros, routing, clocks
    FAIL  electrical   12 of 19 items passed
    FAIL  slack        41 of 45 items passed
    SIGNOFF FAIL rrc_top (not signed off): 6 passed; failed: slack, electrical

* Setup, func slow, -0.319 ns at 9 endpoints, from ``u_core_regs.group_q`` to
  ``u_core_regs.resp_rdata``, the register read multiplexer. The flow's own
  figure was +0.151 ns, since it extracts with the platform's nominal rules and
  sign-off with the maximum RC at the slow corner. The layout of the earlier
  netlist missed by 0.952 ns on the read from ``cfg_clk`` to ``core_clk``.
* Hold, shift mode, -0.550 ns slow at 28 endpoints, from ``rx_data*`` to the
  partition pins. The top's shift constraints count the rx bus from
  ``at_mean_arrival rx_clk``, which at the top has no registers and gives the
  bare port clock, while the partition's view asks for its own mean arrival.
  The rx nets are not touched at the top, so the flow cannot pad them either.
* Electrical: 264 rx ports with no buffer, which the floorplan leaves no row
  for (the partitions reach the north core edge), and ``stat_flags[6]`` and
  ``stat_flags[7]`` of the partitions at up to 207 fF against 150 fF. These are
  constant outputs with no arc in the partition's view, which the repairs do
  not see.
