Integration of reedbuck-rrc
===========================

Chip integration places ``rrc_top`` as one hard macro. The four partitions
(``rrc_group``, ``u_group0`` to ``u_group3``) and the 14 SRAMs are inside it
and merged into its GDS. The block takes the four head groups' rx buses on its
north edge, sends the detector stream and takes the retry commands on its south
edge, and has its AXI4-Lite register port on its west edge. Its supplies come
in on TopMetal2. The ports and their behaviour are specified in *Interface of
reedbuck-rrc*. This note covers what the chip needs to place, route, power,
clock and time the block.

Every figure here names the run it comes from, listed under *Runs* at the end.
All of them come from the release run of release 1.1, one ``make signoff`` from
a clean checkout at commit ccbf614, whose design files release 1.1 (commit
7ed66c1) holds unchanged.

Outline and pins
----------------

The die of ``rrc_top`` is 6651.84 by 1307.88 um (8,699,808 um2), with its core
inset by 7.68 um across and 7.56 um up and down (top sign-off). The block has
no pin on its east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
     - span (um from the south-west corner)
   * - north
     - ``rx_data``\ *g*, ``rx_valid``\ *g*, ``rx_clk``\ *g*, ``rx_rst_n``\ *g* of the four groups
     - Metal4, 0.20 by 0.72 um, 1.44 um pitch
     - 268
     - x 781.9 to 5869.4
   * - south
     - ``det_*``, ``retry_*``, ``core_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 18
     - TopMetal1, 1.64 um square, 6.56 um pitch
     - 349
     - x 208.3 to 5777.7
   * - south
     - ``core_clk``
     - Metal4, 0.20 by 0.72 um
     - 1
     - x 3325.9, the centre of the edge
   * - west
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_in[19]``, ``scan_out[19]``
     - Metal3, 0.72 by 0.20 um, 1.26 um pitch
     - 110
     - y 204.5 to 341.9
   * - whole die
     - ``VDD``, ``VSS``
     - TopMetal2
     - 2
     - see *Power*

Pin positions are taken from the top's final DEF, the one that the top
sign-off judged. Each
group's 67 rx pins sit straight above the partition pins that they feed, with
``rx_rst_n``\ *g*, ``rx_clk``\ *g* and ``rx_valid``\ *g* in the middle of the
bus. The partitions stand in group order, so the four buses appear west to east
in head-group order. Every north pin with its position and partition is listed
in *North pins of rrc_top*, which is written from the final layout by
``make north-pins``. The table in the repository was written from the release
run's final DEF.

The south edge carries the 64 ``det_data`` bits of each group together with the
group's eight scan ports under that group's merge SRAM, and the detector,
retry and reset ports, ``scan_mode``, ``scan_en`` and chains 16 to 18 around
the centre. A slot over one of the top's TopMetal1 supply straps is left empty,
so the pitch opens to 19.68 or 26.24 um in places. Between x 3563.7 and
3622.8 um the ports of chains 8 to 11 and the east end of the centre row
alternate at 3.28 um,
one TopMetal1 track, so the chip must reach those 19 pins on neighbouring
tracks.

Routing layers
--------------

Inside the block, signals are routed on Metal2 to TopMetal1 at the top and on
Metal2 to Metal5 in the partitions. Clocks stay on Metal2 to Metal5. TopMetal2
carries only the supply straps (top sign-off: 120,166 um of routed wire on
TopMetal1 and none on TopMetal2).

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, because it is written with the occupied layers bloated. No chip route
may therefore cross the block. Physically the gaps between the TopMetal2
straps (33.8 um, narrower at the north edge) are free, but the abstract does not offer them, and a chip that
needs them must ask for an abstract with TopMetal2 cut out between the straps.

Power
-----

The supply pins are the block's TopMetal2 straps. They run east to west,
4.0 um wide at a 75.6 um pitch, with each VSS strap 37.8 um south of a VDD
strap. Seventeen straps of each net run over the whole die and reach the west
and east die edges. Their centres lie at y = 58.96 um + *k* x 75.6 um for VDD
and y = 21.16 um + *k* x 75.6 um for VSS, *k* = 0 to 16, from the die's south
edge. TopMetal2 is the top layer of the kit, so the chip grid joins them by
abutment at those two edges, on TopMetal2 straps of the same pitch and offset.

One more strap of each net runs along the north edge of the core, at
y = 1286.0 um (VDD) and 1294.0 um (VSS), from x 7.68 to 6644.16 um. It stops
short of both die edges, so abutment does not reach it, and it is part of the
pin in the abstract. The straps drop through the top's TopMetal1 straps to the
partitions' TopMetal1 supply pins and to the SRAMs' Metal5 straps.

Static IR drop is 0.106% in the top (top sign-off) and 0.119% in the
partition (partition sign-off), against shares of 1.0% and 2.0% of the 3%
budget per rail. The block draws 210.4 mW in function mode at the typical
corner with the activity of the testbench run ``workload`` (top sign-off),
where each partition counts with the 41.7 mW of its own sign-off. Glitch power
is left out, since the activity comes from a simulation without cell delays.

Clocks
------

``core_clk`` and ``cfg_clk`` are edge-aligned (``cfg_clk`` is ``core_clk`` / 2)
and timed as one synchronous pair. The four ``rx_clk``\ *g* are recovered
clocks, asynchronous to every other clock, and each one is timed with its bus
at the north pins.

The port budgets of ``core_clk`` and ``cfg_clk`` count from the mean clock
arrival at the block's own registers, so the chip balances its launching and
capturing registers to these insertion delays. Inside the block the mean
arrival of ``cfg_clk`` is 0.257 ns later than that of ``core_clk`` at the slow
corner and 0.017 ns later at the fast corner, and the two clocks must arrive
edge-aligned at the pins.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - mean arrival at the top's port registers, slow / typ / fast (ns)
     - latest arrival and skew over the whole block, slow / fast (ns)
   * - ``core_clk``
     - 8.68
     - 2.955 / 1.897 / 1.295 (top sign-off)
     - 3.372 and 0.448 / 1.547 and 0.283 (clock-tree check)
   * - ``cfg_clk``
     - 17.36
     - 3.212 / 1.981 / 1.312 (top sign-off)
     - not measured; each of the 150 ``cfg_clk`` port registers within
       0.248 ns of the mean at the slow corner (top sign-off)
   * - ``rx_clk0`` to ``rx_clk3``
     - 10.0 (runs 58 to 100 MHz)
     - no register of the top; 1.147 / 0.747 / 0.516 from the partition pin
       (partition sign-off)
     - 1.252 to 1.254 and 0.045 / 0.568 and 0.024 in each partition
       (clock-tree check)

The latest arrival of ``core_clk`` is measured over every register and SRAM
clock pin of the top and the four partitions (22,533 sinks), and that of
``rx_clk``\ *g* over the 601 sinks of the partition that it reaches. The rx
bus is timed against its clock at the pin (see *Constraints*), so the chip
needs no balance of the rx clocks, only matched routes of each clock and its
bus up to the north edge.

Resets
------

Every reset is active low and asserted asynchronously. Its release passes a
reset synchronizer on the reset's own clock inside the block, so the chip
needs no synchronizer of its own. The minimum low times follow from the
synchronizers and the handshakes (*Interface of reedbuck-rrc*, Resets).

.. list-table::
   :header-rows: 1

   * - port
     - clock of the release
     - minimum low time
     - function mode
     - shift mode
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles, 69.4 ns
     - 5.0 ns from the pin to the first flops, no hold check
     - input of ``core_clk``, 16.0 ns at the pin
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2 ``cfg_clk`` cycles, 34.7 ns
     - as ``core_rst_n``
     - input of ``cfg_clk``, 16.0 ns at the pin
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - ``rx_clk``\ *g*
     - 3 cycles of ``rx_clk``\ *g* at 58 MHz, 51.7 ns
     - as ``core_rst_n``
     - input of ``rx_clk``\ *g*, 16.0 ns at the pin

In shift mode ``scan_mode`` bypasses the synchronizers, so the resets reach the
flops straight from the pins and are timed as inputs of the shift clocks, with
recovery and removal at the flops.

Each level takes the whole 5.0 ns bound of function mode from its own pins.
Across the hierarchy the paths from ``core_rst_n`` to the partitions' reset
synchronizers meet the top's bound by 0.83 ns or more at the slow corner
(flat-timing check). That margin rests on the layout of the top's reset
buffers, not on a budget shared between the levels.

Scan
----

The block has 20 scan chains, each of one clock. ``scan_mode`` and ``scan_en``
are static within a mode and held by case analysis. In function mode both are 0
and the scan ports carry no data. In shift mode both are 1, every clock runs at
40 ns, and the tester gets 40% of the period (16.0 ns) at the block's pins.
Chain *4g + c* for *c* = 0 to 3 is chain *c* of partition *g*.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (scan-shift check)
   * - 4\ *g*, 4\ *g* + 1, 4\ *g* + 2 for *g* = 0 to 3
     - ``core_clk``
     - 1555, 1547, 1548 in every group
   * - 4\ *g* + 3 for *g* = 0 to 3
     - ``rx_clk``\ *g*
     - 601
   * - 16, 17, 18
     - ``core_clk``
     - 1303, 1304, 1304
   * - 19
     - ``cfg_clk``
     - 155

The longest chain holds 1555 flops, so one load takes 1555 shift cycles,
62.2 us at 40 ns. The chains of the partitions pass the top unregistered from
their pins to the partition pins and back.

Constraints
-----------

The block is timed at 115.2 MHz with the constraints below, in function mode
at the slow corner for setup and at the fast corner for hold. Uncertainty is
0.26 ns (``core_clk``), 0.50 ns (``cfg_clk`` and between the two) and 0.30 ns
(``rx_clk``\ *g*) for setup, and 0.05 ns for hold. Cell and net delays are
derated by 5% early and late. Every input is driven by ``sg13g2_buf_4`` and
every output loaded with 20 fF. The budgets are the chip's share of the path at
the pin, as input or output delay, and the minimum is 0.0 ns unless noted.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the pin (ns)
     - counted from
   * - ``rx_data``\ *g*, ``rx_valid``\ *g*
     - ``rx_clk``\ *g*
     - 4.5, minimum 1.0
     - the clock at the pin
   * - ``det_ready``, ``det_valid``, ``det_data``, ``det_index``
     - ``core_clk``
     - 3.5
     - the mean ``core_clk`` arrival
   * - ``retry_valid``, ``retry_data``, ``retry_ready``
     - ``core_clk``
     - 3.9
     - the mean ``core_clk`` arrival
   * - ``axi_*``
     - ``cfg_clk``
     - 9.5
     - the mean ``cfg_clk`` arrival
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of its period (3.472, 6.944 or 4.0)
     - the mean arrival of the chain's clock
   * - ``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n``\ *g*
     - none
     - 5.0 to the first flops, no hold
     - the pin

In shift mode every clock has a 40 ns period and every port a budget of
16.0 ns. The rx buses then count from a virtual clock per group whose source
latency is the partition's mean ``rx_clk`` arrival.

The constraints in ``constraints/`` take the register nearest the mean clock
arrival from the sign-off command's helper, which the chip does not have. The
views therefore hold the constraints with that register written in, one file
per mode and corner (``rrc_top.func.slow.sdc`` and so on), since the register
differs between corners. They read in a plain STA. The reference registers are
cells of the final netlist, so the files serve a session with the block's
netlist and parasitics. With the Liberty model alone, the chip takes the
budgets of the table, counted from its own clock arrival at the block's pins
plus the insertion delays above.

``make views-rrc_top`` checks each file in two sessions of a plain STA on the
final netlist and sign-off's parasitics, one with the source constraints and
the helper and one with the written file and no helper. It compares the worst
setup and hold slack of all paths, of the paths from the inputs and of the
paths to the outputs, and fails where any of them differs by more than 10 fs,
where the file still needs the helper, where a Liberty model does not read, or
where the layout is not the one that sign-off judged. These are the worst
figures of the hand-off check, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
   * - func, source constraints
     - +0.040
     - +0.034
   * - func, written constraints
     - +0.040
     - +0.034
   * - shift, source constraints
     - +15.623
     - +0.034
   * - shift, written constraints
     - +15.623
     - +0.034

The function-mode figures at the slow corner equal those of the top sign-off.
At the typical and fast corners and in shift mode the plain STA comes out up
to 4.7 ps above sign-off, on setup and on hold (fast hold: +0.030 ns in the
top sign-off, on an input path from ``retry_data``). The cause of that
difference between the two timers was not traced, and the chip should take
sign-off's figures.

When the check was written, it was seen to fail on two damaged copies of the
partition's files, one with its reference pins removed (six misses, hold down
to -0.914 ns) and one with the helper sourced again, and on a top layout other
than the one that the top sign-off judged.

For timing across the hierarchy, the chip links ``rrc_top.v`` with
``rrc_group.v`` under ``u_group0`` to ``u_group3`` and reads each partition's
parasitics for its instance. The top's constraints hold no path inside a
partition, so such a session must also bound each partition's elastic-buffer
crossings as the partition's own constraints do.

Views
-----

``make views`` writes the views of both levels into ``build/rrc_top/views``
and ``build/rrc_group/views``, and ``make signoff`` writes them after the
sign-off run of each level. The partition's views are needed only for timing
across the hierarchy.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - GDS
     - ``rrc_top.gds``
     - the final layout, with the partitions and SRAMs merged
   * - abstract
     - ``rrc_top.lef``
     - the final DEF by the router, with every used layer blocked over the
       outline
   * - timing model, slow, typical and fast
     - ``rrc_top.slow.lib``, ``rrc_top.typ.lib``, ``rrc_top.fast.lib``
     - the final DEF with sign-off's parasitics and the function-mode
       constraints of the corner without the input drivers, each corner in a
       session of its own
   * - netlist
     - ``rrc_top.v``
     - sign-off's export of the final layout
   * - parasitics
     - ``rrc_top.slow.spef``, ``rrc_top.typ.spef``, ``rrc_top.fast.spef``
     - sign-off's extraction, with capacitance scaled by 1.12, 1.0 and 0.88
   * - constraints
     - ``rrc_top.MODE.CORNER.sdc``
     - the source constraints with the reference registers written in, see
       *Constraints*

The partition's views have the same names. Its abstract and timing models are
the ones that the top was laid out and signed off with, written by the layout
flow from the router's own extraction.

The timing models are estimates. The top's model describes the four partitions
through their own models, it leaves out path exceptions with ``-through`` or
``-to``, so it can be tighter than the netlist, and it covers function mode
only. Shift mode needs the netlist, the parasitics and the shift constraints.

The views of release 1.1 were written in the release run,
``views-rrc_group`` after the partition sign-off and ``views-rrc_top`` after the
top sign-off. Both hand-off checks passed with 40 items each.

Signed off and open
-------------------

Both levels pass the sign-off command in the release run: SIGNOFF PASS for
``rrc_group`` (29 checks) and ``rrc_top`` (30 checks), DRC and LVS
included, both modes at the slow, typical and fast corners (top and
partition sign-off). The top's setup slack is +0.040 ns at the slow corner
and its hold slack +0.030 ns at the fast corner, and the partition's are
+0.871 ns and +0.087 ns. The eight project
checks and the floorplan checks of both levels pass on the same layouts,
among them flat timing across the hierarchy in both modes (function mode:
setup +0.036 ns at the slow corner, hold +0.054 ns at the fast corner). The
release bars were applied afterwards by a separate ``signoff run --release``
of each level on the same build, with the verdicts listed under *Runs*.

Open:

* A lone vector during an rx reset leaves ``EB_STATUS.dropped`` clear, which
  the interface note now states (it counts nothing, since the receive side
  is in reset); release 1.1's note said otherwise in *Faults*.
* The abstract blocks TopMetal2 over the whole outline (see *Routing layers*).
* Neither level's DRC checked metal density, and the layout holds only filler
  cells, no metal fill. Density and fill over the block are left to the chip.
* The timing models of the top are estimates, and the chip has no model of
  shift mode.
* The top's margins are thin: setup +0.040 ns, on a path inside the top from
  the register file's filter setting to tracker group 0, and hold +0.030 ns
  on ``retry_data`` at the fast corner.

Releases 1.2 to 1.4
-------------------

Release 1.2 added the automatic move of a group's reference lane as an ECO
of release 1.1's top, release 1.3 repairs three of its defects and lays both
levels out anew, and release 1.4 closes their layout; none is signed off
(README, *Status*; run records *Release 1.2*, *Release 1.3* and *Release
1.4*). For the chip they change the register map:
``REF`` gains a per-group update bit, ``REF_MOVE`` (0x044) and
``MOVE_COUNT`` (0x048) are new, and ``STATUS`` gains ``ref_moved`` in bits 4
to 7 (*Interface of reedbuck-rrc*, *Registers* and *Release 1.1*). A driver
of release 1.1 that writes ``REF`` without the update bits changes no lane.
A ``WINDOW`` write applies at once, also to a window that is open. Release
1.4's partition has release 1.1's outline, 1644.00 x 929.88 um, and its top
is 6651.84 x 1338.12 um, 30.24 um taller than release 1.1's and over the
strip's height; its release run wrote the hand-off views, and its top ends
SIGNOFF OPEN on that area (and on the partition's mutant bar). Release 1.3's
top did not route. Every view and figure in this note is release 1.1's; a
chip that needs the automatic move waits for a release that is signed off.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - release run
     - ``make signoff`` from a clean checkout at commit ccbf614, which builds
       both levels, signs them off and runs the checks below (run record
       *Release 1.1*)
   * - partition sign-off, top sign-off
     - the sign-off command on each level in the release run, with the figures
       of its report
   * - clock-tree check, flat-timing check, scan-shift check
     - ``make clock-tree``, ``make flat-timing`` and ``make scan-shift`` in the
       release run, with the other checks of ``make own-checks`` (latency,
       four-state, utilization, gray-buses, speed-extreme) and
       ``make check-floorplan-rrc_group check-floorplan-rrc_top``, all passing
   * - hand-off check
     - ``make views-rrc_group`` and ``make views-rrc_top`` in the release run,
       on each level's sign-off netlist and parasitics
   * - release bars
     - ``signoff run --release`` of ``rrc_group`` and then of ``rrc_top`` on the
       release run's build, with the record of commit 7ed66c1: SIGNOFF PASS for ``rrc_group`` (30
       checks) and ``rrc_top`` (31 checks), the lock and the record included.
       Its DRC leaves out the kit's extra rules for a design of over 10,000
       cells.
