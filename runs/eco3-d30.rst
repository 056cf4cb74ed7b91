eco3-d30: ECO stage with a hold margin of 0.10 ns and margined antenna rounds
============================================================================

Made by the ECO stage of commit d62eebd from ``5_route.odb`` of ``route-d30``,
on 8 threads (92 minutes for the stage; final report and GDS after it).

It differs from ``eco2-d30`` in two settings, each taken from a miss of
``signoff-eco2``:

- ``repair_timing -hold -hold_margin 0.10`` (was 0.05): one scan link ended
  8 ps short at ff after routing, against +0.050 ns on the ECO's estimates.
- after routing, up to five antenna rounds with
  ``repair_antennas -ratio_margin 20`` (was three plain rounds): one SRAM
  address net stayed 0.2% over its side-area ratio.

Up to the hold repair the run equals ``eco2-d30`` (same slew and setup
repair). Result in the stage's log::

   repair_timing -hold: 29 endpoints, -0.076 to +0.102 ns (17 buffers)
   17,535 instances added, moved or changed
   antenna rounds after routing: 103 nets (394 diodes), 8 nets (61), then 0
   detailed routing: 0 violations after the last round
