eco2-d30: ECO stage with changed nets on estimates and a wider slew margin
==========================================================================

Made by the ECO stage of commit 77db961 from ``5_route.odb`` of ``route-d30``,
on 8 threads (91 minutes for the stage, 6 for the final report, 6 for the
GDS).

The misses of ``signoff-eco`` were read first. The 76 slew pins sat on
about a dozen nets, driven by ``buf_2`` and ``buf_4`` repair buffers over
323 to 623 um, and most carried antenna diodes that the ECO itself had
inserted (41 on ``net12825`` against 11 in ``route-d30``). The stage had read
the old extraction over every net after inserting the diodes, so those nets
were timed on old wires that end short of their new pins, and the repair
left them alone. A further 142 diodes came in the antenna rounds after
routing, when no slew repair follows.

Changes:

- Nets whose pins changed before the repair (diodes and clock delay
  buffers, 1,300 nets) are dropped from the old SPEF
  (``flow/spef_drop_nets.py``, 1,295 found in it), so that they keep the
  global-route estimate that sees their new pins.
- ``repair_design -slew_margin 50``, since later antenna rounds load the
  nets again.

Result in the stage's log::

   repair_design: 6,704 slew and 19 capacitance violations, 6,128 cells resized, 1,161 buffers in 978 nets
   repair_timing -setup: -0.561 to +0.019 ns (4 buffers, 3 resizes, 1 buffer removed)
   repair_timing -hold: -0.076 to +0.050 ns (10 buffers)
   17,503 instances added, moved or changed
   antenna rounds after routing: 106 nets (236 diodes), 5 nets (11), 1 net (7), 1 net left

Sign-off of this database is run ``signoff-eco2``: the min-area markers and
the slew misses are gone, and one antenna net and one hold path at ff remain.
