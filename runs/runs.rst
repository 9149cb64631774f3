Runs
====

One row a run that decided something. Timing is setup and hold at the slow and
fast corners as the stage reports it, in ps; overflow is global-route overflow;
area is standard-cell area in um2. Each run has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - node-place-1
     - mrn_node
     - detail place
     - -179.4
     - -1151.6
     - -6.6
     -
     - 
     - 3217
     - :doc:`node_place`
   * - node-place-2
     - mrn_node
     - detail place
     - 2.3
     - 0.0
     - -10.3
     -
     - 
     - 2831
     - :doc:`node_place`
   * - tile-place-1
     - mrn_tile
     - detail place
     - 47.7
     - 0.0
     - -6.4 (ideal clock)
     -
     - 
     - 4658 (60.6%)
     - :doc:`tile-place-1`, 2f0c563
   * - switch-place-1
     - mrn_switch
     - detail place
     - 41.7
     - 0.0
     - -1.7 (ideal clock)
     -
     - 
     - 2090 (29.3%)
     - :doc:`switch-place-1`, a51c2da
   * - tile-cts-1a
     - mrn_tile
     - clock tree
     - 0.2
     - 0.0
     - -253.1
     -
     - 
     - 4822 (62.0%)
     - :doc:`tile-cts-1`, draft of 535b623
   * - tile-cts-1b
     - mrn_tile
     - clock tree
     - 3.8
     - 0.0
     - 5.0
     -
     - 
     - 5196 (65.2%)
     - :doc:`tile-cts-1`, 535b623
   * - tile-route-1a
     - mrn_tile
     - detail route
     - not read
     - not read
     - not read
     - 77
     - 1115
     - 5270 (65.8%)
     - :doc:`tile-route-1`, draft of 535b623
   * - tile-route-1b
     - mrn_tile
     - fill, GDS
     - 26.0
     - 0.0
     - 7.2
     - 77
     - 0
     - 5318 (66.2%)
     - :doc:`tile-route-1`, 535b623
   * - node-route-plan
     - mrn_node
     - global route
     - 16.6
     - 0.0
     - -11.0
     - 9299
     -
     - 
     - :doc:`node_route`
   * - node-route-1
     - mrn_node
     - global route
     - 36.3
     - 0.0
     - -6.6
     - 0
     -
     - 3136
     - :doc:`node_route`
   * - switch-route-1a
     - mrn_switch
     - detail route
     - not read
     - not read
     - not read
     - 7291
     - 42
     - 2234 (31.3%)
     - :doc:`switch-route-1`, a51f512
   * - switch-route-1b
     - mrn_switch
     - fill, GDS
     - 30.2
     - 0.0
     - 7.8
     - 7546
     - 0
     - 2211 (31.0%)
     - :doc:`switch-route-1`, ff74a2e
   * - tile-route-2
     - mrn_tile
     - fill, GDS
     - 49.6
     - 0.0
     - 6.1
     - 28
     - 0
     - 5082 (67.2%)
     - :doc:`tile-route-2`, 70880ba
   * - check-floorplan-1
     - mrn_tile
     - floorplan check
     -
     - 
     -
     - 
     -
     - 
     - :doc:`check-floorplan-1`
   * - node-revb-1
     - mrn_node rev B
     - global route
     - 55.0
     - 0.0
     - -6.4
     - 1
     -
     - 
     - :doc:`node_revb`
   * - node-cts-1
     - mrn_node
     - clock tree
     - -218.6
     - -4641.6
     - -162.5
     -
     - 
     - 3577
     - :doc:`node_cts`
   * - node-clock-1
     - mrn_node
     - clock tree (own trunk)
     - 16.6
     - 0.0
     - 10.8
     -
     - 
     - 3694
     - :doc:`node_clock`
   * - node-clock-2
     - mrn_node
     - global route
     - 23.4
     - 0.0
     - 9.2
     - 18 markers
     -
     - 3694
     - :doc:`node_clock`
   * - node-route-2
     - mrn_node
     - detail route
     - 25.1
     - 0.0
     - 5.4
     -
     - 21092
     - 3694
     - :doc:`node_detail_route`
   * - node-route-3
     - mrn_node, M6 pins moved in the views (scratch)
     - fill
     - 11.7
     - 0.0
     - 5.5
     -
     - 0
     - 3841
     - :doc:`node_detail_route`
   * - tile-cts-2
     - mrn_tile
     - fill, GDS
     - 52.7
     - 0.0
     - 6.3
     -
     - 0
     - 5193 (68.2%)
     - :doc:`tile-cts-2`, e8178cc
   * - partition-signoff-1 (tile)
     - mrn_tile
     - fill, GDS, sign-off checks
     - 41.6 (sign-off)
     - 0.0
     - 5.6 (sign-off)
     - 50
     - 0
     - 5128 (67.6%)
     - :doc:`partition-signoff-1`, a0069f3
   * - partition-signoff-1 (switch)
     - mrn_switch
     - fill, GDS, sign-off checks
     - 43.2 (sign-off)
     - 0.0
     - 7.7 (sign-off)
     - 8190
     - 0
     - 2584 (36.2%)
     - :doc:`partition-signoff-1`, a0069f3
   * - partition-final (tile)
     - mrn_tile
     - fill, GDS, sign-off checks
     - 44.6 (sign-off)
     - 0.0
     - 4.5 (sign-off)
     - 63
     - 0
     - 5126 (67.6%)
     - :doc:`partition-signoff-1`, a471c80
   * - partition-final (switch)
     - mrn_switch
     - fill, GDS, sign-off checks
     - 27.9 (sign-off)
     - 0.0
     - 6.3 (sign-off)
     - 8465
     - 0
     - 2574 (36.1%)
     - :doc:`partition-signoff-1`, a471c80
   * - node-signoff-fix
     - mrn_node
     - fill, sign-off electrical, parasitics, slack, routing
     - 3.8 (sign-off)
     - 0.0
     - 3.8 (sign-off)
     - 6
     - 0
     - 4064
     - :doc:`node_signoff_fix`
   * - release-1 tile
     - mrn_tile
     - sign-off (PASS)
     - 44.6
     - 0.0
     - 4.5
     -
     - 0
     - 5126 (68.2%)
     - :doc:`release-1`, 37d6819
   * - release-1 switch
     - mrn_switch
     - sign-off (PASS)
     - 57.0
     - 0.0
     - 6.4
     -
     - 0
     - 2570 (36.5%)
     - :doc:`release-1`, 3fb5efe
   * - release-1 node
     - mrn_node
     - sign-off (FAIL: ir)
     - 3.8
     - 0.0
     - 3.8
     -
     - 0
     - 4064 (58.7%)
     - :doc:`release-1`, 51bf837
   * - tile-hold-1
     - mrn_tile
     - sign-off groups (PASS, 12 of 12)
     - 65.0
     - 0.0
     - 14.3
     -
     - 0
     - 4883 (27,335 cells)
     - :doc:`tile-hold-1`, 3d55032
   * - switch-revb-1 (55.188 um)
     - mrn_switch_revb
     - detail route (stalled)
     - 36.2
     - 0.0
     - 3.1
     - 9,476 markers
     - 2,721
     - (25.4% start)
     - :doc:`switch-revb`, 1df9ef8
   * - switch-revb-1 (58.32 um)
     - mrn_switch_revb
     - sign-off groups (PASS)
     - 32.7
     - 0.0
     - 4.8
     -
     - 0
     - 2594 (24.0% start)
     - :doc:`switch-revb`, 49e164c
   * - switch-outline-2
     - mrn_switch
     - global route (stopped)
     -
     - 
     -
     - GRT-0116
     -
     - (40.9% start)
     - :doc:`switch-outline`, 1df9ef8
   * - switch-outline-3
     - mrn_switch
     - global route
     - -9.0
     -
     - 8.2
     -
     - 
     - (23.3% start)
     - :doc:`switch-outline`, 1df9ef8
   * - node-ir-1 (so_ir3)
     - mrn_node
     - fill, sign-off ir
     - 11.2
     - 0.0
     - 5.5
     - 7 markers
     - 0
     - 4094
     - :doc:`node-ir-1`, 5e638a9
   * - node-ir-1 (so_ir4)
     - mrn_node
     - fill, sign-off ir
     - 10.0
     - 0.0
     - 4.4
     - 9 markers
     - 0
     -
     - :doc:`node-ir-1`, a80f1cf
   * - switch-revb-2 (M1 in the band)
     - mrn_switch_revb
     - detail route (stopped)
     - 10.4 (GR)
     - 0.0
     - 8.6 (GR)
     - 6,162 markers
     - 47 to 74
     - (25.4% start)
     - :doc:`switch-revb-2`, 3e3b33e
   * - switch-revb-2 (M1 inset 1.08 um)
     - mrn_switch_revb
     - detail route
     - 11.5
     - 0.0
     - 10.8
     - 6,370 markers
     - 23
     - (37.9%)
     - :doc:`switch-revb-2`, 270231e
   * - switch-revb-2 (corner rows at 10%)
     - mrn_switch_revb
     - detail route
     -
     - 
     -
     - 6,089 markers
     - 1,185
     -
     - :doc:`switch-revb-2`, 270231e
   * - switch-revb-2 (upper pins 1 um out)
     - mrn_switch_revb
     - detail route (stopped)
     -
     - 
     -
     - 6,044 markers
     - 89 (stopped)
     -
     - :doc:`switch-revb-2`, 2acc38c
   * - switch-revb-2 (port buffers beyond 20 um)
     - mrn_switch_revb
     - detail route
     -
     - 
     -
     - 6,321 markers
     - 27
     -
     - :doc:`switch-revb-2`, b03c16c
   * - switch-revb-3 (repairs on the inset database)
     - mrn_switch_revb
     - detail route, scripted repairs
     -
     - 
     -
     - 
     - 48 to 4,703
     -
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (0.024 um straps)
     - mrn_switch_revb
     - detail route
     - 21.7
     - 0.0
     - 13.5
     - 19,605 tracks over
     - 0
     - (37.9%)
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (0.024 um straps, 24 nm apart)
     - mrn_switch_revb
     - detail route
     - 27.9
     - 0.0
     - 11.4
     - 17,707 tracks over
     - 0
     - (37.7%)
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (single-cut stacks on the tracks)
     - mrn_switch_revb
     - detail route (stopped)
     -
     - 
     -
     - 19,756 tracks over
     - 127
     -
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (necks at the strap centres)
     - mrn_switch_revb
     - detail route (stopped)
     -
     - 
     -
     - 17,722 tracks over
     - 64
     -
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (necks)
     - mrn_switch_revb
     - detail route
     - 7.3
     - 0.0
     - 12.0
     - 18,942 tracks over
     - 0
     - (37.9%)
     - :doc:`switch-revb-3`, 0e6d7f7
   * - switch-revb-3 (necks, sign-off)
     - mrn_switch_revb
     - sign-off (ir 0.608% FAIL)
     - 31.5
     - 0.0
     - 10.6
     -
     - 0
     -
     - :doc:`switch-revb-3`, 0e6d7f7 and working tree
   * - switch-revb-3 (necks and face straps)
     - mrn_switch_revb
     - sign-off (PASS but recorded figures)
     - 45.2
     - 0.0
     - 11.7
     -
     - 0
     - 2484 (38.5%)
     - :doc:`switch-revb-3`, d856a00
   * - switch-revb-3 (Rev B top, first route)
     - mrn_node_revb
     - detail route
     -
     - 
     -
     - 
     - 502
     -
     - :doc:`switch-revb-3`, 0e6d7f7 and working tree
   * - switch-revb-3 (Rev B top, straps out of the halo)
     - mrn_node_revb
     - detail route
     - 15.4
     - 0.0
     - 6.3
     - 34 edges
     - 0
     - (61.8%)
     - :doc:`switch-revb-3`, d856a00
   * - node-revb-hold (release-1.0 database)
     - mrn_node_revb
     - routed, hold repair on open parasitics
     - 15.0
     - 0.0
     - 6.1
     -
     - 0
     -
     - :doc:`node-revb-hold`, 52728a0
   * - node-revb-hold (rebuilt top)
     - mrn_node_revb
     - sign-off slack and electrical
     - 10.6
     - 0.0
     - 6.3
     -
     - 0
     - (62.2%)
     - :doc:`node-revb-hold`, f148585
   * - release-1.0 tile
     - mrn_tile
     - sign-off (PASS)
     - 65.0
     - 0.0
     - 14.3
     -
     - 0
     - 4883 (66.0%)
     - :doc:`release-1.0`, 34ef614
   * - release-1.0 switch
     - mrn_switch
     - sign-off (PASS)
     - 25.0
     - 0.0
     - 11.1
     -
     - 0
     - (36.6%)
     - :doc:`release-1.0`, 34ef614
   * - release-1.0 node
     - mrn_node
     - sign-off (PASS)
     - 16.5
     - 0.0
     - 7.6
     -
     - 0
     - (58.8%)
     - :doc:`release-1.0`, 34ef614
   * - release-1.0 switch Rev B
     - mrn_switch_revb
     - sign-off (PASS)
     - 40.3
     - 0.0
     - 9.1
     -
     - 0
     - (37.9%)
     - :doc:`release-1.0`, 34ef614
   * - release-1.0 node Rev B
     - mrn_node_revb
     - sign-off (PASS)
     - 15.1
     - 0.0
     - 0.6
     -
     - 0
     - (62.3%)
     - :doc:`release-1.0`, 34ef614
   * - release-1.0 first run, node Rev B
     - mrn_node_revb
     - sign-off (FAIL: electrical)
     - 17.3
     - 0.0
     - 5.4
     -
     - 0
     - (62.4%)
     - :doc:`release-1.0`, fcbeef1
   * - release-1.1 tile
     - mrn_tile
     - sign-off (PASS)
     - 65.0
     - 0.0
     - 14.3
     -
     - 0
     - (66.0%)
     - :doc:`release-1.1`, 89adfcc
   * - release-1.1 switch
     - mrn_switch
     - sign-off (PASS)
     - 25.0
     - 0.0
     - 11.1
     -
     - 0
     - (36.6%)
     - :doc:`release-1.1`, 89adfcc
   * - release-1.1 node
     - mrn_node
     - sign-off (PASS)
     - 16.5
     - 0.0
     - 7.6
     -
     - 0
     - (58.8%)
     - :doc:`release-1.1`, 89adfcc
   * - release-1.1 switch Rev B
     - mrn_switch_revb
     - sign-off (PASS)
     - 27.7
     - 0.0
     - 9.8
     -
     - 0
     - (36.2%)
     - :doc:`release-1.1`, 89adfcc
   * - release-1.1 node Rev B
     - mrn_node_revb
     - sign-off (PASS)
     - 10.6
     - 0.0
     - 6.3
     -
     - 0
     - (62.4%)
     - :doc:`release-1.1`, 89adfcc
   * - release-1.2 tile
     - mrn_tile
     - sign-off (PASS)
     - 65.0
     - 0.0
     - 14.3
     -
     - 0
     - 27,326 (66.0%)
     - :doc:`release-1.2`, 54f363f
   * - release-1.2 switch
     - mrn_switch
     - sign-off (PASS)
     - 25.0
     - 0.0
     - 11.1
     -
     - 0
     - 19,682 (36.6%)
     - :doc:`release-1.2`, 54f363f
   * - release-1.2 node
     - mrn_node
     - sign-off (PASS)
     - 16.5
     - 0.0
     - 7.6
     -
     - 0
     - 30,683 (58.8%)
     - :doc:`release-1.2`, 54f363f
   * - release-1.2 switch Rev B
     - mrn_switch_revb
     - sign-off (PASS)
     - 45.2
     - 0.0
     - 11.7
     -
     - 0
     - 18,270 (38.5%)
     - :doc:`release-1.2`, 54f363f
   * - release-1.2 node Rev B
     - mrn_node_revb
     - sign-off (PASS)
     - 24.6
     - 0.0
     - 8.4
     -
     - 0
     - 31,647 (62.0%)
     - :doc:`release-1.2`, 54f363f
   * - node-views-1
     - mrn_node, Rev A and B
     - views against flat timing
     -
     - 
     -
     - 
     -
     - 
     - :doc:`node-views-1`, 54f363f
   * - release-1.3
     - all five levels
     - sign-off (PASS), the same figures as release-1.2
     -
     - 
     -
     - 
     - 0
     -
     - :doc:`release-1.3`, 8639c65
   * - node-eco-a-1
     - mrn_node
     - detail route (last repair)
     - 27.5
     -
     - 6.0
     -
     - 520
     -
     - :doc:`node-eco-a-1`, db3d718 + trial
   * - node-eco-a-1 (offset 12 ps)
     - mrn_node
     - detail route (last repair)
     - 27.5
     -
     - 6.0
     -
     - 1985
     -
     - :doc:`node-eco-a-1`, db3d718 + trial
   * - tile-clock-1 (i)
     - mrn_tile
     - fill
     - 50.7
     - 0.0
     - 7.0
     -
     - 0
     - 4659
     - :doc:`tile-clock-1`, 854c143
   * - switch-budgets-1
     - mrn_switch
     - fill, sign-off slack and electrical
     - 25.8
     - 0.0
     - 15.9
     - 24,082
     - 0
     -
     - :doc:`switch-budgets-1`, 1fc20f1
   * - router-parasitics-1
     - mrn_node
     - fill, sign-off slack, electrical and parasitics
     - 16.5
     - 0.0
     - 7.6
     - 10
     - 0
     -
     - :doc:`router-parasitics-1`, d90d1aa
   * - router-parasitics-1
     - mrn_node_revb
     - fill, sign-off slack, electrical and parasitics
     - 11.8
     - 0.0
     - 8.7
     - 11
     - 0
     -
     - :doc:`router-parasitics-1`, d90d1aa
   * - node-ports-clock-1
     - mrn_node
     - fill, sign-off timing
     - 12.6
     - 0.0
     - 7.4
     - 9
     - 0
     - 4080
     - :doc:`node-ports-clock-1`, 999b382
   * - node-ports-clock-1
     - mrn_node_revb
     - fill, sign-off timing
     - 21.7
     - 0.0
     - 8.5
     - 1
     - 0
     - 4075
     - :doc:`node-ports-clock-1`, 999b382
   * - node-hold-1 (x1)
     - mrn_node
     - fill, flat timing
     - 25.3
     - 0.0
     - 6.0
     - 7
     - 0
     - 3922
     - :doc:`node-hold-1`, 3595fdc
   * - node-hold-1 (x2)
     - mrn_node_revb
     - fill, flat timing
     - 18.1
     - 0.0
     - 6.6
     - 12
     - 0
     - 4053
     - :doc:`node-hold-1`, 3595fdc
   * - release-1.4
     - mrn_node
     - sign-off (open: levels), checks (flat clock tree fails)
     - 25.5
     - 0.0
     - 6.0
     -
     - 0
     - 3922
     - :doc:`release-1.4`, b0e2baf
   * - release-1.4
     - mrn_node_revb
     - sign-off (open: levels), checks (flat clock tree fails)
     - 17.9
     - 0.0
     - 6.6
     -
     - 0
     - 4053
     - :doc:`release-1.4`, b0e2baf
   * - clock-skew-1 (t1)
     - mrn_tile
     - fill
     - 65.2
     - 0.0
     - 11.0
     -
     - 0
     - 4645
     - :doc:`clock-skew-1`, working tree after 1e6f561
   * - top-buffers-1 (i)
     - mrn_node
     - fill, flat timing, clock tree
     - 38.1
     - 0.0
     - 6.0
     -
     - 0
     - 3914
     - :doc:`top-buffers-1`, working tree after 1e6f561
   * - top-buffers-1 (i)
     - mrn_node_revb
     - fill, flat timing, clock tree
     - 30.2
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`top-buffers-1`, working tree after 1e6f561
   * - release-1.5
     - mrn_node
     - sign-off (open: levels), checks (all pass)
     - 38.2
     - 0.0
     - 6.2
     -
     - 0
     - 3914
     - :doc:`release-1.5`, afcb1cc
   * - release-1.5
     - mrn_node_revb
     - sign-off (open: levels), checks (all pass)
     - 28.4
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`release-1.5`, afcb1cc
   * - partition-budgets-1 a
     - mrn_node
     - global route (failed: no room for hold repair)
     -
     - 
     -
     - 
     -
     - 
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 b
     - mrn_node
     - fill
     - 11.7
     - 0.0
     - 6.0
     -
     - 0
     - 4160
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 b
     - mrn_node_revb
     - fill
     - 13.9
     - 0.0
     - 6.0
     -
     - 0
     - 4133
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 c
     - mrn_node
     - fill
     - 19.4
     - 0.0
     - 6.0
     -
     - 0
     - 3977
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 c
     - mrn_node_revb
     - fill
     - 12.0
     - 0.0
     - 6.0
     -
     - 0
     - 3970
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 d
     - mrn_node
     - fill
     - 20.5
     - 0.0
     - 6.0
     -
     - 0
     - 4171
     - :doc:`partition-budgets-1`, trial on c94f391
   * - partition-budgets-1 d
     - mrn_node_revb
     - fill
     - 66.7
     - 0.0
     - 6.0
     -
     - 0
     - 4054
     - :doc:`partition-budgets-1`, trial on c94f391
   * - bench-survivors-1
     - mrn_tile
     - bench, mutants (29 of 30, 20 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-survivors-1`, bfc206c
   * - bench-survivors-1
     - mrn_switch
     - bench, mutants (29 of 30, 20 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-survivors-1`, bfc206c
   * - bench-survivors-1
     - mrn_node
     - bench, mutants (28 of 30, 18 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-survivors-1`, bfc206c
   * - release-1.6
     - mrn_node
     - sign-off (pass), checks (flat timing fails on partition budgets)
     - 38.2
     - 0.0
     - 6.2
     -
     - 0
     - 3914
     - :doc:`release-1.6`, db99bc5
   * - release-1.6
     - mrn_node_revb
     - sign-off (pass), checks (flat timing fails on partition budgets)
     - 28.4
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`release-1.6`, db99bc5
   * - release-1.6
     - mrn_tile
     - sign-off (pass; mutants 29 of 30)
     - 65.3
     - 0.0
     - 11.0
     -
     - 0
     - 4645
     - :doc:`release-1.6`, db99bc5
   * - eco-revb-id-1
     - mrn_node_revb_id
     - ECO on the frozen filled top (1 cell added, 5 nets rerouted)
     - 30.2
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`eco-revb-id-1`, 8bd9069 on release-1.6 layouts
   * - release-1.7
     - mrn_tile
     - sign-off (pass; mutants 29 of 30)
     - 65.3
     - 0.0
     - 11.0
     -
     - 0
     - 4645
     - :doc:`release-1.7`, 3276131
   * - release-1.7
     - mrn_switch
     - sign-off (pass)
     - 25.8
     - 0.0
     - 15.9
     -
     - 0
     - 2485
     - :doc:`release-1.7`, 3276131
   * - release-1.7
     - mrn_node
     - sign-off (pass), checks (flat timing fails on partition budgets)
     - 38.2
     - 0.0
     - 6.2
     -
     - 0
     - 3914
     - :doc:`release-1.7`, 3276131
   * - release-1.7
     - mrn_switch_revb
     - sign-off (pass)
     - 45.2
     - 0.0
     - 11.7
     -
     - 0
     - 2484
     - :doc:`release-1.7`, 3276131
   * - release-1.7
     - mrn_node_revb
     - sign-off (pass), checks (flat timing fails on partition budgets)
     - 28.4
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`release-1.7`, 3276131
   * - release-1.7
     - mrn_node_revb_id
     - sign-off (pass, frozen and goals met), checks (flat timing fails on partition budgets)
     - 28.4
     - 0.0
     - 6.0
     -
     - 0
     - 3923
     - :doc:`release-1.7`, 3276131
   * - grade-budgets-1 a
     - mrn_node_1150
     - prototype: fill, flat check (2,207 budget pins broken at SS)
     - 20.7
     - 0.0
     - 6.0
     -
     - 0
     - 4026
     - :doc:`grade-budgets-1`, working tree before e6b9684
   * - grade-budgets-1 m
     - mrn_node_1150
     - fill, flat check (22 budget pins broken; 1,394 port registers outside sign-off's window)
     - 10.1
     - 0.0
     - 15.0
     -
     - 0
     - 4064
     - :doc:`grade-budgets-1`, working tree before e6b9684
   * - grade-budgets-1 p
     - mrn_tile_1150
     - fill
     - 1.7
     - 0.0
     - 7.2
     -
     - 0
     - 4750
     - :doc:`grade-budgets-1`, 0e0aa59
   * - grade-budgets-1 p
     - mrn_switch_1150
     - fill
     - 7.3
     - 0.0
     - 8.8
     -
     - 0
     - 2494
     - :doc:`grade-budgets-1`, 0e0aa59
   * - grade-budgets-1 p
     - mrn_node_1150
     - fill, flat check (setup 6.0 at SS, hold -1.9 at FF; 30 and 627 budget pins broken)
     - 12.2
     - 0.0
     - 15.0
     -
     - 0
     - 4030
     - :doc:`grade-budgets-1`, 0e0aa59 and the top's settings of 7b65569
   * - release-1.8
     - mrn_tile_1150
     - sign-off (pass)
     - 1.5
     - 0.0
     - 7.4
     -
     - 0
     - 4750
     - :doc:`release-1.8`, a8a70e2
   * - release-1.8
     - mrn_switch_1150
     - sign-off (pass)
     - 19.5
     - 0.0
     - 8.8
     -
     - 0
     - 2494
     - :doc:`release-1.8`, a8a70e2
   * - release-1.8
     - mrn_node_1150
     - sign-off (pass), checks (flat timing and flat clock tree fail)
     - 12.3
     - 0.0
     - 15.2
     -
     - 0
     - 4030
     - :doc:`release-1.8`, a8a70e2
   * - credit-owed-1
     - mrn_tile
     - sign-off (record fails against release-1.8)
     - 46.4
     - 0.0
     - 8.5
     -
     - 0
     - 4669
     - :doc:`credit-owed-1`, fb39483
   * - release-1.9
     - mrn_tile
     - sign-off (pass)
     - 46.4
     - 0.0
     - 8.5
     -
     - 0
     - 4669
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_switch
     - sign-off (pass)
     - 25.8
     - 0.0
     - 15.9
     -
     - 0
     - 2485
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_node
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 28.0
     - 0.0
     - 3.0
     -
     - 0
     - 3880
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_switch_revb
     - sign-off (pass)
     - 45.2
     - 0.0
     - 11.7
     -
     - 0
     - 2484
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_node_revb
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 33.3
     - 0.0
     - 4.1
     -
     - 0
     - 3855
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_node_revb_id
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 33.3
     - 0.0
     - 4.1
     -
     - 0
     - 3855
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_tile_1150
     - sign-off (pass)
     - 2.4
     - 0.0
     - 9.6
     -
     - 0
     - 4775
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_switch_1150
     - sign-off (pass)
     - 19.5
     - 0.0
     - 8.8
     -
     - 0
     - 2494
     - :doc:`release-1.9`, ce67ddc
   * - release-1.9
     - mrn_node_1150
     - sign-off (fails: port register skew 44.1 ps)
     - 23.8
     - 0.0
     - 15.3
     -
     - 0
     - 4025
     - :doc:`release-1.9`, ce67ddc
   * - grade-port-skew-1
     - mrn_node_1150
     - clock ECO, sign-off's timing and clocks groups only (pass)
     - 23.2
     - 0.0
     - 13.9
     -
     -
     - 4025
     - :doc:`grade-port-skew-1`, 9e5ecca
   * - release-1.10
     - mrn_tile
     - sign-off (pass)
     - 46.4
     - 0.0
     - 8.5
     -
     - 0
     - 4669
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_switch
     - sign-off (pass)
     - 25.8
     - 0.0
     - 15.9
     -
     - 0
     - 2485
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_node
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 28.0
     - 0.0
     - 3.0
     -
     - 0
     - 3880
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_switch_revb
     - sign-off (pass)
     - 45.2
     - 0.0
     - 11.7
     -
     - 0
     - 2484
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_node_revb
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 33.3
     - 0.0
     - 4.1
     -
     - 0
     - 3855
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_node_revb_id
     - sign-off (pass), checks (flat timing fails on the partition budgets)
     - 33.3
     - 0.0
     - 4.1
     -
     - 0
     - 3855
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_tile_1150
     - sign-off (pass)
     - 2.4
     - 0.0
     - 9.6
     -
     - 0
     - 4775
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_switch_1150
     - sign-off (pass)
     - 19.5
     - 0.0
     - 8.8
     -
     - 0
     - 2494
     - :doc:`release-1.10`, c686740
   * - release-1.10
     - mrn_node_1150
     - sign-off (pass), checks (flat timing fails)
     - 23.2
     - 0.0
     - 13.9
     -
     - 0
     - 4025
     - :doc:`release-1.10`, c686740
