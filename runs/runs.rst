Layout runs
===========

Each row is one run of the layout flow that decided something. Slack is the
flow's own figure in func mode after the last stage that ran, setup at the
slow corner and hold at the fast one, in ns. Shift mode is in the records.
Overflow counts gcell edges short of free tracks at global route. DRC is the
detailed router's count. Area is that of cells and SRAMs, with the partitions
for the top.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition 1
     - finish
     - +1.118
     - 0
     - +0.077
     - 0
     - 0
     - 897,389
     - *Partition from placement to GDS* (port buffers)
   * - partition 2, port buffers
     - finish
     - +1.077
     - 0
     - +0.076
     - 0
     - 0
     - not recorded
     - *Partition from placement to GDS* (shift-mode resets)
   * - partition 3, both modes timed
     - finish, views
     - +1.038
     - 0
     - +0.090
     - 0
     - 0
     - 899,254
     - *Partition from placement to GDS*
   * - partition 4, current RTL (``EQ_TAPS`` = 2)
     - finish, views
     - +1.152
     - 0
     - +0.080
     - 0
     - 0
     - 855,545
     - *Partition from placement to GDS*
   * - top 1
     - global route
     - +0.061
     - 0
     - +0.100
     - 316
     - not run
     - 7,608,504
     - *Top global route*
   * - top 2, density margin 0.10
     - global route
     - -0.167
     - -0.17
     - +0.098
     - 4,641
     - not run
     - not taken
     - *Top global route*
   * - top 3, density margin 0.45
     - global route
     - -0.497
     - -0.50
     - +0.100
     - 153
     - not run
     - not taken
     - *Top global route*
   * - top 4, balance loop alternating
     - global route
     - +0.271
     - 0
     - +0.100
     - 531
     - not run
     - not taken
     - *Top clock trees*
   * - top 5, buffers on the rx bus
     - global route
     - +0.315
     - 0
     - +0.100
     - 50,227
     - not run
     - 7,645,525
     - *Top global route*
   * - top 6, rx bus untouched
     - global route
     - +0.315
     - 0
     - +0.100
     - 302
     - not run
     - 7,645,525
     - *Top global route*
   * - top 7, utilization 0.43
     - finish
     - -0.431
     - -1.55
     - +0.051
     - 0
     - 0
     - 7,672,837
     - *Top global route*
   * - top 8, current RTL
     - finish
     - +0.151
     - 0
     - +0.067
     - 0
     - 0
     - 7,358,249
     - *Top global route*
   * - partition 5, debugged RTL, six status bits
     - finish, views
     - +1.043 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0
     - 556,800 (cells only)
     - *Last layout of the session*
   * - top 9, rx band, debugged RTL
     - finish
     - -0.557 (sign-off)
     - -2.25
     - +0.007 (sign-off)
     - 0
     - 0
     - 577,730 (cells only)
     - *Last layout of the session*

   * - partition 6, eco stage, frozen RTL
     - finish, views
     - +1.036 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 0
     - 0
     - 562,128 (cells only)
     - *Sign-off of the frozen RTL*
   * - top 10, routability-driven, eco stage, frozen RTL
     - finish
     - +0.243 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 565,231 (cells only)
     - *Sign-off of the frozen RTL*
   * - top trial, utilization 0.50
     - global route
     - not reached
     - not reached
     - not reached
     - failed (GRT-0116)
     - not run
     - not taken
     - *Sign-off of the frozen RTL*
   * - top trials, 0.50, tracker regions through the repairs
     - detailed placement
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not taken
     - *Top at 50% utilization* (DPL-0036)
   * - top trial, 0.50, tracker regions with shared fan-in
     - global route
     - -12.482 (global route)
     - -2,406.69
     - +0.116
     - 0 edges short of free tracks
     - not run
     - not taken
     - *Top at 50% utilization*
   * - partition 7, shift-mode resets as tester inputs
     - finish, views
     - +1.004 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - 0
     - 561,092 (cells only)
     - *Top at 50% utilization*
   * - top 11, floorplan from the data flow, utilization 0.50
     - finish
     - +0.194 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 575,460 (cells only)
     - *Top at 50% utilization*
   * - release 1.0 (commit 58e4c63), both levels from a clean checkout
     - finish, views
     - +1.004 / +0.194 (sign-off)
     - 0
     - +0.106 / +0.077 (sign-off)
     - 0
     - 0
     - 561,092 / 575,460 (cells only)
     - *Release 1.0*
   * - release 1.1 (commit 7ed66c1), both levels from a clean checkout,
       timed on the kit's Liberty
     - finish, views
     - +0.871 / +0.040 (sign-off)
     - 0
     - +0.087 / +0.030 (sign-off)
     - 0
     - 0
     - 561,092 / 589,865 (cells only)
     - *Release 1.1*
   * - top ECO on release 1.1's database, stand-in patch (the filter setting
       registered in each group)
     - finish, sign-off (nine checks)
     - +0.101 (sign-off)
     - 0
     - +0.034 (sign-off)
     - not recorded
     - 0
     - not recorded
     - *Release 1.2 ECO*
   * - top ECO of the release 1.2 patch, new cells spread to 0.80
       (``make eco`` at commit 952e112)
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 0 edges short (37,619 tracks over the least)
     - 10,954
     - 670,426 (cells only)
     - *Release 1.2 ECO*
   * - top ECO on release 1.1's database, stand-in patch, plan with the
       inserted register (scratch, stage of commit a91d228)
     - finish, sign-off (equiv, slack, electrical)
     - +0.079 (sign-off)
     - 0
     - +0.033 (sign-off)
     - not recorded
     - 0
     - not recorded
     - *Release 1.2 ECO*
   * - top ECO of patch v5, new cells started beside their group and spread
       to 0.55 (scratch, stage of commit 92c8e2c)
     - detailed route, stopped after 23 iterations
     - not reached
     - not reached
     - not reached
     - 0 edges short (12,245 tracks over the least)
     - best 5,524, 7,128 at the stop
     - not recorded
     - *Release 1.2 ECO*
   * - top ECO of patch v5, best routed database: new cells spread to 0.55,
       route time limit 10,800 s, route kept unclosed and unrepaired
       (``make eco`` at commit 33b76d2, signed off at commit 46a40c7)
     - finish, sign-off OPEN (23 checks pass)
     - -30.471 (sign-off)
     - -17,570 (sign-off)
     - -0.643 (sign-off)
     - 0 edges short (12,245 tracks over the least)
     - 4,661 (sign-off's check: 5,630, 2,147 shorts)
     - 675,310 (cells only)
     - *Release 1.2 ECO*
   * - release 1.2 (commit 0116ae3), release 1.1's levels and the ECO from
       a clean checkout (``make signoff``)
     - finish, views, sign-off: PASS / PASS / OPEN
     - +0.871 / +0.040 / -30.471 (sign-off)
     - 0 / 0 / -17,570 (sign-off)
     - +0.087 / +0.030 / -0.643 (sign-off)
     - 0 / 0 / 0 edges short (12,245 tracks over the least)
     - 0 / 0 / 4,661 (sign-off's check: 5,630, 2,147 shorts)
     - 561,092 / 589,865 / 675,310 (cells only)
     - *Release 1.2*
   * - release 1.3 top of commit 50a2e0f (release 1.2 folded in), on release
       1.1's partition
     - finish
     - +0.257
     - 0
     - +0.110
     - 0
     - 0
     - not recorded
     - *Release 1.3*
   * - release 1.3 partition with the outline fixed in the flow (withdrawn,
       the flow is locked)
     - finish
     - +1.135
     - 0
     - +0.106
     - 0
     - 0
     - not recorded
     - *Release 1.3*
   * - release 1.3 top at its outline on that partition (withdrawn)
     - global route
     - not reached
     - not reached
     - not reached
     - 1,037
     - not reached
     - not recorded
     - *Release 1.3*
   * - release 1.3 top derived on that partition (withdrawn)
     - finish
     - +0.275
     - 0
     - +0.107
     - 0
     - 0
     - not recorded
     - *Release 1.3*
   * - release 1.3 partition (commit 91e653e), clean checkout
     - finish
     - +0.751
     - 0
     - +0.108
     - 0
     - 0
     - 872,727
     - *Release 1.3*
   * - release 1.3 top (commit 91e653e), clean checkout
     - route, stopped
     - +0.332 (global route)
     - 0
     - +0.046 (global route)
     - 0
     - 46
     - not recorded
     - *Release 1.3*
   * - top of commit deade85 (release 1.3's top RTL) on the 242-row partition
     - route, stopped
     - -0.824 (global route, repaired)
     - -2.38
     - +0.019 (global route, repaired)
     - 0
     - 76
     - not recorded
     - *Release 1.4*
   * - release 1.4 partition (commit bc3fa1d), clean checkout
     - finish
     - +1.011
     - 0
     - +0.108
     - 0
     - 0
     - 869,873
     - *Release 1.4*
   * - release 1.4 top (commit bc3fa1d), clean checkout
     - finish
     - +0.325
     - 0
     - +0.097
     - 0
     - 0
     - 7,501,770
     - *Release 1.4*
   * - release 1.5 partition (commit f324c95), clean checkout
     - finish
     - +0.731
     - 0
     - +0.112
     - 0
     - 0
     - 874,340
     - *Release 1.5*
   * - release 1.5 top (commit f324c95), clean checkout
     - finish
     - +0.363
     - 0
     - +0.099
     - 0
     - 0
     - 7,514,629
     - *Release 1.5*
   * - partition of commit 64378dc, working build
     - finish
     - +0.975
     - 0
     - +0.113
     - 0
     - 0
     - 871,254
     - *Release 1.5*
   * - top of commit 64378dc, working build
     - finish
     - +0.374
     - 0
     - +0.098
     - 0
     - 0
     - 7,511,715
     - *Release 1.5*
   * - release 1.5 partition (commit 300e9b2), clean checkout; equal to
       the working build of commit 64378dc
     - finish
     - +0.975
     - 0
     - +0.113
     - 0
     - 0
     - 871,254
     - *Release 1.5*
   * - release 1.5 top (commit 300e9b2), clean checkout; equal to the
       working build of commit 64378dc
     - finish
     - +0.374
     - 0
     - +0.098
     - 0
     - 0
     - 7,511,715
     - *Release 1.5*
   * - release 1.6 partition (commit 39a12cb), clean checkout; equal to
       release 1.5's
     - finish
     - +0.975
     - 0
     - +0.113
     - 0
     - 0
     - 871,254
     - *Release 1.6*
   * - release 1.6 top (commit 39a12cb), clean checkout
     - finish
     - +0.343
     - 0
     - +0.105
     - 0
     - 0
     - 7,514,739
     - *Release 1.6*

Top runs 1 to 6 give slack after the clock trees, since they stop at global
route. Sign-off figures are in *Partition from placement to GDS* and
*Top global route*.

Top with the rx band
--------------------

The top was rebuilt with a band of six rows along the north edge and one
buffer under each rx pin (264 placed), the shift-mode rx bus counted from the
partition's mean ``rx_clk`` arrival, and the capacitance scaled to sign-off's
maximum and minimum at the slow and fast corners. The die is 6651.84 by
1364.58 um (aspect 4.87). After the clock trees:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func slow
     - +0.504
     - +0.335
   * - func fast
     - +2.800
     - +0.100
   * - shift slow
     - +1.080
     - -0.037
   * - shift fast
     - +3.155
     - +0.102

The flow reads the shift constraints before the shift scenes exist, so it
cannot measure the partition's latency there and counts the rx bus from the
port, which is harder than sign-off. The first routing stage stopped on an
antenna diode for a held rx net, and was started again with those nets
skipped. Routing, sign-off and a new trial at 50% utilization were not run in
this round.
