Sign-off of the frozen RTL
==========================

Both levels were rebuilt from the RTL of commit 057885f (the tracker keeps the
offsets that it last sent across a restart) with the layout flow of commit
7823c46, and each was run whole through the sign-off command, the partition
first::

    make layout-rrc_group partition-views layout-rrc_top
    make equivalence-final
    signoff run signoff/rrc_group.toml -j 8 --record
    make views-rrc_group
    signoff run signoff/rrc_top.toml -j 8 --record
    make own-checks

The sign-off runs took the testbench of commit 4a45034, which catches the
mutants that had survived (below). A run of the top on the earlier testbench
was stopped in its DRC once the new testbench was ready; its other checks had
passed, apart from mutants.

Top: why the last layout missed setup
-------------------------------------

The previous top layout missed setup by 0.557 ns at sign-off, with 15 pins
over their capacitance limit. Its flow log showed the cause before routing.
After the clock trees setup was met (+0.508 ns) and hold too, but on global
routes hold read -2.549 ns (TNS -1,234 ns), and 1,120 hold buffers went in::

    timing cts func slow setup wns 0.508 tns 0.00 hold wns 0.255 tns 0.00
    timing global_route func slow setup wns -1.564 tns -212.31 hold wns -2.549 tns -1233.66

One clock net of the top's tree, ``clknet_1_0_0_core_clk``, had a global
route of 4,979 um between pins 1,400 um apart, which put 2.8 ns into one
buffer stage. The detour went round the horizontal overflow above the history
SRAMs, where the placer had packed the four tracker groups (up to 36 wires on
24 tracks of Metal3 and Metal5). Detailed routing later found a short path,
so the extracted clock was right again, but the repair had already been
steered by a false skew of 2.5 ns.

Fixes
-----

* The top is placed routability-driven. In a trial on the old netlist the
  global route before repair then read setup -0.602 ns and hold -0.035 ns,
  and after repair +0.078 ns and +0.004 ns.
* A new stage, eco, repairs the routed layout on extracted parasitics and
  routes only the nets that it touches. The router's extraction reads about
  12% less capacitance than sign-off's at the slow corner (it read -0.26 ns
  where the scaled extraction read -0.83 ns), so the stage aims at 0.75 ns of
  setup and gives every output pin its Liberty capacitance limit divided by
  1.12.
* The repair before routing keeps 20% capacitance margin at the top.
* The H-tree and clock delay buffers no longer share their names with their
  nets, which had stopped the structure check.
* The partition's RTL check could not pair the deskew's per-lane arrays, which
  the netlist names per element and the RTL per flattened bit. The equivalence
  checker proves the final netlist equal to the RTL (``make equivalence-final``), so
  ``u_deskew`` is listed as retimed.
* The top lists as unread the two low AXI address bits of each channel and
  bits [20:19] of a retry command, which the interface sets to 0.

.. list-table::
   :header-rows: 1

   * - top, func mode
     - setup WNS slow (ns)
     - hold WNS fast (ns)
   * - last layout, sign-off
     - -0.557
     - +0.007
   * - routed, before the eco stage (flow)
     - -0.423
     - +0.051
   * - after the eco stage (flow)
     - +0.226
     - +0.088
   * - this layout, sign-off
     - +0.243
     - +0.098

A top at 50% utilization was tried once more, with the new netlist,
routability-driven placement and looser layer adjustments (0.50, 0.25 and
0.10). It failed global routing where it had before::

    [WARNING GRT-1285] 1754 nets must cross the edge of the area from (3830.4, 187.2)
        to (4600.8, 352.8) um, but at these settings the router counts 1261 tracks across it

Partition
---------

::

    PASS  lvs          10 of 10 items passed, 346 s
    PASS  rtl          7 of 7 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 755 s
    PASS  drc          3 of 3 items passed, 931 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rrc_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    coverage   lines 99.4% (689 of 693), branches 97.7% (210 of 215)
    mutants    26 of 30 caught (86.7%), control 16 of 20 (80%)
    figures    setup_slack_ns=1.036 hold_slack_ns=0.115 power_mw=41.4 ir_drop_pct=0.127

The same layout, on the earlier testbench, had passed every check but
mutants (25 of 30). A run on the layout before the eco stage had failed its
RTL check, before the deskew arrays were listed as retimed::

    FAIL  rtl          4 of 6 items passed
          fail registers: 152 of 5001 registers' next states differ from the RTL:
          u_deskew.abs_valid, u_deskew.pend_known[0] ...
          note: 248 registers of the RTL have no partner: u_deskew.written[21] ...

Top
---

::

    PASS  electrical   19 of 19 items passed, 163 s
    PASS  slack        45 of 45 items passed, 164 s
    PASS  rtl          6 of 6 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  lvs          12 of 12 items passed, 575 s
          compared 141122 instances, 35307 nets and 730 ports
    PASS  mutants      2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  levels       1 of 1 items passed  (rrc_group report says PASS)
    SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    coverage   lines 99.3% (1488 of 1498), branches 97.9% (554 of 566)
    mutants    27 of 30 caught (90%), control 17 of 20 (85%)
    figures    setup_slack_ns=0.243 hold_slack_ns=0.098 power_mw=208.0 ir_drop_pct=0.056
               synth_cells=23277 all_levels_cells=99339

The DRC of the top took 47 minutes, most of it in one deck on one core. The
partitions are black boxes there and in LVS, judged by their own run. The
main figures of both runs stand in ``runs/signoff.csv``, which the sign-off
command writes with ``--record``.

Project checks
--------------

``make own-checks`` on the final layouts, with sign-off's extraction of both
levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``latency``
     - 256 passed, worst 13.8 core cycles at 58 MHz, 12.2 at 100 MHz (limit 20)
   * - ``four-state``
     - 7 passed
   * - ``scan-shift``
     - 27 passed, all 20 chains intact
   * - ``utilization``
     - 3 passed, 2 failed: ``rrc_group`` 58.0% and ``rrc_top`` 44.3% after
       routing; channels 20.16 um
   * - ``clock-tree``
     - 20 passed: ``core_clk`` 2.734 ns insertion and 0.648 ns skew across the
       hierarchy (slow), ``rx_clk`` 1.268 ns and 0.053 ns in each partition
   * - ``gray-buses``
     - 16 passed: launch to first stage 0.594 ns at most, bit skew 0.209 ns
   * - ``flat-timing``
     - 5 passed, 3 failed: func slow setup +0.018 ns, func fast hold
       -0.058 ns (TNS -0.87 ns), shift slow setup -1.072 ns (TNS -347 ns),
       shift fast hold -0.058 ns

The flat misses have two causes:

* Shift mode bypasses the reset synchronizers, so ``core_rst_n`` reaches the
  partitions' reset pins straight from the port. The top and the partition
  each take the whole 5.0 ns bound of that path (2.98 ns to the partition pin,
  then 2.5 ns inside to ``u_deskew.pend_pos``), which the flat path misses by
  0.79 ns plus the recovery time.
* The ``det_data`` outputs are held to the port budget from the top's own
  registers, whose clock the flat run reaches 0.27 ns earlier at the fast
  corner than the partition's registers that stand as the reference there.

Mutants
-------

The survivors were read against the design; none of this is a proof.

* Partition 29 (``read_pos`` bit 4 of lane 4 held at 0): the position reaches
  16 only where the window does not slide, and no run reaches that state.
* Partition 14 and control 94: they change only whether one restart case is
  counted as lost; the logic tries again about 8 cycles later, so only the
  start-up delay moves, which the interface leaves free.
* Partition 18 and 23: they change which lanes fetch in a cycle, or let idle
  windows fetch. Fetches still land in order and stray ones are discarded, so
  only fill time changes, except that 23 can add one refused write after a
  flush in a group that has already overrun, which the bench allows.
* Partition control 97, 100 and 105: not analysed. 100 and 105 need two
  offset transfers 1,024 or more samples apart, which no run places.
* Top 29 (``flush_delayed_q`` never reset): the reset synchronizer releases on
  the second clock edge and ``rd_flush`` is 0 in reset, so the flop is 0 at
  release in function mode; it differs with ``scan_mode`` at 1.
* Top control 101 and 104: the difference falls in the first rx edges after a
  reset, before the other side samples, at the minimum reset lengths and the
  58 to 100 MHz rx clocks.
* Top 1 and 24: they need a lagging read with an offset step of -9 samples or
  more in group 2, or a rebase of an odd lane in the cycle of its port-A
  fetch; no run has either.
* Top control 109: it changes only when lane 5's window slides, so only
  latency.

Not run or not met
------------------

* The partition catches 26 of 30 mutants, one above the bar.
* Flat timing misses in shift mode and on the ``det_data`` output hold, as
  above.
* The top's utilization is 43% at the floorplan against its target of 50%,
  and the partition ends at 58.0% after clock tree, repair and port buffers
  (54.8% at placement).
