Reference model
===============

The reference model in ``model/`` is plain Python 3.11 with only the standard library. It has two parts. The functional reference says which blocks a set of PDUs and grants must produce, and you can use it as a library in a testbench scoreboard. The cycle model runs the data path cycle by cycle as the shared logic and bank pages plan it, and it measures the throughput, latency and streaming figures below.

Functional reference
--------------------

``ulmac_mac.py`` builds and parses NR and LTE MAC PDUs exactly as the interface page gives them, including the LTE front padding for *R* of 1 or 2 and the trailing padding subheader for *R* of 3 or more. ``ulmac_model.py`` holds the rest of the block at transaction level: the register map with its responses, the PDU input with its drop rules, the rings with free space in whole words and the room rule, the 16-PDU windows, the buckets and ``LCP_TICK``, the split unit and sequence ownership. When both legs choose one channel in the same cycle, the primary leg takes the head PDU and the other leg the next one.

.. code-block:: python

   from ulmac_mac import build_nr_block
   from ulmac_model import Ulmac, NR, encode_grant

   block = build_nr_block([(4, sdu_a), (4, sdu_b)], 1200)

   model = Ulmac()
   model.configure_channel(0, enable=True, nr_allowed=True, nr_lcid=4, ring_base=0, ring_size=256)
   model.write_pdu(0, sdu_a)
   model.grant(NR, encode_grant(1200, harq=3, slot=17))
   for block in model.run():
       print(block.leg, block.grant.harq, block.data.hex())

``run`` plans every queued grant. Each of its cycles lets each active leg take one SDU, so the split between the legs of a split bearer follows the same rules as the hardware but not its exact timing. Compare the blocks of a split bearer by their rules (PDCP order on each leg, every PDU sent once), not byte for byte.

Cycle model
-----------

``ulmac_cycle.py`` models the following, with the timing of the shared logic and bank pages:

- the PDU input's broadcasts: ``WR_MREAD`` and an idle cycle when a PDU starts inside a word, one write per word and a ``WR_FLUSH`` when the last beat spills, then the descriptor write and the commit
- the ring state's direct appends, take events, done events and the release scan of one channel per cycle
- both prefetch engines, with ``PREFETCH_DEPTH`` entries per bank, two requests and two pops a cycle, the pop from the second cycle after the request, and the window room check
- both planners, with the choice and allocation stages, one or two SDUs a cycle, the bucket rule and the cancelled choice, and the ownership rule for two legs on one channel
- the SDU lists of 16 entries for NR and 30 for LTE, each word planner's queue of four SDU and end entries, and the LTE header built from the entries as the planner writes them
- the word planners, with steps of at most two SDU pieces and three bank slots, two rotations per slot and the held word in each bank
- the bank arbiter, which issues the older block's step first and lets the input's access wait a cycle in a skid when a ready step reads its bank, while the skid's access and a merge read go before any step, so a collision with a write costs a step one cycle only when the skid is full
- the NR output, and the LTE data stream, header, output aligner and port region
- the bytes themselves, so that every block that leaves is compared with the MAC builders

Where the pages leave a size or an order open, the model assumes the values below. The sizes are constants at the top of ``ulmac_cycle.py``.

===============================================  ===============================================================
Open point                                       Model
===============================================  ===============================================================
buffer between the LTE packer and its aligner    10 words, counted from the issue of the step that completes them
output ports                                     ``*_tb_ready`` always high
a new PDU of the channel just written            starts without a bubble, as if the input bypassed its own commit
the other leg's PDU when both take one channel   fit checked against the next PDU, passed over if it does not fit
done event                                       at the issue of the step that holds the SDU's last byte
planner run-ahead                                a new block starts once the packer has started the previous one
===============================================  ===============================================================

The model leaves out the register port's timing, the resets, the descriptor check and ``DESC_ERRORS``, back-pressure from the outputs, and the clock domain crossing of the configuration. It does not model gates or wires, so it gives no timing or area.

Running the model
-----------------

Run the figures and the self-test from the repository's top directory:

.. code-block:: sh

   python3 model/run_figures.py
   python3 tests/test_model.py

The figures take about 13 seconds on two processes, and each prints as a ``FIGURE name value`` line. The self-test checks the MAC builders and parsers against blocks typed from the format rules, the functional reference's ownership, room and drop rules, and two cycle-model runs. The second sends an LTE block of a 2047-byte SDU and 31 one-byte SDUs, which must finish with the 30-entry LTE list and never finish with 28 entries. The self-test prints ``PASS`` or ``FAIL`` for each check.

Workloads
---------

The latency runs use one channel of 64-byte PDUs and a single grant that holds exactly 1, 3 or 16 SDUs.

The workload runs use the sustained workload and window of the interface page (Throughput), at seed 1 unless a figure names its seeds. The model's input counts a PDU against its channel's room as soon as the PDU is offered. A second set of runs uses only channels 0 to 3, with rings of 384 words, and two runs count 1000 cycles in place of 500.

The streaming runs use one channel whose ring is the whole store, filled with PDUs of one length until it has no room (at most 128 PDUs). The input is idle. Every grant holds exactly 32 SDUs. A leg streams at a length when every cycle from its first to its last word of data delivers a word of data, and the shortest streaming length is the shortest one from which every longer length in the sweep (12 to 64 bytes in steps of 2, then up to 1500) streams.

Figures
-------

All figures come from ``python3 model/run_figures.py``.

===============================================  ==========  ==========  =============================================
Figure                                           Model       Target      Name in the output
===============================================  ==========  ==========  =============================================
NR latency, 1, 3 and 16 SDUs                     12, 12, 12  12          ``latency_nr_*``
LTE latency, 1 and 3 SDUs                        15, 15      at most 14  ``latency_lte_1sdu``, ``latency_lte_3sdu``
LTE latency, 16 SDUs                             16          at most 14  ``latency_lte_16sdu``
sustained workload                               1904        1950        ``words_per_kcycle_12ch_500``
the same, mean of seeds 1 to 15                  1852.0      1950        ``words_per_kcycle_12ch_500_seeds1to15_mean``
the same, seeds 1 to 15                          1728-1954               ``words_per_kcycle_12ch_500_seeds1to15``
the same over 1000 cycles                        1332                    ``words_per_kcycle_12ch_1000``
4 rings of 384 words                             1952                    ``words_per_kcycle_4ch_500``
4 rings of 384 words, 1000 cycles                1759                    ``words_per_kcycle_4ch_1000``
shortest streaming PDU, NR alone                 26 bytes    64 bytes    ``stream_min_bytes_nr_depth*``
shortest streaming PDU, LTE alone                28 bytes    64 bytes    ``stream_min_bytes_lte_depth*``
shortest streaming PDU, both legs, split bearer  none        64 bytes    ``stream_min_bytes_split_depth*``
worst leg rate, split bearer, 64 to 1500 bytes   0.933                   ``stream_split_worst_rate_64up_depth*``
input rate, 100-byte and 1500-byte PDUs          17.3, 30.3              ``input_bytes_per_cycle_*`` (bytes per cycle)
blocks with wrong bytes, PDUs that trickle in    98 of 100   0           ``trickle_bad_blocks_as_planned``
the same, held word forgotten on a write         0 of 100    0           ``trickle_bad_blocks_forget_word``, ``_bank``
sustained workload, held word forgotten          1904, 1828  1950        ``words_per_kcycle_12ch_500_forget_*``
===============================================  ==========  ==========  =============================================

Every streaming figure is the same at ``PREFETCH_DEPTH`` 8, 12 and 16, and the workload figure is the same at 8 and 12.

Figures that miss the plan
--------------------------

**LTE latency.** The LTE leg takes 15 cycles to its first word with few SDUs and 16 with 16 SDUs, against the 14 that the interface page promises. The shared logic page itself adds three cycles to the NR leg's 12 (the grant's hop, the output's hop and the header), which gives 15. With 16 SDUs the planner needs eight allocation cycles at two SDUs a cycle, so the end entry, and with it the header, is ready one cycle after the first data word.

**Sustained workload.** The model does not reach 1950 words per 1000 cycles. It has two causes. First, a store that is full under the room rule holds only 982 of its 1536 words with 12 rings (1324 with 4 rings), and the input adds at most about 0.9 words a cycle. The two legs drain it within about 600 cycles and then send blocks of padding, so no 1000-cycle window from a full store can reach 1950. Second, even while data is stored, both legs together lose about 3% of their cycles, mostly to bank collisions with the other leg and with writes that wait in the input's skid, and 1 to 2% of their words are padding at the ends of blocks. Over the 500 cycles of the window that gives 1904 at seed 1 and a mean of 1852.0 over seeds 1 to 15, or 1952 with 4 rings and larger blocks of data.

**Split bearer streaming.** With both legs on one split bearer, neither leg streams at one word per cycle at every length, at any depth. The legs take alternate PDUs when they allocate in the same cycle, so consecutive SDUs of one leg are not adjacent in the ring. A word that holds the end of one SDU and the start of the next then often needs four bank slots and takes two steps, and the two legs' reads collide in nearby banks. The loss depends on how the lengths fall on word boundaries. It is nil at 64, 96 and 512 bytes and 7% at 160 bytes. Below 32 bytes the one-PDU-per-leg rule for a shared channel limits each leg further.

**Single-leg streaming.** One leg alone streams down to 26 bytes (NR) and 28 bytes (LTE), which is better than the 64 bytes expected at depth 8. Below that, a word with three SDU pieces takes two steps. The depth does not matter, because six banks with one entry each already cover two pops a cycle at a two-cycle latency, and the window's room and the limit of two pops a cycle bind first.

**Held words.** When PDUs arrive slowly, a packer still holds the word in which its last SDU ended, and the PDU input then merges the next PDU into that word. The shared logic page lets the packer use its held copy, which lacks the new bytes, so 98 of 100 blocks in the trickle run carry wrong bytes. The model offers two fixes. If a packer forgets a held word when the input writes that word (``forget_on_write=True``), every block is right and the workload figure stays at 1904. If it forgets the held word of a bank on every access of the input to that bank (``forget_on_write="bank"``), every block is right too, but the workload figure falls to 1828, because streams then read many words twice and collide more often.
