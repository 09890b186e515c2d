024 unit: the top in the sign-off build, to its detailed route
==============================================================

``make signoff`` took the top through its stages in the build folder of
run 021, at commit bf7920c, on the views of run 021's routed slice before
the slice's ECO (the ECO came later; see below). Stage times at six
threads::

    unit-synth: done in 99 s
    unit-floorplan: done in 29 s
    unit-global: done in 111 s
    unit-place: done in 319 s      Placed: worst slack 29.2 ps, ..., worst hold slack 23.2 ps
    unit-cts: done in 407 s        Clock tree repaired: worst slack 2.4 ps, ..., worst hold slack 4.6 ps
    unit-route: done in 1235 s     Global route: worst slack -148.3 ps, total negative slack -28892.3 ps, worst hold slack -27.5 ps

The tree inserted 4,507 hold buffers and put the strip's registers at
705.9 to 792.6 ps at SS, with the slice's insertion read as 242.5 ps from
its view. The route stage repaired on M2 estimates (-165.9 to -128.5 ps,
231 buffers, 104 cells sized up, 1,042 hold buffers) and then routed
globally with no overflow and 185 slew violations. The slices' clock pins
arrive at 549.7 to 633.3 ps.

The worst path
--------------

The worst paths start at the result collector's ``count[21]``, and the
clock is most of the miss::

    804.7  804.7   clock network delay (propagated)      launch, count[21]
    ...   1793.6   data arrival time                     eight cells, two of them with 204 and 299 ps of slew
    702.2 1645.2   clock network delay (propagated)      capture, result_mask[13]
          -148.3   slack (VIOLATED)

The two registers sit in the same strip and take their clock 102.5 ps
apart. The strip's tree, balanced as a whole to the slices, leaves its own
registers about 90 ps apart after the tree and 100 ps apart on routed
wires, which is larger than any logic repair can make up here. Split by
whether a clock gate lies on the register's clock path (this run's tree, on
the platform's clock-wire estimate rather than the tree stage's M5)::

    gated: 4566 registers, 791.9 to 871.8 ps, mean 833.9
    free: 1824 registers, 808.6 to 853.1 ps, mean 830.2

so the spread lies inside the tree's branches, not between gated and free
ones.

Detailed route
--------------

Detailed routing at eight threads, beside the slice's sign-off run::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 21192 violations.
    [INFO DRT-0199]   Number of violations = 28469.
    [INFO DRT-0195] Start 1st optimization iteration.

The first iteration took 86 minutes. The slice's detailed route went from
11,237 violations after its first iteration to none after 94 minutes in
all; at that rate the top would need about four hours. The route was
stopped in its second iteration, since the slice's views had changed and
the slice was to be rebuilt from a changed RTL (run 025).

The slice's ECO
---------------

Run 021's swap ECO came after this run had started routing. It changed
only the threshold flavours of 331 cells inside the slice, and the
abstract stayed the same file, but the slice's Liberty views changed, so
the top's stages from placement on depend on new inputs and run again on
the next ``make signoff``.
