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

Arrivals are the middle of early and late at the placement estimate, in ns.

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
   * - partition ``core_clk`` pins
     - 0.84 to 0.95
     - 0.48 to 0.55
   * - partition registers, pin plus view
     - 2.09 (mean)
     - not taken
   * - top ``core_clk`` registers (3,917)
     - 1.82 to 2.06
     - 0.86 to 1.00
   * - top ``cfg_clk`` registers (155)
     - 1.95 to 2.05
     - 0.83 to 0.88

Setup after the repair is +0.315 ns slow and +2.389 ns fast, and hold +0.215
and +0.100 ns. Skew across the hierarchy is not measured here, since flat
timing needs the routed top.
