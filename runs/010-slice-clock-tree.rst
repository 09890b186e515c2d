010 slice: first clock tree, macros hung on the tree afterwards
==============================================================

The first clock tree stage (``flow/slice/cts.tcl``) took the four macros'
clock pins off ``gclk`` before ``clock_tree_synthesis`` and, once the tree
was built, gave each macro a BUFx12 beside its pin, driven from the input
net of the nearest leaf buffer of the ungated tree. Setup was then repaired
at SS and hold at FF, both corners loaded in one session, with the clock
wires estimated on M5. It ran on the placed database of the 40 ps placement
(23,926 cells).

The tree builder took the 22 clock gates as the macro sinks of ``gclk`` and
the 73 registers without a gate as a tree of their own, and balanced them
with delay buffers::

    [INFO CTS-0011]  Clock net "gclk" for macros has 22 sinks.
    [INFO CTS-0011]  Clock net "gclk_regs" for registers has 73 sinks.
    [INFO CTS-0033] Balancing latency for clock gclk
    [INFO CTS-0036]  inserted 15 delay buffers
    Macro clock: memory/slots\[1\].memory/macro/clk from a BUFx12_ASAP7_75t_L beside leaf clkbuf_3_3_0_gclk_regs, 141.6 um away
    Clock tree: worst slack 5.2 ps, total negative slack 0.0 ps, worst hold slack -53.7 ps
    [INFO RSZ-0046] Found 2389 endpoints with hold violations.
    Error: cts.tcl, 167 TypeError in method 'time_sta_ui', argument 1 of type 'double'

The stage stopped at its own report line after repair, so no database was
written. The same steps, stopped before repair, gave the arrivals below
(SS, midway between early and late). The registers that sit behind clock
gates (1,852 of 1,925) arrive between 247 and 270 ps, but the ungated ones
come 30 to 50 ps later, because the builder balanced their branch against
the clock gates by its own estimate of the gates' insertion delay. The
nearest ungated leaves lie 24 to 142 um from the macros' clock pins, and
the long wire from the leaves' input nets made the macros later still.
Hold was missed at 923 macro input pins, 575 register data pins and 115
scan inputs, and hold repair took the cell count from 24,330 to 28,184.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS, ps
     - Hung after the tree (this run)
     - Buffer before the tree (run 011)
   * - registers behind clock gates
     - 247 to 270
     - 264 to 290
   * - ungated registers
     - 300 to 316
     - 290 to 317 before the trim
   * - macros
     - 316 to 349
     - 274 to 288
   * - hold violators before repair
     - 1,613
     - 738

Two ways were tried on the same database before the fix. Building the tree
with ``-no_insertion_delay`` left the ungated registers at 137 to 150 ps
against 220 to 290 ps behind the gates, so it was dropped. Moving each
macro's clock pin behind a BUFx12 of its own beside the pin, still on
``gclk``, before the tree is built, let the builder treat that buffer like
a clock gate and balance the macro with the gated registers. The ungated
branch is then brought in by removing its delay buffers one at a time while
it stays more than half a buffer late. Run 011 is the stage with both
changes.
