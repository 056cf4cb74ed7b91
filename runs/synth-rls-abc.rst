synth-rls-abc: ABC script for the RLS engine
============================================

The RLS engine alone was synthesized with the flow's two ABC scripts, and
the mapped netlists were timed in OpenSTA at the slow corner (ss, 100 C,
1.60 V) with a 12.1 ns clock, ideal clocks and no wires. Both runs used
``SYNTH_ARGS = -noabc`` and an empty ``ADDER_MAP_FILE``. A third run with
``SYNTH_WRAPPED_OPERATORS`` stopped, because the flow wants
``OPENROAD_HIERARCHICAL`` with it::

   Error: synth_odb.tcl, 4 SYNTH_WRAPPED_OPERATORS or SWAP_ARITH_OPERATORS
   require OPENROAD_HIERARCHICAL to be set.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2)
     - Worst reg-to-reg slack (ns)
     - Worst endpoint
   * - ``ABC_AREA = 1``
     - 52,496
     - 312,156
     - +5.91
     - ``u_lane.acc[0][23]``
   * - ``ABC_AREA = 0``
     - 29,988
     - 271,104
     - +0.97
     - ``u_lane.acc[2][14]``

The area script maps every gate to small NAND cells and buffers them, which
almost doubles the count for 15% more area. The speed script keeps the count
near the plan but leaves the lane accumulators with about 1 ns before wires.
A plain ABC call without a delay target had built the same accumulators as
ripple chains of maj3 cells at 0.86 ns a bit (-7.9 ns).

Decision: the flow synthesizes with ``ABC_AREA = 0``, and the lane
accumulators are split and retimed in the RTL to gain the wire margin that
the area script would have bought with cells.

Not checked in this run: wires, clock skew, OCV and scan muxes, which take
about 2.5 ns of the period at the first placement.
