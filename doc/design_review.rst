Design review
=============

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. Each reviewer worked concrete cases through the plan
and reported only faults that could be shown with a failing case. Every fault
below was fixed in the plan and the interface note. The last column names the
testbench run (``+test=NAME`` of the top-level testbench) or the project run
that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Group 0 at 100 MHz and group 1 at 58 MHz, both with ``rx_valid`` in
       every cycle: the lock-step read falls behind group 0, which overwrites
       unread words after about 1,400 cycles with no status. The same follows
       from ``det_ready`` low for 600 cycles or one group's rx reset.
     - high
     - One tape rate at the rx ports, with gaps in ``rx_valid`` on faster
       clocks. Per-group fill check with sticky overrun status and drop count.
       Read control ends the read and restarts it when a group stops.
     - ``rate_overrun``, ``stall_overrun``, ``resets``
   * - R2
     - ``rx_rst_n2`` alone with both pointers at 5 clears the write pointer,
       and the core side replays 11 stale entries. ``core_rst_n`` alone
       replays 5 and raises a false overflow.
     - high
     - The elastic buffer restarts as one unit by a handshake. Each side is
       reset by its own reset only. Vectors are dropped, and flagged, until
       both sides run again. An rx reset also empties the transpose and
       clears the write index.
     - ``resets``, ``reset_sweep``
   * - R3
     - All eight marks of the far group in one sample at 58 MHz: one mark per
       cycle puts the eighth update at 21 cycles, and one shared filter puts
       the 32nd at 45. A track leading its reference waits for the reference.
     - high
     - Marks travel as a mask with one timestamp, the tracker filters eight
       lanes per group in parallel, and each lane is measured against the
       group's predicted mark. Latency recounted at 15.1 cycles.
     - ``marks``; the plan's latency count
   * - R4
     - With port B booked in every cycle, a retry seed 40 samples away cannot
       be refilled and stale samples come out for up to 16 cycles. A read
       could address the word being written, and a seed from an unwritten
       history slot returns X.
     - high
     - Three-word window per track, refills through port A in cycles without
       a write, and the read held until every needed word is in. No read of
       the word being written. A valid bit per history slot, zero offsets
       when not valid.
     - ``offsets``
   * - R5
     - History seeds hold a difference between the groups' write counters, so
       a group that locks 40 samples later on the reread is read five words
       off.
     - high
     - The history keeps only offsets within a group. The group term is
       measured again from each group's first reference mark of the read.
     - ``reread``
   * - R6
     - After ``det_ready`` falls, 9 to 12 words are in flight, which needs
       2,300 to 3,300 flops of skid buffer.
     - high
     - One registered enable stops every read stage with equal latency, so
       each merge slice holds only about three words.
     - ``backpressure``, ``workload``
   * - R7
     - A top band of 295 um leaves 317,000 um2 for 380,000 um2 of cells, and
       the centre gap cannot hold both history SRAMs and the tracker.
     - medium
     - Band derived again from the first synthesis; middle merge SRAMs moved
       outward, history SRAMs side by side at the centre.
     - first synthesis counts and the floorplan derived from them (runs)
   * - R8
     - With ``core_rst_n`` alone, an AXI write to the coefficients gets OKAY
       and is lost. With ``cfg_rst_n`` alone during a write, the address bits
       clear at different times, untimed to ``core_clk``.
     - medium
     - Core reset state synchronized into the register file, SLVERR with no
       effect while the core is in reset. Write launch registers cleared
       synchronously to ``cfg_clk``; configuration kept in the core domain.
     - ``registers``, ``resets``
   * - R9
     - The codeword boundary falls part-way through a coefficient load, and a
       half-written set is taken.
     - medium
     - Commit register; only a committed bank is taken; sticky taken status;
       coefficient writes refused while a commit is pending.
     - ``coefficients``
   * - R10
     - ``core_clk`` insertion at the first budget is 5.04 ns with late derate,
       60 ps inside the 5.1 ns limit.
     - low
     - 2.0 ns to a partition pin and 2.3 ns inside it. The rx tree is built to
       about 1.2 ns.
     - the project's clock-tree check on the routed design: 2.37 ns and
       0.47 ns with the router's extraction

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A track's offset steps by +8 at three successive codewords, or by +1 at
       24. It consumes more words than its read slots fetch, no single step
       starts a refill, and the sample select runs out of its window with no
       status.
     - high
     - A codeword start and every step are taken only when the words they
       need are in the window, whatever the size of the step. The window is
       refilled from both SRAM ports.
     - ``offsets``
   * - S2
     - The reference track misses one mark. The prediction stays on the old
       mark, every later measurement is off by one codeword, and a dead
       reference head never recovers.
     - high
     - Marks are taken only within a window around the prediction. A missing
       reference mark moves the prediction on by one codeword and counts in
       ``MISS_COUNT``. The reference lane is a register per group, so the
       host can move it off a dead head. An automatic move to another lane is
       not built.
     - ``merge`` (a missed reference mark, a dead reference lane)
   * - S3
     - ``rx_rst_n0`` reaches core logic through a reset synchronizer, which
       asserts asynchronously: it clears the read pointer and the deskew write
       address while ``core_clk`` runs, so an SRAM write and the fill report
       can change inside their setup window.
     - high
     - A domain's flops are reset only by its own reset. The rx reset reaches
       the core side as a synchronized level that clears its state
       synchronously, and the buffer restarts by handshake.
     - ``reset_sweep`` (an rx reset at twelve phases across one transfer),
       ``resets``; sign-off's crossings check
   * - S4
     - A shift of a whole group by 4 samples moves the group term by 4, and
       every lane measured against the old prediction moves by 4 more.
     - high
     - The reference lane's deviation from the prediction is taken out of
       every lane's measurement of the same codeword, and lanes already sent
       are sent again corrected.
     - ``merge`` (a time shift of a whole group)
   * - S5
     - The first read of a failed codeword has left the block before the
       capture command can arrive, so the capture stores the second read.
     - high
     - Every read that holds no span writes the merge SRAMs as a circular
       buffer tagged by codeword index. CAPTURE only holds a span that is
       still there, and the latest time for it is stated.
     - ``merge``
   * - S6
     - A write launched on ``cfg_clk`` stays high for two core cycles. A commit
       seen in both cycles is set again after the boundary took and cleared
       it, so the next retry takes a half-written bank.
     - medium
     - The core takes each write in exactly one core cycle, by a ``cfg_clk``
       phase register, and the partitions receive one-cycle pulses.
     - ``coefficients``

Release 1.2 review
------------------

The plan for the automatic reference move was reviewed once more, with the
requirements, the plan, and the released interface note and RTL. The faults
below were fixed in the plan and the interface note before the patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The reference head of group 1 is dead when a READ arrives. The group
       stays in acquisition, since only a reference mark ends it, so no
       codeword is measured and a miss count of codewords never moves. The
       read never starts, and the block resynchronizes about every 1.2 us.
     - high
     - The miss count also runs while the group acquires, over periods of
       *S* samples in which other lanes marked and the reference did not. At
       the limit the group acquires on the chosen lane.
     - ``ref_death`` (dead mid-read, and from the command on with SEED 0
       and SEED 1), ``ref_resync`` (dead after a resynchronization),
       ``moves_together``
   * - E2
     - ``MARK_WINDOW`` 16 and lanes at -13 to +13 around lane 4. Head 4 dies
       and the move takes lane 5 (+5), so the window spans -11 to +21 in the
       old terms and lane 0 is never measured again. A new reference whose
       filtered offset still lags by 6 samples steps every lane by 6.
     - medium
     - A window offset per group keeps the window in place through a move.
       The new lane is chosen among the lanes that marked in each of the last
       ``REF_MISS_LIMIT`` codewords, nearest the middle of the group's
       offsets.
     - ``spread``
   * - E3
     - A host ``REF`` write applied at once, after lane 0 has marked with an
       error of 18 samples: lanes 0 and 5 step by 12 samples because the old
       lane's reference error stays. A write within four cycles of a codeword
       start splits a history store across the change, and a later seed
       starts the group 12 samples off.
     - medium
     - A host change is held per group and applied at the group's next
       commit like a move, or at once while the group is idle or acquiring.
       A change is never applied inside a history store.
     - ``host_sweep``, ``host_acquire``, ``change_counts``
   * - E4
     - Group 0 moves to lane 1, and the host then sets group 1 with a byte
       write of its old copy of ``REF``, which also writes ``REF_LANE0`` = 0
       and sends group 0 back to the dead lane. A driver that rewrites ``REF``
       before every retry undoes every move, and a whole-word write of
       ``WINDOW`` would clear a limit kept there.
     - medium
     - An update bit per group in ``REF``, ``REF_LANE`` reads the lane in
       force, and ``REF_MISS_LIMIT`` has its own register ``REF_MOVE``.
     - ``stale_ref``
   * - E5
     - The final top database has no tracker regions, since they guide
       global placement only, so placing the new logic in them with the rest
       locked repeats a known legalization failure. A rebase multiplexer ahead
       of ``skew_offset_q`` costs about 0.27 ns on the worst path (+0.040 ns),
       and added clock gates are not covered by an exception for added flops.
     - medium
     - The free sites around each tracker group are counted first and the
       new cells are legalized there. The filter setting is registered in
       each group and the rebase has a cycle of its own. Added clock gates
       are listed in the ``[frozen]`` exceptions.
     - run record *Release 1.2 ECO*
