011 slice: clock tree with the macros balanced as gated branches
================================================================

The clock tree stage now puts each macro's clock pin behind a BUFx12 of its
own beside the pin before the tree is built, so that the builder balances
the macro like a clock gate's branch (run 010). After the tree, delay
buffers come off the branch of the 73 ungated registers while it is more
than half a buffer late. The SDC is then read again with
``::clock_tree_built`` set, and setup (40 ps margin, SS) and hold (10 ps
margin, FF) are repaired in one session with both corners. From the log::

    [INFO CTS-0011]  Clock net "gclk" for macros has 26 sinks.
    [INFO CTS-0011]  Clock net "gclk_regs" for registers has 73 sinks.
    [INFO CTS-0036]  inserted 26 delay buffers
    Clock tree: ungated registers 27.7 ps late, delaybuf_25_gclk removed
    Clock tree: ungated registers 4.3 ps from the gated ones
    Clock tree: worst slack -7.7 ps, total negative slack -15.8 ps, worst hold slack -29.8 ps
    [INFO RSZ-0051] Resized 336 instances: 28 up, 0 up match, 0 down, 308 VT
    [INFO RSZ-0046] Found 1480 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1864 hold buffers.
    Clock insertion at SS: mean 277.2 ps at the registers
    Clock insertion at FF: mean 154.5 ps at the registers
    Clock arrival at SS, late: registers 283.7 to 318.7 ps, mean 298.1 ps
    Clock arrival at SS, late: 296.3 ps at memory/slots\[0\].memory/macro/clk
    Clock arrival at SS, late: 291.2 ps at memory/slots\[1\].memory/macro/clk
    Clock arrival at SS, late: 306.5 ps at memory/slots\[2\].memory/macro/clk
    Clock arrival at SS, late: 306.2 ps at memory/slots\[3\].memory/macro/clk
    Clock tree repaired: worst slack 36.6 ps, total negative slack 0.0 ps, worst hold slack 9.9 ps

The mean insertion delay, midway between early and late as the port
budgets count it, is 277.2 ps at SS and 154.5 ps at FF with estimated
wires. The top balances its strip registers to it; the figures of the
routed slice come with its timing views (run 013). The registers' late
arrivals at SS spread over 35 ps and the macros sit within 8 ps of their
mean, so the one-cycle write from the read register to the macros' pins is
timed against nearly the same edge at both ends.

The worst setup path after repair is not in the read-modify-write loop but
the clock gate check from the ``quad_valid`` port to the input queue's
clock gate (``queue/_3941_/ENA``): the port budget counts from the mean
register arrival (about 300 ps late at SS) while the gate is clocked at 162
ps, so the path keeps 36.6 ps, 3.4 ps short of the 40 ps kit-update margin.
The next endpoint (a macro write-data pin) has 40.0 ps. Hold repair added
1,864 buffers. Of the 1,789 that the database still holds under their own
names, about 720 end at scan inputs (412 in the input queue), 423 follow
the input ports, whose hold budget is zero from the mean register arrival,
and 421 end at register data pins in the memory block and the input queue,
where register follows register with little logic between.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 009 flow)
     - Clock tree
   * - worst setup slack at SS, ps
     - 40.8 (ideal clock)
     - 36.6
   * - total negative slack, ps
     - 0
     - 0
   * - worst hold slack at FF, ps
     - 9.4 (SS, ideal clock)
     - 9.9
   * - cells, taps included
     - 23,926
     - 26,210
   * - design area (cells and macros)
     - not reported
     - 9,295 um2, 51%

Not checked here: timing with routed parasitics, and the clock-pin slew,
which sign-off measures at TT.
