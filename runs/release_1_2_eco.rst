Release 1.2 ECO
===============

Release 1.2 adds the automatic reference move (*Interface of reedbuck-rrc*,
*Reference move*) as a functional ECO of release 1.1's routed top. The
patches in ``eco/`` change the top's skew tracker and register file only, and
``make eco`` brings release 1.1's final top database to the patched
synthesis (``eco/eco.mk``, ``eco/layout/``). No ECO layout of the release 1.2
patch routes clean. Four forms of the patch and the cone plan were taken to
detailed routing or to global routing, and then the router's own means, and
all stop beside tracker group 1. As the requirements provide for a target
that three well-founded attempts miss, the ECO now goes on from its best
routed database, 4,661 router violations, to fill, GDS and sign-off, and
release 1.2 is not signed off.

Start
-----

The stage starts from a copy of release 1.1's final top database. Its DEF is
the one that release 1.1's sign-off judged::

    a47496d0c0088979bbb8b6c0e883c023aae5d35ef0216ba9cb3db5e2307412a0  build/rrc_top_eco/release.def
    a47496d0c0088979bbb8b6c0e883c023aae5d35ef0216ba9cb3db5e2307412a0  build/signoff/rrc_top/layout/final.def
    start DEF equals the release sign-off DEF

Patch forms
-----------

The first patch (v4, commit f13eaf4) changed 217 to 220 of each tracker
group's 296 registers and put one move decision in the tracker for all four
groups. The committed patch (v5, commit e08f916) keeps the filter's deviation
in its release form through a measuring base, loads the rebased offsets
beside the filter, and gives each group its own decision, which walks the
group's transfer registers two lanes a cycle. Each form was synthesized with
the top's own recipe and compared register by register with release 1.1
(``make eco-synth eco-registers``):

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - changed release registers
     - new registers
   * - release 1.1
     - 23,195
     - 
     - 
   * - v4 (``make eco`` at commit 952e112)
     - 28,906
     - 962
     - 416
   * - step 3: v4 with the measuring base and the rebase beside the filter,
       filter setting not registered (scratch)
     - 29,861
     - 864
     - 400
   * - v5, committed (commit e08f916's patch, in a scratch clone)
     - 30,066
     - 1,152
     - 526
   * - v6: v5 with the rebase walking the transfer registers two lanes a
       cycle (scratch)
     - 29,096
     - 864
     - 522

v5's 1,152 include the 288 filter registers ``skew_offset_q``, which change
only because the filter setting is now a register of each group. The cone
plan puts that register on the release net (next section), so they are not
copied.

Cone plan
---------

The plan (``make eco-cones``) reuses every release net whose structure, or
proved function, the patched netlist keeps, and copies the rest from the
patched synthesis. Three changes to it (commits a91d228 and 92c8e2c) cut the
copies:

* A net that the proof finds equal to a release net keeps the release's
  signal when the patched side is hashed again. Before, a proven net deep in
  a cone lost its match as soon as nets below it were proven too.
* A new register that copies a release register every cycle is put on the
  release net: the release gates behind it keep their places and read the
  new register, gates shared by several groups are doubled, and the buffers
  that spread the old net are passed over.
* Logic of up to eight cells that several groups read is copied into each
  group, and each new cell starts its placement beside the registers of the
  group it was made for, not at the core's centre.

.. list-table::
   :header-rows: 1

   * - form and plan
     - new cells
     - cells feeding two or more groups
   * - v4, plan of commit 952e112 (the ECO run below)
     - 12,594
     - 
   * - v4, plan of commit a91d228
     - 12,243
     - 
   * - step 3, plan of commit 952e112
     - 8,260
     - about 1,500
   * - v5, plan of commit 92c8e2c
     - 7,866
     - 32
   * - v6, plan of commit 92c8e2c
     - 7,008
     - 

Each group's share of v5's plan is about 1,830 cells: the rebase into
``prior_*_q`` about 510, the decision walk about 435, the run counts about
145, ``window_low_q`` and ``base_q`` about 110 each, and the rest under 60
each. Group 1's new logic reads 389 release signals and moves 194 release
pins.

Free sites
----------

The final database has no tracker regions, so the free sites around each
group and the register file were counted first (``reports/free_sites.txt``):

.. list-table::
   :header-rows: 1

   * - area
     - free sites
     - free
   * - tracker group 0
     - 15,611
     - 38.1%
   * - tracker group 1
     - 11,177
     - 29.4%
   * - tracker group 2
     - 14,129
     - 34.9%
   * - tracker group 3
     - 15,207
     - 37.0%
   * - ``u_core_regs``
     - 39,854
     - 26.7%
   * - ``u_axi_regs``
     - 14,409
     - 67.7%

In the ECO run of v4 the new cells fit: standard-cell area went from 589,865
to 670,426 um2, 39.9% to 45.3% of the row area, and no release cell moved. The
routing does not fit, with v4 or with any later form.

Mechanism on a stand-in patch
-----------------------------

The stage was first built and judged on a stand-in patch, the part of the
real one that registers the filter setting in each group (16 new flops, 288
changed registers). The stand-in patch is not part of the project. With the
plan of commit 952e112 it copied 3,737 cells and its third run passed the
sign-off command's frozen, equiv, rtl, structure, routing, antenna, placement,
slack and electrical checks. With the inserted-register step of commit
a91d228 the plan adds 114 cells instead, and the scratch ECO ran through
repair, fill and GDS; the sign-off command, run with ``--only`` on that
layout, passed equiv, slack and electrical:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stand-in, plan of 952e112
     - stand-in, plan of a91d228
   * - setup, func, slow (ns)
     - +0.0396
     - +0.1013
     - +0.0786
   * - hold, func, fast (ns)
     - +0.0305
     - +0.0337
     - +0.0332
   * - cells added / removed / resized
     - 
     - 5,569 / 4,221 / 0
     - 230 / 124 / 0
   * - release cells moved
     - 
     - 0
     - 0
   * - nets rerouted
     - 
     - 14,709
     - 275

In the first run of the new plan the release's buffers that spread
``FILTER_SHIFT`` across the band stayed in each group's path, and sign-off
read -0.070 ns from a group's new filter register through them. Passing over
those buffers gave the figures above. The routed repair's own estimate read
0.3 ns more setup slack than the extraction in that first run, so the
repair's stopping point is not a sign-off figure.

Routing
-------

First attempt: v4
~~~~~~~~~~~~~~~~~

Each idea was judged at the incremental global route first. Overflow is
counted in tracks above what the routes held, with the worst gcell's demand.
All but the last row ran in scratch clones of commits f13eaf4 (the patches)
and ccd50c7 (the stage), with the stage's settings changed by hand; the first
row ran an earlier version of the RTL patch.

.. list-table::
   :header-rows: 1

   * - attempt
     - global route
     - detailed route
   * - new cells spread to 0.80, isolation buffers (an earlier patch)
     - 27,714, 208%
     - 6,997 violations after 14 minutes
   * - spread to 0.65, bins capped at 0.80 and 0.90
     - 88,464, 547%; 47,556, 233%
     - 90,614 at the first iteration, stopped
   * - spread to 0.50, 0.65 and 0.90, no isolation buffers
     - 48,592; 40,553; 41,556
     - 0.65: 81,000 to 49,700 in 5 minutes, stopped
   * - spread to 0.80, isolation buffers
     - 43,419, 310%
     - not run
   * - signal layers up to TopMetal2
     - 20,511, 253%
     - 46,694, then stopped on 8,801 TopMetal2 shorts, a layer that the
       limits keep for power
   * - every wire destroyed and rerouted with release 1.1's layer adjustments
     - 12% of the die over capacity, 2,632 gcell edges short
     - not run
   * - spread to 0.80, no isolation buffers (the settings of commit 952e112)
     - 36,751, 213%
     - 71,802 to 10,826 violations in 920 s, then the router stopped:
       the layout does not close
   * - the same, ``make eco`` from the committed files at commit 952e112
       (the ECO run)
     - 37,619, 205%, 6% of the die over capacity
     - 76,425 to 10,947 violations in 1,194 s, 10,954 after an antenna
       round, then the stage stopped: extraction refused the layout's 3,357
       faults

In the ECO run the violations left are 3,121 spacing and 1,983 shorts on
Metal5, 1,445 shorts on Metal2, 1,039 shorts and 681 spacing on TopMetal1,
769 shorts and 609 spacing on Metal4 and 560 spacing on Metal2. In the
attempt before it, 60% lie at
x = 2,600 to 3,000 um, where group 1 sits above the history SRAMs, and most
of the rest at x = 3,400 to 4,200 um above merge SRAM 2. There the logic band
is only 128 to 200 um tall, and it also holds ``u_core_regs``, the history
logic and the shared move decision. The copied cones add 150 to 300 nets to
every vertical cut through that stretch, on 700 to 1,400 release nets, and
39,000 of the 43,000 tracks of overflow are horizontal, on Metal3 and Metal5.
Half of the violations touch no new net, so release wires are being pushed
aside. Release 1.1 itself reached at most 148% at global route, with no
gcell edge short, and its detailed route closed in 95 s.

The layer adjustments of release 1.1's routing cannot be used in the
incremental global route, which then counts the existing wires twice (887,000
tracks of overflow). The same settings also varied by about 2% from one
global route to the next, so the smaller differences above are indicative
only.

Second attempt: step 3
~~~~~~~~~~~~~~~~~~~~~~

The step 3 form (8,260 new cells, plan of commit 952e112) left 43,108
tracks of overflow at the incremental global route, at most 402% near x =
3,528 um, in a scratch clone. The decision shared by the four groups sat in
the middle of the die: 569 new nets ran more than 500 um, and 157 nets
between new cells alone crossed x = 3,500 um.

Third attempt: v5 and the new cone plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

v5 takes the decision into each group. All rows below are scratch runs of
v5 with the stage of commit 92c8e2c and one setting changed by hand, the
last row with the patch v6 (v5 with the rebase walking the transfer
registers two lanes a cycle). The detailed routes ran on 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - global route (tracks over, share of the die over capacity, worst)
     - detailed route
   * - v5, new cells started at the core's centre (plan of a91d228)
     - 28,783, 5%, 206%
     - not run
   * - v5, started beside their group, spread to 0.80 (the settings of commit 92c8e2c)
     - 13,588, 2%, 184%
     - 33,012 to 20,534 in 7 iterations on 4 threads, stopped
   * - spread to 0.65; to 0.55
     - 12,604; 12,245, 2%, 172%
     - 0.55: 39,295 to a best of 5,524 (iteration 16), 7,128 after 23
       iterations, stopped
   * - spread to 0.75 with a placement overflow target of 0.02; 0.70 with
       0.05
     - 15,473; 14,039
     - not run
   * - Metal1 added to the signal layers
     - 12,753
     - not run
   * - group 1's new cells started 400 um east of its registers
     - 14,020
     - not run
   * - each new cell moved to the nearest 20 um bin under 70% or 75% full
     - 13% and 10% of the die over capacity
     - not run
   * - every wire destroyed and routed again with release 1.1's layer
       adjustments
     - 44,635 (release 1.1 alone: 26,443), 8%, 214%
     - 49,822, then 445,293 at the second iteration, stopped
   * - v6 in an interim form that rebases four lanes a cycle (7,504 new
       cells), spread to 0.80; to 0.55
     - 11,660; 10,384, 2%, 164%
     - 0.55: 37,506 to a best of 5,167 (iteration 18), 5,240 after 28
       iterations, stopped
   * - v6 (7,008 new cells), spread to 0.80; to 0.55
     - 13,110; 10,851, 2%, 165%
     - not run
   * - v5 with the window offset held within ``MARK_WINDOW`` so that
       ``raw_q`` keeps its release function (7,961 new cells; group 1 moves
       130 release pins instead of 194 but gains 52 cells for the clamp),
       spread to 0.80
     - 16,575, 2%, 204%
     - not run

The full reroute counts overflow as the sum over the congestion report,
which reads 26,443 for release 1.1 itself, whose detailed route closed.

Cause
~~~~~

Since v5, the new logic stays with its own group, and groups 0, 2 and 3 come
close to routing. Group 1 does not. Its registers lie at x = 2,530 to
2,800 um, in the stretch of the band above the history SRAMs where the
register file (x = 2,090 to 3,080 um) and the history logic (x = 2,580 to
3,310 um) also sit, and where release 1.1 already runs 1,005 nets across
the cut at x = 2,750 um. The band there is 221 um tall, which at the 0.42 um
pitch gives about 1,050 tracks on Metal3 and Metal5 together, before the
power grid's share (an estimate, not a count of the database's tracks). In the v5 run with the settings of commit 92c8e2c:

* 9,953 of the 11,189 tracks of overflow in the congestion report lie at x =
  2,400 to 3,000 um, 534 beside group 2 and little elsewhere. 95% of the
  overflow is horizontal.
* The group's new logic is about 1,830 cells, which read 389 release signals
  and move 194 release pins. The ECO adds 239 nets to the cut at
  x = 2,750 um.
* With the new cells, bins of 100 by 50 um at x = 2,500 to 2,900 um hold 84
  to 93% cell area, against 40 to 65% at x = 3,000 to 3,300 um.
* At the end of the detailed route at a spread of 0.55, 4,076 of the 7,649
  violations lie at x = 2,600 to 2,800 um, 2,343 more at x = 1,800 to 2,600
  and 2,800 to 3,000 um, and 878 over merge SRAM 2 (x = 3,400 to 4,000 um).
  Nearly all are shorts and spacing on Metal2 to Metal5.

The pictures come from ``make eco-picture`` on the edit stage of the v5 run
with the settings of commit 92c8e2c (``ECO_PICTURE_AREA`` 1900,0,3500,360 for the
second). Release cells are grey, new cells red, SRAMs and partitions blue, and
gcells that the global route overfills hatched yellow:

.. image:: release_1_2_eco_band.png
   :alt: the top's logic band after the ECO's placement, with each group's new cells beside it and the overflow beside group 1

.. image:: release_1_2_eco_group1.png
   :alt: close-up of x = 1,900 to 3,500 um: group 1's new cells above the history SRAMs, where the overflow lies

Spreading the new cells further lengthens their wires across the same cuts,
and the settings above move the overflow by 10% at most, about as much as
two runs of nearly the same input differ. v6 takes 860 cells off the plan,
and its overflow and detailed route are no better than v5's. By that estimate the layout needs
the new logic beside group 1 to be about half as large, or tracks that this
floorplan does not have.

Fourth attempt: the router's own means
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router names its own cures, so these were tried on v5 with the stage of
commit de379a4 (new cells spread to 0.55), each judged at the detailed route
on 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - settings of commit de379a4 (``make eco``)
     - 5,250 violations after 441 s. The router rested after three starts
       (6,213, 5,854 and 5,250) and said that at this pace it would need
       3,370 s more than the release's 1,800 s limit left it.
   * - route time limit 10,800 s (committed in 33b76d2)
     - 4,661 violations after 672 s (starts 4,822, 4,822, 4,658). The
       router rested again, now wanting 14,870 s more.
   * - wires allowed off the tracks (scratch)
     - a best of 4,822 during the route, 5,035 at its end
   * - the router's own netlist update: release 1.1's database given the
       netlist of the ECO's edit (scratch)
     - 2,723 release cells moved, 11% of the die over capacity at the
       global route, up to 480%. Not routed.
   * - the new logic repaired on placement estimates before the route,
       release cells locked and untouched (scratch)
     - the repair added 2,449 cells and took setup at the estimate from
       -24.5 to -0.99 ns, but the global route's overflow rose to 15,412
       tracks and the router rested after one start at 10,675 violations
   * - each new flop's clock net picked again at its legal place (59 flops
       took another net; scratch)
     - 5,258 violations

Two runs of nearly the same layout differ by about 600 violations, so only
the time limit is taken as a gain. The repair before the route would halve
the slack and electrical misses below but doubles the route's violations, so
it is left out of the best database.

Best routed database
--------------------

``make eco`` at commit 33b76d2 is the database that release 1.2 goes on
from. Release 1.2's release run (run record *Release 1.2*) made the same
final DEF, byte for byte, from a clean checkout of commit 0116ae3. The route stage keeps a route that does not close and records its
violations, the repair stage passes it on unrepaired, because the router's
extraction refuses a layout with shorts, and the release's own
finish stage fills it and merges the GDS. From ``build/rrc_top_eco/report.txt``::

    EDIT
      new cells 7866
      new flops 496
      new clock gates 30
      release pins moved 1474
      swept cells 2215
      unchanged cells moved 0
      nets rerouted 11180
    FINAL AGAINST THE RELEASE (fill aside)
      cells added 8392
      cells removed 2215
      cells resized 0
      release cells moved 0

The incremental global route leaves 12,245 tracks of overflow (2% of the die,
at most 172%). The detailed route ends at 4,661 violations: 1,401 spacing and
895 shorts on Metal5, 564 shorts and 286 spacing on TopMetal1, 522 shorts on
Metal2, 325 shorts on Metal4 and the rest under 200 each. By place:

.. list-table::
   :header-rows: 1

   * - x (um)
     - violations
   * - 0 to 1,800
     - 204
   * - 1,800 to 2,400 (over merge SRAM 1)
     - 476
   * - 2,400 to 2,600
     - 334
   * - 2,600 to 2,800 (tracker group 1)
     - 2,509
   * - 2,800 to 3,000
     - 557
   * - 3,000 to 3,400
     - 20
   * - 3,400 to 4,200 (over merge SRAM 2)
     - 523
   * - 4,200 to 6,652
     - 10

The pictures come from ``make eco-picture ECO_PICTURE_STAGE=final`` on that
database. The detailed route's violations are black, drawn at least 3 um
wide, and the colours are otherwise those above:

.. image:: release_1_2_eco_route_band.png
   :alt: the top's logic band of the best routed ECO, with the route's violations beside group 1 and over the SRAMs on either side

.. image:: release_1_2_eco_route_group1.png
   :alt: close-up of x = 1,900 to 3,500 um of the best routed ECO

Sign-off of the best routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran on ``signoff/rrc_top_eco.toml`` with that database
at commit 46a40c7, whole and with ``--record`` (20:10 to 20:58 UTC on 8
jobs): SIGNOFF OPEN, 23 checks passed, and every check that failed is one of
the rows of ``tb/pending`` that the unclosed route explains::

    PASS  frozen       7 of 7 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 354 s
    OPEN  lvs          11 of 12 items passed, 644 s
            fail shorts: 212 shorts: ...
    PASS  gatesim      24 of 24 items passed, 1516 s
    OPEN  drc          3 of 11 items passed, 2751 s
    SIGNOFF OPEN rrc_top_eco (not signed off): 23 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result on the best routed database
   * - frozen
     - pass: 8,392 cells added, 2,215 removed, 0 resized, 0 release cells
       moved; the removed cells and the 526 new flops and clock gates are
       the listed exceptions
   * - equiv, rtl, gatesim
     - pass: the ECO netlist equals the patched RTL, and all twelve bench
       entries pass on it from four start states
   * - bench, mutants, coverage, crossings, structure, placement, grid,
       macros, power, IR, parasitics, corners, SDC, constrained,
       exceptions, levels
     - pass (power 211.4 mW)
   * - routing
     - 5,630 violations of the router's checker, 2,147 of them shorts
   * - drc
     - 2,168 (1,382 Metal5 spacing, 235 TopMetal1 spacing, 211 Metal4
       spacing, 202 Metal2 spacing, 121 Metal3 spacing and 17 others)
   * - lvs
     - 212 shorts
   * - antenna
     - 248 nets over the ratio, unrepaired
   * - slack
     - setup -30.47 ns at the slow corner, from ``REF_MISS_LIMIT``
       (``u_core_regs.miss_limit[3]``) to a clock gate of group 3, whose
       unbuffered net reaches every group (release 1.1: +0.0396 ns); hold
       -1.63 ns at the slow corner between two new registers of group 1
       (``walk_q[1]``) and -0.643 ns at the fast corner into a new scan
       input (release 1.1: +0.0305 ns); recovery -6.32 ns from the core
       reset synchronizer to a merge slice register (the cause of that one
       was not traced)
   * - electrical
     - 1,744 pins over the slew limit, 164 over capacitance and 332 over
       fanout at the slow corner, nearly all on the new logic's unbuffered
       nets
   * - clocks
     - clock slew up to 1,295 ps at 434 pins behind the new clock gates,
       port skew 1.88 ns in shift mode
   * - goals
     - cells added 8,392 (at most 8,589) and none moved pass; setup and
       hold fail with the slack

The hand-off views of that database (``make views-eco``) were written and
their SDC passed the check against their sources (40 of 40). The project's
checks on the ECO layout (``make own-checks-eco`` and the floorplan checks)
gave: floorplan and scan checks of both levels, four-state reset, scan shift
of all chains, utilization and Gray buses pass; clock tree (slow insertion
5.314 ns, skew 2.887 ns) and flat timing (func slow setup -30.507 ns) fail
with the unrepaired logic. The latency check at first failed on four tracks
in the two-state runs with lane 5 leading, at some random start states only.
The cause was the check's own bench, whose resets were low from time 0, so
that from a random start the synchronized core reset never fell and the
two-state simulator left the new window offset, behind a closed clock gate,
at its start value. With the resets falling after the synchronizers fill
(commit f72caf9), ``make latency`` on the patched RTL passes 256 of 256, as
on release 1.1's. The speed-extreme simulation passes 12 of 12 on the
patched RTL and on the ECO's assembled final netlists (44,423 core cycles
each, 20,882 words equal to the model); its two-state benches took 81
minutes (RTL) and 79 minutes (netlists) to compile, by the times of their
build logs, against 11 and 12 for release 1.1's. In the release run (run
record *Release 1.2*) nearly all of each compile went to one generated C++
file of the bench's root module, 28.6 MB in both benches against 13.4 MB in
release 1.1's RTL bench, on one core; what in the patched sources makes it
twice as large was not traced.

What was not run
----------------

The routed repair was not run on the best routed database, since the
router's extraction refuses its shorts. Antennas were not repaired, because
the router leaves them while its route is far from closing. v6 was not taken
further than the bench and the detailed route above, and it is not
committed.

Next
----

Router and placement settings are spent. What is left is the size of the new
logic beside group 1, or the floorplan itself:

* A smaller patch. The decision walk (about 435 cells a group) and the rebase
  (about 510 in v5) are the largest parts. v6 rebases through the walk and
  takes 860 cells off the plan, and holding the window offset within
  ``MARK_WINDOW`` keeps ``raw_q`` as released but costs as much in its clamp,
  and the bench reaches offsets beyond ``MARK_WINDOW`` in normal runs (a
  scratch variant failed ``registers,ref_resync,change_counts`` against the
  model). Neither route halves the group's share.
* A new layout of the top instead of an ECO: re-placing the top's standard
  cells with the partitions and SRAMs where they are (release 1.1's flow
  routes the top in 95 s from clean guides), or moving the history SRAMs to
  widen the band beside group 1. Either gives up the frozen placement of
  release 1.1 that the ECO's sign-off configuration keeps.
