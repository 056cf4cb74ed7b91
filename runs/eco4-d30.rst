eco4-d30: ECO stage with the hold stage on the routed result
=============================================================

Made by the ECO stage of commit 80b24fd (``flow/eco.tcl`` followed by
``flow/eco_hold.tcl``) from ``5_route.odb`` of ``route-d30``, on 8 threads
(110 minutes for the fill step with both stages; final report and GDS after
it). This is the path that ``make final`` takes.

The ECO part is that of ``eco3-d30`` unchanged, and its result equals it:
the same 17 hold buffers, 17,535 instances added, moved or changed, and the
same scan link -0.017 ns short at ff on the extraction of its routed result
(sign-off read -0.0167 ns on ``eco3-d30``).

The hold stage, taken from that miss of ``signoff-eco3``:

- writes the routed database and extracts it in a separate OpenROAD session
  with sign-off's rules and via resistances (``flow/eco_extract.tcl``);
- repairs hold on that extraction with a margin of 0.05 ns, cells locked
  except the new ones;
- routes again only the nets whose pins changed, with the tree's non-default
  rule taken off the 18 clock nets that carry it for the route and put back
  after it, so that the clock wires stay as extracted;
- fails if the router leaves a marker, an unrouted net or an antenna miss.

Result in the stage's log::

   before: setup WNS +0.16 ns, hold WNS -0.02 ns (one endpoint under 0 ns,
           three under 0.05 ns)
   repair_timing -hold: 3 dlygate4sd3_1 buffers, 6 nets routed again
   detailed routing: 15 markers after the first pass, 0 after the last
   antennas: 0 nets
   after, on the extraction of the patched database: setup WNS +0.16 ns,
           hold WNS +0.06 ns

Trials of the hold stage alone
------------------------------

Before this run the hold stage ran alone (``PRE_DENSITY_FILL_TCL`` set to
``flow/eco_hold.tcl``) on a copy of the ECO database of ``eco3-d30``. None
of these trials made a layout that was signed off:

- With placement estimates under the extracted wires, ``repair_timing``
  stopped with EST-0104; estimates from global routing serve.
- With the non-default rule on, the router in a fresh session routed the 18
  rule-carrying clock nets again and left 26 markers (spacing to the rule,
  and 3 shorts). With the rule off, a first route stopped with DRT-1231 on
  ``tag_kind[10]/RESET_B`` far from the patch; with that reset net's wires
  destroyed it ran, but 3 met1 shorts on two rerouted launch nets stayed
  through every iteration and through a second route with the marked nets'
  wires destroyed; the stage failed on its marker check. The stage then
  destroys every signal wire and routes again on the same guides: in a
  further trial (flow of commit 80b24fd) that full route also ended with 3
  met1 shorts, an antenna round added 74 diodes and ended with 3 shorts
  again, and the trial was stopped. Alone on a saved database the stage does
  not route clean; in the ECO's own session (this run) it did so on the
  first route.
