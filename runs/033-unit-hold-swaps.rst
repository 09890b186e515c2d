033 unit: the ECO's hold rounds may slow the launching flop
==========================================================

Run 031's hold rounds slowed 22 cells. A listing of the 42 failing hold
endpoints at FF on its final database showed why: most are a scan flop's
QN wired straight into the next flop's SI, with no cell between, and the
stage's path walk began after the startpoint, so it never saw the
launching flop. Commit 7668a2b lets the walk take the startpoint's own cell
when the startpoint is an output. The stage then ran again on run 030's
routed database, in a build folder of its own (a copy of run 031's, so
that only the ECO and the stages after it ran)::

    ECO setup round 1: 2122 cells swapped      (rounds 2 to 4: 77, 5, 0, as in run 031)
    Before hold round 1: worst slack -121.5 ps, total negative slack -1243.0 ps, worst hold slack -13.0 ps, 376 slew and 1 load violations
    ECO hold round 1: 56 cells swapped
    Before hold round 2: worst slack -121.5 ps, total negative slack -1243.0 ps, worst hold slack -10.3 ps, 376 slew and 1 load violations
    ECO hold round 2: 1 cells swapped
    ECO hold round 3: 0 cells swapped
    ECO: 2204 cells swapped faster for setup, 57 slower for hold, in 7 sessions

    Views at SS: worst slack -121.5 ps, worst hold slack -3.6 ps
    Views at TT: worst slack 58.4 ps, worst hold slack -6.5 ps
    Views at FF: worst slack 130.0 ps, worst hold slack -10.3 ps

A flop keeps its flavour where its output has less than the 40 ps setup
guard at SS; the worst endpoint left, distributor/named_next_from_memory/SI,
starts at a flop whose QN had 18 ps of setup slack in run 031.

Sign-off
--------

``signoff run signoff/depth_unit.toml --record`` at ten cores, with the
pending rows of run 031, took 58 minutes::

    SIGNOFF OPEN depth_unit (not signed off): 26 passed; open: ir, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

    fail setup/func/SS: -0.12147 ns, spill/load/load_slot[1]$_DFFE_PP_/QN to slice_4/load_slot[1]; 49 of 21659 endpoints miss
    fail hold/func/FF: -0.010317 ns, distributor/slice_depth_dy[4]$_DFFE_PP_/QN to
      distributor/named_next_from_memory$_DFFE_PP_/SI; 16 of 21550 endpoints miss
      (TT -6.5 ps, 5 endpoints; SS -3.6 ps, 2 endpoints; the same in shift)
    fail slew/func/SS: 355 pins over; worst wire21284/A 0.4891 ns (at most 0.32)   (TT 158, FF 169)
    fail capacitance/func/SS: 1 pins over; worst hold30151/Y 24.16 fF (at most 23.04)
    fail drop/VDD: 2.1293 % (at most 2), 14.9 mV at spill/translate/cache/macro (488.995, 39.024)

Against run 031 only hold changed (-12.2 ps on 43 endpoints at FF). Every
other check passed as in run 031; ``clocks`` read the same port skew
(36.0 ps) and clock pin slew (43.5 ps).

Own checks on this run's sign-off netlists and parasitics::

    CELL SHARES PASS depth_unit: SLVT 7396 of 51559 cells, 14.3% (limit 35%); FA, HA, SLVT XOR/XNOR 186 of 51568 instances, 0.36%
    TOP CHANNELS PASS: 9.94 9.94 9.94 11.61 um (at most 12)
    IR DROP SPLIT PASS: VDD 0.344% + 2.129% = 2.474%, VSS 0.357% + 1.953% = 2.310% (slice + top, under 3% per rail)
    FAIL top to slice skew func SS: -91.2 ps (at most 30) over 5792 slice pins
    FAIL flat setup func SS: -329.3 ps, spill/load/load_data[16]$_DFFE_PP_/QN to slice_4/memory/load_request_data[16]$_DFFE_PP_/D
    FAIL flat hold func FF: -10.3 ps (and in shift), distributor/slice_depth_dy[4]$_DFFE_PP_/QN to distributor/named_next_from_memory$_DFFE_PP_/SI
    PASS flat setup shift SS: 4132.2 ps
    PASS scan shift: 24 chains, 24457 flops on them, 24457 scan flops in the netlist, 256 bits each, 1546 edges
    PASS scan exit: reset after the shift, then 24 quads and both tiles' spill, 15514 samples of control outputs, none unknown
