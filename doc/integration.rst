Integration notes
=================

These notes are for you if you place Dibble-ULMAC in the chip. The block is a long, narrow strip between the L2 cipher cluster to the north and the NR uplink encoder to the south, with the LTE encoder beyond its west edge. Its ports and registers are given in the interface page, and this page covers what the chip must provide around them.

Clocks and resets
-----------------

Drive ``clk_core`` at 983.04 MHz and ``clk_reg`` at half that rate from the same clock controller, with the rising edges of ``clk_reg`` aligned to every other rising edge of ``clk_core`` at the block's pins. The block times every path between the two clocks as synchronous. The controller must keep each rising edge of ``clk_reg`` within 20 ps of its ``clk_core`` edge at the pins, early or late. The SDC budgets that offset on top of the 30 ps setup and 8 ps hold uncertainty of each clock, so the paths between the two clocks are timed with 50 ps for setup and 28 ps for hold. Clock the AXI4-Lite master from the same ``clk_reg``.

Both resets may be asserted at any time and released at any time. The block synchronizes each one in its own domain. Hold each low for at least 8 ``clk_core`` cycles. Ports do not accept transfers while the logic behind them is in reset, and a transfer offered in the first cycles after the pin falls may be lost.

In scan test, hold ``test_mode`` high. It bypasses the reset synchronizers, so the reset pins then act directly, and together with ``scan_en`` it keeps every SRAM disabled during shift. In functional operation tie ``scan_en`` and ``test_mode`` low.

Pins and revisions
------------------

================  =================================================================
Edge              Ports
================  =================================================================
north, middle     ``pdcp_*``, ``axi_*``, ``rst_core_n``, ``rst_reg_n``
south, middle     ``nr_grant_*``, ``nr_tb_*``
west              ``lte_grant_*``, ``lte_tb_*``
east              ``clk_core``, ``clk_reg``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
================  =================================================================

West and east pins lie in the upper 90% of their edges. The narrow revision is 8% of the die height shorter from the south. In it, every north, west and east pin keeps its exact position, and the south pins keep their order and move up with the edge. Both revisions come from one netlist and have the same scan chains.

The port budgets are those of the specification's limits: PDCP 410 ps in and out, grants 460 ps in, NR output 410 ps, LTE output 510 ps, AXI4-Lite 1020 ps of the ``clk_reg`` period, each counted from the mean clock arrival at the port registers, with a BUFx2 driver on every input and 5 fF on every output.

Power
-----

The block is fed at its M9 supply pins. The top level carries M7, M8 and M9 straps over M5 and M6 straps in the partitions, and the static drop budget is 1% in a bank and 1% at the top, taking 3 mW for each 256x128 SRAM and 1 mW for each 256x32 SRAM.

Views
-----

The block's own hand-off views (GDS, LEF abstract, Liberty timing models, netlist, SPEF and the SDC of each mode) are not built yet, because the top level has not been routed. The bank partition's views are: ``make -f flow/bank.mk bank-views rev=base`` writes its LEF abstract and one Liberty model a corner (slow, typical, fast) from the routed bank into ``build/flow/ulmac_base/bank_views/``, each corner in an OpenROAD session of its own and from the SDC without ``set_driving_cell``, and ``rev=narrow`` does the same for the narrow revision. The top reads them. Views that rest on the fakeram SRAMs, whose Liberty has a typical corner only, are estimates at the SRAM pins.
