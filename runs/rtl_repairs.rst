RTL repairs after the first layout
==================================

Both levels had been laid out when the faults below were found, so the repairs were made together and the top is laid out again once. Each repair has a check in the testbench that fails on the RTL of 2b05229 and passes after it. The evidence lines come from the bench built with Verilator on each RTL, seed 1, with the bench of the repair. The full bench (``signoff run signoff/ulmac.toml --only lock,design,bench``) passes on each repair's branch and on the merge, where the ``latency`` run holds the cases that still miss 14 cycles to their present figures (below).

Reset handshakes
----------------

The core reset reaches each unit through one more register after the synchronizer, so a unit is in reset from edge p+3 to q+2, where p is the first edge that samples ``rst_core_n`` low and q the first that samples it high. The grant readies, both ``*_tb_valid`` outputs and ``axi_bvalid`` and ``axi_rvalid`` were plain registers that cleared at the edge after their unit's reset fell. They were still high at p+3 (P+2 on ``clk_reg``), where a grant was accepted and lost, and unknown there from a random power-up state. The grant-ready registers also reset to 0 and rose only at q+4.

Each of these outputs is now its register gated with its unit's reset, and the grant-ready registers reset to 1. The bench's reset monitors check every ready and valid from p+3 (P+2) to the end of the reset and the readies at q+3 (Q+2). The ``resets`` run stalls both legs through a core reset with grants offered from p+3, and holds AXI responses into register resets. The four-state check holds all ten outputs at 0 in the power-up reset.

.. code-block:: text

   2b05229: ERROR cycle 14760: core reset: high at edge p+3, while the logic is in reset: nr_tb_valid lte_tb_valid
   2b05229: ERROR cycle 15544: grants offered through the core reset and the beat offered from its release taken at NR never, LTE never, beat q+3, expected all at q+3
   2b05229: ERROR cycle 17105: register port handshakes at edge P+2 of its reset: awready 0 wready 0 bvalid 1 arready 0 rvalid 0
   2b05229: XCHECK FAIL: 8 ready or valid samples not low in the power-up reset, 0 cycles with unknown control outputs, 0 errors
   e74bc0b: [15882] resets: NR grant, LTE grant and PDU beat taken at q+3

=========================================  ==================  ============
Edge                                       2b05229             e74bc0b
=========================================  ==================  ============
p+3: grant readies, ``*_tb_valid``         high (X at power-up)  low
P+2: ``axi_bvalid``, ``axi_rvalid``        high (X at power-up)  low
q+3: grant readies                         low                 high
Grants offered from p+3 accepted at        p+3, then lost      q+3
=========================================  ==================  ============

Before p+3 (P+2) the outputs of a random power-up state can still be high, which the interface allows. The bench starts from zeros in signoff, so the random power-up case is held only by the four-state check; runs with ``+verilator+rand+reset+2`` at seeds 1 to 6 failed on 2b05229 and passed after the repair.

The PDU input's hold on a channel
---------------------------------

The input held the first beat of a PDU while its channel had a PDU in finish, in commit or in the cycle after. No document stated the hold, and the 16-edge room lag was derived without it. PDUs of one channel lost six cycles each, and a burst of one-byte PDUs was committed about 22 edges after its last beat, so a source that followed the room rule saw room at the 16th edge and stalled the input behind a full LTE-only channel.

The input now starts a channel's next PDU behind its own uncommitted PDU, with that PDU's end as its start, and checks the free words and a second descriptor left after it. The ring state counts a commit in ``room`` in the commit cycle. A merge read behind the flush of the same channel's previous PDU into the same word waits in the skid, since it would otherwise read the word before the flush. The ``room`` run adds a stall monitor on forty PDUs of 1 to 200 bytes, a rate check on 100-byte PDUs and the burst of 128 one-byte PDUs on an LTE-only channel with a source that follows the rule.

.. code-block:: text

   2b05229: ERROR cycle 21544: pdcp_ready low for more than 3 cycles in a row with a beat of channel 1 offered
   2b05229: ERROR cycle 23333: 24 PDUs of 100 bytes took 240 cycles to enter, more than 168
   2b05229: ERROR cycle 25587: channel 1 shows room 16 edges after its 128th PDU
   2b05229: ERROR cycle 26593: 0 of 6 PDUs of channel 0 entered in 1000 cycles behind channel 1
   6bc8066: [22963] pdcp_ready low for 116 cycles over 40 PDUs, at most 3 in a row
   6bc8066: [26473] room: NR sent 6 of the 6 PDUs of channel 0 within 252 cycles of the 16th edge

===================================================  ====================  ====================
``room`` run, seed 1                                 2b05229               6bc8066
===================================================  ====================  ====================
Longest ``pdcp_ready`` low, forty PDUs of a channel  7 cycles              3 cycles
24 PDUs of 100 bytes                                 240 cycles            162 cycles
Room after the 128th one-byte PDU                    high at edge 16       low by edge 16
Six channel-0 PDUs behind the full channel           out after 3,000       out within 252
Largest room lag seen                                16 edges              15 edges
===================================================  ====================  ====================

A release in the same cycle as a commit to the channel reaches ``room`` a cycle later, which is the safe side. The bench takes a channel to have room before the 16th edge only when the PDUs since its ring was last empty leave 65 words and a descriptor free, so in long random runs it seldom counts a follower of the same channel as visible.

Grant to first word
-------------------

Four causes were mended. The word planner closed a word that holds the end of a short SDU only together with the next list entry, which for an end entry first went through its item queue. It now takes the end entry from the list head, pads and closes an open word straight from an end entry when idle, and drops an end entry that pads nothing. The SDU list now shows the entry behind its head, so the planner takes two SDU entries a cycle, and the done queue holds eight events. An idle LTE aligner started a block once its header was complete, so a header word went out with no data behind it; the first word now waits until the data can follow. In the planner, the ranking in the cycle of a channel's last take still saw that channel, so each further channel took about three cycles; the planner now ranks once more without the requested channel, allocates straight from a new choice, and cancels the choice when the windows give less than asked. The prefetch engine pops on the takes of the current cycle.

The ``latency`` run measures each case from the edge that accepts the grant to the edge that accepts the first word, with the store holding the data and no other traffic.

==================================================  =========================  =========================
Case                                                2b05229                    df91da3
==================================================  =========================  =========================
NR or LTE, one PDU of 1 to 29 (31) bytes            15                         14
NR, n one-byte SDUs, n = 2, 4, 8, 10, 16            16, 18, 22, 24, 24         15, 16, 18, 19, 19
LTE, n one-byte SDUs, n = 2, 4, 8, 10, 16           16, 18, 22, 24, 30         15, 16, 18, 19, 23
LTE, eight SDUs of 1, 5, 16, 31, 342 bytes          22, 20, 15, 15, 13         18, 18, 15, 15, 13
LTE, 64-byte PDUs of a channel, n = 16, 17, 32      13, 16, 24                 13, 14, 23
LTE, one 300-byte PDU in each of k channels         13 to 41 (k = 1 to 12)     13 up to k = 6, 14, then k + 7
NR, 1, 3, 16 SDUs; LTE, 1, 3, 16 SDUs               13, 13, 13; 13, 13, 13     13, 13, 13; 13, 13, 12
==================================================  =========================  =========================

On 2b05229 the run failed with 50 errors in these checks (a scratch copy of the bench printed all of them; the bench stops printing after 40), among them:

.. code-block:: text

   ERROR cycle 13663: NR grant to first word took 15 cycles with one SDU of 1 bytes in 3 bytes
   ERROR cycle 15376: LTE grant to first word took 15 cycles with one SDU of 31 bytes in 32 bytes
   LTE grant to first word took 41 cycles with 12 SDUs (channels_12)
   ERROR cycle 16501: LTE block of 8 SDUs of 1 bytes: grant to first word took 22 cycles, bound 18

Still over 14 cycles: blocks of two or more one-byte SDUs (15 to 19 on NR, 15 to 23 on LTE), LTE blocks of eight SDUs of 1 to 31 bytes (15 to 18), 32 PDUs of one channel (23), and 8 to 12 LTE channels (15 to 19). A step rotates at most two SDUs of one source word, and the read rotator is a bank module; the planner allocates at most four PDUs and one channel a cycle, so 32 PDUs need eight cycles and twelve channels twelve. The ``latency`` run holds these cases to the figures above, so that none gets slower, and ``make latency-strict`` runs it with ``+latency_strict``, which holds them to 14 cycles and fails on these 20 cases at df91da3.

Short SDUs at b746ca8
~~~~~~~~~~~~~~~~~~~~~

The word planners now step short SDUs straight from the SDU list when no item is queued: a step takes the head SDU and the one behind it when that one lies in the same or the next source word and ends in the open word, and a step that writes only the later SDU's subheader up to the word's end closes the word. A step that ends an SDU at the block's last byte closes the word, and the end entry behind it is dropped. An idle LTE planner that takes an end entry marks the word's last step, still in the merge's delay line, as the word's end instead of issuing a step of its own. The done queue joins a step's two records into one event when they are consecutive SDUs of one channel in one group of eight, which the ring state already decodes as two sent flags. Traced cycle by cycle in the bench, the first SDU of an NR block reached the list head alone, and the second then waited a cycle in the planner's item queue before its step.

==================================================  =========================  =========================
Case                                                df91da3                    b746ca8
==================================================  =========================  =========================
NR, n one-byte SDUs, n = 2, 4, 8, 10, 16            15, 16, 18, 19, 19         14, 15, 17, 18, 18
LTE, n one-byte SDUs, n = 2, 4, 8, 10, 16           15, 16, 18, 19, 23         14, 15, 17, 18, 21
LTE, eight SDUs of 1, 5, 16, 31, 342 bytes          18, 18, 15, 15, 13         17, 18, 15, 15, 13
One short SDU, NR and LTE                           14, 14                     14, 13
==================================================  =========================  =========================

Every other figure of the ``latency`` run is unchanged, and so is the workload run's 1766 words per 1000 cycles. ``make latency-strict`` on b746ca8 fails on 18 cases, down from 20:

.. code-block:: text

   ERROR cycle 14247: NR block of 4 SDUs of 1 byte: grant to first word took 15 cycles, bound 14
   ERROR cycle 14861: LTE block of 16 SDUs of 1 byte: grant to first word took 21 cycles, bound 14
   ERROR cycle 15006: LTE block of 8 SDUs of 5 bytes: grant to first word took 18 cycles, bound 14
   ERROR cycle 18730: LTE grant to first word took 23 cycles with 32 SDUs (64x32), bound 14
   ERROR cycle 21515: LTE grant to first word took 19 cycles with 12 SDUs (channels_12), bound 14

The bench's bounds hold the new figures; on the RTL of 1b028b5 the same bench fails with 11 errors, one for each bound tightened. What remains is set by the two rotations of a bank's step, so an output word of ten one-byte SDUs takes six steps, and on LTE by the end entry, which the planner writes nine cycles after the grant with 16 SDUs, and by the data planner's two list entries a cycle. Joining a take's further SDUs into one LTE list entry gave one or two cycles more in a scratch copy (19 with 16 SDUs), but its adder put the list entry's path into storage from 196 to over 600 ps in an unplaced synthesis, on a unit whose list paths already missed placed timing by 150 ps, so it was dropped.

Unplaced estimates of the changed modules (Yosys and ABC, ASAP7 RVT at SS, repair_design without placement, OpenSTA at 1017.25 ps, inputs taken as flops) found no module's worst path longer: the NR word planner's worst register path 1,207.7 to 1,093.2 ps, the LTE word planner's 942.7 to 932.1 ps, the done queue's 781.7 to 753.7 ps. Some groups got longer while staying under the module's old worst (the NR planner's ``back_at`` 997 to 1,093 ps, the LTE planner's ``step_word_end`` 697 to 832 ps), and new paths from the LTE list bypass reach ``head_hot`` (741 ps) and ``step_word_end`` (725 ps). The packers grow from 46,339 to 47,089 cells. Placement of the top on b746ca8 is under way; it is the first timing of these paths with wires.

A look-ahead in the prefetch engines was also built on a branch and not merged: each engine fetched up to eight descriptors beyond a full window and refilled the window at two a cycle as the planner took PDUs. It took the 32-PDU LTE grant from 23 to 20 cycles (blocks of up to 20 PDUs of one channel then meet 14) and changed no other figure, for about 3,700 cells and 808 flip-flops in the two engines (an unplaced estimate), and the bench has no step that disables a channel while an engine holds buffered descriptors. With 32 PDUs the planner's four allocations a cycle already set a floor of about 16 cycles, so that case cannot reach 14 this way.

The consume decision at 481c819
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top placed on b746ca8 missed its goal at the LTE word planner's ``head_hot`` (-68.5 ps). The path ran from the head through the select of the current and following items, the step cases and the pair's bank checks to the consumed count, which then fanned out through four buffers to the 64 head registers and the item count. Each of the four queue slots now works out what a step would consume with that slot as the head, from registers alone (its item, the item behind it and the loop state), and the head selects the finished decision.

The change was checked three ways. The bench's logs of all twelve runs are identical to those of the RTL before at seeds 1 to 3, and the workload run gives the same figures at seeds 1 to 15. ``formal/planner_consume.sh`` (in ``make formal``) proves for the NR and the LTE planner that the head's sixteen copies stay one-hot and equal from reset, by 1-induction, and that in every state meeting that invariant ``consume_two`` and ``consume_one`` equal the expressions taken from the selected items before. The equality is one BMC step in which every register is free. Each proof ran in under 10 s; without the invariant, with the pair's bank clash left out of a copy of the planner, or with one head copy moved wrongly, each fails:

.. code-block:: text

   planner: consume_nr (consume, -G SUBHEADERS=1, expect PASS)
     summary: engine_0 (smtbmc yices) returned pass
     DONE (PASS, rc=0)
   planner: consume_free_nr (consume, -G SUBHEADERS=1 -G ASSUME=0, expect FAIL)
     summary:   failed assertion planner_consume._witness_.assert_6660 at formal/planner_consume.sv:118.7-118.47
     DONE (FAIL, rc=2)
   planner: head invariant 11 s, consumed items 10 s, failing checks 31 s
   planner: PASS

A sequential miter of the two planners in ABC (signal correspondence, then PDR) was tried first and stayed undecided after 2,400 s, so it proves nothing and is not kept.

=========================================  ============  ============
Unplaced estimate, worst register path     b746ca8       481c819
=========================================  ============  ============
LTE word planner                           +66.1 ps      +120.4 ps
NR word planner                            -104.3 ps     -50.6 ps
Cells added                                              249 LTE, 234 NR
=========================================  ============  ============

The estimate is Yosys and ABC on the module alone, ASAP7 RVT at SS, ``repair_design`` without placement and OpenSTA at 1017.25 ps, so it does not measure the placed path, which the top's placement on 481c819 will.

The planner's compares, not merged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two worst paths of the top placed on 481c819 start at the LTE leg planner's ``cursor_margin[0]`` and pass its split compare, a chain of an AND2 and three MAJx2 cells in one 4-bit group and then the merge of the groups, about 340 ps up to the request, before the windows' take. Every compare of the planner shares that block. On a branch, each group's less and the merge of the groups were written as sums of products, which a Yosys SAT miter proved equal to the ripple for the four compare widths (and unequal on two altered copies), and the bench passed. The planner alone was then synthesized by the flow's synthesis step with the top's settings and timed at SS with ideal clocks:

=====================================  =================  =================
Planner alone, arrival in ps           LTE, ripple → SOP  NR, ripple → SOP
=====================================  =================  =================
Worst register path                    750.3 → 778.9      748.4 → 754.3
Latest ``split_ok``                    460.6 → 438.8      446.9 → 468.2
Through the cursor fits                686.4 → 717.7      701.0 → 698.0
Cells                                  23,921 → 23,958    24,054 → 24,285
=====================================  =================  =================

ABC mapped the sums of products into majority chains again, and the differences are within its variation from one netlist to the next; a synthesis at 600 ps gave the same netlists. Synthesis maps each module of the top alone, so the compare, which leaves the planner at about 450 ps, looks short there and is mapped for area, while on the placed top it continues into the windows. The change was not merged. Keeping each bit's term as well took ``split_ok`` to 417.0 and 427.1 ps for about 1,100 to 1,250 cells a planner, and made another NR path longer, so it was not taken either.

Gaps between blocks
-------------------

An NR step that ended an SDU at a word end consumed the SDU alone, and the end entry behind it took a cycle of its own in which no step was issued, so back-to-back NR blocks that end exactly at a word end had an idle cycle between them (two with 30-byte SDUs). The end entry with nothing to pad is now dropped when it is taken, and the two-entry hand-over keeps the planner's queue fed. An LTE block whose first word is header alone left an idle cycle after it (see the aligner above).

=====================================================  =======  =======
Idle cycles                                            2b05229  df91da3
=====================================================  =======  =======
NR, 32 x 64 B in 2112, 16 x 64 in 1056, 8 x 62 in 512, 8 x 126 in 1024  1  0
NR, 16 x 30 B in 512                                   2        0
LTE, 12 x 300 B in 3634 (114 words)                    1        0
LTE, 13 x 128 B in 1701 (54 words)                     1        0
=====================================================  =======  =======

The split threshold
-------------------

``split_active`` saw a take only in the third cycle after the allocation, while a planner allocates up to four PDUs a cycle, so the secondary leg kept taking for about three allocation cycles past the threshold. The planner now loads the chosen channel's backlog less ``CH_THRESH`` into its cursor, measured from ``own_ptr`` to the write pointer, which already holds every take of either leg, and offers each PDU of a run only while the PDUs before it leave the backlog above the threshold. An allocation straight from a new choice waits while a take on the channel is still on its way to ``split_active``. The ring-room half of the rule has no such lag and uses the no-room flag alone. The scoreboard now checks each take of the secondary leg against the backlog before it, and the ``split`` run adds seventeen rounds of the failing input and a sweep of grant offsets.

.. code-block:: text

   2b05229: round 0 of 16 PDUs, LTE took 13, expected 2
   2b05229: ERROR cycle 28751: LTE took serial 530 of split channel 0 (33 bytes) with a backlog of at most 981 bytes before it (threshold 1000) and room in its rings
   c787bf0: the split rule checked 46 takes, 0 errors

========================  =========================  ==========
``split`` run, 17 rounds  LTE SDUs of the bearer     Errors
========================  =========================  ==========
2b05229                   221, 13 a round            222
c787bf0                   46, as expected (2 to 4)   0
========================  =========================  ==========

The choice stage still reads the lagging ``split_active``, so after the threshold the secondary leg can choose the bearer for about two more cycles without taking from it, which only delays its block. A first allocation on a split bearer within two cycles of a take waits one cycle. The customer's figure of 16 SDUs where 7 reach the threshold over six rounds was not reproduced; the rounds here gave 13 a round.

Cost and what was not checked
-----------------------------

===========================  ===========  ===========
Cells (plain count)          2b05229      df91da3
===========================  ===========  ===========
``ulmac_planner`` (a leg)    18,121       19,410
``ulmac_packers``            39,638       46,386
``ulmac_pdu_input``          4,959        5,160
``ulmac_ring_state``         22,702       22,802
===========================  ===========  ===========

The counts come from ``scripts/group_cells.sh``, the planner and packers on the merged RTL, the input and ring state on their branch. The top's synthesis and placement on the merged RTL are in ``ulmac_place.rst``. No repair was timed alone in the flow; the pdu input and the planner were mapped and repaired alone in OpenROAD without placement, which is no measure of the placed paths.
