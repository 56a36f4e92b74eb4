Runs
====

One row for each run that decided something. Slack is in ns at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold), area is standard-cell area in um2. A dash
means the stage did not produce the figure. The record of each run follows
the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - 80ce396
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 355,225
   * - r02_first_placement
     - 80ce396
     - detailed placement
     - +0.722
     - 0.000
     - +0.051 (ideal clocks)
     - \-
     - \-
     - 47.8% utilization
   * - r03_first_full_pass
     - 633f01b
     - GDS, sign-off
     - +0.985
     - 0.000
     - +0.121
     - 0
     - 0
     - 584,081
   * - r04_signoff_from_clean
     - 30983f5
     - GDS, sign-off PASS
     - +0.422
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r05_clock_structure, builder's tree
     - 089e4b5
     - views
     - +0.309 (views)
     - 0.000
     - +0.124
     - 0
     - 0 (router)
     - 579,661
   * - r05_clock_structure, trunk with taps
     - 089e4b5
     - clock tree and repair
     - -0.524
     - \-
     - +0.116 (ss: -0.052)
     - \-
     - \-
     - \-
   * - r06_respin_layout
     - 10ed801
     - respin GDS, sign-off by groups
     - +0.121
     - 0.000
     - +0.124
     - 0
     - \-
     - 579,661
   * - r07_release_base
     - 4b4c5a7
     - GDS, sign-off PASS (release)
     - +0.422
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r08_respin_signoff
     - 5f5a275
     - respin GDS, sign-off OPEN (slew)
     - +0.128
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r09_respin_slews
     - 34a71e6
     - respin GDS, sign-off recording run (slews met; stale pending row)
     - +0.110
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r10_release
     - 34a71e6 (base), e2d0b0a (respin)
     - both revisions' GDS, sign-off PASS (release)
     - +0.422 / +0.110
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r11_release_from_empty
     - 81f87d2
     - empty build to both GDS, sign-off PASS (release)
     - +0.422 / +0.110
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r12_clock_structure
     - 2540a4f (placed database)
     - clock tree and repair, three structures (not routed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r13_routed_candidates
     - e62a75a (C, D); A and B uncommitted
     - four candidates to views; sign-off power, clocks and electrical (FAIL)
     - +0.450 (C)
     - 0.000
     - +0.091 (C)
     - 0
     - 0
     - \-
   * - r14_relaxed_builder
     - 0692da6, 64fa69a (E); F, G and H uncommitted
     - E to G to views, H stopped after the tree; sign-off power, clocks, electrical and slack on E (PASS)
     - +0.447 (E)
     - 0.000
     - +0.124 (E)
     - 0
     - 0
     - \-
   * - r15_signoff_with_goals
     - 92834a0
     - both revisions, sign-off OPEN (release 1.1 goals)
     - +0.422 / +0.110
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r16_clock_power_and_gate_copies
     - 4e42a20
     - clock power split (1.0, E); gate copies routed to views
     - +0.704
     - 0.000
     - +0.038
     - \-
     - \-
     - 588,369
   * - r17_signoff_after_tree_trials
     - 53b18c0
     - both revisions, sign-off OPEN (release 1.1 goals)
     - +0.422 / +0.110
     - 0.000
     - +0.124
     - 0
     - 0
     - 579,661
   * - r18_spare_clock_gates
     - 2cc26bf and earlier
     - candidates c1 to c12, views and respin views
     - +0.018 to +0.805
     - 0.000
     - +0.113 to +0.130
     - \-
     - \-
     - 569,770 to 607,600
   * - r19_spare_gates_signoff
     - f733121
     - both revisions, make signoff from an empty build
     - +0.193 / +0.192
     - 0.000
     - +0.114
     - see record
     - see record
     - 574,610
   * - r20_sized_tree
     - 593335f to 25ed444
     - hold comparison, tree candidates, routed builds of the port passes
     - -0.124 to +0.156 (views)
     - \-
     - +0.025 to +0.102 (views)
     - \-
     - \-
     - 570,190 to 570,294
   * - r21_release_1_1
     - fa96c1f (base), 3d3498d (respin)
     - both revisions, make signoff and --release from empty builds
     - +0.177 / +0.175
     - 0.000
     - +0.081
     - see record
     - see record
     - 570,294
   * - r22_third_stepping
     - 40cab2c, 31829bd
     - third stepping, sign-off record
     - +0.171
     - 0.000
     - +0.081
     - \-
     - 0
     - 570,294
   * - r23_release_1_2
     - 31829bd
     - three revisions, SIGNOFF PASS with --release
     - +0.177 / +0.175 / +0.171
     - 0.000
     - +0.081
     - see record
     - see record
     - 570,294
   * - r24_fourth_stepping
     - a4215f3, e83bd17
     - fourth stepping, SIGNOFF PASS alone, sign-off record
     - +0.161
     - 0.000
     - +0.081
     - \-
     - 0
     - 570,294
   * - r25_access_registers
     - 052fa83
     - fourth stepping with the access registers' mend, SIGNOFF PASS alone
     - +0.161
     - 0.000
     - +0.081
     - \-
     - 0
     - 570,294
   * - r26_abandoned_access
     - bf101b8
     - fourth stepping with the access drop after a register reset, SIGNOFF PASS alone
     - +0.161
     - 0.000
     - +0.081
     - \-
     - 0
     - 570,294
   * - r27_make_signoff
     - 40f0ea1, 04d60c0
     - make signoff from empty, four revisions SIGNOFF PASS (fourth stepping shown)
     - +0.161
     - 0.000
     - +0.081
     - \-
     - 0
     - 570,294
   * - r28_mended_base
     - f01f364
     - mended base laid out anew, respin and third stepping on it, three revisions SIGNOFF PASS with --record (base shown)
     - +0.240
     - 0.000
     - +0.070
     - \-
     - 0
     - 572,376

Records:

- r01_first_synthesis
- r02_first_placement
- r03_first_full_pass
- r04_signoff_from_clean
- r05_clock_structure
- r06_respin_layout
- r07_release_base
- r08_respin_signoff
- r09_respin_slews
- r10_release
- r11_release_from_empty
- r12_clock_structure
- r13_routed_candidates
- r14_relaxed_builder
- r15_signoff_with_goals
- r16_clock_power_and_gate_copies
- r17_signoff_after_tree_trials
- r18_spare_clock_gates
- r19_spare_gates_signoff
- r20_sized_tree
- r21_release_1_1
- r22_third_stepping
- r23_release_1_2
- r24_fourth_stepping
- r25_access_registers
- r26_abandoned_access
- r27_make_signoff
- r28_mended_base
