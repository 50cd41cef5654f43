Release 1.5
===========

Release 1.5 mends the read pauses that release 1.4 left with the next words
buffered: codeword starts whose tracks moved far still held the output well
beyond the interface note, and the early placement of release 1.4 brought new
pauses inside codewords, in their last steps. Only the deskew buffer's RTL
changed. The interface note now gives exact bounds for a codeword start,
the bench judges every run by them, and both levels were laid out anew with
the locked flow.

Counting rule
-------------

A cycle without a word counts only where ``det_ready`` is high and every
sample of the next word, of the five steps after it and of ``AVAIL_MARGIN``
beyond them reached the rx pins at least 56 core cycles before, with the
codewords of those steps measured as long before. Up to four cycles after
``det_ready`` returns are free. The bench's pace check applies this rule to
every word of every run (*Top-level testbench*, *Checking*).

Causes
------

We traced the pauses in the simulator with the lane state of each deskew
buffer printed cycle by cycle (scratch probes outside the project).

* A fresh pending start in a window's base word held that word until the
  read reached position 16, anywhere in the codeword. Where the codeword did
  not end inside the window, the hold stopped the fetches, two shifts followed
  and the window ran dry: 1 to 5 counted cycles before words 178 to 242 of a
  codeword in ``start_move``, with one lane moved back by 56 to 97 samples.
* ``avail_ready`` looked five steps ahead past the codeword's end, so a lane
  whose window held the codeword's last word waited for a word the read never
  takes.
* After an early placement the lane's written-word count was taken from the
  kept base, the start's word less the kept words, so where the start lay
  beyond the kept words the count fell and the codeword's remaining steps
  waited for rows they do not read (in ``tail_moves``, 6 to 10 counted
  cycles inside codewords on release 1.4's deskew buffer).
* The placement sweep returned to a lane whose last words had not landed
  every other cycle, and so left the other lanes unplaced until the boundary,
  where they were placed one by one and fetched while the read waited.
* While writes block port A, port B serves only the A picks that it takes
  over. Port A picked the last requesting lane of the round robin, whose
  pointer does not move on such cycles, so a lane with one word could wait
  eight cycles (the pauses before words 6 to 16 with starts moving by a few
  samples, which the Misses of release 1.4's bench listed).

Mend
----

Commit 7703a84 changes ``rrc_deskew.sv`` alone:

* the hold applies only in the codeword's last steps, with its end inside the
  window;
* ``avail_ready`` looks ahead only over the steps left in the codeword;
* a lane placed early reads the codeword's last steps from its kept words,
  which had landed, and it is placed only once the codeword's last sample and
  ``AVAIL_MARGIN`` samples beyond it are written;
* the sweep moves on every cycle and visits only lanes that still need a
  placement (at the boundary, those that need one);
* port A picks urgent lanes first, and lanes waiting for their last words
  before an early placement are urgent for the whole tail (commit 64378dc
  takes this back, see below).

Fetch bandwidth bounds what is left (design plan, *Deskew fetch rate and
codeword starts*). With rx at 100 MHz and a vector on every edge, the two
ports fetch about 1.13 words per cycle against the read's 1.0, so a start
whose tracks all moved out of their windows waits while their words are
fetched. The interface note therefore allows three cycles at a start with
every track within seven samples of the sample after its previous codeword,
and 28 otherwise, and none inside a codeword. A variant that also made a
placed window fetch every word it can hold before the start moved every
remaining pause to the starts but lengthened them (up to 21 cycles in
``tail_moves``), so it was dropped.

Tests
-----

Four bench tests reproduce the inputs. Each fails on release 1.4's deskew
buffer and passes on the mended one (each test alone, seeds 1 to 4, counted
cycles, longest inside a codeword / longest at a start):

.. list-table::
   :header-rows: 1

   * - test
     - input
     - release 1.4 deskew
     - mended deskew
   * - ``start_move``
     - lane 3 of every group moved by -97 to +97 samples, 22 trials
     - FAIL, 4 to 5 / 0
     - pass, 0 / 0
   * - ``start_spread``
     - every mark up to 40 samples from its place, 24 codewords
     - FAIL, 4 to 11 / 9 to 16
     - pass, 0 / 7 to 12
   * - ``kept_offsets``
     - 64 reads without seed at new skews within 40 samples, references
       included, then ten reads with lane 3 late and back
     - FAIL, 8 to 10 / 16 to 18
     - pass, 0 / 7 to 10
   * - ``tail_moves``
     - six reads whose second codeword moves every lane by up to 190
       samples, with the read lagging
     - FAIL, 6 to 10 / 11 to 15
     - pass, 0 / 9 to 11

All twelve bench entries pass at seeds 1 to 5 on the mended RTL (the
simulator, before the small-move limit became seven samples; at seed 1
after it). No run leaves a counted cycle at a small-move start, and the
largest at a large-move start is 16 (``tail_moves`` at seed 4).

Partition area
--------------

The mend adds 3,480 um2 to the partition's synthesized area (704,891 against
701,410 with its SRAMs), and the floorplan's cell area is 491,369 um2, so the
flow derives 243 rows, 1644.00 by 933.66 um: 1,534,937 um2 against the goal
of at most 1,535,000. A first form of the mend gave 709,004 um2, which the
flow's rule puts at 244 rows, over the goal. It kept a second written-word
count per lane for the shortened look-ahead and an exact end of the codeword
per lane for the hold. The final form keeps the written check over six steps,
as before (the note states it so), and decides the hold from two comparisons
of the steps left that all lanes share.

A harder stimulus
-----------------

The four tests and every bench entry left no counted cycle inside a codeword
on commit 7703a84, but a harder stimulus did. With *S* = 256, rx at 100 MHz
with a vector on every edge, ``det_ready`` low for 150 cycles every fourth
codeword over 40 codewords and every mark drawn anew per codeword within *J*
samples of its place (scratch runs of a bench copy, 96 runs: *J* = 12, 20,
28 and 36, ``AVAIL_MARGIN`` 0 and 2, references fixed or drawn too, seeds 1
to 6), 6 runs failed the pace check:

* 1 counted cycle before word 6 or 8 of a codeword, just after a start at
  which several lanes had been placed early with one word each, so that all
  of them fetched the next word after the start (three runs);
* 1, 1 and 6 counted cycles before word 254, where the lanes waiting for
  their last words before an early placement, urgent over the whole tail
  since commit 7703a84, kept the arbiter from a lane with one word (three
  runs).

Commit 64378dc, made after the release run had started, mends both: a start
placed early also waits for the word after its own, and those waiting lanes
are urgent only in the last 16 steps again. The lanes that slide to their
start keep the six-step rule, so starts that did not move cost nothing.

.. list-table:: The 96 scratch runs
   :header-rows: 1

   * - deskew buffer
     - failing runs
     - longest counted pause inside / at a start
     - synthesized area (um2, with SRAMs)
   * - commit 7703a84 (release run)
     - 6
     - 6 / 11
     - 704,891
   * - port A picks the highest-numbered urgent lane
     - 3
     - 1 / 11
     - not synthesized
   * - lanes reading their second word count as urgent
     - 28
     - 9 / 16
     - not synthesized
   * - every start waits for the word after its own
     - 0
     - 0 / 12
     - 704,822; the workload and ``cw_pause`` then fail (a start that did
       not move pauses one to four cycles)
   * - short lanes served first, and the last change
     - 0
     - 0 / 11
     - 706,218 (244 rows)
   * - commit 64378dc
     - 0
     - 0 / 11
     - 704,663

On commit 64378dc the twelve bench entries pass at seeds 1 and 2, and the
flow laid both levels out in the working build with no router violation:
partition 243 rows, +0.975 ns setup and +0.113 ns hold after the routed
repair, top +0.374 and +0.098 ns (flow figures). The second release run
below signs it off.

First release run
-----------------

A fresh clone of commit f324c95 (design files of commit 7703a84), with its
own empty ``build/`` folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 07:43 to 12:17 UTC on 27 December 2026, so that the sign-off runs
wrote the sign-off record, and ended with exit status 0. A first start at commit 5303070 stopped in the partition's
sign-off: the RTL check refused the retimed entry that named the removed
``sweep_back`` register, and commit f324c95 takes the name out (the check
passes without an entry for the sweep pointer). The local CI run of commit
5303070 ran beside it with the sign-off checks at four jobs.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 20,195 cells after synthesis, 1644.00 x 933.66 um (243 rows), router
       clean, +0.731 ns setup and +0.112 ns hold after the routed repair
       (flow), final netlist proved equal to the RTL
   * - partition sign-off
     - SIGNOFF OPEN, 28 checks passed; open: mutants (83.3%, 25 of 30);
       setup +0.821 ns, hold +0.105 ns, die area 1,534,937 um2, coverage
       99.7% of lines and 98.8% of branches, control mutants 85%, IR drop
       0.06%, 41.8 mW
   * - partition views
     - written
   * - top synthesis and layout
     - 31,348 cells after synthesis, 6651.84 x 1341.90 um, router clean,
       +0.363 ns setup and +0.099 ns hold after the routed repair (flow)
   * - top sign-off
     - SIGNOFF OPEN, 28 checks passed; open: goals (die area 8,926,104 um2
       against at most 8,750,000) and levels (the partition's report is
       OPEN); setup +0.295 ns, hold +0.026 ns, mutants 93.3% (28 of 30) and
       85% of control, coverage 99.2% and 98.0%, IR drop 0.12%, 210.3 mW
   * - top views, floorplan and scan checks, project checks
     - views 40 of 40 each; floorplan and scan checks 1,071 of 1,071 and
       1,919 of 1,919; latency 256 of 256 (13.8 core cycles at most against
       20), four-state 7 of 7, scan shift 27 of 27, utilization 5 of 5, clock
       tree 20 of 20 (core_clk skew across the hierarchy 0.482 ns slow, 0.267
       ns fast, against 0.7), Gray buses 80 of 80, flat timing 8 of 8 (func
       slow setup +0.297 ns, fast hold +0.026 ns), speed extremes 12 of 12
       (rx clocks at 58 and 100 MHz in three patterns, two- and four-state,
       RTL and final netlists, 20,882 words each with no mismatch)

The sign-off lines::

    OPEN  mutants      1 of 2 items passed, 4513 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN rrc_group (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 5361 s
    PASS  drc          3 of 3 items passed, 7654 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 8.9261e+06 (at most 8.75e+06)
    SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The run wrote both levels' figures into ``runs/signoff.csv``; the second
release run below replaced them.

CI (``.ci/run``, fresh clone of commit 5303070, empty HOME, sign-off checks
at four jobs) passed 8 of 8 in 175 minutes. The partition's draw is that of
release 1.4 and the same five mutants survive. The sign-off command's bench
check of the top at commit 39a19fa, with ``catch_up_jitter``, passed 20 of
20 items.

Release run of the final design
-------------------------------

CI of commit 45848c0 (design files of commit 64378dc, bench of commit
39a19fa) failed in one step: on that design the partition's mutant check
passed, survivor 22 being caught, so the sign-off command failed the pending
row that still listed the mutant bar, as one under which nothing fails.
Commit 300e9b2 removes the row and changes nothing else.

A fresh clone of commit 300e9b2, with its own empty ``build/`` folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 13:57 to 17:06 UTC on 27 December 2026 and ended with exit status 0.
Both levels' final DEFs are byte for byte those of the working build of
commit 64378dc above.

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
       area 1,534,937 um2, mutants 86.7% (26 of 30) and 90% of control,
       coverage 99.7% of lines and 98.8% of branches, IR drop 0.05%,
       41.6 mW
   * - partition views
     - 40 of 40
   * - top synthesis and layout
     - 31,348 cells after synthesis, 6651.84 x 1341.90 um, router clean,
       +0.374 ns setup and +0.098 ns hold after the routed repair (flow)
   * - top sign-off
     - SIGNOFF OPEN, 29 checks passed; open: goals (die area 8,926,104 um2
       against at most 8,750,000, the pending row); setup +0.171 ns, hold
       +0.099 ns, mutants 93.3% (28 of 30) and 85% of control, coverage
       99.2% and 98.0%, IR drop 0.11%, 209.0 mW
   * - top views, floorplan and scan checks, project checks
     - views 40 of 40; floorplan and scan checks 1,071 of 1,071 and 1,919
       of 1,919; latency 256 of 256 (13.8 core cycles at most against 20),
       four-state 7 of 7, scan shift 27 of 27, utilization 5 of 5, clock
       tree 20 of 20 (core_clk skew across the hierarchy 0.477 ns slow,
       0.285 ns fast, against 0.7), Gray buses 80 of 80, flat timing 8 of
       8 (func slow setup +0.171 ns, fast hold +0.092 ns), speed extremes
       12 of 12 (rx clocks at 58 and 100 MHz in three patterns, two- and
       four-state, RTL and final netlists, 20,882 words each with no
       mismatch)

The sign-off lines::

    PASS  mutants      2 of 2 items passed, 3915 s
    SIGNOFF PASS rrc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3677 s
    PASS  mutants      2 of 2 items passed, 4049 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 8.9261e+06 (at most 8.75e+06) [open: ...]
    SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Partition mutants 14, 19, 23 and 26 survive, as in the first run; 22 is
caught by the run ``coefficients,spread,catch_up_jitter``. The bench's pace figures are 0 in ``workload`` and at most 10
counted cycles at a start whose tracks moved by more than seven samples
over the bench's runs (the sign-off command's maximum figure). The top's
setup slack at sign-off, +0.171 ns, is 0.124 ns below the first run's on the
same top RTL, with the flow's own figure 0.011 ns better; only the
partition's views changed under the top. Its worst path is a register read,
from tracker group 3's ``skew_offset_q[62]`` to the register file's
``resp_rdata[9]`` (slow corner, func): two repair inverters on it drive 267
and 358 fF at 0.88 and 1.10 ns of slew, and the AND-OR gate after them takes
1.70 ns. The run wrote both levels'
figures into ``runs/signoff.csv``. ``signoff run --release`` was not run on
the top: its open goal fails that bar by definition. The picture
``runs/rrc_top_layout.png`` is the top's final layout from this run, drawn
by the flow's picture script.

CI (``.ci/run``, fresh clone of commit 300e9b2, empty HOME, sign-off checks
at four jobs) passed 8 of 8 in 130 minutes beside the release run.
CI of commit 377e6bd, which adds this record and the README, passed 8 of 8
in 74 minutes with the sign-off checks at eight jobs.

Not checked
-----------

* The note's bound of three cycles at a start with every track within seven
  samples is not reached by any run (0 in every run).
* The scratch runs of this record (probes, the 96-run stimulus and the
  variants) ran outside the project.
