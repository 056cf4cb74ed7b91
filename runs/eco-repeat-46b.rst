eco-repeat-46b: make eco on the saved routed database of clean-46b
==================================================================

``make eco`` in a second clone at commit b6ea04b, on a copy of the results
of run ``clean-46b`` (every database, with its time stamps), while that run's
sign-off went on. The target empties ``eco/`` but for the router's saved
database ``eco/routed.odb``, runs the ECO stage's rounds and its sweep on 14
threads, each round in a session of its own, and then the fill and final
steps. It was stopped after the ECO stage, once its databases could be
compared; the fill and final steps were not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-46b``
     - ``make eco``
   * - Round 1: before repair (own extraction)
     - -0.80 / +0.05 ns; 7, 0, 247, 2 endpoints
     - the same
   * - Round 1: changed, routed again
     - 383 instances, 508 nets, 28 clock leaves
     - the same
   * - Round 1: after its route
     - -0.11 / +0.07 ns; 1, 0, 3, 0 endpoints
     - the same
   * - Round 2: changed, routed again
     - 23 instances, 59 nets, 5 clock leaves
     - the same
   * - Round 2: after its route
     - +0.02 / +0.07 ns; nothing left
     - the same
   * - Sweep
     - 16 cells removed
     - the same
   * - SHA-256 of ``round1/patched.odb``, ``round2/patched.odb``, ``final.odb``
     - d80de0f83cdb75b2..., 15e92a11a944d089..., f2f5f40eeb58e705...
     - identical

So the ECO stage repeats exactly from the saved routed database at its
pinned thread count; the database that fill and the final steps read is the
same file.
