Levels compared
===============

Written by scripts/level_table.py (make level_table) from the whole
sign-off of each level and its own clock tree and hold checks:

- weywot_ftc: release 2.1's whole sign-off with --record, on the layout that this checkout rebuilds (``build/signoff_full``)
- weywot_ftc_rf: whole sign-off with --record of the RTL freeze build (``build/weywot_ftc_rf/signoff_full``)

.. list-table::
   :header-rows: 1

   * - item
     - weywot_ftc
     - weywot_ftc_rf
   * - synthesized cells
     - 53,969
     - 29,272
   * - placed cells
     - 69,194
     - 33,413
   * - flip-flops
     - 23,022
     - 6,635
   * - standard-cell area (um2)
     - 13,336.3
     - 5,100.2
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
     - 58.8
     - 55.8
   * - power at the workload (mW)
     - 50.79
     - 49.67
   * - macro (mW)
     - 28.71
     - 38.48
   * - sequential (mW)
     - 12.55
     - 6.91
   * - clock (mW)
     - 4.30
     - 2.27
   * - combinational (mW)
     - 5.23
     - 2.01
   * - leakage (mW)
     - 1.27
     - 1.43
   * - wire length (um)
     - 487,469
     - 198,713
   * - hold cells
     - 8,260, 649.5 um2, 4.88%
     - 1,313, 105.4 um2, 2.08%
   * - link_clk sinks, insertion and skew at SS (ps)
     - 20,523, 251.2, 43.1
     - 4,140, 189.8, 53.1
   * - pix_clk sinks, insertion and skew at SS (ps)
     - 1,843, 176.6, 31.4
     - 1,843, 181.6, 24.8
   * - cfg_clk sinks, insertion and skew at SS (ps)
     - 674, 140.0, 3.6
     - 674, 140.4, 7.4
   * - scan_clk sinks, insertion and skew at SS (ps)
     - 23,040, 342.0, 112.6
     - 6,657, 261.9, 56.4
   * - setup / hold func SS (ps)
     - +6.6 / +23.8
     - +65.6 / +31.3
   * - setup / hold func TT (ps)
     - +74.8 / +16.9
     - +132.6 / +19.2
   * - setup / hold func FF (ps)
     - +109.6 / +6.6
     - +169.1 / +9.5
   * - setup / hold shift SS (ps)
     - +5806.2 / +23.8
     - +6042.6 / +30.2
   * - setup / hold shift TT (ps)
     - +6258.3 / +16.9
     - +6423.6 / +16.6
   * - setup / hold shift FF (ps)
     - +6505.8 / +6.6
     - +6633.3 / +8.9
   * - setup / hold capture SS (ps)
     - +5806.2 / +23.8
     - +6042.6 / +30.2
   * - setup / hold capture TT (ps)
     - +6258.3 / +16.9
     - +6423.6 / +16.6
   * - setup / hold capture FF (ps)
     - +6505.8 / +6.6
     - +6633.3 / +8.9
   * - IR drop (%)
     - 0.94
     - 1.25
