Hand-off read-back, release-1.1
===============================

The hand-off views in ``build/handoff`` were read back in fresh sessions with the tools that chip integration uses. OpenROAD read the abstract LEF, each corner's Liberty and hand-off SDC under a test top that holds one ``irc_combiner``. OpenSTA linked both netlists and read each corner's SPEF onto the physical netlist, and KLayout read the GDS. The boundary slacks of the test top are compared below with sign-off's in ``build/signoff/irc_combiner``.

The views came from this source, as their logs give it::

   run release-1.1
   database build/flow/results/sky130hd/irc_combiner/base/6_final.odb
   layout build/flow/results/sky130hd/irc_combiner/base/6_final.gds
   commit 92f5cca (clean)
   database sha256 bdc7ee48b87270253b1dd12ed6cf1190e8da685821e9f504a0952b6cd80c0abc
   layout sha256 518e9487557ecf5a0858aefa0efadff1d911ace080bb1c273390be9a268146b1
   signoff build/signoff/irc_combiner/report.json verdict PASS on these files

Results
-------

Each session ended with one line::

   PASS handoff_readback lef: 169 signal pin shapes on their edges and layers, supplies on met5 at the west and east edges, met1 to met5 blocked
   PASS handoff_readback gds: one top cell irc_combiner of 2530.000 x 1686.400 um, fill on met1 to met5
   PASS handoff_readback irc_combiner.v: linked, 54218 instances
   PASS handoff_readback irc_combiner_physical.v: linked, 361357 instances, every driver of a wire annotated
   PASS handoff_readback func ss_100C_1v60: 280 port paths timed
   PASS handoff_readback func tt_025C_1v80: 280 port paths timed
   PASS handoff_readback func ff_n40C_1v95: 280 port paths timed
   PASS handoff_readback shift ss_100C_1v60: 278 port paths timed
   PASS handoff_readback shift tt_025C_1v80: 278 port paths timed
   PASS handoff_readback shift ff_n40C_1v95: 278 port paths timed

The LEF session measured::

   obstruction met1 1.0000 of the outline
   obstruction met2 1.0000 of the outline
   obstruction met3 1.0000 of the outline
   obstruction met4 1.0000 of the outline
   obstruction met5 0.9991 of the outline
   size 2530.000 x 1686.400 um, 169 signal pin shapes, supply pins {VSS West} 61 {VSS East} 61 {VDD West} 61 {VDD East} 61

The SPEF annotation on the physical netlist::

   irc_combiner_ss_100C_1v60.spef: Found 396 unannotated drivers.
   irc_combiner_ss_100C_1v60.spef: Found 0 partially unannotated drivers.
   irc_combiner_ss_100C_1v60.spef: unannotated, supply: 2
   irc_combiner_ss_100C_1v60.spef: unannotated, no load: 394
   irc_combiner_tt_025C_1v80.spef: Found 396 unannotated drivers.
   irc_combiner_tt_025C_1v80.spef: Found 0 partially unannotated drivers.
   irc_combiner_tt_025C_1v80.spef: unannotated, supply: 2
   irc_combiner_tt_025C_1v80.spef: unannotated, no load: 394
   irc_combiner_ff_n40C_1v95.spef: Found 396 unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: Found 0 partially unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: unannotated, supply: 2
   irc_combiner_ff_n40C_1v95.spef: unannotated, no load: 394
   irc_combiner_ff_n40C_1v95.spef: PASS handoff_readback irc_combiner_physical.v: linked, 361357 instances, every driver of a wire annotated

Boundary timing
---------------

Worst slack in ns of the paths from each input group to its registers and from the registers to each output group, setup (max) and hold (min). Sign-off lists only the worst path into each endpoint, so its figure for a group counts an input only where that input gives the endpoint's worst path.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 9 9 9 9 9 9

   * - Mode
     - Corner
     - Ports
     - Setup, sign-off
     - Setup, views
     - Difference
     - Hold, sign-off
     - Hold, views
     - Difference
   * - func
     - ss_100C_1v60
     - ``smp_*``
     - 4.883
     - 4.882
     - -0.001
     - 0.466
     - 0.466
     - 0.000
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` inputs
     - 11.335
     - 11.335
     - 0.000
     - 0.392
     - 0.392
     - -0.000
   * - func
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 4.823
     - 4.822
     - -0.000
     - 0.437
     - 0.437
     - 0.000
   * - func
     - ss_100C_1v60
     - ``scan_in[7]``
     - 11.857
     - 11.857
     - -0.000
     - 1.350
     - 1.351
     - 0.001
   * - func
     - ss_100C_1v60
     - ``sb_*``
     - 1.545
     - 1.546
     - 0.001
     - 1.295
     - 1.291
     - -0.004
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` outputs
     - 12.760
     - 12.761
     - 0.001
     - 1.243
     - 1.242
     - -0.001
   * - func
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 3.723
     - 3.724
     - 0.001
     - 1.178
     - 1.177
     - -0.001
   * - func
     - ss_100C_1v60
     - ``scan_out[7]``
     - 11.700
     - 11.701
     - 0.001
     - 2.200
     - 2.199
     - -0.001
   * - func
     - tt_025C_1v80
     - ``smp_*``
     - 6.299
     - 6.298
     - -0.000
     - 0.209
     - 0.209
     - 0.000
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` inputs
     - 13.015
     - 13.015
     - 0.000
     - 0.155
     - 0.155
     - -0.000
   * - func
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 5.929
     - 5.929
     - -0.000
     - 0.175
     - 0.175
     - -0.000
   * - func
     - tt_025C_1v80
     - ``scan_in[7]``
     - 13.203
     - 13.202
     - -0.001
     - 0.682
     - 0.683
     - 0.001
   * - func
     - tt_025C_1v80
     - ``sb_*``
     - 3.329
     - 3.330
     - 0.001
     - 0.647
     - 0.636
     - -0.010
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` outputs
     - 13.663
     - 13.664
     - 0.001
     - 0.601
     - 0.601
     - -0.000
   * - func
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 5.337
     - 5.337
     - 0.000
     - 0.566
     - 0.567
     - 0.002
   * - func
     - tt_025C_1v80
     - ``scan_out[7]``
     - 13.137
     - 13.137
     - 0.000
     - 1.130
     - 1.129
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``smp_*``
     - 6.815
     - 6.814
     - -0.000
     - 0.082
     - 0.082
     - 0.000
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` inputs
     - 13.615
     - 13.615
     - -0.000
     - 0.071
     - 0.071
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 6.364
     - 6.363
     - -0.000
     - 0.079
     - 0.079
     - 0.000
   * - func
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 13.723
     - 13.723
     - -0.001
     - 0.443
     - 0.443
     - 0.000
   * - func
     - ff_n40C_1v95
     - ``sb_*``
     - 4.055
     - 4.056
     - 0.000
     - 0.409
     - 0.398
     - -0.012
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` outputs
     - 14.011
     - 14.012
     - 0.000
     - 0.365
     - 0.365
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 5.984
     - 5.984
     - 0.000
     - 0.347
     - 0.347
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 13.705
     - 13.705
     - 0.000
     - 0.710
     - 0.710
     - -0.000
   * - shift
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 27.323
     - 27.322
     - -0.000
     - 0.437
     - 0.437
     - 0.000
   * - shift
     - ss_100C_1v60
     - ``scan_in[7]``
     - 26.857
     - 26.857
     - -0.000
     - 1.350
     - 1.351
     - 0.001
   * - shift
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 26.223
     - 26.224
     - 0.001
     - 1.178
     - 1.177
     - -0.001
   * - shift
     - ss_100C_1v60
     - ``scan_out[7]``
     - 26.700
     - 26.701
     - 0.001
     - 2.200
     - 2.199
     - -0.001
   * - shift
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 28.429
     - 28.429
     - -0.000
     - 0.175
     - 0.175
     - -0.000
   * - shift
     - tt_025C_1v80
     - ``scan_in[7]``
     - 28.203
     - 28.202
     - -0.001
     - 0.682
     - 0.683
     - 0.001
   * - shift
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 27.837
     - 27.837
     - 0.000
     - 0.566
     - 0.567
     - 0.002
   * - shift
     - tt_025C_1v80
     - ``scan_out[7]``
     - 28.137
     - 28.137
     - 0.000
     - 1.130
     - 1.129
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 28.864
     - 28.863
     - -0.000
     - 0.079
     - 0.079
     - 0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 28.723
     - 28.723
     - -0.001
     - 0.443
     - 0.443
     - 0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 28.484
     - 28.484
     - 0.000
     - 0.347
     - 0.347
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 28.705
     - 28.705
     - 0.000
     - 0.710
     - 0.710
     - -0.000

Summary
-------

The largest difference is 0.012 ns, against a tolerance of 0.010 ns for this record.

Paths through the SRAM macros do not reach the block's pins, since every input is registered at the edge and every output comes from a flip-flop. The figures rest on the SRAM's typical-only Liberty only through the clock tree loads that the macros put on it.
