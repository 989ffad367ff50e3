Verification
============

The top-level testbench ``ulmac_tb`` drives Dibble-ULMAC at its ports only and checks everything that it sees against the interface specification. It was written from that page alone. Its scoreboard keeps every PDU that the input accepted, in PDCP order for each channel, and parses every transport block on both outputs by the NR or LTE MAC PDU format.

Running the testbench
---------------------

Each run is one entry of the bench's plusargs in the design description, and sign-off adds ``+period_ns`` last. You run all of them with::

   signoff run signoff/ulmac.toml --only design,bench

A run prints its progress with the cycle count in brackets, and an ``ERROR`` line for each failed check. Its last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that is still going after 400,000 cycles. Another ends a run in which a leg holds an accepted grant whose block has not finished and its output has offered no word for 4,000 cycles, which is how a deadlock shows. In the passing runs such a wait lasts at most 30 cycles. Both print ``BENCH FAIL`` with the grants still queued and, for each open block, its size, the cycle of its grant and the words already out. A run whose blocks are not out within the time its step allows ends in the same way, since later checks read the finished blocks. The bench reads no file and writes none.

================================  ===================================================================
File                              Contents
================================  ===================================================================
``tb/ulmac_tb.sv``                top, clocks and resets, monitors, register access, scoreboard self-check
``tb/ulmac_tb_tests.svh``         the runs, included by the top
``tb/ulmac_tb_pkg.sv``            register map, MAC PDU layout and parsers for NR and LTE
``tb/ulmac_scoreboard.sv``        PDU store, ownership and order, closing rule, LCP prediction, counters
``tb/ulmac_pdu_source.sv``        PDCP source, by hand or automatic with the room rule and the room lag
``tb/ulmac_grant_source.sv``      grant source for one leg
``tb/ulmac_tb_sink.sv``           transport block sink, always ready, random or stopped
``tb/ulmac_axi_master.sv``        AXI4-Lite master on ``clk_reg`` with protocol checks
================================  ===================================================================

``clk_reg`` rises at every other rising edge of ``clk_core`` in the same simulation step. The bench drives its inputs 100 ps after an edge and samples handshakes at the edge.

What every run checks
---------------------

The checks below run all the time, in every run.

- Each accepted grant gives one block of ``tb_bytes`` bytes in ceil(``tb_bytes``/32) words, in grant order, with the grant's ``harq`` and ``slot`` on every word, ``*_tb_last`` on the last word only, and zero bytes beyond ``tb_bytes``. A word that is offered stays unchanged until it is accepted. A refused grant gives no block.
- A block is parsed, and every byte outside its SDUs is held to the layout rules: NR and LTE subheaders of the shortest form, the LTE compact subheader, one or two leading padding subheaders where R is 1 or 2, the closing ``0x1F`` and trailing zeros where R is 3 or more, and ``0x3F`` and zeros after the last NR SDU. An LTE block holds at most 32 SDUs.
- Each SDU is found by its LCID and must equal, byte for byte, the next PDU of its channel that no leg has sent. Each PDU goes out exactly once, and each leg sends the PDUs of a channel in PDCP order. A PDU that both legs have passed over is an error, and so is a PDU that was never sent when the rings are drained at the end of a run.
- A block closes only when no channel that the leg may serve has a visible next PDU that fits. A PDU counts as visible when the grant was accepted 12 cycles or more after its last beat, the interface's bound. A PDU that the input may have held for room or behind an unfinished PDU is outside the bound's condition and left out, and so are split bearers. The bench takes a channel to have room when ``pdcp_room`` shows it 16 edges or more after the channel's last PDU, or sooner when the PDUs since its ring was last empty leave at least 65 words and a descriptor free.
- A split bearer's other leg takes each PDU only while the backlog before that take is above ``CH_THRESH``, or while ``pdcp_room`` of the bearer was low at some edge from four cycles before the grant up to the word that bounds the take (below). The backlog counts that PDU and every later PDU of the channel whose last beat came before the bound, since the legs take a channel's PDUs in PDCP order. An LTE block takes its SDUs before its first word, and an NR block each SDU before the word that holds its first byte, so that word bounds the take.
- A disabled channel's PDUs never go out in a block granted after the disable took effect.
- A leg holds at most four accepted grants whose blocks have not started: one planned ahead, one in planning and two queued.
- Let p be the first edge that samples ``rst_core_n`` low and q the first that samples it high, and P and Q the same ``clk_reg`` edges for ``rst_reg_n``. Every ready and valid output of the core ports is low at each edge from p+3 to q+2, and every ready is high at q+3. The register port's readies and valids are low from P+2 to Q+1, and its readies are high at Q+2. The check runs from power-up on.
- The AXI4-Lite slave answers only transactions that were accepted, and holds a response until it is taken.
- At quiet points, ``PDU_DROPS``, ``GRANT_ERRORS``, ``NR_BLOCKS``, ``LTE_BLOCKS``, ``DESC_ERRORS``, ``STATUS``, ``CH_BACKLOG`` and ``CH_STATUS`` of every channel are compared with the scoreboard, and ``pdcp_room`` with the room bit.

In the runs that fill the store first and then grant without new PDUs, the scoreboard also predicts each block exactly. It orders the channels by bucket above zero, priority and channel number, and takes PDUs from each channel while the next one fits. The ``resets`` run starts by feeding the scoreboard twelve planted faults, and it fails unless every one is reported.

Runs
----

The numbers in the last column are the findings of the design review.

.. list-table::
   :header-rows: 1
   :widths: 12 40 34 14

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - The sustained workload of the interface page (Throughput).
     - Prints ``FIGURE words_per_kcycle`` over the window of the interface page. No beat of the source waits 12 cycles or more.
     - 1, 8
   * - ``latency``
     - One channel for each leg holding more PDUs than fit, grants for 1, 3 and 16 SDUs. Three grants back to back on each leg. Twelve channels in two bucket classes and three priorities, the channels without fills with a large ``CH_BSD``. A bucket emptied to zero and filled at ``LCP_TICK`` 1 for about 300 cycles with a ``PBR`` of 4. A bucket set through ``CH_BSD`` to the sum of the first four of eight PDU lengths, with the fills then stopped. Three NR blocks back to back of 32, 16, 8 and 8 SDUs of 64, 64, 62 and 126 bytes that end exactly at a word end, and of 16 SDUs of 30 bytes. One PDU of 1 to 32 bytes on each leg, in a block that it fills and in one with padding behind it. Blocks of 2 to 16 one-byte SDUs on each leg, and LTE blocks of eight SDUs of 1 to 342 bytes. LTE grants that hold exactly 16, 17 and 32 PDUs of 64 bytes of one channel, and one 300-byte PDU in each of 1 to 12 channels of ``priority`` *c* mod 4. LTE blocks of twelve 300-byte SDUs in 3634 bytes and thirteen 128-byte SDUs in 1701 bytes, whose first word is header alone.
     - At most 14 cycles from grant to first word, printed as ``FIGURE latency_nr_1`` to ``latency_lte_16``, ``latency_lte_64x16`` to ``latency_lte_64x32`` and ``latency_lte_channels_1`` to ``latency_lte_channels_12``, and behind one short SDU, printed as ``latency_nr_short`` and ``latency_lte_short``. No idle cycle inside or between back-to-back blocks, nor between the blocks that end at a word end or the blocks of 30-byte SDUs (``gap_nr_words``), nor inside the blocks whose first word is header alone. Exact LCP choice. The filled channel gives as many 64-byte SDUs before a channel of higher priority as ``PBR`` in every cycle of the measured stretch allows. The channel whose bucket reaches exactly zero gives four SDUs, then a channel of higher priority at zero goes first, and then the rest of the run. The cases that do not yet meet 14 cycles (blocks of many short SDUs, printed as ``latency_nr_bytes``, ``latency_lte_bytes`` and ``latency_lte_eight``, 32 PDUs of one channel and 8 to 12 LTE channels) are held to the figures that the design reaches, each given in the run, and with ``+latency_strict`` to 14 cycles, which ``make latency-strict`` runs and which fails.
     - 2
   * - ``small_sdus``
     - A 4-byte PDU followed by 64-byte PDUs, then PDUs of 20 to 100 bytes on NR, LTE and split channels, with random ready on both outputs.
     - SDUs that meet inside one store word, byte for byte.
     - 1, 4
   * - ``lte_ready``
     - A random configuration of all twelve channels, PDUs of 1 to 2047 bytes, random and refused grants, the LTE output ready 20 to 70% of cycles. Priorities change and channels are turned off and on between phases.
     - Every scoreboard check under random traffic.
     - 4
   * - ``ring_fill``
     - First 24 PDUs of 1 to 40 bytes in each of twelve rings of 120 words, drained twice with the legs swapped, on bases that together set and clear every bit of a store address. Then twelve rings of 66 to 175 words that fill the store, 128 small PDUs in one descriptor ring, every data ring filled from its base, then kept full while each wraps twice.
     - Every window full and refilled by both prefetch engines with ``DESC_ERRORS`` at zero. Free words, PDU count, room and backlog of each ring when full. Byte-for-byte data after every wrap.
     - 5, P2
   * - ``split``
     - A split bearer with a threshold above its rings and no NR grants, first with 40-byte PDUs, then with PDUs of about 1000 bytes. Both legs on one bearer of 64-byte PDUs. A bearer under and then over a threshold of 3000 bytes. A bearer whose second PDU does not fit the NR block, taken by LTE while NR still plans from another channel. A bearer's 29th PDU since its ring was set, and then its 53rd after an NR-only channel has sent 53 PDUs, held by the stopped LTE output while NR sends the three PDUs after it. Last, 17 rounds on a bearer led by NR with a threshold of 1000 bytes and a ring of 600 words, each storing 1146 bytes in PDUs of 20 to 120 bytes and granting LTE 6000 bytes with no NR grant, before NR sends the rest. The 17th round stores across the ring's end. Then NR takes 8 of 32 such 40-byte PDUs, four a cycle, down to 960 bytes, with the LTE grant from 4 cycles before to 12 cycles after the NR grant.
     - The bearer moves to LTE once its rings are full. Ownership over both legs. The other leg stays off while the bearer is under its threshold. A bearer that NR passed over stays out of the rest of its block. ``CH_STATUS`` counts all four held PDUs until LTE sends the first. In each of the 17 rounds LTE takes exactly the PDUs that find the backlog above 1000 bytes before their take. An LTE block that starts in the two cycles after NR's last take, before ``split_active`` holds it, takes nothing of the bearer.
     - 6, 7, P2
   * - ``collision``
     - Two rings whose first word is in bank 0, one 2047-byte PDU on each, grants from 6 cycles apart to 6 cycles apart the other way. Then, from the same bases, an NR block that waits behind a block of three 2047-byte PDUs, with LTE granted 186 to 197 cycles after it, so that the LTE block starts in each bank beside the waiting one. Then twelve rings of 66 words, six for NR based in bank 0 and six for LTE based in bank 3, each put back at its base by a core reset and given one PDU, of 20 to 96 bytes for NR and 65 to 69 bytes for LTE. The LTE grant comes from 20 cycles before to 8 cycles after the NR grant. Last, NR reads a 2047-byte PDU from bank 0 on while the input writes another into an LTE ring based in bank 0, first from a word boundary and then behind a 100-byte PDU, so that a merge read comes first, with the first beat offered 0 to 11 cycles after the NR grant.
     - The leg granted first loses no cycle, and the other loses at most one, against each leg alone. The waiting NR block stays the older however late LTE is granted, so every NR word comes as many cycles after the first NR grant as with NR alone. Where the rings keep the legs in different banks, every word of both legs comes as many cycles after its grant as with the leg alone. NR loses no cycle to the input's writes and merge reads, which wait for its reads.
     - 8
   * - ``lte_pad``
     - LTE grants of L to L+5 bytes for L of 1, 100, 127, 128, 129, 1000 and 2047, NR grants of L+1 to L+5 for L of 1, 100, 254, 255, 256, 1000 and 2047, blocks of 1 to 3 bytes, a channel whose next PDU does not fit, and 262143-byte grants on both legs.
     - Exact blocks, including R of 0, 1, 2 and 3.
     - 9
   * - ``visibility``
     - PDUs of 1 to 8 bytes that start inside the ring's partial tail, over store words of older PDUs, with the grant accepted from 3 cycles before to 8 cycles after the first beat. Both legs granted as PDUs of a split bearer arrive. A PDU on an idle channel granted 2 to 19 cycles after its last beat, alone and while both prefetch engines refill two backlogs of 120 PDUs. On each leg, a one-beat PDU that starts inside its ring's partial tail and ends in the next word, alone and behind two such PDUs for the other leg, granted from two cycles before the interface's bound to one cycle after it.
     - Each SDU carries its own PDU's bytes. A block granted 6 cycles or more after the last beat of a PDU that had no other PDU ahead of it in the input takes it, or a block planned earlier has. A block granted 12 cycles or more after the last beat of the one-beat PDU behind two others takes it.
     - S1, P3
   * - ``lte_many``
     - 40 PDUs of 64 bytes and two LTE grants of 10000 bytes, 20 SDUs with R of 1 and 2, one-byte PDUs on both legs with 80 in one NR block, and small PDUs with random LTE ready. Then the blocks that fill the LTE SDU list deepest. One block of a 2047-byte SDU and 31 one-byte SDUs, two blocks of a 300-byte SDU and 31 one-byte SDUs back to back, a 2047-byte SDU followed by one-byte SDUs of a second channel, and three blocks of a 2047-byte SDU and 31 one-byte SDUs with the LTE output ready in 30% of cycles. Three pairs of LTE blocks granted together, of 28 to 32 SDUs of 129 to 200 bytes behind up to two shorter ones, whose headers of 84 to 97 bytes put a low or high length byte, an LCID byte, the compact subheader or the padding subheader at byte 83 of the subheaders, with R of 0, 1, 2, 3, 4 and 6.
     - 32 SDUs and then padding, the long SDU first in each full block, no deadlock, exact blocks. Every header byte of the long headers against the layout of the SDUs sent.
     - S2
   * - ``room``
     - LTE grants stopped while two NR channels move, then NR grants stopped while two LTE channels move, then one-beat PDUs back to back over six channels while three LTE-only channels fill and short LTE grants drain them. The source offers a channel only while it shows room and from the 16th edge after its last beat to that channel on. Then forty PDUs of 1 to 200 bytes and 24 of 100 bytes back to back on one NR channel with a ring of 384 words. Last, 128 one-byte PDUs back to back on an LTE-only channel without LTE grants, after which the source offers a 200-byte PDU for it if it shows room at the 16th edge, and then six PDUs for an NR channel.
     - No beat waits more than 12 cycles. The stopped channel loses its room and the other leg keeps sending. ``pdcp_ready`` low for at most three cycles in a row and for at most three cycles for each PDU begun while the PDUs of one channel come back to back, and the 100-byte PDUs in at most seven cycles each. The LTE-only channel shows no room at the 16th edge, ``CH_STATUS`` reads 128 PDUs, and the NR channel's six PDUs enter within 1,000 cycles and go out within 3,000. In every run, a monitor fails when ``pdcp_room`` still shows room 16 edges after the last beat of a PDU that took it.
     - S3
   * - ``resets``
     - The register map, then each reset alone and both together at 8 cycles in mid-traffic, a PDU, grants and a read offered from the release, a write response and a read response held into a register reset, both legs stalled on a block through a core reset with grants offered from its third edge, a core or register reset in each cycle of a ``CH_CTRL`` write, a core reset from 6 ``clk_reg`` cycles before to 9 after the start of a ``CH_STATUS`` read, and resets of random length at random times.
     - Reset values, DECERR, SLVERR on read-only registers and refused ``CH_RING`` writes, byte strobes, address and data in either order, a read beside a write returning the old value, also for a read raised after the falling edge of ``clk_reg`` in the cycle in which a write of any register behind a clock gate completes, two writes whose addresses both go out before their data, every drop reason, refused grants, an LCID change, a disable with backlog, a disable while a leg owns a long PDU and 16 to 22 short ones with status reads until the ring is empty, a channel enabled again while a leg still owns 19 of its 30 PDUs and then given six new ones, the reset state of every ``CH_STATUS`` during a core reset, registers kept or cleared, and the first transfers after each reset. ``pdcp_ready`` is low at the three edges after the core reset pin rises and high at the fourth. Grants held through the reset on both legs and the first beat of a PDU offered from the release are all taken at that fourth edge, after the reset in mid-traffic as well, and the PDU goes out intact.
     - P1

What the bench leaves to other checks
-------------------------------------

Findings 3, 10 and 11 concern the floorplan and routing, and S4 the scan chain order, so the floorplan check and the run records cover them. The bank partition has no bench of its own and is tested where it stands, through the top. The bench does not shift the scan chains, which the scan flush below does on the bank's netlist.

Throughput over seeds
---------------------

The goal of the interface page is a mean over 15 draws of the sustained workload, while sign-off reads the ``workload`` run at one seed. You run the workload at Verilator seeds 1 to 15, two at a time, with::

   make throughput

The target builds the bench in ``build/throughput`` with the cell models of the last ``make bench`` (``THROUGHPUT_MODELS`` names another file), prints each seed's figure and verdict, then the mean and the minimum, and fails when a run fails or the mean is under the goal of ``signoff/ulmac.limits.toml``. The fifteen runs take about 13 s of simulation together, and the build about 6 minutes on two jobs.

Four-state reset check
----------------------

``scripts/xcheck.sh`` looks for registers that leave reset unknown and reach a port. You run it with::

   make xcheck

The script elaborates the RTL with Yosys into plain Verilog and simulates it in Icarus with copies of the kit's models of the clock gate and the SRAMs under ``build/xcheck``. It changes two things in the copies. Each ``delayed_*`` net of a cell is driven from its pin, because the specify blocks that Icarus cannot read were their only drivers, and without them every register behind a clock gate stays unknown. Each SRAM write stores the data word, where the kit's models OR it into the old word and so leave every written zero unknown.

The bench ``tb/ulmac_xcheck_tb.sv`` holds both resets for 8 core cycles. While they are held, every ready and valid output must be 0, not unknown, from edge p+3 of the core and edge P+2 of ``clk_reg`` on, so no power-up state can offer or take a transfer once the reset has reached the logic. After the release it checks, in every cycle, that no ready, valid or ``last`` output, no ``pdcp_room`` bit, no AXI response and no ``scan_out`` bit is unknown, and that ``*_tb_harq`` and ``*_tb_slot`` are known while their ``valid`` is high. It programs channel 0 for NR and channel 3 as a split bearer led by LTE, with ``LCP_TICK``, ``CH_PBR``, ``CH_BSD`` and a split threshold of 100 bytes. It then sends 13 PDUs, one of them to a disabled channel, and four grants on each leg, with the LTE output ready two cycles in three. The run ends once all eight blocks are out, or with an error after 1000 cycles. It also fails unless ``pdcp_room`` showed room on exactly channels 0 and 3. The first 20 such outputs are printed by name and cycle, and the last line is ``XCHECK PASS`` or ``XCHECK FAIL``. The simulation takes about 3 s.

At commit 33c939d the check fails from cycle 196 on, because the planners' choice registers are unknown while a leg has no block and the windows use that choice without the request. A scratch copy that clears the choice outside a block passes, and a copy without the reset of the planner's ``active`` register fails at cycle 4. The runs are in ``runs/xcheck.rst``.

Scan flush
----------

``scripts/scan_flush.sh`` shifts every scan chain of a bank netlist. You run it on the final bank with::

   make scan-flush-bank

The target writes the netlist of ``6_final.odb`` under ``build/scan_flush`` and stops with a message if the bank flow has not finished. On another netlist you give the script the Verilog file and the stitch order that the flow wrote::

   scripts/scan_flush.sh NETLIST build/flow/ulmac_bank_base/scan_order.txt

The script builds cell models from the slow corner's Liberty with Yosys under ``build/scan_flush``, adds its own model of the ICG cell, which Yosys leaves out, and stubs for the SRAM macros. It then traces each chain back from ``scan_out`` through buffers, inverters and ``SI`` pins to a ``scan_in`` pin, and compares it with the stitch order. Each link's inversion is read from the netlist, since a ``QN`` output and each inverter invert. The simulation holds ``test_mode`` and ``scan_en`` high, drives every other input at random, and shifts zeros, then a single one through each chain, then random bits, for more than twice the longest chain. Every ``scan_out`` bit after the first chain length is compared with the bit sent one chain length earlier.

The script prints ``SCAN FLUSH PASS`` only when every chain matches the stitch order, every bit matched and no SRAM chip enable rose while shifting. It otherwise prints ``SCAN FLUSH FAIL`` and exits with 1. ``--swap`` runs the same flush on a copy whose chains 0 and 1 have exchanged one link, which must fail. A build takes about a minute with three jobs (``SCAN_FLUSH_JOBS``).

================================  ===================================================================
File                              Contents
================================  ===================================================================
``scripts/scan_flush.sh``         models, trace, build and verdict
``scripts/scan_chains.py``        netlist reader, chain trace and the swapped copy
``scripts/write_netlist.tcl``     Verilog netlist of a database
``tb/scan/scan_flush_tb.sv``      shift and comparison
``tb/scan/scan_icg.sv``           clock gate model
``tb/scan/scan_macros.sv``        SRAM stubs that count chip enables
================================  ===================================================================

Coverage
--------

Signoff's ``coverage`` check counts the lines and branches of the RTL that all runs together reach, and wants 90% of each. You run it for the bank, which counts ``dut.u_bank0`` alone, and for the top with::

   signoff run signoff/ulmac_bank.toml --only coverage -j 3 --out build/cov_bank
   signoff run signoff/ulmac.toml --only coverage -j 3 --out build/cov_top

The check measures nothing until every run passes. ``coverage/uncovered.txt`` in the output folder lists each point not reached.

Results
-------

At commit b91084a the bench passes 11 of its 12 runs on the RTL of both levels, and the twelve runs take 43 s of simulation together. The ``latency`` run fails and stays in as a listed miss:

=================  =====  ======  =======
First word after   1 SDU  3 SDUs  16 SDUs
=================  =====  ======  =======
NR (cycles)        13     13      13
LTE (cycles)       15     15      26
=================  =====  ======  =======

The limit is 14. The workload run prints ``FIGURE words_per_kcycle 1934``, against the goal of at least 1950, which the sign-off goal judges. The bench has not run on a netlist. A mutants run at b91084a stopped before drawing, because every run must pass on the unmutated RTL and the latency run does not.

The scan flush passes on the netlists of the placed base bank, of the bank after its clock tree and of the routed bank, on all eight chains of 337 and 338 flops, and fails on the swapped copies. The runs are in ``runs/scan_flush.rst``.

At commit 1af30ca the twelve runs take 7.0 s of simulation together (``rtl_simulation_s``). The coverage check stops on the failing ``latency`` run at both levels. In scratch copies with that run left out, or passing under a raised limit, the bank reached 98.3% of its lines and 97.1% of its branches, and the top 98.9% and 98.4%, with no exclusion. The bank's one point not reached, two pops of one command in the same bank, cannot come from the shared logic. The runs are in ``runs/coverage.rst``.

At commit 531535e the ``lte_many`` run fills the LTE SDU list as deeply as any block can. The bench still passes 11 of its 12 runs, and ``latency`` fails only for LTE with 16 SDUs, at 18 cycles against 14. The twelve runs simulate 175,404 cycles together, against 172,148 before, and took 15.0 s of simulation (``rtl_simulation_s``) on a loaded machine, where the bench before the change took 13.0 s. The workload run prints ``FIGURE words_per_kcycle 1930``. In a scratch copy of the project whose LTE list has 28 entries, ``lte_many`` ends on the deadlock watchdog in its first worst-case block::

   ERROR cycle 8856: watchdog: LTE output offered no word for 4000 cycles: 0 NR and 0 LTE grants queued, no NR block open, LTE block of 10000 bytes granted at cycle 4857 with 0 of 313 words out
   BENCH FAIL

``ring_fill`` deadlocks there too. With the 30 entries of the RTL both runs pass. The runs are in ``runs/lte_list_depth.rst``.

At commit 1b3e534, after the area passes over the shared logic, the bench again passes 11 of its 12 runs on both levels. ``latency`` fails only for LTE with 16 SDUs, at 18 cycles against 14 (NR 13, 13, 13 and LTE 14, 14, 18 for 1, 3 and 16 SDUs), and the workload run prints ``FIGURE words_per_kcycle 1932``. ``make xcheck`` passes there.

At commit d1a97c5 the bench answers six of the eleven survivors of a scratch mutant draw, as ``runs/mutants.rst`` records. It still passes 11 of its 12 runs, and ``latency`` fails only for LTE with 16 SDUs, at 18 cycles. The twelve runs took 15.1 s of simulation together. The ``resets`` run fails at Verilator seeds 2, 6 and 13 of 1 to 16 on a ``CH_STATUS`` read during a core reset that returns ``00000000``, the open item of design review T6. The seeds differ from those before, because the new steps draw more random numbers.

At commit 71c0754 all twelve runs pass on the RTL of both levels, and the twelve runs take 22.0 s of simulation at the top and 20.3 s in the bank (``rtl_simulation_s``). The ``collision`` run now also holds both legs to their times alone on rings in disjoint banks, which catches mutant 101 of the top's draw, and the ``resets`` run reads ``pdcp_ready`` at every edge around the end of a core reset. The top's draw catches 29 of 30 mutants and 20 of 20 in control logic, and coverage reaches 99.05% of lines and 98.56% of branches at the top (``runs/mutants.rst``, ``runs/coverage.rst``).

At commit 215d1a8 the interface bounds the cycle from which a grant takes a new PDU into account (design review P3), and the scoreboard holds the closing rule to that bound of 12 cycles. All twelve runs pass on the RTL of both levels. A probe bound into a scratch copy of the bench, since the bench itself reaches no signal inside the design, followed every PDU from its last beat to its commit over all runs at Verilator seeds 1 to 24, which all pass. Of 230,026 PDUs offered under the room rule, none reached the ring state later than 14 cycles after its last beat, or 8 with no other PDU ahead of it. The ``visibility`` run's new steps take the PDU first from a grant 6 cycles after its last beat behind an idle input and 12 cycles behind two others, and miss it at 5 and 11, on both legs at every seed. In scratch copies with the bound set to 11 or the idle bound set to 5, the run fails on both legs. The first error of each copy is::

   ERROR cycle 8235: NR block of 100 bytes closed with 0 SDUs, but serial 7 of channel 2 (32 bytes) fits, leaving 66 bytes
   ERROR cycle 3738: NR grant accepted 5 cycles after the last beat of a PDU on an idle channel took 0 SDUs

The twelve runs took 24.1 s of simulation at the top and 29.6 s in the bank (``rtl_simulation_s``) on a loaded machine, and the workload run prints ``FIGURE words_per_kcycle 1970`` as before.

At commit 2566d6a the ``workload`` run drives the sustained workload of the interface page, twelve rings of 128 words, in place of eight rings of 192 words for the two legs alone. ``make throughput`` misses the goal:

==========================  ================  ===============  =======
Workload                    Seed 1            Seeds 1 to 15    Minimum
==========================  ================  ===============  =======
eight rings, before         1970              mean 1939.3      1892
twelve rings (interface)    1790              mean 1847.7      1740
==========================  ================  ===============  =======

The reference model gives 1904 at its seed 1 and a mean of 1852.0 over seeds 1 to 15 for the same workload, and the causes are those of its page (Figures that miss the plan).
