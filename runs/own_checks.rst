Checks across the hierarchy
===========================

``signoff run`` judges each level on its own. Four checks of the
specification need both levels at once, and the project makes them itself
with the make targets below. Each prints a ``pass`` or ``FAIL`` line for
every item, ends with ``PASS`` or ``FAIL``, and exits non-zero on any
failure, including a file that is missing or cannot be read.

===============  ==========================================================
Target           What it judges
===============  ==========================================================
flat-timing      worst setup and hold of the flat design, slow and fast
                 corners, func and shift modes, one sta session each
hier-skew        spread of the core clock's arrival over the flip-flops of
                 the top and of all six banks, per corner, against 100 ps
ir-sum           the bank's worst drop plus the top's drop at the bank's
                 supply pins, per rail, against 2% (1% per level)
clock-slew       slew at every clock pin against the SDC's limits, in
                 each mode; a mode without a limit fails
===============  ==========================================================

You run them from the repository's root once both levels are routed:

.. code-block:: sh

   make flat-timing rev=base
   make hier-skew rev=base
   make ir-sum rev=base
   make clock-slew rev=base

They read the flow's final results, ``6_final.v``, ``6_final.spef`` and
``6_final.odb`` under ``build/flow/ulmac_$rev`` and
``build/flow/ulmac_bank_$rev``, and write their logs under
``build/own_checks/$rev``. Every path is a make variable, such as
``FLAT_TOP_SPEF``, so that you can point a check at another file. Each
target runs two single-threaded sessions at a time.

How the checks work
-------------------

The three timing checks link the top's netlist with the bank's netlist,
which all six instances share, and read the bank's SPEF once for each copy
with ``read_spef -path u_bankN`` before the top's own SPEF. They then read
the top's SDC with ``SIGNOFF_MODE`` set, as sign-off does, and propagate
the clocks. A session fails when an input is missing, when a bank instance
is not linked to the netlist, when a logic cell has no timing model, or
when more than ``FLAT_UNANNOTATED_MAX`` (10) drivers with loads lack
parasitics. The tree builder's dummy loads drive nothing and are not
counted. ``flat-timing`` also fails on any unconstrained endpoint.

OpenSTA passes no rising edge through an ICG whose SE is constant 1, so in
shift mode every register behind a clock gate was left unclocked (2,413 SI
and 248 D endpoints in the bank alone). The loader therefore holds SE at 0
on each such gate. In shift mode the SDFH cells' unconditional Liberty arcs
still time D, and the bank alone then shows -4.6 ps of hold at
``capture/write_beat[186]`` from ``bcast_i[205]``, which sign-off does not
report.

``hier-skew`` takes each flip-flop of ``clk_core`` (SRAMs and clock gates
left out), uses the midpoint of its early and late rising arrival, and
prints the count, minimum, mean and maximum per level.

``ir-sum`` takes the bank's drop per rail from its sign-off run's
``report.json``, and only if that run's hash of ``6_final.odb`` equals the
bank layout's. The top's drop comes from ``analyze_power_grid`` on the
top's ``6_final.odb`` at the typical corner, fed from the top's own supply
pins, with each bank drawing the bank's sign-off power (21.48 mW). The
solver joins a bank's pin shapes through one terminal node, so it gives one
voltage per bank and rail.

``clock-slew`` evaluates each level's SDC for ``set_max_transition`` on
clocks or on the design. Neither ``flow/ulmac/func.sdc`` nor
``flow/ulmac_bank/func.sdc`` sets one, nor either ``shift.sdc``, so the
check prints that and ``NOT JUDGED`` for both modes, and exits 1. A mode
that neither level limits fails even when the other mode is judged.

Agreement with sign-off
-----------------------

On the routed base bank alone, with its own SDC, the scripts give the bank
sign-off run's figures:

==========================  ==============  ==============
Figure                      Own check       Sign-off
==========================  ==============  ==============
setup, slow, func           -166.3 ps       -166.3 ps
hold, slow, func            +10.3 ps        +10.3 ps
setup, fast, func           -50.6 ps        -50.6 ps
hold, fast, func            +6.2 ps         +6.2 ps
skew, slow                  62.8 ps         62.8 ps
mean latency, slow          321.6 ps        321.6 ps
==========================  ==============  ==============

Results
-------

The top was not routed by the end of this work, so no check has run on
the real pair of final layouts. What was run, on what:

===========  ===========================================  ==================================================
Check        Input                                        Result
===========  ===========================================  ==================================================
flat-timing  real layouts, ``make flat-timing``           FAIL, the top's ``6_final.v`` and ``6_final.spef``
                                                          are missing (4 sessions, under a second)
flat-timing  routed bank alone with its SDC               FAIL on the bank's known setup miss (above), 50 s
                                                          for four sessions
flat-timing  placed top with the routed banks, slow,      setup and hold far negative with the top's clock
             func, estimated top parasitics               still ideal; 8 min, 1037 drivers unannotated
hier-skew    routed bank alone                            PASS, 62.8 ps slow and 55.4 ps fast, 27 s
hier-skew    top after its clock tree, before repair,     FAIL, 581.1 ps slow and 419.6 ps fast, and 11,401
             with the routed banks, estimated top         drivers without full parasitics in the estimate;
             parasitics                                   3.3 min a session at 5.2 GB
ir-sum       placed top of the lean placement with the    FAIL, the top's share at the bank pins is 9.1 mV
             routed bank's sign-off figures               (1.30%) on VDD and 8.7 mV (1.24%) on VSS; the sums
                                                          are 1.75% and 1.77%, within 2%
clock-slew   the committed SDC files                      NOT JUDGED, no clock transition limit; FAIL
===========  ===========================================  ==================================================

On the top after its clock tree, the flip-flops' arrivals at the slow corner
were:

=========  =========  ========  =========  ========
Level      Registers  Min (ps)  Mean (ps)  Max (ps)
=========  =========  ========  =========  ========
top        24,807     1376.4    1499.4     1821.0
u_bank0    2,702      1344.1    1365.9     1419.5
u_bank1    2,702      1379.1    1401.0     1454.5
u_bank2    2,702      1299.8    1321.7     1375.3
u_bank3    2,702      1348.3    1370.2     1423.8
u_bank4    2,702      1346.7    1368.6     1422.1
u_bank5    2,702      1239.8    1261.7     1315.3
=========  =========  ========  =========  ========

The top's registers came 150 ps after the banks' mean on average and up to
580 ps after ``u_bank5``'s earliest. That database was taken before the
tree's own balancing step and timing repair, so it only shows that the
check measures every level.

In that placed top the VSS solution also reaches 513 mV near (212, 123.7),
in the north strip over ``u_bank1``, although the solver reports every VSS
shape connected. The routed top's grid should be looked at there.

Bad inputs
----------

Each check was seen to fail on a deliberately bad input under ``build/``:

===========  ===================================================  ================================================
Check        Bad input                                            Line
===========  ===================================================  ================================================
flat-timing  top netlist and SPEF missing                         ``flat-timing: FAIL slow func every input
                                                                  readable (missing: .../6_final.v
                                                                  .../6_final.spef)``
hier-skew    bank netlist with ``capture/push[0]``'s clock moved  ``hier-skew: FAIL slow func skew 290.1 ps (at
             behind ten BUFx2                                     most 100), from g_packer[1].prefetch/
                                                                  desc_return[16]$_DFF_P_/CLK at 301.1 ps to
                                                                  capture/push[0]$_SDFF_PN0_/CLK at 591.2 ps``
ir-sum       bank report with the VDD drop raised to 12.6 mV      ``ir-sum: FAIL VDD both levels at u_bank4
             (``build/bad/bank_report_high_ir.json``)             21.72 mV, 3.102% (at most 2.0%)``
ir-sum       bank report missing                                  ``ir-sum: FAIL VDD: the bank's drop is missing``
clock-slew   bank SDC with ``set_max_transition -clock_path 20``  ``clock-slew: FAIL slow func 1240 clock pins
             on ``clk_core``                                      over their limit; worst
                                                                  clkbuf_leaf_8_clk_core_regs/A 161.0 ps
                                                                  against 20``
===========  ===================================================  ================================================

The skew run on the delayed netlist also failed the annotation count, since
its ten new nets have no parasitics.

Run times
---------

On the bank alone a session takes 20 to 30 s at 0.6 GB. With the placed
top and six banks, 312,000 to 322,000 instances, reading the seven SPEF
files takes 60 to 90 s and 2.2 GB, and a session with an ideal top clock
took 8 minutes, most of it in the SDC's mean-arrival search. The top's
power grid analysis took 3 minutes for VDD and 2.5 for VSS.

SLVT share
----------

``make vt-share`` counts the standard cells of each level's final netlist by threshold, from the cell names, and fails where SLVT cells exceed 28% of them, where a netlist is missing, or where an instance's master is neither a cell of the kit, a macro nor a module of the netlist. The flow maps the top to LVT, RVT and SLVT since commit ad32c1f. These are its lines on the routed base bank, the top's synthesized netlist at 71d529e and, for a failing input, the same netlist against a limit of 20%, a netlist with an unknown master and a missing file:

.. code-block:: text

   vt-share: pass .../ulmac_bank/base/6_final.v: 28238 standard cells (LVT 15037, RVT 13201, SLVT 0, SRAM 0), 3 macros, SLVT 0.00% against at most 28%
   vt-share: pass .../ulmac/base/1_2_yosys.v: 167801 standard cells (LVT 35157, RVT 92225, SLVT 40419, SRAM 0), 6 macros, SLVT 24.09% against at most 28%
   vt-share: FAIL .../ulmac/base/1_2_yosys.v: 168411 standard cells (LVT 35387, RVT 90401, SLVT 42623, SRAM 0), 6 macros, SLVT 25.31% against at most 20%
   vt-share: FAIL /tmp/bad.v: 1 instances of unknown masters (FOO_X1)
   vt-share: FAIL /tmp/missing.v: [Errno 2] No such file or directory: '/tmp/missing.v'

The failing run at 20% read the netlist of commit 1455266 synthesized with SLVT. The top has no final netlist, so ``make vt-share`` fails on it today; its placed cells are 18.8% SLVT (``runs/ulmac_place.rst``).

The same check after the bank's threshold and closing stages (final netlists of 2937141 and 9337867) and on the top's synthesized netlist at a32effd:

.. code-block:: text

   vt-share: pass .../ulmac_bank/base/6_final.v: 28239 standard cells (LVT 13477, RVT 12243, SLVT 2519, SRAM 0), 3 macros, SLVT 8.92% against at most 28%
   vt-share: pass .../ulmac_bank/narrow/6_final.v: 27881 standard cells (LVT 13478, RVT 11959, SLVT 2444, SRAM 0), 3 macros, SLVT 8.77% against at most 28%
   vt-share: pass .../ulmac/base/1_2_yosys.v: 167648 standard cells (LVT 35630, RVT 88579, SLVT 43439, SRAM 0), 6 macros, SLVT 25.91% against at most 28%

The top's placed cells at a32effd are 20.4% SLVT.

Clock-path slew of the routed bank
----------------------------------

``make clock-slew`` still prints NOT JUDGED and fails, since neither level's SDC sets a clock-path transition limit. To give that decision its figures, the script's method (every pin that the timer marks as a clock pin, read as ``slew_max``) was run on each routed bank alone, one corner and mode a single-threaded ``sta`` session, from ``6_final.v`` and ``6_final.spef`` with all three thresholds loaded, outside the make target. The narrow figures are of its final database with the hold stage. Func and shift gave the same worst pins. In ps:

======  =======  =======================================  ========  =======  ========
Bank    Corner   Worst clock pin                          Flop CLK  ICG CLK  SRAM clk
======  =======  =======================================  ========  =======  ========
base    slow     143.1 ``clkbuf_0_clk_core/A``            29.0      35.1     23.1
base    typical  97.4 ``clkbuf_0_clk_core/A``             23.2      30.8     18.0
base    fast     88.6 ``clkbuf_leaf_14_clk_core_regs/A``  20.8      29.4     15.7
narrow  slow     138.6 ``clkbuf_0_clk_core/A``            25.8      37.2     23.3
narrow  typical  94.5 ``clkbuf_0_clk_core/A``             21.8      32.5     18.0
narrow  fast     89.3 ``clkbuf_sram_1/A``                 20.7      30.9     15.6
======  =======  =======================================  ========  =======  ========

The root buffer's input takes its slew from the SDC's driving cell on ``clk_core`` and the port's wire, so at the top it follows the top's own driver. The Liberty files limit the clock buffers', flops' and clock gates' inputs to 320 ps, and the SRAMs' clock pins to 227 ps. Narrow at typical, 21.8 ps at the flops, equals sign-off's own ``clocks`` item ``slew/func/TT``.

Core-clock skew on the tree of 023f3a3
--------------------------------------

``make hier-skew`` ran on the top's clock tree with the hold chains, on the floorplan of e1e6dd3 and the RTL of 5cd4e28, with the routed base bank. The top's netlist came from ``4_cts.odb`` and its parasitics from an estimate of the placement with the clock wires on M5 (``estimate_parasitics -placement -spef_file``), both written outside the make target:

.. code-block:: text

   hier-skew: FAIL slow func every logic cell has a timing model ({INVx4_ASAP7_75t_SL (154)} {OR2x2_ASAP7_75t_SL (2446)} {BUFx8_ASAP7_75t_SL (5)} {CKINVDCx5p33_ASAP7_75t_SL (40)} {INVx3_ASAP7_75t_SL (193)} {CKINVDCx8_ASAP7_75t_SL (5)})
   hier-skew: FAIL slow func 13442 loaded drivers without full parasitics, at most 10 ({axi_wdata[27]} ...)
   hier-skew: pass slow func 0 registers of clk_core with no propagated arrival ()
   hier-skew: FAIL slow func skew 193.3 ps (at most 100), from u_bank0/g_packer[1].prefetch/desc_return[19]$_DFF_P_/CLK at 711.6 ps to u_write_side/pdu_input/port_data[179]$_DFF_P_/CLK at 904.9 ps
   hier-skew: FAIL fast func skew 188.7 ps (at most 100), from u_bank0/g_packer[1].prefetch/desc_return[45]$_DFF_P_/CLK at 416.3 ps to u_write_side/pdu_input/port_data[179]$_DFF_P_/CLK at 605.1 ps

The skew is 193.3 ps at SS and 188.7 ps at FF, in place of 581.1 and 419.6 ps on the first tree, but the figure is not a full one. Six kinds of SLVT cell that the top uses, 2,843 instances, have no timing model in the libraries that the check loads, and the estimate leaves 13,442 drivers without full parasitics. The tree stage itself put the bank pins 3.7 ps apart and the top's registers 28.0 ps apart between p1 and p99, and the banks' insertion from their views 1.6 ps after the registers' mean. Here u_bank0's registers arrive about 190 ps before the top's latest. The two readings were not reconciled.

The missing models came from the library list. The check takes each corner's libraries from the bank's flow, which maps to LVT and RVT only, while the bank's threshold stage and the top use SLVT cells too. ``scripts/flat_sessions.sh`` and ``scripts/ir_sum.sh`` now ask that flow for all three thresholds. Run again on the same inputs, every cell has a model:

.. code-block:: text

   hier-skew: pass slow func every logic cell has a timing model ()
   hier-skew: FAIL slow func 19202 loaded drivers without full parasitics, at most 10 ({axi_wdata[27]} {axi_wdata[28]} {axi_wdata[29]} {axi_wdata[30]} {axi_wdata[31]} test_mode)
   hier-skew: FAIL slow func skew 275.4 ps (at most 100), from u_bank0/g_packer[1].prefetch/desc_return[19]$_DFF_P_/CLK at 711.6 ps to u_write_side/pdu_input/port_data[207]$_DFF_P_/CLK at 987.0 ps
   hier-skew: FAIL fast func skew 250.7 ps (at most 100), from u_bank0/g_packer[1].prefetch/desc_return[45]$_DFF_P_/CLK at 416.3 ps to u_write_side/pdu_input/port_data[207]$_DFF_P_/CLK at 667.0 ps

The skew reads 275.4 ps at SS and 250.7 ps at FF. With the SLVT cells now timed, 19,202 loaded drivers lack full parasitics in the estimate, so the figure still stands for no layout, and the check fails on that count as it should. The top's registers arrive at most 987.0 ps here against 1,141.0 ps in the tree stage's own report, which points at clock nets without parasitics in the estimate. The check is to be read on a routed top.
