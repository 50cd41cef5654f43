Release 1.2 ECO
===============

Release 1.2 adds the automatic reference move (*Interface of reedbuck-rrc*,
*Reference move*) as a functional ECO of release 1.1's routed top. The
patches in ``eco/`` change the top's skew tracker and register file only, and
``make eco`` brings release 1.1's final top database to the patched
synthesis (``eco/eco.mk``, ``eco/layout/``). This record covers the first
attempts. No ECO layout of the committed patch exists yet: its detailed
route does not close, so release 1.2 has no layout, timing or sign-off
figures.

Start
-----

The stage starts from a copy of release 1.1's final top database. Its DEF is
the one that release 1.1's sign-off judged::

    a47496d0c0088979bbb8b6c0e883c023aae5d35ef0216ba9cb3db5e2307412a0  build/rrc_top_eco/release.def
    a47496d0c0088979bbb8b6c0e883c023aae5d35ef0216ba9cb3db5e2307412a0  build/signoff/rrc_top/layout/final.def
    start DEF equals the release sign-off DEF

Synthesis difference and changed registers
------------------------------------------

The patched top synthesizes to 28,906 cells against release 1.1's 23,195
(the Makefile's count, +5,711), and to 4,455 registers against 4,066. The
comparison of every register, clock gate, macro input and output port between
the two netlists (``make eco-registers``) finds 962 release registers whose
next-state function changed, 416 new registers (389 flops and 27 clock
gates) and none removed.

.. list-table::
   :header-rows: 1

   * - part
     - changed registers
     - cause
   * - each tracker group (of 296)
     - 217 to 220
     - ``skew_offset_q``, ``prior_*_q``, ``base_q``, ``window_low_q``,
       ``ref_error_q`` and the group's control registers: the registered
       filter setting, the window offset in every lane's deviation, the
       rebase, and measuring held off while a move waits
   * - ``u_axi_regs``
     - 58
     - the register decode reaches the new addresses
   * - ``u_core_regs``
     - 28
     - ``REF`` update bits, new read words
   * - history
     - 12
     - the stored lanes in word 4 of a slot (SRAM data inputs)

Most of each group's state changes function, so the ECO copies most of each
group's logic. The edit plan (``make eco-cones``) reuses every release net
whose structure, or proved function, the patched netlist still has: 8,490 of
16,439 compared pins keep their structure and 4,427 more nets were proved
equal. It still needs 12,594 new cells (11,188 copied, 1,406 inverters) and
sweeps 6,972 release cells that nothing reads any more (``make eco`` at
commit 952e112, the ECO run below).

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

The new cells fit: standard-cell area goes from 589,865 to 670,426 um2, 39.9%
to 45.3% of the row area, and no release cell moved. The routing does not.

Mechanism on a stand-in patch
-----------------------------

The stage was first built and judged on a stand-in patch, the part of the
real one that registers the filter setting in each group (16 new flops,
288 changed registers). Its last run passed the sign-off command's frozen,
equiv, rtl, structure, routing, antenna, placement, slack and electrical
checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stand-in ECO
   * - setup, func, slow (ns)
     - +0.0396
     - +0.1013
   * - hold, func, fast (ns)
     - +0.0305
     - +0.0337
   * - cells added / removed / resized
     - 
     - 5,569 / 4,221 / 0
   * - release cells moved
     - 
     - 0
   * - nets rerouted
     - 
     - 14,709

Two changes made it pass. A new cell is first placed at the mean of the pins
it connects to, which cut the largest move from 1,899 um to 694 um, and the
registered filter setting takes the release's worst path (the register
file's ``FILTER_SHIFT`` through a 1.45 ns inverter into ``skew_offset_q``)
out of the top. The slack of that pass rests on the repair's third round:
three runs of nearly the same scripts gave -0.006, -0.322 and +0.101 ns.
The stand-in patch is not part of the project.

Routing the committed patch
---------------------------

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

What was not run
----------------

With no routed ECO database, the routed repair, the fill and GDS merge, the
sign-off command on ``signoff/rrc_top_eco.toml`` (frozen table and goals
included), the hand-off views and every project check on the ECO layout were
not run. The frozen exception list (``signoff/rrc_top_eco.frozen.toml``) is
empty.

Next
----

The ECO needs fewer changed release registers, not other router settings. A
change anywhere in a register's cone costs nearly the whole cone, so the aim
is to leave each large cone's function exactly as released. Trial forms of
the RTL patch, each synthesized and planned by ``make eco-synth eco-registers
eco-cones`` in a scratch copy (not committed), gave:

.. list-table::
   :header-rows: 1

   * - form
     - changed release registers
     - cells
     - cells the plan copies
   * - committed patch
     - 962
     - 28,906
     - 12,594
   * - the filter setting registered on the existing net, nothing else
     - 288
     - 23,393
     - 3,737
   * - lane in force kept in the register file's ``ref_lane``, the window
       offset applied through a measuring base for ``raw_q`` and
       ``ref_error_q`` so that the filter's deviation stays release 1.1's,
       measuring not blocked during a rebase, rebase beside the filter into
       ``prior_*_q``, filter setting not registered
     - 864
     - 29,861
     - 8,263

The last form passed the twelve bench runs at seed 1 in the simulator, and
six of the new runs at seeds 2 and 3, but it departs from the interface note
where ``MARK_WINDOW`` + \|*W*\| >= 256 and it does not register the filter
setting, whose own cone costs 3,737 cells. Its largest copied cone left is the
rebase choice in front of ``prior_*_q`` (about 2,000 cells), which a rebase
through the history's seed path would avoid. The other ways out give up the
ECO's premise: re-placing the top's standard cells (release 1.1's flow routes
the top in 95 s from clean guides) or moving SRAMs to widen the band between
x = 1,700 and 4,400 um.
