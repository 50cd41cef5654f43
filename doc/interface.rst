Interface of reedbuck-rrc
=========================

The read-retry controller takes the sample streams of a 32-track tape head
in four groups of eight tracks, aligns every track to the same tape position,
re-equalizes each track, optionally merges a reread with a stored first read,
and sends 32 aligned samples per core cycle to the detector. This note gives
what is seen at the ports and in the registers of ``rrc_top`` and of the
partition ``rrc_group``. Everything that verification needs is stated here once.
It describes release 1.2; the section Release 1.1 lists where that release
differs.

Terms
-----

Track *t* (0 to 31) belongs to group *g* = *t* / 8 and is lane *i* = *t* mod 8
of that group. A *sample* is a signed 8-bit two's complement value. A
*vector* is the eight samples of one group that arrive together on one
``rx_clk`` edge with ``rx_valid`` high.

Each group counts its vectors. The *write index* of a vector is its count,
modulo 2^16, since the group's last start (see Resets). Every sample of the
vector carries that index, so *x*\ :sub:`t`\ [*n*] is the sample of track *t*
with write index *n*.

A *codeword* is *S* consecutive output words, where *S* = 64 << ``CW_SHIFT``
(64, 128, 256 or 512). A *read* is the stream of codewords that the block
sends between two starts; it begins with the codeword that the starting retry
command names and counts up by one per codeword.

Ports of rrc_top
----------------

All inputs are sampled on the rising edge of their clock. Reset inputs are
active low and asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 115.2 MHz
   * - ``core_rst_n``
     - in
     - 1
     - 
     - core reset
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register clock, ``core_clk`` / 2, edge-aligned with it
   * - ``cfg_rst_n``
     - in
     - 1
     - 
     - register interface reset
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     - 
     - recovered clock of group 0 to 3, 58 to 100 MHz
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - 
     - receive reset of group 0 to 3
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 64
     - ``rx_clk``\ *g*
     - vector; bits [8\ *i*\ +7:8\ *i*] are lane *i*
   * - ``rx_valid0`` .. ``rx_valid3``
     - in
     - 1
     - ``rx_clk``\ *g*
     - the vector on ``rx_data``\ *g* is valid
   * - ``det_valid``
     - out
     - 1
     - core
     - an output word is on ``det_data``
   * - ``det_ready``
     - in
     - 1
     - core
     - the detector takes the word
   * - ``det_data``
     - out
     - 256
     - core
     - bits [8\ *t*\ +7:8\ *t*] are track *t*
   * - ``det_index``
     - out
     - 16
     - core
     - codeword index of the word
   * - ``retry_valid``
     - in
     - 1
     - core
     - a retry command is on ``retry_data``
   * - ``retry_ready``
     - out
     - 1
     - core
     - the block takes the command
   * - ``retry_data``
     - in
     - 32
     - core
     - retry command
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - cfg
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - cfg
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - cfg
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - cfg
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - cfg
     - AXI4-Lite read data
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode: bypasses the reset synchronizers; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 20
     - 
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - 
     - chain outputs; 0 in the RTL, stitched after placement

Scan chain *c* of group *g* is ``scan_in[4g+c]`` to ``scan_out[4g+c]``
(chains 0 to 2 on ``core_clk``, chain 3 on ``rx_clk``). Chains 16 to 18 are
the top's ``core_clk`` flops and chain 19 its ``cfg_clk`` flops.

Valid and ready
~~~~~~~~~~~~~~~

``det_*`` and ``retry_*`` follow the usual valid/ready rules: a word or command
moves in each cycle in which valid and ready are both high; a valid word is held
with its data until it moves, and ``det_valid`` never falls without a transfer.
``retry_ready`` may depend on nothing but the block's state. AXI4-Lite follows
the AXI4-Lite protocol with one outstanding write and one outstanding read;
write address and data may come in either order or together.

Data flow
---------

Output word
~~~~~~~~~~~

Output word *s* (0 to *S* - 1) of codeword *j* of a read carries, for each track
*t*::

    det_data[8t+7:8t] = merge(eq_t(B_t(j) + s))
    det_index         = (C0 + j) mod 2^16

where *C0* is the codeword index of the starting command, *B*\ :sub:`t`\ (*j*) is
the aligned start of the codeword on track *t* (see Skew tracking), ``eq`` is the
re-equalized sample and ``merge`` is the identity except in a merge read.

Re-equalizer
~~~~~~~~~~~~

Each track is filtered in its read order. With *r*\ [0], *r*\ [1], ... the
samples that track *t* reads in one read, in order, and taps *c*\ :sub:`0` to
*c*\ :sub:`T-1` (``EQ_TAPS`` = *T*, signed 6 bits, 16 is a gain of one)::

    acc   = sum over k < T of c_k * r[m - k]        (r[m - k] = 0 before the read)
    eq    = saturate_8((acc + 8) >>> 4)             (to -128 .. 127)

where >>> is an arithmetic shift. The filter history is cleared at the start of
each read, and a codeword start does not clear it.

The built design has ``EQ_TAPS`` = 2, chosen from the first synthesis (see
the plan); tap fields for taps that the design does
not have are ignored on write and read as 0.

Coefficients are held in two banks per track. Writes go to the shadow bank.
The active bank filters. The host sets ``COEF_COMMIT``; at the start of the
codeword that the next starting retry command names (its *C0*, which is the
read's first codeword), a committed shadow bank becomes active for every track
at once, the commit is cleared and ``STATUS.coef_taken`` is set. A shadow bank
that is not committed at that boundary is not taken. While a commit is pending,
writes to ``COEF`` registers are refused with SLVERR and change nothing, so a
bank is never taken half written. After reset both banks hold
*c*\ :sub:`0` = 16 and the other taps 0.

Sync marks
~~~~~~~~~~

Every track detects sync marks on its own. The detector keeps the signs of the
last 16 samples of its track in write order (bit = 1 for a sample >= 0). A
mark ends at write index *n* when at least ``MARK_THRESHOLD`` of the 16 signs of
samples *n* - 15 to *n* equal the bits of ``SYNC_PATTERN`` (bit 15 against
sample *n* - 15, bit 0 against sample *n*), and no mark of the same track ended
at *n* - 15 to *n* - 1. The mark's time is *n*. The detector restarts empty
(no signs held) with its group.

Skew tracking
~~~~~~~~~~~~~

Each group has a reference lane ``REF_LANE``\ *g*. For each codeword *j* of a
read and each group, the tracker keeps a reference time *G*\ :sub:`g`\ (*j*)
and for each track an offset *O*\ :sub:`t`\ (*j*) (signed, 9 bits) against its
reference lane; the reference lane's offset is always 0. Then::

    B_t(j) = G_g(j) + O_t(j) + 1            (modulo 2^16)

Codeword 0 of a read is set by the group's first reference mark after the
start (see Starting a read): *G*\ :sub:`g`\ (0) is its time and
*O*\ :sub:`t`\ (0) is the track's seeded offset. For *j* >= 1 the prediction
is *P* = *G*\ :sub:`g`\ (*j* - 1) + *S*. A mark of the group belongs to codeword
*j* when its time lies within *P* + *W*\ :sub:`g` - ``MARK_WINDOW`` to
*P* + *W*\ :sub:`g` + ``MARK_WINDOW``, where *W*\ :sub:`g` is the group's window
offset (signed, 9 bits, see Reference move), which is 0 until the group's
reference lane first changes;
the first such mark of each track counts, and other marks are ignored.
Codeword *j* + 1's window opens once the measurement of *j* is complete; a
mark that comes before that counts for *j* or not at all. With *R*
the reference lane's mark time (if it has one) and *m* a track's mark time::

    e_ref   = R - P, or 0 if the reference lane has no mark for codeword j
    G_g(j)  = P + e_ref
    d_t     = wrap_9((m - P) - e_ref)
    O_t(j)  = O_t(j-1) + ((d_t - O_t(j-1)) >>> FILTER_SHIFT)   (track with a mark)
    O_t(j)  = O_t(j-1)                                        (track without one)

wrap_9 keeps the low 9 bits as a signed value. It leaves the difference as it
is, since *W*\ :sub:`g` stays within -128 .. 128 and ``MARK_WINDOW`` + \|*W*\ :sub:`g`\|
is therefore below 256. The new offset lies between *O*\ :sub:`t`\ (*j* - 1) and
*d*\ :sub:`t`, so it needs no clamp. ``MARK_WINDOW`` must be less than
*S* / 2 - 8, and less than *S* / 2 - 12 while ``REF_MISS_LIMIT`` is not 0.
A missed reference mark counts in ``MISS_COUNT``. Because each track is
measured against the prediction and the reference's own deviation is taken out
of every track's measurement, a time shift common to a whole group moves only
*G*, and a lost reference mark moves the prediction on by one codeword.

The measurement of codeword *j* of a group is complete when every lane has its
mark for *j* or when the group's write index has passed
*P* + *W*\ :sub:`g` + ``MARK_WINDOW`` + 4. The four vectors of margin cover
marks that are still in the partition's detector when the write index moves
on. A write of ``MARK_WINDOW`` applies at once, also to the window of a
codeword being measured, which a smaller value can close at once.
The block never reads codeword *j* of any track before the measurements of
codeword *j* of all four groups are complete. ``BOUNDARY_WAITS`` counts the
cycles in which the read was held for that reason alone.

An offset update is in the partition within 20 core cycles of the mark's last
sample reaching the rx pins. The latency budget and its stages are in the plan.

Reference move
~~~~~~~~~~~~~~

A dead reference head would leave its group without reference marks, so
the reference moves to another lane of the group once it has missed
``REF_MISS_LIMIT`` times in a row (register ``REF_MOVE``; 0 never moves).

Each group keeps a miss count *M*\ :sub:`g` and, for every lane, a run count
*K*\ :sub:`t`, both from 0 to 15 (they saturate). A read start and
``core_rst_n`` clear both. A reference mark and an applied reference change
clear *M*\ :sub:`g`. A resynchronization clears neither, and it keeps the
marks of an open period (see below), so a group that acquires when the read
ends in a fault goes on counting, and the read may end in lag faults several
times before the group's move lets it start.

* While the group measures, each codeword *j* >= 1 whose measurement
  completes is counted. Codeword 0 is set by the reference mark itself and is
  not counted. *M*\ :sub:`g` is incremented if the reference lane has no mark for
  it and cleared otherwise. *K*\ :sub:`t` is incremented for a lane that has a
  mark for it and cleared for one that has not.
* While the group acquires (from a read start or a resynchronization until its
  reference mark), the write indices are cut into periods of *S*, starting at
  multiples of *S*, and each mark belongs to the period of its time. A period
  in which some lane marked is counted when the first mark of a later period
  arrives, unless the reference lane marked in it: *M*\ :sub:`g` is
  incremented and *K*\ :sub:`t` follows whether lane *t* marked in it. A mark
  of the reference lane that is not taken as the reference mark, because it
  comes while a change is pending or is passed over after a move (see below),
  is still a mark of its period, so a period in which the reference lane
  marked is never counted. Periods with no mark are not counted, and neither
  is the period that a reference mark ends, even where that mark lies in a
  later period. When a reference change is applied, the period of the last
  mark before it is not counted either, and counting starts again with the
  first mark of a later period. As for the reference mark, only marks from
  samples that reach the core after the start count (see Starting a read).
  Counted periods do not count in ``MISS_COUNT``, which counts measured
  codewords without a reference mark only.

After each counted codeword or period with ``REF_MISS_LIMIT`` = *L* > 0 and
*M*\ :sub:`g` >= *L*, the candidates are the lanes other than the reference
lane with *K*\ :sub:`t` >= *L*, that is, the lanes that marked in each of the
last *L* counted codewords or periods. With no candidate nothing changes and
the counting goes on. Otherwise, with *lo* and *hi* the least and greatest of
the group's eight offsets *O*\ :sub:`t` (the reference lane's 0 included), the
new reference lane *b* is the candidate with the least
\|2 *O*\ :sub:`b` - (*lo* + *hi*)\|, ties going to the lowest lane. This keeps
the new reference near the middle of the group, and a lane whose marks have
come and gone is never chosen.

A reference change to lane *b*, made by a move or by the host through
``REF``, rebases the group (a host change to the lane already in force is a
change too, which rebases by 0 and clears *M*\ :sub:`g`)::

    O_t = clamp_9(O_t - O_b)     for every lane (so O_b = 0)
    W_g = clamp_128(W_g - O_b)
    G_g = G_g + O_b              (while the group measures)

where clamp_9 limits to -256 .. 255 and clamp_128 to -128 .. 128. Every
aligned start *B*\ :sub:`t` = *G*\ :sub:`g` + *O*\ :sub:`t` + 1 is unchanged
except where clamp_9 acts, and, except where clamp_128 acts, the mark window
keeps its place, so no lane falls out of it because the reference changed.
clamp_9 can act only where two offsets of the group lie more than
255 apart, which a measured group reaches only with ``MARK_WINDOW`` of 64 or
more and a lane whose marks have stopped. clamp_128 acts only where the new
lane's offset lies more than 128 samples from the window's centre, which a
lane that marks inside the window cannot, so it takes a stale or seeded
offset. The window then moves by the
excess, and the new reference's marks can fall outside it, so that the group
counts misses until the next change. When the change is applied
depends on what the group is doing:

* Measuring (from its first reference mark of a read until the read ends):
  the change is applied between codeword *j* and codeword *j* + 1, after the
  offsets *O*\ :sub:`t`\ (*j*) are final. A move decided at codeword *j* is
  applied there, with the offsets *O*\ :sub:`t`\ (*j*). The measurement of
  *j* + 1 then uses *P* = *G*\ :sub:`g`\ (*j*) + *O*\ :sub:`b`\ (*j*) + *S* and
  lane *b* as its reference. The partition receives the rebased offsets of all
  eight lanes as one ordinary transfer. A host change is applied after the
  first codeword whose measurement is not complete when the change reaches
  the group, or after the next one. The change takes three core cycles from
  the start of the measurement of *j* + 1, or more where a history store or a
  codeword start holds its last step. Lane *b* is the reference of codeword
  *j* + 1 from the start of its measurement: a mark of lane *b* for *j* + 1
  that reaches the core while the change is being applied is its reference
  mark, and a mark of the former reference lane is measured as any other
  lane's. Every mark that reaches the core in those cycles is measured as if
  it came once the change is complete, except where clamp_128 acts: such a
  mark is judged and measured against the window as it was before the change.
* Acquiring: the change is applied at once to the seeded or kept offsets, and
  the group then acquires on lane *b*. After a move it takes the first mark of
  lane *b* whose time is at least 16 later than that of the mark that completed
  the count. After a host change it takes a mark of lane *b* that reaches the
  core after the change.
* Idle (no read since reset or since the read ended): the change is applied at
  once to the kept offsets.
* If a read ends (a command or a fault) before a held change is applied, the
  change is applied as the group starts to acquire, after the new read's seed
  where it has one. A move decided at
  codeword *j* is applied before the measurement of *j* + 1 begins, unless the
  read ends first, which can happen only within 24 vectors of the completion
  of *j*; such a move is dropped.

*W*\ :sub:`g` is cleared by ``core_rst_n`` only, so a read start, with or
without a seed, leaves it as it is.

A move sets ``STATUS.ref_moved``\ *g* and increments ``MOVE_COUNT``; a host
change does neither. A host change and a move applied at the same point: the
host's lane is taken and the move is dropped. ``REF_LANE``\ *g* reads the lane
in force, and a held host change shows there once it is applied.

Offset history
~~~~~~~~~~~~~~

A data set is 2^\ ``DS_SHIFT`` codewords, numbered by det_index >>
``DS_SHIFT``. When a read in data set *d* starts the first codeword of the
next data set, up to ten output words before that codeword's first word is on
``det_data``, the 32 offsets *O*\ :sub:`t` used for the last codeword of *d*
are stored in history slot *d* mod 16, which becomes valid, together with the
reference lane of each group that those offsets are measured against. The
first codeword after a start or a restart is no crossing, so a data set that
a fault interrupts is not stored. A reference change is applied only between
codewords, so a slot never mixes offsets from both sides of one. A seed needs
only the slot's offsets (see Starting a read), and no register reads the
stored lanes. History slots are cleared to not valid by ``core_rst_n`` only.
Group terms are never stored.

Starting a read
~~~~~~~~~~~~~~~

A read starts when the block takes a retry command with op READ or MERGE. The
block then ends any read in progress (words already on ``det_data`` are still
sent), flushes every group's read side, and sets every track's offset to the
offsets of history slot ``HIST`` if ``SEED`` is 1 and that slot is valid, to 0
if ``SEED`` is 1 and it is not, and leaves the offsets as they are if ``SEED``
is 0. A seed is rebased onto the lane in force: with *s* the lane stored for
the group and *c* the lane in force when the read starts, lane *t* is seeded
with clamp_9(*O*\ :sub:`t` - *O*\ :sub:`c`) from the slot's offsets, which is
the slot's offset itself when *s* = *c*, since *O*\ :sub:`s` = 0. A reference
change that reaches the group while the seed loads is applied after it.

Each group then waits for its next reference mark. A mark whose last sample
reaches the rx pins after the command is taken counts, and one whose last
sample reaches them up to 20 core cycles before may count. The read's first
output word comes once all four groups have their mark and the data is
buffered. The formatter sends the command before the first sync mark of the
reread reaches the block.

After reset, no read is running until the first such command.

Retry command
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:30]
     - ``OP``
     - 0 READ, 1 CAPTURE, 2 MERGE, 3 reserved
   * - [29:26]
     - ``WEIGHT``
     - merge weight *w* of the new read, 0 to 15
   * - [25:22]
     - ``HIST``
     - history slot that seeds the offsets
   * - [21]
     - ``SEED``
     - 1: seed the offsets from ``HIST``
   * - [20:19]
     - 
     - 0
   * - [18:16]
     - ``SPAN``
     - span length minus one, 1 to 8 codewords
   * - [15:0]
     - ``INDEX``
     - first codeword *C0*

* READ starts a first read at *C0*. While no span is held, each merge slice
  writes every output word into its merge buffer as the word is placed on
  ``det_data``. The buffer keeps the last 512 words: codeword *c* is held at
  words (*c* mod 512/*S*) x *S* onwards, with its index as tag.
* CAPTURE holds the span *C0* to *C0* + ``SPAN``: if every codeword of the
  span is in the merge buffer (tag matches), the buffer stops being written and
  ``RETRY_STATUS.held`` is set; otherwise nothing is held and
  ``RETRY_STATUS.capture_miss`` is set. It starts no read and leaves the
  running read alone. A span longer than 512/*S* codewords always misses. The
  latest time for a CAPTURE is therefore before the span's first word is
  overwritten, 512 - (``SPAN`` + 1) x *S* output words after the span's last
  word.
* MERGE starts a reread at *C0*. Each output word of a codeword inside the
  held span is::

      out = (w * new + (16 - w) * old + 8) >>> 4

  per sample, with *old* the held word of that codeword and position, and *w*
  ``WEIGHT``. Codewords outside the held span, or any codeword when nothing is
  held, are sent as they are. The span stays held for later MERGE reads until a
  READ or a CAPTURE.
* Reserved op: the command is taken and ignored, and
  ``RETRY_STATUS.bad_op`` is set.

``retry_ready`` is low during ``core_rst_n`` and for at most 16 core cycles
after the block takes a command. It is high otherwise.

Back-pressure and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whenever the next words are buffered and ``det_ready`` is high, one word leaves
per core cycle. The next words count as buffered when every sample of the next
word, of the five steps after it and of ``AVAIL_MARGIN`` samples beyond them
reached the rx pins at least 56 core cycles before, and the codewords of those
steps were measured at least as long before. With ``det_ready`` low, the block
stops its read within a few cycles and loses or repeats no word. When
``det_ready`` returns after a stall, up to four cycles without a word can
follow, while steps that entered the read pipeline empty leave it.

Inside a codeword no other cycle passes without a word. Between the last word
of a codeword and the first word of the next one, a codeword start can leave
cycles without a word where a track's start moved, that is, where it is not
the sample that follows the last sample of the previous codeword on that
track. With every track's start within seven samples of that sample, a start
leaves at most three such cycles, and otherwise at most 28. The larger bound
covers every track of a group starting outside its read window, whose first
words are then fetched at the start.

The tracker keeps one measured codeword ahead of the read, so the read may lag the marks by up to one codeword. When a group's
write index passes the low edge of the mark window of codeword *j* + 2
(*P* + *W*\ :sub:`g` - ``MARK_WINDOW``) before codeword *j* has started, the
read ends as for a fault (lag fault, see Faults). A lag within one codeword
is also bounded by the deskew buffer's 512 samples per track, so with
*S* = 512 the group overruns first. A read starts with the samples of every
track buffered, so the samples arrive at the rate of the tape.

Faults
~~~~~~

* Elastic-buffer overflow (a vector arrives with the buffer full; the vector
  is dropped) and underflow (a read of an empty buffer, which the design never
  makes) set sticky ``EB_STATUS`` bits.
* Deskew overrun: a row of eight vectors (write indices 8\ *k* to
  8\ *k* + 7) would overwrite a word that the read window of some track of its
  group has not yet loaded. Each track keeps 512 samples in the deskew buffer
  beyond the up to three words of its window, so a read that lags the next
  word on ``det_data`` by 512 samples or less never overruns. The row and
  every later vector are not written until the read ends, by the fault that
  the overrun causes or by a command (counted in ``DROP_COUNT``\ *g*), and
  ``EB_STATUS.overrun``\ *g* is set once the row's last vector has arrived.
* A group stops delivering when its rx side is in reset or it has overrun, and
  the tracker falls behind when the read lags by more than one codeword. Read
  control then ends the read as for a new command (words already on
  ``det_data`` are still sent), sets ``STATUS.resync`` and counts
  ``RESYNC_COUNT``. The read restarts without a command. Each group waits for
  its next reference mark from samples reaching the core after the fault has
  cleared, and offsets are kept as last sent to the partitions (those of the
  codeword at which the read continues, or of the one before it).
  ``det_index`` continues from the codeword after the last one started (a
  started codeword may have sent no word, so ``det_index`` can skip codewords,
  and each restart of a chain does so again). A READ or MERGE taken while a
  group is in rx reset or in its restart hold may end once in such a fault
  before its first word.
* A vector that arrives in the restart hold after either reset, until the
  group runs again (see Resets), is dropped and sets ``EB_STATUS.dropped``\ *g*.
  One that arrives during ``core_rst_n`` is dropped and sets nothing, since the
  status is in reset, except that one in its last two core cycles may set the
  bit. The partition's ``stat_flags[3]`` follows the same rule. A vector
  during the group's own ``rx_rst_n``\ *g* is ignored and counts nothing,
  since the receive side behind that port is in reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - ports during and after
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (69.4 ns)
     - all core logic: configuration, status, reads, history valid bits, merge
       tags, every group's core side
     - ``det_valid`` and ``retry_ready`` low; AXI accesses to core registers get
       SLVERR and change nothing
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles (34.7 ns)
     - AXI4-Lite interface state only; an access in progress is dropped without
       a response and no configuration register changes, except that a write
       whose address and data were both taken acts
     - AXI ``*ready`` and ``*valid`` outputs low
   * - ``rx_rst_n``\ *g*
     - 3 cycles of ``rx_clk``\ *g* (51.7 ns at 58 MHz)
     - group *g*'s receive side, its elastic buffer, transpose and write index
     - ``rx_valid``\ *g* ignored, and a vector then sets no status; the
       running read ends (Faults)

Each reset asserts at once and releases on its clock's edge through a reset
synchronizer. The elastic buffer of a group starts only when both of its sides
are out of reset: after either reset the two sides agree by a handshake, and the
group's write index then counts from 0 with the next vector. A reset of any
length at or above its minimum, in any cycle, leaves no stale entry and no false
status. An access in the first cycle after a reset ends is handled normally: an
AXI access to a core register is decided by the core reset state that the
register interface has seen, which follows the core reset by at most three
``cfg_clk`` cycles.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted addresses read 0 and
ignore writes, with OKAY. Bits not listed read 0. Writes to RO registers and
RO bits are ignored with OKAY. RW registers take the bytes that ``axi_wstrb``
enables. W1C bits clear where a 1 is written. All registers except ``ID`` are
core registers: with the core in reset an access gets SLVERR. Values after
``core_rst_n`` are given as reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5252_4301
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_1000
     - [3:0] ``FILTER_SHIFT`` (0 to 8; more acts as 8), [5:4] ``CW_SHIFT``,
       [11:8] ``DS_SHIFT``, [19:12] ``AVAIL_MARGIN`` (samples).
       ``CW_SHIFT`` and ``DS_SHIFT`` act at once, also on a running read, whose
       codewords and history stores are then undefined until the next READ or
       MERGE. ``AVAIL_MARGIN`` must be less than
       2\ *S* - 3 x ``MARK_WINDOW`` - 32.
   * - 0x008
     - ``SYNC``
     - RW
     - 0x0010_F0A5
     - [15:0] ``SYNC_PATTERN``, [20:16] ``MARK_THRESHOLD`` (0 to 16)
   * - 0x00C
     - ``WINDOW``
     - RW
     - 0x0000_0010
     - [6:0] ``MARK_WINDOW`` (samples)
   * - 0x010
     - ``REF``
     - RW
     - 0x0000_0000
     - for group *g*, [4\ *g* + 2:4\ *g*] ``REF_LANE``\ *g*: reads the lane in
       force; written only with [4\ *g* + 3] = 1, the group's update bit
       (reads 0). See Reference move.
   * - 0x014
     - ``COEF_COMMIT``
     - RW
     - 0
     - [0] commit pending; writing 1 commits, writing 0 withdraws a pending
       commit
   * - 0x018
     - ``STATUS``
     - RO / W1C
     - 0
     - [0] ``read_running`` (RO), [1] ``coef_taken`` (W1C), [2] ``resync`` (W1C),
       [3] ``waiting`` (RO: a read is starting), [4 + *g*] ``ref_moved``\ *g*
       (W1C: group *g*'s reference moved)
   * - 0x01C
     - ``EB_STATUS``
     - W1C
     - 0
     - for group *g*, bit 4\ *g*: overflow, 4\ *g* + 1: underflow, 4\ *g* + 2:
       overrun, 4\ *g* + 3: dropped
   * - 0x020
     - ``RETRY_STATUS``
     - RO / W1C
     - 0
     - [0] ``held`` (RO), [1] ``capture_miss`` (W1C), [2] ``bad_op`` (W1C),
       [31:16] ``last_index`` (RO, *C0* of the last command)
   * - 0x024
     - ``RESYNC_COUNT``
     - RO
     - 0
     - [15:0] read ends caused by faults (saturates)
   * - 0x028
     - ``MISS_COUNT``
     - RO
     - 0
     - [15:0] missed reference marks over all groups (saturates)
   * - 0x02C
     - ``BOUNDARY_WAITS``
     - RO
     - 0
     - [15:0] cycles a codeword start waited for a measurement (saturates)
   * - 0x030 + 4\ *g*
     - ``DROP_COUNT``\ *g*
     - RO
     - 0
     - [15:0] vectors of group *g* not written after an overrun (saturates)
   * - 0x040
     - ``COUNT_CLEAR``
     - W
     - 
     - writing 1 to bit 0 clears every count register
   * - 0x044
     - ``REF_MOVE``
     - RW
     - 0x0000_0004
     - [3:0] ``REF_MISS_LIMIT``: misses in a row that move a reference (0:
       never)
   * - 0x048
     - ``MOVE_COUNT``
     - RO
     - 0
     - [15:0] reference moves over all groups (saturates)
   * - 0x100 + 4\ *t*
     - ``COEF``\ *t*
     - RW
     - 0x0000_0010
     - shadow taps of track *t*: [5:0] *c*\ :sub:`0`, [13:8] *c*\ :sub:`1`,
       [21:16] *c*\ :sub:`2`, [29:24] *c*\ :sub:`3`
   * - 0x200 + 4\ *t*
     - ``OFFSET``\ *t*
     - RO
     - 0
     - [8:0] the tracker's offset of track *t*, updated with each mark of the
       codeword being measured, sign-extended to 32 bits

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ``COEF`` write and a retry command's codeword boundary: the write lands in
  the shadow bank; only a committed bank is taken, and a ``COEF`` write while a
  commit is pending gets SLVERR. A commit and a boundary in the same cycle: the
  commit counts for that boundary if it reached the core in an earlier cycle;
  the host learns which from ``STATUS.coef_taken``.
* A W1C write and the event that sets the same bit in the same cycle: the bit
  stays set.
* A ``COUNT_CLEAR`` and an increment in the same cycle: the count becomes 0.
* A retry command during a read: READ and MERGE end the read at once (words on
  ``det_data`` are still sent); CAPTURE does not touch the read.
* A CAPTURE while a span is held follows the tag rule: a new span that is all
  in the buffer, within the held span or not, is held in its place, and
  otherwise nothing is held.
* An AXI write and read at once: both complete; their order between each
  other is free.
* A register write reaches the core logic exactly once, in the ``core_clk``
  cycle after the ``cfg_clk`` edge that completes it.
* A ``REF`` write changes only the groups whose update bit it sets in an
  enabled byte, so a stale copy of ``REF`` written back whole, or a byte write
  for another group, leaves a moved reference alone. Two host changes of one
  group before either is applied: the later one is applied.
* A host change and a move of the same group: see Reference move. A host change
  of one group in the cycle in which another group moves: each group takes its
  own.
* A ``REF_MOVE`` write during a read takes effect from the next counted codeword
  or period.

Release 1.1
-----------

Release 1.1 differs from the above in these points only:

* There is no reference move, no ``REF_MOVE``, ``MOVE_COUNT`` or
  ``STATUS.ref_moved``, and *W*\ :sub:`g` is always 0. A dead reference head
  leaves a running read on window time-outs, and a read that starts with one
  never starts: the group stays in acquisition and the block resynchronizes
  until the host writes ``REF``.
* ``REF`` has no update bits. A write sets every group's lane in its enabled
  bytes and takes effect at once, without a rebase: the new reference lane's
  offset reads as 0 and the other offsets stay against the old lane.
* History slots hold no reference lane, and a seed is not rebased.
* The interface note of release 1.1 also said in *Faults* that a vector during
  the group's rx reset sets ``EB_STATUS.dropped``\ *g*; its design never did.

Partition rrc_group
-------------------

The partition is placed four times. Its ports other than ``rx_*`` are driven
and sampled by registers of the top, on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and core reset (the pin's own, synchronized inside)
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_valid``
     - in
     - 1, 1, 64, 1
     - as ``rx_*``\ *g* of the top
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``cfg_wr_en``, ``cfg_wr_addr``, ``cfg_wr_data``
     - in
     - 1, 4, 32
     - one-cycle register write: addresses 0 to 7 ``COEF`` shadow of lane 0 to
       7, 8 ``SYNC``, 9 [7:0] ``AVAIL_MARGIN``, 10 W1C of ``stat_flags[3:0]``
       (data [3:0]), 11 data [0] clears ``stat_drops``
   * - ``cfg_rd_addr``, ``cfg_rd_data``
     - in, out
     - 3, 32
     - ``COEF`` shadow of lane ``cfg_rd_addr``, registered
   * - ``rd_flush``
     - in
     - 1
     - end the read: clear read positions, windows, filter history and output
   * - ``rd_run``
     - in
     - 1
     - lock-step enable: every read stage advances
   * - ``rd_en``
     - in
     - 1
     - with ``rd_run``: one read step, every lane outputs its next sample
   * - ``rd_cw_start``
     - in
     - 1
     - with ``rd_en``: the step is a codeword's first, at the pending positions
   * - ``rd_take``
     - in
     - 1
     - with ``rd_cw_start``: the shadow bank becomes active
   * - ``rd_cw_wait``
     - in
     - 1
     - the read is in the last 24 steps of its codeword or held before the
       next codeword start: place and fill the windows for the pending
       positions
   * - ``skew_valid``, ``skew_mask``, ``skew_offset``, ``skew_base``
     - in
     - 1, 8, 72, 16
     - pending offsets of the lanes in the mask (9 bits each, lane *i* at
       [9\ *i*\ +8:9\ *i*]) and pending reference time; the pending start of lane
       *i* is ``skew_base`` + offset + 1
   * - ``avail_ready``
     - out
     - 1
     - the next six steps, or those left in the codeword if fewer, can be
       taken at the current positions
   * - ``avail_cw_ready``
     - out
     - 1
     - a codeword start and the five steps after it can be taken at the pending
       positions
   * - ``avail_windex``
     - out
     - 16
     - write index of the next vector to be written
   * - ``mark_valid``, ``mark_mask``, ``mark_time``
     - out
     - 1, 8, 16
     - the lanes with a mark ending at write index ``mark_time``
   * - ``eq_valid``, ``eq_data``
     - out
     - 1, 64
     - one equalized sample per lane, in read order
   * - ``stat_flags``
     - out
     - 6
     - [0] overflow, [1] underflow, [2] overrun, [3] dropped (sticky), [4]
       running, [5] stopped (not running, or overrun since the last
       ``rd_flush``)
   * - ``stat_drops``
     - out
     - 16
     - vectors not written after an overrun

Every input is registered at the partition's edge, and every output comes
from a register.

``avail_ready`` and ``avail_cw_ready`` also require the samples of the next six
steps and ``AVAIL_MARGIN`` samples beyond them to be written. A track whose
window moves to its next start in the last steps of a codeword keeps the
codeword's last words, and its part of ``avail_ready`` then takes the check
made when it moved, which covered the codeword's last sample and
``AVAIL_MARGIN`` samples beyond it. Its part of ``avail_cw_ready`` also waits
until the word after the start's word has been fetched. ``avail_cw_ready``
falls within two cycles of a ``skew_valid`` and is valid again from the third
cycle after it.

The read pipeline has six stages from the pins to ``eq_data``. A signal at a
pin in cycle *c* is registered at the end of cycle *c*. With ``rd_run`` high at
the pin in cycle *c*, every read stage behind the input registers advances at
the end of cycle *c* + 1; with it low, they all hold. With ``rd_run`` high in
every cycle, the samples of a step at the pins in cycle *c* are on ``eq_data``
in cycle *c* + 6, with ``eq_valid`` high. ``rd_en``, ``rd_cw_start`` and
``rd_take`` are only high with ``rd_run``. ``rd_flush`` acts whatever
``rd_run`` is, and the top sends no step in the cycle of a flush or in the two
cycles after it.
