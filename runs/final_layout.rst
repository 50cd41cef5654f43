Last layout of the session
==========================

Both levels were rebuilt from the RTL of commit 13f405f (the read-side
fixes, ``EQ_TAPS`` = 2, six partition status bits, the renamed scan tie net)
and judged by the sign-off command on its layout and timing checks::

    make layout-rrc_top
    signoff run signoff/rrc_group.toml -j 4 --only slack,electrical,clocks,placement,routing,antenna,macros,grid,structure,size \
        --out build/signoff/rrc_group.layout
    signoff run signoff/rrc_top.toml -j 4 --only slack,electrical,clocks,placement,routing,antenna,macros,grid,structure,size \
        --out build/signoff/rrc_top.layout

Partition
---------

Every selected check passed, the structure check too, which had failed on the
earlier layout with two drivers on ``scan_out[0]`` (the stitch left the port's
name on a tie net that still fed tied SRAM inputs)::

    PASS  structure    7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: synth_cells=19995 ... setup_slack_ns=1.0432 hold_slack_ns=0.071157
    SIGNOFF PARTIAL rrc_group (not signed off): 10 passed

Top
---

::

    ERROR structure    error run: yosys exited with 1: ... Cannot add cell `\\cfg_clk_delay11'
                       because a signal with the same name was already created
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 15 pins over; worst load_slew35995/X 347.2 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.55671 ns, u_read_control.read_start to
                       u_skew_tracker.g_group[2].u_group.u_high_gate.u_cell/GATE; 11 of 9451 endpoints miss
    FAIL  macros       liberty/rrc_group: only rrc_group.typ.lib has stat_flags[6], stat_flags[7]
    SIGNOFF FAIL rrc_top (not signed off): 6 passed; failed: structure, macros, slack, electrical

Causes, as far as read:

* structure: the clock-tree script gives its delay buffers the names of the
  nets they drive, so the written netlist has an instance and a net of one
  name, which a Verilog reader refuses.
* macros: the partition's typical-corner view was not written again after the
  status port shrank; the slow and fast views were.
* slack: ``read_start`` fans out from read control to the four groups' seed
  clock gates in the tracker, across the centre of the band. The earlier run
  of the same netlist met this path by 0.15 ns; repair placed it differently.
  A register copy per group, or a pipeline stage on the seed load, is the fix.
* electrical: 15 repair buffers drive long nets in the band above their
  capacitance limit at the slow corner.

The flow's own figure for the top after routing was -0.644 ns setup at the
slow corner, against sign-off's -0.557 ns: within 0.09 ns, now that the flow
scales capacitance as sign-off's extraction does.

Not run on this layout: DRC, LVS, power and IR of the top, and the full
sign-off of either level. An earlier full run of the partition, on the RTL
before the read-side fixes, passed LVS, crossings, parasitics, corners, slack
and electrical, and failed the bench-based checks on the faults since fixed.
