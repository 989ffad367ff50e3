Mutants
=======

Signoff's ``mutants`` check does not draw while the ``latency`` run fails on the unmutated RTL. The draws below ran on scratch copies of the repository outside it, in which the bench's latency limit was raised from 14 to 26 cycles. The repository's bench keeps the limit of 14.

Top-level draw at 7846504
-------------------------

A scratch copy at commit 7846504 ran the top's draw with three jobs:

.. code-block:: text

   $ signoff run signoff/ulmac.toml --only mutants -j 3
   OPEN  mutants      1 of 2 items passed, 1199 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draw caught 15 of 20, above its bar of 14. Eleven mutants survived.

Survivors and the bench at d1a97c5
----------------------------------

The mutated model of that draw was rebuilt with the bench of commit d1a97c5, again with the latency limit raised in the copy only, and each survivor was repeated on the run that should catch it with ``+signoff_mutant=N``. This was not a fresh draw. With no mutant on, all twelve runs pass in that copy.

=====  =======  ===========================================================  ==============  ==========  =======
N      Draw     Mutant                                                       Run             Before      After
=====  =======  ===========================================================  ==============  ==========  =======
1      all      ``fill_amount`` bit 15 of channel 3 inverted                 ``latency``     survived    caught
7      all      prefetch engine 1 ``base_addr[6]`` stuck at 0                ``ring_fill``   survived    caught
8      all      NR planner ``passed[7]`` stuck at 0                          ``resets``      survived    survived
9      all      discard range check of the last group stuck at 0             ``resets``      survived    survived
20     all      ``fill_double`` stuck at 0                                   ``latency``     survived    caught
23     all      clock of the ``CH_PBR`` gate of channel 10 inverted          ``resets``      survived    caught
90     control  window slot write of channel 3 when two are added, at 1      ``ring_fill``   survived    caught
91     control  ``~aw_held`` stuck at 1 in ``axi_awready``                   ``resets``      survived    caught
100    control  NR slot 0 and LTE slot 2 bank compare stuck at 1              ``collision``   survived    survived
102    control  commit condition of a direct append stuck at 0               ``visibility``  survived    survived
109    control  ``ring_empty[2]`` stuck at 1 in the windows' pointer clear    ``resets``      survived    survived
=====  =======  ===========================================================  ==============  ==========  =======

The first error of each caught mutant:

.. code-block:: text

   1    ERROR cycle 7711: NR block of 632 bytes took 3:0(80) 3:1(250) 3:2(294), LCP order gives 2:0(265) 2:1(185) 2:2(95) 4:0(26)
   7    ERROR cycle 5731: DESC_ERRORS (020) reads 00000010, expected 00000000
   20   ERROR cycle 10906: NR block took 10 SDUs of channel 0, then 4 of channel 1, of 38; a bucket filled 290 to 332 times by 4 gives 19 to 21 of channel 0 first
   23   ERROR cycle 4185: read raised late beside a write of 248 returned 00001acf, the old value is 00000d5d
   90   ERROR cycle 3923: LTE block of 16000 bytes granted at cycle 3391: subheader before byte 24 gives length zero
   91   ERROR cycle 5123: writes of 008 and 274 with both addresses ahead of their data gave 1 of 2 responses

Survivors and the bench at 6214fac
----------------------------------

The same mutated model of 7846504 was rebuilt with the bench of commit 6214fac, with the latency limit raised in the copy only, and the five survivors left at d1a97c5 were repeated with ``+signoff_mutant=N`` on the run that should catch them. The draw numbers no mutant 150, which gives the rows below their reference. With no mutant on, the ``split``, ``visibility`` and ``collision`` runs pass. The ``resets`` run fails with no mutant on, first at the step that enables a channel again while a leg still owns some of its PDUs (mutant 109 below), and then on the reset state of ``CH_STATUS`` during a core reset (design review T6). A mutant counts as caught in that run only where its first error comes before the first error with no mutant on.

=====  ===========================================================  ==============  ==========  ==========================================
N      Mutant                                                       Run             At 6214fac  First error
=====  ===========================================================  ==============  ==========  ==========================================
8      NR planner ``passed[7]`` stuck at 0                          ``split``       caught      cycle 25537, bearer taken after its pass
9      discard range check of the last group stuck at 0             ``resets``      caught      cycle 7415, discarded PDUs counted alone
100    NR slot 0 and LTE slot 2 bank compare stuck at 1              ``collision``   survived
102    commit condition of a direct append stuck at 0               ``visibility``  survived
109    ``ring_empty[2]`` stuck at 1 in the windows' pointer clear    ``resets``      survived    the re-enable step passes
=====  ===========================================================  ==============  ==========  ==========================================

The first errors, and the first error of the ``resets`` run with no mutant on:

.. code-block:: text

   8    ERROR cycle 25537: NR block took serial 5 of the bearer after passing it over at serial 1
   9    ERROR cycle 7415: channel 2 CH_STATUS counted its 11 discarded PDUs alone after its 17 owned ones went
   150  ERROR cycle 9589: LTE SDU of 150 bytes with LCID 7 is not the PDU it should be: the next PDU of channel 2 is serial 157 of 150 bytes

Mutant 8 stops the NR planner from marking channel 7 as passed over. The ``split`` run now gives channel 7, a split bearer led by NR, a 100-byte PDU, a 1000-byte PDU and 20 PDUs of 20 bytes, and channel 3 sixty PDUs of 8 bytes at a lower priority. NR is granted 1100 bytes, takes the first PDU, cannot fit the second and passes the bearer over. LTE, granted 8 cycles later, takes the 1000-byte PDU while NR still plans from channel 3. The short PDUs then fit the NR block again, and the interface keeps them out of it, since a channel passed over stays so for the rest of the block. With the mutant NR takes them.

Mutant 9 delays the end of a discard whose owned PDUs span two groups of eight descriptor indices when the last of them is released. The legs' own release then frees the owned PDUs one scan of the ring state ahead of the discarded ones, so ``CH_STATUS`` counts the 11 discarded PDUs alone for about 12 cycles. The interface says that the ring is empty once the owned PDUs are released, so the ``resets`` run now disables a channel while the stopped LTE output holds a 1500-byte PDU and 16 to 22 short PDUs behind it, and reads ``CH_STATUS`` until the ring is empty. No read may count the discarded PDUs alone. With no mutant on, the counts fall from 28 to 0 without reading 11. With the mutant, the first trial reads 11 twice.

Mutant 100 makes the arbiter see a clash whenever NR reads its first slot and LTE its third. Store word *w* lies in bank *w* mod 6, so rings based in bank 0 with at most three words of data keep NR in banks 0 to 2, and rings based in banks 3 and 4 keep LTE in banks 3 to 5. A scratch step on such rings, with every NR word read from a new store word and the grants up to 10 cycles apart, cost neither leg a cycle with or without the mutant, because no LTE step read a third slot. A scratch probe bound to the bank arbiter showed why. The LTE packer read the current SDU's next store word one step early, so its tail was already held, and where the next SDU's head straddled two store words the planner split the step because two of its words shared a bank. In the ``small_sdus`` run a third LTE slot is read when the tail lies in a store word not read before and the next head straddles two words in other banks, which three LTE banks could not give in the layouts tried. That run does read third LTE slots beside NR first slots, but on banks that may clash and with random ready, so a lost cycle there is no error. The step was left out of the bench.

Mutant 102 sends every committed PDU through a prefetch engine instead of straight into its window. The ``visibility`` run now grants a PDU on an idle channel from 2 to 19 cycles after its last beat, and again while both engines refill the windows of two backlogs of 120 PDUs. The interface makes a PDU visible within 12 cycles, and the planner may see it 2 cycles later. On the model of 7846504, NR took the PDU first from a grant 2 cycles after its last beat and LTE from 4 or 5 cycles, with and without the mutant, and under refill load every PDU went out in time. The engine path stays within the interface's bound in every case tried, so the mutant changes no checked behaviour. It is not proved equivalent.

Mutant 109 clears a discarding channel's ownership pointers before its ring is empty. The ``resets`` run now disables channel 2 while LTE owns 19 of its 30 PDUs, enables it again before they are out, and sends six new PDUs once the ring reads empty. The interface allows a channel to be enabled again during its discard, so the failure with no mutant on is a fault of the RTL, listed in ``signoff/pending`` as ``rtl_reenable_owned``. With mutant 109 on, the step passes.

Top-level draw at 31de779
-------------------------

The latency runs pass at 13 cycles on the integration branch, so the top's draw ran in the repository without changes, with four jobs:

.. code-block:: text

   $ signoff run signoff/ulmac.toml --only mutants -j 4
   FAIL  mutants      2 of 3 items passed, 812 s
           fail pending/*: nothing fails under the pending row ulmac:mutants: remove the row

Both bars are met, with 27 of 30 caught over all modules (bar 26) and 16 of 20 in control logic (bar 14). The failed item is the pending row that expected the draw not to run, which is now removed. The draw is on new RTL, so its numbers name other mutants than the draws above. Seven survived:

===  =======  ==========================================================================================================
N    Draw     Mutant
===  =======  ==========================================================================================================
8    all      bit 28 of the ring state's ``read_sent`` stuck at 1 (``ulmac_ring_state.sv:339``)
21   all      bit 27 of the NR descriptor return from banks 3 to 5 stuck at 0 (``ulmac.sv:472``)
23   all      clock pin of the ``CH_PBR`` gate of channel 10 inverted (``ulmac_clock_gate.sv:10``)
91   control  ``second_slot[0]`` of channel 4's window stuck at 0 in ``second_here`` (``ulmac_windows.sv:210``)
100  control  ``ring_empty[2]`` stuck at 0 at the ring state (``ulmac_ring_state.sv:913``)
101  control  NR slot 0 and LTE slot 2 bank compare stuck at 1 in ``packer_clash`` (``ulmac_bank_arbiter.sv:50``)
103  control  ``app_direct_valid`` inverted in ``direct_before`` of channel 9 (``ulmac_ring_state.sv:713``)
===  =======  ==========================================================================================================

Survivors and the bench at 81b9afe
----------------------------------

The mutated model of 31de779 was rebuilt with the bench of commit 81b9afe, and survivors 8, 21, 91 and 103 were repeated with ``+signoff_mutant=N`` on the run that should catch them. Survivors 23 and 100 are argued below, and 101 was not repeated on this bench. With no mutant on, all twelve runs pass.

===  ==============  ==========  ===================================================================
N    Run             Result      First error
===  ==============  ==========  ===================================================================
8    ``split``       caught      cycle 26533, channel 7 counts 0 PDUs while LTE holds index 28
21   ``ring_fill``   caught      cycle 13760, NR SDU of 189 bytes is not the PDU it should be
23                   argued      not visible at a port without delays
91   ``visibility``  caught      cycle 11140, NR SDU of 23 bytes matches no PDU of channel 4
100                  argued      equivalent in the design
101                  survives    not repeated on this bench; no step found
103  ``visibility``  caught      cycle 17861, ``DESC_ERRORS`` reads 14
===  ==============  ==========  ===================================================================

.. code-block:: text

   8    ERROR cycle 26533: channel 7 holds 0 PDUs while LTE has sent none of the one at index 28, expected 4 with the three after it
   21   ERROR cycle 13760: NR SDU of 189 bytes with LCID 33 is not the PDU it should be: the next PDU of channel 0 is serial 64 of 1213 bytes
   91   ERROR cycle 11140: NR SDU of 23 bytes with LCID 41 is not the PDU it should be: no PDU of channel 4 that may still be sent matches, ...
   103  ERROR cycle 17861: DESC_ERRORS (020) reads 0000000e, expected 00000000

Mutant 8 makes descriptor index 28 of every channel look sent to the release check. The ``split`` run now moves a split bearer's indices to 28, lets LTE take the 2000-byte PDU at index 28 alone and stops the LTE output, and grants NR the three PDUs after it. Release goes in index order, so the channel must still count four stored PDUs once NR has sent its three. With the mutant it counts none.

Mutant 21 clears bit 10 of the length in the first descriptor of a cycle that banks 3 to 5 return to the NR engine. Only PDUs of 1024 bytes or more have that bit, and they seldom reach a window through an engine, since a commit goes straight to a window that has room. The ``ring_fill`` run now queues eight PDUs of 1024 to 1800 bytes behind 16 short ones on each leg, so their descriptors come back through the engines.

Mutant 91 drops the write of the second length of a two-length append into ring slot 0 of channel 4, so a later refill of the head reads a stale length. The ``visibility`` run now makes the NR prefetch engine leave each channel in turn and come back to it, which gives two-length appends into every slot. Its PDUs are 16 to 24 bytes long, because a stale length equal to the lost one changes nothing.

Mutant 103 keeps a channel's ``win_ptr`` when an engine leaves it while the last commit was to that channel and no direct append came with the leave, so the next engine to serve the channel checks its descriptors against an old address. In the step of mutant 91, an NR block takes 30 PDUs of a channel, passes it over and takes a PDU of another channel. The engine leaves the first channel with PDUs still queued, and the next block brings it back with no PDU stored in between. With the mutant, ``DESC_ERRORS`` counts 14.

Mutant 23 turns the gated clock of channel 10's ``CH_PBR`` into the inverted register clock while the gate is enabled. The register file now takes a write in two cycles, and the gate's enable comes from ``clk_reg`` registers and the synchronized reset, so it is steady over the whole cycle. The register therefore takes the same value at the falling edge of ``clk_reg`` after the write starts, half a cycle before the edge at which the write takes effect. No read can see the difference. A read accepted before the write starts reads at that edge or earlier, and ``ARREADY`` stays low from the start of the write until its response is accepted. The core's clock rises at the same falling edge, so the scheduler may take the new ``PBR`` one core cycle early. The interface lets a ``CH_PBR`` write apply to decisions made 8 core cycles or more after its response, so an earlier use is no error a port check can find. The mutant moves a path to half a cycle, which timing sign-off covers. It is not proved equivalent.

Mutant 100 holds ``ring_empty`` of channel 2 at 0. Its only load is the windows' clear of ``own_ptr`` and ``own_index``, in the term ``chan_discard & ring_empty``. The same clear also acts in the first cycle after ``chan_discard`` falls, and at reset. While ``chan_discard`` is high the channel is not served, so no choice, cursor or allocation reads the two pointers. A choice made in the last cycle of a discard cannot name the channel, so the first cycle after it reads no pointer either, and in the cycle after that both pointers are zero with or without the mutant. The mutant therefore changes no port, and it is equivalent in the design. Signoff's proof stayed undecided, as the windows' pointers are free there.

Mutant 101 makes the arbiter see a clash whenever NR reads its first slot and LTE its third, so the younger leg waits a cycle that the interface does not allow. It is the same mutant as 100 of the draw at 7846504, and the analysis given there still holds. No step was found in which an LTE step reads a third slot beside an NR first-slot read on banks that cannot clash, so a lost cycle could be called an error. It remains a survivor.

Survivor 101 and the bench at 013dd4b
--------------------------------------

The interface makes a leg wait for a bank only when the other leg's read or a write needs the same bank in the same cycle. Where the two legs read different banks, each leg's words therefore come as many cycles after its grant as they would with that leg alone, and a false clash shows as a word that comes a cycle late. The ``collision`` run now sets up twelve rings of 66 words, six for NR based in bank 0 and six for LTE based in bank 3, and puts one PDU at the base of each, of 20 to 96 bytes for NR and 65 to 69 bytes for LTE. NR then reads only banks 0 to 2 and LTE only banks 3 to 5, and the PDU input is idle while the legs read. A core reset, which keeps the registers, puts every ring back at its base before each trial. Each leg is first timed alone, and then both legs are granted with the LTE grant from 20 cycles before to 8 cycles after the NR grant. Each grant fits its leg's six PDUs exactly.

An LTE SDU of 65 to 69 bytes that starts 1 to 25 bytes into a word of the block's data ends in a word that needs its second and third store words, in banks 4 and 5. The step that ends it also reads the head of the next SDU in bank 3, in its third slot, when the next SDU's entry is already there. A scratch copy of the RTL with a print in the bank arbiter showed one such step in each LTE block, because the LTE packer keeps up with a planner that hands it an SDU of a new channel every three or four cycles, and waits for one only after its data FIFO has filled ahead of the header. In 6 of the 29 trials that step met an NR step that read its first slot, each time with the LTE grant first, so NR was the leg that waited.

A scratch copy of the RTL with mutant 101 written in by hand, the compare of NR slot 0 with LTE slot 2 replaced by 1 in ``packer_clash``, fails in exactly those six trials, and the unchanged RTL passes all 29:

.. code-block:: text

   mutant 101   ERROR cycle 8472: NR word 0 came 14 cycles after its grant, 13 alone, with LTE granted -18 cycles after NR and no bank shared
                ERROR cycle 8958: NR word 1 came 18 cycles after its grant, 17 alone, with LTE granted -14 cycles after NR and no bank shared
                ERROR cycle 9312: NR word 2 came 21 cycles after its grant, 20 alone, with LTE granted -11 cycles after NR and no bank shared
                ERROR cycle 9657: NR word 3 came 24 cycles after its grant, 23 alone, with LTE granted -8 cycles after NR and no bank shared
                ERROR cycle 9993: NR word 5 came 27 cycles after its grant, 26 alone, with LTE granted -5 cycles after NR and no bank shared
                ERROR cycle 10323: NR word 7 came 30 cycles after its grant, 29 alone, with LTE granted -2 cycles after NR and no bank shared
                [11459] collision: 6 legs of 29 grant pairs on disjoint banks lost a cycle
   RTL          [11459] collision: 0 legs of 29 grant pairs on disjoint banks lost a cycle

The trials with the NR grant first check the same rule for LTE, but in them NR had no step left beside the three-bank LTE step, so they do not reach the mutant. Which trials meet the mutant depends on the PDU lengths, which the run draws at random, so a change of the bench ahead of this step can move the count. With ``+seed=2`` to ``+seed=5``, which draw other lengths, the mutant fails 3, 6, 5 and 5 of the 29 trials. The unchanged RTL lost no cycle at those seeds either, in the build with the arbiter's print.

Top-level draw at 71c0754
-------------------------

The bench of commit 71c0754 adds the step above and a check of ``pdcp_ready`` at the end of a core reset to the ``resets`` run. The top's draw ran in the repository with four jobs:

.. code-block:: text

   $ signoff run signoff/ulmac.toml --only mutants -j 4 --out build/signoff/top_mutants
   PASS  mutants      2 of 2 items passed, 649 s
           note: survivor 23 (all): rtl/ulmac_clock_gate.sv:10: u_regfile.g_channel[0].g_gate[1].field_gate.clk inverted at pin CLK of u_regfile.g_channel[10].g_gate[2].field_gate.latch_gate

==========  ===========================  ======  ==================================================
Draw        Caught                       Bar     Replaced
==========  ===========================  ======  ==================================================
all         29 of 30, 96.7%              26      none
control     20 of 20, 100%               14      mutant 100, proved equivalent
==========  ===========================  ======  ==================================================

The RTL is that of b3183f6, so this is the draw that CI made there, which left mutants 23 and 101. Mutant 101 is now caught by the ``collision`` run, first at ``ERROR cycle 8472`` as above, with ``+signoff_mutant=101``. Signoff's proof shows mutant 100 equivalent, as argued above, and replaces it. The one survivor is mutant 23, the inverted clock pin of the ``CH_PBR`` gate of channel 10, which is argued above to change no port in a simulation without delays.

The bank's draw at the same commit ran with four jobs and finds the same three survivors as CI's draw at b3183f6, mutants 1, 23 and 101 of the bank, which are argued under the bank's draw at 865531b below:

.. code-block:: text

   $ signoff run signoff/ulmac_bank.toml --only mutants -j 4 --out build/signoff/bank_mutants
   PASS  mutants      2 of 2 items passed, 276 s

It catches 28 of 30 over all modules (93.3%) and 19 of 20 in control logic (95%), with mutants 95 and 96 set aside by rule.

Top-level draw at 052d09b
-------------------------

CI's draw of the top at 052d09b left three survivors:

===  =======  ==========================================================================================================
N    Draw     Mutant
===  =======  ==========================================================================================================
21   all      bank 1 in place of bank 0 for remainder 48 in the NR engine's ``after_location`` (``ulmac_store_location.sv:28``)
24   all      clock pin of the ``CH_PBR`` gate of channel 10 inverted (``ulmac_clock_gate.sv:10``)
99   control  ``ring_empty[2]`` stuck at 0 at the ring state (``ulmac_ring_state.sv:1008``)
===  =======  ==========================================================================================================

The mutated model of that draw was rebuilt with the bench of 538131a, and mutant 21 was repeated on the ``ring_fill`` run with ``+signoff_mutant=21``. That run fails with BENCH FAIL, and with no mutant on (``+signoff_mutant=150``) it passes. Survivors 24 and 99 are the mutants 23 and 100 of the draw at 31de779, and the arguments given there still hold at 052d09b. On the same model all twelve runs still pass with either of them.

===  ==============  ==========  ===================================================================
N    Run             Result      First error
===  ==============  ==========  ===================================================================
21   ``ring_fill``   caught      cycle 16076, NR SDU of 1528 bytes is not the PDU it should be
24                   argued      not visible at a port without delays
99                   argued      equivalent in the design
===  ==============  ==========  ===================================================================

.. code-block:: text

   $ bench +verilator+seed+1 +verilator+rand+reset+1 +test=ring_fill +period_ns=1.01725 +signoff_mutant=21
   [15699] ring_fill: 7 PDUs through channel 3, then 16 for its window and 6 for the NR engine
   ERROR cycle 16076: NR SDU of 1528 bytes with LCID 39 is not the PDU it should be: the next PDU of channel 3 is serial 72 of 27 bytes

Mutant 21 sends descriptor store word 60 *h* + 48 to bank 1 instead of bank 0, but only in the NR engine's location of the index after its first request. That location is computed once at each start of the engine, from the channel's fetch index plus one, so it matters only where the NR engine starts on a channel with a fetch index of 47 - 8 *c* or 107 - 8 *c*, or on channel 6 at index 127, and fetches more than one descriptor. The random runs never started the engine there. The ``ring_fill`` run now steps the descriptor ring of channel 3 to index 7 with seven short PDUs, then queues 22 more. The first 16 go straight into the window, so the engine starts at descriptor 23 and locates descriptor 24, store word 408. With the mutant it reads word 409, descriptor 25, in its place.

Mutant 24 still changes no register that a port can read in time. The gate's enable comes from ``write_run``, the held address, the held data and strobes, and the synchronized register reset, which are all ``clk_reg`` registers. AXI inputs reach it only through those registers, so no pattern of ``WDATA`` or ``WSTRB`` between edges moves it. The mutant only loads ``CH_PBR`` of channel 10 at the falling edge of ``clk_reg`` before the edge of the write, with the same value.

Mutant 99 is the ring-empty term of the windows' pointer clear again. The windows and the planner take ``chan_discard`` from one register, loaded from ``discard_next`` like the ring state's ``discarding``, so it falls in the cycle in which the ring state zeroes the indices, and the planner's ``serve`` excludes the channel until then. The ``resets`` run already enables channel 2 again while LTE owns its PDUs, and no step can catch an equivalent mutant. Signoff's proof, which replaced this mutant at 71c0754, stayed undecided at 052d09b.

CI's draw at 3fc1dbe, with the new step, left survivors 24 and 99 only: 29 of 30 over all modules (96.7%) and 19 of 20 in control logic (95%).

Survivor 7 of the draw at 1953e9d
---------------------------------

Mutant 7 holds ``store_write`` at 1 in the write enable of LTE header store byte 64 (``ulmac_lte_header.sv:210``). It stays a survivor with the bench of c9f463e, in which all twelve runs pass with it on.

The mutant loads byte 64 with lane 0 of the cycle's bytes in every cycle in which the write offset lies from 49 to 64, also when no entry is written, and so with zero. The offset leaves zero only with a block's SDU entries, returns to zero with its end entry, and moves only in a cycle that writes. Each write covers the sixteen bytes from the offset, so the next write after such a cycle, an SDU entry or at the latest the end entry, starts at the same offset and writes byte 64 with the value that the RTL gives it. Until then the byte lies at or beyond the write offset of an unfinished header. The aligner reads a header only after ``header_ready`` rises with the end entry, and it lets the previous block's header go once its last whole word is out, which comes before the next block's first entry, so no header word is read while the byte differs. A read of the previous header at that time would also meet the new block's first 49 subheader bytes, which the RTL writes there with or without the mutant, and the back-to-back steps of ``lte_many`` would fail on the unmutated RTL. Bytes past a header's end never reach the port, since the aligner fills those lanes of the tail word with SDU data. The mutant therefore changes no port. It is not proved equivalent.

Top-level draw at f30eb6f
-------------------------

The RTL of f30eb6f drew new mutants. A run on the bench of that commit (``signoff run signoff/ulmac.toml --only mutants -j 2``, 1,508 s) passed both bars and left six survivors:

===  =======  ==================================================================================================  ==========================
N    Draw     Mutant                                                                                              Now
===  =======  ==================================================================================================  ==========================
6    all      ``store_write`` stuck at 1 in the enable of LTE header store byte 64 (``ulmac_lte_header.sv:210``)  argued above as mutant 7
9    all      ``read_sent_hit[18]`` stuck at 1 for bit 20 of group 1 in the ring state's release check            caught by ``split``
24   all      clock pin of a register file field gate inverted (``ulmac_clock_gate.sv:10``)                       argued as before
98   control  the write-offset term of LTE header byte 83's enable stuck at 1                                     caught by ``lte_many``
99   control  one term of bit group 1 of the NR planner's ``above_at[4]`` compare inverted                        caught by ``latency``
101  control  ``ring_empty[2]`` stuck at 0 (``ulmac_ring_state.sv:1014``)                                         argued before as 99
===  =======  ==================================================================================================  ==========================

Three steps were added to the bench for them, each seen to fail with its mutant on the mutated model of the draw and to pass without:

- ``lte_many`` grants pairs of LTE blocks of 28 to 32 SDUs of 129 to 200 bytes, so that headers of 84 to 97 bytes are written while the previous block goes out, and compares every header byte at the port with the scoreboard's layout. With mutant 98: ``ERROR cycle 9819: LTE block of 5501 bytes granted at cycle 9624: subheader before byte 84 gives length zero``.
- ``split`` repeats its release order step at descriptor index 52, behind 53 short PDUs on another channel. With mutant 9: ``ERROR cycle 28087: channel 7 holds 0 PDUs while LTE has sent none of the one at index 52, expected 4 with the three after it``.
- ``latency`` sets a bucket of exactly the first four lengths of a channel (664 bytes) and checks that the NR block takes four of its SDUs, then four of the lower channel, then four more. With mutant 99: ``ERROR cycle 11346: NR block took SDUs of channels 0 0 0 0 0 1 1 1 1 0 0 0; a bucket of 664 gives 4 SDUs of channel 0, then 4 of channel 1, then 4 of channel 0``.

A draw on an earlier branch, 104, held the LTE accept at 1 where it picks the scheduler's ``stamp`` count, so the order numbers advanced every cycle. ``collision`` now grants an LTE block 186 to 197 cycles after an older queued NR block on the same banks and checks that every NR word comes as many cycles after its grant as with NR alone. With mutant 104: ``ERROR cycle 8746: NR word 186 came 200 cycles after the NR grant, 199 alone, with LTE granted 186 cycles after the older queued NR grant``.

CI's draws at 28677d1 and at 5cd4e28, with the three steps, left survivors 6, 24 and 101 at the top: 28 of 30 over all modules (93.3%) and 19 of 20 in control logic (95%). The bank's draw is unchanged, with survivors 1, 23 and 101.

Run time
--------

Each mutant repeats the runs, so the twelve runs must stay under 40 s together. Signoff's ``rtl_simulation_s`` figure, from four jobs at a time:

==========  ===========  ============
Commit      Top level    Bank level
==========  ===========  ============
865531b     20.4 s       not run
c793d0a     19.0 s       20.4 s
ae0fe80     20.1 s       18.7 s
6214fac     19.1 s       21.5 s
81b9afe     22.9 s       24.0 s
1455266     21.3 s       not run
71c0754     22.0 s       20.3 s
==========  ===========  ============

The figure moves by a second or two with the load of the machine. At 6214fac the runs' own wall times add up to 25.5 s, the longest being ``split`` at 4.1 s and ``resets`` at 3.2 s. At 71c0754 the top's runs add up to 24.1 s of wall time, against 21.3 s at 1455266, on a machine with a load of about 12. The ``collision`` run grew from 7,069 to 11,847 cycles (0.8 s to 1.5 s) and ``resets`` from 39,403 to 41,785 cycles (3.3 s to 4.0 s), most of the latter because the new step shifts the random draws of the steps after it.

Bank draw at 865531b
--------------------

In the worktree, the bank's draw stops before it starts, as the top's does:

.. code-block:: text

   $ signoff run signoff/ulmac_bank.toml --only mutants --out build/signoff/bank_mutants
   OPEN  mutants      0 of 1 items passed, 128 s
           error run: with no mutant on, run test=latency of ulmac_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 3894: LTE grant to first word took 17 cycles with 16 SDUs

A scratch copy of commit 865531b, the bench before the changes above, with the latency limit raised from 14 to 26 in the copy only, ran the draw with two jobs. With no mutant on, all twelve runs passed there.

.. code-block:: text

   $ signoff run signoff/ulmac_bank.toml --only mutants -j 2
   FAIL  mutants      2 of 3 items passed, 398 s
           fail pending/*: nothing fails under the pending row ulmac_bank:mutants: remove the row

The failed item is the copy's pending row, which expects the draw not to run. Both bars are met:

==========  ===========================  ======  =======================================
Draw        Caught                       Bar     Replaced
==========  ===========================  ======  =======================================
all         28 of 30, 93.3%              85%     2 proved equivalent
control     19 of 20, 95%                70%     2 proved equivalent, 2 set aside by rule
==========  ===========================  ======  =======================================

Seven of the caught mutants hung a run. Three survived, and none of them can change a port of the top:

===  =======  ====================================================================================
N    Draw     Mutant
===  =======  ====================================================================================
1    all      ``read`` of the capture resets to 01 instead of 00 (``ulmac_bank_capture.sv:119``)
23   all      clock pin of the gate of prefetch entry 6 of engine 0 inverted (``ulmac_clock_gate.sv:10``)
101  control  ``read_second == LastEntry`` stuck at 1 in ``read_third`` of engine 1's prefetch buffer
===  =======  ====================================================================================

Mutant 1 sets the NR read flag during a core reset, so in the first cycle after the reset the NR rotator loads its held word from the SRAM output. The rotator uses the held word only in a step that the NR word planner marks as reading that word or as holding it, and the planner's tags are cleared by the same core reset and by every write to a tagged word. The planner's first step therefore reads its word, which overwrites the held word before any rotation uses it. The held word has no reset in the unmutated RTL either, so the mutant swaps one unused value for another. The bank's own proof cannot see this, because it leaves the rotation enables free.

Mutant 23 turns the gated clock of that entry into the inverted core clock while its enable is held. The entry then takes the SRAM's descriptor word at the falling edge of the cycle in which the push lands instead of at the next rising edge. The SRAM output changes only at rising edges, and the entry is popped at the earliest in the following cycle, so without delays the same value is stored and read. The register file's gates differ, because their enables follow AXI inputs that may change between edges, which is how the top's mutant 23 was caught. No port-level step can show this mutant in a simulation without delays. It is a half-cycle path, which timing sign-off covers.

Mutant 101 gives ``read_third`` the value 0. The read pointer takes ``read_third`` only when both pop slots of one prefetch engine name this bank in one cycle. An engine's second pop is the descriptor after its first, whose bank ``step_bank`` in ``ulmac_prefetch_engine.sv`` sets one bank further on, or to the ring's first bank after index 127. Descriptor 127 lies one bank after descriptor 0, since 127 mod 6 is 1, so the two pops of a cycle never name one bank and the mutant is equivalent in the design. The bank's proof cannot show this, since the bank's command inputs are free.

CI at 48fa9c1
-------------

CI in a fresh clone with an empty HOME passed at 48fa9c1, with the PDU input's write skid and the register copies of round 8, in 23.5 minutes. The top's draw caught 28 of 30 mutants (1 set aside by rule and redrawn) and 20 of 20 in control logic (1 set aside). The bank's draw caught 28 of 30 (2 proved equivalent) and 19 of 20 in control logic. Coverage reached 99.10% of lines and 98.73% of branches at the top, and 98.31% and 97.14% in the bank. The survivors are of the kinds argued above:

===  =====  =======  ==================================================================================================
N    Level  Draw     Mutant
===  =====  =======  ==================================================================================================
7    top    all      ``store_write`` stuck at 1 in the enable of LTE header store byte 64 (``ulmac_lte_header.sv:210``)
24   top    all      clock pin of a register file gate inverted (``ulmac_clock_gate.sv:10``)
1    bank   all      ``read`` of the capture resets to 01 instead of 00 (``ulmac_bank_capture.sv:119``)
23   bank   all      clock pin of the gate of prefetch entry 6 of engine 0 inverted (``ulmac_clock_gate.sv:10``)
101  bank   control  ``read_second == LastEntry`` stuck at 1 in ``read_third`` of engine 1's prefetch buffer
===  =====  =======  ==================================================================================================

None of them is proved equivalent.

CI at 7f4c4b1
-------------

CI in a fresh clone with an empty HOME passed at 7f4c4b1, with the timing round 9 of the planners, the windows, the write side and the packers, and the bench's source paced by the room lag, in 20.2 minutes. The top's draw caught 28 of 30 mutants and 20 of 20 in control logic, and the bank's draw 28 of 30 and 19 of 20. Coverage reached 99.23% of lines and 98.85% of branches at the top, and 98.31% and 97.14% in the bank. The survivors are of the kinds argued above. The top's draw numbers its mutants anew, since the LTE header changed:

===  =====  =======  ==================================================================================================
N    Level  Draw     Mutant
===  =====  =======  ==================================================================================================
6    top    all      ``store_write`` stuck at 1 in the enable of LTE header store byte 64 (``ulmac_lte_header.sv:211``), as mutant 7 of 1953e9d
25   top    all      clock pin of a register file gate inverted (``ulmac_clock_gate.sv:10``), as mutant 24 of 48fa9c1
1    bank   all      ``read`` of the capture resets to 01 instead of 00 (``ulmac_bank_capture.sv:119``)
23   bank   all      clock pin of the gate of prefetch entry 6 of engine 0 inverted (``ulmac_clock_gate.sv:10``)
101  bank   control  ``read_second == LastEntry`` stuck at 1 in ``read_third`` of engine 1's prefetch buffer
===  =====  =======  ==================================================================================================

The argument for mutant 6 was made on the header before its write flags were kept per group. The store write's meaning is unchanged, but the argument was not repeated on the new RTL. None of the survivors is proved equivalent.
