Hand-off read-back, clean-46b
=============================

The hand-off views in ``/var/cache/irc_build/c2/build/handoff`` were read back in fresh sessions with the tools that chip integration uses. OpenROAD read the abstract LEF, each corner's Liberty and hand-off SDC under a test top that holds one ``irc_combiner``. OpenSTA linked both netlists and read each corner's SPEF onto the physical netlist, and KLayout read the GDS. The boundary slacks of the test top are compared below with sign-off's in ``/var/cache/irc_build/c2/build/signoff-pass``.

The views came from this source, as their logs give it::

   run clean-46b
   database /var/cache/irc_build/c2/build/flow/results/sky130hd/irc_combiner/base/6_final.odb
   layout /var/cache/irc_build/c2/build/flow/results/sky130hd/irc_combiner/base/6_final.gds
   commit 5fe1d04 (clean)
   database sha256 afc749c8ebafe5853c8a211c7d9f2a355e16181828f64c14e44e94731d1d7dd3
   layout sha256 1bd6ddad1c9b79ec89726ce0b272e483b101ff85233b61ba8ed9a52efde1300e
   signoff /var/cache/irc_build/c2/build/signoff-pass/report.json verdict PASS on these files

Results
-------

Each session ended with one line::

   PASS handoff_readback lef: 169 signal pin shapes on their edges and layers, supplies on met5 at the west and east edges, met1 to met5 blocked
   PASS handoff_readback gds: one top cell irc_combiner of 2530.000 x 1686.400 um, fill on met1 to met5
   PASS handoff_readback irc_combiner.v: linked, 49314 instances
   PASS handoff_readback irc_combiner_physical.v: linked, 349520 instances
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
   irc_combiner_tt_025C_1v80.spef: Found 1007 unannotated drivers.
   irc_combiner_tt_025C_1v80.spef: Found 0 partially unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: Found 1007 unannotated drivers.
   irc_combiner_ff_n40C_1v95.spef: Found 0 partially unannotated drivers.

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
     - 5.019
     - 0.283
     - 0.648
     - 0.902
     - 0.254
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` inputs
     - 11.337
     - 11.651
     - 0.314
     - 0.450
     - 0.707
     - 0.257
   * - func
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 4.433
     - 4.725
     - 0.292
     - 0.614
     - 0.878
     - 0.264
   * - func
     - ss_100C_1v60
     - ``scan_in[7]``
     - 12.459
     - 12.704
     - 0.245
     - 0.867
     - 1.124
     - 0.257
   * - func
     - ss_100C_1v60
     - ``sb_*``
     - 1.932
     - 1.964
     - 0.031
     - 2.506
     - 2.478
     - -0.028
   * - func
     - ss_100C_1v60
     - ``s_axi_*`` outputs
     - 12.733
     - 12.763
     - 0.030
     - 1.223
     - 1.195
     - -0.028
   * - func
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 4.667
     - 4.698
     - 0.031
     - 1.316
     - 1.288
     - -0.029
   * - func
     - ss_100C_1v60
     - ``scan_out[7]``
     - 12.118
     - 12.148
     - 0.030
     - 1.963
     - 1.936
     - -0.028
   * - func
     - tt_025C_1v80
     - ``smp_*``
     - 6.202
     - 6.358
     - 0.156
     - 0.335
     - 0.476
     - 0.141
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` inputs
     - 13.012
     - 13.178
     - 0.166
     - 0.185
     - 0.321
     - 0.136
   * - func
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 5.798
     - 5.958
     - 0.161
     - 0.298
     - 0.445
     - 0.147
   * - func
     - tt_025C_1v80
     - ``scan_in[7]``
     - 13.472
     - 13.608
     - 0.135
     - 0.451
     - 0.589
     - 0.138
   * - func
     - tt_025C_1v80
     - ``sb_*``
     - 3.502
     - 3.516
     - 0.014
     - 1.309
     - 1.296
     - -0.013
   * - func
     - tt_025C_1v80
     - ``s_axi_*`` outputs
     - 13.657
     - 13.671
     - 0.014
     - 0.595
     - 0.582
     - -0.013
   * - func
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 5.812
     - 5.827
     - 0.014
     - 0.663
     - 0.650
     - -0.013
   * - func
     - tt_025C_1v80
     - ``scan_out[7]``
     - 13.305
     - 13.319
     - 0.014
     - 1.039
     - 1.026
     - -0.013
   * - func
     - ff_n40C_1v95
     - ``smp_*``
     - 6.752
     - 6.856
     - 0.104
     - 0.165
     - 0.258
     - 0.093
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` inputs
     - 13.612
     - 13.720
     - 0.108
     - 0.091
     - 0.180
     - 0.089
   * - func
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 6.288
     - 6.395
     - 0.107
     - 0.170
     - 0.262
     - 0.092
   * - func
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 13.883
     - 13.974
     - 0.091
     - 0.281
     - 0.375
     - 0.093
   * - func
     - ff_n40C_1v95
     - ``sb_*``
     - 4.119
     - 4.127
     - 0.008
     - 0.847
     - 0.839
     - -0.008
   * - func
     - ff_n40C_1v95
     - ``s_axi_*`` outputs
     - 14.003
     - 14.011
     - 0.008
     - 0.362
     - 0.354
     - -0.007
   * - func
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 6.283
     - 6.291
     - 0.008
     - 0.414
     - 0.407
     - -0.008
   * - func
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 13.774
     - 13.782
     - 0.008
     - 0.671
     - 0.664
     - -0.007
   * - shift
     - ss_100C_1v60
     - ``scan_in[0:6]``
     - 26.933
     - 27.225
     - 0.292
     - 0.614
     - 0.878
     - 0.264
   * - shift
     - ss_100C_1v60
     - ``scan_in[7]``
     - 27.459
     - 27.704
     - 0.245
     - 0.867
     - 1.124
     - 0.257
   * - shift
     - ss_100C_1v60
     - ``scan_out[0:6]``
     - 27.167
     - 27.198
     - 0.031
     - 1.316
     - 1.288
     - -0.029
   * - shift
     - ss_100C_1v60
     - ``scan_out[7]``
     - 27.118
     - 27.148
     - 0.030
     - 1.963
     - 1.936
     - -0.028
   * - shift
     - tt_025C_1v80
     - ``scan_in[0:6]``
     - 28.298
     - 28.458
     - 0.161
     - 0.298
     - 0.445
     - 0.147
   * - shift
     - tt_025C_1v80
     - ``scan_in[7]``
     - 28.472
     - 28.608
     - 0.135
     - 0.451
     - 0.589
     - 0.138
   * - shift
     - tt_025C_1v80
     - ``scan_out[0:6]``
     - 28.312
     - 28.327
     - 0.014
     - 0.663
     - 0.650
     - -0.013
   * - shift
     - tt_025C_1v80
     - ``scan_out[7]``
     - 28.305
     - 28.319
     - 0.014
     - 1.039
     - 1.026
     - -0.013
   * - shift
     - ff_n40C_1v95
     - ``scan_in[0:6]``
     - 28.788
     - 28.895
     - 0.107
     - 0.170
     - 0.262
     - 0.092
   * - shift
     - ff_n40C_1v95
     - ``scan_in[7]``
     - 28.883
     - 28.974
     - 0.091
     - 0.281
     - 0.375
     - 0.093
   * - shift
     - ff_n40C_1v95
     - ``scan_out[0:6]``
     - 28.783
     - 28.791
     - 0.008
     - 0.414
     - 0.407
     - -0.008
   * - shift
     - ff_n40C_1v95
     - ``scan_out[7]``
     - 28.774
     - 28.782
     - 0.008
     - 0.671
     - 0.664
     - -0.007

Summary
-------

The largest difference is 0.314 ns, against a tolerance of 0.010 ns for this record.

Paths through the SRAM macros do not reach the block's pins, since every input is registered at the edge and every output comes from a flip-flop. The figures rest on the SRAM's typical-only Liberty only through the clock tree loads that the macros put on it.
