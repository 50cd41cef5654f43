Restart after a long rx reset
=============================

The testbench run ``long_reset`` failed on the RTL frozen at commit 057885f
(last tried at commit 58e4c63, seed 1, in both simulators): after an rx reset
of group 1 of about four codewords, asserted just after a reference mark, the
read did not restart within 6,000 cycles of the release and the bench's
watchdog ended the run. The interface's section *Faults* requires the read to
restart without a command, so the RTL is changed after the freeze. This record
gives the cause, the change and the runs that judge it.

Cause
-----

A trace of the failing run (deskew and read-control signals, four-state
simulator, seed 1) shows the sequence:

.. list-table::
   :header-rows: 1

   * - core cycle
     - event
   * - 3932
     - ``rx_rst_n`` of group 1 falls
   * - 3937 to 3940
     - read control takes the fault and enters HALT, and the flush clears the
       deskew windows of groups 0, 2 and 3
   * - 3941 to 3963
     - the skew tracker still sends the lane transfers of the codeword in
       progress, and the partitions place their windows again
   * - 4745 to 4748
     - the write heads of groups 0, 2 and 3 reach 512 samples past those
       windows, the windows refuse the writes and the three groups flag
       overrun
   * - 7147 to 7156
     - group 1 is released and runs again
   * - after 7157
     - three groups stay stopped, since an overrun is cleared only by a flush
       or a write restart, and neither comes while the read is halted. The
       restart needs every group running, so it never comes.

Change
------

While read control is in HALT, no skew group sends a transfer to its
partition. The groups go on tracking (filters, commits, history and the
``OFFSET`` registers) as before, and only the transfer strobe is held low.
After the flush no window is live, so nothing refuses a write. The restart
finds the reference mark again and sends all eight lanes of every group with
the new base. Outside HALT the design behaves as before, and a command that
ends the HALT is unchanged.

The change is in the top alone: one decode of the read-control state and one
gate on each group's transfer strobe, with no register added. The partition's
RTL, netlist and layout do not change, but its bench and mutant runs read the
top's RTL and are run again.

``long_reset`` joins the sign-off list, paired with ``reset_sweep`` to stay
within the twelve runs that the sign-off command allows.

Runs
----

``make bench`` on the changed RTL (four-state simulator, seed 1): all twelve
runs and the speed run pass. ``long_reset`` ends with ``RESYNC_COUNT`` 1, one
restart and a largest ``det_index`` step of 1, in 18,573 cycles for the pair
with ``reset_sweep``. In the two-state simulator the changed RTL passed
``long_reset`` and the other eleven runs with seed 1, and ``long_reset``,
``rate_overrun``, ``stall_overrun``, ``resets,row_restart`` and
``reset_sweep`` with seeds 2 to 9 (40 of 40). On the frozen RTL ``long_reset``
failed with seeds 1 to 9 and the other four passed.

Mutant 21
---------

The first sign-off run of the partition with the change, in a clean
``make signoff`` of commit 6d3bf31, failed on mutants: 25 of 30 caught against
the bar of 85%. The new survivor was mutant 21, in which lane 1 of group 0's
deskew adds the inverse of its landing strobe to its fill count. It had been
caught by ``stall_overrun`` only, through the windows placed while the read was
halted, which the change no longer places. The fill count matters only when a
lane is alone at its deskew limit, since any other lane reaching the limit
first overruns the whole group before a wrong word leaves. The directed run
``lead_sweep`` (testbench README) makes lane 1 of group 0 lead every other
track and stalls the read twelve times past that lane's limit. On a hand copy
of the mutant it fails with 153 wrong words (two-state) and 175 (four-state)
in its pairing with ``stall_overrun``, and it passes on the RTL.

Sign-off of the change
----------------------

The change is part of release 1.1. Its clean ``make signoff`` and release
runs, with the verdicts of both levels, are in the run record *Release 1.1*.
