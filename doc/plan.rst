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
prediction. A mark window of ``MARK_WINDOW`` samples on each side must not reach
the neighbouring codeword's window, and a lane may lead the reference by up to
the window, so ``MARK_WINDOW`` < *S* / 2 - 8 (one word of margin for the
transpose). With the smallest codeword (*S* = 64) the window is at most 23
samples, and at the reset value of 16 every codeword length is allowed.

The partition holds one pending offset set. The tracker keeps the next
codeword's result until the current codeword has started, so the read side may
lag the write side by up to one codeword. The deskew buffer holds 512 samples
per track, one codeword at the largest *S*.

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
