042 unit: a taller strip and the clock rule at single width (failed)
====================================================================

Run 041's detailed route left 53,116 violations after its first
iteration, 5,370 of them rectangle-only on M4 and M5, the layers where
the clock nets carry double width (run 034 had 28,814 without the rule).
Its global route also put 615 slew violations on nets that detour at
the strip's centre. Both causes were tried at once in a folder of its own,
from run 041's RTL (a1acb18), stopping at global route:

- the strip 80 um high instead of 72 um (the plan allows 60 to 80 um);
- the clock rule at double spacing and the layers' own width.

=============================  ======================  ======================
figure, global route at SS     run 041                 run 042
=============================  ======================  ======================
placed                         -6.8 ps                 +5.5 ps
tree stage, repaired           -0.6 ps, hold +4.8 ps   +4.6 ps, hold +4.4 ps
route stage, repaired          -7.1 ps                 -72.5 ps
worst setup                    -89.6 ps                -114.4 ps
total negative slack           -3,341.2 ps             -68,240.9 ps
worst hold                     -49.2 ps                -53.9 ps
slew violations                615                     479
congestion spots (report)      119                     119
slice clock pins (late)        543.3 to 560.6 ps       602.8 to 677.5 ps
strip registers (late)         753.2 to 841.9 ps       830.1 to 924.3 ps
=============================  ======================  ======================

The narrower clock wires cost about 100 ps of insertion on the routed
clock (the tree stage's route put the slices' registers at 825.0 to
867.2 ps, where its estimate read 740.1 ps), and the route stage, which
repairs on estimates, then worked against a clock that the route did not
give: the slices' clock pins spread over 75 ps at global route. The
taller strip did not move the congestion: the report lists the same 119
spots, 91 of them between x = 350 and 450 um, and the horizontal wires
across x = 350 um on M2, M4 and M6 are 1,987 against run 041's 2,084.
So the strip's height is not what limits it; the crowding is local to
the spill engine's cells at the centre.

Neither change was kept. The worst paths were slice outputs into the
spill slots and the collector (-114.4 ps) and scan_enable's tree
(-104.0 ps). Detailed route was not run.
