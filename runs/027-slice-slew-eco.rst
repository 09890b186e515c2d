027 slice: rebuild with the slew repair in its ECO
=================================================

The slice was built again from a clean build folder at commit c5b159e (the
RTL of b628bca), on a new machine, after the build of run 026 was lost with
the old one. Every stage up to the ECO gave the same figures as run 026.
Stage times at six threads, beside the top's stages::

    slice-synth: done in 63 s        Outline: cells 2573.3 um2, ..., utilization 48.00%
    slice-place: done in 205 s       Placed: worst slack 40.1 ps, ..., worst hold slack 9.3 ps
    slice-cts: done in 106 s         Clock tree repaired: worst slack 40.0 ps, ..., worst hold slack 10.0 ps
    slice-route: done in 328 s       Global route repaired: worst slack 38.3 ps, ..., worst hold slack 10.0 ps
    slice-detail: done in 2690 s     Detailed route: 0 DRC markers
    slice-eco: done in 1553 s

Detailed routing went from 11,012 violations after its first iteration to
none after its eighth.

Slew repair in the ECO
----------------------

Run 026 left this layout with 14 slew violations after routing and 23 after
the swaps, all on one net: a placement buffer (BUFx10) drove 121 loads,
and routed wire took its slew to 355 ps against the 320 ps limit. A faster
flavour of the driver alone still left 15. The ECO stage now repairs slew
and load after its swaps: ``repair_design`` with 10% margins, with every
unchanged cell locked around legalization, the wires of the nets whose pins
changed removed, an incremental global route and a detailed route. It then
extracts the result and stops on any DRC marker, unrouted net, slew or load
violation, or negative setup or hold::

    Routed: worst slack -17.1 ps, total negative slack -41.5 ps, worst hold slack 6.7 ps, 14 slew violations
    Swapped: worst slack 40.1 ps, total negative slack 0.0 ps, worst hold slack 6.7 ps, 23 slew violations
    ECO: 393 cells swapped to a faster flavour
    Slew repair: 3 buffers added, 0 cells resized, 6 nets routed again
    Slew repair, extracted: worst slack 39.1 ps, total negative slack 0.0 ps, worst hold slack 6.3 ps, 0 slew violations

The three new buffers sat under existing wires of other nets, so the
ECO's detailed route started from 282 violations and took four iterations
(282, 159, 155, 0), 15 minutes in all.

| | Run 026 | This run |
|---|---|---|
| Setup at SS after the ECO | +40.1 ps | +39.1 ps |
| Hold after the ECO (flow, SS and FF) | +6.7 ps | +6.3 ps |
| Slew violations after the ECO (flow) | 23 | 0 |

The views, each corner in a session of its own::

    Views at SS: worst slack 40.0 ps, worst hold slack 24.2 ps, clock insertion 233.1 ps
    Views at TT: worst slack 188.3 ps, worst hold slack 13.7 ps, clock insertion 175.0 ps
    Views at FF: worst slack 239.5 ps, worst hold slack 6.3 ps, clock insertion 142.1 ps

The new checks on bad inputs
----------------------------

``make slice-eco-negative`` runs six copies of the stage on this routed
database, each with the slew limit tightened to 150 ps so that the repair
runs, and one fault. Each stopped with its check's message::

    PASS eco-negative moved: ... the slew repair moved lanes\[0\].interpolator/_277_
    PASS eco-negative unrouted: ... the slice has unrouted nets after the slew repair
    PASS eco-negative markers: ... the slew repair's route left 1 DRC markers
    PASS eco-negative slew: ... slew or load limits still missed after the repair
    PASS eco-negative hold: ... the slew repair broke hold: -185.3 ps
    PASS eco-negative setup: ... the slew repair broke setup: -531.6 ps

The faults are an ``optimize_mirroring`` after legalization with nothing
locked, no detailed route, a route report with one marker, no repair, and
200 ps of hold or 600 ps of setup uncertainty before the final checks. Its
first run copied only the stage's Tcl files and stopped at ``read_sdc`` in
every case, which the script reported as six failures.

Whole sign-off run
------------------

``signoff run signoff/depth_slice.toml`` at six cores, with ``--record``,
took 22 minutes beside the top's detailed route::

    PASS  slack        36 of 36 items passed, 815 s
    PASS  electrical   13 of 13 items passed, 813 s
    PASS  gatesim      22 of 22 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  ir           2 of 2 items passed, 1345 s
    SIGNOFF PASS depth_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv``: setup +39.1 ps at SS, hold
+6.3 ps, 25.6 mW, IR drop 0.36%, 269,348 um of wire. ``record`` was not
applicable, since the run wrote the figures rather than comparing them.
The DRC deck ran on 41 of the die's 204 windows, and 15,232 markers in 14
rules that stock blocks break too were not judged.
