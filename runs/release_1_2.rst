Release 1.2
===========

Release 1.2 is commit 0116ae3, the commit of the release run below; the
commits after it change only this record, the runs table, the README and the
integration note. Against release 1.1
(commit 7ed66c1) it adds the automatic move of a group's reference lane as a
functional ECO of the released top: the patches in ``eco/``, the ECO stage
and the sign-off configuration ``signoff/rrc_top_eco.toml`` (run record
*Release 1.2 ECO*). Release 1.1's two levels are built from their locked
files as before.

Release 1.2 is not signed off. Its ECO does not route clean, and as the
requirements provide for a target that three well-founded attempts miss, the
release goes on from the best routed ECO database. Release 1.1 stays the
signed-off release.

Release run
-----------

A fresh clone of commit 0116ae3, with its own empty ``build/`` folder, ran::

    make signoff

from 23:53 UTC on 25 December 2026 to 05:11 UTC on 26 December (5 hours 18 minutes
on 15 cores; layout, ECO route and sign-off at 8 threads). The synthesis and
layout of release 1.1's two levels took about ten minutes in all, by the
stage logs' wall times; most of the time went to the three sign-off runs,
the ECO's detailed route (12.5 minutes) and the compile of the speed-extreme
netlist bench. The run
ended with exit status 2, from the project checks that the unclosed
route breaks (below).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 19,995 cells after synthesis, final netlist equal to the RTL
   * - partition sign-off
     - SIGNOFF PASS, 30 checks passed, the record included
   * - partition views, top synthesis and layout
     - 23,195 cells after synthesis
   * - top sign-off (release 1.1)
     - SIGNOFF PASS, 31 checks passed, levels and record included
   * - ECO of the top (``make eco``)
     - 7,866 new cells in the plan, 12,245 tracks of global-route overflow,
       4,661 detailed-route violations, 8,392 cells added, 2,215 removed,
       none resized, no release cell moved
   * - ECO sign-off
     - SIGNOFF OPEN, 24 checks passed, the frozen table and the record
       included; open: routing, antenna, drc, lvs, slack, clocks,
       electrical, goals
   * - hand-off views of the ECO database
     - 40 of 40
   * - floorplan and scan checks of both levels
     - 1,071 and 1,916 items pass
   * - project checks on the ECO layout
     - 6 of 8 pass (latency, four-state, scan shift, utilization,
       Gray buses, speed-extreme); clock tree and flat timing fail

The final DEF of each level, the ECO's included, is byte for byte the one
that the earlier builds of the same commits wrote (the ECO's at commit
33b76d2, which the run record *Release 1.2 ECO* describes), so this run
judged the same layouts. The ECO stage's start check found the copy of
release 1.1's final database equal to the DEF that release 1.1's sign-off
judged.

Sign-off, excerpts::

    SIGNOFF PASS rrc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rrc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rrc_top_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: rebuilt, faults
    PASS  frozen       7 of 7 items passed, 212 s            (ECO)
    PASS  equiv        6 of 6 items passed, 398 s            (ECO)
    PASS  gatesim      24 of 24 items passed, 1729 s         (ECO)
    PASS  mutants      2 of 2 items passed, 2321 s           (ECO)
    OPEN  routing      4 of 19 items passed, 1678 s          (ECO: 5,630 violations, 2,147 shorts)
    OPEN  drc          3 of 11 items passed, 2819 s          (ECO: 2,168 violations)
    OPEN  lvs          11 of 12 items passed, 683 s          (ECO: 212 shorts)
    OPEN  antenna      0 of 1 items passed, 80 s             (ECO: 248 nets)
    setup/func/slow_1p08V_125C 0.03959 ns   (top, release 1.1)
    hold/func/fast_1p32V_m40C 0.03047 ns    (top, release 1.1)
    setup/func/slow_1p08V_125C -30.471 ns, u_core_regs.miss_limit[3] to u_skew_tracker.g_group[3].u_group.u_send_gate.u_cell/GATE   (ECO)
    hold/func/slow_1p08V_125C -1.6334 ns, u_skew_tracker.g_group[1].u_group.walk_q[1] to u_skew_tracker.g_group[1].u_group.move_lane_q[2]   (ECO)
    hold/func/fast_1p32V_m40C -0.64315 ns, u_skew_tracker.u_history.seed_slot_q[3] to u_core_regs.miss_limit[3] (scan input)   (ECO)
    slew/func/slow_1p08V_125C 1744 pins over                (ECO)
    slew/func/typ_1p20V_25C 1294.6 ps clock slew at 434 pins (ECO)

Every open item of the ECO's sign-off is a row of ``tb/pending``, with the
same figures as the ECO's sign-off at commit 46a40c7 (run record *Release
1.2 ECO*, *Sign-off of the best routed database*), and its figures lie within
the sign-off command's 2% of ``runs/signoff.csv``.

Project checks on the ECO layout, excerpts::

    latency: 256 passed, 0 failed
    four-state: 7 passed, 0 failed
    scan shift: 27 passed, 0 failed
    rrc_top utilization at detail_place           49.3%  limit 48% to 53%      pass
    rrc_top utilization at final                  55.5%  (reported, not judged)
    slow core_clk insertion across the hierarchy   5.314 ns  limit 5.1 ns      FAIL
    slow core_clk skew across the hierarchy        2.887 ns  limit 0.7 ns      FAIL
    gray_buses: 80 passed, 0 failed
    func slow setup                              WNS -30.507 ns, TNS -23103.22 ns  limit 0 ns        FAIL
    func fast hold                               WNS -0.644 ns, TNS -34.59 ns  limit 0 ns        FAIL
    flat_timing: 2 passed, 6 failed
    speed-extreme: 12 passed, 0 failed
    own checks: 6 passed, 2 failed

The speed-extreme check's two-state benches took 84 minutes (RTL) and 91
minutes (netlists) to compile, by the times of their build logs, and were
most of the run's last three hours (run record *Release 1.2 ECO*, on the
size of their generated code).

Release bars
------------

``signoff run --release`` ran on each configuration in the same clone with
the build of the release run, one at a time, each with its own ``--out``
folder and in a part of the release run that ran no sign-off of its own:

.. list-table::
   :header-rows: 1

   * - configuration
     - time (UTC)
     - verdict
   * - ``rrc_group``
     - 01:00 to 01:13
     - SIGNOFF PASS, 30 checks passed, lock, DRC and record included
   * - ``rrc_top``
     - 02:11 to 02:25
     - SIGNOFF PASS, 31 checks passed, lock, DRC, levels and record
       included
   * - ``rrc_top_eco``
     - 02:25 to 02:57
     - SIGNOFF FAIL, 24 checks passed, lock, frozen and record included;
       failed: routing, antenna, drc, lvs, slack, clocks, electrical, goals,
       the items open in the ECO's sign-off

Probe: antennas at the partitions' pins
---------------------------------------

The sign-off command's closing notes give a stricter copy of the kit's
antenna deck, which also counts a gate whose only diode a higher metal
joins, for nets that cross a hardened partition's edge. It was made from the
kit's deck at run time (not kept in the project) and run by KLayout on the
top's final GDS of release 1.1 and on the ECO's final GDS, each as a probe
outside ``make signoff`` (18 and 24 minutes on one core):

* release 1.1's top: no item. The diodes that the top's route stage places
  beside each partition input and each gate that a partition output drives
  cover those nets.
* the ECO's top: 1,707 items on Metal2 to TopMetal2, the nets that the
  sign-off command's antenna check also fails (248 nets) seen at each layer
  of their cumulative ratio.

The probe is not a project check and is not in ``make signoff``.
