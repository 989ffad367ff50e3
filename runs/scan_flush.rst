Scan flush of the bank
======================

``scripts/scan_flush.sh`` shifts all eight chains of a bank netlist in Verilator. The routed bank does not exist yet, so these runs used the netlist of the placed base bank, written by ``write_verilog`` from the base bank's ``3_place.odb``, with the ``scan_order.txt`` that its flow wrote. The swapped placed copy and the two copies edited by hand ran with the script of commit 4a10157. The other runs used commit c8f08b7, which also counts the buffers of each chain.

Placed netlist
--------------

The netlist has 27,146 instances and 2,702 scan flops. The trace found every chain starting at its own ``scan_in`` pin and equal to the stitch order. The only cells in the links are the two port buffers of each chain, so the two chains of 337 flops invert and the six of 338 do not. The build took 58 to 65 s with three jobs, and the shift of 1,400 cycles took under 0.1 s:

.. code-block:: text

   scan_chains: 27146 instances, 2702 scan flops, 8 chains
   scan_chains: chain 0 traced 337 flops and 2 buffers or inverters, expected 337 flops, inverting
   scan_chains: chain 1 traced 338 flops and 2 buffers or inverters, expected 338 flops, not inverting
   ...
   scan_flush: chain 0, 337 flops, inverting, one out after 337 shifts, 1063 bits checked, 0 mismatches
   scan_flush: chain 1, 338 flops, not inverting, one out after 338 shifts, 1062 bits checked, 0 mismatches
   ...
   SHIFT PASS
   SCAN FLUSH PASS

Netlist after the clock tree
----------------------------

The bank flow then wrote ``4_cts.odb`` from the same placement, with the clock tree and hold repair. Its netlist has 30,671 instances, and the chains now pass through 146 to 252 buffers each. The flush passed with the same order and inversions:

.. code-block:: text

   scan_chains: 30671 instances, 2702 scan flops, 8 chains
   scan_chains: chain 0 traced 337 flops and 157 buffers or inverters, expected 337 flops, inverting
   ...
   scan_chains: chain 6 traced 338 flops and 252 buffers or inverters, expected 338 flops, not inverting
   scan_flush: built in 57 s
   ...
   SCAN FLUSH PASS

The narrow revision's placed netlist (26,992 instances) passed in the same way against the base revision's order file, at commit c8f08b7.

``make scan-flush-bank``, given the placed database and order in place of the final ones, wrote the netlist itself and passed in the same way. Without a final database it stops at once:

.. code-block:: text

   scan-flush-bank: no final bank database /work/verif/build/flow/ulmac_bank_base/results/asap7/ulmac_bank/base/6_final.odb; finish the bank flow first

Bad inputs
----------

``scripts/scan_flush.sh --swap`` exchanged the scan inputs of the middle flops of chains 0 and 1 in a copy of the placed netlist, and again in a copy of the netlist after the clock tree. Both times the trace and the shift failed, and the script exited with 1. The placed copy printed:

.. code-block:: text

   scan_chains: swapped the scan inputs of capture/rotate_setting[8]$_DFF_P_ (chain 0) and g_packer[1].rotator/setting_access[3]$_DFF_P_ (chain 1) into ...
   scan_chains: ERROR chain 0 starts at port scan_in[1], not at scan_in[0]
   scan_chains: ERROR chain 1 starts at port scan_in[0], not at scan_in[1]
   scan_chains: ERROR chain 0 has 338 flops against 337 in the order file, first difference at position 0
   scan_chains: ERROR chain 1 has 337 flops against 338 in the order file, first difference at position 0
   scan_flush: ERROR chain 0 cycle 337: scan_out 0, expected 1
   ...
   scan_flush: chain 0, 337 flops, inverting, one out after 0 shifts, 1063 bits checked, 874 mismatches
   scan_flush: chain 1, 338 flops, not inverting, one out after 0 shifts, 1062 bits checked, 873 mismatches
   SHIFT FAIL
   scan_flush: the chains differ from the stitch order
   SCAN FLUSH FAIL

Two more copies were edited by hand in a scratch folder. In the first, the descriptor SRAM's ``ce_in`` was tied to ``scan_en``. The chains all matched, and the flush failed on the enable:

.. code-block:: text

   scan_flush: ERROR an SRAM chip enable was high at 1400 clock edges while shifting
   SHIFT FAIL
   SCAN FLUSH FAIL

In the second, an ``INVx1`` was put into one link of chain 0. The trace found chain 0 no longer inverting, and the flush passed with that expectation, which shows that the inversions come from the netlist and not from the chain lengths.

Routed bank
-----------

``make scan-flush-bank`` on the routed base bank's ``6_final.odb`` (the database that the bank's sign-off run judged, ``runs/ulmac_bank_route.rst``) passes:

.. code-block:: text

   scan_flush: chain 0, 337 flops, inverting, one out after 337 shifts, 1063 bits checked, 0 mismatches
   scan_flush: chain 1, 338 flops, not inverting, one out after 338 shifts, 1062 bits checked, 0 mismatches
   scan_flush: chain 7, 338 flops, not inverting, one out after 338 shifts, 1062 bits checked, 0 mismatches
   SCAN FLUSH PASS

Chains 2 to 6 print the same kind of line, chain 4 inverting. The run took 64 s.
