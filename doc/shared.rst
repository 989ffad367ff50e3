Shared logic
============

The shared logic sits in the top level, in the middle of the row. It frames the incoming PDUs and writes them into the banks, keeps the state of every channel's rings and windows, plans transport blocks for both legs, and packs them. It is built from three groups of units, each with its own interfaces below: the write side (PDU input, ring state, prefetch engines), the schedulers (grant inputs, windows and ownership, LCP and planners) and the packers (word planners, bank arbiter, output FIFOs and the LTE port region). The register file runs on ``clk_reg``.

Every unit works on ``clk_core`` and resets synchronously on the core reset from ``ulmac_reset_sync``. Signals between units are registered at the sender unless a table says otherwise. Channel arrays are packed, channel *c* at index *c*.

Where one register would steer a wide data path or feed distant units, the RTL keeps several equal copies of it, and each copy drives one group of the loads. The PDU input's spare flag has one copy per 32 data bits and its skid flag one per 128, the PDU input decodes the channel of the beat that its skid buffer's head takes next into three registers, one for the beat's checks and one for each half of the ring reads, the planners' choice, take, offset and room have one per group of selects, their fill flag ``apply`` three per channel and the cursor's *B* three, the fill amount and ``BSD`` have one per leg, the core reset has one per unit and one beside each group of reset-gated outputs (``pdcp_ready``, ``nr_grant_ready``, ``nr_tb_valid``, and the LTE port's ready and valid), and the windows, the prefetch engines, the LTE list, the word planners and the LTE header builder have their own copies of the count, the append flags and channel, the stored and empty flags, the phase and the list writes. The LTE aligner keeps a copy of its block flag for each group of four lanes. Every copy and its original carry the ``keep`` attribute, since synthesis merges equal registers. If you change the logic in front of such a register, change it for every copy.

Configuration
-------------

The register file drives the configuration below from ``clk_reg`` registers. ``clk_reg`` is synchronous to ``clk_core``, and every path between the two is timed in one ``clk_core`` period. The schedulers register the fields they use once on ``clk_core`` and use these copies. The write side uses ``cfg_enable``, ``cfg_ring_base``, ``cfg_ring_size`` and ``cfg_thresh`` straight from the register file. Ring base and size are taken over by the ring state only while the channel is disabled and its ring is empty, so a register reset never moves a ring that still holds data.

====================  ==============  ===============================================
Signal                Width           Meaning
====================  ==============  ===============================================
``cfg_enable``        12              ``CH_CTRL[0]``
``cfg_nr_allowed``    12              ``CH_CTRL[1]``
``cfg_lte_allowed``   12              ``CH_CTRL[2]``
``cfg_primary_lte``   12              ``CH_CTRL[3]``
``cfg_priority``      12 x 4          ``CH_CTRL[7:4]``
``cfg_nr_lcid``       12 x 6          ``CH_LCID[5:0]``
``cfg_lte_lcid``      12 x 5          ``CH_LCID[12:8]``
``cfg_pbr``           12 x 16         ``CH_PBR``
``cfg_bsd``           12 x 20         ``CH_BSD``
``cfg_ring_base``     12 x 11         ``CH_RING[10:0]``
``cfg_ring_size``     12 x 11         ``CH_RING[26:16]``
``cfg_thresh``        12 x 20         ``CH_THRESH``
``cfg_lcp_tick``      16              ``LCP_TICK``
====================  ==============  ===============================================

Status goes the other way, from the ``clk_core`` registers that hold the state: ``st_backlog`` (12 x 20), ``st_stored`` (12 x 8), ``st_free_words`` (12 x 11), ``st_room`` (12), ``st_empty`` (12), ``st_pdu_drops`` (32), ``st_grant_errors_nr`` and ``st_grant_errors_lte`` (16 each), ``st_nr_blocks`` and ``st_lte_blocks`` (32 each), ``st_desc_errors`` (32) and ``st_core_reset``. ``st_stored`` is the one formed by logic, as ``wr_index`` − ``rel_index``.

Channel state
-------------

Each channel *c* has a data ring of ``size`` words from global word ``base`` and a descriptor ring of 128 entries. Descriptor index *k* (0 to 127) of channel *c* is stored at *d* = 128 *c* + *k*, in bank *d* mod 6 at row *d* div 6. Pointers into the data ring count bytes from the ring's start, from 0 to 32 ``size`` − 1, and wrap. The word of ring byte *p* is global word ``base`` + *p* div 32, and its lane is *p* mod 32.

The ring state keeps, for each channel:

================  ====================================================================================
Pointer           Meaning
================  ====================================================================================
``wr_ptr``        ring byte where the next PDU starts
``rel_ptr``       ring byte where the oldest unreleased PDU starts
``free_words``    ``size`` less the words from the word of ``rel_ptr`` up to and including the word of ``wr_ptr`` − 1
``wr_index``      descriptor index of the next PDU
``rel_index``     descriptor index of the oldest unreleased PDU
``own_index``     descriptor index of the oldest unowned PDU (a copy, updated from the take events)
``win_index``     descriptor index of the next PDU to enter the window
``fetch_index``   descriptor index of the next PDU to be claimed for the window (directly or by prefetch)
================  ====================================================================================

Indices count modulo 256 so that 128 stored PDUs and an empty ring differ. A ring that holds no PDU and has a zero ``wr_ptr`` holds no words, so ``free_words`` is set to ``size`` whenever the pointers return to zero or the ring state takes over ``cfg_ring_size``. A channel has room when it is enabled, has at least 65 free words and holds fewer than 128 PDUs. ``room`` is registered from the channel's state, except that in the cycle of a commit it is formed from the state after the commit, so it shows a commit one cycle after it. ``spare_entry`` is formed the same way and shows that the channel holds at most 126 PDUs. A channel is split-active when its backlog (bytes of PDUs from ``own_index`` to ``wr_index``) is above ``cfg_thresh`` or it has no room.

Write side
----------

PDU input
~~~~~~~~~

The PDU input loads the port's pins straight into a port register in every cycle in which ``pdcp_ready`` is high, so no logic stands between the pins and a register. Behind it a two-entry skid buffer holds the data of each beat behind clock gates and the other fields in plain registers, so a beat reaches the buffer's head one cycle after the port accepts it. ``pdcp_ready`` comes from its own register. It counts every ready cycle as an accepted beat, because the pins' valid arrives too late to decide it, and falls only when the port register and the spare entry might both be full in the next cycle. At the first beat of a PDU for a channel with room, it reads ``wr_ptr`` and ``wr_index``, and then issues broadcasts, one per cycle, in the broadcast register:

1. ``WR_MREAD`` of the word of ``wr_ptr``, if ``wr_ptr`` mod 32 is not zero, followed by one idle cycle.
2. ``WR_FIRST`` of that word with the first beat (offset *o* = ``wr_ptr`` mod 32), or ``WR_MID`` with *o* = 0.
3. ``WR_MID`` of each following word with each following beat.
4. ``WR_FLUSH`` of one more word, if the last beat's bytes spill over the last word written.

The offset *o* stays the same for the whole PDU, and words wrap from the ring's last word to its first. The data field of the broadcast carries the beat only with ``WR_FIRST`` and ``WR_MID``, the kinds that the banks take it with, and follows the port's head beat in other cycles. In the cycle after it offers its last write, the input writes the descriptor (``{parity, channel, length, base*32 + wr_ptr}``, where ``parity`` makes the number of ones in the 32-bit word even) in the ``dw`` fields of the broadcast and sends the commit below to the ring state. A dropped PDU issues no broadcast and no commit, and a PDU abandoned midway leaves its bytes in free space.

The input does not wait for the ring state to take its own commits. A PDU is in finish from the cycle after its last write to its descriptor write, and then in commit for one cycle. The ring state shows the commit from the next cycle, and the next PDU of the same channel finishes no earlier than that, so a channel has at most one PDU in finish or in commit. When the first beat's channel has such a PDU, the input starts the new PDU at that PDU's end pointer, bank and row and at the next descriptor index. It then takes the first beat only when the channel's ``free_words`` are at least 65 plus that PDU's words and ``spare_entry`` shows a second free descriptor. ``room`` itself already counts every earlier commit.

The input gives the word planners the data bank and row of the access it offers in the current cycle (``wr_next_valid``, ``wr_next_bank``, ``wr_next_row``) and gives the prefetch engines the bank of its descriptor write (``dw_next_valid``, ``dw_next_bank``). All of them come straight from registers of the input, so that other units can use them in the same cycle. The input decides one cycle ahead whether it will store its head beat, from the port register, the buffer's head and a copy of the framing bits of the buffer's spare entry, and loads both valid bits from registers one cycle ahead as well. ``st_pdu_drops`` counts a dropped PDU one cycle after the drop.

A packer's read goes before the input's access to the same bank. The bank arbiter raises ``wr_hold`` when a ready step reads the bank of the access that the input offers while its skid register is free, and the input then loads the access into the skid instead of the broadcast register. From the next cycle on the skid's access goes to the banks before any read, and each access that the input offers behind it takes its place in the skid, so the input's accesses reach the banks one cycle late until the input pauses. The input itself never waits for the arbiter, and ``pdcp_ready`` is the same as without the skid.

A merge read is handled apart. When the skid is full, it holds the flush of the PDU before. The merge read goes first when that PDU is of another channel. When it is of the same channel, the flush is into the word that the merge reads, so the flush goes first and the merge read waits in the skid. When the merge read itself waits in the skid, the first write behind it waits in the skid too, so that the merge keeps its idle cycle before the first write. A write therefore reaches its bank at most two cycles later than without the skid, and so at most one cycle after the commit of its PDU, while a packer's first read of a PDU is on the bus five cycles after the commit at the earliest.

The word planners compare their held words with ``wr_next_*`` in the cycle in which the input offers the access. A read of the same bank may still be issued in that cycle, ahead of the held write, but the planner made its record in an earlier cycle and drops it on the offer, and from the next cycle reads give way to the skid's bank until its write has gone.

The input sends the arbiter the banks of the cycle's accesses as one-hot masks. Unlike most signals between units, they are not registered, but each comes through two gates from registers of the input, so they are ready as early as the steps' read banks, which the word planners register in one-hot form.

======================  =====  ===============================================================================
Signal                  Width  Meaning
======================  =====  ===============================================================================
``wr_lead_hot``         6      banks of the skid's access and of a merge read that goes before it, which reads
                               give way to
``wr_yield_hot``        6      bank of the input's access while the skid is free, which gives way to reads
``wr_hold``             1      from the arbiter: a ready step reads the bank in ``wr_yield_hot``
======================  =====  ===============================================================================

The two masks are never both nonzero, so a step's issue never waits for ``wr_hold``, nor ``wr_hold`` for an issue.

======================  =====  ===============================================
Commit (input to ring)  Width  Meaning
======================  =====  ===============================================
``commit_valid``        1
``commit_channel``      4
``commit_length``       11     1 to 2047
======================  =====  ===============================================

Ring state
~~~~~~~~~~

On a commit, the ring state advances ``wr_ptr`` by the length, takes the new words from ``free_words``, adds the length to the backlog and advances ``wr_index``. If the window has fewer than 16 PDUs and ``win_index`` = ``fetch_index`` = ``wr_index``, the length goes straight to the window (a direct append) and both indices advance. Each channel keeps this condition in a register, formed from the next values of its indices, so a commit needs no comparison of its own. Otherwise the PDU waits in the descriptor ring for a prefetch engine.

A leg's take events (below) advance ``own_index`` at once. The ring state registers them and subtracts their bytes from the backlog one cycle later, so ``st_backlog`` can lag a take by a cycle. ``split_active`` compares the backlog less the registered takes with ``cfg_thresh`` and is registered, so it holds a take from the third cycle after the planner's allocation. ``split_full`` registers its room half alone, in the same cycle as ``room``. The backlog never exceeds the 49,152 bytes of the store, so the ring state keeps it in 16 bits and flags a threshold of 65,536 or more as never reached. Three shared adders update it, one for the channel of each leg's registered take and one for a commit to any other channel.

Release follows the packers' done events. A done event names a channel, a descriptor index and the ring byte just after that PDU's last byte. The done queues register the channel in one-hot form (``done_select``, zero without an event) and the index twice, in binary and decoded by group of eight and within the group (``done_group``, ``done_low``), so that the ring state matches the event without a compare. An event can also cover the PDU just before its own in the same group of eight. ``done_low`` then marks both, and the ring state sets the sent flag of every index that it marks. The ring state keeps a sent flag for each of the 128 descriptors of each channel, and for each channel and leg the last done index and its end pointer. Each leg's last done index has a valid bit, which a done event sets and which clears when ``rel_index`` moves past that index or the indices return to zero. In each cycle the ring state examines one channel in turn. It reads the channel's fields into registers one cycle ahead, with the done events of that cycle and a takeover of the ring size applied, and compares the ends of each range there, so the check in the next cycle sees the same values that a read in its own cycle would. A channel whose indices return to zero in the read cycle releases nothing. If a leg's last done index is valid, lies between ``rel_index`` and ``wr_index``, and every PDU from ``rel_index`` to it is sent, it releases them all at once: ``rel_index`` moves past that index, ``rel_ptr`` becomes its end pointer, and the words that ``rel_ptr`` left behind return to ``free_words``. A channel is discarding (``chan_discard``) from the cycle in which its registered ``cfg_enable`` is low until its ring is empty, even if it is enabled again in between. A discarding channel has no room, takes no commit (the PDU input counts the PDU as dropped), gets no append and is never offered to a leg. It stays discarding, with its pointers and indices unchanged, while the PDU input is writing a PDU to it. The schedulers get ``chan_discard`` from registers of their own, apart from the copy that the write side uses. The take events of both legs from one cycle are applied together, and the schedulers stop serving a channel in the cycle in which their own registered ``cfg_enable`` is low. The ring state counts a discarding channel's unowned PDUs as sent only from the second cycle of the discard, so a take event still on its way is counted first. Its unowned PDUs count as sent, with ``wr_ptr`` as the end of the last one, so once every owned PDU is done the whole ring is released. Its backlog reads zero. When a discarding channel holds no PDU, its pointers and indices return to zero. The ring state takes over ``cfg_ring_base`` and ``cfg_ring_size`` in every cycle in which the channel holds no PDU, its ``wr_ptr`` is zero and the PDU input is not writing to it. That covers a ring emptied while disabled and every ring after a core reset. The bank and row of each base in use come from one shared divider. When the ring state takes over a base that differs from the one in use, it marks the channel. In each cycle it picks the lowest marked channel that is not being located already and registers its base, and in the next cycle the divider locates that base and loads its bank and row. A pick whose base changes in the same cycle is dropped, and the channel stays marked. A channel has no room from the cycle in which it takes over a new base other than zero until its location is loaded. A base of zero needs no divider, so the bases that a register reset sets to zero are located at once.

========================  ============  ==========================================================================
Ring state to others      Width         Meaning
========================  ============  ==========================================================================
``ring_base``             12 x 11       ring base in use
``ring_size``             12 x 11       ring size in use
``ring_empty``            12            the channel holds no PDU
``split_active``          12            as defined above
``split_full``            12            the channel has no room
``chan_discard``          12            as defined above, the windows clear the channel and stop handing it out
``chan_waiting``          12            the channel is not discarding and holds PDUs beyond its window (``wr_index`` differs from ``win_index``)
``room``                  12            as defined above, also ``pdcp_room``
``wr_ptr``                12 x 16       to the PDU input, and to the planners as ``split_wr_ptr``
``wr_index``              12 x 8        to the PDU input
========================  ============  ==========================================================================

Prefetch engines
~~~~~~~~~~~~~~~~

There is one engine for each packer's command and return buses. Engine *L* refills the window of ``drain_channel[L]``, the channel that leg *L*'s planner last chose, unless the other engine already serves it, the channel is disabled, or it has no descriptors beyond ``fetch_index``. For that channel it requests descriptors from ``fetch_index`` on, up to two a cycle, keeping at most ``PREFETCH_DEPTH`` requested and unpopped entries in each bank. It pops them in index order, at most two a cycle, while the window has room for the popped and returning entries, counting the room that the take events of the same cycle report, and it appends each returned length to the window. A request goes to a bank that neither the PDU input's descriptor write nor the NR engine uses in that cycle. The NR engine gives the LTE engine the banks it may request, from its credits, its window and the locations of its next two descriptors, before the descriptor write is taken into account. So a descriptor write to the NR engine's first bank also keeps the LTE engine off the NR engine's second bank in that cycle. An entry is popped only from the second cycle after its request. When an engine leaves a channel, it stops requesting and popping, waits for its returns, flushes its buffers and sets the channel's ``fetch_index`` back to ``win_index``. In that last cycle it already picks its next channel. An engine never serves a discarding channel. It leaves such a channel in the cycle in which ``chan_discard`` rises and drops its buffered and returning descriptors.

Each returned descriptor is checked against the channel, the expected ring address, which the engine tracks from the lengths, and its parity. A mismatch or an odd number of ones counts in ``st_desc_errors``, and the returned length is still used.

======================  ===================  ==============================================
Window appends          Width                Meaning
======================  ===================  ==============================================
``app_direct_valid``    1                    direct append of one length
``app_direct_channel``  4                    loads only with a direct append
``app_direct_length``   11
``app_valid``           2 (one per engine)   engine append
``app_channel``         2 x 4
``app_count``           2 x 2                1 or 2 lengths
``app_length``          2 x 2 x 11           in index order
======================  ===================  ==============================================

An append lands in the window at the end of the cycle in which it is valid. The ring state never appends beyond 16 PDUs in a window, counting take events as they arrive.

Schedulers
----------

Grant input
~~~~~~~~~~~

Each leg has a grant input with a queue of three grants: the one being planned and two behind it. The NR input first registers the port's word, together with the check of ``tb_bytes`` and the reserved bits, in a port stage, so no path starts at an NR grant pin and ends beyond that register. The LTE grant reaches its input through the LTE port region, which registers it at the port in the same way. The port region also checks the grant and works out its room before it registers it, and sends both beside the word, so that behind the long wire to the scheduler only the accept is left to form. So both legs' grants reach their queues one cycle after their ports took them. A grant is stamped with an 8-bit order number from a counter shared by both legs, which the packers use to decide which leg's block is older. When grants of both legs reach their queues in one cycle, the LTE grant takes the older number. If the LTE skid buffer held a grant longer because the queue was full, the numbers can differ from the order in which the ports accepted the grants. Grants with ``tb_bytes`` of zero or a reserved bit set are counted and discarded.

A leg holds at most four accepted grants whose blocks have not started. For NR the queue of three does this, because ``nr_grant_ready`` counts a grant in the port stage as queued and the leg plans the next block only once the block before it has started, so at most one planned block waits to start. For LTE the grants in the skid buffer also count, so the LTE port region keeps its own count in credits, as described under Packers.

Windows and ownership
~~~~~~~~~~~~~~~~~~~~~

The windows hold, for each channel, the lengths of up to 16 PDUs from ``own_index`` on, with a count. They also keep, for each channel, ``own_ptr`` (the ring byte of the head PDU) and ``own_index``. A discarding channel's window is empty, and when its ring is empty both return to zero, as in the ring state.

Sequence ownership hands PDUs out at the window heads. In each cycle, each leg's planner may ask for up to four PDUs of one channel, a run from the head. When both legs ask for the same channel in the same cycle, the primary leg gets the head alone and the other leg the next PDU alone. A PDU given to a leg is removed from the window in the same cycle, and ``own_ptr`` and ``own_index`` advance past it. The take event tells the ring state.

=======================  =====  ============================================
Take event (per leg)     Width  Meaning
=======================  =====  ============================================
``take_valid``           1
``take_channel``         4
``take_count``           3      1 to 4
``take_bytes``           13     sum of the lengths
=======================  =====  ============================================

LCP and planners
~~~~~~~~~~~~~~~~

Each leg keeps a bucket for each channel and plans one block at a time, one block ahead of its port. It starts a block only once the port has accepted the first word of the block before it, which ``block_start`` reports. One block is sent while the next one is planned, and a planned block waits until the block before it has started. A block's plan has three stages:

1. Choice. From registered state, the leg ranks the channels that it may serve, whose head PDU fits or whose window waits for a refill, and which it has not passed over in this block, as the interface specification orders them, and registers the best one.
2. Cursor. In the next cycle the leg loads a cursor with the chosen channel's first eight lengths, their running sums with and without subheaders, the ring position of the head and the bucket. In the same cycle it allocates the head alone straight from the choice when no cursor holds a PDU of the chosen channel, as in the first allocation of a block and after a refill.
3. Allocation. From the cursor the leg takes up to four PDUs from the head that fit, one after the other. It takes each PDU after the first only while the bucket stays above zero, if the first was taken above zero. A chosen channel whose head does not fit is passed over for the rest of the block.

A choice is made two cycles before the allocation from its cursor, so the leg's own allocations in between can change the buckets it ranked. To keep the order exact, an allocation that takes a bucket to zero or below cancels the choice made in the same cycle and the cursor loaded in it. A request that takes the whole window of a channel with nothing stored behind the window leaves the channel out of the choice made in the same cycle, so the leg moves to the next channel in the next cycle, straight from the choice. One channel with a single PDU therefore takes one cycle. If the windows give less than the whole window, the choice is cancelled. The block closes when no served channel's head fits, no channel waits for a refill and no second PDU is offered, or when an LTE block has 32 SDUs.

A channel waits for a refill when the leg may serve it and has not passed it over, its window is empty, and either the write side reports stored PDUs beyond the window (``chan_waiting``) or an append names the channel in that cycle and its first appended length fits. A waiting channel takes part in the choice like a channel whose head fits, and a choice of it allocates nothing. So the block stays open, ``drain_channel`` points at the channel and a prefetch engine refills the window, and the leg takes no PDU from a lower-ranked channel meanwhile. The wait has no time limit, because an engine always serves a drain channel. A discard or a change of the leg's configuration ends it, since the channel is then no longer served.

``drain_channel[L]`` (valid and channel) goes to the prefetch engines.

The planner writes the block into its leg's SDU list in order: a block entry, one entry per SDU, and an end entry. Entries are 68 bits, with the kind in bits 67:66.

=========  ========================================================================================================
Kind       Fields, from bit 0
=========  ========================================================================================================
block (0)  ``tb_bytes`` 18, ``harq`` 5, ``slot`` 16, ``stamp`` 8
sdu (1)    ``length`` 11, ``offset`` 5, ``word`` 11, ``ring_first`` 11, ``ring_last`` 11, ``lcid`` 6, ``index`` 7, ``channel`` 4
end (2)    ``count`` 6 (SDUs in the block), ``remainder`` 18 (bytes left: NR *S* minus the subheaders and SDUs, LTE *R*)
=========  ========================================================================================================

``word`` and ``offset`` locate the SDU's first byte in global words, and ``ring_first`` and ``ring_last`` are the global words at which the ring starts and ends. The planner writes up to four entries a cycle, on ``list_write`` ports 0 upward, and takes only as many PDUs as the list has room for. Port 0 carries the block entry, the end entry and the first SDU of a take, ports 1 to 3 the further SDUs of a take. ``list_space`` gives the free entries at the start of the cycle, so the planner subtracts the entries that ``list_write`` shows in that cycle.

Packers
-------

Each packer reads its leg's SDU list and turns each block into words. The NR list holds 16 entries and the LTE list 32. The LTE list is deep enough for any block, because the header builder takes the entries at the list's write ports and so completes the header once the planner has written the end entry. In the worst case the data of a block of 32 SDUs fills the eight words of the data FIFO within its first SDU and waits for the header. The data planner has then taken the block entry and queued four SDU entries, so the list takes the other 28 SDU entries and the end entry. That makes 29 entries, and the LTE list has 32 because a list writes its entries over four buses, one for each position modulo four, so its depth is a multiple of four. The previous block's entries have left the list by then, since the data planner takes entries in order. A list takes up to four entries a cycle, on the ports from port 0 upward, loads each entry through its own clock gate, and shows its oldest entry from a head register. Beside the head it shows the stored entry behind it, and the packer can take both in one cycle. An empty LTE list hands an incoming entry to its packer in the cycle in which ``list_write`` shows it. The LTE list keeps only the fields that its data planner reads and looks the ring words up per channel, because every SDU of one channel in the list has the same ring. Each packer plans one step per cycle. Its planner prepares up to four SDU and end entries ahead, in registers that load through clock gates. It takes two entries in one cycle when both are SDU entries and its queue has room for two. The second entry's lanes follow from the first's start lane and length, and it shares the first's last source word only when both come from one channel and it starts in that word. It reads the current and the following entry through sixteen copies of its one-hot queue head, each of which selects one slice of the fields, so that no register drives the selects of a whole entry. A step that finishes an SDU inside a word also closes the word when the end entry follows, whether the planner already holds the end entry or the list shows it at its head. A step that finishes two SDUs inside a word closes it when the list shows an end entry at its head that pads nothing in that word. An idle planner pads and closes an open word straight from an end entry at the list's head. An end entry that leaves nothing to pad, because the last SDU ends at a word end or at the block's last byte, is dropped as the planner takes it and costs no step. A step covers a range of lanes of one output word and holds at most two SDU pieces, at most three bank slots, and any generated bytes (subheaders, the LTE header, padding). A word with a third SDU piece, or whose pieces need a fourth slot or two words of one bank, takes another step. Each piece reads at most two source words. A source word that the packer's rotator in that bank already holds is used without a read, and one word can serve two pieces through the rotator's two rotations.

An idle planner, with no item queued, also steps SDU entries straight from the list. At lane 0 it takes the SDU at the head alone. At another lane it takes the head SDU when it has at most 31 bytes, lies in one source word and ends in the open word (a short step). A short step also takes the SDU behind the head when that one has at most 31 bytes, lies in the same source word or in the next one and ends in the word, through the slot's second rotation or through slot 1. On NR, when only the later SDU's subheader reaches the word's end, the short step writes that subheader and closes the word, and the later SDU's item enters the queue with its data still to go. Otherwise the later entry enters the queue as usual. A block of short SDUs therefore steps two SDUs a cycle from its second step on, without passing them through the queue. An NR step that ends an SDU at the block's last byte closes the word, since no SDU can follow.

The step register goes to the bank arbiter. In each cycle the arbiter issues a step unless one of its reads needs a bank in ``wr_lead_hot`` or a bank that the older packer's issued step uses, and an issued step is loaded into the packer's command register. A ready step whose read needs the bank in ``wr_yield_hot`` holds the input's access with ``wr_hold``, also when it then loses that bank to the older packer. A step that is not issued waits for the next cycle. A packer's steps issue in order. The issue comes late, after the steps' banks, so each command register and each step register loads through one clock gate on it rather than through a select on every field.

The generated bytes and the step's word-end and last flags follow the command through a five-cycle delay line. The merge register captures the gather bus and ORs it onto the open word, and it takes a step's generated bytes one cycle before the step's gathered word. Gathered lanes outside every rotation range are zero, and the bus is zero in cycles that carry no gather, so the merge is an OR and needs neither a lane mask nor a second register for the open word. A completed word enters the output FIFO. A packer issues a step that completes a word only when the output FIFO has room for every word in flight. An idle LTE data planner that takes an end entry with a word open closes the word without a step of its own when the word's last step is issued in the same cycle or is at least three cycles from the merge, and the data FIFO has room for a word. The close reaches the merge in the next cycle and sets that step's word-end flag, so the word completes with its last data.

The packer keeps, for each bank, the global word that its rotator there holds. An access of the PDU input to that very word (``wr_next_valid`` with ``wr_next_bank`` and ``wr_next_row``) clears the record, because the input may have merged new PDU bytes into the held word, and the next use of the word reads it again. A clear wins over a use of the held word in the same cycle, and only a read sets the record.

When the step that holds an SDU's last byte is issued, the packer queues a done event with the channel, the index and the ring byte after the SDU's last byte. One step can finish two SDUs, with the first event on port 0, so the events leave through an eight-entry queue, one a cycle, and a step that would overflow the queue waits. When the step's two SDUs are of one channel, follow each other and lie in one group of eight descriptors, the queue keeps them as one event with the second one's index and end pointer. The queue holds the events of the steps that finish two short SDUs each before a block's first word. Each entry of the queue loads through its own clock gate. A later done event only delays the release, which is safe.

The NR packer emits each SDU's subheader before its bytes, and after the end entry a padding byte ``0x3F`` and zeros up to ``tb_bytes``. The LTE packer starts reading the SDUs' data as soon as their entries arrive, into a data stream that starts at offset 0. Its header builder takes the same entries at the list's write ports, up to four a cycle, and completes the header in the cycle after the end entry. It relies on the block and end entries coming alone on port 0, and it returns its write offset to zero at the end entry, so that the lanes and byte enables of every write follow from its own registers. It writes the subheaders two bytes into its store, so that the front padding for an *R* of 1 or 2 is a choice of where to start reading. An output aligner then shifts the data stream by the header length, puts the header in front and zero padding behind, and completes the block. An idle aligner loads a block and sends its first word in the cycle after the end entry, taking the word's header bytes straight from the store. The first word of a block that begins with whole header words and has data waits until the data stream holds a word or merges one in that cycle, so that the first word with data follows the header words without a gap. The block loads meanwhile. The aligner keeps the header's last partial word in its previous-word register, which a second read port of the store fills as the block loads, so it lets the header go once the header's whole words have left. That happens by the cycle in which the port takes the block's first word, and the next block's entries come at least three cycles after it.

The NR FIFO drives the south port. Each output FIFO keeps its oldest word in the register that drives its output and writes the words behind it in turn into its other entries. The head register and every entry load through their own clock gates. The LTE FIFO sends words along the north strip to the LTE port region at the west end, which holds four words, a port register and three entries behind clock gates, and returns word credits. The LTE grant goes the other way through a four-entry skid buffer of the same form in the same region. The port's ready, the scheduler's ready and the word that crosses the north strip arrive late, so they reach only the clock gates, the valid bits and the pointers, never the selects of the wide registers. The packers' valid crosses the whole strip, so it goes only into two registers, which record that a word arrived and whether it went into an entry. The count and the write pointer take that word in during the next cycle, and ``lte_tb_valid`` is the OR of the head's own valid register and the arrival, gated with a copy of the core reset that drives only the port's gates. The NR FIFO's valid is likewise its register gated with a copy of its own, so neither port offers a word while its unit is in reset. Each such copy is registered in the same cycle as its unit's reset, and drives one or two gates beside the pins, since a unit's own copy stands among thousands of flops. The free port register of the word FIFO loads the packers' bus whether or not it carries a word, and so does the free entry at the write pointer while a word would wait. The valid bit decides whether the word counts. A taken grant is written into the entry at the write pointer in every case, since the credits keep that entry free.

A block starts when its port accepts its first word, with ``*_tb_valid`` and ``*_tb_ready`` high. The NR packer registers this at its output FIFO and the LTE port region at the west end, and each sends a one-cycle pulse on its bit of ``block_start`` to the scheduler in the next cycle. The scheduler therefore counts a block as started one cycle after the interface does, which errs on the safe side for the grant limit.

The LTE port region accepts a grant only while the leg holds fewer than four. It keeps four grant credits, spends one for each grant that the port accepts, and gets one back for each LTE grant that leaves the scheduler's count, either because its block started or because the grant was discarded. The scheduler registers the credits it returns on ``lte_grant_credit``, in the cycle after the ``block_start`` pulse or the discard. ``lte_grant_ready`` comes from a register, gated with the region's output copy of the reset, and is high when credits are left after the grant and the returns of the cycle. The register resets high, so the port takes a grant in the first cycle after reset. So after the port accepts a block's first word, the credit lets ``lte_grant_ready`` rise three cycles later. The skid buffer cannot overflow, because each grant in it holds a credit.

=======================  =====  =========================  =========================================================
Signal                   Width  From, to                   Meaning
=======================  =====  =========================  =========================================================
``block_start``          2      NR packer, LTE port        bit *L* pulses in the cycle after leg *L*'s port accepted
                                region, to the scheduler   the first word of a block
``lte_grant_credit``     2      scheduler to LTE port      grant credits returned, 0 to 2
                                region
``lte_grant_valid_int``  1      LTE port region to the     a grant in the skid buffer's head
                                scheduler
``lte_grant_good_int``   1      LTE port region to the     the grant in the head is valid, with ``tb_bytes`` above
                                scheduler                  zero and no reserved bit set
``lte_grant_data_int``   64     LTE port region to the     the grant's word
                                scheduler
``lte_grant_room_int``   19     LTE port region to the     the grant's ``tb_bytes`` − 1, the LTE ``room`` of a
                                scheduler                  block that starts with it
``lte_grant_ready_int``  1      scheduler to LTE port      the LTE queue has room for a grant
                                region
=======================  =====  =========================  =========================================================

Latency
-------

The NR leg reaches the first word in 13 cycles when its grant is accepted into an idle leg with data stored. The LTE leg's grant crosses the north strip in the LTE port region's register, which takes the place of the NR port stage. Its output needs one more cycle to cross the strip, and it gains one because its list hands the first SDU entry to the packer in the cycle in which it arrives. So it also reaches the first word in 13 cycles when the header is complete before the first data word is merged. The planners take up to four SDUs a cycle, which is what keeps a block of 16 SDUs within the same 13 cycles in the bench's latency run. A block whose first word holds the end of a short SDU and padding behind it reaches the first word in 14 cycles on NR, since the word closes only with the end entry or the next SDU, and in 13 when the SDU ends at the block's last byte. On LTE it takes 13 cycles, because the data word closes with the end entry without a step of its own. A step holds at most two SDU pieces, and the rotator gives two rotations of one source word, so a first word of many one-byte SDUs takes a step for every two of them. The NR list shows the first SDU entry alone in the cycle of the first step, so that SDU takes a step of its own, and short steps take the others two a cycle. The first word of a block of 2, 4, 8, 10 and 16 one-byte SDUs takes 14, 15, 17, 18 and 18 cycles on NR, and it stays at 18 cycles from *n* = 10 on, because the first word ends in the eleventh SDU's subheader. On LTE the first data word closes only with the end entry, which the planner writes one cycle after its last allocation, and the first word takes 14, 15, 17, 18 and 21 cycles.

=====  ===========================================================
Cycle  NR step
=====  ===========================================================
0      grant in the port stage
1      grant in the queue, block start, block entry and first choice registered
2      first allocation straight from the choice, block entry on ``list_write``, cursor loaded
3      first SDU entry on ``list_write``, allocations from the cursor
4      first step planned from the list's head register
5      step issued into the command register
6      command on the bus, captured in the banks
7      SRAM read
8      read data registered
9      rotation and lane mask registered
10     gather captured in the shared logic
11     merged with subheaders into the output FIFO
12     word on the port, accepted at the end of the cycle
=====  ===========================================================

Scheduler pipeline
------------------

This section gives the schedulers cycle by cycle. In a cycle, every decision reads the registers as they were at the start of the cycle, together with the inputs of the cycle, and every register below takes its new value at the end of the cycle. Nothing in the schedulers is bypassed from one cycle to the next except where this section says so. Index 0 is the NR leg and index 1 the LTE leg.

State
~~~~~

====================  =========  ==================================================================================
Register              Per        Meaning
====================  =========  ==================================================================================
``stage``             NR leg     the port stage: a grant taken at the port in the last cycle, its word and its check
``queue``             leg        up to three grants ``{stamp, slot, harq, tb_bytes}`` in a ring with read and write pointers, the oldest being planned
``ready``             leg        ``*_grant_ready``
``stamp``             shared     order number of the next accepted grant
``count``             channel    window occupancy, 0 to 16
``head``              channel    the first eight lengths of the window
``ring``              channel    the lengths behind ``head``, eight slots, with the slot of window position 8 (``ring_head``) and of position ``count`` (``ring_tail``)
``own_ptr``           channel    ring byte of the oldest unowned PDU
``own_index``         channel    descriptor index of the oldest unowned PDU, modulo 128
``take``              leg        the take event
``active``            leg        a block is open
``room``              leg        the longest PDU that fits with a short subheader: *S* − 2 minus the subheaders and SDUs taken for NR, *S* − 1 minus the SDUs taken with full subheaders for LTE
``room_prev``         leg        ``room`` of the last cycle
``start_room``        leg        ``room`` for the two oldest grants in the queue, and whether the last cycle closed a block, which picks the one that heads the queue in this cycle
``sdu_count``         leg        SDUs in the open block
``last``              leg        full subheader size of the last SDU taken in an LTE block, 0 before the first
``passed``            leg        channels passed over in the open block
``choice``            leg        valid bit and channel
``cursor``            leg        valid bit, channel, ``count``, the first eight lengths of the window and whether each is above the subheader step, the sums *raw* (lengths), *full* (lengths and subheaders) and *fit* (what each PDU needs with those before it), the ring position of the head, ``own_index``, the ring's first and last words, *B* and the split margin
``offset``            leg        the PDUs that the leg took in the last cycle from the channel that the cursor now holds
``stale``             leg        the other leg took from that channel in the last cycle, or it was discarding
``settling``          leg        the channels that either leg took from in the last two cycles
``bucket``            leg x ch   *B*, signed, before the take recorded in ``taken``
``filled``            leg x ch   the ``bucket`` that the fill of the last cycle sets, before the take recorded in ``taken``
``taken``             leg        the channel and length sum of the last cycle's take from a bucket above zero
``apply``             leg        a fill is applied in this cycle
``list_entry``        leg        the ``list_write`` and ``list_entry`` outputs, four ports
``started``           leg        a block started in the previous cycle, counted in ``NR_BLOCKS`` or ``LTE_BLOCKS``
``unstarted``         leg        the port has not accepted the first word of the leg's last block
``drain``             leg        ``drain_valid`` and ``drain_channel``
====================  =========  ==================================================================================

The configuration fields are registered once on ``clk_core``, and the schedulers use only these copies. Registers that hold their value in most cycles load through clock gates, whose test enable is ``scan_en``: each ``ring`` slot, each channel's ``own_ptr`` and ``own_index``, each ``bucket``, ``filled`` and each grant in a ``queue``. ``ring_base``, ``ring_size``, ``ring_empty``, ``split_active``, ``split_full``, ``split_wr_ptr``, ``chan_discard``, ``chan_waiting``, the appends, ``list_space`` and ``block_start`` are used in the cycle in which they arrive.

Grant input
~~~~~~~~~~~

A grant is taken when it is valid and ``ready`` is high. For NR the taken word and its check go into the port stage, and the steps below act on the stage in the next cycle. For LTE they act on the word from the port region in the cycle in which it is taken, with the check and the room that the port region registered beside it. A taken grant with a bad word counts in the leg's error counter and goes no further. A good one is accepted into the queue at the write pointer, with ``stamp`` as its order number, or ``stamp`` + 1 for an NR grant accepted in the same cycle as an LTE grant. ``stamp`` advances by the grants accepted. When the planner closes a block, the read pointer moves on, and no entry moves. ``ready`` is high in the next cycle when the queue then holds fewer than three grants, counting a grant that enters the NR port stage. It resets high, so a grant can be taken in the first cycle after reset. ``nr_grant_ready`` is this register gated with a copy of the core reset of its own, registered with the scheduler's, so the pin refuses grants while the scheduler is in reset.

Bucket fills
~~~~~~~~~~~~

A counter ticks once every ``LCP_TICK`` cycles and does not tick while ``LCP_TICK`` is zero. The scheduler registers ``LCP_TICK`` as the last count of a period, ``LCP_TICK`` − 1, and whether it is zero, so the counter compares without a subtraction. A tick in a cycle without a fill sets a fill for the next cycle. A tick in a fill cycle is held, and in the next cycle the held tick sets a fill for the cycle after, together with a tick of that next cycle if there is one, which makes it a fill of 2 ``PBR``. Fills are therefore at least two cycles apart. The scheduler registers each leg's fill amount, ``PBR`` or 2 ``PBR``, from the configuration in the cycle before the fill, when the timer already knows whether the fill merges a held tick. In a fill cycle each leg forms min(*B* + *k* ``PBR``, ``BSD``), with *k* = 1 or 2, for every channel in ``filled``, where *B* is ``bucket`` less the take that ``taken`` records. No fill is applied in a fill cycle, so that take is the only change to *B* before the fill. In the next cycle ``apply`` is high, and each leg sets every ``bucket`` to ``filled``. A take of the fill cycle is still recorded in ``taken`` and comes off after the cap. The result is min(*B* + *k* ``PBR``, ``BSD``) applied in the fill cycle before that cycle's takes, and the choice stage sees it two cycles after the fill.

Planner cycle
~~~~~~~~~~~~~

In each cycle a leg computes the following from registered state.

1. Space. ``in_flight`` is the number of entries that ``list_write`` shows, the entries the leg made in the last cycle. The leg has space for *j* entries when ``list_space`` is above ``in_flight`` plus *j* − 1. You must provide ``list_space`` so that it counts an entry from the cycle after the one in which ``list_write`` showed it.
2. Start. With no block open, a grant in the queue, space for one entry, and ``unstarted`` low or ``block_start`` high, the leg starts a block. The block entry goes to ``list_entry`` port 0, ``room`` becomes ``start_room``, *S* − 2 (NR) or *S* − 1 (LTE), and ``sdu_count`` and ``last`` become zero. ``passed`` is already zero, because a close clears it.
3. Choice. A channel is served when it is enabled, the leg is allowed, it is not discarding, and either the other leg is not allowed, this leg is primary, or ``split_active`` is high. A channel waits for a refill when it is served, not in ``passed``, its ``count`` is zero, and either ``chan_waiting`` is high with no append for it in this cycle, or an append names it and its first appended length fits ``room``, or in the cycle that starts a block ``start_room``. A channel is eligible when it waits for a refill, or when it is served, not in ``passed``, its ``count`` is not zero and its head length fits the same threshold. The best eligible channel is the one with *B* above zero, then the lower ``priority``, then the lower number. The leg also ranks the eligible channels other than the one it requests in this cycle, and takes that ranking when its request offers every PDU of the channel's ``count`` (1 to 4), ``chan_waiting`` is low and no append names the channel.
4. Cursor load. The cursor takes the chosen channel's window, ``own_ptr``, ``own_index``, ring and *B* as they stand in this cycle, before this cycle's takes. ``offset`` becomes the number of PDUs that the leg gets in this cycle from that channel, and ``stale`` is set when the other leg gets any of its PDUs in this cycle or it is discarding. The split margin is the channel's backlog less ``CH_THRESH``, where the backlog is the distance in the ring from ``own_ptr`` to ``split_wr_ptr``. Because ``own_ptr`` moves in the cycle of each take, the margin holds every take of either leg before this cycle. The schedulers cap their copy of ``CH_THRESH`` at 65,535, which no backlog reaches.
5. Allocation from the choice, when ``choice`` is valid and the cursor is not valid, holds another channel or holds no PDU from ``offset`` on. The leg requests the chosen channel when the channel is served and not passed over, its ``count`` is not zero, the leg has space for one entry, and an LTE block holds fewer than 32 SDUs. It offers the head if its length fits ``room``. A split bearer that the leg serves only through its threshold, which is when the leg is not primary and ``split_full`` is low, is not requested while either leg took from it in the last two cycles (``settling``), since ``split_active`` does not hold those takes yet. The cursor allocates it in the next cycle instead.
6. Allocation from the cursor, when the cursor is valid and not stale and there is no allocation from the choice. The allocation starts at PDU ``offset`` of the cursor. It compares the cursor's sums with ``room`` when ``offset`` is zero and with ``room_prev`` otherwise, since the sums then still hold the PDUs taken in the last cycle, which gives the same fits without a subtraction. The leg requests the channel on the conditions of step 5, with ``count`` above ``offset``, and offers PDU *j* of the run, *j* = 0 to 3, when the PDUs before it are offered, PDU *j* is in the window and fits with those before it, the leg has space for *j* + 1 entries, an LTE block then holds at most 32 SDUs, and, if *B* is above zero at the start of the run, *B* less the lengths before PDU *j* is above zero. For a split bearer that the leg serves only through its threshold, PDU *j* also needs the lengths from the cursor's head up to it to sum to less than the split margin, so that the backlog before its take is above ``CH_THRESH``, and the leg does not request the channel when PDU ``offset`` fails this. It also offers the second PDU alone when it is in the window, fits ``room`` alone and passes the same margin check. When the leg took from the channel in the last cycle at or below zero and *B* in the cursor is above zero, a fill has come between, and the leg does not allocate in this cycle.
7. Ownership. The windows resolve both requests in the same cycle, each channel on its own. When both legs request one channel, the primary leg gets the head if it offers it, and then the other leg gets the second PDU if it offers it alone. In every other case a leg gets the run it offers. A leg that requests, gets nothing and finds that its head does not fit passes the channel over, even when it yields the head. A leg that yields the head and has a second PDU that does not fit alone also passes the channel over.
8. Close. With a block open, space for one entry, and either an LTE block at 32 SDUs or no served channel outside ``passed`` whose head fits ``room``, no channel waiting for a refill and no second PDU offered, the leg closes the block. The end entry goes to ``list_entry`` port 0 and the grant leaves the queue.

Fits follow the interface rules. For NR, one PDU of length *L* fits when *L* (or *L* + 1 above 255) is at most ``room``, and a run fits when its lengths, 2 bytes for each PDU before the last and 1 more for each above 255, are at most ``room``. For LTE, one fits when *L* is at most ``room``, and a run fits when its lengths and the full subheaders of all PDUs but the last are at most ``room``. ``room`` falls by *L* plus its subheader, 2 or 3 bytes with the step above 255 for NR and above 127 for LTE.

Every outcome of the allocation, the new ``room``, ``sdu_count`` and take bytes for each possible run, is worked out beside the allocation from registers, and the PDUs that the windows give pick one of them. At the end of the cycle:

==============  ================================================================================================
Register        New value
==============  ================================================================================================
``active``      set at a start, cleared at a close
``unstarted``   set at a start, otherwise cleared when ``block_start`` is high
``passed``      cleared at a close, otherwise gains the allocated channel when it is passed over
``choice``      the best eligible channel of step 3, valid if the leg starts or has a block open without closing, a channel is eligible, and no cancel applies
``cursor``      as in step 4, valid if ``choice`` was valid and the leg has a block open without closing and no cancel applies
``room``        as above for the PDUs the leg got. ``sdu_count`` and ``last`` follow them
``bucket``      the applied fill, and for the channel in ``taken`` also the loss of its recorded bytes
``taken``       the allocated channel and the length sum of the PDUs the leg got, when *B* was above zero
``list_entry``  the block or end entry on port 0, or one entry for each PDU the leg got, the oldest on port 0
``take``        the channel, the number of PDUs and their length sum, valid when the leg got a PDU
``drain``       the best eligible channel of step 3, if there is one
==============  ================================================================================================

Every decision takes *B* of the channel in ``taken`` as its ``bucket`` less the recorded bytes, so a take reaches the ranking and the next allocation at once, while its subtraction from the register waits a cycle and stays off the ownership path. The cursor holds *B* with the take of the cycle before when it was above zero. A cancel applies when the leg got PDUs while *B* was above zero and *B* minus their lengths is zero or less, or when it got the second PDU alone while *B* was above zero. It also applies when a request that took the channel out of the ranking got less than it offered. It drops the choice made in the same cycle, so the next cycle does no allocation and the choice is made again on the new bucket.

Windows
~~~~~~~

At the end of each cycle a channel loses the PDUs that both legs got from it, at most four, and gains its appends, at most two, behind the lengths it holds. ``count``, ``own_ptr`` (wrapping at 32 ``ring_size``) and ``own_index`` advance past the lost PDUs, and ``head`` shifts by them, refilled from the ring positions 8 to 11 or from the appends of the same cycle when the window held too few lengths. ``ring_head`` moves with the lost PDUs and ``ring_tail`` only with appends, so every read and write selects slots by a rotation. The new ``own_ptr`` is the ring byte after the last PDU taken, which the leg that took works out from the cursor's sums, or when both legs took, the leg with the second PDU. A discarding channel gets ``count`` of zero and its ``ring_head`` and ``ring_tail`` return to their reset values, and also ``own_ptr`` and ``own_index`` of zero once ``ring_empty`` is high. They also return to zero in the first cycle after a discard ends. A discard ends only where the ring state returns its pointers to zero, and for a channel that is enabled again that is the cycle in which a release empties the ring, before ``ring_empty`` shows it. At most one append source may name a channel in a cycle.

Entries
~~~~~~~

The planner builds each entry in the cycle that makes it, straight into ``list_entry``, so ``list_write`` shows it in the next cycle, in order, and ``in_flight`` counts it then. An SDU entry holds the ring byte and the index of its PDU, from the cursor: the ring byte of PDU *j* of the run is the head's ring byte plus the lengths before it, wrapped at the ring's end, and its index is the cursor's ``own_index`` plus ``offset`` plus *j*. An allocation from the choice takes them from ``own_ptr`` and ``own_index`` of the chosen channel. The ``lcid`` is the leg's LCID of the channel in the allocation cycle. The end entry's ``count`` is ``sdu_count`` modulo 64, and its ``remainder`` is ``room`` + 2 for NR and ``room`` + ``last`` for LTE, which gives *S* − 1 for an empty LTE block.

Timing of a block
~~~~~~~~~~~~~~~~~

=====  =====================================================================
Cycle  Step, for a grant in the queue at the start of cycle 0 and an idle leg
=====  =====================================================================
0      start, block entry and first choice registered
1      first allocation straight from the choice, block entry on ``list_write``, cursor loaded
2      first SDU entry on ``list_write``, allocations from the cursor
=====  =====================================================================

A block closes one cycle after its last allocation at the earliest. The next block starts in the cycle after the close at the earliest, and not before the cycle in which ``block_start`` reports that the port has accepted this block's first word. With the data stored, the SDU list empty and the port ready, ``block_start`` comes 13 cycles after the cycle in which the grant is in the port stage (NR) or the port region's register (LTE).
