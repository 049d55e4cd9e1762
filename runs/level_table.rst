Levels compared
===============

Written by scripts/level_table.py (make level_table) from the whole
sign-off of each level and its own clock tree and hold checks:

- weywot_ftc: whole sign-off (``build/signoff_full``)
- weywot_ftc_rf: whole sign-off (``build/weywot_ftc_rf/signoff_full``)

.. list-table::
   :header-rows: 1

   * - item
     - weywot_ftc
     - weywot_ftc_rf
   * - synthesized cells
     - 53,998
     - 29,322
   * - placed cells
     - 70,030
     - 33,340
   * - flip-flops
     - 23,034
     - 6,647
   * - standard-cell area (um2)
     - 13,418.3
     - 5,126.9
   * - macro area (um2)
     - 2,481.2
     - 3,043.0
   * - core (um)
     - 201.69 x 134.46
     - 149.04 x 99.36
   * - core area (um2)
     - 27,119.2
     - 14,808.6
   * - die (um)
     - 214.65 x 143.10
     - 162.00 x 108.00
   * - die area (um2)
     - 30,716.4
     - 17,496.0
   * - utilization (%)
     - 59.1
     - 56.0
   * - power at the workload (mW)
     - 50.47
     - 49.68
   * - macro (mW)
     - 28.71
     - 38.48
   * - sequential (mW)
     - 12.61
     - 6.92
   * - clock (mW)
     - 3.94
     - 2.28
   * - combinational (mW)
     - 5.21
     - 1.99
   * - leakage (mW)
     - 1.27
     - 1.43
   * - wire length (um)
     - 497,960
     - 194,563
   * - hold cells
     - 8,999, 696.3 um2, 5.20%
     - 1,482, 120.3 um2, 2.36%
   * - link_clk sinks, insertion and skew at SS (ps)
     - 20,535, 257.4, 46.7
     - 4,152, 181.4, 51.2
   * - pix_clk sinks, insertion and skew at SS (ps)
     - 1,843, 182.8, 35.4
     - 1,843, 186.8, 21.8
   * - cfg_clk sinks, insertion and skew at SS (ps)
     - 674, 136.2, 3.4
     - 674, 126.0, 4.8
   * - scan_clk sinks, insertion and skew at SS (ps)
     - 23,052, 337.6, 122.3
     - 6,669, 257.9, 63.9
   * - setup / hold func SS (ps)
     - +15.1 / +21.0
     - +80.6 / +37.7
   * - setup / hold func TT (ps)
     - +82.8 / +14.4
     - +141.7 / +21.3
   * - setup / hold func FF (ps)
     - +117.7 / +6.2
     - +174.4 / +10.0
   * - setup / hold shift SS (ps)
     - +4257.1 / +21.0
     - +4383.5 / +37.7
   * - setup / hold shift TT (ps)
     - +4399.8 / +14.4
     - +4484.1 / +21.3
   * - setup / hold shift FF (ps)
     - +4477.8 / +6.2
     - +4539.0 / +10.0
   * - setup / hold capture SS (ps)
     - +4257.1 / +21.0
     - +4383.5 / +37.7
   * - setup / hold capture TT (ps)
     - +4399.8 / +14.4
     - +4484.1 / +21.3
   * - setup / hold capture FF (ps)
     - +4477.8 / +6.2
     - +4539.0 / +10.0
   * - IR drop (%)
     - 0.81
     - 1.25
