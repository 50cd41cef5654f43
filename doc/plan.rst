reedbuck-rrc design plan
========================

reedbuck-rrc is the read-retry path of a 32-track tape drive controller. It
takes the four head groups' sample streams, each on its own recovered clock,
moves them into the core clock, finds the sync marks, aligns every track to one
tape position, re-equalizes each track and, on a reread, merges the new samples
with the stored first read. The detector receives 32 aligned samples per core
cycle. The block is built in IHP SG13G2 at a 115.2 MHz core clock as one
hardened partition, ``rrc_group``, placed four times (``u_group0`` to
``u_group3``, one per 8-track head group), and the top, ``rrc_top``.

The ports, registers and the behaviour seen from outside are specified in the
interface note (*Interface of reedbuck-rrc*). This plan covers the structure,
the clocking and the derivation of the main sizes and margins.

Data flow
---------

Data flows north to south. Each partition sits under its group's rx bus on the
north edge, and the top's band along the south edge holds the merge unit, the
tracker and the register file.

Partition, in pipeline order:

#. Input register on ``rx_clk`` for ``rx_data[63:0]`` and ``rx_valid``.
#. Elastic buffer (``rrc_elastic_buffer``): eight 64-bit entries in
   flip-flops, written on ``rx_clk``, read on ``core_clk`` whenever not empty.
   The write and read pointers cross as 4-bit Gray codes through two-stage
   synchronizers. These are the partition's two Gray crossings, eight in the
   block.
#. Sync-mark detector (``rrc_sync_mark``, one per track) on the core side.
   The marks of one vector travel to the top as one mask with one shared
   timestamp.
#. Transpose (``rrc_transpose``): eight vectors become eight words, each with
   eight consecutive samples of one track, double-buffered.
#. Deskew buffer (``rrc_deskew``) in two 512x32 two-port SRAMs used as one
   64-bit word, addressed {track, word}. Each track has 512 samples and its own
   read position, kept in a three-word window per track.
#. Re-equalizer (``rrc_equalizer``, one per track) with ``EQ_TAPS`` taps.
   ``EQ_TAPS`` is the sizing parameter. At the first synthesis the block
   counted 99,645 logic cells with 2 taps, 108,881 with 3 and 118,437 with 4
   (run record *First synthesis*), so 2 taps come nearest the planned 85,000 and are
   built.
#. Output register ``eq_data[63:0]``, ``eq_valid``.

Top:

* Skew tracker (``rrc_skew_tracker``) with the offset history
  (``rrc_skew_history``, two 256x32 SRAMs).
* Read control (``rrc_read_control``): one lock-step enable to all four
  partitions.
* Merge unit (``rrc_merge``) with four slices (``rrc_merge_slice``), one
  512x64 SRAM each.
* Retry intake (``rrc_retry_cmd``), detector output (``rrc_det_out``) and the
  AXI4-Lite register file (``rrc_axi_regs``).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - deskew buffer, two per partition
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.5 x 219.8
   * - offset history
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.6 x 118.8
   * - merge buffer, one per slice
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.5 x 191.3

Every SRAM is instantiated through a wrapper (``rrc_sram_2p_512x32``,
``rrc_sram_1p_256x32``, ``rrc_sram_1p_512x64``) that ties ``A_DLY`` and
``B_DLY`` to 1, the BIST inputs to 0 and the bit masks to all ones.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period
     - setup uncertainty
     - source
   * - ``core_clk``
     - both
     - 8.680 ns
     - 0.26 ns
     - chip PLL, pin at the south edge centre
   * - ``cfg_clk``
     - top
     - 17.360 ns
     - 0.50 ns
     - chip clock generator, west edge, edge-aligned with ``core_clk``
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the partition)
     - both
     - 10.0 ns (runs 58 to 100 MHz)
     - 0.30 ns
     - recovered clock, north edge with its bus

Hold uncertainty is 0.05 ns on every clock. ``core_clk`` and ``cfg_clk`` are
one synchronous pair and are timed together with no exception. Every
``rx_clk`` is asynchronous to every other clock. The only paths between them
are the elastic-buffer crossings, the handshake levels of its joint reset and
the reset synchronizers. Each is bounded by ``set_max_delay
-ignore_clock_latency`` of 5.0 ns with ``set_false_path -hold``.

Each domain has its own active-low reset, asserted asynchronously and released
through a reset synchronizer in its own domain. A domain's flops are reset only
by their own domain's reset. Another domain's reset arrives as a synchronized
level and clears state synchronously, so a reset never changes a running
domain's flops at an arbitrary time. The elastic buffer therefore starts by a
handshake once both of its sides are out of reset.

Configuration and status registers sit in the core domain. The register file
on ``cfg_clk`` holds only the AXI4-Lite handshake state. A register write is
launched from ``cfg_clk`` registers that are cleared synchronously, and the
core takes it in exactly one of the two core cycles of the ``cfg_clk`` cycle,
with the phase taken from a ``cfg_clk`` toggle register. The partitions receive
each write as a one-cycle core pulse, so a commit or a status clear is never
seen twice.

Modes are ``func`` and ``shift``. In ``shift`` every clock runs at 40 ns,
``scan_mode`` and ``scan_en`` are 1, and every reset synchronizer is bypassed
by ``scan_mode``. Scan ports stand in the RTL at both levels. A chain holds
flops of one clock only and never ends on the first stage of a synchronizer.
Chains are stitched by location after a first placement.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

* ``rx_rst_n``\ *g*: three cycles of the slowest ``rx_clk`` (58 MHz), 51.7 ns.
  The reset synchronizer asserts at once. The rest of the restart is done by the
  handshake, which needs no minimum length, so the figure only makes the low
  level last over at least two ``rx_clk`` edges at any clock from 58 to
  100 MHz.
* ``core_rst_n``: eight ``core_clk`` cycles, 69.4 ns. The register file on
  ``cfg_clk`` must see the core reset to answer SLVERR. Its two-stage
  synchronizer on ``cfg_clk`` with one cycle of phase takes up to three
  ``cfg_clk`` cycles (six core cycles), and two core cycles cover the release of
  the core's own reset synchronizer.
* ``cfg_rst_n``: two ``cfg_clk`` cycles, 34.7 ns, covering the two-stage release
  of its reset synchronizer.

Sizes and margins
-----------------

Planned size
~~~~~~~~~~~~

The requirement plans about 18,000 cells for the partition and 13,000 for the
top, about 85,000 for the block with the partition placed four times.
Sign-off's locked cell limits (36,000 and 26,000) are twice these figures. The
frozen RTL with ``EQ_TAPS`` = 2 synthesizes to 19,995 cells in the partition
and 23,277 in the top, 4 x 19,995 + 23,277 = 103,257 for the block. Sign-off's
size check leaves out buffers and ties and judges 19,192 and 22,571 logic
cells, 99,339 for the block. The planned size is now the synthesized one: the
partition is 11% over the requirement's figure, the top 79% and the block 21%.

Most of the top's excess is in two units. The four tracker groups (9,437
cells) and the four merge slices (9,113) hold 80% of the top's cells. In the
partition the deskew buffer holds 54% of the cells (10,757). The table below
is written by::

    python3 flow/unit_cells.py --rst \
        --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_{stdcell,sram}/lib/*slow_1p08V_125C.lib \
        --netlist rrc_group=build/rrc_group/synth/netlist.v --netlist rrc_top=build/rrc_top/synth/netlist.v \
        --repeat rrc_group=4 --planned rrc_group=18000 --planned rrc_top=13000 \
        --expand u_skew_tracker --fold 'u_*_gate' --fold 'u_*_reset'

Both netlists are those that sign-off counted. Cells are counted as sign-off
counts them, SRAMs and partitions aside, and logic cells also leave out
buffers and ties.

Generated by ``flow/unit_cells.py`` from ``build/rrc_group/synth/netlist.v`` (sha256 6e6c707e5654) and ``build/rrc_top/synth/netlist.v`` (sha256 c6bac2970d48).

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - instances
     - cells
     - logic cells
     - planned cells
   * - ``rrc_group``
     - ``g_lane[*].u_equalizer``
     - 8
     - 4,206
     - 4,162
     -
   * - ``rrc_group``
     - ``g_mark[*].u_mark``
     - 8
     - 963
     - 963
     -
   * - ``rrc_group``
     - ``u_buffer``
     - 1
     - 1,151
     - 1,081
     -
   * - ``rrc_group``
     - ``u_deskew``
     - 1
     - 10,757
     - 10,234
     -
   * - ``rrc_group``
     - ``u_transpose``
     - 1
     - 2,147
     - 1,993
     -
   * - ``rrc_group``
     - ``rrc_group`` (own)
     - 1
     - 771
     - 759
     -
   * - ``rrc_group``
     - in all
     -
     - 19,995
     - 19,192
     - about 18,000
   * - ``rrc_top``
     - ``g_slice[*].u_slice``
     - 4
     - 9,113
     - 8,861
     -
   * - ``rrc_top``
     - ``u_axi_regs``
     - 1
     - 441
     - 413
     -
   * - ``rrc_top``
     - ``u_core_regs``
     - 1
     - 1,602
     - 1,492
     -
   * - ``rrc_top``
     - ``u_det_out``
     - 1
     - 204
     - 199
     -
   * - ``rrc_top``
     - ``u_merge``
     - 1
     - 920
     - 905
     -
   * - ``rrc_top``
     - ``u_read_control``
     - 1
     - 297
     - 285
     -
   * - ``rrc_top``
     - ``u_retry_cmd``
     - 1
     - 45
     - 44
     -
   * - ``rrc_top``
     - ``u_skew_tracker`` (own)
     - 1
     - 123
     - 123
     -
   * - ``rrc_top``
     - ``u_skew_tracker.g_group[*].u_group``
     - 4
     - 9,437
     - 9,209
     -
   * - ``rrc_top``
     - ``u_skew_tracker.u_history``
     - 1
     - 703
     - 648
     -
   * - ``rrc_top``
     - ``rrc_top`` (own)
     - 1
     - 392
     - 392
     -
   * - ``rrc_top``
     - in all
     -
     - 23,277
     - 22,571
     - about 13,000
   * - block
     - 4 x rrc_group + rrc_top
     -
     - 103,257
     - 99,339
     - about 85,000

The synthesized netlists are flat. Registers, clock gates and SRAMs keep their
hierarchical names (``u_deskew.u_sram_low.u_macro``), but most logic cells
have numbered names (``_15186_``), 14,627 of the partition's 19,995 cells and
19,097 of the top's 23,277. The script therefore gives such a cell the unit of
the cells that it drives, nearest named cell first, or of its drivers where it
drives only ports and partitions. Where its loads lie in several units (50
cells in the partition, 345 in the top) the larger share wins. A level's own
row holds its clock gates and reset synchronizers with its glue logic.

As a cross-check, both levels were synthesized once more with every module
kept and optimized across its borders. This was a scratch run outside the
flow, with the constraints' register names changed to the kept hierarchy. It
counts 19,193 and 22,572 logic cells, one more than the flat netlists at each
level, and about 250 and 200 more buffers. Its split by module agrees with the
table within 91 logic cells for every unit of the partition. At the top it
puts 499 fewer logic cells in ``u_merge``, 381 fewer in the tracker groups,
634 more in the top's own logic and 392 more in the tracker's own. The totals
of the table are exact, and its unit figures for the top are good to a few
hundred cells.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the read access is 6.56 ns (6.89 ns with the 5% late
derate). The read data goes straight into a register at the macro's pins, so
the period leaves 8.68 - 0.26 - 6.89 = 1.53 ns for the wire, the flop's setup
(about 0.1 ns) and the clock skew between the macro and the register. No logic
stands between an SRAM output and its register.

SRAM input hold at the slow corner is 0.85 ns on the address and 1.03 ns on the
data, against a flop's clock-to-output of about 0.3 ns, so one or two delay
cells are expected on every SRAM input.

Skew-update latency
~~~~~~~~~~~~~~~~~~~

A sync mark at the rx pins must move that track's read offset within 20 core
cycles. We count from the time that the mark's last sample is driven onto the
pins, at ``rx_clk`` = 58 MHz (one rx cycle is 1.99 core cycles) for the far
partition.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - wait for the capture edge
     - 1.5
   * - elastic-buffer write, one rx cycle
     - 2.0
   * - pointer crossing (5.0 ns bound, two core edges and phase)
     - 3.6
   * - elastic-buffer read
     - 1
   * - mark detector to ``mark_valid``
     - 2
   * - partition output to tracker input
     - 1
   * - tracker
     - 2
   * - tracker output to the partition's input register
     - 1
   * - into the pending offset
     - 1
   * - total
     - 15.1

That leaves about 5 cycles. Marks travel as a mask and every track is measured
against the group's predicted mark, so the count holds when all 32 marks fall in
one sample and when a track leads its group's reference. A codeword is never
started before its measurement is complete, so a late update delays the read
and is never lost.

Codeword and window
~~~~~~~~~~~~~~~~~~~

The tracker decides which codeword a mark belongs to by its distance from the
prediction. A lane may lead the reference by up to the window, so
``MARK_WINDOW`` < *S* / 2 - 8 (one word of margin for the transpose) keeps a
lane's mark within its own codeword's window of ``MARK_WINDOW`` samples on each
side. With the smallest codeword (*S* = 64) the window is at most 23 samples,
and at the reset value of 16 every codeword length is allowed.

The bound does not keep consecutive windows apart. Codeword *j* + 1's window
is placed from *G*\ :sub:`g`\ (*j*), so where *j*'s reference mark comes early
by more than about *S* - 2 x ``MARK_WINDOW`` - 4 samples, that window opens
before *j*'s own window closes on its time-out (*S* = 64 and ``MARK_WINDOW``
23 with the reference 14 or more samples early). The tracker measures one
codeword at a time, so *j* + 1's window opens only once *j*'s measurement is
complete, and a mark that comes before that counts for *j* or not at all. The
lag rule is unaffected, since it names the window of codeword *j* + 2.

The partition holds one pending offset set. The tracker keeps the next
codeword's result until the current codeword has started, so the read side may
lag the write side by up to one codeword. The deskew buffer holds 512 samples
per track, one codeword at the largest *S*.

Deskew fetch rate and codeword starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition fetches its lanes' words from one two-port SRAM pair. Port B
reads a word in every cycle, and port A reads only in cycles without a write.
With rx at 100 MHz and a vector on every edge, writes take 100/115.2 = 87% of
the cycles, so the partition fetches about 1.13 words per cycle, while a read
at one step per cycle uses one word per lane every eight steps, 1.0 words per
cycle for eight lanes. The fetch arbiter therefore serves lanes with less than
two words first, on both ports, since a write-blocked port A pick moves to
port B in the next cycle.

A track whose start did not move reads on into the next codeword in its
window. Where the start moved, the window needs the codeword's last words and
the start's first words, and holds three. A start within one word of the word
after the codeword's last word is reached by sliding, and its second word can
be fetched only once the codeword's second-to-last word leaves the window.
With *k* samples of the codeword in its last word, that fetch lands 4 or 5
cycles after the pick, so the start waits up to 4 - *k* cycles, at most three
for *k* = 1. Every start within seven samples of the sample after the
codeword's end is of this kind.

A start further away is placed in the codeword's last 24 steps, once the last
words have landed: the window keeps them in its first slots and fetches the
start's words behind them. Such a start also waits for the word after its
own, since lanes placed together would otherwise all fetch that word in the
first steps of the codeword, with the read taking a word per cycle. Where
the placement cannot happen in time, the start is placed at the boundary. The worst case is every lane of a group placed there:
the placements take one lane per cycle from the first cycle after the last
step, the sixteen words are picked at one per cycle at least from the second,
and the last lands 4 or 5 cycles after its pick, by cycle 23. The readiness
output is registered (cycle 24) and the read control starts the codeword in
the next cycle, 25 cycles after the last step. The interface note allows 28.

Clock insertion
~~~~~~~~~~~~~~~

``core_clk`` at the top is a two-level H-tree of placed buffers from the
south-centre pin to the four partition clock pins. The budget is 2.0 ns to a
partition pin and 2.3 ns inside it, 4.3 ns against the limit of 5.1 ns at any
flop or SRAM pin with late derate, and 0.7 ns of skew across the hierarchy. The
top's own sinks are balanced to the partitions' internal latency. Each
``rx_clk`` tree is local to its partition and is built to about 1.2 ns against
its 2.7 ns limit, because its insertion eats the rx hold window (1.0 ns minimum
input delay against the pin) and each nanosecond of insertion costs about a
nanosecond of delay cells on all 65 rx inputs.

Gray pointer crossings
~~~~~~~~~~~~~~~~~~~~~~

The rx sample bus leaves 45% of the ``rx_clk`` period (4.5 ns of 10 ns) to the
front end. The Gray pointers are launched straight from their registers into
the first synchronizer stage, with no logic between. The bound of 5.0 ns from
launch to the first stage and the bit-to-bit skew of 0.8 ns keep a pointer
change inside one capture window of the faster clock, so the synchronized value
is the old or the new pointer and never a mix.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit per rail is shared out as 2.0% in the partition and 1.0% in the
top, since the drops add. The partition grid runs on Metal5 and TopMetal1 and
the top feeds it from TopMetal2.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port other than the rx bus is registered at both ends, with a
top register at the far end of up to 2.5 mm of wire. We split each such path at
the partition pin and count both halves from the mean clock arrival at the
partition's registers, so the partition's own insertion delay stays out of the
budget. The figures are for the slow corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ns
   * - clock skew between the top register and the partition, at most
     - 0.7
   * - clock-to-output of the launching flop
     - 0.3
   * - 2.5 mm of repeated wire on Metal2 to Metal5, with detours
     - 2.0
   * - partition pin to its input register
     - 0.4
   * - setup of the capturing flop
     - 0.2
   * - setup uncertainty of ``core_clk``
     - 0.26

The top's side needs 0.7 + 0.3 + 2.0 = 3.0 ns and the partition's side
0.4 + 0.2 = 0.6 ns, which leaves 8.68 - 0.26 - 3.6 = 4.8 ns to share. We give
the top 60% of the period at the pin, 5.2 ns, as input delay for the
partition's inputs and as output delay for its outputs. The top then keeps
2.2 ns of margin, and the partition has 8.68 - 5.2 - 0.26 = 3.2 ns from the pin
to its register or from its register to the pin, of which it needs about
0.7 ns. The larger share goes to the top because the long wire is there.

The minimum delays are 0.0 ns at the pin. The fast corner's clock-to-output and
the shortest route between the levels stay above the fast corner's share of
the skew, since the top's sinks are balanced to the partition's internal
latency. Flat timing across the hierarchy confirms hold at the boundary.

The scan ports follow the same rule on their chain's clock: 60% of the period
at the partition pin (5.2 ns on ``core_clk`` and 6.0 ns on ``rx_clk`` in
function mode) and 40% at the top's pins for the tester. In shift mode every
port of the partition gets 24.0 ns and every port of the top 16.0 ns, so the
8 ns between them covers the unregistered feed of a chain across the top,
about 3 ns for 3 mm. In function mode the scan ports carry no data and only
keep the rule.

Floorplan
---------

The strip, the partition and the top's band are sized from the first synthesis
of both levels. Utilization is standard-cell plus SRAM area over a level's own
core area, and the top's own core leaves out the four partition footprints.
Cell area counts every flop at the size of its scan twin, since the flops are
swapped before placement, and one ``sg13g2_buf_4`` of the scan-enable tree for
every seven scan loads. ``make strip`` repeats the derivation
(``flow/strip.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rrc_group``
     - ``rrc_top``
   * - cells with scan (um2)
     - 525,309 (5,523 flops)
     - 452,348 (4,061 flops)
   * - SRAMs (um2)
     - 301,300
     - 699,387
   * - utilization
     - 53%
     - 50%
   * - own core (um2)
     - 1,559,640
     - 2,303,469

Both levels have a core margin of 7.68 um (16 sites) across and 7.56 um (two
rows) up and down, and the partitions stand 20.16 um apart. With *W* the
partition's width:

* the partition's core height is its core area over *W* - 15.36 um, rounded up
  to whole rows;
* the top's core is 4 *W* + 3 x 20.16 um wide, and its height holds the top's
  own core and the four partition footprints;
* the strip, margins included, is five times as wide as it is high.

We take *W* = 1644.00 um, which gives a partition of 1644.00 by 975.24 um, a
band of 340.2 um under the partitions and a strip of 6651.8 by 1330.6 um
(5.00:1). The strip is about 7% larger each way than the first estimate of
6.2 by 1.24 mm, because the partition synthesized to 22,400 cells and the top
to 23,400, against 18,000 and 13,000 planned. The band leaves 149 um between the merge SRAMs'
pins and the partitions' south edge.

Partition
~~~~~~~~~

* The two deskew SRAMs sit in the north corners of the core, flush with its
  north edge, in orientation R0, so their pins on the bottom edge face the
  logic. The rx channel between them is 100 um wide and centred.
* The north edge carries the 67 rx pins on Metal4 at 1.44 um, centred on the
  channel, with ``rx_clk`` in the middle.
* The south edge carries the 319 other pins on Metal4 at 1.44 um. ``core_clk``
  is at the centre with ``eq_data`` and ``eq_valid`` around it, the register,
  status and scan ports to the west and the tracker and read-control ports
  (``mark_*``, ``skew_*``, ``avail_*``, ``rd_*``) to the east.
* Rows stop 10 um short of every SRAM, and row pieces narrower than 40 um are
  cut. A soft blockage covers the rx channel from 10 um below the SRAMs to the
  north core edge, so the placer leaves the channel to the rx bus and puts the
  input registers at its mouth.

Top
~~~

* The partitions sit in a row in orientation R0, in group order (the group of
  an instance is that of the ``rx_clk``\ *g* port that reaches it), under a
  band of six rows (22.68 um) along the north core edge. The 20.16 um channels
  hold no rows.
* The rx band holds one buffer for each rx port, straight under its pin in one
  of the band's two top rows, since a buffer is wider than the pin pitch of
  1.44 um. The lower 10 um of the band is the halo over the partitions and has
  no rows. The band is left out of the top's own core when utilization is
  counted, and the core is made taller by the band, so the south band keeps
  its height.
* The merge SRAMs sit on the south core edge in orientation MX, pins facing the
  partitions. Each stands 40 um east of the west edge of the partition whose
  ``eq_data`` pins reach it first, so that its slice of the merge logic lies
  between its pins and the partition's ``eq_*`` pins. The two history SRAMs
  follow merge SRAM 1 at the middle of the strip, also MX, 20 um apart, and
  merge SRAM 2 moves east as far as they need (13.6 um).
* Each skew tracker group exchanges marks and offsets with its own partition
  and only seeds from and commits to the history. Each of the five words of a
  history bank holds 15 bits of every group's 72 (the last 12 bits and the
  group's reference lane), and each group counts the store's words itself, so
  a group sends 15 wires to the history and takes 15 from its read register.
  With the groups' 72-bit offset buses at the history, the wires of groups 0,
  2 and 3 ran over merge SRAMs 1 and 2, and the top's route did not close
  (run record *Release 1.4*). A placement region therefore
  holds each group east of its merge SRAM, under its partition's ``mark_*``
  and ``skew_*`` pins, with room for the group at 55% density (group 1 above
  the history SRAMs). A group is its registers and the logic that feeds them
  and no other group; the region guides global placement only and is removed
  before the repairs, whose buffers must stand beside the nets they serve.
  With the four groups packed at the middle, 1,754 nets had to cross the
  166 um beside merge SRAM 2 at 50% utilization.
* The AXI register file and the reset synchronizer of ``cfg_rst_n`` are held
  in a region at the west end, 300 um wide, above merge SRAM 0.
* Each rx pin of the north edge is straight above the partition pin that its
  buffer feeds (Metal4). ``make north-pins`` writes their order west to east into
  *North pins of rrc_top* from the final layout (``flow/north_pins.tcl``).
* ``core_clk`` is on Metal4 at the south edge centre, between the history
  SRAMs. The south edge carries, on TopMetal1 at 6.56 um, the 64 bits of
  ``det_data`` of each group with the group's eight scan ports under its merge
  SRAM, and the detector, retry and reset ports and scan chains 16 to 18
  around the centre. Pin slots that would meet a TopMetal1 strap are skipped.
* The west edge carries the AXI ports, ``cfg_clk``, ``cfg_rst_n`` and scan
  chain 19 on Metal3, centred on the band.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - both
     - Metal1
     - rails of 0.44 um on the rows
   * - ``rrc_group``
     - TopMetal1
     - 4.0 um at 37.8 um, centred on the core, out to the die edge as the
       supply pins
   * - ``rrc_top``
     - TopMetal1
     - 2.2 um with 2.0 um between VDD and VSS, at a 22nd of the partition
       pitch (75.6 um), so that one pair runs up the middle of each channel
   * - ``rrc_top``
     - TopMetal2
     - 4.0 um at 75.6 um across the whole strip, as the supply pins, with vias
       to the partitions' TopMetal1 pins where they cross
   * - both
     - Metal5
     - 1.6 um at 20 um over each SRAM, with vias to its Metal4 pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) and up to TopMetal1

Partition signals stay on Metal2 to Metal5 and the top's on Metal2 to
TopMetal1, so TopMetal2 carries only the top's grid. The channel straps join
the TopMetal2 straps over the partitions to those of the band. At placement,
with the default activity of 0.1 at the slow corner and the grid fed from its
top straps, the worst static drop is 0.15% in the partition and 0.46% in the
top, against shares of 2.0% and 1.0%. Sign-off measured 0.06% in the top with
44 strap pairs per partition pitch, while the pairs took one TopMetal1 track in
two over merge SRAMs 1 and 2, where TopMetal1 is the only vertical layer. The
top therefore has half as many pairs; its drop at sign-off is in the README.

Scan
~~~~

The flops are swapped for their scan twins after the floorplan and stitched by
location after a quick first placement. The flops of one clock are cut into as
many slices from west to east as the clock has chains, and each slice is walked
in upright bands of about 40 um, north and south in turn, with an even number of
bands so that the chain ends near the south edge. The stages of a synchronizer
stay together, so no chain ends on a first stage and every stage but the last
feeds only the next. ``scan_en`` drives a tree of ``sg13g2_buf_4`` with at most
eight loads on each net.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - ``rrc_group``
     - 0, 1, 2
     - ``core_clk``
     - 1646, 1638, 1638
   * - ``rrc_group``
     - 3
     - ``rx_clk``
     - 601
   * - ``rrc_top``
     - 16, 17, 18
     - ``core_clk``
     - 1301, 1302, 1303
   * - ``rrc_top``
     - 19
     - ``cfg_clk``
     - 155

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan-LEVEL`` (``flow/check_floorplan.tcl``) reads a level's
placed DEF and fails on each of these misses:

* utilization more than 2 points below or 3 points above the level's target,
  since the repair after placement adds about two points;
* a row within 10 um of an SRAM or partition, a row in a channel between
  partitions, no soft blockage over the rx channel, or more than 1% of the
  cells in it;
* deskew SRAMs that are not R0 on the north core edge, or an rx channel that
  is not 100 um +- 10% wide and centred;
* partitions out of group order, not R0 or not under the rx band at the north
  core edge, or channels over 30 um;
* merge and history SRAMs that are not MX on the south core edge, merge SRAMs
  other than 40 um east of their partition's west edge (merge SRAM 2 up to
  90 um more), history SRAMs less than 20 um from their neighbours, or
  register file cells more than 300 um from the west core edge;
* a strip outside 5:1 +- 0.25;
* a pin on the wrong edge or span, a top rx pin more than 0.5 um off its
  partition pin, ``core_clk`` off the south edge centre, a signal pin above the
  level's top routing layer, a pin whose track meets a supply strap, or a
  supply pin off the level's supply layer;
* a scan chain with flops of another clock, a chain that forks, misses its
  ``scan_out`` or ends on a synchronizer's first stage, a synchronizer stage
  whose next stage does not follow it in the chain, a scan flop in no chain, a
  scan enable pin off the ``scan_en`` tree, or a net of that tree with more
  than eight loads;
* routing layers in the flow's settings other than the limits' top layer and
  supply layer, a cell with a supply pin on no net, grid shapes above the
  supply layer, an SRAM with fewer than two Metal5 straps of each net across
  it, or a partition with fewer than two TopMetal2 straps of each net across
  it.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit 057885f, the tracker's restart fix, and no file
under ``rtl/`` has changed since. From here an RTL change needs a reason from a
report, a review or a failing test, stated in its commit and in a run record.

The outlines are those of the frozen RTL's layout runs (run record *Sign-off
of the frozen RTL*), as ``flow/floorplan.tcl`` derives them. The flow derives
them again from each synthesis. Release 1.4's partition has its outline
below again (run record *Release 1.4*); its top is 6651.84 x 1338.12 um,
since release 1.2's reference move makes the top's own logic a third
larger. At the top's outline below it would place at 53.9%, where its global
route fails between merge SRAM 2 and partition 2 (run record *Release
1.3*). A level's core
holds its standard cells, every flop counted at the size of its scan twin
with the scan-enable tree added, and its SRAMs, at the level's utilization.
The partition keeps the strip's width of 1644.00 um and its height is rounded
up to whole rows. The top is four partitions and three 20.16 um channels wide,
and its height holds its own core, the four partition footprints and the rx
band of six rows. Both levels have margins of 7.68 um across and 7.56 um up
and down.

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - cells (um2)
     - SRAMs (um2)
     - core (um)
     - die (um)
   * - ``rrc_group``
     - 53%
     - 487,684
     - 301,300
     - 1628.64 x 914.76
     - 1644.00 x 929.88
   * - ``rrc_top``
     - 50%
     - 451,840
     - 699,387
     - 6636.48 x 1292.76
     - 6651.84 x 1307.88

The partition is shorter than the 975.24 um of the first derivation above,
because the debugged RTL synthesizes to fewer cells (19,995 against 22,400).
The top was first sized at 43%, because at 50% (a die 1307.88 um high)
global routing failed: 1,754 nets had to cross the 166 um between merge SRAM 2
and partition 2, where the router counts 1,261 tracks. With the tracker groups
held under their own partitions (section *Floorplan*, run record *Top at 50%
utilization*) the top routes at 50%, and its outline is the one above.

Release 1.2 ECO
---------------

Release 1.2 adds the automatic reference move to the top as a functional ECO
of release 1.1's routed database. The partition, its layout and its sign-off
stay as released. The RTL, model and bench changes are patches in ``eco/``,
and the ECO stage brings release 1.1's final top database to the synthesis
of the patched copy: it copies the fan-in cones of the registers whose
function changed, reuses every release net that the patched netlist still
has, sweeps the dead gates, and places the new cells on free sites with every
release cell locked.

The final database has no tracker regions, so the room was counted first:
11,177 to 15,611 free sites around each tracker group (29% to 38%), 39,854
around the register file and 14,409 around the AXI interface. The goals of
the ECO's sign-off configuration follow from the patched synthesis, which
grows the top by 6,871 cells: at most 8,589 cells added (a quarter more for
the repair), no release cell moved, and slack no worse than release 1.1's
+0.040 ns setup and +0.030 ns hold. The patch registers the filter setting
in each tracker group, which takes release 1.1's worst path out of the top.

Each group decides its own move, so no new net runs between groups, and the
stage adds about 1,830 cells beside each group. Groups 0, 2 and 3 sit where
the band runs the full height between SRAMs and has room. Group 1 sits above
the history SRAMs, next to the register file and the history logic, where
release 1.1 already fills the horizontal tracks, and the ECO does not route
there (run record *Release 1.2 ECO*). The room in cells is there, the room
in tracks is not.
