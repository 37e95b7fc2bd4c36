First synthesis and the window depth
====================================

The first synthesis ran the whole RTL at the planned 128 entries (64 read, 64 write) through the flow's
Yosys step at the slow corner (``make synth``, flow/config.mk with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
adder map and ``SYNTH_ARGS = -noabc``). A second run kept every module (``make synth-units``) to count cells
per unit. Both ran on the RTL of commit 60e2643.

.. list-table:: Cells per unit at 128 entries (hierarchical synthesis)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan
   * - ``bwr_window``
     - 73,380
     - 12,494
     - 26,000
   * - ``bwr_selector``
     - 37,594
     - 52
     - 12,000
   * - ``bwr_accounting``
     - 12,848
     - 1,842
     - \
   * - ``bwr_ingress``
     - 12,555
     - 1,522
     - \
   * - ``bwr_reg_ctrl``
     - 4,544
     - 636
     - \
   * - ``bwr_egress``
     - 1,033
     - 76
     - \
   * - ``bwr_ahb_slave`` and top
     - 505
     - 92
     - \
   * - Total, hierarchical
     - 142,464
     - 16,714
     - 50,000
   * - Total, flat (the flow's netlist)
     - 124,910
     - 16,696
     - 50,000

The flat netlist was 17,668 um2 and took 26 minutes, most of it in ABC. One window entry maps to about 360
cells, one 64-entry order matrix to 13,463 and one 64-entry selection cone to 18,552, so the matrix and the
pairwise level terms grow with the square of the entries per direction. At 128 entries the design is 2.5
times the planned size.

Of the accepted depths, 96 entries (64 read, 32 write) comes nearest 50,000 cells, and 160 would land near
190,000 by the same scaling. ``WRITE_ENTRIES`` became 32 (commit c62da3b). The second write descriptor
macro goes away with it, so the block has eight fakeregfile macros. The resynthesized netlist at 96 entries:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Area (um2, macros included)
     - Flops
     - Buffers and inverters
     - SLVT cells
     - Synthesis time
   * - 128 (64 + 64)
     - 124,910
     - 17,668
     - 16,696
     - 24,317
     - 21,856 (17.5%)
     - 26 min
   * - 96 (64 + 32)
     - 91,328
     - 13,322
     - 13,027
     - 18,499
     - 15,719 (17.2%)
     - 12.5 min

The count at 96 entries is still 1.8 times the requirements' estimate of 50,000 cells. The locked limit
(``cells = 100000``) admits up to 1.5 times that at synthesis, so the size check has room, but the estimate
itself is not met and the README says so. Nothing was shrunk or removed to reach a size.
