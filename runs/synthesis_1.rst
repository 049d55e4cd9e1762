First synthesis and the number of engines
=========================================

The first full synthesis at the slow corner (SS, 1.0 GHz link clock, pix
clock at 3.333 ns) was made with two correction engines, the least that
carries 12 Gbps lanes::

    cells 53348
    registers 22984
    area 12580.695

Two engines already exceed the planned 50,000 cells, so RS_ENGINES stays at
2 and the planned size is corrected to about 54,000 cells. Nothing was cut
or padded. The block buffer dominates, as planned: 24,840 cells and 5,974
um2 of the 10,195 um2 of standard cells. One engine came to about 2,300
cells against the 3,000 planned, and the parser to 4,568 cells against
4,000, because its record buffer holds six queue records.

.. list-table::
   :header-rows: 1

   * - part
     - planned cells
     - synthesized cells
   * - block buffer (u_rs.u_cbuf)
     - 24,000
     - 24,840
   * - engines (u_rs.g_engine[0..1])
     - 6,000
     - 4,594
   * - whole block
     - 53,000
     - 53,348 (first), 53,757 (with the pix side complete)

The threshold mix was 98.7% RVT, 0.9% LVT and 0.5% SLVT, far under the 28%
SLVT bound. The cells and area of every instance are in ``synth_units.txt``.
