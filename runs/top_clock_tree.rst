Top clock trees
===============

The top's clock stage was brought up on the routed partition's views::

    make cts-rrc_top

The partitions' clock pins leave their nets while the tree builder runs, so
that it serves the top's own sinks alone. The ``core_clk`` H-tree is then
placed by the script: a root buffer above the south-centre pin, one buffer
between partitions 0 and 1 and one between 2 and 3, and one under each
partition's clock pin, all ``sg13g2_buf_16``. The top's own tree hangs from
the root through a tap buffer. Each ``rx_clk`` pin goes back to its port,
0.5 um above it.

Balance
-------

The partition registers are counted as the arrival at the partition pin plus
the mean of the slow view's ``min_clock_tree_path`` and ``max_clock_tree_path``
at the pin's slew (1.14 ns at 55 ps). A first version of the balance loop added
a delay buffer whenever the gap was over 0.04 ns, while one ``sg13g2_buf_4``
moves the arrival by 0.128 ns, so it alternated between the tap and the two
branches for all 24 rounds::

    balance 0: top registers 2.014 ns, partition registers 2.084 ns
    balance 1: top registers 2.168 ns, partition registers 2.079 ns
    balance 2: top registers 2.165 ns, partition registers 2.226 ns
    ...
    balance 23: top registers 3.574 ns, partition registers 3.507 ns

The tolerance is now 0.07 ns, about half a buffer, and the loop also ends
where the gap changes sign. On the current netlist the top's registers land
within the tolerance with no delay buffer, and ``cfg_clk`` takes ten buffers to
reach the ``core_clk`` arrival at the register file.

Figures
-------

Figures of the current RTL, after the repair of the clock stage. Arrivals are
the middle of early and late at the placement estimate, in ns. The partition
registers are the pin arrival plus the view's clock tree paths (0.97 to 1.31 ns
slow, 0.43 to 0.59 ns fast).

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
   * - partition ``core_clk`` pins
     - 0.86 to 0.97
     - 0.49 to 0.56
   * - partition registers, pin plus view
     - about 1.85 to 2.28
     - about 0.93 to 1.15
   * - top ``core_clk`` registers (3,917)
     - 1.82 to 2.08
     - 0.84 to 1.06
   * - top ``cfg_clk`` registers (155)
     - 1.99 to 2.12
     - 0.85 to 0.91

The balance loop found the top's registers at 2.138 ns against 2.132 ns for
the partitions and added no buffer to ``core_clk``. ``cfg_clk`` started at
0.951 ns against 2.134 ns at the register file and took nine buffers. The
spread across the hierarchy is thus about 0.46 ns slow and 0.31 ns fast,
against the budget of 0.7 ns, and the deepest ``core_clk`` sink is near 2.3 ns,
against 5.1 ns. These are estimates from the views. Flat timing of the routed
levels was not run.

Setup after the clock stage is +0.688 ns slow and +2.722 ns fast in func mode,
and hold +0.156 and +0.100 ns. Shift-mode hold misses by 0.550 ns on the rx
bus (see the run record *Top global route*).
