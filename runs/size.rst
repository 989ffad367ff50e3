Cell counts and prefetch depth
==============================

The requirements estimate 25,000 cells in each bank partition and 16,000 in the shared logic, about 166,000 in all, and ask for ``PREFETCH_DEPTH`` between 8 and 16 to come nearest that total. The counts below are from the first synthesis of each level, with every unit and SRAM at full size.

Bank partition
--------------

=====  ===============================  ==========================  =====
Depth  Yosys and ABC, ASAP7 RVT at SS   ORFS synthesis (flow)       Flops
=====  ===============================  ==========================  =====
8      19,277                           26,755                      2,702
12     19,756                           about 26,700                2,962
16     20,409                           not run                     3,218
=====  ===============================  ==========================  =====

The first column is a plain mapping of the bank's RTL (liberty ``dfflibmap`` and ``abc``). The second is the flow's synthesis with its speed script and buffers, which the placed bank then trims. The depth changes the bank by about 2.9% from 8 to 16. The reference model measures no change of throughput or streaming length between depths 1 and 16, because the window room and the two pops a cycle bind first (see the model page), so depth 8 is set: it comes nearest the planned total.

Top level
---------

The flow's synthesis of the top with the banks as black boxes gives 255,358 cells at commit b91084a, 31,057 of them flip-flops. Earlier runs of the changing RTL gave 251,982 and 258,708. The largest units and their flops are listed in the top placement record. That is about sixteen times the estimate of 16,000 and over five times the limit of 1.5 times the locked 32,000.

Area rework of the shared logic
-------------------------------

Every group of the shared logic was then reworked for area, with the same function and the same ports between groups (design review T1). The plain count of ``scripts/group_cells.sh`` (the group's RTL mapped with ``dfflibmap`` and ``abc`` to the RVT cells at the slow corner, no buffers) gives, before and after, at commits 1af30ca and 1b3e534:

==============================  ===================  ==================
Group                           Before (cells)       After (cells)
==============================  ===================  ==================
``ulmac_write_side``            40,042 (7,127 ff)    29,175 (6,019 ff)
``ulmac_regfile``               7,610 (1,263 ff)     3,236 (1,263 ff)
``ulmac_scheduler``             51,442 (6,066 ff)    28,266 (4,927 ff)
``ulmac_packers``               79,959 (14,773 ff)   34,533 (12,498 ff)
``ulmac_lte_port``              6,150 (1,389 ff)     2,533 (1,393 ff)
Sum                             185,203 (30,618 ff)  97,743 (26,100 ff)
==============================  ===================  ==================

The flow's own synthesis of the whole top gave 153,716 cells with 27,399 flops at commit 33c939d, midway through the rework, and 134,399 cells with 26,468 flops (18,759 um2) on the RTL of commit 1b3e534. The row plan then asks for a shared region of 316.4 um and a die of 1141.4 by 139.6 um, 8.2 to 1. The flops are now about a fifth of the cells and two fifths of the area, and most of them hold state that the specification fixes: the 2,112 bits of the length windows, the 1,536 sent flags, the output FIFOs, the SDU lists, the LTE header store and the register file.

Total
-----

At depth 8, on the RTL of commit 1b3e534, the design holds 6 x 26,755 + 134,399 = 294,929 cells against the planned 166,000, 78% over. The banks are within 7% of their estimate. The difference is the shared logic, which is 8.4 times its estimate of 16,000 and 2.8 times the sign-off bar of 48,000 (1.5 times the locked 32,000). The design is neither padded nor cut to reach the estimate, and the size check stays open in the pending list.

At commit b91084a, before the area rework, the total was 6 x 26,755 + 255,358 = 415,888 cells.

Since then the four-SDU planners and the timing rounds have added to the top. The flow's synthesis gives 177,638 cells (24,250 um2) at commit 48fa9c1 and 182,042 cells (24,736 um2) at 7f4c4b1, after timing round 9's register copies and its fill amounts registered per leg. With the signed-off banks, the design holds 6 x 25,205 + 182,042 = 333,272 cells at 7f4c4b1. The repairs of the reset handshakes, the PDU input, latency, gaps and the split threshold take the top to 195,665 cells (26,244 um2) on the RTL of df91da3, most of the growth in the packers' two-entry hand-over and the planners' split margin (``rtl_repairs.rst``), and 6 x 25,205 + 195,665 = 346,895 cells in all.
