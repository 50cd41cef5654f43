Release 1.4
===========

Release 1.4 finishes what release 1.3 left open in layout. Release 1.3's
deskew mend made the partition three rows taller than its outline, and its
top did not route: the route stage stopped with 46 router violations and the
extraction refused the layout, so the top had no sign-off (run record
*Release 1.3*). Release 1.4 takes the partition back to 242 rows with
narrower arithmetic of the same function, and takes the tracker groups'
offset buses off the merge SRAMs. Both levels are laid out anew with the
locked flow; no flow file, constraint or limit changed.

Partition area
--------------

The flow derives the partition's height from its synthesized cell area at
53% (flops counted at the size of their scan twin). 242 rows need at most
488,302 um2 of it, 243 rows at most 491,565; release 1.3 had 495,543 and
245 rows. The equalizer narrowing that the record *Release 1.3* names was
not available: the equalizer's RTL is among the locked files.

Cutting parts of the deskew buffer out of scratch syntheses showed where its
logic lies: the availability check about 9,600 um2, the pending start's
three-term sums 6,000, the window's port-A/B select 4,900, the written-word
counts 3,300, the fill check 2,500 (each the saving of a scratch synthesis
with that part replaced by cheaper, wrong logic). Commit b7ac354 rewrites
four parts of the lane arithmetic, with every register and every next-state
value unchanged:

* the slot and word of a fetch are formed once per port after the grant's
  lane select, not once per lane before it;
* a pending start moves by the offset's change, new less old in ten bits, in
  one sum;
* the written-word count takes one increment or decrement per lane, the kept
  words being added to the placed count once for all lanes;
* the read position is advanced by one incrementer per lane.

.. list-table:: Partition synthesis and floorplan
   :header-rows: 1

   * - RTL, synthesis effort
     - cells
     - floorplan cell area (um2)
     - rows
   * - release 1.3 (commit 91e653e), default
     - 20,586
     - 495,543
     - 245
   * - commit b7ac354, default
     - 19,892
     - 488,418
     - 243
   * - commit b7ac354, high (commit deade85)
     - 19,790
     - 487,898
     - 242

The equivalence checker, with the project's equivalence settings (registers
free, mode replace, scan held off), proved the synthesized netlist of
b7ac354 equal to the reference of release 1.3's RTL; the netlist of a
scratch variant with the early placement cut out failed the same job.
Small changes of the RTL moved the synthesized area by up to about 1,000
um2 either way, so the set of rewrites was taken only as it gained at both
efforts. A one-hot form of the window's sample select and a masked form of
the fetch arbiter's round robin lost area at the default effort and were
dropped. Synthesis at high effort takes the partition about 30 s instead of
5 (``tools/``).

Top route
---------

The top at 1338.12 um with the 242-row partition of deade85 still stopped in
its route stage, with 76 violations:

::

    Violations left: 57 Short on Metal5, 14 Short on TopMetal1, 3 Metal Spacing on Metal5, 2 Metal Spacing on TopMetal1.
      5 at ( 2249.68 154.04 ) - ( 2263.57 159.28 ): more nets than tracks
      4 at ( 2305.70 176.30 ) - ( 2314.86 187.00 ): more nets than tracks
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over g_slice\[1\].u_slice.u_buffer.u_macro) ...

The places that the log names lie over merge SRAM 1 or 2, where only
Metal5 and TopMetal1 are free. Of the 289 and 277 nets that the route ran on
those layers over the two SRAMs, 96 and 77 came (through buffers) from the
tracker groups' offset registers ``prior_low_q`` and ``prior_high_q``: each
group sent its 72 offset bits to the history logic above the history SRAMs,
so the buses of groups 0, 2 and 3 crossed the merge SRAMs, and the
history's 64-bit read register went back to all four groups. Another 63 and
81 were the detector outputs, which cross the SRAMs to their pins by
design.

Small changes of the top moved the count between 0 and 76, so the route had
no margin; the route had closed once before (release 1.3's trial with the
partition's height fixed in the flow, 0 violations) on the same top netlist.

.. list-table:: Top route stage with the partition of deade85
   :header-rows: 1

   * - top RTL
     - router violations
     - setup after the routed repair (ns, flow)
   * - release 1.3's (commit 91e653e)
     - 76
     - no repair: the stage stops
   * - the same, the router told to leave its tracks on upper layers
     - 76
     - no repair
   * - scratch: history fed with zeros in place of the offsets
     - 0
     - not run
   * - scratch: OFFSET readback fed with zeros
     - 0
     - not run
   * - scratch: OFFSET readback selected in each group (36 wires instead of 288)
     - 0
     - -0.107: the read address goes out to the groups and back in one cycle
   * - scratch: the same with the group's own decode of the track
     - 68
     - no repair
   * - commit e4f5059: history words of 15 bits a group
     - 0
     - +0.325

Commit e4f5059 changes only the bit layout of a history slot. Word *k* of a
bank holds bits [15k+14:15k] of every group's 72, group *g* at
[15g+14:15g], and the last word holds the last 12 bits of each group with the
group's reference lane above them. Each group counts the store's words
itself, as the history does (word 0 in the cycle of ``cw_started``, words 1
to 4 after it), and sends the 15 bits of the word written; it loads each
chunk from its 15 bits of the seed word of the same number. The store takes
the same five cycles, and a seed is applied at its last word by every group,
as group 3 already did. Their seed rebases end up to three cycles later,
in the cycle of group 3's: two where the rebase takes its third step, which
already waited for the end of the seed, and one to three where a seed
already against the lane in force ends it at the second. The nets on Metal5 and TopMetal1 over merge SRAMs 1 and 2
fell from 289 and 277 to 198 and 168, and none of them comes from the
offset registers. (The message of commit e4f5059 gives 274 and 275, and 64
to 86 from the offset registers: those were counted on the scratch layout
with 68 violations, not on that of deade85.) The
top has 31,358 cells after synthesis against 31,282. All 13 bench runs pass;
no bench test was written for the change, since the seed, reread and
history tests of the bench cover the stored and seeded offsets.

Release run
-----------

A fresh clone of commit bc3fa1d, with its own empty ``build/`` folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 00:03 to 03:35 UTC on 27 December 2026, so that the sign-off runs
wrote the sign-off record, and ended with exit status 0. The local CI run of
the same commit ran beside it for its first 78 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 19,788 cells after synthesis, 1644.00 x 929.88 um, router clean, final
       netlist proved equal to the RTL
   * - partition sign-off
     - SIGNOFF OPEN, 28 checks passed; open: mutants (83.3%, 25 of 30); setup
       +1.034 ns, hold +0.086 ns, die area 1,528,723 um2, coverage 99.7% of
       lines and 98.7% of branches, control mutants 85%, IR drop 0.05%,
       41.8 mW
   * - partition views
     - written
   * - top synthesis and layout
     - 31,348 cells after synthesis, 6651.84 x 1338.12 um, router clean,
       after the routed repair +0.325 ns setup and +0.097 ns hold (flow)
   * - top sign-off
     - SIGNOFF OPEN, 28 checks passed; open: goals (die area 8,900,960 um2
       against at most 8,750,000) and levels (the partition's report is
       OPEN); setup +0.173 ns, hold +0.110 ns, mutants 90% (27 of 30) and
       85% of control, coverage 99.2% and 98.0%, IR drop 0.12%, 209.7 mW
   * - top views
     - 40 of 40
   * - floorplan and scan checks
     - partition 1,071 of 1,071, top 1,919 of 1,919
   * - project checks
     - latency 256 of 256 (13.8 core cycles at most against 20), four-state
       7 of 7, scan shift 27 of 27, utilization 5 of 5, clock tree 20 of 20
       (core_clk skew across the hierarchy 0.502 ns slow, 0.256 ns fast,
       against 0.7), Gray buses 80 of 80, flat timing 8 of 8 (func slow
       setup +0.165 ns, fast hold +0.090 ns), speed extremes 12 of 12
       (rx clocks at 58 and 100 MHz in three patterns, two- and four-state,
       RTL and final netlists, 20,882 words each with no mismatch)

The sign-off lines::

    OPEN  mutants      1 of 2 items passed, 3693 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN rrc_group (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        48 of 48 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 5235 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rrc_group: build/signoff/rrc_group/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 8.901e+06 (at most 8.75e+06)
    SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The run wrote both levels' figures into ``runs/signoff.csv``.
``signoff run --release`` was not run: the open items fail its bars by
definition. The picture ``runs/rrc_top_layout.png`` is the top's final
layout from this run (``make runs/rrc_top_layout.png``).

CI (``.ci/run``, fresh clone of commit bc3fa1d, empty HOME) passed 8 of 8 in
78 minutes beside the release run. Its top mutant draw caught 27 of 30 and
17 of 20 in control logic; release 1.3's control survivor 90 (``high_seed``
with ``seed_load`` stuck at 1) is gone with that signal, and the new
control survivor 90 is ``!clear`` stuck at 1 in the tracker group's
``ref_marked``.

Mutants
-------

The partition's draw of 30 over all modules is that of release 1.3, since
the rewritten lines held none of it, and mutants 14, 19, 22, 23 and 26
survive. The control draw lost a mutant of the old read-position increment
and gained one of the write refusal, and passes at 85%. Run one at a
time in the simulator on the sign-off command's mutated partition (a probe
outside the project), 14, 23 and 26 left the logs of all twelve bench runs
as they were without a mutant, to the time of every step. Mutant 22 made
the steps of ``cw_pause`` and ``marks`` a few cycles earlier and moved the
one pause of ``pace_under_jitter`` from word 22 to word 14 of its codeword;
19 removed that pause and delivered two words fewer before a reset, which
the model allows. No better test was found in this round.

Not checked
-----------

* The top route's margin after the history change: one layout of the final
  RTL, with one partition, was routed.
* No bench test was written for the history's word layout; the seed, reread
  and history runs of the bench cover stored and seeded offsets, and all
  pass.
* The scratch syntheses, ablations and top layouts of this record ran in
  scratch copies outside the project.
