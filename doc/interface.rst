Interface
=========

Dibble-ULMAC takes ciphered PDCP PDUs on one 256-bit stream, keeps them in a six-bank segment store, and builds uplink transport blocks for the NR leg and the LTE leg of a split-bearer dual connection. This page gives what you see at the ports and in the registers, fully enough to drive and check the block. Bytes are numbered from zero. Byte lane *j* of a 256-bit word is bits 8 *j* + 7 down to 8 *j*, and lane 0 carries the first byte of the stream.

Clocks and resets
-----------------

=================  ==========  =============================================================
Signal             Direction   Description
=================  ==========  =============================================================
``clk_core``       in          core clock, 983.04 MHz (period 1017.25 ps)
``clk_reg``        in          register clock, ``clk_core`` divided by 2, rising edges on every other rising edge of ``clk_core``
``rst_core_n``     in          core reset, active low, asserted at any time
``rst_reg_n``      in          register reset, active low, asserted at any time
=================  ==========  =============================================================

Every port other than the AXI4-Lite port is sampled and driven on the rising edge of ``clk_core``. The AXI4-Lite port is sampled and driven on the rising edge of ``clk_reg``.

Each reset pin is synchronized by two stages in its own domain and then resets its domain synchronously. The core reset passes one more register on its way along the strip. Hold a reset low for at least 8 ``clk_core`` cycles (4 ``clk_reg`` cycles). That length covers the synchronizer and distribution stages, one cycle of reset in every register of the domain, and two ``clk_reg`` edges at which the register domain sees the core in reset. A transfer accepted in the cycles between the pin falling and the reset reaching the logic (three for the core, two ``clk_reg`` cycles for the registers) is lost. While a domain is in reset, every ready and valid output of its ports is low, so no port accepts or offers a transfer. Their first transfer can be accepted in the first cycle after the reset ends.

A reset of the core domain alone empties the store, drops every grant, stored PDU and block in progress, and stops a transport block mid-stream without its last word. It sets every bucket to zero and clears ``PDU_DROPS``, ``GRANT_ERRORS``, ``NR_BLOCKS``, ``LTE_BLOCKS`` and ``DESC_ERRORS``. The registers keep their values. While the core is in reset, ``STATUS.core_reset`` reads 1, ``CH_BACKLOG`` and the counters read zero, and ``CH_STATUS`` reads the state that the reset leaves behind: the ring empty, no room, no PDU stored and ``size`` free words.

A reset of the register domain alone returns every register to its reset value, so every channel is disabled. The core keeps running. It discards the unowned PDUs of each channel, sends the PDUs that a leg already owns, drops new PDUs, and answers new grants with blocks of padding.

PDU input
---------

=================  =====  =====  ==============================================================
Signal             Width  Dir    Description
=================  =====  =====  ==============================================================
``pdcp_valid``     1      in     beat valid
``pdcp_ready``     1      out    beat accepted when both are high
``pdcp_data``      256    in     PDU bytes, the beat's first byte in lane 0
``pdcp_first``     1      in     first beat of a PDU
``pdcp_last``      1      in     last beat of a PDU
``pdcp_bytes``     5      in     valid bytes of a last beat, 1 to 31, with 0 meaning 32
``pdcp_lcid``      4      in     logical channel of the PDU, read on the first beat
``pdcp_room``      12     out    bit *c* high when channel *c* can take a PDU of 2047 bytes
=================  =====  =====  ==============================================================

A PDU is 1 to 2047 bytes. Every beat but the last carries 32 bytes. A one-beat PDU has ``pdcp_first`` and ``pdcp_last`` both high. ``pdcp_ready`` does not depend on ``pdcp_valid`` in the same cycle.

For an enabled channel without room, the input takes up to three beats of a PDU and then holds ``pdcp_ready`` low until the channel has room. Room here counts the input's own PDUs of the channel that ``pdcp_room`` does not show yet. A PDU for a disabled channel, or for a channel of 12 or above, is taken at once and dropped. Room means that the channel is enabled, its data ring has 65 free words and its descriptor ring of 128 entries has a free entry. ``pdcp_room`` shows this for every channel, one cycle late. A source that offers only PDUs of channels with room, and that allows for the PDUs already in flight, never stalls the input behind a full channel. ``pdcp_ready`` may also fall for up to three cycles at the start and end of each PDU, while the input merges the PDU's first word with the ring's partial tail.

A PDU is in flight until ``pdcp_room`` accounts for it. The value of ``pdcp_room`` sampled at the 16th edge after the edge that accepts a PDU's last beat, and at every later edge, includes the PDU's words and descriptor. You allow for the PDUs in flight when the first beat of a channel's next PDU is sampled no earlier than that 16th edge after the last beat of the channel's previous PDU, unless you know that the room suffices for both. The count is 5 to 9 cycles behind an idle input. It reaches 15 for a one-beat PDU that waits behind two others, each PDU starting inside its ring's partial tail. The bound holds as long as every PDU ahead of it was offered in the same way and ended with its last beat, since a PDU that waits in the input for room holds up the ones behind it.

The input drops a PDU, and counts it in ``PDU_DROPS``, when its channel is 12 or above or disabled, when it is longer than 2047 bytes, when a beat with ``pdcp_first`` arrives before the previous PDU's last beat (the unfinished PDU is dropped), or when a beat without ``pdcp_first`` arrives outside a PDU (each such beat is dropped and counts once). A dropped PDU is still accepted beat by beat.

A PDU becomes visible to the legs once all its bytes are in the store. A grant accepted at the 12th edge after the edge that accepts the PDU's last beat, or at any later edge, takes the PDU into account. The count is 2 to 6 cycles behind an idle input. It reaches 12 for a one-beat PDU that waits behind two others, each PDU starting inside its ring's partial tail and the last one ending in the next word. The bound holds under the same condition as the room lag. A planner never sees a PDU whose bytes could still change.

Grants
------

=====================  =====  =====  =================================================
Signal                 Width  Dir    Description
=====================  =====  =====  =================================================
``nr_grant_valid``     1      in     grant valid
``nr_grant_ready``     1      out    grant accepted when both are high
``nr_grant_data``      64     in     grant word
``lte_grant_valid``    1      in     as for NR
``lte_grant_ready``    1      out
``lte_grant_data``     64     in
=====================  =====  =====  =================================================

==========  ==========  ============================================================
Bits        Field       Meaning
==========  ==========  ============================================================
17:0        tb_bytes    transport block size in bytes, 1 to 262143
22:18       harq        HARQ process, returned with the block
38:23       slot        slot number, returned with the block
63:39       reserved    must be zero
==========  ==========  ============================================================

A grant with ``tb_bytes`` of zero or a reserved bit set is accepted, counted in ``GRANT_ERRORS`` and discarded without a block. A block starts when its port accepts its first word. A leg plans one block ahead of the one it is sending, so it holds at most four accepted grants whose blocks have not started: the block planned next, the one being planned and two queued. ``nr_grant_ready`` is high while the NR queue holds fewer than three grants, counting the one being planned and one accepted in the cycle before. ``lte_grant_ready`` is high while the LTE leg holds fewer than four grants whose blocks have not started, and it rises again three cycles after the port accepts a block's first word.

Transport blocks
----------------

=====================  =====  =====  =================================================
Signal                 Width  Dir    Description
=====================  =====  =====  =================================================
``nr_tb_valid``        1      out    word valid
``nr_tb_ready``        1      in     word accepted when both are high
``nr_tb_data``         256    out    block bytes 32 *k* to 32 *k* + 31 of word *k*
``nr_tb_last``         1      out    last word of the block
``nr_tb_harq``         5      out    the grant's ``harq``, with every word
``nr_tb_slot``         16     out    the grant's ``slot``, with every word
``lte_tb_*``                         the same six signals for LTE
=====================  =====  =====  =================================================

Each valid grant gives exactly one block of ``tb_bytes`` bytes, in ceil(``tb_bytes``/32) words, in the order that the leg accepted its grants. Bytes of the last word beyond ``tb_bytes`` are zero. Once ``*_tb_valid`` is high it stays high with the same word until the word is accepted. A leg stalls when its ``*_tb_ready`` is low and loses nothing.

NR MAC PDU
~~~~~~~~~~

An NR block is a sequence of MAC subPDUs, one for each SDU and then one of padding, as in the NR MAC specification (MAC PDU format, UL-SCH). An SDU of *L* bytes follows its subheader:

===============  ======================================================================
*L*              Subheader bytes
===============  ======================================================================
1 to 255         ``{R=0, F=0, LCID[5:0]}``, ``L[7:0]``
256 to 2047      ``{R=0, F=1, LCID[5:0]}``, ``L[15:8]``, ``L[7:0]``
===============  ======================================================================

The first bit named is bit 7 of the byte. After the last SDU, if any bytes remain, one byte ``0x3F`` (LCID 63) starts the padding and every later byte is zero. An SDU of *L* bytes needs *L* + 2 bytes of the block, or *L* + 3 above 255 bytes.

LTE MAC PDU
~~~~~~~~~~~

An LTE block holds every subheader first, then the SDUs in the same order, then padding, as in the LTE MAC specification (MAC PDU, DL-SCH and UL-SCH). A full subheader is ``{R=0, F2=0, E, LCID[4:0]}`` followed by ``{F=0, L[6:0]}`` for *L* up to 127, or by ``{F=1, L[14:8]}`` and ``L[7:0]`` above 127. Its size *f* is 2 or 3 bytes. A compact subheader is the single byte ``{R=0, F2=0, E=0, LCID[4:0]}``. ``E`` is 1 in every subheader except the last one of the header. The padding LCID is 31.

For SDUs 1 to *n* in a block of *S* bytes, let *R* = *S* − (*f*\ :sub:`1` + … + *f*\ :sub:`n−1` + 1 + *L*\ :sub:`1` + … + *L*\ :sub:`n`).

======================  ============================================================================================
Case                    Header
======================  ============================================================================================
*n* = 0                 ``0x1F``, and every later byte is zero
*R* = 0                 full subheaders 1 to *n* − 1, then a compact subheader for SDU *n*
*R* = 1 or 2            *R* bytes of ``0x3F`` (padding, ``E`` = 1), then as for *R* = 0
*R* of 3 or more        full subheaders 1 to *n*, then ``0x1F``; after the SDUs, *R* − *f*\ :sub:`n` zero bytes
======================  ============================================================================================

SDU *k* fits into an LTE block if the SDUs before it, with full subheaders, plus *L*\ :sub:`k` + 1 bytes, fit into *S*. An LTE block holds at most 32 SDUs.

Choosing SDUs
~~~~~~~~~~~~~

Each leg fills a block from the logical channels mapped to it, by logical channel prioritization. Each channel has a bucket *B* for each leg. Every ``LCP_TICK`` core cycles, *B* = min(*B* + ``PBR``, ``BSD``). A channel is served first while its *B* is above zero and then after all channels with *B* above zero. Among equals, the lower ``priority`` value goes first, and then the lower channel number. Taking an SDU while *B* is above zero subtracts its length from *B*, which may go below zero. Taking one while *B* is zero or less leaves *B* alone.

A leg takes the SDUs of a channel in PDCP order. Before each SDU the leg ranks the channels again, so a channel whose *B* falls to zero or below gives way to channels whose *B* is above zero. A channel whose next PDU does not fit is passed over for the rest of the block. The block closes when no channel that the leg may serve has a PDU that fits, or when an LTE block reaches 32 SDUs, and the rest of the block is padding. A channel whose window is being refilled counts as having PDUs, and the leg waits for them. A PDU is never segmented. The order follows the rule above when the stored PDUs and the buckets do not change while the block is planned. A PDU that arrives, or a bucket that is filled, while the leg plans a block may be taken into account up to two cycles late.

A leg may serve a channel when the channel is enabled and its ``CH_CTRL`` allows the leg. A split bearer allows both legs. It is served only by its primary leg until its backlog is above ``CH_THRESH`` or its rings cannot take a PDU of 2047 bytes, and then by both legs.

Sequence ownership gives every PDU to exactly one leg, and each leg sends its PDUs of a channel in PDCP order. When both legs take from one channel in the same cycle, the primary leg takes the head PDU and the other leg takes the next one. The other leg checks that PDU against its own block and passes the channel over if it does not fit. If the primary leg takes nothing, the other leg may take the head.

Timing
~~~~~~

With the store holding the data and no other traffic, the first word of a block is on the port, with ``*_tb_ready`` high, at most 14 cycles after the edge that accepts the grant. The figure counts the cycles from the edge that accepts the grant to the edge that accepts the first word. The design does not yet meet this bound in three kinds of block: blocks of four or more SDUs of a few bytes (15 to 18 cycles on NR and 15 to 21 on LTE with 4 to 16 one-byte SDUs, 15 to 18 on LTE with eight SDUs of up to 31 bytes), an LTE block of many PDUs of one channel (14 cycles with 17, 23 with 32), and an LTE block with SDUs of 8 or more channels (7 plus the number of channels).

Each output moves one word per cycle. A leg starts to plan a block when its port accepts the first word of the block before it. A leg that is granted back to back, with the store holding enough data, therefore leaves no gap after a block of 14 words or more, and a shorter block of *n* words leaves up to 14 − *n* idle cycles before the next one. After a block that holds SDUs shorter than 64 bytes, the next block can start later, while the leg waits for a window to be refilled.

When a packer's read and a write of the PDU input need one bank in the same cycle, the read goes first and the write waits one cycle in a skid register. While a write waits there, its bank goes to it first, so a read waits only behind a write that has already waited, or behind the input's read of the partial word at the start of a PDU. When reads of both legs need one bank in the same cycle, the block whose grant entered its leg's queue first goes first, and the other waits one cycle. A grant enters its queue in the cycle after its port accepts it, and LTE goes first when both entered in the same cycle. An LTE grant that waits in the port region while the LTE queue is full enters it late.

Register port
-------------

The AXI4-Lite slave has 12-bit addresses and 32-bit data, without ``AxPROT``. It handles one transaction at a time. The write address and write data may come in either order. When a read and a complete write are waiting in the same cycle, the read is served first and returns the value from before the write. A write starts at the first ``clk_reg`` edge after the ones that accepted its address and its data at which the slave has no transaction in progress and is offered no read. It takes effect, and ``BVALID`` rises, at the next edge, and the slave takes no new write address or data before then. A read is answered one cycle after the edge that accepts its address: the slave reads the register at the next edge and raises ``RVALID`` there. ``ARREADY`` is low from an accepted read address or a started write until the response is accepted.

``BRESP`` and ``RRESP`` are OKAY (0) for a completed access, SLVERR (2) for a write to a read-only register or a refused ``CH_RING`` write, which change nothing, and DECERR (3) for an address that holds no register, where a read returns zero. Byte strobes select the bytes written, and the refusal rule of ``CH_RING`` applies to the value that the write would leave in the register. Bits not listed read zero and ignore writes. In the channel registers the two lowest address bits are ignored, so an unaligned address reaches the aligned register. The registers below 0x100 decode every address bit, and an unaligned address there holds no register.

=============  ==================  ======  ===============================================================
Address        Name                Access  Fields
=============  ==================  ======  ===============================================================
0x000          ``ID``              RO      0x554C4D43
0x004          ``PARAMS``          RO      [4:0] ``PREFETCH_DEPTH``, [11:8] banks (6), [19:16] channels (12)
0x008          ``LCP_TICK``        RW      [15:0] bucket update period in core cycles, 0 stops the updates
0x00C          ``STATUS``          RO      [0] ``core_reset``
0x010          ``PDU_DROPS``       RO      [31:0] dropped PDUs, wraps
0x014          ``GRANT_ERRORS``    RO      [15:0] NR, [31:16] LTE, discarded grants, wrap
0x018          ``NR_BLOCKS``       RO      [31:0] NR blocks started, wraps
0x01C          ``LTE_BLOCKS``      RO      [31:0] LTE blocks started, wraps
0x020          ``DESC_ERRORS``     RO      [31:0] descriptors read back with a wrong channel, address or parity, wraps
=============  ==================  ======  ===============================================================

Channel *c* (0 to 11) has eight registers at 0x100 + 0x20 *c*:

=======  ===============  ======  ============================================================================
Offset   Name             Access  Fields
=======  ===============  ======  ============================================================================
0x00     ``CH_CTRL``      RW      [0] enable, [1] NR allowed, [2] LTE allowed, [3] primary leg (0 NR, 1 LTE), [7:4] priority, 0 highest
0x04     ``CH_LCID``      RW      [5:0] NR LCID, [12:8] LTE LCID
0x08     ``CH_PBR``       RW      [15:0] prioritized bit rate, bytes per tick
0x0C     ``CH_BSD``       RW      [19:0] bucket size, bytes
0x10     ``CH_RING``      RW      [10:0] base word, [26:16] size in words
0x14     ``CH_THRESH``    RW      [19:0] split threshold, bytes
0x18     ``CH_BACKLOG``   RO      [19:0] bytes of stored PDUs that no leg owns
0x1C     ``CH_STATUS``    RO      [7:0] stored PDUs not yet released, [18:8] free words, [30] room, [31] empty
=======  ===============  ======  ============================================================================

Every register resets to zero, except the read-only ones, which show the state. A split bearer has both NR and LTE allowed. ``CH_STATUS`` describes the ring in use, which a register reset does not move while the ring holds PDUs. Its room bit changes with its PDU and free-word counts at a commit, and one core cycle after them at a release, so a read can show no room with 65 free words or more.

The data ring of a channel is the store words from ``base`` to ``base`` + ``size`` − 1 (global word *w* of 0 to 1535). Rings must not overlap. A ``CH_RING`` write is refused with SLVERR unless the channel is disabled and its ring is empty, ``size`` is at least 66, and ``base`` + ``size`` is at most 1536. A ring is empty when it holds no PDU. A PDU is released, and its words and descriptor freed, once its leg has issued the read of its last byte. A channel whose ring was emptied while it was disabled, and every channel after a core reset, starts writing at ``base``. Otherwise PDUs follow each other around the ring. The partial word at the write position counts as used, so an empty ring shows ``size`` − 1 free words unless its write position is on a word boundary.

Changes while a channel has backlog:

- A change of the enable bit applies from the ``clk_core`` cycle after the edge at which ``BVALID`` rises. Disabling a channel discards its unowned PDUs and drops new ones. A PDU that the input has not committed by then is dropped and counted in ``PDU_DROPS``, even if its last beat was accepted before the write. Behind an idle input, a PDU is committed at the 3rd or 4th edge after its last beat, or at the 6th or 7th when it has at most three beats and starts inside its ring's partial tail.
- PDUs that a leg owns are still sent. Once they are released, the ring is empty. Until then the channel stays out of service even if it is enabled again, and a PDU for it is taken at once, dropped and counted, as for a disabled channel.
- ``CH_LCID`` is read when a leg takes an SDU, so a change applies to SDUs taken afterwards.
- ``CH_CTRL`` legs, primary and priority, ``CH_PBR``, ``CH_BSD`` and ``CH_THRESH`` apply to decisions made 8 core cycles or more after the write's response.

Test
----

==============  =====  =====  ===============================================================
Signal          Width  Dir    Description
==============  =====  =====  ===============================================================
``scan_en``     1      in     scan shift enable
``test_mode``   1      in     scan test mode; bypasses the reset synchronizers and keeps SRAMs disabled during shift
``scan_in``     8      in     chain inputs
``scan_out``    8      out    chain outputs
==============  =====  =====  ===============================================================

Hold ``scan_en`` and ``test_mode`` low in functional operation. In mode ``shift`` both clocks run at 100 MHz.

Throughput
----------

The goal is at least 1950 words per 1000 core cycles on the sustained workload below, as the mean over 15 draws of its random lengths and channels. The figure counts the words that both outputs accept in the 500 cycles after the edge at which the second of them accepts its first word, scaled to 1000 cycles. Only words that hold at least one byte of an SDU, of an SDU's subheader or of an LTE header that precedes an SDU count, so a word of padding alone does not.

===============  ==========================================================================================
Setting          Sustained workload
===============  ==========================================================================================
channels         all 12, channel *c* with a ring of 128 words from base 128 *c*
kinds            by *c* mod 4: 0 NR only, 1 LTE only, 2 split bearer with NR primary, 3 split bearer with LTE primary, ``CH_THRESH`` 4096 bytes
priorities       ``priority`` = *c* mod 4
buckets          ``PBR`` 256 bytes, ``BSD`` 8192 bytes, ``LCP_TICK`` 64 cycles
PDUs             64 to 1500 bytes, each length equally likely. The store starts full: without grants, the input is offered PDUs until no channel has room. From then on it is offered PDUs back to back, each for a channel picked at random among those with room, allowing for the PDUs in flight.
grants           ``tb_bytes`` of 4096 to 16384, each size equally likely, offered to both legs whenever ``*_grant_ready`` is high from the full store on
outputs          ``*_tb_ready`` always high
===============  ==========================================================================================
