Runs
====

One row for each run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, before the clock
tree unless the stage says otherwise. Each record gives the paths or report
lines, the cause and what followed.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 9 9 9 9 7 13

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells)
   * - `01 first synthesis <01_first_synthesis.rst>`_
     - ovf_top
     - synthesis
     - met (estimate)
     - 
     - 
     - 
     - 
     - 589,887 (38,180 datapath cells)
   * - `01 first synthesis <01_first_synthesis.rst>`_
     - ovf_cam
     - synthesis
     - met (estimate)
     - 
     - 
     - 
     - 
     - 395,000 (25,683 datapath cells, 2 sets)
   * - `02 first placement <02_first_placement.rst>`_
     - ovf_cam
     - detailed placement
     - -1.021
     - -24.0
     - -0.633 (ideal clocks)
     - 
     - 
     - 506,490 (30,513 cells)
   * - `02 first placement <02_first_placement.rst>`_
     - ovf_top
     - detailed placement
     - -0.824
     - -1.17
     - -0.441 (ideal clocks)
     - 
     - 
     - 394,385 (24,096 cells)
   * - `03 placement repair <03_placement_repair.rst>`_
     - ovf_cam
     - detailed placement
     - +0.598
     - 0
     - -0.646 (ideal clocks)
     -
     -
     - 507,277 (30,516 cells)
   * - `03 placement repair <03_placement_repair.rst>`_
     - ovf_top
     - detailed placement
     - +0.222
     - 0
     - -0.435 (ideal clocks)
     -
     -
     - 392,707 (23,980 cells)
   * - `04 partition tree and route <04_partition_tree_and_route.rst>`_
     - ovf_cam
     - global route (86.4 um channels)
     - +0.093
     - 0
     - +0.101 (fast)
     - 630
     -
     -
   * - `04 partition tree and route <04_partition_tree_and_route.rst>`_
     - ovf_cam
     - GDS (154.4 um channels)
     - +0.737
     - 0
     - +0.036 (fast)
     - 8
     - 0
     - 28,837 placed cells, 30,878 after tree and repair
   * - `05 partition sign-off <05_partition_signoff.rst>`_
     - ovf_cam
     - sign-off
     - +0.709
     - 0
     - -0.011 (fast)
     -
     - 0 (main decks)
     - same layout as run 04
   * - `06 first full pass <06_first_full_pass.rst>`_
     - ovf_cam
     - sign-off
     - +0.705
     - 0
     - +0.094 (fast)
     - 8
     - 0
     - 530,003 (31,246 cells)
   * - `06 first full pass <06_first_full_pass.rst>`_
     - ovf_top
     - sign-off
     - +0.312
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 416,910 (26,211 cells)
   * - `07 closure and release <07_closure_and_release.rst>`_
     - ovf_cam
     - release sign-off
     - +0.705
     - 0
     - +0.094 (fast)
     - 8
     - 0
     - 530,003 (31,246 cells)
   * - `07 closure and release <07_closure_and_release.rst>`_
     - ovf_top
     - release sign-off
     - +0.243
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 413,698 (26,011 cells)
   * - `08 fill, views, capture and release 1.1 <08_fill_views_capture.rst>`_
     - ovf_cam
     - release sign-off
     - +0.705
     - 0
     - +0.094 (fast)
     - 8
     - 0
     - 530,003 (31,288 cells, fill and decap aside)
   * - `08 fill, views, capture and release 1.1 <08_fill_views_capture.rst>`_
     - ovf_top
     - release sign-off
     - +0.457
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 413,050 (26,062 cells, fill and decap aside)
   * - `09 rail currents, extra rules and the release run <09_rails_and_extra_rules.rst>`_
     - ovf_cam
     - release sign-off
     - +0.705
     - 0
     - +0.094 (fast)
     - 8
     - 0
     - 530,003 (31,288 cells, fill and decap aside)
   * - `09 rail currents, extra rules and the release run <09_rails_and_extra_rules.rst>`_
     - ovf_top
     - release sign-off
     - +0.457
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 413,050 (26,062 cells, fill and decap aside)
   * - `10 cells by unit <10_cells_by_unit.rst>`_
     - both
     - release 1.1 measured
     - 
     - 
     - 
     - 
     - 
     - 31,246 and 25,990 cells, fill and decap aside
   * - `11 first full pass of release 2.0 <11_first_pass_2_0.rst>`_
     - ovf_cam
     - sign-off
     - +0.786
     - 0
     - +0.106 (fast)
     - 2
     - 0
     - 424,720 (24,345 cells, fill and decap aside)
   * - `11 first full pass of release 2.0 <11_first_pass_2_0.rst>`_
     - ovf_top
     - sign-off
     - +0.147
     - 0
     - +0.108 (fast)
     - 7
     - 0
     - 409,030 (25,663 cells, fill and decap aside)
   * - `12 the trunk's tapered pieces <12_trunk_tapers.rst>`_
     - ovf_cam
     - sign-off
     - +0.786
     - 0
     - +0.106 (fast)
     - 2
     - 0
     - 424,720 (24,345 cells, fill and decap aside)
   * - `12 the trunk's tapered pieces <12_trunk_tapers.rst>`_
     - ovf_top
     - sign-off
     - +0.147
     - 0
     - +0.108 (fast)
     - 7
     - 0
     - 409,030 (25,663 cells, fill and decap aside)
   * - `13 closure of release 2.0 <13_closure_2_0.rst>`_
     - ovf_cam
     - release sign-off
     - +0.901
     - 0
     - +0.114 (fast)
     - 1
     - 0
     - 419,125 (23,901 cells, fill and decap aside)
   * - `13 closure of release 2.0 <13_closure_2_0.rst>`_
     - ovf_top
     - sign-off slack and record
     - +0.325
     - 0
     - +0.089 (fast)
     - 11
     - 
     - 413,101 (25,801 cells, fill and decap aside)
   * - `14 release run of release 2.0 <14_release_2_0.rst>`_
     - ovf_cam
     - release sign-off
     - +0.901
     - 0
     - +0.114 (fast)
     - 1
     - 0
     - 419,125 (23,901 cells, fill and decap aside)
   * - `14 release run of release 2.0 <14_release_2_0.rst>`_
     - ovf_top
     - release sign-off
     - +0.325
     - 0
     - +0.089 (fast)
     - 11
     - 0
     - 413,101 (25,801 cells, fill and decap aside)
   * - `15 the functional ECO of release 2.1 <15_eco_2_1.rst>`_
     - ovf_top
     - ECO, recording sign-off run
     - +0.286
     - 0
     - +0.108 (fast)
     - (incremental)
     - 0
     - 417,597 (26,254 cells, fill and decap aside)
   * - `16 release run of release 2.1 <16_release_2_1.rst>`_
     - ovf_cam
     - release sign-off
     - +0.901
     - 0
     - +0.114 (fast)
     - 1
     - 0
     - 419,125 (23,901 cells, fill and decap aside)
   * - `16 release run of release 2.1 <16_release_2_1.rst>`_
     - ovf_top (ECO)
     - release sign-off
     - +0.286
     - 0
     - +0.108 (fast)
     - (incremental)
     - 0
     - 417,597 (26,254 cells, fill and decap aside)
   * - `17 reset crossings, layouts of release 2.2 <17_reset_crossings.rst>`_
     - ovf_cam
     - recording sign-off run
     - +0.781
     - 0
     - +0.109 (fast)
     - 16
     - 0
     - 423,156 (24,341 cells, fill and decap aside)
   * - `17 reset crossings, layouts of release 2.2 <17_reset_crossings.rst>`_
     - ovf_top
     - recording sign-off run
     - +0.189
     - 0
     - +0.071 (fast)
     - 12
     - 0
     - 413,703 (26,088 cells, fill and decap aside)
   * - `18 release run of release 2.2 <18_release_2_2.rst>`_
     - ovf_cam
     - release sign-off
     - +0.781
     - 0
     - +0.109 (fast)
     - 16
     - 0
     - 423,156 (24,341 cells, fill and decap aside)
   * - `18 release run of release 2.2 <18_release_2_2.rst>`_
     - ovf_top
     - release sign-off; fill bound fails
     - +0.189
     - 0
     - +0.071 (fast)
     - 12
     - 0
     - 413,703 (26,088 cells, fill and decap aside)
   * - `19 the top's repair priced for grounded fill <19_fill_share.rst>`_
     - ovf_top
     - recording sign-off run
     - +0.418
     - 0
     - +0.071 (fast)
     - 12
     - 0
     - 414,150 (26,117 cells, fill and decap aside)
   * - `20 release run of release 2.2 <20_release_2_2.rst>`_
     - ovf_cam
     - release sign-off
     - +0.781
     - 0
     - +0.109 (fast)
     - 16
     - 0
     - 423,156 (24,341 cells, fill and decap aside)
   * - `20 release run of release 2.2 <20_release_2_2.rst>`_
     - ovf_top
     - release sign-off
     - +0.418
     - 0
     - +0.071 (fast)
     - 12
     - 0
     - 414,150 (26,117 cells, fill and decap aside)
   * - `21 the kit's extra DRC rules on the top <21_extra_rules_top.rst>`_
     - ovf_top
     - sign-off drc with the extra rules
     - 
     - 
     - 
     - 
     - 0
     - 
