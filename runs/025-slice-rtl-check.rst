025 slice: the pass flags as constants, and the whole run again
===============================================================

Run 021's whole sign-off run left the ``rtl`` check open: 854 of 1,926
registers and 28 of 1,060 macro inputs differed from the RTL, downstream of
``sequencer.stage1_last_pass`` and ``stage2_last_pass``, which exist only in
the RTL. With one pass (``PASSES = 1``) the flags are always 1, synthesis
removes them, and the check starts the RTL's copies from any value. Commit
b628bca makes them constants in the RTL when there is one pass, and keeps
the two registers for more passes.

That RTL synthesizes to 23,346 cells, against 23,348 from the RTL of run
021, so its netlist is not the routed one. ``signoff run --only rtl`` on
run 021's final database against the new RTL::

    FAIL  rtl          6 of 7 items passed, 59 s
            fail pending/*: nothing fails under the pending row depth_slice:rtl: remove the row

so the routed slice matches the RTL, and the pending row went. The whole
run then judged run 021's layout against the new RTL, with the new
synthesized netlist as ``files.synth``:

::

    PASS  equiv        ...
    PASS  rtl          ...
    PASS  gatesim      22 of 22 items passed, 3247 s
    PASS  record       ...
    SIGNOFF PASS depth_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as run 021 (setup +40.1 ps at SS, hold +4.6 ps at FF,
power 25.6 mW) and ``synth_cells=23346``. The layout is run 021's, built
from the RTL before b628bca; ``equiv`` proved its final netlist equal to
the new synthesized netlist, and ``rtl`` to the new RTL.

The slice's flow is being rebuilt from the new RTL in the sign-off build
(its stages after synthesis run again, since their input changed); that
rebuild was not finished when this record was written.
