Dibble-ULMAC implementation plan
================================

Dibble-ULMAC is the uplink MAC multiplexer of an LTE-NR handset modem. Ciphered PDCP PDUs arrive on a 256-bit stream, are written byte-aligned into a six-bank segment store, and leave as NR and LTE transport blocks on two 256-bit streams, one 32-byte word per cycle each. The block runs at 983.04 MHz in ASAP7 and is built as six copies of one hardened bank partition beside the shared logic in a long, narrow strip. A narrow revision, 8% shorter from the south, is built from the same frozen netlist.

This plan is the specification. It is split into pages:

.. toctree::

   interface
   shared
   bank
   model
   ownership_model
   verification
   design_review
   integration

The interface page says what you see at the ports and registers. The shared logic and bank pages give the cycle behaviour inside, down to the buses between the units. The rest of this page gives the names, the clocks, the floorplan and the power grid.

Levels and names
----------------

=======================================  =============================================
Item                                     Name
=======================================  =============================================
top level and its sign-off               ``ulmac``, ``signoff/ulmac.toml``
bank partition, placed six times         ``ulmac_bank``, ``signoff/ulmac_bank.toml``
bank instances, west to east             ``u_bank0`` to ``u_bank5``
revisions of every level                 ``base`` and ``narrow``, make and sign-off variable ``rev``
modes                                    ``func`` and ``shift``
core clock                               ``clk_core``, 1017.25 ps
register clock                           ``clk_reg``, generated from ``clk_core`` divided by 2
shift clock                              ``clk_scan``, 10 ns on both clock ports in mode ``shift``
resets                                   ``rst_core_n``, ``rst_reg_n``
sizing parameter                         ``PREFETCH_DEPTH`` in ``ulmac_pkg``, 8 to 16
=======================================  =============================================

Clocking
--------

``clk_core`` clocks everything except the register file. ``clk_reg`` comes from the chip's clock controller, which also clocks the AXI4-Lite master. Its rising edges fall on every other rising edge of ``clk_core`` at the ports, so the two clocks are synchronous and every path between them is timed, with one core period from a ``clk_reg`` launch to the next ``clk_core`` edge. The SDC declares ``clk_reg`` as a clock generated from ``clk_core`` at its port with a division of 2. There are no asynchronous clocks.

The two clocks enter at pins of their own, so the controller's misalignment of the pins adds to the clocks' uncertainty, which covers jitter and the block's own variation. The offset has a budget of its own, 20 ps either way, a little more than one clock delay buffer of ASAP7 at the slow corner (about 18 ps), the finest step in which a controller built from the same cells can match its divided output to the undivided one. On a path between the two clocks the offset can fall against the check in either direction, so setup and hold each lose all of it:

=====  ===========  ==========  =====
Check  Uncertainty  Pin offset  Total
=====  ===========  ==========  =====
setup  30 ps        20 ps       50 ps
hold   8 ps         20 ps       28 ps
=====  ===========  ==========  =====

The SDC sets the totals as inter-clock uncertainty from ``clk_reg`` to ``clk_core`` and back, and keeps 30 and 8 ps within each clock. A path from a ``clk_reg`` launch to the next ``clk_core`` edge thus has 967.25 ps before derates.

Each reset pin is synchronized by two stages in its own domain (``ulmac_reset_sync``), and the core reset is then registered once more for each destination along the strip. All flip-flops reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. In ``test_mode`` the synchronizers are bypassed, so the reset pins drive the logic directly during scan test. The register domain's synchronizer has a second output from its last stage for the gates of the AXI response valids alone, which stays high in ``test_mode``.

The clock enters at the east edge and runs to a root in the middle of the north strip. A balanced spine drops to each bank's clock pin (north edge, centre) and to the top's own sinks, which are delayed to match the bank's internal insertion delay. Skew must stay within 100 ps across the hierarchy. Inside a bank, the SRAM clock pins are disconnected before clock tree synthesis and joined to the register tree afterwards, so that the memories are clocked with the flip-flops that feed them. The ``clk_reg`` tree serves only the register file and is matched to ``clk_core`` there.

Floorplan
---------

The row is the sum of its parts, from west to east:

=============================  ==========
Part                           Width (um)
=============================  ==========
LTE port region                16
``u_bank0`` to ``u_bank2``     3 x *W*
two channels                   2 x 4
gap                            3
shared region                  *S*
gap                            3
``u_bank3`` to ``u_bank5``     3 x *W*
two channels                   2 x 4
east margin                    8.68
=============================  ==========

*W* is the bank width, and *S* the width that the shared logic needs. The outer banks' chain inputs at the die's ends are tied low, about 650 pins a bank, and their tie cells stand in columns beside the bank's outer edge: 2.16 um at the east side of the LTE port region, and rows of 6.5 um in the east margin. The LTE port region is 16 um wide, in place of the plan's 10 um, because its word entries are fed from the north strip and need the vertical tracks. The plan gave the shared region 45 um, which holds about 16,000 cells. The row plan (``flow/ulmac/row.tcl``) now derives *S* from the synthesized netlist like the bank outline: the area of the shared logic, with every flip-flop counted as the scan flip-flop that replaces it and synthesis buffers left out, over 55% and over the narrow revision's height below the north strip. Both revisions then share one row. With *W* near 132 um and *S* at 45 um the row would be about 840 um. A top-level strip of about 16 um along the north edge carries the clock spine, the reset pipeline, the scan links and the LTE leg, because over the partitions the top has only M7, which is vertical. With the planned shared region the die would be about 840 by 134 um, close to 6:1. The shared logic is larger than planned (design review T1), so the row grows by the difference, and the die's aspect ratio with it. The bank outline is derived from the first synthesis for 42% utilization, measured as the area of standard cells (scan flip-flops and taps included) and macros over the core on the placed database after placement repair. The narrow revision moves the south edge up by 8% of the die height and shortens every bank by the same amount, which puts the narrow bank near 46%, within its 48% limit.

The west banks are placed R0 and the east banks MY, so that the bank's east edge (its inner side, in its own frame) always faces the shared region. Inside a bank the two data SRAMs hang from the north edge with their pin edges facing each other, and the write aligner and the rotators fill the column between them. The descriptor SRAM and the prefetch buffers sit beside them, and the lower rows carry the buses and the remaining logic. Every bus signal enters and leaves a bank at the same height on M4 or M6, within 100 um of the north edge, so that neighbours connect across the channels in straight lines in both revisions.

Power grid
----------

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6, and they route signals up to M6. The top adds M7, M8 and M9 straps, routes signals up to M7, and is fed at its M9 pins. The static drop limit of 2% per rail is shared out as 1% in a bank and 1% at the top. SRAM power is taken as 3 mW per 256x128 and 1 mW per 256x32 macro.

Test
----

Full scan uses SDFH flip-flops, swapped in and stitched by location with the project's own script. Each bank has eight chain segments between ``scan_in[7:0]`` and ``scan_out[7:0]`` on its north edge, and the top links them through the north strip into eight chains between its own ``scan_in[7:0]`` and ``scan_out[7:0]``. The chain order of each level is computed once, from the base revision's placement, and reused for the narrow revision, so that both revisions ship the same netlist. At the top, the clock tree stage of the base revision then restitches each chain leaf by leaf of the built tree, with the ``clk_reg`` leaves together, so that most links join registers of one leaf net and share their clock path down to it. The narrow revision stitches its chains in that order too. Clock gates are ICG cells whose test enable is ``scan_en``. ``test_mode`` bypasses the reset synchronizers and, with ``scan_en``, holds the SRAMs disabled during shift.
