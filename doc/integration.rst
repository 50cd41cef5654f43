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
Unless noted, a figure is from the frozen RTL's layout and sign-off on commit
4a45034, with the top at 43% utilization. The top has since been laid out
again at 50% and signed off with both levels (run record *Top at 50%
utilization*). Its outline below is the new one; the clock, timing and view
figures are taken again from the new layouts at release.

Outline and pins
----------------

The die of ``rrc_top`` is 6651.84 by 1307.88 um with its core inset by 7.68 um
across and 7.56 um up and down (top sign-off). The block has no pin on its east
edge.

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
     - TopMetal1, 6.56 um pitch
     - 349
     - x 615.0 to 6364.8
   * - south
     - ``core_clk``
     - Metal4
     - 1
     - x 3325.9, the centre of the edge
   * - west
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_in[19]``, ``scan_out[19]``
     - Metal3
     - 110
     - y 137.3 to 274.7
   * - whole die
     - ``VDD``, ``VSS``
     - TopMetal2
     - 2
     - see *Power*

Pin positions are those of the signed-off top layout. Each group's 67 rx pins
sit straight above the partition pins that they feed, with ``rx_rst_n``\ *g*,
``rx_clk``\ *g* and ``rx_valid``\ *g* in the middle of the bus. The partitions
stand in group order, so the four buses appear west to east in head-group
order. Every north pin with its
position and partition is listed in *North pins of rrc_top*, which is written
from the final layout by ``make north-pins``. The south edge carries the
64 ``det_data`` bits of each group with the group's eight scan ports under
that group's merge SRAM, and the detector, retry and reset ports with chains
16 to 18 around the centre.

Routing layers
--------------

Inside the block, signals are routed on Metal2 to TopMetal1 at the top and on
Metal2 to Metal5 in the partitions. Clocks stay on Metal2 to Metal5. TopMetal2
carries only the supply straps (top sign-off: 89,290 um of routed wire on
TopMetal1 and none on TopMetal2).

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, because it is written with the occupied layers bloated. No chip route
may therefore cross the block. Physically the 33.8 um gaps between the
TopMetal2 straps are free, but the abstract does not offer them, and a chip that
needs them must ask for an abstract with TopMetal2 cut out between the straps.

Power
-----

The supply pins are the block's TopMetal2 straps. They run east to west over
the whole die, 4.0 um wide at a 75.6 um pitch, with each VSS strap 37.8 um
south of a VDD strap (18 straps of each net in the signed-off layout), and they
reach the west and east die edges. The strap centres lie at
y = 58.96 um + *k* x 75.6 um for VDD and y = 21.16 um + *k* x 75.6 um for VSS
from the die's south edge. TopMetal2 is the top layer of the kit, so the chip
grid joins them by abutment at those two edges, on TopMetal2 straps of the
same pitch and offset. The straps drop through the top's TopMetal1 straps to the
partitions' TopMetal1 supply pins and to the SRAMs' Metal5 straps.

Static IR drop is 0.056% in the top (top sign-off) and 0.127% in the
partition (partition sign-off), against shares of 1.0% and 2.0% of the 3%
budget per rail.

Clocks
------

``core_clk`` and ``cfg_clk`` are edge-aligned (``cfg_clk`` is ``core_clk`` / 2)
and timed as one synchronous pair. The four ``rx_clk``\ *g* are recovered
clocks, asynchronous to every other clock, and each one is timed with its bus
at the north pins.

The port budgets of ``core_clk`` and ``cfg_clk`` count from the mean clock
arrival at the block's own registers, so the chip balances its launching and
capturing registers to these insertion delays. Inside the block the two mean
arrivals differ by 0.061 ns at the slow corner, so the two clocks must also
arrive edge-aligned at the pins.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - mean arrival at the top's registers, slow / typ / fast (ns)
     - latest arrival and skew over the whole block, slow / fast (ns)
   * - ``core_clk``
     - 8.68
     - 2.307 / 1.485 / 1.026 (top sign-off)
     - 2.734 and 0.648 / 1.303 and 0.364 (clock-tree check)
   * - ``cfg_clk``
     - 17.36
     - 2.246 / 1.384 / 0.910 (top sign-off)
     - not measured
   * - ``rx_clk0`` to ``rx_clk3``
     - 10.0 (runs 58 to 100 MHz)
     - no register of the top
     - 1.268 and 0.053 / 0.579 and 0.029 in each partition (clock-tree check)

The latest arrival of ``core_clk`` is measured over every register and SRAM
clock pin of the top and the four partitions, and that of ``rx_clk``\ *g* over
the partition that it reaches. The rx bus is timed against its clock at the pin
(see *Constraints*), so the chip needs no balance of the rx clocks, only
matched routes of each clock and its bus up to the north edge.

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
     - 1303, 1303, 1305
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
     - +0.243
     - +0.098
   * - func, written constraints
     - +0.243
     - +0.098
   * - shift, source constraints
     - +17.671
     - +0.098
   * - shift, written constraints
     - +17.671
     - +0.098

Function mode agrees with the top sign-off. Shift mode does not, because the
shift-mode reset constraints changed after that run. They now time the resets
as inputs of the shift clocks, where that run had the 5.0 ns bound, which the
flat-timing check missed by 1.072 ns.

The check was seen to fail on two damaged copies of the partition's files, one
with its reference pins removed (six misses, hold down to -0.914 ns) and one
with the helper sourced again, and on the top's current layout, which is not
the one that the top sign-off judged.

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

The hand-off check of this note ran ``make views-rrc_top`` on the netlist,
parasitics and DEF that the top sign-off exported, with the constraints of
commit af8012b. The GDS was not copied in that run, because the layout had
already been replaced.

Signed off and open
-------------------

Both levels pass the sign-off command on the frozen RTL: SIGNOFF PASS for
``rrc_group`` (28 checks) and ``rrc_top`` (30 checks), DRC and LVS included,
both modes at the slow and fast corners (top and partition sign-off). The top's
setup slack is +0.243 ns at the slow corner and its hold slack +0.098 ns at
the fast corner.

Open:

* The figures of this note that come from the 43% layout must be taken again
  from the 50% layouts, whose sign-off and flat timing pass (README).
* The abstract blocks TopMetal2 over the whole outline (see *Routing layers*).
* The timing models of the top are estimates, and the chip has no model of
  shift mode.
* The views of this note must be written again from the release's layouts and
  sign-off runs, together with *North pins of rrc_top*.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - top sign-off, partition sign-off
     - the sign-off command on each level of the frozen RTL on commit 4a45034
       (*Sign-off of the frozen RTL*), with the figures of its report
   * - clock-tree check, flat-timing check, scan-shift check
     - ``make clock-tree``, ``make flat-timing`` and ``make scan-shift`` on
       those layouts (*Sign-off of the frozen RTL*, Project checks)
   * - hand-off check
     - ``make views-rrc_top`` on the top sign-off's netlist and parasitics, with
       the constraints of commit af8012b
