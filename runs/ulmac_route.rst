Top level route, first pass
===========================

This pass set out to take the top level ``ulmac`` from placement to GDS and sign-off at the branch's netlist, with the routed bank's views. It reached the clock tree. Placement ran with the present netlist and the routed bank's views, and every stage after placement is scripted with its own make target. The clock tree stage was rebuilt three times. Its fourth run built and balanced the tree and was stopped in the bounded repair that follows, at the hand-off time, before it wrote its database. Global routing, detailed routing, the final report, the GDS and ``signoff run`` were not run, so this record has no overflow, router, extraction or sign-off figures.

Bank views
----------

The build held a copy of the routed base bank, made by the flow of 55cf0d6 on the bank RTL of d8c16a2. Its stamps from the clock tree on no longer matched, so ``make bank-views`` would have run the bank again from the clock tree, about 65 minutes. The stamps were recomputed with the formula of ``bank_stage`` in ``flow/bank.mk``. With ``flow/ulmac_bank/cts_post.tcl`` as it stood before c7f9bf2, the clock tree stamp came out equal to the stored one, and with that stamp every later stamp (global route, route, names, finish, views) also equalled the stored one. The only differing input was therefore that commit's edit, which changes a comment and no command. The stamps of ``4_cts``, ``5_1_grt``, ``5_route``, ``5_4_names`` and ``6_final`` were then written again in that order with the present file, and ``make -f flow/bank.mk bank-finish rev=base`` skipped every stage:

.. code-block:: text

   4_cts stamp 7613a439... now 02469b0e...
   4_cts with c7f9bf2^ cts_post: 7613a439...
   5_1_grt stamp ce7b5209... now ce7b5209...
   6_final stamp e62b166e... now e62b166e...
   ulmac_bank base 6_final: inputs unchanged, skipped

The views themselves were not in this build, so ``bank-views`` wrote them from the routed bank, one corner a session. The slow view's clock pin carries the bank's own insertion delay:

.. code-block:: text

   timing_type : min_clock_tree_path;   cell_rise 215.15456
   timing_type : max_clock_tree_path;   cell_rise 299.36304

Placement
---------

You run placement with:

.. code-block:: sh

   make -f flow/top.mk top-place-report rev=base

The first attempt used the flow's default global placement, with its timing and routability modes on. It diverged after 13 minutes and fell back to a snapshot, and the scan stitch then stopped, because the timing mode's virtual repair had buffered the scan_in nets:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  760 overflow: 0.193 HPWL: 1715605684
   [ERROR FLW-0944] Scan stitch: scan_in[0] does not reach u_bank0

``config.mk`` now sets ``GPL_TIMING_DRIVEN = 0`` and ``GPL_ROUTABILITY_DRIVEN = 0``, as the placement runs of ``ulmac_place.rst`` were made. Both variables are read by the placement step only, so the stamps of synthesis and floorplan were written again by the same formula (their stored values had first been checked against the old ``config.mk``), and placement ran again from its start. Setup repair after detailed placement took 14.6 minutes and stopped on its own:

.. code-block:: text

   Row plan: shared logic 19013.0 um2 with 25075 flops, region 316.170 um wide at 55%
   Top outline: die 0 0 1141.384 139.590, core 1.080 1.080 1140.304 138.510
   [INFO RSZ-0094] Found 7562 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Top cells: 132202 standard cells besides 5284 taps, 26676 of them flops, 25622 buffers and inverters, 6 banks
   Top region shared: 127987 cells, 20516.8 um2 of cells and taps in 38781.9 um2, 52.9%
   Top region lte_port: 4450 cells, 755.3 um2 of cells and taps in 1068.7 um2, 70.7%
   Top timing, slow corner, scan_en and test_mode held low
   worst slack max -595.0
   tns max -1743126.1

==========================================  ==========================
Figure                                      Placed and repaired
==========================================  ==========================
Die (um)                                    1141.4 x 139.6
Standard cells besides taps                 132,202
Flops, all scan flops                       26,676
Shared region utilization                   52.9%
LTE port region utilization                 70.7%
Worst setup slack, slow, held low (ps)      -595.0
Total negative slack, held low (ns)         -1,743
Worst hold slack, fast, ideal clocks (ps)   +8.2
==========================================  ==========================

The report's own first figure, -2996.8 ps, is taken without the flow's multicycle path on ``scan_en`` and ``test_mode``, as in the earlier placement runs.

Clock tree
----------

You run the clock tree with ``make -f flow/top.mk top-cts rev=base``. From the clock tree on the flow reads ``flow/ulmac/route.mk``, which adds to ``config.mk``. The tree builder itself takes about 1.5 minutes. Three layouts of the tree were tried:

=====  ===========================================================  =============================================================
Run    Tree                                                         Result
=====  ===========================================================  =============================================================
1      root buffer placed by hand in the middle of the north        the builder skipped every net that a buffer already drove,
       strip, repeaters from the east pin                           the root net of 8,010 sinks included, and built only the
                                                                    gated trees (CTS-0105)
2      the builder's default, banks on the clock net                the banks and all 543 clock gates went on a macro tree,
                                                                    and the register tree got 240 delay buffers: registers at
                                                                    1499.4 ps, inside the banks 1419.7 ps (slow)
3, 4   banks taken off the net, one tree for registers and gates,   the spine and the balance work (below); run 3 stopped on a
       a spine of the flow's own for the banks                      script error, run 4 in the repair after the balance
=====  ===========================================================  =============================================================

The lines of run 1 and run 2:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_core_root" already has clock buffer clk_core_root. Skipping...
   [INFO CTS-0011]  Clock net "clk_core" for macros has 549 sinks.
   Top clock tree: slow, registers 1499.4 ps, inside the banks 1419.7 ps, bank insertion 257.3 ps

The tree as now scripted (``cts_pre.tcl``, ``cts_post.tcl``):

- Before the tree, the regions are taken away for good, since the detailed placer did not finish with them in place, clock wires are estimated on M5, and the six banks' clock pins come off the clock net.
- The builder makes one tree for the top's registers and clock gates, without its own balancing (``-no_insertion_delay``). It repairs the wire from the east pin to the tree's root.
- The spine's root stands in the middle of the north strip, at (570.7, 131.1) um, and hangs on the net that feeds the tree's root buffer. A trunk runs west and one east along the strip, with a buffer over each bank's clock pin and repeaters at most 120 um apart, and a leaf buffer 1 um above each pin drives it.
- The inner banks are reached first, so their leaves take delay buffers up to the latest bank.
- Then the registers are balanced against the banks' mean insertion, which is the middle of the min and max clock tree paths of the views (257.3 ps slow, 176.0 ps fast), and clk_reg is matched to clk_core's registers by delay buffers at its root.
- The SDC is read again with ``::clock_tree_built`` set, and setup repair runs for at most 400 iterations (``TOP_SETUP_REPAIR_ITERATIONS``) before an unbounded hold repair at a margin of 10 ps.

Run 4's lines, with placement parasitics and clock wires on M5:

.. code-block:: text

   Top clock tree: bank spine root at (570.7, 131.1) um on net11824
   Top clock tree: u_bank1 against the latest bank, 4 delay buffers of 19.1 ps, 6.5 ps apart after balancing
   Top clock tree: u_bank2 against the latest bank, 9 delay buffers of 19.1 ps, 7.5 ps apart after balancing
   Top clock tree: u_bank3 against the latest bank, 9 delay buffers of 19.1 ps, 5.7 ps apart after balancing
   Top clock tree: u_bank4 against the latest bank, 4 delay buffers of 19.1 ps, 6.1 ps apart after balancing
   Top clock tree: slow, registers 999.6 ps, bank pins 899.5, 893.8, 893.3, 895.1, 894.7, 899.7 ps, bank insertion 257.3 ps
   Top clock tree: fast, registers 634.6 ps, bank pins 566.7, 554.5, 546.6, 548.1, 555.4, 567.0 ps, bank insertion 176.0 ps
   Top clock tree: clk_core registers against the banks, 153.7 ps apart before balancing
   Top clock tree: clk_core registers against the banks, 8 delay buffers of 18.3 ps, 13.6 ps apart after balancing
   Top clock tree: clk_reg against clk_core, 627.4 ps apart before balancing
   Top clock tree: clk_reg against clk_core, 35 delay buffers of 17.9 ps, 17.6 ps apart after balancing
   Top clock tree: slow, clk_core registers 1138.1 ps, inside the banks 1151.7 ps, clk_reg registers 1120.5 ps
   Top clock tree: fast, clk_core registers 711.0 ps, inside the banks 731.6 ps, clk_reg registers 651.9 ps

The bank pins end within 6.4 ps of each other at the slow corner and 20.4 ps at the fast one, and the balance is made at the slow corner only. At the fast corner the banks' mean lies 20.6 ps after the registers and clk_reg 59.1 ps before clk_core, since the delay buffers and the tree scale differently between corners. clk_reg needed 35 delay buffers because its own tree is short and clk_core's latency is long.

Each equalization step re-estimates the parasitics of the whole top, about 30 s, and a bank took 1 to 2 minutes. A debug session on the snapshot that the stage keeps (``4_1_pre_repair_hold_setup.odb``, ``CTS_SNAPSHOTS = 1``) gave a bank pin's arrival before the spine's equalization as 902 ps slow and 569 ps fast, of which about 420 ps lie between the east pin and the tree's root buffer.

Stages scripted but not run
---------------------------

=====================  ===========================================  ==============================================
Target                 What it does                                 Hooks
=====================  ===========================================  ==============================================
``top-grt``            global route, M2 to M7, clocks from M4,      ``fastroute.tcl`` (0.25 on M2, 0.15 on M3 to
                       then repair of slew and capacitance,         M7), ``grt_repair.tcl`` in place of the stock
                       bounded setup repair and hold repair         repair (``SKIP_INCREMENTAL_REPAIR = 1``)
``top-grt-picture``    the congestion map of the global route, or   ``grt_picture.tcl``, ``grt_heatmap.tcl``
                       of the database it leaves on failure
``top-route``          detailed route with the stock antenna        stock
                       repair, fill cells
``top-finish``         final report, SPEF read for each corner,     ``layer_rc.tcl``, ``final_report.tcl``,
                       GDS with the routed bank's GDS merged        ``route_picture.tcl``; ``ADDITIONAL_GDS``
=====================  ===========================================  ==============================================

The SRAMs stay black boxes in the merged GDS, as they are in the bank's own. The top writes no LEF or Liberty of its own. ``signoff/ulmac.toml`` now names the routed bank's views, which ``bank-views`` writes to the paths it already read, and declares the scan insertion under ``[[inserted]]``.

What failed or was not run
--------------------------

- The clock tree stage did not complete, so there is no ``4_cts.odb`` and no figure of skew or slack after the tree. The balance took 14 minutes, most of it in re-estimating parasitics: the next run should estimate once per bank group, or use ``-location`` chains without re-timing each step.
- Clock latency is about 1.14 ns at the slow corner, longer than the period, with about 420 ps between the east pin and the tree's root and 150 ps of delay buffers in front of the registers.
- Global routing, the congestion map, detailed routing, fill, the final report, the GDS and the layout picture of the routed top were not run.
- ``signoff run signoff/ulmac.toml`` was not run. The check ``levels`` will also need a run of the bank's sign-off in this build.
- The wire from the east pin to the tree's root holds about 420 ps of common latency, which the port budgets count from the registers' mean and which costs no slack, but it lengthens the tree and its power. A pin nearer the middle of the north edge would shorten it.
- Setup is -595.0 ps after placement, and no repair in this flow is meant to close it.

Clock tree at 865531b
---------------------

The tree stage ran on the placement of ``ulmac_place.rst`` (section "Placement at 865531b"), with views of the placed bank. The tree was built and balanced:

.. code-block:: text

   Top clock tree: bank spine root at (575.7, 131.1) um on net13386
   Top clock tree: u_bank2 against the latest bank, 9 delay buffers of 19.2 ps, 6.4 ps apart after balancing
   Top clock tree: slow, registers 1009.8 ps, bank pins 1022.2, 1017.1, 1017.7, 1018.4, 1018.0, 1023.0 ps, bank insertion 383.7 ps
   Top clock tree: clk_core registers against the banks, 22 delay buffers of 18.2 ps, 9.5 ps apart after balancing
   Top clock tree: clk_reg against clk_core, 884.1 ps apart before balancing
   Top clock tree: clk_reg against clk_core, 50 delay buffers of 17.8 ps, 13.3 ps apart after balancing
   Top clock tree: slow, clk_core registers 1392.0 ps, inside the banks 1401.5 ps, clk_reg registers 1378.6 ps

The bounded setup repair after the tree then worked on one path only, from ``rst_reg_n`` through the register domain's reset bypass to ``axi_wready``, which exists only while ``test_mode`` is high. It went past its bound of 400 iterations, and the run was stopped after 1,774:

.. code-block:: text

   1774* |  15 |  1068 |  174 |  116 |  34 |  +0.0% | -1753.609 | -1348834.9 | -3626930.8 |  12078 | axi_wready

The flow's SDC now holds ``test_mode`` low, as sign-off does in mode ``func``, and every repair of the top stops its work on the total slack at the worst 5% of failing endpoints (``TNS_END_PERCENT``). The tree itself shows two faults of the plan. The registers wait 393 ps for the banks, because the spine reaches the bank pins no earlier than the register tree reaches the registers, and ``clk_reg`` needs 50 delay buffers to catch up with ``clk_core``. About 1.4 ns of latency without a common path between the two clocks costs about 140 ps of derate on every path between them. A spine that reaches the banks about 380 ps before the registers, and a ``clk_reg`` root beside ``clk_core``'s, would remove most of both.

Clock tree at 3b65fed
---------------------

The tree was redesigned on a copy of the top placed at 3b65fed, with views of the placed bank. You run the stage alone on that copy with:

.. code-block:: sh

   make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/ulmac/route.mk \
     WORK_HOME=$PWD/build/flow/ulmac_base FLOW_VARIANT=base rev=base NUM_CORES=4 do-cts

The tree builder still makes the register tree, and ``cts_post.tcl`` builds the rest around it:

- The builder's repeaters from the east pins, at about 0.7 ps/um, come off both roots. Lines of BUFx12f at steps of at most 100 um take their place, with a buffer right at each pin. Of BUFx24, BUFx16f and BUFx12f at steps of 100 to 200 um, BUFx12f at 100 um was the fastest.
- clk_core's line runs to the spine root in the middle of the north strip. An arm runs west and one east to a hub over each side's middle bank, and from each hub a branch of two stages runs to every bank. The middle bank's branch runs out and back, so that all six branches carry the same wire and the bank pins end within 12.6 ps without delay buffers.
- The register tree's root is fed from the point on the spine whose arrival, with a line to the root, meets the registers' due time less the tree's own depth. The registers are due at the bank pins' mean arrival plus the bank's mean insertion, read from the view as before. On this placement the tree is 562 ps deep, and the root hangs on the second buffer of the west arm.
- The leaves of the LTE port's sinks at the west edge come off the builder's 600 um of repeaters from a last level, and hang on a line from the nearest first level buffer.
- clk_reg's line runs beside clk_core's, 4 um to the north, to a root beside the spine root, and then copies the buffers of clk_core's path towards the register file as far as clk_reg's own tree depth allows.
- A last measure at the slow corner adds the few delay buffers that the estimates leave. Arrivals are read after a clock search alone, so each measure takes about 100 s in place of several minutes.

The stage's own lines, at 9bb3a1d:

.. code-block:: text

   Top clock tree: 9 repeaters taken off clkbuf_0_clk_core
   Top clock tree: 6 repeaters taken off clkbuf_0_clk_reg
   Top clock tree: 4 LTE leaves hung on clkbuf_1_0_2_clk_core at (415.2, 64.1) um
   Top clock tree: spine root at (602.0, 131.1) um
   Top clock tree: built, slow, bank pins 723.3, 725.6, 725.2, 721.7, 724.0, 723.6 ps, inside the banks 1107.6 ps, clk_core registers 1002.6 ps (-105.0), clk_reg registers 614.8 ps (-387.8)
   Top clock tree: registers due at 1107.6 ps, their tree 558.0 ps deep, its root due at 549.6 ps
   Top clock tree: register tree fed from clk_west_arm_19 at (407.5, 131.4) um, 524.2 ps with its line
   Top clock tree: clk_reg follows 15 buffers of clk_core's path to 837.7 ps, its tree 198.6 ps deep, due at 909.0 ps
   Top clock tree: trimmed with 2, 4, 0, 0, 0, 0, 0, 0 delay buffers (clk_core, clk_reg, then each bank)
   Top clock tree: final, slow, bank pins 731.6, 734.0, 733.5, 721.4, 723.7, 723.3 ps, inside the banks 1111.6 ps, clk_core registers 1122.4 ps (+10.8), clk_reg registers 1107.0 ps (-15.4)
   Top clock tree: final, fast, bank pins 503.8, 506.4, 506.1, 499.2, 501.8, 501.5 ps, inside the banks 686.6 ps, clk_core registers 753.0 ps (+66.4), clk_reg registers 725.2 ps (-27.8)
   Top clock tree: 6 delay buffers in the tree

Figures
~~~~~~~

Latencies are means at the slow and the fast corner, in ps. The first column is the record of 865531b, on another placement, and the second the builder's own tree on this placement before the hook.

=====================================  ===============  =================  =================
Figure                                 865531b          builder, 3b65fed   this tree, 3b65fed
=====================================  ===============  =================  =================
Bank pins, slow                        1017.1 - 1023.0  not clocked        721.4 - 734.0
Bank pins, fast                                         not clocked        499.2 - 506.4
Inside the banks, slow / fast          1401.5 /                            1111.6 / 686.6
clk_core registers, slow / fast        1392.0 /         1048.6 / 672.6     1122.4 / 753.0
clk_core registers, range, slow                         865.8 - 1494.9     969.5 - 1452.0
clk_core registers, p1 - p99, slow                                         982.4 - 1283.3
clk_reg registers, slow / fast         1378.6 /         526.0 / 319.6      1107.0 / 725.2
Delay buffers                          22 + 50 + banks  0                  6
=====================================  ===============  =================  =================

The top's registers end 10.8 ps after the banks' mean at the slow corner, where the balance is made, and 66.4 ps after it at the fast one. The placed bank's view gives an insertion of 383.7 ps slow and 183.5 ps fast, the middle of 0 and the latest register on an unbuffered clock net. The tree scales by 0.67 between the corners, and that insertion by 0.48. clk_reg ends 15.4 ps before clk_core slow and 27.8 ps before it fast. The LTE port's registers now arrive at 1118 to 1156 ps slow. Before 324eda4 a fourth leaf, whose buffer stands just outside the LTE region, stayed on the builder's repeaters and reached 1548.2 ps.

Timing repair
~~~~~~~~~~~~~

With the SDC read again after the tree, on placement parasitics:

====================  =============  ===============
Point                 Worst (ps)     Total (ps)
====================  =============  ===============
Setup, after tree     -673.4         -2,594,425
Hold, after tree      -492.7         -1,204,874
Setup, after repair   -603.4         -2,562,558
====================  =============  ===============

The multicycle of ``scan_en`` and ``test_mode`` counted its hold cycles at the launch clock, so the paths into clk_reg's registers were checked 8138 ps late (hold -7883.3 ps). It now counts them at the capture clock. Setup repair with 5% of the failing endpoints went past its bound of 400 iterations, to 575 in 6 minutes, and then took a minute an iteration. With 1% and no last gasp it stopped after 214 iterations in about 9 minutes:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 28456 endpoints with hold violations.
         630 |       0 |    1337 |            0 |    +0.1% | -439.489 | -1115565.000 | u_write_side/pdu_input/port_tag[0]$_DFF_P_/D

Hold repair was stopped a minute in, at the line above. In the run before, on the tree without the fourth LTE leaf, it mended a third of the total in 16 minutes with 5,289 buffers. The stage therefore did not finish and wrote no ``4_cts.odb``; it keeps the tree before repair as ``4_1_tree.odb``. The tree took 9.5 minutes from the stage's start, the timing report after it 7, setup repair 9.

On the tree of 324eda4, before repair, the hold misses fall into these groups:

=================================  =========  ==============  ===========
From, to                           Endpoints  Total (ps)      Worst (ps)
=================================  =========  ==============  ===========
Register to register, D            10,686     -811,277        -234.4
Register to register, SI           9,169      -364,710        -416.7
Input to register                  621        -121,470        -539.1
Bank to register                   644        -64,372         -199.2
Bank to output                     8          -753            -148.5
Input to gate or scan enable       9          -385            -146.7
Register to gate enable            5          -49             -14.4
=================================  =========  ==============  ===========

Most of them come from the register tree itself. The builder, run with ``-no_insertion_delay``, takes each clock gate as a sink, so the registers behind the 478 gates arrive about 128 ps after the ungated ones on average, and the registers spread over 301 ps between the first and the 99th percentile. Without that flag, a trial on this placement put the gates on a tree of their own and balanced the registers against it. That narrowed the shared region's registers from 492 to 240 ps between the earliest and the latest, but made the tree 316 ps deeper.

What is left
~~~~~~~~~~~~

- The register tree's skew, which sets the size of hold repair. Hold repair at this skew does not finish within the hour.
- The fast corner. The placed view's insertion scales by 0.48 between the corners, the tree by 0.67. The routed view's (257.3 ps slow, 176.0 fast) scales as the tree does, and the script reads it unchanged.
- The placed view's arcs start at its clock pin without the insertion that its clock tree paths report. In this build, bank-to-register hold is therefore pessimistic, and register-to-bank setup optimistic, by about the insertion.
- The clock pins stand on the east edge, 1130 um from u_bank0, which sets the bank pins at about 720 ps slow. The line from the pins to the spine root takes 314 ps, most of which pins in the middle of the north edge would save on every latency.
- The spine is estimated on M5, like the rest of the tree. M7's product of resistance and capacitance is 56% of M5's.

Clock tree at 71d529e
---------------------

The tree stage ran on the top placed at 71d529e (run F, worst setup -300.7 ps after placement), with views of the placed bank, and with the scripts of 4c2c4bf. You run it on that copy with the ``make -C /opt/orfs/flow ... do-cts`` line of the section before, with ``NUM_CORES=4``. You repeat the repair on the tree that the stage keeps with:

.. code-block:: sh

   make -f flow/top.mk top-cts-repair rev=base TOP_NUM_CORES=4

The stage did not finish. The tree was built and balanced, hold repair did not converge, and the stage wrote no ``4_cts.odb``. A later change to the balance, in 6b03c07, was run through the tree and its timing report only (below). Global routing was not run.

Balancing the register trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the builder's tree and the LTE leaves, ``cts_post.tcl`` now balances each register tree's branches. It measures every register's arrival at the slow corner, takes as target the arrival of the clock's latest 5%, and puts chains of BUFx2 in front of the early branches, each chain as high in the tree as the whole branch below can take it. A second pass measures again and fills what the first left. Both passes measure on a legal placement. In the first trial the second pass measured chains that still stood stacked on one site, and the registers ended 203 ps apart between p1 and p99. With a legal placement before each measure, they end 149 ps apart. The builder's option ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132).

.. code-block:: text

   Top clock tree: pass 1, clk_core registers at 1730.9 to 2169.5 ps (p1 1740.9, p99 2159.1), 2341 delay buffers up to 2150.8 ps
   Top clock tree: pass 1, clk_reg registers at 811.9 to 942.6 ps (p1 812.5, p99 940.5), 35 delay buffers up to 937.4 ps
   Top clock tree: pass 2, clk_core registers at 1822.7 to 2161.7 ps (p1 1980.7, p99 2151.9), 603 delay buffers up to 2150.8 ps
   Top clock tree: pass 2, clk_reg registers at 818.9 to 944.6 ps (p1 909.1, p99 944.1), 38 delay buffers up to 937.4 ps
   Top clock tree: registers due at 1109.7 ps, their tree 841.3 ps deep, its root due at 268.4 ps
   Top clock tree: the register tree is deeper than the banks need, both arms take 10 delay buffers
   Top clock tree: final, slow, bank pins 889.9, 892.2, 891.8, 889.8, 890.6, 890.0 ps, inside the banks 1274.4 ps, clk_core registers 1274.6 ps (+0.2), clk_reg registers 1270.1 ps (-4.5)
   Top clock tree: final, slow, clk_core registers p1 1149.4 ps, p99 1298.7 ps, 149.3 ps apart
   Top clock tree: final, slow, clk_reg registers p1 1253.8 ps, p99 1282.3 ps, 28.5 ps apart
   Top clock tree: final, fast, bank pins 592.9, 595.5, 595.2, 592.7, 593.7, 593.2 ps, inside the banks 777.3 ps, clk_core registers 820.6 ps (+43.2), clk_reg registers 795.3 ps (-25.3)
   Top clock tree: final, fast, clk_core registers p1 743.4 ps, p99 894.3 ps, 151.0 ps apart
   Top clock tree: final, fast, clk_reg registers p1 785.0 ps, p99 804.9 ps, 19.9 ps apart
   Top clock tree: 3044 delay buffers in the tree

The pass lines are read with the register tree's root still on the bare wire from the east pin, so only their spread counts. The balance makes the register tree 841 ps deep, against 558 ps at 3b65fed, and the tree's root is then due before the spine can reach it. The script's fallback delays both arms of the spine instead, so every latency grew by about 165 ps.

Figures
~~~~~~~

Latencies in ps. The first column is the record of 3b65fed, on another placement.

=====================================  ==================  ==================
Figure                                 3b65fed             71d529e, balanced
=====================================  ==================  ==================
Bank pins, slow                        721.4 - 734.0       889.8 - 892.2
Bank pins, fast                        499.2 - 506.4       592.7 - 595.5
Inside the banks, slow / fast          1111.6 / 686.6      1274.4 / 777.3
clk_core registers, slow / fast        1122.4 / 753.0      1274.6 / 820.6
clk_core registers, p1 - p99, slow     982.4 - 1283.3      1149.4 - 1298.7
clk_core registers, p1 - p99, fast                         743.4 - 894.3
clk_reg registers, slow / fast         1107.0 / 725.2      1270.1 / 795.3
clk_reg registers, p1 - p99, slow                          1253.8 - 1282.3
Delay buffers                          6                   3,044
Setup after the tree, worst / total    -673.4 / -2,594 ns  -660.4 / -2,199 ns
Hold after the tree, worst / total     -492.7 / -1,205 ns  -310.0 / -842 ns
Hold endpoints                         28,456              28,420
=====================================  ==================  ==================

On the same placement the builder's tree left the clk_core registers 418 ps apart between p1 and p99 (pass 1 above).

Timing repair
~~~~~~~~~~~~~

Setup repair at 1% of the failing endpoints took about 30 s an iteration and went past its bound of 20, which holds for each endpoint, so it was stopped 13 minutes in:

.. code-block:: text

   [INFO RSZ-0094] Found 11799 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 117 out of 11799 (1.00%) violating endpoints...
         33* |       1 |      19 |       16 |      1 |     2 |    +0.0% | -601.496 | -1391162.2 | -2214051.2 |  11799 | u_scheduler/g_planner\[1\].u_planner/room\[12\]$_DFF_P_/D

The repair after the tree now lives in ``cts_repair.tcl`` and repairs hold alone, and setup is left to the repair after global routing. A session with the commands of ``cts_resume.tcl``, which ``top-cts-repair`` runs, ran it on the kept ``4_1_tree.odb``. Hold repair found as many endpoints as at 3b65fed, mended 5.9 ns of the 848 ns in 8 minutes with 499 buffers, and was stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 28420 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -309.988 | -848036.188 | u_packers/lte_packer/merge/word_data[209]$_DFF_P_/D
         170 |       0 |     499 |            0 |    +0.0% | -242.095 | -842138.312 | u_scheduler/g_planner[1].u_planner/cursor_full[55]$_DFF_P_/SI

Without the margin, 13,558 endpoints miss hold at the slow corner and 20,647 at the fast one, 6,234 of them by more than 50 ps. Three paths show where the misses come from:

- The worst, -310.0 ps, runs from ``u_bank2`` into the LTE packer. The placed view's arc starts at the bank's clock pin without the bank's insertion, so the bank launches about 380 ps early.
- A scan shift path in the planner, -264.2 ps, launches from a register at 934.1 ps and captures at one at 1367.8 ps. Below ``clkbuf_5_27_0_clk_core`` the capturing branch took 15 delay buffers and the launching leaf none. The balance delays whole branches only, so a leaf net that also drives a later branch, such as a clock gate, keeps its registers early.
- Paths from clk_core into clk_reg's register file, such as -241.0 ps from ``u_scheduler/lcid[115]``, share no clock path, since the two clocks enter at pins of their own. The derate on about 1.3 ns of latency on each side therefore counts in full, and the report credits no pessimism (0.0).

Run times on 4 threads: the builder with its placement 2 minutes, the balanced tree 15 minutes, the SDC and the timing reports 10, setup repair 13 before the stop, and on the kept tree 6 minutes of loading and reports before hold repair.

Registers beside a gate
~~~~~~~~~~~~~~~~~~~~~~~

6b03c07 adds a chain in front of a leaf's own registers, as a group, where the leaf net also drives a later branch, and ends the chain on a BUFx4f. It ran on the builder's tree of the same placement, from the stage's snapshot, through the tree and the timing report after it. No repair was run on it.

.. code-block:: text

   Top clock tree: pass 1, clk_core registers at 1730.9 to 2169.5 ps (p1 1740.9, p99 2159.1), 2896 delay buffers up to 2150.8 ps
   Top clock tree: pass 2, clk_core registers at 2056.7 to 2155.1 ps (p1 2066.9, p99 2146.1), 819 delay buffers up to 2150.8 ps
   Top clock tree: final, slow, bank pins 889.9, 892.2, 891.8, 889.8, 890.6, 890.0 ps, inside the banks 1274.4 ps, clk_core registers 1280.4 ps (+6.0), clk_reg registers 1269.9 ps (-10.5)
   Top clock tree: final, slow, clk_core registers p1 1263.4 ps, p99 1298.5 ps, 35.0 ps apart
   Top clock tree: final, fast, clk_core registers p1 796.8 ps, p99 894.8 ps, 98.0 ps apart
   Top clock tree: 3832 delay buffers in the tree

==================================  ==================  ==================
Figure                              4c2c4bf             6b03c07
==================================  ==================  ==================
clk_core p1 - p99, slow (ps)        149.3               35.0
clk_core p1 - p99, fast (ps)        151.0               98.0
Delay buffers                       3,044               3,832
Setup after the tree (ps, ns)       -660.4 / -2,199     -651.6 / -2,211
Hold after the tree (ps, ns)        -310.0 / -842       -320.2 / -730
Hold endpoints below 10 ps          28,420 (repair)     25,529 (search)
==================================  ==================  ==================

The first count of hold endpoints is the repair's own, the second a path search of the same margin. The tree is balanced at the slow corner only, and the chains of BUFx2 and the builder's BUFx24 scale differently, so the fast corner keeps 98 ps. Hold endpoints fell by a tenth only, since the placed view and the crossing of the two clocks stay as above.

What is left
~~~~~~~~~~~~

- The fast corner, where the balanced registers still spread over 98 ps. A second target at the fast corner, or delay cells that scale as the tree does, would narrow it.
- The routed bank's views, at ``/var/cache/ulmac-wt/bankvt2/flow/ulmac_base/bank_views``, give an insertion of 246.6 ps slow and 162.6 ps fast, against 383.7 and 183.5 ps for the placed view. With ``TOP_BANK_VIEWS`` pointing at a copy of them, the registers would be due 137 ps earlier at the slow corner, and bank-to-register hold would lose the pessimism of the placed view. This was not run.
- The depth of the balanced tree. Its root is now due before the spine can reach it, so the balance costs every latency about 165 ps. Chains below the first split also add derate that no common path cancels.
- Hold repair at this count of endpoints, which does not finish within the hour.
- Global routing, its congestion map, and everything after them.

Clock tree with the routed bank's views
---------------------------------------

The tree stage of this flow (the scripts of the merge 70e66e5) ran once more on the top placed at ac7496b with the region at 62% (``ulmac_place.rst``), with ``TOP_BANK_VIEWS`` pointed at a copy of the signed-off base bank's views, whose clock insertion is 246.6 ps slow and 162.6 ps fast. It ran through ORFS's ``do-cts`` on 4 threads and was stopped in hold repair, so it wrote no database. The placement it read is that of a planner whose compares were later rewritten (``ulmac_place.rst``), which changes no clock pin.

.. code-block:: text

   Top clock tree: final, slow, bank pins 872.7, 875.1, 874.6, 871.1, 873.5, 873.1 ps, inside the banks 1119.7 ps, clk_core registers 1117.6 ps (-2.1), clk_reg registers 1113.9 ps (-3.7)
   Top clock tree: final, slow, clk_core registers p1 1102.4 ps, p99 1130.6 ps, 28.2 ps apart
   Top clock tree: final, fast, bank pins 564.8, 567.4, 567.1, 563.0, 565.6, 565.3 ps, inside the banks 727.9 ps, clk_core registers 731.9 ps (+4.0), clk_reg registers 703.4 ps (-28.5)
   Top clock tree: final, fast, clk_core registers p1 713.0 ps, p99 761.6 ps, 48.7 ps apart
   Top clock tree: 3791 delay buffers in the tree
   worst slack max -430.7
   tns max -1102393.2
   worst slack min -223.7
   tns min -334142.0
   [INFO RSZ-0046] Found 23757 endpoints with hold violations.
         1020 |       0 |    1643 |            0 |    +0.1% | -208.228 | -295698.562 | u_packers/lte_packer/aligner/block_tb_slot[10]$_DFFE_PP_/SI

Against the placed views on the placement of 71d529e, setup after the tree improved from -651.6 to -430.7 ps and hold from -320.2 ps and -730 ns to -223.7 ps and -334 ns, but 23,757 endpoints still missed hold at a margin of 10 ps. Hold repair mended 38 ns in 1,020 iterations with 1,643 buffers and was stopped. The repair's worst endpoint was a scan input of the LTE aligner. How the rest of the misses split between scan links, the clk_core to clk_reg paths and the banks was not read on this run.

Clock tree and global route at 052d09b
--------------------------------------

The tree stage ran on the top placed at 052d09b (``ulmac_place.rst``, section "Placement at 052d09b") with the signed-off base bank's views, on 4 threads, with hold repair off (``TOP_HOLD_REPAIR=0``). It took 28.5 minutes and 12.9 GB and wrote ``4_cts.odb``:

.. code-block:: text

   Top clock tree: pass 1, clk_core registers at 1706.3 to 2159.1 ps (p1 1713.4, p99 2115.5), 2589 delay buffers up to 1955.3 ps
   Top clock tree: pass 2, clk_core registers at 1898.9 to 2155.8 ps (p1 1909.9, p99 2112.1), 689 delay buffers up to 1955.3 ps
   Top clock tree: final, slow, clk_core registers p1 1107.2 ps, p99 1280.3 ps, 173.1 ps apart
   Top clock tree: final, fast, clk_core registers p1 718.5 ps, p99 895.7 ps, 177.2 ps apart
   Top clock tree: 3428 delay buffers in the tree
   worst slack max -464.6
   tns max -1287549.5
   worst slack min -239.4
   tns min -473089.8

On the placement of ac7496b the same scripts balanced the registers to 28.2 ps. On this one about 4% of the registers arrive above the balance target, the arrival of the latest 5%, and a delay buffer can only delay the others. Most of them sit behind the clock gates of wide registers, each with a small tree of its own: the LTE aligner's ``previous`` register (16 leaves), the LTE port's word entries and the PDU input's broadcast register. A trial that moved such gates up their clock path by their lateness (34 gates, 147.6 ps each by the estimate) left the registers as far apart (p99 2132.4 against 2115.5 ps before the first pass), and it was taken out again.

Hold by kind
~~~~~~~~~~~~

On the kept tree of ac7496b, of the section before, the hold misses at the fast corner split as follows (a path search of every endpoint below 0 ps):

=================================  =========  ==========  ===========
From, to                           Endpoints  Total (ns)  Worst (ps)
=================================  =========  ==========  ===========
Register to register, SI           8,643      -107.5      -223.7
Register file to register, D       1,147      -83.2       -107.7
Register to register, D            2,408      -33.0       -171.4
Register file to register, SI      390        -39.5       -115.7
Input to register                  327        -24.7       -176.3
Input to LTE port register         278        -23.9       -98.9
Register to register file, SI      389        -19.3       -70.4
Other                              735        -3.3        -110.3
=================================  =========  ==========  ===========

A scan flop's clock-to-output at the fast corner is 29 ps, its hold time 7.5 ps and the hold uncertainty 8 ps, so a link between two flops keeps about 13 ps only where their clocks share the path down to one leaf. Placement stitched the chains by location before the tree existed, and 20,293 of the links joined registers of different leaves, where the derate on the unshared part of a tree of this depth takes more than that.

Scan order by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_reorder.tcl`` now restitches each chain after the balance: the top's flops of a chain follow each other leaf by leaf, in the order of each leaf's first flop in the placed chain, and the ``clk_reg`` leaves of a chain stand together, so that a chain crosses between the two clocks twice. A reset synchronizer's second stage stays right behind its first. The base revision writes the order to ``scan_leaf_order.txt`` and the narrow revision stitches in it, so both keep one netlist. Read back, the order gave the same leaf changes, and an order file naming no flop of the netlist stopped the stage (``FLW-0954``).

====================================  ==============  ==================
On the kept tree of ac7496b           Placed order    Order by leaf
====================================  ==============  ==================
Links between leaves                  20,293          3,287
Scan inputs below 0 ps of hold        10,243          959
Scan inputs below 10 ps               17,435          2,087
Their need to 10 ps (ns)              351.4           28.9
Hold, worst and total                 -223.7, -334.4  -215.7, -171.3
====================================  ==============  ==================

Hold chains
~~~~~~~~~~~

``hold_chains.tcl`` sizes, from one timing update, a chain of BUFx2 (12 ps at the fast corner, 26 ps at the slow one) for every register input under the 10 ps margin, as far as its setup slack allows with 40 ps left, and inserts all of them. Sizing every chain before the first insertion matters: with the queries between the insertions, each query timed the design again. The first runs gave the path search its limit in seconds where it reads ps, so they chained only the inputs below 0 ps, although their lines say 10 ps:

.. code-block:: text

   worst slack min -236.4
   tns min -269362.6
   Hold chains: 6201 endpoints under 10 ps
   Hold chains: 25058 buffers on 5546 endpoints, 1344 endpoints with too little setup for a full chain
   worst slack min -170.5
   tns min -64097.4
   [INFO RSZ-0046] Found 3599 endpoints with hold violations.

The flow's hold repair then mended 30.0 ns in 880 iterations, to -34.1 ns, on endpoints whose setup leaves no room, such as ``u_packers/lte_packer/header/header_words[1]`` at -137.1 ps all along. Neither its iteration bound, which holds for each endpoint, nor a bound on its buffers (``-max_buffer_percent 0.5``) stopped it, and it was stopped by hand. The stage therefore runs two rounds of chains instead, each on fresh timing, and leaves the rest. With the margin in ps, on the tree of 052d09b with the order by leaf (``top-cts-repair``, 828 s on 4 threads after loading):

.. code-block:: text

   Hold chains: 9090 endpoints under 10 ps
   Hold chains: 27820 buffers on 8308 endpoints, 1467 endpoints with too little setup for a full chain
   Hold chains: 1213 endpoints under 10 ps
   Hold chains: 199 buffers on 191 endpoints, 1006 endpoints with too little setup for a full chain
   worst slack min -170.5
   tns min -63769.6
   worst slack max -473.3
   tns max -1441384.6
   Design area 125868 um^2 79% utilization.

The stage wrote ``4_1_cts.odb`` with hold at -170.5 ps and -63.8 ns, left on about 1,000 inputs whose setup slack has no room for a chain, where the short path needs its delay on its own branch. The 28,019 chain buffers add 16% to the top's cells. The register file to register paths, whose two clocks share no path, missed by 72 ps on average on the tree of ac7496b, which takes five or six buffers each. Setup lost 85 ns of total slack to the chains and none at its worst path.

Global route
~~~~~~~~~~~~

The stock global route stage ran on the tree without hold repair, on 4 threads. Its pin access took 1,369 s. Global routing then ran its 30 extra iterations, took the non-default rule off one clock net of the LTE port region, ran 30 more, and so on, and it was stopped after two hours without a database. ``top-grt-diag`` (``grt_diag.tcl``) routes the same database with three congestion iterations and keeps the overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1708279        872795           51.09%            14 /  1 / 31769
   M3             2501185        904996           36.18%             1 / 37 / 30127
   M4             1993064        962220           48.28%            13 /  1 / 12541
   M5             1884483        275242           14.61%             1 / 29 / 13205
   M6             1265418        588437           46.50%            17 /  0 / 13562
   M7             1242677         25679            2.07%             0 / 11 / 3402
   Total         10595106       3629369           34.26%            46 / 79 / 104606
   [INFO GRT-0018] Total wirelength: 2496738 um
   Top global route: overflow  32050 in x 1125 to 1150 um
   Top global route: overflow   7681 in x    0 to   25 um
   Top global route: overflow      1 in x  575 to  600 um

The report lists 20,000 congested cells, 56,754 of their 59,860 units of overflow in cells with no capacity, and all of them within 150 um of the die's ends. The shared region is busy (60 to 90% in the map) but routes. Two causes show in the nets of the worst cells:

- The chain ends. The outer banks' gather and descriptor return inputs (``gat_nr_i``, ``gat_lte_i``, ``dret_nr_i``, ``dret_lte_i``, 644 pins a bank) are tied low at the top. u_bank5's face the east edge, where the margin of 2.2 um beside the core edge holds no tie cell, so the placer put their TIELO cells into the north strip's east end, at x 1161 to 1165 um, and each net runs down the margin and across cells that the bank fills. u_bank0's face the LTE port region.
- The LTE port region. Its word entries (three of 256 bits) are fed from repeaters in the north strip over u_bank0, such as ``wire5752`` at (116.2, 123.7) um driving four loads at x 1.4 to 5.8 um, and the region's 10 um column has too few vertical tracks for them, so routes spill over u_bank0, where the top has no horizontal layer.

The same route of the tree with the scan order by leaf and the hold chains (``4_1_cts.odb`` of the section above, copied to ``4_cts.odb``) left more:

.. code-block:: text

   Total         10595106       4044672           38.17%            48 / 91 / 136048
   [INFO GRT-0018] Total wirelength: 2797456 um
   Top global route: overflow   7914 in x    0 to   25 um
   Top global route: overflow     62 in x  150 to  175 um
   Top global route: overflow  24943 in x 1125 to 1150 um

The 28,019 chain buffers raised the demand by 11%, and some overflow, 40 to 70 units in each strip of 25 um, now also lies in the north strip over the western banks. The map is ``ulmac_grt_congestion.png``, of the route without the chains. A chain-end input on the bank, which its own logic would use to ignore the outer chain pins, would leave one tie a bank end in place of 644. Rows for the ties beside the outer pins, and a wider LTE port region or its word entries moved east under the strip, are the floorplan's alternatives. None of them was run.
