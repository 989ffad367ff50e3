Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who got only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second review of the plan added four cases, and writing the specification and its models added more. The table keeps each failing case, its severity, the fix or the reason for none, and the test or run that covers it. Test names are the testbench runs in the verification page (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two SDUs that meet inside one source word need two rotations of one bank word in one cycle. With one rotation per word, every SDU boundary costs a cycle, about 5% at 600-byte SDUs.
     - high
     - Each read rotator applies two rotations on two lane ranges. A third SDU in one word costs a cycle.
     - ``small_sdus``, ``workload``
   * - 2
     - The LTE first word depends on the whole SDU set. A 1000-byte grant on 300-byte PDUs is known only once the fourth PDU's length shows that it does not fit, and two head registers with a four-cycle refill put the word at cycle 15 to 17.
     - high
     - 16-length windows written at framing, planners that take up to two SDUs a cycle, LTE data reads that start before the header is complete, and an output aligner.
     - ``latency``
   * - 3
     - Bank utilization after the strip goes over 48% if 42% is taken before scan and 48% after routing.
     - high
     - Both figures are taken on the placed database after placement repair, with scan flip-flops and taps. Routed figures are reported too.
     - floorplan check on both revisions, run records
   * - 4
     - An 8 um LTE port region cannot hold the LTE output FIFO of about 10 entries.
     - high
     - The output FIFO stays in the shared region. The west region holds the port registers and four-entry skid buffers, at 16 um since T9.
     - top placement with the region in the floorplan check, ``lte_ready``
   * - 5
     - A ring counted in bytes overwrites unsent data when a PDU's last word is written whole over the oldest unsent word.
     - high
     - Free space is counted in whole words.
     - ``ring_fill``
   * - 6
     - A split bearer whose threshold exceeds what its rings hold never leaves the primary leg, and the single PDCP input then stalls for every channel.
     - high
     - A bearer counts as over its threshold when its data or descriptor ring cannot take a PDU of 2047 bytes.
     - ``split``
   * - 7
     - Two legs on one channel could not get descriptors fast enough with head registers and one descriptor SRAM.
     - high
     - 16-length windows, descriptors striped over the six banks, two descriptors a cycle on each return bus.
     - model figures, ``split``
   * - 8
     - Every store word was read twice, so one collision could cost three cycles.
     - high
     - Each rotator keeps the word it last read, so a stream takes one bank a cycle and a collision costs one cycle.
     - ``collision``, ``workload``
   * - 9
     - Never leaving 1 or 2 bytes of LTE padding refuses grants that the format can fill, such as 102-byte grants on 100-byte PDUs.
     - medium
     - The SDU set is decided before the header is complete, and one or two padding subheaders lead the header where the format requires them.
     - ``lte_pad``
   * - 10
     - The row did not fit the stated die.
     - medium
     - The row is written as an explicit sum, about 840 by 134 um.
     - floorplan script and check
   * - 11
     - The buses through a bank exceed the narrow bank's horizontal tracks when the LTE leg runs through every bank.
     - medium
     - The LTE leg runs in the top's north strip. The narrow bank is globally routed with its full bus load before the pin plan is fixed.
     - global route of the narrow bank, run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A new PDU could be read before its bytes are written, because its length entered the window when it was framed, ahead of the merge write of its first word.
     - high
     - A PDU is committed to the ring state, and so to the windows, only after its last write is in the broadcast register. Every write reaches its bank before any read that a planner can start.
     - ``visibility``
   * - S2
     - An LTE block with many SDUs deadlocks, because the SDU list fills while the header waits for more subheaders and the data waits for the header.
     - high
     - An LTE block holds at most 32 SDUs, and the planner closes the block with legal padding at 32. The header builder takes the entries at the LTE SDU list's write ports, so the header completes once the end entry is written. The list holds 32 entries, since it writes over four buses by position and so needs a multiple of four above the 29 that the worst block leaves in it. When a block's data waits for the header at its first SDU, the data planner has taken the block entry and four SDU entries, and the list takes the other 29.
     - ``lte_many``
   * - S3
     - A leg without grants stops the other leg, because a PDU for a full channel holds the single PDCP input.
     - high
     - ``pdcp_room`` shows, for each channel, whether a PDU of 2047 bytes fits, and accounts for a PDU by the 16th edge after its last beat. A source that offers only PDUs with room, and offers a channel again only from that edge on, never stalls the input. The bench's source follows this rule in every run, and a bench monitor fails when room still shows at that edge after a PDU that took it.
     - ``room``, room monitor in every run
   * - S4
     - Stitching scan by location gives the two revisions different netlists.
     - medium
     - Each level is stitched once, from the base placement, and the narrow revision reuses that chain order.
     - chain order compared between the revisions' final netlists

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A reset of the register domain alone sets every ring's base and size to zero while the rings still hold PDUs that a leg owns.
     - high
     - The ring state takes over the ring registers only while a ring is empty with its write pointer at zero, and a disabled channel discards its unowned PDUs before its ring returns to zero.
     - ``resets``
   * - P2
     - Releasing ring space in order needs each released PDU's end, but PDUs of one channel finish on both legs in any order.
     - medium
     - Each done event carries the ring byte after the PDU. For each channel and leg the last done index and its end are kept, and a channel is released up to a leg's last done PDU once every PDU before it is sent.
     - ``split``, ``ring_fill``
   * - P3
     - The interface says that a PDU becomes visible to the legs at most 12 cycles after its last beat is accepted. That holds behind an idle input. With two beats waiting in the input ahead of it, as in the ``room`` run's back-to-back one-beat PDUs, the PDU's commit reaches the ring state 14 cycles after its last beat (measured while the room lag was specified).
     - medium
     - Fixed in the interface. The input holds at most two beats ahead of the one it takes, and the framing spends at most four cycles on a beat, for a first beat that merges with the ring's partial tail. The first of two such PDUs ahead starts its framing no later than the cycle that ends at the last beat's edge, so a one-beat PDU behind them that ends in the next word finishes its framing at the 11th edge after its last beat, flushes that word and writes its descriptor, and is committed to the ring state at the 14th edge, against the 8th behind an idle input. The windows show the PDU as an append in the cycle that ends at the next edge. An idle planner starts a block at the second edge after the grant's edge and closes it empty at the third unless a window then shows a PDU or a refill, so a grant at the 12th edge still sees it. The interface now states that a grant accepted at the 12th edge after the last beat or later takes the PDU into account, and 6 behind an idle input, under the room lag's condition. The scoreboard holds every PDU under that condition to 12 in every run, and the ``visibility`` run grants both legs at and just before both bounds. With the bound set to 11 in a scratch copy, that run fails on each leg at its grant 11 cycles after the last beat, and with the idle bound set to 5 at its grant 5 cycles after.
     - ``visibility``, closing rule in every run

Trial netlist
-------------

The first synthesis and placement of both levels showed the faults below. Each is open until a fix has been reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The shared logic synthesizes to 255,358 cells with 31,057 flip-flops (commit b91084a), sixteen times the plan's 16,000. The shared region of the planned row would be 542% full, and the free core of the whole die is smaller than the cells, so the top cannot be placed (MPL-0065) in either revision.
     - high
     - Partly fixed. The plan's 18 SRAMs stay, so no SRAM macro was added at the top. Every group of the shared logic was reworked for area with the same function and ports: storage behind clock gates instead of hold logic, heads at fixed positions instead of wide read selects, one channel's update at a time, fields at their specified widths. The LTE SDU list went from 48 to 30 entries, the least that cannot deadlock. The top then synthesizes to 153,716 cells with 27,399 flip-flops (commit 33c939d). The row plan now sizes the shared region from the netlist at 55%, so the row grows by what the logic needs: 339 um of shared region and a die of 1165 by 140 um, 8.3 to 1 against about 6 to 1. The cell limit of 32,000 stays open. The state that the plan itself implies (16-length windows for 12 channels, release flags for 1,536 descriptors, two SDU lists, output FIFOs with credits, the LTE header store, the register file) is about 14,000 flip-flops before any logic, so the planned 16,000 cells cannot hold it.
     - top floorplan run, cell count record
   * - T2
     - The LTE leg reaches its first word 15 cycles after the grant with 1 or 3 SDUs and 26 with 16, against 14. Registering the SDU lists' outputs for timing cost one cycle on both legs, and the LTE header needs every SDU entry before it can complete.
     - high
     - Fixed. The LTE list hands an incoming entry straight to the packer, the packers take four list entries a leg a cycle, and the LTE aligner sends the first word in the cycle after the end entry. The planners keep a cursor of eight head lengths a leg with running sums and take up to four PDUs a cycle, so a 16-SDU block's end entry comes earlier. Both legs now reach their first word in 13 cycles with 1, 3 and 16 SDUs (merge of the four-SDU schedulers).
     - ``latency``
   * - T3
     - A packer could reuse a held word after the PDU input merged a new PDU into it, and send the old bytes (found by the reference model).
     - high
     - A write to a held word clears the packer's record of it, so the next use reads again.
     - ``visibility``, packer unit bench
   * - T5
     - After reset, a leg with no open block still chose a channel from its grant queue's unset head, and the windows take the choice without a valid, so the stale choice reached the window count, the ownership pointer and the SRAM addresses (found by the four-state check once it enabled two channels, commit 5d76613).
     - high
     - The planner clears its choice while no block is open.
     - ``make xcheck``
   * - T6
     - A ``CH_STATUS`` read could show no PDU stored and the ring not empty, because the status count came straight from the ring state and the empty bit a cycle later. Once the empty bit follows the count, a read that meets a core reset still returns 00000000. The resets run passes at the sign-off seed and fails at Verilator seeds 5, 6, 14 and 15 of 1 to 16 (commit 8aca4ca).
     - medium
     - Fixed. The status empty bit is derived from the status count, the register file answers a read a clk_reg cycle after it takes the address, and a CH_STATUS read that meets a core reset returns the state that the reset leaves: empty, no room, nothing stored and the ring's size in free words. The bench's resets run and its all-rings-empty check now expect the same value, which the bench derives from CH_RING.
     - ``resets``
   * - T4
     - The sustained workload reaches 1912 words per 1000 cycles against 1950 (bench at b3183f6). About 3.6% of cycles go to bank collisions at segment starts and to words that need a fourth slot when SDUs of different rings meet.
     - medium
     - Open. Reads now go before the PDU input's writes, which wait a cycle in a skid register. On the sustained workload of the interface page the bench gives 1790 at its seed and a mean of 1847.7 over seeds 1 to 15 (``make throughput``), and the reference model a mean of 1852.0, against 1950. A store that is full under the room rule holds 982 of its 1536 words, and the legs lose about 3% of their cycles to bank collisions and 1 to 2% of their words to padding.
     - ``workload``, ``collision``
   * - T7
     - A channel disabled while a leg still owns some of its PDUs, and enabled again before they are sent, later sent wrong bytes. Its discard ends in the cycle in which the release empties the ring, but ``ring_empty`` rises two cycles later, so the windows never saw the discard and the empty ring together and kept the old ownership pointers (found by a mutant probe and by the pipeline model as ``RULE_CLEAR_AT_DISCARD_END``).
     - high
     - Fixed. The windows also clear ``own_ptr`` and ``own_index`` in the first cycle after a discard ends.
     - ``resets``
   * - T8
     - The outer banks' gather and descriptor return inputs, 644 pins a bank end, are tied low at the top. At the east end the margin beside u_bank5 holds no tie cell, so the placer put the ties into the north strip's corner, and their nets, with the LTE port region's at the west end, gave a diagnostic global route of the top 104,606 units of overflow, all within 150 um of the die's ends (tree of 052d09b).
     - high
     - Fixed in the floorplan. The ties stand in columns beside the outer banks' outer edges, 2.16 um at the east side of the LTE port region and rows of 6.5 um in an east margin of 8.68 um. A diagnostic route of the placement then left 1,228 units of overflow in place of 53,947, none at the die's ends, and the stock global route stage of the tree with hold chains ended without overflow (e1e6dd3 and bf7bbd7 on the RTL of 5cd4e28).
     - ``top-grt-diag`` and ``top-grt`` runs
   * - T9
     - The LTE port region's column of 10 um holds three word entries of 256 bits, fed from repeaters in the north strip, and has too few vertical tracks for them, so routes spill over u_bank0, where the top has no horizontal layer (same run as T8).
     - high
     - Fixed in the floorplan. The region is 16 um wide, and the same runs as T8 show no overflow at the west end.
     - ``top-grt-diag`` and ``top-grt`` runs
   * - T10
     - ``clk_core`` and ``clk_reg`` enter at pins of their own, so their trees share no path and the derate on about 0.7 ns of latency at the fast corner counts in full on each crossing. The register file's configuration registers into the core missed hold by 72 ps on average, 1,147 of them (tree of ac7496b).
     - medium
     - Hold chains of five or six buffers each on the core side, inserted after the tree. Short trees on both sides at the register file would need fewer.
     - tree stage, ``hold_chains.tcl``
   * - T11
     - The registers behind the clock gates of wide registers (the LTE aligner's ``previous``, the LTE port's word entries) arrive later than the balance target of the top's register tree, so about 4% of the registers stay late and the clk_core registers spread over 173 ps between p1 and p99 (tree of 052d09b), where the tree of ac7496b came to 28.2 ps.
     - medium
     - Open. On the floorplan of e1e6dd3 the clk_core registers spread over 28.0 ps between p1 and p99 at SS, and 53.0 and 57.0 ps on the trees of 5042012, with the same tree scripts. On the tree of 7f4c4b1 they spread over 134.1 ps at SS, with a tail of registers about 400 ps behind the balance target from the tree builder's own result, and hold after the chains fell to -262.4 ps. The tail is the registers behind the clock gates of the PDU input's skid and port buffer and of the LTE header's bytes, the latest at 1,506 ps against a median of 1,108 ps. Why the tree leaves those gated branches late on this netlist and not on 5042012's is not yet found.
     - tree stage
