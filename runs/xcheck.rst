Four-state reset check
======================

``make xcheck`` elaborates the RTL with Yosys into plain Verilog, simulates it in Icarus with the kit's SRAM and clock-gate models, holds both resets for 8 core cycles, and then checks for 64 cycles that no control output of the top is unknown.

The first run, at commit 8260929 with the packers just added, failed:

.. code-block:: text

   XCHECK cycle 63: unknown control output 000000010000000000001101010x10x0
   XCHECK FAIL: 128 cycles with unknown control outputs

The unknown bits were ``nr_tb_last`` and ``lte_tb_last``. Both come from the head register of an output FIFO, which has no reset, so ``last`` was unknown until the first word arrived. Each port now drives ``last`` as ``valid`` AND the stored flag. The run after the fix printed:

.. code-block:: text

   XCHECK PASS: no control output unknown after reset

The check covers the control outputs, the AXI responses and ``scan_out``. Data outputs, ``harq`` and ``slot`` are not checked, since they are defined only with ``valid``.

Clock gates and traffic
-----------------------

The check strips the specify blocks from its copy of the kit's cell models, and those blocks were the only drivers of the ``delayed_ENA``, ``delayed_SE`` and ``delayed_CLK`` nets of ``ICGx1_ASAP7_75t_R``. The gated clock was therefore unknown, and so was every register behind a clock gate, while the bench of 64 idle cycles still passed. A scratch probe, added to the bench of 64 idle cycles on the RTL of commit 33c939d, prints the backlog register of channel 0 four cycles after the reset release. That register loads its reset through ``backlog_gate``. With the models copied as before, and then with the delayed pins driven, it printed:

.. code-block:: text

   PROBE 4 cycles after release: backlog_gate.gated_clk of channel 0 = x, backlog of channel 0 = xxxx
   PROBE 4 cycles after release: backlog_gate.gated_clk of channel 0 = 1, backlog of channel 0 = 0000

The script now assigns each ``delayed_*`` net from its pin in the copy and stops if the clock gate's three nets have no driver. It also makes the SRAM copies write the data word. The kit's models OR the data into the old word, so every zero written into a memory that starts unknown stayed unknown.

The bench now enables channel 0 for NR and channel 3 as a split bearer led by LTE, sends 13 PDUs and four grants on each leg, and checks every cycle until all eight blocks are out. On the RTL of commit 33c939d it fails:

.. code-block:: text

   XCHECK cycle 196: nr_grant_ready is 000000000000000x
   XCHECK cycle 196: lte_tb_valid is 000000000000000x
   XCHECK cycle 196: lte_tb_last is 000000000000000x
   XCHECK ERROR: traffic not finished after 1000 cycles
   XCHECK cycle 1000: NR 2 blocks in 17 words, LTE 0 blocks in 0 words, room seen 000000001001
   XCHECK FAIL: 804 cycles with unknown control outputs, 2 errors

The unknown value starts in the planners. ``start_room`` is loaded in every cycle from the grant queue's head entry, which holds no grant yet, so ``fit_head``, ``winner`` and then ``choice_select`` and ``choice_channel`` are unknown while a leg has no block. The LTE planner's choice turns unknown at cycle 138, once channel 3 holds a PDU. ``ulmac_windows`` uses the choice without the request in ``remove_one``, in the enable of ``own_gate`` and in ``same``. So an NR take at cycle 173 makes the window count, ``own_ptr`` and ``own_index`` unknown, and the unknown value reaches the SRAM addresses and both ports. In silicon the choice is one channel or none, and no path was found where a stale choice changes state, but the check cannot pass until the choice is known. A scratch copy that clears the choice outside a block (``winner`` and ``winner_channel`` ANDed with ``starting | active``) passes:

.. code-block:: text

   XCHECK cycle 277: NR 4 blocks in 35 words, LTE 4 blocks in 24 words, room seen 000000001001
   XCHECK PASS: no control output unknown in 277 cycles after reset

A scratch copy without the reset of the planner's ``active`` register fails, both on the RTL of commit 33c939d and on the passing copy above:

.. code-block:: text

   XCHECK cycle 4: nr_grant_ready is 000000000000000x
   XCHECK FAIL: 996 cycles with unknown control outputs, 2 errors

A passing simulation takes 2.8 s, and a failing one 4.1 s.

The planner now clears its choice while no block is open (commit fdc5c7e, design review T5), the same change as the scratch copy. ``make xcheck`` on that commit passes with the same two lines as the scratch copy above.
