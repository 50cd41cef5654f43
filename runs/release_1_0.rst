Release 1.0
===========

Release 1.0 is commit 58e4c63: the RTL frozen at commit 057885f, the top's
floorplan at 50% utilization of the run record *Top at 50% utilization*, and
the constraints and flow of that commit. This record gives the release run,
its verdicts and what stays open.

Release run
-----------

A fresh clone of commit 58e4c63, with ``build/`` linked to an empty cache
folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 17:56 to 19:51 UTC (115 minutes on 15 cores, layout and sign-off at
8 threads). The variable only adds the record option to the two sign-off
runs. The run synthesized both levels, laid the partition out to GDS, proved
its final netlist equal to its RTL, signed it off, wrote its views, laid out
the top, signed it off, wrote the top's views and ran the project's eight own
checks. The record it wrote is equal to the ``runs/signoff.csv`` of the
release commit, and the generated north pin table and Gray bus report came
out unchanged. The top's final DEF is equal to the one of the layout picture
in the README.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - partition synthesis and layout
     - 1 min
     - 19,995 cells after synthesis
   * - partition equivalence (final netlist and RTL)
     - under 1 min
     - passed
   * - partition sign-off
     - 21 min
     - SIGNOFF PASS, 29 checks passed
   * - partition views, top synthesis and layout
     - 9 min
     - 23,277 cells after synthesis
   * - top sign-off
     - 48 min
     - SIGNOFF PASS, 30 checks passed, levels included
   * - top views and own checks
     - 36 min
     - 8 of 8 own checks passed

Sign-off, excerpts::

    SIGNOFF PASS rrc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 932 s        (partition, 26 of 30)
    PASS  mutants      2 of 2 items passed, 1080 s       (top, 29 of 30)
    PASS  drc          3 of 3 items passed, 2900 s       (top)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

Own checks, excerpts::

    rrc_group utilization at detail_place         54.9%  limit 51% to 56%      pass
    rrc_top utilization at detail_place           49.3%  limit 48% to 53%      pass
    slow core_clk insertion across the hierarchy   3.189 ns  limit 5.1 ns      pass
    slow core_clk skew across the hierarchy        0.494 ns  limit 0.7 ns      pass
    scan shift: 27 passed, 0 failed
    four-state: 7 passed, 0 failed
    own checks: 8 passed, 0 failed

Release bars
------------

``signoff run --release`` then ran on each level in the same clone, the
partition first, with the build of the release run:

::

    SIGNOFF PASS rrc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rrc_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s        (each level)
    PASS  drc          3 of 3 items passed, 579 s        (partition)
    PASS  drc          3 of 3 items passed, 761 s        (top)
    PASS  levels       1 of 1 items passed, 0 s          (top)

Both levels pass the release bars, from 20:06 to 20:42 UTC. The release runs
add the comparison of every figure with the record (``record``), and they
leave the kit's extra DRC rules out, as the sign-off command does at a release
above 10,000 cells; the runs of ``make signoff`` above passed those rules
too. Each level drew the same mutants with the same verdicts as in those runs
(some caught by another run), and every figure was the same apart from the
simulation times.

Open in release 1.0
-------------------

* The read does not restart after an rx reset of one group longer than about
  512 samples that lands while the other groups measure (testbench run
  ``long_reset``, a listed miss at this commit). The RTL change of the run
  record *Restart after a long rx reset* fixes it after the release; with it
  the partition's mutant check catches 25 of 30, below its bar, because the
  run that caught mutant 21 no longer reaches its state. That change is not
  signed off.
* A lone vector during an rx reset leaves ``EB_STATUS.dropped`` clear
  (testbench README, *Misses*).
* The other open items of the README at this commit stand: the mutant
  survivors explained without proof, the size against the planned 85,000
  cells, the function-mode reset bounds, the partition's clock-tree growth
  after placement, and the automatic reference-lane move, which is not built.
* In ``make signoff`` the last layout stage of each level ran a second time:
  for the partition before its sign-off, and for the top when its views were
  written, after its plain sign-off. The cause in the make rules is not yet
  found. The top's handed-off GDS is therefore a second write of the same
  final DEF, which the release run of the top read and passed (DRC without
  the extra rules, and LVS). A record-by-record comparison of two writes of
  that DEF in two builds (11,170,546 records) found only the dates of 562
  structures different.
