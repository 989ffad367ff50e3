Floorplan check
===============

``make floorplan-check`` reads the placed base bank and holds it to the floorplan and scan targets: utilization at the stage the plan defines, the SRAMs' count, orientation and north-edge position, legal macros, a keep-out of 0.5 um around every SRAM, every supply pin on a supply net, supply pins on M6, every signal pin on its planned edge, bus pins on M4 or M6 within 100 um of the north edge with each bit entering and leaving at one height, all flops scan flops on eight chains traced from ``scan_in`` to ``scan_out``, and the flow's top routing layer against the limits.

Its first run on the placed bank (the bank flow of commit a642a2e) failed on two items:

.. code-block:: text

   check_floorplan: FAIL macros legal ({desc_sram/macro off the manufacturing grid} ...)
   check_floorplan: FAIL every supply pin on a supply net (7362 floating)

The first was the check's own fault: it took the manufacturing grid as 4 database units, while ASAP7's is 1. It now reads the grid from the technology. The second was real. The 7,362 supply pins belonged to the buffers that placement repair adds, which ORFS connects only at a later stage. The bank's placement repair hook now runs ``global_connect`` after its last legalization, and after a new placement the check printed:

.. code-block:: text

   check_floorplan: utilization 42.3% (cells 3567 um2, macros 3160 um2, core 15912 um2)
   check_floorplan: PASS

To see the check fail on a bad input, a copy of the placed database was damaged in a scratch folder: the west data SRAM turned from MY to R0 and one scan flop's SI pin disconnected, and the limits' layer given as M6 against a flow setting of M7. The check then failed six items and exited with 1:

.. code-block:: text

   check_floorplan: FAIL data SRAMs placed MY and R0 (R0 R0)
   check_floorplan: FAIL data SRAM pin edges face each other
   check_floorplan: FAIL no cell within 0.5 um of an SRAM (5566 found)
   check_floorplan: FAIL all 8 chains run from scan_in to scan_out (broken: 5)
   check_floorplan: FAIL every scan flop is on a chain (2593 of 2962)
   check_floorplan: FAIL flow routes up to M7, the limits' top layer is M6

The narrow bank passes the same check at 46.7% utilization. The check does not yet cover the top level, whose floorplan does not hold its logic (see the top placement record).

Chain order of the two revisions
--------------------------------

``make chain-compare`` traces the eight chains of the placed base and narrow banks with ``scripts/chain_order.tcl`` and compares the two orders. At commit d8c16a2 both held 2,702 flops in the same order:

.. code-block:: text

   chain_order: 2702 flops from build/flow/ulmac_bank_base/results/asap7/ulmac_bank/base/3_place.odb
   chain_order: 2702 flops from build/flow/ulmac_bank_narrow/results/asap7/ulmac_bank/narrow/3_place.odb
   same chain order

On the damaged database above, with one SI pin disconnected, the trace found 2,593 flops and the comparison failed. The final netlists of both revisions are not built yet, so the comparison runs on the placed databases.

Utilization of both revisions, placed and final
-----------------------------------------------

``make utilization-check`` measures each bank's utilization as the plan does, the area of standard cells (taps, tie cells and every buffer included, fillers left out) and macros over the core, on the placed and on the final database of both revisions. The base revision's placed database is held to 42 +- 1%, which sizes its outline. Every other database is held to at most 48%, since the clock tree, repair, hold and ECO cells only add to the placed figure. The target builds nothing and fails on a missing database, and ``UTIL_BUILD`` points it at another build folder. ``make floorplan-check rev=narrow`` now runs in CI beside the base revision's check, and its utilization comes from the same procedure (``scripts/utilization.tcl``).

At 5b6aca5, with the banks placed on 3 threads in this build:

.. code-block:: text

   check_utilization: base placed: utilization 42.80% (cells 3421.62 um2, macros 3160.08 um2, core 15377.23 um2)
   check_utilization: base placed: PASS, 42.80% within 42 +- 1%
   check_utilization: narrow placed: utilization 47.01% (cells 3411.02 um2, macros 3160.08 um2, core 13979.30 um2)
   check_utilization: narrow placed: PASS, 47.01% at most 48%

The final databases of this build were not built, so the final stage failed as missing in both revisions. The signed-off banks' cell areas in ``runs/signoff.csv`` leave the taps out (the base bank's 3,710.07 um2 against 3,708.18 um2 of logic cells and 74.80 um2 of taps in the rebuilt base bank after its threshold stage), so the final figures below add the taps of the placed banks of this build:

========  ===========  ==========  ===========  ==========  ============  ===========  =====
Revision  Cells (um2)  Taps (um2)  SRAMs (um2)  Core (um2)  Without taps  Utilization  Limit
========  ===========  ==========  ===========  ==========  ============  ===========  =====
base      3,710.07     74.80       3,160.08     15,377.2    44.68%        45.16%       48%
narrow    3,668.74     70.13       3,160.08     13,979.3    48.85%        49.35%       48%
========  ===========  ==========  ===========  ==========  ============  ===========  =====

Both agree with the routed runs' own reports (45.2% and 49.3%), and the rebuilt base bank measures 45.15% after its repair and threshold stages (``5_6_vt.odb``), before the closing ECO. The narrow bank misses its limit on the final database by 1.35 points, about 190 um2 of cells. The miss stands in ``signoff/pending``.

Where the narrow bank's growth after placement goes, counted by instance name and master in ``3_place.odb`` and ``6_final.odb`` of the signed-off narrow bank (an OpenROAD script outside the repository, fillers and decaps left out):

==========================================  ===========  ===========
Cells                                       Placed       Final
==========================================  ===========  ===========
Logic                                       2,778.1 um2  2,781.1 um2
Buffers and inverters of synthesis, repair  562.8 um2    582.6 um2
Clock tree (273 BUFx24 of 435 cells)        0            140.6 um2
Hold buffers (2,256 BUFx2)                  0            164.5 um2
Taps                                        70.1 um2     70.1 um2
==========================================  ===========  ===========

Most hold buffers sit on the SRAM inputs, which need about 50 ps of hold at every corner. Delay cells in place of chains of BUFx2, and a tree of smaller buffers, are the two levers, but neither alone frees the 190 um2: the hold buffers are 164.5 um2 together, and a tree of BUFx12f in place of BUFx24 would save about 48 um2. Neither was tried, since both mean closing and signing off the narrow bank again.

To see the check fail on a bad input, a scratch copy of the placed narrow bank was given 500 unplaced BUFx16f cells (160.4 um2) and judged as a final database:

.. code-block:: text

   check_utilization: narrow final: utilization 48.15% (cells 3571.40 um2, macros 3160.08 um2, core 13979.30 um2)
   check_utilization: narrow final: FAIL, 48.15% against at most 48%
