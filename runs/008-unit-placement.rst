008 unit: flush columns registered below the columns
=====================================================

Run 007 missed setup at SS by up to 50.7 ps, and every failing path ended in
the write data of the W FIFO. The flush select left the spill engine, crossed
the strip to the 256 multiplexers below its column and the selected word came
back to the FIFO in the same ``gclk`` cycle, about 800 um of wire::

    spill/flush/stage_slice[0][11] (select, x 400 um)
      -> flush_select_0 (256 multiplexers under column 0, x 85 um)
      -> spill/flush -> spill/data_fifo/entries[4][199]/D   -50.7 ps

Fix
---

Each column combiner now registers a copy of the select and the selected
word, so every path between the spill engine and the columns runs one way
in a cycle. The spill engine raises ``flush_far_row`` two cycles after a far
slice's ``flush_valid`` instead of three, and takes the word from
``flush_column_data`` four cycles after ``flush_valid`` instead of three.
The slice port and its timing are unchanged (``flush_data`` three cycles
after ``flush_valid``), and so are the port lists of ``depth_unit``,
``spill_engine`` and ``depth_slice``.

The extra stage alone slowed the flush. A W entry is taken when its read is
issued and given back when the read pointer of the crossing reaches
``gclk`` again, and with the column registers that round trip became longer
than eight entries cover at one beat per ``fclk`` cycle. The W stream then
starved now and then, and the workload's spill figure rose from 750 to 768
cycles. The reads therefore count one more place than the crossing has. A
word that finds the crossing full waits in its column register, which holds
it because no read is issued while it waits and the slice keeps
``flush_data`` until its next read. This costs one flip-flop. A first
version held the word in a 256-bit register of its own. With the W data
taken from the column register in place of that register, all ten bench runs
still passed, so the register was dropped.

Before and after (bench at 0.943 ns, placement at SS with ideal clocks):

.. list-table::
   :header-rows: 1

   * - RTL
     - spill_cycles
     - Placed WNS
     - TNS
     - Hold
   * - run 007
     - 750
     - -50.7 ps
     - -14,801.5 ps
     - 23.8 ps
   * - column registers
     - 768
     - +45.4 ps
     - 0
     - 23.2 ps
   * - column registers, one word held in its own register
     - 752
     - +42.6 ps
     - 0
     - 23.2 ps
   * - column registers, one word held in the column register
     - 752
     - +16.3 ps
     - 0
     - 23.7 ps

Every bench run passes (workload, directed, tiles, passes, translation, the
three reset runs and random with seeds 1 and 2). The workload gives 1.0000
quads per cycle, a spill of 752 cycles and a quad latency of 9 cycles.

Result
------

::

    Global placement: worst slack -94.9 ps, total negative slack -126763.4 ps
    Placed: worst slack 16.3 ps, total negative slack 0.0 ps, worst hold slack 23.7 ps

The worst setup path is now ``distributor/start_granted`` to the
``quad_ready`` output (16.3 ps), followed by the read pointer of the R
crossing into the load counter (57.1 ps). The flush paths of the placed top
have these worst slacks at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - select register to the copies below the columns
     - 627.0 ps
   * - copies and slices to the 1,024 column registers
     - 222.7 ps
   * - column registers to the W FIFO
     - 294.8 ps

The placed netlist holds 39,964 cells (7,381 buffers, 9,057 flip-flops), with
13,939 taps; 15.0% of the cells are SLVT and 0.48% of the instances are FA,
HA or SLVT XOR and XNOR.

Not checked
-----------

The floorplan and scan check, the congestion route and every figure after
placement were not run again. Whether a bench run holds a word while the
crossing is full was not measured, and the hold has not been seen to fail on
a broken version.
