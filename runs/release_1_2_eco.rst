Release 1.2 ECO
===============

Release 1.2 adds the automatic reference move (*Interface of reedbuck-rrc*,
*Reference move*) as a functional ECO of release 1.1's routed top. The
patches in ``eco/`` change the top's skew tracker and register file only, and
``make eco`` brings release 1.1's final top database to the patched
synthesis (``eco/eco.mk``, ``eco/layout/``). No ECO layout of the release 1.2
patch routes yet. Four forms of the patch and the cone plan were taken to
detailed routing or to global routing, and all stop beside tracker group 1,
so release 1.2 has no layout, timing or sign-off figures.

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
   * - spread to 0.80, no isolation buffers (committed settings)
     - 36,751, 213%
     - 71,802 to 10,826 violations in 920 s, then the router stopped:
       the layout does not close
   * - the same, ``make eco`` from the committed files at commit 952e112
       (the ECO run)
     - 37,619, 205%, 6% of the die over capacity
     - 76,425 to 10,947 violations in 1,194 s, 10,954 after an antenna
       round, then the stage stopped: extraction refused the layout's 3,357
       faults (RCX-0577)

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
   * - v5, started beside their group, spread to 0.80 (committed settings)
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
power grid's share (an estimate, not a count of the database's tracks). In the v5 run with the committed settings:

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
with the committed settings (``ECO_PICTURE_AREA`` 1900,0,3500,360 for the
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

What was not run
----------------

With no routed ECO database, the routed repair, the fill and GDS merge, the
sign-off command on ``signoff/rrc_top_eco.toml`` (frozen table and goals
included), the hand-off views and every project check on the ECO layout were
not run for the release 1.2 patch. The frozen exception list
(``signoff/rrc_top_eco.frozen.toml``) is empty. v6 was not taken further
than the bench and the detailed route above, and it is not committed.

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
