Release 1.6
===========

Release 1.6 mends a lag fault that the tracker raised while the read waited
for the very codeword that the group had just measured. Only the tracker
group's RTL changed, and it lies in the top, so the partition's layout is
that of release 1.5. Both levels were built anew from a clean checkout and
signed off again.

Defect
------

With a wide mark window, a codeword whose reference mark came early and whose
measurement completed on its time-out (a lane without a mark) ended the read
as a lag fault. The read restarted at the next reference mark, whose codeword
came out under the lost codeword's index, and ``RESYNC_COUNT`` counted a fault
that the interface note does not allow (*Skew tracking*, *Back-pressure and
throughput*): the lag rule names the low edge of codeword *j* + 2's window,
and the write index was short of it by about one codeword.

Cause
-----

The group's lag term was::

    lag = holding && moved_q && meas_done_q && opened && !restart

In the HOLD cycles after the group has sent codeword *j*'s final transfer,
``meas_done_q`` belongs to *j* itself and ``window_low_q`` already holds the
low edge of *j* + 1's window, which the first HOLD cycle places from
*G*\ :sub:`g`\ (*j*). Where *j*'s reference mark is early by more than about
*S* - 2 x ``MARK_WINDOW`` - 6 samples and its measurement completes on the
time-out, that edge has passed before the read can start *j*, so ``opened``
held and the fault came. A lag is meant only while a measured codeword waits
behind an earlier one whose start is pending, and then the group has not sent
its final transfer, since it waits for ``meas_done_q`` to clear.

Mend
----

Commit 39a12cb adds ``!sent_q`` to the term in ``rrc_skew_group.sv``. The
group still raises the lag where codeword *j* + 1 is measured and held while
*j* has not started and the write index passes *j* + 2's low edge.

Test
----

The bench test ``early_reference`` (commit e72ddcb, in the run
``merge,moves_together,window_clamp,early_reference``) drives six reads of 16
codewords with rx at 100 MHz and a vector on every edge. From codeword 6 on,
the reference lane of every group marks *e* samples early and lane 4 has no
mark in codeword 6. The simulator at seed 1:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.5 tracker
     - mended tracker
   * - *S* = 64, ``MARK_WINDOW`` 23, ``REF_MOVE`` 0, *e* = 12, 17, 22
     - FAIL: ``RESYNC_COUNT`` 1 in each, 973, 966 and 966 words for 16
       codewords, word mismatches from codeword 6 on
     - pass: ``RESYNC_COUNT`` 0, every word matches
   * - *S* = 256, ``MARK_WINDOW`` 115, ``REF_MOVE`` 3, *e* = 24, 32, 40
     - FAIL: ``RESYNC_COUNT`` 1 in each, 3,933, 3,925 and 3,917 words for
       16 codewords
     - pass: ``RESYNC_COUNT`` 0, every word matches

The mismatching words fit the tape one codeword later, so codeword 6 was
lost. Every bench run and the speed-extreme run passed on the mended RTL
before the release run (simulator, seed 1).

A scratch probe outside the project (a copy of the bench with one more test)
drew every mark of every lane anew within 12 samples of its place over 60
codewords at *S* = 64, ``MARK_WINDOW`` 23, ``FILTER_SHIFT`` 0 and
``REF_MOVE`` 0, on a 96 MHz tape with the rx clocks at 100 MHz and
``det_ready`` high. Over eight draws, the release 1.5 tracker lag-faulted in
seven (``RESYNC_COUNT`` 1 to 3) and the mended one in none, with every word
matching and no counted pause. One more draw with a vector on every edge of
96 MHz rx clocks faulted in neither.

Release run
-----------

A fresh clone of commit 39a12cb, with its own empty ``build/`` folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 22:05 on 27 December to 01:29 UTC on 28 December 2026 and ended with
exit status 0, beside a CI run of the same commit. The partition's final DEF
is byte for byte that of release 1.5's release run, since none of its sources
changed. The top's final DEF is byte for byte that of a working build of the
same RTL made before the commit.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 20,192 cells after synthesis, 1644.00 x 933.66 um (243 rows), router
       clean, +0.975 ns setup and +0.113 ns hold after the routed repair
       (flow), final netlist proved equal to the RTL
   * - partition sign-off
     - SIGNOFF PASS, 29 checks passed; setup +1.084 ns, hold +0.103 ns, die
       area 1,534,937 um2, mutants 86.7% (26 of 30, survivors 14, 19, 23 and
       26) and 90% of control, coverage 99.7% of lines and 98.8% of
       branches, IR drop 0.05%, 41.6 mW, bench 118 s
   * - partition views
     - 40 of 40
   * - top synthesis and layout
     - 31,349 cells after synthesis (1,178,625 um2 with SRAMs), 6651.84 x
       1341.90 um, router clean, +0.343 ns setup and +0.105 ns hold after the
       routed repair (flow)
   * - top sign-off
     - SIGNOFF OPEN, 29 checks passed; open: goals (die area 8,926,104 um2
       against at most 8,750,000, the pending row); setup +0.363 ns, hold
       +0.100 ns, mutants 93.3% (28 of 30) and 85% of control, coverage
       99.2% and 98.0%, IR drop 0.10%, 209.4 mW, bench 125 s
   * - top views, floorplan and scan checks, project checks
     - views 40 of 40; floorplan and scan checks 1,071 of 1,071 and 1,919
       of 1,919; latency 256 of 256 (13.8 core cycles at most against 20),
       four-state 7 of 7, scan shift 27 of 27, utilization 5 of 5, clock
       tree 20 of 20 (core_clk skew across the hierarchy 0.434 ns slow,
       0.287 ns fast, against 0.7), Gray buses 80 of 80, flat timing 8 of
       8 (func slow setup +0.363 ns, fast hold +0.100 ns), speed extremes
       12 of 12 (rx clocks at 58 and 100 MHz in three patterns, two- and
       four-state, RTL and final netlists, 20,882 words each with no
       mismatch)

The top's worst setup path at sign-off now runs from the register file's
``mark_window[6]`` to tracker group 0's ``mode_q[1]`` (the window's close
compare), at +0.363 ns. The register read from tracker group 3's
``skew_offset_q`` that limited release 1.5's top at +0.171 ns is not among
the report's five worst core_clk paths (+0.363 to +0.487 ns). The flow's own
figure, +0.343 ns, is 0.031 ns below release 1.5's. The sign-off lines::

    PASS  mutants      2 of 2 items passed, 3877 s
    SIGNOFF PASS rrc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 4805 s
    PASS  mutants      2 of 2 items passed, 4878 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 8.9261e+06 (at most 8.75e+06) [open: ...]
    SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The bench's pace figures are 0 inside codewords and at small-move starts,
and at most 10 counted cycles at large-move starts. The run wrote both
levels' figures into ``runs/signoff.csv``. ``signoff run --release`` was not
run on the top, whose open goal fails that bar by definition. The picture
``runs/rrc_top_layout.png`` is the top's final layout from this run, drawn by
the flow's picture script.

CI (``.ci/run``, fresh clone of commit 39a12cb, empty HOME, sign-off checks
at four jobs) passed 8 of 8 in 145 minutes beside the release run.

Not checked
-----------

* The die area of the top stays over its goal, as in release 1.5; this
  release changes no outline.
* The probe runs above ran outside the project, and the bench test was run
  at seed 1 only.
