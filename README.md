# Dibble-ULMAC

Dibble-ULMAC is the uplink MAC multiplexer of an LTE-NR handset modem for split-bearer dual connectivity. Ciphered PDCP PDUs arrive on a 256-bit valid/ready stream and are written byte-aligned into a six-bank segment store. Logical channel prioritization, a split unit and sequence ownership decide which leg sends each PDU, and two packers build NR and LTE MAC transport blocks at one 32-byte word per cycle each. The block targets 983.04 MHz in ASAP7 as six hardened bank partitions beside the shared logic in a strip of about 6:1, with a narrow revision 8% shorter from the south built from the same netlist.

![Routed bank partition on the pin edge floorplan, base revision](runs/ulmac_bank_route.png)

The picture is the routed bank partition of the base revision after its repair stage (`runs/ulmac_bank_route.rst`, section "Pin edge floorplan"): the SRAM group stands in the middle of the core with rows on both pin edges. The top placed on the RTL of 481c819 on the placed bank's views is in `runs/ulmac_place_481c819.png`, and on that of b746ca8 in `runs/ulmac_place_b746ca8.png` (placement density). The top placed with the repair in passes (flow of b2bd59e, RTL of 7f4c4b1) is in `runs/ulmac_place_b2bd59e.png`, the narrow top placed the same way in `runs/ulmac_place_narrow_b2bd59e.png`, the earlier placement of 7f4c4b1 in `runs/ulmac_place_7f4c4b1.png`, the placed narrow top of 7f4c4b1 in `runs/ulmac_place_narrow.png`, and the congestion map of a diagnostic global route without overflow, on the tree of bf7bbd7 with 30 iterations, in `runs/ulmac_grt_bf7bbd7.png`.

## Status

The design is not signed off. The RTL repairs the reset handshakes, the PDU input's hold on a channel, the gaps between blocks and the split threshold, each with a bench check that fails on the RTL of 2b05229 (`runs/rtl_repairs.rst`). It shortens grant-to-first-word latency, which still misses 14 cycles in 18 cases (20 before b746ca8, whose word planners step short SDUs straight from the list), and the sustained workload misses its goal. Each reset-gated output has a reset copy of its own beside its gate (13a5940): on the placement of b746ca8 the six core-domain outputs meet after global placement, and the two AXI responses `axi_bvalid` and `axi_rvalid`, gated with the register domain's synchronizer output, miss before repair; after repair they meet on that placement (+6.6 and +25.3 ps), and since 635e883 they take that output on a net of their own, which has not been placed. The bank RTL did not change. Both banks were rebuilt from an empty build folder with the flow of adac004, and both end `SIGNOFF PASS` with every check, `record` included, at 29779b1, with the same figures as before (`runs/ulmac_bank_route.rst`, section "Rebuild on the flow of adac004"). The top synthesizes to 196,769 cells with 27.38% SLVT on 481c819 (196,323 and 27.23% on b746ca8). Placed on b746ca8 with the repair in four passes, it reads -68.5 ps and -37.1 ns at the slow corner, against the placement goal of -51 ps (-7.6 ps at 7f4c4b1), the worst endpoint being the LTE word planner's `head_hot`, which the short steps reach from the LTE list's bypass (`runs/ulmac_place.rst`, picture `runs/ulmac_place_b746ca8.png`). Since 481c819 each of the word planners' queue slots decides ahead of the head's select what a step would consume, which `make formal` proves equal to the decision taken from the selected head; an unplaced estimate of the LTE planner's worst register path moved from +66.1 to +120.4 ps (`runs/rtl_repairs.rst`), and the top has not yet been placed on it with the routed banks' views. Placed on the placed bank's views with the repair in four passes, it reads -64.4 ps and -88.0 ns at the slow corner, a miss of the -51 ps goal, with the LTE word planner's `head_hot` at +3.4 ps and the worst endpoints in the scheduler's windows and the LTE leg's planner (`runs/ulmac_place.rst`, picture `runs/ulmac_place_481c819.png`). A rewrite of the planner's compares as sums of products, aimed at the start of those paths, gained nothing in synthesis and was not merged (`runs/rtl_repairs.rst`). The tree of that placement (scripts of 399c996) was read before any repair: the shared logic's registers come 55 ps after the banks' registers at SS, and setup is -719.5 ps, led by the broadcast and the command buses into the banks. Launching those buses' registers up to 120 ps early from their branches' balance chains gained 37 ps on the broadcast and nothing on the NR command bus, since 71 of the launch registers are short of setup on their own inputs as well and 18 sit behind a clock gate, so it was not taken into the flow (`runs/ulmac_route.rst`). Read path by path, those two buses' worst paths carry the placed bank's view, whose setup arcs are about 348 ps and whose clock tree paths of 0 and 767 ps make the tree hang the banks 383.5 ps early, against about 99 ps and 246.4 ps in the routed banks' views; they also run on wires without buffers from an INVx5 and an INVx4, with slews of 740 and about 600 ps, through two banks' feedthroughs. Placement with ideal clocks also gave every path into a bank a credit of the bank's insertion, which the tree takes away, so since b23f296 the placement stages give the banks' clock pins that insertion as negative ideal latency and the tree stage removes it (`runs/ulmac_place.rst`, section "Bank clock latency before the tree"); the top has not been placed with it. The top's clock tree with its repair, below, was built on the RTL of 7f4c4b1 and does not describe the repaired RTL, and the top has not been routed in detail. Figures below name the run and commit that made them. CI passed at 399c996, after which only documents and records changed, at adac004, the last change to the formal checks, at 481c819, the last change to RTL and bench, and at b23f296, the last change to the flow, in a fresh clone with an empty build folder (69 minutes beside both banks' flows).

Closed:

- the specification, with the design review table, the reference model and two Murphi models of sequence ownership; `make model` passes with the pipeline model rewritten for takes of up to four PDUs (four runs, up to 7.4 million states)
- the RTL of every unit at full size (18 SRAMs, 12 channels, 256-bit data paths), lint-clean in Verilator and elaborated by Yosys
- the repairs of the reset handshakes, the PDU input's hold on a channel, grant-to-first-word latency, gaps between blocks and the split threshold, each with a bench check that fails on the RTL of 2b05229 and passes on that of df91da3 and later (`runs/rtl_repairs.rst`): every ready and valid output is low from the third core edge (second `clk_reg` edge) of a reset and the grant readies are high in the first cycle after it; the input starts a channel's next PDU behind its own uncommitted one, stalls at most three cycles at each end of a PDU and shows a burst in `pdcp_room` by the 16th edge; back-to-back NR blocks that end at a word end, blocks of 30-byte SDUs and LTE blocks whose first word is header alone leave no idle cycle; the secondary leg of a split bearer stops at the SDU that takes the backlog to `CH_THRESH`
- grant-to-first-word latency in the cases of the interface's bound that the design meets: 13 cycles with 1, 3 and 16 SDUs on NR and 13, 13 and 12 on LTE, 14 behind one short SDU on NR and 13 on LTE, 14 with two one-byte SDUs on either leg, 13 or 14 with 16 or 17 PDUs of one LTE channel and with one PDU in each of 1 to 7 LTE channels (`latency` run at b746ca8). The planners rank the next channel while allocating the current one, the packers take two SDU list entries a cycle, and the word planners step two short SDUs straight from the list (design review T2)
- the testbench, twelve runs written from the specification, all passing on the RTL at both levels: the resets run includes a channel enabled again while a leg owns its PDUs (design review T7, fixed in the windows), status reads during a core reset, which return the reset state (T6, fixed in the register file), and `pdcp_ready` in each cycle around the end of a core reset, high in the first cycle after it with a PDU taken there; the collision run checks that legs reading disjoint banks lose no cycle to each other, and that the older block wins a bank clash when its grant came 186 to 197 cycles before the other's; the `lte_many` run checks LTE headers of 84 to 97 bytes byte by byte in back-to-back blocks, and the `latency` run a bucket that reaches zero exactly after four SDUs
- coverage and mutants in CI: coverage 99.28% of lines and 98.99% of branches at the top, 98.31% and 97.14% in the bank (CI at b746ca8 and 635e883); the mutant draws of CI are in the table below and in `runs/mutants.rst`. The collision run now also has NR stream a 2047-byte PDU while the input writes another ring in every bank phase, and NR must lose no cycle, which 5 of 24 phases fail on the RTL before the write skid
- the visibility bound (design review P3): the interface states that a grant accepted at the 12th edge after a PDU's last beat, or later, takes the PDU into account, 2 to 6 edges behind an idle input, derived from the PDU input's queue of three beats under the room lag's rule. The scoreboard holds the RTL to both bounds, the `visibility` run grants from two cycles before each bound to one after on both legs, and the check fails with either bound one cycle tighter. PDUs offered outside the room lag's rule have no bound and are not checked (`doc/verification.rst`, bench of fc8a824)
- the room lag: `pdcp_room` accounts for a PDU by the 16th edge after its last beat, derived from the PDU input's queue and stated in `doc/interface.rst`; the bench's source offers a channel again only from that edge on, in every run, and a monitor fails when room still shows there after a PDU that took it (seen to fail with the bound set to 14); the `room` run passes at seeds 1 to 64 (design review S3)
- timing-driven global placement of the top, with the repair's buffers taken out after each timing step: the same netlist placed 67.1 ps better (-223.6 ps against -290.7 ps at 5042012), and its tree started setup at -480.6 ps against -750.3 ps, with hold at -99.8 ps and -6.2 ns after the chains (`runs/ulmac_place.rst`, `runs/ulmac_route.rst`)
- the placement goal of both revisions of the top: the base top at -7.6 ps and -21.0 ps of TNS at the slow corner with scan flops, clock gates, OCV and uncertainty, five endpoints failing, on the RTL of 7f4c4b1 with the setup repair after placement run in four passes (flow of b2bd59e). One pass had left -167.0 ps, and the passes took it to -63.2, -29.9 and -7.6 ps, since other endpoints come up as the worst are mended. Hold with ideal clocks is +3.4 ps, and the repair's threshold swaps take the placed cells to 23.7% SLVT (`runs/ulmac_place.rst`). The narrow top places at -31.4 ps and -5.4 ns with the same four passes (-166.2, -87.0, -64.0, -31.4 ps), hold +5.2 ps, 24.3% SLVT, picture `runs/ulmac_place_narrow_b2bd59e.png`
- the top's clock tree spread (design review T11, improved): the LTE port's registers and clock gates hang on a branch of their own, fed from the spine root by a line and balanced alone, the banks' reset registers on their banks' leaves, the register tree is fed from the spine root, and the branches are balanced up to the latest 1% of the registers. On the placement of b2bd59e the tree of 0edab27 puts the clk_core registers within 29.2 ps between p1 and p99 at SS and 33.2 ps at FF (31.6 and 77.5 ps on the tree of 185983a, 134.1 ps at SS on the tree of 7f4c4b1 before), 76 ps earlier than before (956.8 ps at SS), and setup before any repair totals -276.1 ns against -313.1 ns. Hold after its repair and chains is -83.2 ps and -2.6 ns with 15,335 chain buffers (-140.7 ps and -9.0 ns with 16,804 on the tree of 185983a, -262.4 ps and -53.3 ns with 23,794 before). The narrow top's tree of 0edab27 spreads the registers over 30.0 ps at SS and 38.9 ps at FF (`runs/ulmac_route.rst`)
- the scan links between banks: each bank's scan output drove the next bank's scan input with no cell between, and the link across the shared region took 886 ps of wire; after the tree, `bank_links.tcl` puts a buffer every 60 um on such links, 128 buffers on 40 links (0edab27, `runs/ulmac_route.rst`)
- the narrow top placed again: with a target density of 0.77 its global placement converges where it diverged at 0.70, at -311.2 ps on 5042012 without the timing mode and -166.2 ps on 7f4c4b1 with it
- the reset pins' bounds after the tree: the pins take their clocks without a reference pin, and the bound that failed by 376.6 ps on the tree of 5042012 meets with 851.4 ps
- the bank partition on the pin edge floorplan, routed, repaired after routing by a scripted stage, given faster thresholds by a second one, closed by a sizing ECO with its own routing and a last threshold pass, and finished in both revisions with no router marker (`runs/ulmac_bank_route.rst`). Both revisions end `SIGNOFF PASS` with `--record`, the narrow one with the hold stage of bd1f92e with +5.4 ps of setup and +8.7 ps of hold (FF), and the base one at 2937141 with +6.1 ps of setup and +7.0 ps of hold (FF). Rebuilt from the committed flow, both repeated those figures exactly and ended `SIGNOFF PASS` with every check, the narrow bank at 6ff8533 and the base bank at 1b028b5 (74 minutes)
- the scan flush of the routed bank's netlist: eight chains of 337 and 338 flops, every bit as shifted in (`make scan-flush-bank`, `runs/scan_flush.rst`; run on the earlier floorplan)
- the top's scan chains restitched by clock leaf after the tree, in the base revision's order for both revisions (`scan_reorder.tcl`): the scan inputs under 10 ps of hold fell from 17,435 to 2,087 on the tree of ac7496b, and a wrong order file stops the stage (`runs/ulmac_route.rst`)
- the pin offset between `clk_reg` and `clk_core` at the block's pins: 20 ps either way, budgeted in the SDC on top of the 30 and 8 ps uncertainty on the crossings between the two clocks (50 and 28 ps), derived in the plan and required of the clock controller in the integration notes; the top's `signoff run --early` passes its sdc, constrained and exceptions checks with it
- the pin comparison of the two revisions in the flow (`make pin-compare`): on the present floorplans the top's 755 north, west and east pins are at identical places and its 346 south pins in order, moved up 11.07 um with the south edge, and the bank's 2,621 pins are at identical places; a moved pin fails it (`runs/pin_compare.rst`)
- `make signoff`, one target that builds both levels of both revisions from a clean checkout to GDS, the bank's ECOs included, runs `signoff run` on each and then every own check; it stops at the first level that cannot be built or fails, and since the top has not been routed in detail it cannot pass today
- the project's own checks across the hierarchy, each seen to fail on a bad input: flat timing, core-clock skew, the IR drop of both levels added, clock-path slew and the SLVT share (`make own-checks`, `runs/own_checks.rst`). The flat checks load all three thresholds' libraries, where they had left 2,843 of the top's SLVT cells untimed
- the top's floorplan routes: tie cells of the outer banks' chain inputs stand in columns beside the banks' outer edges, the LTE port region is 16 um wide, and the clock gates' own trees route without a non-default rule. A diagnostic route of the placement left 1,228 units of overflow in place of 53,947, and the stock global route stage routed the tree with its hold chains (20,946 buffers) without overflow, in 10 extra iterations (design review T8, T9; `runs/ulmac_route.rst`, bf7bbd7 on the RTL of 5cd4e28)
- the top's clock tree on that floorplan: the clk_core registers within 28.0 ps between p1 and p99 at SS (37.8 ps at FF), the bank pins within 3.7 ps, hold after the chains -94.5 ps and -7.1 ns in place of -170.5 ps and -63.8 ns
- the narrow bank's hold margin: a hold stage of threshold swaps takes its worst hold from +2.4 to +10.4 ps at SS and +8.7 ps at FF, and the narrow revision still ends `SIGNOFF PASS` (`runs/ulmac_bank_route.rst`)
- CI in a fresh clone with an empty HOME, with coverage and mutants of both levels: passed in 96.3 minutes at 399c996, beside both banks' closing stages and sign-off runs and the top's placement, in 86.9 minutes at adac004 and in 98.2 minutes at 481c819, each beside the rebuild of both banks and the top's placement, in 62.2 minutes at 635e883 and in 74.2 minutes at b746ca8, each beside the top's placement, in 82.0 minutes at 6ff8533 and in 81.5 minutes at da95165, the repaired RTL, each beside top placements and the banks' rebuilds and sign-off on the same cores; in 25.6 minutes at b4ab269, with the mutant miters and the visibility bound, beside two runs of the top's tree; in 20.9 minutes at b2bd59e, the last change to the flow, in 20.2 minutes at commit 7f4c4b1, the last change to RTL and bench, and in 19.2 minutes at 6051389 (and at 48fa9c1, b5fff25, 5cd4e28, 28677d1, 894a8fb, 3fc1dbe, 052d09b, 897effc, 9fea152, b3183f6 and 673cb19)

Open, each with its figure in `signoff/pending`:

- Top timing after the tree: on the placement of b2bd59e the tree of 0edab27 leaves setup at -483.6 ps and -276.1 ns before any repair. In the worst pairs the launch register's clock comes about 50 ps after the capture register's, and the derates on the part of the tree that the two do not share cost about 50 ps more after the credit, over thousands of endpoints (read on the global route of the tree of 185983a). The repair after the tree (b7be1c6) buffers the scan links between banks, runs `repair_design`, and then two setup passes without buffering and with the reconvergence credit off, since with it an iteration took about 14 s; it ends at -150.3 ps and -105.3 ns of setup and, after 15,335 chain buffers, -83.2 ps and -2.6 ns of hold, with 449 endpoints short of a full chain. The worst endpoints are the broadcast and the LTE command bus into u_bank0 and u_bank5, which the passes cannot buffer, and the NR grant input's registers. The narrow top ends at -171.0 ps and -229.2 ns, hold -95.3 ps. On the RTL of 481c819, the tree of the placement on the placed bank's views reads -719.5 ps and -2,636.6 ns before any repair, with the broadcast into u_bank0 to u_bank2 at -719.5 ps and the command buses at -602.1 to -667.6 ps; an early clock for the buses' launch registers gained 37 ps on the broadcast and nothing on the NR command bus. The stock global route of the earlier tree of 185983a ended without overflow at -213.5 ps and -504.6 ns after its bounded repair; the trees of 0edab27 have not been routed (`runs/ulmac_route.rst`). Timing round 10 of the RTL (the scheduler's selects, compares and copies, per-half copies of the broadcast and read slots, the core reset registered in each unit) is not merged: each of its two parts placed with one repair pass, at -151.4 and -187.1 ps against -167.0 ps, and their merge passes CI (8b7981b, on a branch) but synthesizes to 183,523 cells with 29.64% SLVT against at most 28%; placed with the repair in four passes it ends at -52.7 ps, against -7.6 ps for 7f4c4b1 (`runs/ulmac_place.rst`).
- Narrow partition utilization, a miss: the narrow bank is 49.35% full on its final database by the plan's measure, taps included, against at most 48% (48.85% without the taps, 47.01% placed). `make utilization-check` judges both revisions on the placed and the final databases, and the narrow final one fails.
- The AXI responses `axi_bvalid` and `axi_rvalid` are gated with the register domain's synchronizer output, which must reach them at the second `clk_reg` edge of a reset, so no registered copy can serve them. On the resized database of b746ca8, before repair, they missed their output budget by 136.0 and 102.3 ps, gated from the inverted reset net that feeds the register file's clock gate enables, behind its buffer tree, while the AXI readies meet by 330 ps or more. After the placement's repair they meet by 6.6 and 25.3 ps. Since 635e883 the synchronizer gives them a second output from its last stage, ungated in scan test, not yet placed. The six core-domain outputs with copies of their own meet by 209.6 to 378.7 ps on that database (`runs/ulmac_place.rst`).
- Grant to first word misses 14 cycles in 18 cases, each held in the `latency` run to the figure it reaches and to 14 by `make latency-strict`, which fails: NR blocks of 4 to 16 one-byte SDUs take 15 to 18 cycles, LTE blocks of 4 to 16 one-byte SDUs 15 to 21, LTE blocks of eight SDUs of 1 to 31 bytes 15 to 18, an LTE grant for 32 PDUs of one channel 23, and one for a PDU in each of 8 to 12 LTE channels 15 to 19. A step rotates at most two SDUs of one source word (the rotator is a bank module), and the planner allocates at most four PDUs and one channel a cycle. A look-ahead in the prefetch engines took the 32-PDU grant to 20 cycles for about 3,700 cells and was not merged (`runs/rtl_repairs.rst`, RTL of b746ca8).
- Size and shape: the top synthesizes to 196,769 cells on the RTL of 481c819 (196,323 at b746ca8, 195,665 at df91da3, 182,042 at 7f4c4b1) against a bar of 48,000, mostly from the four-SDU planners, the timing work and the repairs' two-entry hand-over in the packers; its shared region at 62% needs 369 um, so the die is 1205.1 by 139.6 um, 8.6 to 1 against about 6 to 1 (design review T1). Its synthesized netlist is 27.38% SLVT, within the limit of 28% (28.06% at df91da3); the check reads the final netlist, which the top does not have yet.
- The top has no detailed routing, GDS or sign-off run, since setup after the tree is far from met. The own checks across the hierarchy have no routed top to read, and no SDC sets a clock-path slew limit, so that check prints NOT JUDGED and fails (`runs/own_checks.rst`).
- Mutant survivors: CI's draw at 481c819 leaves 6 and 26 at the top (LTE header byte 64's write enable held on, a register file gate's clock inverted) and 101 in control (the ring state's `ring_empty[2]` stuck at 0), as the draw at b746ca8 did, where 635e883 drew no 101; 101 is argued equivalent from the present code and not proved; 103 (`app_direct_valid` inverted in `direct_before` of channel 9) is now caught by the `visibility` run. The bank keeps 1, 23 and 101. `make formal` proves top 6, bank 1 and bank 101 to change no output of their units, each under one assumption about the unit that drives it, and fails each proof with its assumption taken away; the assumptions are asserted inside the design by `make formal-checks` over the twelve runs, each shown to fire on a broken driver, but none is proved on its driving unit. The two inverted clock-gate pins (top 26, bank 23) are argued in `runs/mutants.rst`; top 26 can change the scheduler's fill one core cycle early, which the interface allows.
- Sustained throughput: on the workload of the interface page (twelve rings of 128 words, both legs granted back to back from a full store) the bench's `workload` run gives 1766 words per 1000 cycles at its seed, and `make throughput` a mean of 1850.0 over seeds 1 to 15 (1738 to 1940), against 1950, on the RTL of b746ca8 and df91da3 alike (1790 and 1847.7 on that of 7f4c4b1). The reference model predicts 1852.0 over the same seeds: a full store holds only 982 words under the room rule, and the legs lose about 3% of their cycles to bank collisions and 1 to 2% of their words to padding (`doc/model.rst`, design review T4).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 983.04 MHz, no negative slack at sign-off; placement goal no worse than -51 ps | bank signed off +6.1 ps base, +5.4 ps narrow; top placed and repaired -64.4 ps and -88.0 ns on the RTL of 481c819 on the placed bank's views, -68.5 ps and -37.1 ns on that of b746ca8 on the routed banks' views (base, each a miss of the placement goal), -7.6 ps (base) and -31.4 ps (narrow) on that of 7f4c4b1; after the tree and its repair -150.3 ps and -105.3 ns (base), -171.0 ps and -229.2 ns (narrow) | bank `signoff run --record` at 2937141 and with the hold stage of bd1f92e (`runs/signoff.csv`), both again at 29779b1 on a rebuild; `runs/ulmac_place.rst`, the flow of f02225c on the RTL of 481c819 and of 6511d06 on that of b746ca8, and b2bd59e on the RTL of 7f4c4b1; `runs/ulmac_route.rst`, tree of 0edab27 with the repair of b7be1c6 |
| Hold | no negative slack | bank +7.0 ps base (FF), +8.7 ps narrow (FF; +10.4 ps at SS); top placed +3.4 ps with ideal clocks; after the tree, its repair and the hold chains -83.2 ps and -2.6 ns (base), -95.3 ps and -1.9 ns (narrow) | same; `runs/ulmac_place.rst`, b2bd59e; `runs/ulmac_route.rst`, tree of 0edab27 with the repair of b7be1c6 |
| Uncertainty, derates, port budgets | 30 / 8 ps, 5%, 10% on SRAMs, the limits' budgets; the pin offset between `clk_reg` and `clk_core` budgeted at 20 ps on top (50 / 28 ps on their crossings) | bank `signoff run`: sdc, constrained and exceptions pass; top `signoff run --early` on the synthesized netlist: sdc (21 items), constrained and exceptions pass | bank sign-off runs; top `signoff run --early` at c2cf604, RTL of 7f4c4b1 |
| Core-clock skew | 100 ps | bank 40.7 ps base, 44.5 ps narrow; the top's own registers 29.2 ps between p1 and p99 at SS, 33.2 ps at FF, on the tree of 0edab27 (not the check's measure); across the hierarchy 275.4 ps on the tree of 023f3a3 with estimated top parasitics that leave 19,202 drivers without full parasitics (check failed) | bank sign-off runs; `make hier-skew`, `runs/own_checks.rst` |
| Sustained throughput | at least 1950 words per 1000 cycles | missed: 1766 at the bench's seed; mean 1850.0 over seeds 1 to 15 (1738 to 1940) | bench `workload` and `make throughput` on the RTL of 481c819 (b746ca8 alike); design review T4 |
| Grant to first word | at most 14 cycles | missed in 18 cases: NR 13, 13, 13 and LTE 13, 13, 12 (1, 3, 16 SDUs), 14 (NR) and 13 (LTE) behind one short SDU, 14 with two one-byte SDUs; NR 15 to 18 and LTE 15 to 21 with 4 to 16 one-byte SDUs, LTE 15 to 18 with eight SDUs of 1 to 31 bytes, 23 with 32 PDUs of one channel, 15 to 19 with a PDU in each of 8 to 12 channels | bench `latency` and `make latency-strict` on the RTL of 481c819 (b746ca8 alike), `runs/rtl_repairs.rst` |
| Coverage | 90% of lines and branches | top 99.29% and 99.00%; bank 98.31% and 97.14% | `signoff run --only coverage`, CI at 399c996, 481c819, adac004 and b23f296 |
| Mutants | the limits' bars | top 28 of 30, 19 of 20 in control (20 of 20 at 635e883); bank 28 of 30, 19 of 20 | CI at 399c996, 481c819, adac004 and b23f296 |
| Partition utilization | 42% base, at most 48% narrow | narrow missed: 49.35% on the final database by the plan's measure (48.85% without taps), 47.01% placed; base 42.80% placed, 45.16% final | `make utilization-check` on the placed banks at 5b6aca5; final figures from the signed-off banks' cell areas in `runs/signoff.csv` with the taps added, `runs/check_floorplan.rst` |
| SLVT share | at most 28% of cells | bank 8.92% base, 8.76% narrow; top 27.38% of the synthesized cells on the RTL of 481c819 (27.23% at b746ca8, 28.06% at df91da3), 23.7% of the placed ones at 481c819, 23.5% at b746ca8, 23.7% at 7f4c4b1 (24.3% narrow) | `make vt-share`'s count, `runs/own_checks.rst`; `runs/ulmac_place.rst` |
| Channels between partitions | at most 12 um | 4.104 um | `runs/ulmac_place.rst` |
| Routing layers | partitions M6, top M7 | bank routed to M6; top set to M7 | bank sign-off runs |
| Global route overflow | none before detailed routing | top 0 in the stock global route stage (trees of bf7bbd7, of the timing-driven placement of 5042012 and of the placement of b2bd59e) and in diagnostic routes with 30 iterations on the trees of bf7bbd7 and 5042012 (104,606 on the floorplan of 052d09b) | `make -f flow/top.mk top-grt`, `top-grt-diag`, `runs/ulmac_route.rst` |
| Static IR drop | 2% per rail (1% per level) | bank 0.59% base, 0.75% narrow; placed top's share 1.30% VDD, 1.24% VSS at 8aca4ca | bank sign-off runs; `make ir-sum`, `runs/own_checks.rst` |
| Cells | about 166,000 (25,000 a bank, 16,000 shared) | 6 x 25,205 + 196,769 = 347,999 | bank sign-off run; top synthesis on the RTL of 481c819 |
| Aspect | about 6:1 | 1205.1 by 139.6 um, 8.6 to 1 | top floorplan at 7f4c4b1 |
| Narrow revision pins | south in order, others unmoved | top: 755 north, west and east pins at identical places, 346 south pins in order at the same x, moved up 11.07 um with the edge; bank: 2,621 pins at identical places | `make pin-compare` at 5b6aca5, top floorplans on the placed banks' views, `runs/pin_compare.rst` |

## Building

You need the tools installed on this machine: OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, model self-test, four-state check, mutant miters, bench on both levels, then side by side the bank flow through placement with the floorplan check of both revisions, top synthesis with `signoff run --early` on both levels, and coverage and mutants of both levels |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make throughput` | the sustained workload at seeds 1 to 15, after `make bench`; fails when the mean is under the goal |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make formal` | the mutant miters of `formal/`, each also run without its assumption, which must then fail, and a proof that the word planners' head stays one-hot and that each queue slot's consume decision equals the one taken from the selected head, each also run where it must fail (in CI) |
| `make formal-checks` | the bench with the miters' assumptions asserted inside the design, after `make bench` |
| `make model` | Murphi models of sequence ownership (outside CI) |
| `make figures` | the reference model's figures |
| `make bank-place rev=base` | the bank flow through placement; `rev=narrow` for the narrow revision |
| `make floorplan-check` | the floorplan and scan check on the placed base bank; `rev=narrow` for the narrow bank |
| `make utilization-check` | the partition utilization of both revisions on the placed and the final bank databases, by the plan's measure; it builds nothing and fails on a missing database (`UTIL_BUILD` names another build folder) |
| `make pin-compare` | both banks through placement and both tops' floorplans on the placed banks' views, then the pin locations of the two revisions compared at each level; `make pin-compare-run PIN_BANK_STAGE=6_final PIN_TOP_STAGE=6_final` compares other stages and builds nothing |
| `make -f flow/bank.mk bank-views rev=base` | the bank flow through clock tree, routing, the repair stage on the routed database (`bank-eco`), the threshold swaps (`bank-vt`), the closing ECO with its routing (`bank-close`) and a last threshold pass (`bank-late-swap`), GDS and its views for the top, one corner a session; with `rev=narrow` also a threshold pass for hold margin (`bank-hold`) before the GDS. The narrow revision builds the base bank through placement first, for its scan order, so start it beside `rev=base` only once the base bank is placed: two runs of one stage in one folder collide, and the later one fails |
| `signoff run signoff/ulmac_bank.toml` | the bank's sign-off; `-D rev=narrow` for the narrow revision |
| `make -f flow/top.mk top-place-report rev=base` | the top flow through placement and repair, with its report and picture |
| `make -f flow/top.mk top-finish rev=base` | the top flow through clock tree, global route (`top-grt`, judged with `top-grt-picture`), detailed route and GDS |
| `make -f flow/top.mk top-cts-repair rev=base` | the repair after the clock tree again, on the tree that `top-cts` kept |
| `make -f flow/top.mk top-grt-diag rev=base` | a global route of the clock tree stage's database with three congestion iterations, its overflow by strip along the die and its congestion map |
| `make -f flow/top.mk top-grt rev=base TOP_HOLD_REPAIR=0` | the top flow through global route with hold left unrepaired after the tree and after global routing, for a run judged at global route |
| `make own-checks rev=base` | flat timing, core-clock skew, the IR sum, clock-path slew and the SLVT share across both levels, on the final layouts |
| `make signoff` | the whole sign-off: both banks through their ECO and threshold stages to GDS and views, `signoff run` on each, both tops through detailed routing to GDS on the routed banks' views, `signoff run` on each, then every own check (`signoff-checks`: model self-test, four-state check, mutant miters, chain order, utilization, the floorplan check of both revisions, the pin comparison on the final layouts, and `make own-checks` in both revisions). In a clean checkout it builds every stage, and elsewhere each stage whose inputs are unchanged is skipped. It stops at the first level that cannot be built or whose sign-off fails. A level that its pending rows leave OPEN lets the next level build, and the target then fails at the end, as it does when any own check fails. The top has not been routed in detail, so the target cannot pass today. It takes many hours |
| `make scan-flush-bank` | the scan flush of the routed bank's netlist |
| `scripts/group_cells.sh MODULE` | a plain cell count of one module of the RTL |

The test command that CI runs is `bash .ci/run`, which calls `make ci`.

`build/` holds every result and is not committed. Each flow stage records a hash of its inputs' contents and runs again when they change.

## Documents

The specification is in `doc/` as reStructuredText: the plan with floorplan and clocking (`doc/plan.rst`), the interface (`doc/interface.rst`), the shared logic and the bank (`doc/shared.rst`, `doc/bank.rst`), the reference model (`doc/model.rst`), the ownership models (`doc/ownership_model.rst`), the verification plan (`doc/verification.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records and the table of runs are in `runs/`.
