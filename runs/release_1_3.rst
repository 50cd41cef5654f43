Release 1.3
===========

Release 1.3 repairs three defects of release 1.2 that lose or hold back data
with legal input, and lays both levels out anew. Release 1.2's automatic
reference move was an ECO of release 1.1's routed top whose route did not
close (run record *Release 1.2 ECO*). Its RTL, model and bench patches are now
the sources themselves (commit 50a2e0f), so the top is placed and routed from
its own synthesis again, and the partition, whose read side changes too,
with it. The ECO's scripts and patches stay in ``eco/`` and run at commit
0116ae3; nothing builds them now.

Defects
-------

**Dead reference with REF_MISS_LIMIT 1.** After a move while acquiring, the
tracker group passed over the new reference's marks within 16 samples of the
mark that completed the count, but kept them among the period's marks. At the
first mark of the next period that period counted as a miss, and with a
limit of 1 the count alone moved the reference again. Group 0 in the bench's
case went back and forth between lanes 3 and 7, one move a period, and no
word came out (``MOVE_COUNT`` 156). The interface note's own rule made the
same loop.

**Host change of an acquiring group to a live lane.** The period open at an
applied change kept its marks, so it counted as a miss against the new lane
although that lane marked in it, and a later mark of the new lane in the
cycle of a restart was not taken either. The reference then moved away from
the lane that the host had chosen.

Both are mended in the tracker group (commit 6a340e4), with rules that the
note's section *Reference move* now states: a period in which the reference
lane marked is never counted, whether or not its mark was taken, and an
applied change drops the period of the last mark before it, so counting
starts with the next period. Looking for the same cause while the group
measures found a third case: a mark of the new lane that reached the group
during the three rebase steps of a change at a commit was taken as an
ordinary mark, and the codeword counted as a miss. Lane *b* is now the
reference of codeword *j* + 1 from the start of its measurement. A first
form of that mend moved the window where lane *b*'s mark came in the first
rebase cycle; unit benches of the tracker group placed a mark in each
rebase cycle and found it, and the form committed measures every mark of
those cycles as if it came after the change. Marks are measured against the
window's low edge throughout, and the window of codeword 1 after a change
found in the rebase's first cycle is placed with the new window offset.

**Pauses at codeword starts.** A pending start that lay outside a lane's
three-word window was placed only once the read waited at the codeword
boundary, one lane a cycle, and its words were fetched after that, while read
control held the codeword start. Read control now raises ``rd_cw_wait`` for
the last 24 steps of each codeword, and the deskew buffer places such a lane
in that tail as soon as the old codeword's last words have landed, keeping
them in the window's first slots (commit e8b0652).

.. list-table:: Pause at a codeword start, Input A (*S* = 256, one track's start moved, eight word alignments), cycles, least to most
   :header-rows: 1

   * - move (samples)
     - before
     - after
   * - -24
     - 9 to 15
     - 0 to 1
   * - -20
     - 8 to 15
     - 0 to 3
   * - -16
     - 9 to 15
     - 0 to 2
   * - -12
     - 0 to 10
     - 0 to 3
   * - -8
     - up to 9
     - 0
   * - -6 to +2
     - 0
     - 0
   * - +10
     - 0 to 3
     - 0 to 3
   * - +16
     - 5 to 9
     - 0 to 1
   * - +20
     - 6 to 15
     - 0 to 3

Input B (*S* = 64, every mark within 10 samples of its place, three seeds at
``FILTER_SHIFT`` 0, 1 and 2): ``RESYNC_COUNT`` 1 to 8 and 136 to 150 of about
153 codewords delivered before the mend, 0 and all delivered in all twelve
runs after it. A pause of 4 - *n* cycles remains where the old codeword's
last word on a track holds *n* = 1 to 3 of its samples, the new start lies at
sample 3 to 7 of its word and the move lies beyond about -9 to +8 samples:
four words would then need the window's three slots. It explains 28 of the 29
pauses of the sweep; one case paused two cycles instead of one. A fourth slot
per lane would remove it, at more area than the partition's utilization
allows, so the interface note states it. The sweeps ran on scratch benches
that are not part of the project.

The partition synthesizes to 20,586 cells against 19,995 (+2.96%, area
+1.04%), and the top to 31,282 against 30,066.

Tests
-----

Each defect has a bench test that fails on the RTL of commit 50a2e0f and
passes on the mended RTL (*Top-level testbench*):

.. list-table::
   :header-rows: 1

   * - test (run)
     - before the mends (seeds 1 to 5)
     - after
   * - ``limit_one`` (``marks,ref_death,limit_one``)
     - fails at every seed: the read with every group's reference dead stops
       with 2,367 words due, ``MOVE_COUNT`` 0x9d against 5
     - passes, seeds 1 to 5
   * - ``live_change`` (``resets,row_restart,host_acquire,live_change``)
     - fails at every seed: 12 or 13 of the 16 trials at limit 1 start on
       lane 1 or 3 with ``MOVE_COUNT`` 4
     - passes, seeds 1 to 5
   * - ``cw_pause`` (``reread,host_sweep,cw_pause``)
     - fails at every seed: 1 to 12 cycles without a word at the starts of
       codewords 0x3002 or 0x3006 with 88 samples buffered, and a restart in
       Input B
     - passes, seeds 1 to 6 and 48 more

The limit-2 half of ``live_change`` does not fail before the mend: the
reported coincidence of a restart with the new lane's mark did not occur in
the bench. With the other groups whole, the single dead reference of
``limit_one`` also passes before the mend, because the lag fault's restart
clears the guard; the case with every reference dead fails.

Partition sign-off entries
--------------------------

Two entries of the partition's sign-off configuration exempted more than their
reasons covered. The unread-input entry now names ``cfg_wr_data`` bits
[31:21] only, and the structure check passes with it. The retimed entry named
``u_deskew.*``. Narrowed to the four arrays that its reason named, the RTL
check failed on the partition's final netlist of release 1.2's RTL:

::

    FAIL  rtl          4 of 6 items passed, 152 s
            fail registers: 152 of 5001 registers' next states differ from the RTL: u_deskew.abs_valid, u_deskew.pend_known[0], ...
            fail macros: 6 of 624 macro inputs differ from the RTL: u_deskew.u_sram_low.u_macro/A_MEN, ...
            note: 248 registers of the RTL have no partner: u_deskew.written[21], u_deskew.fill_count[0], ...

Seven per-lane arrays, not four, are unpaired by name (``written``,
``pend_pos``, ``base_word``, ``read_pos``, ``head_slot``, ``fill_count``,
``alloc_count``; with the deskew mend also ``pend_near``, ``abs_keep`` and the
two issue slots), and the registers whose next state reads them cannot be
proved either. Declaring the four arrays packed gave flattened names on both
sides, but the check still paired none of them (308 unpaired), so that form
was not taken. The entry now names the eleven arrays and the 32 registers
that read them, 484 of the deskew's 2,363 register bits. The RTL check then
passes on the partition's placement with every compare point decided, 54 of
16,635 by random cycles.

Layout
------

Both levels are placed and routed from their synthesis with the locked flow
of release 1.1; no setting changed. The flow derives each outline from the
synthesized area at the level's utilization.

.. list-table:: Flow figures after the routed repair, func mode (ns)
   :header-rows: 1

   * - layout
     - die (um)
     - setup, slow
     - hold, fast
     - router violations
   * - top of commit 50a2e0f (release 1.2 folded, before the mends), release 1.1's partition
     - 6651.84 x 1338.12
     - +0.257
     - +0.110
     - 0
   * - top with the tracker mends (commit 6a340e4), release 1.1's partition
     - 6651.84 x 1338.12
     - +0.177
     - +0.085
     - 0
   * - partition with the deskew mend (commit 91e653e)
     - 1644.00 x 941.22
     - +0.751
     - +0.108
     - 0
   * - top of commit 91e653e, on that partition
     - 6651.84 x 1349.46
     - +0.332 at global route
     - +0.046 at global route
     - 46, the stage stops

The deskew mend makes the partition three rows taller than its outline
(1,547,366 um2 against at most 1,535,000), and the top grows with it and with
its own larger tracker, to 41.58 um over its outline (8,976,392 um2 against
at most 8,750,000). On the taller top the detailed route ends with 46
violations, all where more nets than tracks cross the south band at y = 168
to 192 um, between x = 2,150 and 3,916 um, beside the merge SRAMs and the
detector outputs:

::

    [INFO DRT-0199]   Number of violations = 46.
    Violations left: 26 Short on Metal5, 16 Short on TopMetal1, 4 Metal Spacing on Metal5.
      5 at ( 3897.46 168.86 ) - ( 3915.50 186.88 ): more nets than tracks
      3 at ( 3829.59 177.56 ) - ( 3839.55 191.00 ): more nets than tracks
    [INFO ANT-0002] Found 474 net violations.
    [ERROR RCX-0577] 64 faults of the layout; no parasitics are kept.

The extraction refuses the shorted layout, so the route stage stops before
the routed repair and the top has no final database. Two ways round it were
tried. Fixing the partition's height at its outline in the flow gave a
partition at 55.5% that routed clean (+1.135 ns setup), and a top 1338.12 um
high that routed clean (+0.275 ns setup, +0.107 ns hold); but the flow is
locked and the lock check failed on the two changed files, so the change was
withdrawn (commit e966e3b). Fixing the top's height at its outline as well
placed the top at 53.9%, where the global route failed between merge SRAM 2
and partition 2 (1,324 nets across 1,015 tracks, 1,037 gcell edges short).
Within the locked flow the top routed clean only where the partition kept
its former height, which needs about 4,000 um2 less partition logic as the
floorplan counts it (the deskew mend added 7,300 um2). In a scratch copy,
registering the equalizer's rounded sum (12 bits a lane) in place of its
28-bit product stage gave 11,427 um2 less, 241 rows, the same output on the
twelve bench runs at seed 1 and no synthesis path within 0.2 ns of failing;
it was not laid out, proved or taken into the sources.

Release run
-----------

A fresh clone of commit 91e653e, with its own empty ``build/`` folder, ran::

    make signoff SIGNOFF_JOBS="8 --record"

from 19:11 to 20:21 UTC on 26 December 2026, so that the sign-off runs wrote
the sign-off record. The local CI run of the same commit ran beside it, and
the partition's sign-off took 60 minutes against 13 in release 1.1's run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis, layout and equivalence
     - 20,586 cells after synthesis, final netlist equal to the RTL
   * - partition sign-off
     - SIGNOFF OPEN, 27 checks passed; open: mutants (83.3%, 25 of 30),
       goals (die area 1,547,366 um2); setup +0.756 ns, hold +0.108 ns,
       coverage 99.7% of lines and 98.8% of branches, control mutants 90%,
       IR drop 0.08%, 42.0 mW
   * - partition views
     - written
   * - top synthesis and layout
     - 31,282 cells after synthesis; the route stage stops on 46 router
       violations, and ``make signoff`` ends there with exit status 2
   * - top sign-off, views and project checks
     - not run

The partition's sign-off lines::

    OPEN  mutants      1 of 2 items passed, 3566 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.5474e+06 (at most 1.535e+06)
    SIGNOFF OPEN rrc_group (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the partition's figures into ``runs/signoff.csv``; the top's
rows there are still release 1.1's. ``signoff run --release`` was not run:
the open items fail its bars by definition, and the top has no final layout.

Mutants
-------

The deskew mend brought new mutants into the partition's draw. CI's first
run after it caught 24 of 30. The bench then gained a pace check in every run
(one word a cycle while every group's read lies far enough behind its write
index, with the note's allowances), a longer ``cw_pause`` and the test
``lead_command``, which catches mutant 16. Mutants 14, 19, 22, 23 and 26
survive: 19, 22 and 26 change the order of the deskew's fetches, and move
pauses only under stimulus in which the mended design already leaves more
than three cycles around a codeword start; 23 and 14 need an early placement
in the cycle after a skew update and a start in the oldest row after a gap,
which no run makes. None is shown equivalent. The top's draw passes (CI).

Not checked
-----------

* The speed-extreme simulation, the clock-tree, Gray-bus, flat-timing,
  four-state, scan-shift and latency checks on release 1.3's final layouts:
  the top has none. The latency check passed 256 of 256 on the RTL in a
  scratch run (13.8 cycles at most).
* The top's sign-off.
* With marks drawn within 8 samples of their places while the read catches
  up, the mended deskew leaves up to five cycles without a word before word
  14 to 18 of a codeword, beyond the three that the note allows at a start
  (*Top-level testbench*, *Misses*).
* The Input A and Input B sweeps and the tracker's rebase cases ran on
  scratch benches outside the project.
