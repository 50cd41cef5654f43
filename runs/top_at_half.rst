Top at 50% utilization
======================

The frozen RTL's top had been floorplanned at 43%, because at its target of
50% global routing failed: 1,754 nets had to cross the 166 um between merge
SRAM 2 and partition 2, where the router counts 1,261 tracks. This record
covers the floorplan that routes at 50%, the shift-mode reset constraints that
the flat timing check had failed on, and the layouts and sign-off runs that
followed.

Cause
-----

A map of the placed top by unit (registers coloured by their unit, from the
placed DEF of the 43% run) showed the four skew tracker groups, about 9,400 of
the top's 23,277 cells, packed into the middle 3 mm of the band above merge
SRAMs 1 and 2 and the history SRAMs, together with the history, the read
control and two merge slices. The ends of the band, under partitions 0 and 3,
held little more than their merge slices. A group exchanges 25 mark bits and
97 offset bits with its own partition, but only seeds from and commits to the
history, so packing the groups at the middle sent the mark and offset traffic
of groups 0, 2 and 3 along the band and over merge SRAMs 1 and 2, where only
Metal5 and TopMetal1 are left. The top's TopMetal1 straps took one track in
two there, for a drop of 0.056% against the top's share of 1.0%.

Fix
---

* Every merge SRAM moves to the west side of its partition's column (40 um
  from the partition's west edge), so that its merge slice lies under the
  partition's ``eq_*`` pins. The history SRAMs follow merge SRAM 1, and merge
  SRAM 2 moves 13.6 um further east for them. The register file region moves
  to the west end above merge SRAM 0.
* Each tracker group is held by a placement region east of its merge SRAM,
  under its partition's ``mark_*`` and ``skew_*`` pins, sized for the group
  at 55% density (about 37,000 um2 and 2,200 cells each). A group is found by
  query: its registers and the logic that feeds them and no other group.
* The top's TopMetal1 straps go from 44 to 22 pairs per partition pitch.

Two trials failed on the way, both in a scratch copy at global route:

* With the regions kept through the repairs, the placement repair could not
  put its buffers inside them, and detailed placement stopped on the antenna
  diodes (DPL-0036, 2,884 sites short). The regions now guide global
  placement only and are removed before the repairs.
* The first query took every gate of a group's fan-in, shared ones included,
  so the carry chain of one group's lag comparator was split over the four
  regions (-76.75 ns after placement). A gate that feeds two groups now stays
  free.

Results
-------

The partition pins were left as they were, since global routing at 50%
passed with them::

    die 6651.84 x 1307.88 um, core 6636.48 x 1292.76 um, aspect 5.09
    merge SRAMs at 47.52 1711.68 3389.60 5040.00, gaps 879.7 893.4 865.9 um
    [INFO GRT-9010] 13959 gcell edges exceed the adjusted capacity by 27355 tracks; all have free tracks.
    detailed route violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - 43%, old floorplan (sign-off of 4a45034)
     - 50%, this floorplan
   * - die (um2)
     - 9,076,968
     - 8,699,809
   * - utilization at the floorplan / final
     - 43% / 44.3%
     - 50% / 51.4% (49.3% at detailed placement)
   * - global route
     - passes, all over-full edges with free tracks
     - passes, all over-full edges with free tracks
   * - func slow setup after the clock trees
     - +0.477 ns
     - +0.269 ns
   * - func slow setup after routing (router RC)
     - -0.423 ns
     - -1.220 ns, and +0.206 ns after the eco stage

The repair at global route made func setup worse (-0.648 to -2.830 ns). The
worst paths run from the AXI request address at the west end through the
offset read-back multiplexer, whose 288 inputs now come from four groups 1.7
mm apart, to ``u_core_regs.resp_rdata``. The routed repair of the eco stage
brought it back to +0.206 ns.

Both levels were then signed off whole, the partition first::

    SIGNOFF PASS rrc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup_slack_ns=1.0044 hold_slack_ns=0.10551 die_area_um2=1.5287e+06 power_mw=41.418

    PASS  slack        48 of 48 items passed, 235 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  lvs          12 of 12 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.19362 hold_slack_ns=0.077277 die_area_um2=8.6998e+06 power_mw=208.45

The top's static drop with half the TopMetal1 straps is 0.14% (0.06% before),
against its share of 1.0%. A first top sign-off of this layout was stopped at
LVS, because the partition's GDS had been written again after its sign-off
(the same layout, with a new time stamp in the file), and nothing then showed
that GDS clean. The partition was signed off again on that GDS before the top.

On the final layouts the project's checks pass: flat timing func slow setup
+0.047 ns and fast hold +0.027 ns (the det_data outputs now counted from the
top's own reference register), clock tree 3.189 ns and 0.494 ns of skew across
the hierarchy at the slow corner, Gray buses 0.643 ns and 0.256 ns slow and
0.270 ns and 0.107 ns fast, scan shift of all 20 chains, four-state reset,
latency and utilization. The flat func setup path is ``core_rst_n`` to
partition 3's reset synchronizer under the function-mode 5.0 ns bound, which
each level takes whole, so it passes only because the synchronizer stands
near the partition's pin.

Shift-mode resets
-----------------

In shift mode the reset synchronizers are bypassed, and each level had held
the path from ``core_rst_n`` to its flops to its own 5.0 ns bound, so the flat
path (2.98 ns at the top, 2.5 ns in the partition) missed by 1.07 ns. The
resets are now timed in shift mode as tester inputs of the shift clocks, like
every other port: 16 ns (40%) at the top's pins and 24 ns (60%) at the
partition's, with recovery and removal at the flops, and the hold false path
on the resets stays in function mode only. The first top layout with this
change missed shift setup by 15.5 ns, because the 5.0 ns bound on the
register file's core-alive synchronizer still applied in shift mode and counted
the tester's 16 ns; that bound now applies in function mode only.

Partition utilization
---------------------

The partition was laid out again with the new shift constraints (SIGNOFF PASS,
29 checks). Its area at each stage, standard cells and SRAMs over its core of
1,489,804 um2:

.. list-table::
   :header-rows: 1

   * - stage
     - area (um2)
     - utilization
     - added by
   * - floorplan estimate
     - 788,984
     - 53.0%
     - cells at scan size and the scan-enable tree
   * - detailed placement
     - 817,998
     - 54.9%
     - 2,621 repair buffers in 964 nets (Liberty's fanout limit of 8, slew,
       capacitance and long wires) and 824 buffers behind tie cells
   * - clock trees
     - 855,538
     - 57.4%
     - 2,688 clock buffers (1,981 leaves for 4,654 core_clk sinks behind 117
       clock gates), 369 port buffers, 156 hold buffers
   * - routing and eco
     - 862,393
     - 57.9%
     - antenna diodes, routed repair

The figure that the design plan judges is the one at detailed placement,
54.9% against 53% with 2 points below and 3 above, which passes. The largest
later share is the clock tree, whose leaves serve 2.3 sinks each on average
because the 117 gated branches are built apart. We did not change the tree in
this round, since a partition change would also have meant a new partition and
top sign-off; the cluster size and diameter of the gated branches are the
first place to look.

Not run or not met
------------------

* The partition's south pins were not spread along its edge; global routing
  passed without it.
* The hand-off views of the top were written by ``make views-rrc_top`` from
  the same final layout before its last sign-off run, and not again after it.
* No single ``make signoff`` from a clean checkout was run; the stages were
  run one by one as above.
