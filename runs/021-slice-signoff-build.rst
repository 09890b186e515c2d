021 slice: rebuild from a clean checkout, routed setup miss and its ECO
======================================================================

``make signoff`` rebuilt the slice in a build folder of its own from commit
c257d14, with the RTL change that arms the slice checks after three cycles
of reset, the core fixed at the freeze's outline, and electrical repair
25% under the slew limit and 20% under the load limit. Stage times at six
threads, from its step log::

    slice-synth: done in 99 s        cells 23348 (logic 21519, buffers 1814, ties 15), flops 1925
    slice-place: done in 378 s       Placed: worst slack 42.0 ps, ..., worst hold slack 7.8 ps
    slice-cts: done in 281 s         [INFO RSZ-0032] Inserted 247 hold buffers.
    slice-route: done in 824 s       Global route repaired: worst slack 28.7 ps, ..., worst hold slack 8.0 ps
    slice-detail: done in 5657 s     Detailed route: 0 DRC markers

The floorplan reported ``Outline: cells 2573.7 um2, macros 6224.4 um2, core
158.976 x 115.290 um, utilization 48.00%``. The clock tree put the registers
at 307.4 to 346.3 ps at SS and the macros at about 335 ps. Detailed routing
went from 11,237 violations after its first iteration to none.

Routed setup miss
-----------------

The views of the routed slice, each corner in a session of its own, read::

    Views at SS: worst slack -0.4 ps, worst hold slack 22.0 ps, clock insertion 240.2 ps
    Views at TT: worst slack 162.5 ps, worst hold slack 11.5 ps, clock insertion 180.9 ps
    Views at FF: worst slack 208.3 ps, worst hold slack 4.6 ps, clock insertion 147.0 ps

Setup repair at global route had left 28.7 ps, and detailed routing and
extraction took 29 ps of it, as in run 013 (38.7 to 9.1 ps). The 100 slew
misses of run 013 are gone: no slew violation on the extracted slice.

ECO by threshold-voltage swaps
------------------------------

A new stage, ``slice-eco`` (``flow/slice/eco.tcl``), repairs setup on the
routed database by swaps between the kit's L, R and SL flavours, which share
outline and pins, so that the wiring stays. Its first two versions were
wrong and were caught before sign-off:

- The resizer's own swaps removed the wiring of every net that they
  touched. The views then read hold misses of 32.1 ps at FF and 19.9 ps at
  TT, and a count showed ``842 of 26929 nets without wire``. The resizer now
  only chooses the swaps, in a session of its own, and the stage makes them
  with the database's master swap, which keeps the wires. A check that every
  net keeps its wiring stops the stage; it failed as it must on the version
  that let the resizer swap (``842 nets lost their wiring``).
- Each swap crashed the global router unless an incremental global route
  was open (``signal 11`` in ``GlobalRouter::addDirtyNet``), so the choosing
  session opens one and never ends it.

A check that every cell keeps place and outline failed as it must when the
resizer was given ``-sequence "sizeup"`` in a copy of the stage. The final
stage::

    Routed: worst slack -0.5 ps, total negative slack -0.5 ps, worst hold slack 4.6 ps, 0 slew violations
    Swapped: worst slack 40.1 ps, total negative slack 0.0 ps, worst hold slack 4.6 ps, 0 slew violations
    ECO: 331 cells swapped to a faster flavour

and the views of the final database::

    Views at SS: worst slack 40.1 ps, worst hold slack 22.0 ps, clock insertion 240.2 ps
    Views at TT: worst slack 166.9 ps, worst hold slack 11.5 ps, clock insertion 180.9 ps
    Views at FF: worst slack 210.8 ps, worst hold slack 4.6 ps, clock insertion 147.0 ps

with every net wired in ``5_2_route.odb``, ``5_3_eco.odb`` and
``6_final.odb``. The abstract is the same file as before the ECO; the
Liberty views differ.

Own checks on the final views
-----------------------------

``make scan-shift-slice`` on the hand-off netlist of the final database::

    PASS scan shift: 2 chains, 1925 flops on them, 1925 scan flops in the netlist, 256 bits each, 1218 edges

and ``make four-state`` on the RTL::

    PASS four-state: 52482 samples of control outputs from reset to 1975 ns, none unknown

Whole sign-off run
------------------

The first whole run of the ECO'd slice failed only on pending rows under
which nothing failed any more; those rows went, and the run was repeated
with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN depth_slice (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +40.1 ps at SS, hold +4.6 ps at FF, 10,448 timed endpoints,
IR drop 0.36% (2.5 mV), power 25.6 mW (24.0 mW of it the macros'), no DRC
violation in the 41 of 204 windows that the deck drew, and LVS as a trace
of the layout's metal to the cells' pins, since the kit has no LVS deck.
The open check::

    fail registers: 854 of 1926 registers' next states differ from the RTL
    fail macros: 28 of 1060 macro inputs differ from the RTL

Its points list three registers only in the RTL
(``sequencer.stage1_last_pass``, ``sequencer.stage2_last_pass``,
``lanes[0].interpolator.offset_12[0]``). With one pass the two pass flags
are always 1 and synthesis removes them, while the check starts the RTL's
copies from any value; the read block and the write reservation that they
gate then differ, and with them the input queue's shifts and everything
after. (``offset_12[0]`` always equals ``offset_03[0]``, and synthesis
merged the two.) The RTL change that drops the pass flags with one pass
synthesized to 23,346 cells, a netlist other than the routed one, so it
waits for the next rebuild of the slice.
