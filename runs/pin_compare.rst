Pin locations of the two revisions
==================================

``make pin-compare`` builds both banks through placement and both tops' floorplans on the placed banks' views, as CI does, and then reads each level's two databases in one OpenROAD session (``scripts/pin_compare.tcl``). Positions count from the die's north-west corner. Every north, west and east pin must keep its boxes and layers exactly, and the south pins must keep their west-to-east order and their height above the south edge, which moves up in the narrow revision. ``make pin-compare-run`` repeats the comparison on other stages, such as ``6_final``, and builds nothing.

Present floorplans
------------------

The run was made at 5b6aca5 on the RTL of 7f4c4b1, with the banks placed on 3 threads and the tops' floorplans on 4. The bank level compares the placed banks (``3_place.odb``), the top level the floorplans (``2_floorplan.odb``):

.. code-block:: text

   pin-compare: bank: die 131.598 by 120.960 um (base), 131.598 by 110.160 um (narrow), south edge 10.800 um higher
   pin-compare: bank: 23 north, 1299 west, 1299 east and 0 south pins in the base revision
   pin-compare: bank: pass 2621 of 2621 north, west and east pins at identical places ()
   pin-compare: bank: PASS
   pin-compare: top: die 1205.104 by 139.590 um (base), 1205.104 by 128.520 um (narrow), south edge 11.070 um higher
   pin-compare: top: 389 north, 346 west, 20 east and 346 south pins in the base revision
   pin-compare: top: pass 755 of 755 north, west and east pins at identical places ()
   pin-compare: top: pass 346 south pins in the same west-to-east order (0 places differ)
   pin-compare: top: pass 346 south pins moved up 11.070 um with the south edge, shape and layer kept ()
   pin-compare: top: south pins shifted along the edge by at most 0.000 um
   pin-compare: top: PASS
   pin-compare: PASS at both levels

=====  ================  =================  ==================  =========================
Level  Signal pins       South edge moved   North, west, east   South pins
=====  ================  =================  ==================  =========================
bank   2,621             10.800 um          2,621 identical     none on that edge
top    1,101             11.070 um          755 identical       346 in order, same x
=====  ================  =================  ==================  =========================

The top's banks hang 17.01 um below the north edge in both revisions (y 1.620 um base, 1.350 um narrow), and the horizontal tracks follow the bank pins, so their offsets differ between the revisions (M4 0.000 and 0.018 um) while every pin keeps its depth.

Bad inputs
----------

Each bad input was a scratch copy of a narrow database with one pin moved by a script, compared with the base database. Both the script and the make target fail:

========================================  ================================================================================
Scratch copy                              Result
========================================  ================================================================================
bank, ``bcast_o[5]`` one M6 track up      ``FAIL 2620 of 2621 north, west and east pins at identical places``, exit 1
top, ``pdcp_data[17]`` one M5 track east  ``FAIL 754 of 755 north, west and east pins at identical places``, exit 1
top, ``nr_tb_data[3]`` 1.5 um east        ``FAIL 346 south pins in the same west-to-east order (2 places differ)``, exit 1
========================================  ================================================================================

With the moved bank pin and the reordered south pin placed in a scratch build folder, ``make pin-compare-run PIN_BUILD=... PIN_BANK_STAGE=2_floorplan`` printed both failures and ``pin-compare: FAIL``, and make stopped with an error.
