035 both levels: make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit 41b2726 with an empty build
folder, at the start of the session, while run 034 was being built beside
it. Steps (scripts/signoff_steps.sh)::

    PASS slice-cts 269 s
    PASS slice-views 3080 s
    PASS unit-route 8386 s
    PASS slice-signoff 896 s
    PASS unit-views 795 s
    PASS unit-signoff 4092 s
    PASS handoff 6 s
    PASS scan-shift-slice 14 s
    PASS scan-shift-unit 479 s
    PASS four-state 20 s
    FAIL targets 926 s

It rebuilt run 027's slice and run 033's top: the top's routed database is
the same file as run 030's (equal MD5 sums of ``5_2_route.odb``), and its
sign-off netlist the same as run 033's. Stage figures repeat run 030's
(global route -176.0 ps, 41,466.9 ps total, 287 slew violations; 30,027
violations after detailed route's first iteration).

Verdicts::

    SIGNOFF PASS depth_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN depth_unit (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

with the figures of run 033 (setup -121.5 ps at SS, hold -10.3 ps at FF,
355 slew pins at SS, VDD drop 2.13%), each under its pending row. The
targets step failed on the two own checks that run 033 failed, with the
same figures: top to slice skew -91.2 ps and flat timing (setup -329.3 ps
at SS, hold -10.3 ps at FF); utilization, channels, cell shares, the
read-modify-write loop and the IR split passed.
