Hand-off read-back, release-1.0.1b
==================================

The hand-off views in ``build/handoff`` were read back in fresh sessions with the tools that chip integration uses. OpenROAD read the abstract LEF, each corner's Liberty and hand-off SDC under a test top that holds one ``irc_combiner``. OpenSTA linked both netlists and read each corner's SPEF onto the physical netlist, and KLayout read the GDS. The boundary slacks of the test top are compared below with sign-off's in ``build/signoff/irc_combiner``.

The views came from this source, as their logs give it::

   run release-1.0.1b
   database build/flow/results/sky130hd/irc_combiner/base/6_final.odb
   layout build/flow/results/sky130hd/irc_combiner/base/6_final.gds
   commit c24e427 (clean)
   database sha256 afc749c8ebafe5853c8a211c7d9f2a355e16181828f64c14e44e94731d1d7dd3
   layout sha256 3802a7fa2343fbb34652493759f4df1469dcc2e668a19d15e0f663f499f6cae0
   signoff build/signoff/irc_combiner/report.json verdict PASS on these files

Results
-------

Each session ended with one line::

   PASS handoff_readback lef: 169 signal pin shapes on their edges and layers, supplies on met5 at the west and east edges, met1 to met5 blocked
   PASS handoff_readback gds: one top cell irc_combiner of 2530.000 x 1686.400 um, fill on met1 to met5
   PASS handoff_readback irc_combiner.v: linked, 49314 instances
   PASS handoff_readback irc_combiner_physical.v: linked, 349520 instances, every driver of a wire annotated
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

   irc_combiner_ss_100C_1v60.spef: Found 1007 unannotated drivers.
   irc_combiner_ss_100C_1v60.spef: Found 0 partially unannotated drivers.
   irc_combiner_ss_100C_1v60.spef: unannotated, supply: 2
   irc_combiner_ss_100C_1v60.spef: unannotated, no load: 1005
   irc_combiner_tt_025C_1v80.spef: Found 1007 unannotated drivers.
   irc_combiner_tt_025C_1v80.spef: Found 0 partially unannotated drivers.
   irc_combiner_tt_025C_1v80.spef: unannotated, supply: 2
   irc_combiner_tt_025C_1v80.spef: unannotated, no load: 1005
   irc_combiner_ff_n40C_1v95.spef: Found 1007 unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: Found 0 partially unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: unannotated, supply: 2
   irc_combiner_ff_n40C_1v95.spef: unannotated, no load: 1005
   irc_combiner_ff_n40C_1v95.spef: PASS handoff_readback irc_combiner_physical.v: linked, 349520 instances, every driver of a wire annotated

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
     - 4.736
     - 4.735
     - -0.000
     - 0.648
     - 0.649
     - 0.000
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` inputs
     - 11.337
     - 11.337
     - -0.000
     - 0.450
     - 0.450
     - 0.000
   * - func
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 4.433
     - 4.432
     - -0.000
     - 0.614
     - 0.614
     - 0.000
   * - func
     - ss_100C_1v60
     - ``scan_in[7]``
     - 12.459
     - 12.459
     - -0.001
     - 0.867
     - 0.867
     - 0.001
   * - func
     - ss_100C_1v60
     - ``sb_*``
     - 1.932
     - 1.933
     - 0.001
     - 2.506
     - 2.506
     - -0.000
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` outputs
     - 12.733
     - 12.733
     - -0.000
     - 1.223
     - 1.223
     - -0.001
   * - func
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 4.667
     - 4.667
     - 0.000
     - 1.316
     - 1.315
     - -0.001
   * - func
     - ss_100C_1v60
     - ``scan_out[7]``
     - 12.118
     - 12.118
     - 0.000
     - 1.963
     - 1.963
     - -0.000
   * - func
     - tt_025C_1v80
     - ``smp_*``
     - 6.202
     - 6.202
     - -0.001
     - 0.335
     - 0.335
     - 0.000
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` inputs
     - 13.012
     - 13.012
     - -0.000
     - 0.185
     - 0.185
     - 0.000
   * - func
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 5.798
     - 5.797
     - -0.000
     - 0.298
     - 0.299
     - 0.000
   * - func
     - tt_025C_1v80
     - ``scan_in[7]``
     - 13.472
     - 13.472
     - -0.001
     - 0.451
     - 0.452
     - 0.001
   * - func
     - tt_025C_1v80
     - ``sb_*``
     - 3.502
     - 3.502
     - 0.000
     - 1.309
     - 1.309
     - -0.000
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` outputs
     - 13.657
     - 13.656
     - -0.001
     - 0.595
     - 0.594
     - -0.000
   * - func
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 5.812
     - 5.813
     - 0.000
     - 0.663
     - 0.663
     - -0.000
   * - func
     - tt_025C_1v80
     - ``scan_out[7]``
     - 13.305
     - 13.305
     - 0.000
     - 1.039
     - 1.039
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``smp_*``
     - 6.752
     - 6.752
     - -0.000
     - 0.165
     - 0.165
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` inputs
     - 13.612
     - 13.612
     - -0.000
     - 0.091
     - 0.091
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 6.288
     - 6.287
     - -0.000
     - 0.170
     - 0.170
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 13.883
     - 13.882
     - -0.000
     - 0.281
     - 0.281
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``sb_*``
     - 4.119
     - 4.119
     - 0.000
     - 0.847
     - 0.846
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` outputs
     - 14.003
     - 14.004
     - 0.001
     - 0.362
     - 0.361
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 6.283
     - 6.283
     - 0.000
     - 0.414
     - 0.414
     - -0.000
   * - func
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 13.774
     - 13.774
     - 0.000
     - 0.671
     - 0.671
     - -0.000
   * - shift
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 26.933
     - 26.932
     - -0.000
     - 0.614
     - 0.614
     - 0.000
   * - shift
     - ss_100C_1v60
     - ``scan_in[7]``
     - 27.459
     - 27.459
     - -0.001
     - 0.867
     - 0.867
     - 0.001
   * - shift
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 27.167
     - 27.167
     - 0.000
     - 1.316
     - 1.315
     - -0.001
   * - shift
     - ss_100C_1v60
     - ``scan_out[7]``
     - 27.118
     - 27.118
     - 0.000
     - 1.963
     - 1.963
     - -0.000
   * - shift
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 28.298
     - 28.297
     - -0.000
     - 0.298
     - 0.299
     - 0.000
   * - shift
     - tt_025C_1v80
     - ``scan_in[7]``
     - 28.472
     - 28.472
     - -0.001
     - 0.451
     - 0.452
     - 0.001
   * - shift
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 28.312
     - 28.313
     - 0.000
     - 0.663
     - 0.663
     - -0.000
   * - shift
     - tt_025C_1v80
     - ``scan_out[7]``
     - 28.305
     - 28.305
     - 0.000
     - 1.039
     - 1.039
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 28.788
     - 28.787
     - -0.000
     - 0.170
     - 0.170
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 28.883
     - 28.882
     - -0.000
     - 0.281
     - 0.281
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 28.783
     - 28.783
     - 0.000
     - 0.414
     - 0.414
     - -0.000
   * - shift
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 28.774
     - 28.774
     - 0.000
     - 0.671
     - 0.671
     - -0.000

Summary
-------

The largest difference is 0.001 ns, against a tolerance of 0.010 ns for this record.

Paths through the SRAM macros do not reach the block's pins, since every input is registered at the edge and every output comes from a flip-flop. The figures rest on the SRAM's typical-only Liberty only through the clock tree loads that the macros put on it.
