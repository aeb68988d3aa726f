.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

====
Runs
====

Every run that reached a stage is listed below with its figures. Timing is at
SS 0.63 V 100 C with 5% derates and 28 ps setup uncertainty, in the ``func``
mode unless noted, with ideal clocks before the clock tree. Placement figures
rest on the SRAMs' typical-only views and are estimates. A record of each run
that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - R1
     - wfs_part
     - synthesis
     - estimate met
     - 0
     - n/a
     - n/a
     - n/a
     - 3,004 cells, 1,966 macros
     - be13052
   * - R1
     - wfs_top
     - synthesis
     - estimate met
     - 0
     - n/a
     - n/a
     - n/a
     - 71,614 with macros and partitions
     - be13052
   * - R2
     - wfs_part
     - detailed placement
     - +54.1
     - 0
     - -1.0
     - not routed
     - not run
     - core 9,555, 56.4% used
     - be13052
   * - R2
     - wfs_top
     - detailed placement
     - -29.9
     - -2,955
     - +29.2
     - not routed
     - not run
     - die 623.70 x 311.85 um, 49.6% used
     - be13052
   * - R4
     - wfs_part
     - final, extracted
     - +20.6
     - 0
     - +9.5 (FF)
     - 0
     - 0 (router)
     - 3,497 cells, 58%
     - 5f06910
   * - R5
     - wfs_part
     - whole sign-off
     - +21.2
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 3,497 cells, 57.6%
     - 5f06910
   * - R6
     - wfs_top
     - detailed placement
     - +12.8
     - 0
     - +29.6
     - not routed
     - not run
     - 36,128 cells
     - 76382df
   * - R7
     - wfs_top
     - final, extracted
     - +36.2
     - 0
     - +9.7 (FF)
     - 32,285 over adjusted capacity
     - 0 (router)
     - 49,567 nets
     - e054ed4

   * - R8
     - wfs_part
     - whole sign-off, SIGNOFF PASS
     - +21.2
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 3,497 cells, 57.6%
     - 7e86cf5
   * - R8
     - wfs_top
     - final after the ECO stage
     - +64.8
     - 0
     - +14.3 (FF)
     - 29,016 over adjusted capacity
     - 0 (router)
     - 36,128 cells at synthesis
     - 7e86cf5
   * - R9
     - wfs_part
     - final, extracted
     - +31.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 (router)
     - die 85.914 x 121.500 um, 10,439 um2
     - 1465c93
   * - R9
     - wfs_top
     - global route, run c of R9
     - -155.2 before repair
     - n/a
     - n/a
     - 35,396 over adjusted capacity
     - not routed
     - die 555.66 x 277.83 um, 154,379 um2
     - f57a698
   * - R9
     - wfs_top
     - global route, run h of R9
     - -93.0 after repair
     - -10,578
     - +12.7
     - 7,703 over adjusted capacity
     - not routed
     - routability-driven placement
     - f57a698
   * - R9
     - wfs_top
     - final after the ECO stage
     - +3.5
     - 0
     - +5.8 (FF)
     - 29,916 over adjusted capacity
     - 0 (router)
     - die 555.66 x 277.83 um, 154,379 um2
     - 1465c93
   * - R9
     - wfs_part
     - whole sign-off, SIGNOFF PASS
     - +39.2
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - IR 0.40%, 33.15 mW
     - b13a745
   * - R9
     - wfs_top
     - whole sign-off after the partition's, SIGNOFF PASS
     - +13.8
     - 0
     - +9.1 (FF)
     - 29,916 over adjusted capacity
     - 0
     - IR 1.68%, 257.1 mW with the partitions
     - b13a745
   * - R10
     - wfs_top
     - global route, trial c of R10
     - -41.9 after repair
     - n/a
     - n/a
     - 6,168 over adjusted capacity
     - 179,093 (router)
     - read outputs on M5-M7, routability-driven
     - trial on b13a745
   * - R10
     - wfs_part
     - whole sign-off, SIGNOFF PASS
     - +38.9
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - IR 0.38%, accumulator straps at 1.35 um
     - 06a2f5d
   * - R10
     - wfs_top
     - whole sign-off after the partition's, SIGNOFF PASS
     - +15.3
     - 0
     - +5.1 (FF)
     - 32,618 over adjusted capacity
     - 0
     - IR 1.68%, 256.7 mW with the partitions
     - 06a2f5d
   * - R11
     - wfs_top
     - whole sign-off of trial a, not recorded
     - +37.3
     - 0
     - +14.9 (FF)
     - 266 over adjusted capacity
     - 0
     - merge select by column, wire 1,479,800 um
     - working tree on 2e4e70e
   * - R11
     - wfs_top
     - final, extracted, trial e (kept)
     - +38.4
     - 0
     - +12.1 (FF)
     - 116 over adjusted capacity, none short
     - 0 (router)
     - routability-driven, full reroute before last repair
     - 028efe0
   * - R11
     - wfs_part
     - whole sign-off in a clean clone, recorded, SIGNOFF PASS; release run
       SIGNOFF PASS
     - +38.9
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - IR 0.38%, layout of R10
     - 028efe0
   * - R11
     - wfs_top
     - whole sign-off in a clean clone after the partition's, recorded,
       SIGNOFF PASS; release run SIGNOFF PASS
     - +49.2
     - 0
     - +12.4 (FF)
     - 116 over adjusted capacity, none short
     - 0
     - IR 1.68%, 256.7 mW with the partitions, release 1.0
     - 028efe0
   * - R12
     - wfs_part
     - whole sign-off in a clean clone, recorded, SIGNOFF PASS; release run
       SIGNOFF PASS
     - +38.9
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - IR 0.38%, layout of R10
     - c482e9c
   * - R12
     - wfs_top
     - whole sign-off in a clean clone after the partition's, recorded,
       SIGNOFF PASS; release run SIGNOFF PASS
     - +14.2
     - 0
     - +15.1 (FF)
     - 16 over adjusted capacity, none short
     - 0
     - IR 1.68%, 256.1 mW with the partitions, SLVT 3.7%, release 1.1
     - c482e9c
   * - R13
     - wfs_part
     - whole sign-off in a clean clone, recorded, SIGNOFF PASS; release run
       SIGNOFF PASS
     - +38.9
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - IR 0.38%, layout of R10
     - f2cb486
   * - R13
     - wfs_top
     - release 1.1's top rebuilt, whole sign-off in a clean clone, recorded,
       SIGNOFF PASS; release run SIGNOFF PASS
     - +14.2
     - 0
     - +15.1 (FF)
     - 16 over adjusted capacity, none short
     - 0
     - layout of R12
     - f2cb486
   * - R13
     - wfs_top_eco_phase
     - phase ECO on release 1.1's routed top, whole sign-off in a clean
       clone, recorded, SIGNOFF PASS; release run SIGNOFF PASS
     - +14.2
     - 0
     - +14.9 (FF)
     - incremental, 0 router violations
     - 0
     - 65 cells added, 5 removed, 0 moved, 149 nets rerouted; IR 1.68%,
       256.1 mW, release 1.2
     - f2cb486
   * - R14
     - wfs_part_spare
     - 14 spare groups in release 1.2's routed partition, whole sign-off in
       a clean clone, recorded, SIGNOFF PASS; release run
       SIGNOFF PASS
     - +38.9
     - 0
     - +3.0 (FF)
     - spares' nets only, 0 router violations
     - 0
     - 182 cells added, 0 moved, 41 nets routed; IR 0.38%, 33.16 mW,
       release 1.3
     - 1db7d63
   * - R14
     - wfs_top_spare
     - 115 spare groups in release 1.2's ECO'd top, with four spared
       partitions, whole sign-off in a clean clone, recorded, SIGNOFF PASS;
       release run SIGNOFF PASS
     - +14.2
     - 0
     - +12.3 (FF)
     - spares' nets only, 0 router violations
     - 0
     - 1,451 cells added, 0 moved, 289 nets routed; IR 1.68%, 256.3 mW,
       release 1.3
     - 1db7d63
   * - R15
     - wfs_part_spare
     - release 1.3's spared partition unchanged, whole sign-off in a clean
       clone, recorded, SIGNOFF PASS; release run SIGNOFF PASS
     - +38.9
     - 0
     - +3.0 (FF)
     - unchanged
     - 0
     - IR 0.38%, 33.16 mW, release 1.4
     - f8afe19
   * - R15
     - wfs_top_eco_dropped
     - dropped-count fix in metal on release 1.3's spared top, with four
       spared partitions, whole sign-off in a clean clone, recorded, SIGNOFF
       PASS; release run SIGNOFF PASS
     - +14.2
     - 0
     - +12.3 (FF)
     - fix's nets only, 0 router violations
     - 0
     - 1 spare taken, 0 cells added, moved, resized or removed, 5 nets
       routed; IR 1.68%, 256.3 mW, release 1.4
     - f8afe19

1 Records
=========

The records are listed below.

- ``r01_first_synthesis.rst``: R1, cell counts against the estimates
- ``r02_first_placement.rst``: R2, both levels placed
- ``r03_bench_and_mutants.rst``: R3, bench figures and the first mutant draws
- ``r04_partition_route.rst``: R4, partition clock tree and routing
- ``r05_partition_signoff.rst``: R5, first whole sign-off of the partition
- ``r06_top_input_register.rst``: R6, the top placed after the object input register
- ``r07_top_route.rst``: R7, the top's clock tree, routing and GDS
- ``r08_second_top_pass.rst``: R8, check arming, scan swap, crossings, mutants,
  the top's slew ECO and both levels' whole sign-off
- ``r09_outline.rst``: R9, both levels on the derived outline, the field
  band's global routing, and both levels' whole sign-off
- ``r10_band_and_grid.rst``: R10, the demand across the field band, the
  trials at global routing, the accumulator banks' grid, the routed repair
  and both levels' whole sign-off
- ``r11_merge_select.rst``: R11, the writer's merge select built by column,
  the top's global routing and both levels' whole sign-off for release 1.0
- ``r12_release_1_1.rst``: R12, the merge select in the RTL, no cells that
  drive nothing, the top's threshold recovery and leakage, the hand-off
  target, and both levels' whole sign-off for release 1.1
- ``r13_release_1_2.rst``: R13, the beat-header phase as a functional ECO on
  release 1.1's routed top, its sign-off configuration, and the whole
  sign-off of the partition, release 1.1's top and the ECO'd top for
  release 1.2
- ``r14_release_1_3.rst``: R14, spare cells in both levels' fill, their
  stage and checks, and the whole sign-off of the spared partition and the
  spared top for release 1.3
- ``r15_release_1_4.rst``: R15, the dropped-frame count saturating at 255 as
  a metal-only fix on release 1.3's top, its plan, stage and checks, and the
  whole sign-off of the spared partition and the fixed top for release 1.4
- ``r16_release_1_5.rst``: R16, the MBIST result held across ``rst_n`` and
  read under done, ``scan_en`` timed in shift at both levels, the change on
  release 1.4's routed top with its plan, stage and checks, and the whole
  sign-off of the spared partition and the changed top for release 1.5
- ``r17_clean_signoff.rst``: R17, ``make signoff`` from a clean clone, the
  lines of its output that came from passing bad cases, their quieter
  output, and the jobs tried on the changed top's equivalence check
