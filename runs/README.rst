..
   ===========================================================================
   README.rst
   Table of the implementation runs
   ===========================================================================

==========
Runs
==========

Each run that decided something has a record beside this file. The table
gives the stage reached and the main figures at that stage: setup WNS and
TNS and hold WNS at SS in ps, global-route overflow, router DRC markers and
standard-cell area in um2. From R02 on, hold is the worst of the SS and FF
corners, and a routed run gives the sign-off figures where it has them.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R01, 6 lanes
     - bbfb6fd
     - placement
     - +53.2
     - 0
     - +26.3
     - not routed
     - not routed
     - 5,910
     - r01_trial_synthesis
   * - R01, 9 lanes
     - bbfb6fd
     - placement
     - +60.2
     - 0
     - +27.1
     - not routed
     - not routed
     - 6,854
     - r01_trial_synthesis
   * - R02, first layout
     - 9f0b6a0
     - sign-off, timing and layout
     - +54.3
     - 0
     - +5.2
     - 0 (3 edges in reserve)
     - 0
     - 7,197
     - r02_first_layout
   * - R03, 2-cut stacks at 4 um
     - 9bd5365
     - final database
     - +34.3
     - 0
     - +11.2
     - 0 (4 edges in reserve)
     - 0
     - 7,190
     - r03_power_grid
   * - R04, first whole run
     - 9bd5365
     - sign-off, whole
     - +54.5
     - 0
     - +11.0
     - 0 (4 edges in reserve)
     - 0
     - 7,189
     - r04_whole_signoff
   * - R04, second whole run
     - 9bd5365
     - sign-off, whole
     - +67.6
     - 0
     - +10.0
     - 0 (4 edges in reserve)
     - 0
     - 7,194
     - r04_whole_signoff
   * - R05, frozen RTL
     - b0480f0
     - sign-off, whole
     - +56.2
     - 0
     - +10.3
     - 0 (7 edges in reserve)
     - 0
     - 7,228
     - r05_frozen_rtl_signoff
   * - R06, SIGNOFF PASS
     - 1cd3db0
     - sign-off, whole
     - +56.2
     - 0
     - +10.3
     - 0 (7 edges in reserve)
     - 0
     - 7,228
     - r06_signoff_pass
   * - R07, last commit
     - e3e50df
     - sign-off, whole
     - +56.2
     - 0
     - +10.3
     - 0 (7 edges in reserve)
     - 0
     - 7,228
     - r07_final_commit
   * - R08, lane tiles in a band
     - 8c124ba
     - placement
     - +4.0
     - 0
     - +25.7
     - not routed
     - not routed
     - 6,926
     - r08_lane_region
   * - R08, no region
     - 8c124ba
     - placement
     - +67.1
     - 0
     - +26.7
     - not routed
     - not routed
     - 6,951
     - r08_lane_region
   * - R09, reset pins in the views
     - 8c124ba
     - views check on the R07 layout
     - +56.2
     - 0
     - +10.3
     - 0 (7 edges in reserve)
     - 0
     - 7,228
     - r09_reset_pins
   * - R10, M9 pitch 4.05 um
     - 79e2f4a
     - sign-off, whole
     - +74.5
     - 0
     - +11.5
     - 0 (1 edge in reserve)
     - 0
     - 7,252
     - r10_strap_pitch
   * - R11, mutant proofs
     - 67f0fd2
     - RTL proofs
     - not a layout run
     -
     -
     -
     -
     -
     - r11_mutant_proofs
   * - R12, release 1.0
     - f0ab8fc
     - sign-off, whole, and release
     - +74.5
     - 0
     - +11.5
     - 0 (1 edge in reserve)
     - 0
     - 7,252
     - r12_release
   * - R13, release 1.1 ECO
     - 1f5b76a
     - ECO on R12's layout, sign-off, whole
     - +45.0
     - 0
     - +11.1
     - 0 (4 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,317
     - r13_eco
   * - R14, release 1.1
     - de83827
     - both releases, sign-off, whole; release 1.1, release
     - +45.0
     - 0
     - +11.1
     - 0 (4 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,317
     - r14_release
   * - R15, grade, free placement
     - 2242575
     - placement at 904.22 ps
     - +28.4
     - 0
     - +25.9
     - not routed
     - not routed
     - 6,982
     - r15_speed_grade
   * - R15, grade, sequencer grouped
     - 2242575
     - placement at 904.22 ps
     - +27.2
     - 0
     - +26.4
     - not routed
     - not routed
     - 7,125
     - r15_speed_grade
   * - R15, grade, release 1.1's grid
     - 2242575
     - sign-off, timing, power and drop
     - +36.8
     - 0
     - +10.1
     - not kept
     - not judged
     - not kept
     - r15_speed_grade
   * - R15, grade, SRAM mesh
     - c96a1ad
     - sign-off, whole
     - +43.6
     - 0
     - +12.3
     - 0 (14 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,246
     - r15_speed_grade
   * - R16, release 1.2
     - fdeb837
     - three releases, sign-off, whole; release 1.2, release
     - +43.6
     - 0
     - +12.3
     - 0 (14 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,246
     - r16_release
   * - R17, compact, trial 1 (release 1.0's scheme)
     - working tree before 13dde17
     - global route in 162.00 x 108.00 um
     - +43.7
     - 0
     - +15.0
     - 4 edges over the adjusted capacity, with free tracks
     - not routed
     - not kept
     - r17_compact
   * - R17, compact, trials a to h
     - working tree before 13dde17
     - global route
     - +22.1 to +46.9
     - 0
     - +15.0
     - 0 to 3 edges over the adjusted capacity; trial f none
     - not routed
     - not kept
     - r17_compact
   * - R17, compact, first layout
     - working tree before 13dde17, trial f's settings
     - sign-off, whole (lvs and record failed)
     - +64.6
     - 0
     - +10.7
     - 0
     - 0
     - 7,301
     - r17_compact
   * - R17, compact, release layout
     - a5d8b75
     - sign-off, whole, SIGNOFF PASS
     - +70.7
     - 0
     - +9.9
     - 0
     - 0
     - 7,384
     - r17_compact
   * - R18, release 1.3
     - cb16508
     - four releases, sign-off, whole; release 1.3, release
     - +70.7
     - 0
     - +9.9
     - 0
     - 0
     - 7,384
     - r18_release
   * - R19, release 1.4, wiring trials a to e
     - working tree before 20d721e
     - scratch route of the patch's nets
     - not timed
     - not timed
     - not timed
     - the patch's 23 nets alone
     - 12 to 76 markers (a to d); e 0, with new shapes on M6 and V5
     - 7,384
     - r19_metal_eco
   * - R19, release 1.4, first whole run
     - working tree before 20d721e, trial f
     - sign-off, whole (rebuilt and record failed)
     - +70.7
     - 0
     - +9.8
     - release 1.3's
     - 0
     - 7,384
     - r19_metal_eco
   * - R19, release 1.4
     - 20fbccc
     - sign-off, whole, SIGNOFF PASS; drc seeds 1 to 3
     - +70.7
     - 0
     - +9.8
     - release 1.3's
     - 0
     - 7,384
     - r19_metal_eco
   * - R20, release 1.4
     - f1dc2bd
     - five releases, sign-off, whole; release 1.4, release
     - +70.7
     - 0
     - +9.8
     - release 1.3's
     - 0
     - 7,384
     - r20_release
   * - R21, release 1.5, first whole run
     - working tree after e2bfd11
     - sign-off, whole (record failed)
     - +71.4
     - 0
     - +12.8
     - 0
     - 0
     - 7,333
     - r21_low_power
   * - R21, release 1.5
     - acd450c, the same layout
     - sign-off, whole, SIGNOFF PASS
     - +71.4
     - 0
     - +12.8
     - 0
     - 0
     - 7,333
     - r21_low_power
   * - R22, release 1.5
     - 17dbfac
     - six releases, sign-off, whole; release 1.5, release
     - +71.4
     - 0
     - +12.8
     - 0
     - 0
     - 7,333
     - r22_release
   * - R23, release 1.6, first layout
     - ccd2e60, first layout
     - sign-off, whole, SIGNOFF FAIL (bench, before the pending rows)
     - +40.0
     - 0
     - +10.8
     - 0
     - 0
     - 7,290
     - r23_low_power_fast
   * - R23, release 1.6
     - fd97dc6, second layout
     - sign-off, whole, SIGNOFF OPEN (bench, gatesim, coverage, mutants)
     - +43.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,277
     - r23_low_power_fast
   * - R24, release 1.6
     - 48356a1
     - seven releases, sign-off, whole; release 1.6, release (SIGNOFF FAIL on the four open items)
     - +43.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,277
     - r24_release
   * - R25, release 1.6, level's bench
     - 6f45dea, R23's layout
     - bench sweep and faulty copies; clean rebuild of the level alone (1b53fe8, SIGNOFF OPEN, frozen passed); sign-off, whole, SIGNOFF PASS
     - +43.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,277
     - r25_bench_correction
   * - R26, release 1.6
     - 6f45dea
     - seven releases, sign-off, whole, all SIGNOFF PASS; release 1.6, release (SIGNOFF PASS)
     - +43.6
     - 0
     - +8.1
     - 0
     - 0
     - 7,277
     - r26_release
   * - R27, release 1.7, column macro
     - ca88556 (layout), views bc8dafd
     - sign-off, whole, and the project's checks with the column forms
     - +57.1
     - 0
     - +11.4
     - 0 (3 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,325
     - r27_column
   * - R28, release 1.7
     - a743949
     - eight releases, sign-off, whole, all SIGNOFF PASS; release 1.7, release (SIGNOFF PASS)
     - +57.1
     - 0
     - +11.4
     - 0 (3 edges over the adjusted capacity, with free tracks)
     - 0
     - 7,325
     - r28_release
