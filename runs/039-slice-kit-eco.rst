039 slice: the kit update taken by ECO
======================================

The late ASAP7 kit update bans every full and half adder and every SLVT XOR
and XNOR, and raises wire capacitance 10% on M1 to M3 and 6% on M4 to M7.
``make kit-update`` derives it from the installed platform into
``build/kit``: the ban list from the kit's LEFs (14 cells: FAx1 and HAxp5
in the L, R, SL and SRAM flavours, XOR2 and XNOR2 in SLVT at x1, x2 and
xp5), the OpenRCX rules with the coupling and ground capacitance of every
table line on M1 to M7 scaled (2,005 lines; resistance tables and M8 to the
pad layer copied), and the platform's layer RC with ``set_layer_rc``
scaled on M1 to M7. One entry of each layer, as it printed::

    layer  factor  pattern                distance coupling old -> new          ground old -> new
    M1     1.10    Metal 1 OVER 0         0.018    9.49676e-05 -> 0.000104464   1.51331e-05 -> 1.66464e-05
    M2     1.10    Metal 2 OVER 0         0.018    9.61991e-05 -> 0.000105819   8.84607e-06 -> 9.73068e-06
    M3     1.10    Metal 3 OVER 0         0.018    9.68634e-05 -> 0.00010655    1.11794e-05 -> 1.22973e-05
    M4     1.06    Metal 4 OVER 0         0.024    0.000112849 -> 0.00011962    9.87151e-06 -> 1.04638e-05
    M5     1.06    Metal 5 OVER 0         0.024    0.000113306 -> 0.000120104   1.14609e-05 -> 1.21486e-05
    M6     1.06    Metal 6 OVER 0         0.024    0.000143096 -> 0.000151682   1.04115e-05 -> 1.10362e-05
    M7     1.06    Metal 7 OVER 0         0.024    0.000143382 -> 0.000151985   9.96683e-06 -> 1.05648e-05
    M8     1.0     Metal 8 OVER 0         0.04     0.000113955 -> 0.000113955   7.30467e-06 -> 7.30467e-06
    M9     1.0     Metal 9 OVER 0         0.04     0.000113876 -> 0.000113876   8.09639e-06 -> 8.09639e-06
    set_layer_rc M2: capacitance 1.84542E-01 -> 2.02996E-01 fF/um (x1.10)
    set_layer_rc M5: capacitance 1.71593E-01 -> 1.81889E-01 fF/um (x1.06)

The platform's averaged ``set_wire_rc`` figures take 10%. Extracted with
both rule sets, the slice's routed database (``5_2_route.odb`` of this
run's base) carried 52.24 pF of net capacitance on the platform's rules
and 56.32 pF on the updated ones, 7.8% more.

The base was rebuilt from commit 46bc2af and gave run 027's figures at
every stage (routed -17.1 ps, after its ECO +39.1 ps and hold +6.3 ps). Its
synthesis bars FA, HA and SLVT XOR and XNOR, and its repair bars them too,
so the slice holds no banned instance; the top's synthesized netlist holds
186, all SLVT XOR and XNOR.

The ECO stage
-------------

``make slice-kit-eco`` (flow/kit/eco.tcl) reads the base's
``6_final.odb``, times it on both extractions, and then runs rounds: ban
replacement, slew and load repair at the base ECO's 10% margins, setup and
hold repair where they fail, legalization with every unchanged cell locked,
a detailed route of the nets whose pins changed, fill, and a check on the
round's own extraction. Figures at SS (setup) and FF (hold)::

    Base, platform extraction: worst slack 39.1 ps, total negative slack 0.0 ps, worst hold slack 6.3 ps, 0 slew and 0 load violations
    Base, updated extraction: worst slack 17.4 ps, total negative slack 0.0 ps, worst hold slack 6.7 ps, 0 slew and 0 load violations
    Base: 0 banned instances
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
    Round 1: 9 cells added, 0 resized or swapped (0 of them moved), 15 nets routed again, 0 cells' nets freed for pin access
    Round 1 route: 0 DRC markers
    Checked: worst slack 18.1 ps, total negative slack 0.0 ps, worst hold slack 6.7 ps, 0 slew and 0 load violations
    Changed cells: 9 added, 0 removed, 0 resized or swapped, 0 moved, 9 of the base's 25544 (0.04%)

The capacitance took 21.7 ps from the read-modify-write loop, which keeps
18.1 ps (memory/read_data[126] to slots[1]'s wd_in[122]), about half the
40 ps that the base kept for the update. No limit was broken; six nets came
within the 10% slew margin. The stage took 34 minutes at four threads,
most of it in the detailed route of the 15 nets, which went from 389
violations after its first pass to 77, 72, 12, 12 and 0.

A first run kept the base's 10 ps hold margin. It added 30 hold buffers
and routed 57 nets again, to a layout whose hold already held (+6.7 ps);
hold and setup are now repaired only where they fail. That run's check
read setup +18.1 ps and hold +9.9 ps.

Views on the updated rules, one corner a session::

    Views at SS: worst slack 16.7 ps, worst hold slack 25.1 ps, clock insertion 236.2 ps
    Views at TT: worst slack 151.2 ps, worst hold slack 14.4 ps, clock insertion 177.3 ps
    Views at FF: worst slack 213.2 ps, worst hold slack 6.7 ps, clock insertion 143.9 ps

The abstract equals the base's byte for byte, and so does the SDC. The base
views read 20.3, 153.5 and 217.0 ps at the same corners; insertion rose by
2.3 to 3.1 ps.

Sign-off
--------

``signoff run signoff/depth_slice_kit.toml -j 4 --out
build/slice_kit_signoff`` took 29 minutes::

    PASS  frozen       5 of 5 items passed, 232 s
    PASS  slack        36 of 36 items passed, 989 s
    PASS  electrical   13 of 13 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for depth_slice_kit: run once with --record, and commit it
    SIGNOFF FAIL depth_slice_kit (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed: setup +18.1 ps at SS
(memory/read_data[126] to wd_in[122]), hold +6.7 ps at FF, no slew or load
over (worst slew 285 ps at SS against 320 ps), VDD drop 0.34%, 25.6 mW,
frozen ports, pins, pin order, outline and placement, and
``changed_cells_pct`` 0.035% (9 added over 25,540 placed). ``frozen`` read
110 nets rerouted, where the stage destroyed the wires of 15; the router
also moved the wiring of neighbours. The corners check notes that every
corner takes the project's own rules as given.

The ``record`` check has no row for a new configuration until a run with
``--record`` writes one. That run, on the same layout and at four cores
into build/slice_kit_signoff_record, took 26 minutes, gave every figure as
above and wrote 16 rows to runs/signoff.csv::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS depth_slice_kit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Later runs compare against those rows. The top's configuration reads the
slice's verdict from build/slice_kit_signoff, which ``make signoff`` writes
with the rows in place.

Own checks
----------

On sign-off's final netlist and SS parasitics of the ECO::

    CELL SHARES PASS depth_slice: SLVT 833 of 25549 cells, 3.3% (limit 35%); FA, HA, SLVT XOR/XNOR 0 of 25553 instances, 0.00% (limit under 3%); no banned instance of build/kit/banned_cells.txt
    NEGATIVE PASS target-cells-negative (kit ECO): ... BANNED CELLS FAIL: 1 banned instances of 25553 under depth_slice in build/targets/negative/one_banned.v
    PASS one_cycle: 1024 of 1024 paths captured one period (943 ps) after launch
    PASS loop_slack: worst setup slack 18.1 ps at SS, memory/read_data[126]$_DFFE_PP_/QN to memory/slots[1].memory/macro/wd_in[122]
    slice-kit-goal-negative: ... fail changed_cells_pct: 58.904 (at most 15)   (every RVT cell of the ECO's database in LVT)

``make kit-ban-test`` replaced one full adder, one full adder with its
carry unused, one half adder and two SLVT gates in tests/cases/kit_ban, and
Yosys proved the result equal (SAT, no model found); with the half adder's
NAND2 swapped for an AND2 the proof failed. ``make kit-ban-dry-run-unit``
replaced the 186 SLVT XOR and XNOR of the top's synthesized netlist by
LVT, and no banned instance was left.

| | Base, platform rules | Base, updated rules | After the ECO (updated rules) |
|---|---|---|---|
| Banned instances | 0 | 0 | 0 |
| Changed instances | | | 9 of 25,540 (0.035%) |
| Setup at SS (flow) | +39.1 ps | +17.4 ps | +18.1 ps |
| Hold at FF (flow) | +6.3 ps | +6.7 ps | +6.7 ps |
| Slew violations (flow) | 0 | 0 (6 nets within 10%) | 0 |
| Sign-off setup, hold | +39.1 ps, +6.3 ps (run 027) | | +18.1 ps, +6.7 ps |

Not run or open
---------------

The top's ECO (``make unit-kit-eco``) has not run: its routed database did
not exist in this session. Its unit-only parts (reading the top with the
slices as CORE for the incremental route, its views, its GDS with the
slice's ECO GDS, and ``signoff/depth_unit_kit.toml``) are untested. The
full and half adder replacement has run only on the netlist of
tests/cases/kit_ban, never in a routed database, since neither level holds
one. No ``make signoff`` ran with the new steps.

Repeated
--------

``make slice-kit-eco`` ran again at 0a54fbc on the same base database
(the slice's files unchanged since 46bc2af), beside run 041's detailed
route, and gave the same figures::

    Round 1: 9 cells added, 0 resized or swapped (0 of them moved), 15 nets routed again, 0 cells' nets freed for pin access
    Round 1 route: 0 DRC markers
    Checked: worst slack 18.1 ps, total negative slack 0.0 ps, worst hold slack 6.7 ps, 0 slew and 0 load violations

The stage took 71 minutes at four threads, under a lower priority than
the route beside it. Its sign-off was not run again.
