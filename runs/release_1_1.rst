Release 1.1
===========

Release 1.1 is commit 7ed66c1. Its design files are those of commit
ccbf614, and commit 7ed66c1 adds only the sign-off record that the release
run below wrote. Against release 1.0 (commit 58e4c63) it holds the RTL change
of the run record *Restart after a long rx reset*, the testbench run
``lead_sweep``, a fix of the make rules that ran each level's last layout
stage twice, and sign-off with the kit's cell Liberty.

Cell Liberty of sign-off
------------------------

A first clean ``make signoff`` of commit e1390e6 passed at both levels, and
``signoff run --release`` then passed the partition. Its own flat-timing
check, which reads the kit's cell Liberty, gave the top a worst setup path of
+0.036 ns inside the top, where the top's sign-off had +0.254 ns. The same
path, timed by itself in a plain STA on the top's sign-off netlist and
parasitics, had +0.30 ns with the flow platform's copy of the slow Liberty and
+0.04 ns with the kit's. Sign-off read the platform's copies (revision 0.1.3),
while synthesis, the layout, the partition's views and the project's checks
read the kit's (revision 0.1.4), whose timing tables and pin capacitances
differ. The top's release run was stopped, and commit ccbf614 names the kit's
files in each level's ``[[corner]]`` entries and in the top's hand-off views.
Timing runs of the sign-off command with those corners on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - platform's Liberty
     - kit's Liberty
   * - partition setup, slow
     - +1.004
     - +0.871
   * - partition hold, fast
     - +0.106
     - +0.087
   * - top setup, slow
     - +0.254
     - +0.040
   * - top hold, fast
     - +0.071
     - +0.030

The top's worst setup path runs from ``u_core_regs.filter_shift[3]`` to
``skew_offset_q[26]`` of tracker group 0, through a ``max_cap`` buffer
(0.97 ns) and an ``inv_1`` (1.45 ns) that carry the filter setting across the
tracker. The layout was not changed for it.

Release run
-----------

A fresh clone of commit ccbf614, with ``build/`` linked to an empty cache
folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 00:31 to 02:20 UTC (109 minutes on 15 cores, layout and sign-off
at 8 threads). The run synthesized both levels, laid the partition out to GDS,
proved its final netlist equal to its RTL, signed it off, wrote its views, laid
out the top, signed it off, wrote the top's views and ran the project's eight
own checks. Each level's last layout stage ran once. The layout picture of the
README was drawn from the top's final database of this run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 19,995 cells after synthesis, final netlist equal to the RTL
   * - partition sign-off
     - SIGNOFF PASS, 29 checks passed
   * - partition views, top synthesis and layout
     - 23,195 cells after synthesis, views 40 of 40
   * - top sign-off
     - SIGNOFF PASS, 30 checks passed, levels included
   * - top views and own checks
     - views 40 of 40, own checks 8 of 8

Sign-off, excerpts::

    SIGNOFF PASS rrc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 958 s        (partition, 26 of 30)
    PASS  mutants      2 of 2 items passed, 1158 s       (top, 29 of 30)
    PASS  drc          3 of 3 items passed, 2851 s       (top)
    setup/func/slow_1p08V_125C 0.87121 ns, rd_en_q to u_deskew.select_samples[7]                 (partition)
    hold/func/fast_1p32V_m40C 0.086826 ns, u_transpose.wr_data_q[19] to u_deskew.u_sram_low A_DIN[19]   (partition)
    setup/func/slow_1p08V_125C 0.03959 ns, u_core_regs.filter_shift[3] to u_skew_tracker.g_group[0].u_group.skew_offset_q[26]
    hold/func/fast_1p32V_m40C 0.03047 ns, retry_data[28] to u_retry_cmd.cmd_weight[2]

The record that the run wrote differs from that of release 1.0 in the
timing and power figures of both levels, which follow the kit's Liberty, and
in the top's figures, which follow its new synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition setup / hold slack (ns)
     - +1.004 / +0.106
     - +0.871 / +0.087
   * - partition power, typical corner (mW)
     - 41.4
     - 41.7
   * - top cells after synthesis
     - 23,277
     - 23,195
   * - top cell area (um2)
     - 575,459
     - 589,865
   * - top setup / hold slack (ns)
     - +0.194 / +0.077
     - +0.040 / +0.030
   * - block power, typical corner (mW)
     - 208.4
     - 210.4
   * - top wire length (um)
     - 5,020,450
     - 4,996,390

The final DEF of each level is byte for byte the one that the first release
run of commit e1390e6 wrote, so both runs judged the same layouts.

Own checks, excerpts::

    rrc_top utilization at detail_place           49.3%  limit 48% to 53%      pass
    rrc_top utilization at final                  52.0%  (reported, not judged)
    slow core_clk insertion across the hierarchy   3.372 ns  limit 5.1 ns      pass
    slow core_clk skew across the hierarchy        0.448 ns  limit 0.7 ns      pass
    func slow setup                              WNS 0.036 ns, TNS 0.00 ns  limit 0 ns        pass
    func fast hold                               WNS 0.054 ns, TNS 0.00 ns  limit 0 ns        pass
    speed-extreme: 12 passed, 0 failed
    own checks: 8 passed, 0 failed

The function-mode reset paths from ``core_rst_n`` to the partitions'
synchronizers, the worst flat path of release 1.0 (+0.047 ns), have +0.83 ns
or more in the flat check of this run.

Release bars
------------

``signoff run --release`` then ran on each level in the same clone, after
it was brought to commit 7ed66c1 (the record only), the partition first,
with the build of the release run::

    SIGNOFF PASS rrc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rrc_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s          (each level)
    PASS  record       18 of 18 items passed, 0 s        (each level)
    PASS  drc          3 of 3 items passed, 329 s        (partition)
    PASS  drc          3 of 3 items passed, 771 s        (top)
    PASS  levels       1 of 1 items passed, 0 s          (top)

Both levels pass the release bars, from 02:25 to 02:56 UTC. The release runs
add the comparison of every figure with the record (``record``), and they
leave the kit's extra DRC rules out, as the sign-off command does at a
release above 10,000 cells; the runs of ``make signoff`` above passed those
rules too. The local CI run of commit 1069c4c, which differs from the release
only in documents, passed 8 of 8 steps.

Open in release 1.1
-------------------

* A lone vector during an rx reset leaves ``EB_STATUS.dropped`` clear
  (testbench README, *Misses*).
* ``lead_sweep`` catches partition mutant 21 in one stall only, and the
  model's deskew overrun bound lies up to 17 samples below the design's
  (testbench README, *Misses*).
* The top's setup and hold margins are thin with the kit's Liberty
  (+0.040 ns and +0.030 ns).
* The other open items of the README stand: the mutant survivors explained
  without proof, the size against the planned 85,000 cells, the
  function-mode reset bounds taken whole by each level, the partition's
  clock-tree growth after placement, and the automatic reference-lane move,
  which is not built.
