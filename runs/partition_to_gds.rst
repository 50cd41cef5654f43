Partition from placement to GDS
===============================

The partition was taken from its legal placement through the clock trees,
routing, fill and the GDS merge, then signed off on the layout checks::

    make partition-views
    signoff run signoff/rrc_group.toml --only slack,electrical,clocks,placement,routing,antenna,macros,grid \
        --out build/signoff/rrc_group.layout

Each stage takes seconds at 8 threads (clock trees 5 to 16 s, routing 6 to
12 s, fill and GDS 5 s). Routing converged in six to eight iterations to no
violations, and the global route left no edge short of free tracks. Three runs
decided something.

Port buffers
------------

The first sign-off failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 21 ports meet logic with no buffer or pad between:
            avail_cw_ready, avail_ready, avail_windex[0], avail_windex[1], avail_windex[2] and 16 more

The placement repair buffers only the ports whose nets break a limit. The
clock tree stage now puts a buffer on every switching port before the tree is
built (203 inputs and 166 outputs), and the check passed on the next run.

Reset paths in shift mode
-------------------------

The same run passed shift-mode recovery by 0.011 ns. In shift mode
``scan_mode`` hands ``core_rst_n`` straight to about 3,100 reset pins under the
5.0 ns bound of the constraints. The flow timed only functional mode, where the
reset comes from the synchronizer, so the placement repair had built that net
as a chain of 17 small buffers (4.71 ns)::

    0.0621    0.0621 ^ core_rst_n (in)
    0.2583    0.3204 ^ _17239_/X (sg13g2_mux2_2)
    ...
    0.3632    4.7061 ^ load_slew27519/X (sg13g2_buf_1)
    4.7075   data arrival time
    0.0112   slack (MET)

A second sign-off, whose partition had been rebuilt from newer RTL while the
check ran, failed the same path by 0.398 ns at 36 endpoints. The stages from
the clock tree on now read both constraint files and time func and shift as
two modes at each corner, so that every repair sees the shift paths. The logs
give one timing line for each mode and corner.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with both fixes
   * - sign-off checks passed (of 8)
     - 7
     - 8
   * - setup, func slow (ns)
     - +1.133
     - +1.034
   * - setup, shift slow (ns)
     - +0.011
     - +1.732
   * - hold, func fast (ns)
     - +0.059
     - +0.090
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 593,077
     - 597,954

The verdict of the second run is ``SIGNOFF PARTIAL``, with every selected
check passed. The clock figures of that run, at the slow corner: mean
``core_clk`` arrival 1.40 ns at the registers (0.59 ns fast), mean ``rx_clk``
arrival 1.08 ns, port-register skew at most 0.09 ns and clock-pin slew at most
54 ps at the typical corner.

Current RTL
-----------

The partition was built again from the RTL with ``EQ_TAPS`` = 2 and the clock
gates opened under reset. Its die is 1644.00 by 929.88 um. The flow's stages
took 13 s (clock trees), 12 s (routing) and 6 s (fill and GDS), at most 1.5 GB.
Sign-off of the same set of checks took 117 s and 4.2 GB::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PARTIAL rrc_group (not signed off): 8 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func (ns)
     - +1.060
     - +2.457
     - +2.717
   * - hold, func (ns)
     - +0.231
     - +0.139
     - +0.070
   * - setup, shift (ns)
     - +1.877
     - +3.105
     - +3.779
   * - hold, shift (ns)
     - +0.231
     - +0.139
     - +0.070
   * - mean ``core_clk`` arrival at the registers (ns)
     - 1.436
     - 0.918
     - 0.619
   * - mean ``rx_clk`` arrival at the registers (ns)
     - 1.082
     - 0.691
     - 0.469

Clock skew is 0.197 ns, port-register skew at most 0.071 ns and clock-pin
slew at most 47 ps. The ``core_clk`` tree has its sinks between 1.27 and
1.48 ns (212.7 ps of skew) and the ``rx_clk`` tree between 1.08 and 1.12 ns
(40.1 ps), by the tree builder's slow-corner estimate. The partition has 26,759
placed cells of 554,245 um2, 2,107,346 um of signal wire and no router
violations.

Not checked here: DRC and LVS of the GDS, IR drop and power, which the full
sign-off runs. The three timing views are extracted with the platform's single
set of RC rules, not with the corner RC that sign-off uses.
