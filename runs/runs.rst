Runs
====

Each row is one run that decided something. Slack is at the slow corner with scan flops, clock gates, 5% derates and uncertainty, and ideal clocks before the tree. Records of the runs are beside this file. Only the base bank has reached detailed routing, and its router ended with no marker.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 9 11 8 10 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - Record
   * - bank base 1, growth 1.12, 150 ps feedthrough
     - a642a2e
     - detailed placement
     - -103.8
     - not read
     - not run
     - not run
     - 6,345
     - ``ulmac_bank_place.rst``
   * - bank base 2, growth 1.01, 180 ps, setup repair
     - a642a2e
     - global route
     - -35.4
     - not read
     - not run
     - 0
     - 6,720
     - ``ulmac_bank_place.rst``
   * - bank base 4, scan ports buffered
     - a642a2e
     - detailed placement
     - -30.4
     - -1608.3
     - -6 (SRAM ``wd_in``, ideal clocks)
     - 55 (run 3)
     - 6,727
     - ``ulmac_bank_place.rst``
   * - bank narrow 4
     - a642a2e
     - global route
     - -23.4
     - -43.7
     - not run
     - 72
     - 6,771
     - ``ulmac_bank_place.rst``
   * - bank base 5, depth 8
     - d8c16a2
     - detailed placement
     - -1.5
     - -14.9
     - not run
     - not run
     - 6,560
     - ``ulmac_bank_place.rst``
   * - bank narrow 5, depth 8
     - d8c16a2
     - global route
     - -30.9 placed, -259.0 routed globally
     - -1962.4 placed
     - not run
     - 68
     - 6,489
     - ``ulmac_bank_place.rst``
   * - bank base route 2, stock layer adjustment
     - a349e6a
     - global route (GRT-0116)
     - -26.1 after the tree
     - not read
     - +9.8 after the tree
     - 65
     - 6,707 before repair
     - ``ulmac_bank_route.rst``
   * - bank base route 3, adjustment 0.15 on M3 to M6
     - not committed
     - global route
     - -128.2
     - -53,818.4
     - -41.0
     - 0
     - 7,136
     - ``ulmac_bank_route.rst``
   * - bank base route 4, port buffers at their pins
     - 44b1335
     - global route
     - -150.9
     - -13,993.5
     - +8.7
     - 0
     - 7,129
     - ``ulmac_bank_route.rst``
   * - bank base route 5, SRAM clocks on the root net
     - 8fe2255, 7adabe8
     - GDS and sign-off
     - -166.3
     - -18,851.0
     - +6.2
     - 0
     - 7,027
     - ``ulmac_bank_route.rst``
   * - bank narrow route 5, same scripts
     - c7f9bf2
     - GDS and sign-off (OPEN)
     - -147.5
     - -15,089.2
     - +3.1
     - 0
     - 7,056
     - ``ulmac_bank_route.rst``
   * - top base, planned row
     - c98ed63
     - floorplan (MPL-0065)
     - not reached
     - not reached
     - not reached
     - not reached
     - 30,539 of cells in the shared region
     - ``ulmac_place.rst``
   * - top base, row widened to 1,285 um
     - c98ed63
     - detailed placement
     - -2865.9
     - -13,668,600
     - +15.1
     - not run
     - 133,568
     - ``ulmac_place.rst``
   * - top base, derived row, timing and routability modes on
     - a trial merge of the first area commits, not kept
     - global placement, stopped (overflow 0.63 at iteration 2,820)
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, derived row, 339 um shared region
     - 33c939d
     - global placement and resizing, before setup repair
     - -1549.1
     - -5,063,975
     - not read
     - not run
     - 20,163 of cells in the shared region
     - ``ulmac_place.rst``
   * - top base, derived row, 340 um, with setup repair
     - ffbccbb
     - detailed placement and repair
     - -636.4
     - -2,967,125
     - +6.0
     - not run
     - 22,281 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base, routed bank's views, placement modes off
     - 494d58b
     - detailed placement and repair
     - -595.0
     - -1,743,126
     - +8.2
     - not run
     - 20,517 of cells and taps in the shared region
     - ``ulmac_route.rst``
   * - top base clock tree, banks on a spine of their own
     - 2f9e78e
     - clock tree built and balanced, stopped in the repair after it
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base at 865531b, placed bank's views
     - 865531b
     - detailed placement and repair
     - -570.1
     - -1,977,506
     - +7.1
     - not run
     - 21,272 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base clock tree at 865531b
     - 865531b
     - clock tree built and balanced; repair stopped by hand on a test-mode path
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_route.rst``
   * - bank base, pin edge floorplan, repaired after routing
     - 44a6087
     - sign-off
     - -58.2
     - -1,876
     - +0.6
     - 0 markers
     - 3,708 of cells
     - ``ulmac_bank_route.rst``
   * - bank narrow, pin edge floorplan, repaired after routing
     - 44a6087
     - sign-off
     - -53.9
     - -1,609
     - -1.9
     - 0 markers
     - 3,667 of cells
     - ``ulmac_bank_route.rst``
   * - top base at 3b65fed, density 0.70, reset registers fenced
     - 3b65fed
     - detailed placement and repair
     - -394.0
     - -1,788,255
     - +6.0
     - not run
     - 25,046 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base at 1455266 with SLVT in synthesis (stopped in repair)
     - 1455266
     - placement repair, 2,160 iterations
     - -358.2
     - -329,465 (repair's own figure)
     - not read
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base at 1455266 with SLVT for repair only (stopped in repair)
     - 1455266
     - placement repair, 710 iterations
     - -581.1
     - -846,702 (repair's own figure)
     - not read
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, timing-driven global placement
     - 1455266
     - crashed in global placement (signal 11)
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base with SLVT and the register copies
     - 71d529e
     - detailed placement and repair
     - -300.7
     - -800,923
     - +3.7
     - not run
     - 25,139 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base with the scheduler's decode copies (not merged)
     - b8010c2
     - detailed placement and repair
     - -321.7
     - -931,159
     - +2.8
     - not run
     - 25,976 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base clock tree, spine redesign, on the placement of 3b65fed
     - 9bb3a1d
     - clock tree built and balanced; hold repair stopped by hand
     - -603.4
     - -2,562,558
     - -439.5
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base with the units flattened into their groups (not merged)
     - d502e11
     - detailed placement and repair
     - -375.7
     - -866,377
     - +2.6
     - not run
     - 24,724 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base with the area script in synthesis (not merged; stopped in repair)
     - wt-abc on 0859029
     - detailed placement, repair stopped at 360 iterations
     - -710.0
     - -989,012
     - not read
     - not run
     - 23,838 synthesized
     - ``ulmac_place.rst``
   * - top base, shared region at 62%
     - wt-util on 0859029 (flow of 71d529e)
     - detailed placement and repair
     - -298.7
     - -753,878
     - +0.7
     - not run
     - 25,023 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base after the shared units' depth work, region at 55% (planner's tree compare, fails the bench as Yosys reads it)
     - 6e38d5e
     - detailed placement and repair
     - -281.3
     - -597,820
     - +1.3
     - not run
     - 25,083 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base after the shared units' depth work, region at 62% (planner's tree compare, fails the bench as Yosys reads it)
     - ac7496b (as a32effd)
     - detailed placement and repair
     - -271.2
     - -655,362
     - +1.9
     - not run
     - 24,981 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base clock tree with balanced register trees, on the placement of 71d529e
     - 4c2c4bf and 6b03c07
     - clock tree built and balanced; hold repair stopped by hand
     - -601.5
     - -1,391,162
     - -310.0
     - not run
     - not read
     - ``ulmac_route.rst``
   * - bank base, closing ECO and late threshold swaps, signed off
     - 2937141
     - GDS and ``signoff run --record``, SIGNOFF PASS
     - +6.1
     - 0
     - +7.0
     - 0 router markers
     - 3,710 of cells
     - ``ulmac_bank_route.rst``
   * - bank narrow, closing ECO and late threshold swaps, signed off
     - 9337867
     - GDS and ``signoff run --record``, SIGNOFF PASS
     - +5.4
     - 0
     - +2.4
     - 0 router markers
     - 3,669 of cells
     - ``ulmac_bank_route.rst``
   * - top base at 052d09b, planner's operators restored, region at 62%
     - 052d09b
     - detailed placement and repair
     - -277.6
     - -782,206
     - +1.3
     - not run
     - 25,154 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base at 052d09b, clock tree with hold repair off, diagnostic global route
     - 052d09b
     - clock tree, global route with three congestion iterations
     - -464.6
     - -1,287,550
     - -239.4
     - 104,606
     - not read
     - ``ulmac_route.rst``
   * - top base at 052d09b, scan order by leaf and two rounds of hold chains on the kept tree
     - 052d09b
     - clock tree and hold chains, ``4_1_cts.odb`` written
     - -473.3
     - -1,441,385
     - -170.5
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base at f30eb6f, seventh round of depth work
     - f30eb6f
     - detailed placement and repair
     - -287.9
     - -613,885
     - +2.6
     - not run
     - 26,116 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base at 5cd4e28, one copy of the fill flag a channel
     - 5cd4e28
     - detailed placement and repair
     - -285.1
     - -566,984
     - +2.6
     - not run
     - 26,169 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base, tie columns and a 16 um LTE port region, on the RTL of 5cd4e28
     - e1e6dd3
     - detailed placement and repair
     - -277.6
     - -602,801
     - +4.5
     - 1,228 (diagnostic route of the placement, three iterations)
     - 26,223 of cells and taps in the shared region
     - ``ulmac_route.rst``
   * - the same, clock tree with scan order by leaf and hold chains
     - 023f3a3
     - clock tree and hold chains
     - -471.4
     - -1,207,173
     - -94.5
     - not run
     - not read
     - ``ulmac_route.rst``
   * - the same tree, stock global route stage, no hold repair
     - bf7bbd7
     - global route; setup repair stopped by hand after 67 minutes
     - -601.1 before repair, -470.3 when stopped
     - -1,898,986 before repair
     - -129.7
     - 0
     - not read
     - ``ulmac_route.rst``
   * - top base, register copies of round 8 (branch placements)
     - 15b038c
     - detailed placement and repair
     - -263.5
     - -387,626
     - not read
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, merged RTL with the write skid and the register copies
     - 5042012
     - detailed placement and repair
     - -290.7
     - -521,173
     - +4.7
     - not run
     - 26,467 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top narrow, tie columns
     - e1e6dd3
     - global placement diverged (overflow 0.229); legalization stopped after 27 minutes
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, timing-driven global placement, repair buffers kept
     - 5042012
     - global placement stopped by hand at iteration 1,970 (overflow 0.37 to 0.50)
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, timing-driven global placement, repair buffers taken out
     - 5042012
     - detailed placement and repair
     - -223.6
     - -359,145
     - +1.8
     - not run
     - 26,324 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top narrow, target density 0.77
     - 5042012
     - detailed placement and repair
     - -311.2
     - -708,931
     - +4.3
     - not run
     - 26,698 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base, tree and stock global route of the timing-driven placement
     - 5042012
     - global route; setup repair stopped by hand after 77 iterations
     - -480.6 after the tree, -953.5 at global route before repair, -573.6 when stopped
     - -1,022,189 after the tree
     - -99.8
     - 0
     - not read
     - ``ulmac_route.rst``
   * - top base, merged timing round 9, timing-driven placement on 8 threads
     - 7f4c4b1
     - global placement stopped by signal 11 in its first timing step
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, merged timing round 9, timing-driven placement on 4 threads
     - 7f4c4b1
     - detailed placement and repair
     - -167.0
     - -263,569
     - +3.4
     - not run
     - 26,802 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base, merged timing round 9, without the timing mode
     - 7f4c4b1
     - detailed placement and repair
     - -240.4
     - -458,739
     - +1.5
     - not run
     - not read
     - ``ulmac_place.rst``
   * - top base, tree of the timing-driven placement
     - 7f4c4b1
     - clock tree and hold chains
     - -669.4 before repair
     - -811,992
     - -262.4
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top narrow, timing-driven placement, target density 0.77
     - 7f4c4b1
     - detailed placement and repair
     - -166.2
     - -350,738
     - +5.2
     - not run
     - 26,843 of cells and taps in the shared region
     - ``ulmac_place.rst``

   * - top base, outer sinks off the register net, west and east branches
     - 22ddff6 (placement of 7f4c4b1)
     - clock tree and hold chains
     - -692.7 before repair
     - -684,641
     - -119.5
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, LTE port alone on the west branch, reset registers on the banks' leaves
     - 0a7cfd9 (placement of 7f4c4b1)
     - clock tree and hold chains
     - -681.9 before repair
     - -674,764
     - -127.6
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, tree balanced to the latest 1%
     - 185983a (placement of 7f4c4b1)
     - clock tree and hold chains
     - -630.0 before repair
     - -711,728
     - -136.9
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top narrow, first tree
     - 185983a (narrow placement of 7f4c4b1)
     - clock tree and hold chains
     - -529.8 before repair
     - -1,078,240
     - -117.6
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, repair in four passes
     - b2bd59e (RTL of 7f4c4b1)
     - detailed placement and repair
     - -7.6
     - -21.0
     - +3.4
     - not run
     - 26,864.6 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - top base, tree of the placement with the repair in passes
     - 185983a (placement of b2bd59e)
     - clock tree and hold chains
     - -489.5 before repair
     - -333,025
     - -140.7
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, stock global route of that tree, hold left to the chains
     - 185983a (placement of b2bd59e)
     - global route with its bounded repair (97 iterations)
     - -213.5 after repair, on the routed estimate
     - -504,630
     - -100.3, not repaired
     - 0
     - 127,013, 77% of the core
     - ``ulmac_route.rst``
   * - top base, tree fed from the port line's first buffer
     - ba9b3f5 (placement of b2bd59e)
     - clock tree, stopped in its setup repair
     - -482.7 before repair
     - -297,231
     - -151.1 before the chains
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, tree with the builder's insertion delay
     - ba9b3f5 (placement of b2bd59e)
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, LTE port branch from the spine root
     - 0edab27 (placement of b2bd59e)
     - clock tree; setup repair stalled at 840 iterations and stopped
     - -483.6 before repair, -103.7 at the stop
     - -276,108 before repair, -182,048 at the stop
     - -161.3 before the chains
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, two setup passes with the reconvergence credit off, scratch script on that tree
     - 0edab27 tree, scripts of 8aa273e
     - clock tree and setup repair, no hold chains
     - -149.8 (credit on)
     - -100,000 (credit on)
     - -158.6 before the chains
     - not run
     - 24.9% of 185,505 cells SLVT
     - ``ulmac_route.rst``
   * - top base, repair after the tree in the flow
     - b7be1c6 (tree of 0edab27)
     - clock tree, setup passes and hold chains
     - -150.3
     - -105,346
     - -83.2
     - not run
     - 126,759, 77% of the core
     - ``ulmac_route.rst``
   * - top narrow, tree and repair after it
     - b7be1c6 (tree of 0edab27)
     - clock tree, setup passes and hold chains
     - -171.0
     - -229,174
     - -95.3
     - not run
     - 118,584, 78% of the core
     - ``ulmac_route.rst``
   * - top base, merge of timing round 10, repair in four passes
     - 8b7981b (branch)
     - detailed placement and repair
     - -52.7
     - -53.8
     - not read
     - not run
     - 24,939.6 synthesized, 29.64% SLVT
     - ``ulmac_place.rst``
   * - top narrow, repair in four passes
     - b2bd59e (RTL of 7f4c4b1)
     - detailed placement and repair
     - -31.4
     - -5,386
     - +5.2
     - not run
     - 26,920.1 of cells and taps in the shared region
     - ``ulmac_place.rst``
   * - bank base, rebuilt from an empty build folder with the thread counts pinned per stage
     - 6eccabc
     - GDS and views, then ``signoff run``
     - +6.1 (late swap stage, as signed off)
     - not read
     - +3.0 (FF, late swap stage)
     - 0
     - not read
     - ``ulmac_bank_route.rst``
   * - top base, repaired RTL, global placement with the stack unlimited
     - 1b02494 (RTL of df91da3)
     - detailed placement, repair stopped in its first pass
     - -445.4 (at ``lte_tb_last``, reset-gated output)
     - not read
     - not run
     - not run
     - 26,244 synthesized, 28.06% SLVT
     - ``ulmac_place.rst``
   * - top base, LTE port's own reset copy, global placement
     - 1b028b5
     - resized after global placement, stopped in detailed placement
     - -1,016.3 (LTE FIFO valid gated with the packers' reset)
     - -2,498,367
     - not run
     - not run
     - 26,233 synthesized, 27.77% SLVT
     - ``ulmac_place.rst``
   * - top base, repaired RTL with short steps, scan links buffered before the repair passes
     - 6511d06 (RTL of b746ca8)
     - detailed placement and repair in four passes
     - -68.5
     - -37,057
     - -4.7 (ideal clocks)
     - not run
     - 28,589.1 of cells and taps in the shared region; 26,337 synthesized, 27.23% SLVT
     - ``ulmac_place.rst``
   * - bank base, rebuilt, whole ``signoff run``
     - 1b028b5
     - ``SIGNOFF PASS``, record included
     - +6.1 (late swap stage)
     - not read
     - +3.0 (FF, late swap stage)
     - 0
     - 3,710.07 of cells
     - ``ulmac_bank_route.rst``
   * - top base, slot consume decisions, on the placed bank's views
     - f02225c (RTL of 481c819)
     - detailed placement and repair in four passes
     - -64.4
     - -88,008
     - -6.5 (ideal clocks)
     - not run
     - 28,776.2 of cells and taps in the shared region; 26,387 synthesized, 27.38% SLVT
     - ``ulmac_place.rst``
   * - top base, tree of the 481c819 placement on the placed bank's views, no repair
     - 399c996 (placement of f02225c)
     - clock tree; killed by the memory limit in its report, ``4_1_tree.odb`` kept
     - -719.5 before repair (scratch read)
     - -2,636,600 before repair
     - -407.6 before the chains
     - not run
     - not read
     - ``ulmac_route.rst``
   * - top base, bank buses launched early on that tree, scratch script
     - 399c996 (tree above)
     - 566 launch registers on new leaves, ``repair_design``
     - -682.3
     - -2,608,900
     - -520.7
     - not run
     - not read
     - ``ulmac_route.rst``
   * - bank base, rebuilt on the flow of adac004, whole ``signoff run``
     - 29779b1
     - ``SIGNOFF PASS``, record included
     - +6.1
     - 0
     - +7.0 (FF)
     - 0
     - not read
     - ``ulmac_bank_route.rst``
   * - bank narrow, rebuilt on the flow of adac004, whole ``signoff run``
     - 29779b1
     - ``SIGNOFF PASS``, record included
     - +5.4
     - 0
     - +8.7 (FF)
     - 0
     - not read
     - ``ulmac_bank_route.rst``
