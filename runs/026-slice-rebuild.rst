026 slice: rebuild from the RTL of b628bca
==========================================

``make slice-views`` in the sign-off build rebuilt the slice from the RTL
with the pass flags as constants (23,346 synthesized cells). Detailed
routing ended with no DRC marker after 84 minutes. The ECO stage and the
views::

    Routed: worst slack -17.1 ps, total negative slack -41.5 ps, worst hold slack 6.7 ps, 14 slew violations
    Swapped: worst slack 40.1 ps, total negative slack 0.0 ps, worst hold slack 6.7 ps, 23 slew violations
    ECO: 393 cells swapped to a faster flavour
    Views at SS: worst slack 40.2 ps, worst hold slack 24.2 ps, clock insertion 232.9 ps
    Views at TT: worst slack 188.4 ps, worst hold slack 13.7 ps, clock insertion 174.8 ps
    Views at FF: worst slack 240.4 ps, worst hold slack 6.7 ps, clock insertion 141.8 ps

The slew count is the flow's, over both corners of the stage. This layout
has 14 slew violations from routing, which the 25% slew margin of repair
did not prevent here, and the swaps raised the count to 23; the ECO stage
checks neither. No sign-off run has judged this layout yet.
