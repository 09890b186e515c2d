031 unit: threshold-voltage swaps on run 030's routed database
==============================================================

The new stage ``unit-eco`` (flow/unit/eco.tcl, settings in
flow/unit/eco_settings.tcl) ran on run 030's routed database in its build
folder, judged on the slice's final views (run 027) and on its own
extraction of that database. Fill, GDS and hand-off views followed, then a
whole sign-off run.

The resizer's own swap move crashes on the top. A first try of the stage
on the routed database, ``repair_timing -setup -sequence vt_swap`` under
the router's incremental mode, stopped with signal 11 in
``RepairSetup::setupMoveSequence``, also with the slices and the cache set
dont_touch. So the stage chooses the swaps itself: each failing endpoint's
worst path at SS (3,000 endpoints at most a round), every cell on its data
part that is no flop, clock gate, latch, tie, tap or fill and drives no
clock net, one flavour faster (R to L to SL; SLVT XOR and XNOR barred),
where the cell's output keeps 8 ps of hold slack at FF. Hold rounds do the
reverse at FF (SL to L to R, flops allowed) where 40 ps of setup slack stays
at SS.

After ``swapMaster`` a session's own slack figures went stale: an
exploratory script that swapped and timed in one session read a worst slack
of -1,023.8 ps and a total of -504,738.8 ps after its first round, where a
fresh session read -121.5 ps from the database that it wrote, and a later
path query in that session stopped on an assertion in OpenSTA
(``Path::prevArc``). Each round therefore runs in a
session of its own, and every round checks that no cell moved, changed
outline, came or went, and that no net lost its wiring
(``make unit-eco-negative`` shows both checks stop a round with one cell
moved or one net's wiring torn out).

::

    Before setup round 1: worst slack -256.8 ps, total negative slack -137187.7 ps, worst hold slack -13.0 ps, 456 slew and 1 load violations
    ECO setup round 1: 2122 cells swapped
    Before setup round 2: worst slack -125.8 ps, total negative slack -3260.7 ps, worst hold slack -13.0 ps, 376 slew and 1 load violations
    ECO setup round 2: 77 cells swapped
    Before setup round 3: worst slack -121.5 ps, total negative slack -1242.8 ps, ...
    ECO setup round 3: 5 cells swapped
    ECO setup round 4: 0 cells swapped
    ECO hold round 1: 20 cells swapped
    ECO hold round 2: 2 cells swapped
    ECO hold round 3: 0 cells swapped
    ECO: 2204 cells swapped faster for setup, 22 slower for hold, in 7 sessions
    Swapped: worst slack -121.5 ps, total negative slack -1243.0 ps, worst hold slack -12.2 ps, 376 slew and 1 load violations

The flow's figures read both corners in one session. The worst setup path
left is ``spill/load/load_slot[1]`` into ``slice_4/load_slot[1]``: four
BUFx3 and BUFx2 on a long wire, which a swap cannot make stronger. The
hold rounds found few cells to slow; the cause was not looked into.

Buffer repair
-------------

The stage was first written to go on after the swaps: ``repair_design``
(10% margins), ``repair_timing -setup`` by sizing and buffering without
swaps, and ``repair_timing -hold``, under the router's incremental mode
with the slices marked CORE, then a detailed placement with every
unchanged cell locked, the wires of every net whose pins changed torn out,
and a detailed route. Run on run 030's database, the incremental route
began and ended without the GRT-0229 that earlier repairs met, and the
resizer reported::

    Slew repair: worst slack -121.5 ps, total negative slack -1191.0 ps, worst hold slack -12.2 ps, 70 slew and 0 load violations
    Setup repair: worst slack -43.1 ps, total negative slack -69.4 ps, worst hold slack -12.2 ps, 70 slew and 0 load violations
    Hold repair: worst slack -43.1 ps, total negative slack -69.4 ps, worst hold slack 5.0 ps, 70 slew and 0 load violations
    Repair: 337 buffers added, 72 cells resized, 809 nets routed again

These are the resizer's figures, with EST-0027 (no estimated parasitics)
for the changed nets, so they are not extracted figures. The detailed
route, at six threads, took 32.7 minutes for its first iteration (7,758
violations) and 32.2 for its second (1,047), and stopped in its third::

    [ERROR DRT-1231] Pin port/access_write_data\[13\]$_DFFE_PP_/SI does not have access point

That pin's net was not among those that the repair changed. The buffer
repair is therefore off in this run (``eco_buffer_repair 0``), and the
swapped database is the stage's result: its wires are run 030's, and so are
its parasitics.

Fill, GDS and views
-------------------

``make unit-views`` filled the swapped database and wrote its views; each
corner's view session reports the flow's own figures with one corner
loaded::

    Views at SS: worst slack -121.5 ps, worst hold slack -8.1 ps
    Views at TT: worst slack 58.4 ps, worst hold slack -8.8 ps
    Views at FF: worst slack 130.0 ps, worst hold slack -12.2 ps

Sign-off
--------

``signoff run signoff/depth_unit.toml --record`` at twelve cores, with the
pending rows of commit c979591 (run 030's figures), took 57 minutes::

    SIGNOFF OPEN depth_unit (not signed off): 26 passed; open: ir, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -0.12147 ns, spill/load/load_slot[1]$_DFFE_PP_/QN to slice_4/load_slot[1];
      49 of 21659 endpoints miss, by 1.243 ns in all
    fail hold/func/FF: -0.012201 ns, distributor/slice_depth_dx[5]$_DFFE_PP_/QN to
      registers/access_read_data[29]$_SDFFCE_PN0P_/SI; 43 of 21550 endpoints miss
      (TT -8.75 ps, 8 endpoints; SS -8.1 ps, 4 endpoints; the same in shift)
    fail slew/func/SS: 355 pins over; worst wire21284/A 0.4891 ns (at most 0.32)   (TT 158, FF 169)
    fail capacitance/func/SS: 1 pins over; worst hold30151/Y 24.16 fF (at most 23.04)
    fail drop/VDD: 2.1293 % (at most 2), 14.9 mV at spill/translate/cache/macro (488.995, 39.024)

Setup passes at TT and FF (run 030: -2.6 ps at TT). ``clocks`` passes with
a port skew of 36.0 ps against 47.2 ps and 43.5 ps of clock pin slew;
``drc`` passes in the 456 windows that it drew; ``routing``, ``lvs``,
``parasitics``, ``power`` (220.4 mW), ``gatesim``, ``equiv`` and ``rtl``
pass. The run recorded its figures in runs/signoff.csv.

Own checks
----------

On the final databases of run 027 (slice) and run 031 (top), and this
run's sign-off netlists and parasitics:

    CELL SHARES PASS depth_unit: SLVT 7396 of 51559 cells, 14.3% (limit 35%); FA, HA, SLVT XOR/XNOR 186 of 51568 instances, 0.36%
    TOP CHANNELS PASS: 9.94 9.94 9.94 11.61 um (at most 12)
    IR DROP SPLIT PASS: VDD 0.344% + 2.129% = 2.474%, VSS 0.357% + 1.953% = 2.310% (slice + top, under 3% per rail)
    FAIL top to slice skew func SS: -91.2 ps (at most 30) over 5792 slice pins
    FAIL flat setup func SS: -329.3 ps, spill/load/load_data[16]$_DFFE_PP_/QN to slice_4/memory/load_request_data[16]$_DFFE_PP_/D
    FAIL flat hold func FF: -12.2 ps (and in shift), distributor/slice_depth_dx[5]$_DFFE_PP_/QN to registers/access_read_data[29]$_SDFFCE_PN0P_/SI
    PASS flat setup shift SS: 4132.2 ps
    PASS scan shift: 24 chains, 24457 flops on them, 24457 scan flops in the netlist, 256 bits each, 1546 edges
    PASS scan exit: reset after the shift, then 24 quads and both tiles' spill, 15514 samples of control outputs, none unknown
    PASS four-state: 52482 samples of control outputs from reset to 1975 ns, none unknown

Every flat run found parasitics on every loaded net (run 029: 317 without).
The flat setup miss into slice_4 is more than twice what the slice's timing
view gives at its pins (-121.5 ps); the cause was not looked into.

``make unit-eco-negative``::

    PASS unit-eco-negative moved: Error: eco.tcl, 235 the swaps moved, resized, added or removed cells; they may only change flavours
    PASS unit-eco-negative unwired: Error: eco.tcl, 238 1 nets without wiring after the swaps, 0 before
