First synthesis
===============

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, 8 threads, registers kept by name and the top's four
partitions as black boxes::

    make synth

Cells are counted as the sign-off size check counts them, and the figures below
equal its ``logic_cells``: buffers, ties, SRAMs and hardened blocks are left
out. Slack is the synthesis estimate of the layout, with wires, clock tree and
port buffers.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - registers
     - area (um2, SRAMs included)
     - estimated slack (ns)
   * - ``rrc_group`` (``EQ_TAPS`` = 3)
     - 22,364
     - 21,520
     - 5,523
     - 734,851
     - +0.03
   * - ``rrc_top``
     - 23,431
     - 22,801
     - 4,061
     - 1,084,248
     - +0.04

The block then has 4 x 21,520 + 22,801 = 108,881 logic cells. Both levels are
above the plan (18,000 and 13,000) and inside the locked sizes (36,000 and
26,000, with 1.5 times that allowed at synthesis).

Equalizer taps
--------------

``EQ_TAPS`` was then tried on scratch runs of the partition, with the override
passed as a parameter of ``rrc_group`` and the RTL unchanged::

    make BUILD=build/flow1/taps2 SYNTH_PARAMETERS=EQ_TAPS=2 build/flow1/taps2/rrc_group/synth/counts.txt

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - partition logic cells
     - 4 x partition + top
     - from 85,000
   * - 2
     - 19,211
     - 99,645
     - +14,645
   * - 3
     - 21,520
     - 108,881
     - +23,881
   * - 4
     - 23,909
     - 118,437
     - +33,437

Each tap costs about 2,350 cells per partition. No setting reaches 85,000, and
two taps come nearest, so the RTL's default is now ``EQ_TAPS`` = 2. Of the
partition's 5,523 registers, 2,355 are in the deskew buffer and 1,141 in the
transpose. Of the top's 4,061, 1,616 are in the merge slices and 1,377 in the
skew tracker. The netlist is flat, so the logic between registers is not
counted by unit.

The counts follow the RTL of this run, which was still changing, so they are
to be taken again at RTL freeze.
