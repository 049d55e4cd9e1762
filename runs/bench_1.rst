First testbench runs on the RTL
===============================

The twelve runs of the top-level testbench were first run on the complete
RTL in Verilator, as the sign-off command builds them. Eleven passed, and the
workload printed ``FIGURE pixels_per_cycle 2.000``. The 6 Gbps run failed::

    BENCH FAIL at 12321.333 ns: only 0 of 3 lines checked after 12000 ns
    BENCH FAIL at 34453.333 ns: UNCORRECTABLE rose by 90

The run injects control headers with unknown payloads in the middle of data.
The lane front end held its descrambler on every control character, while
the sender had advanced its own over what was a data character with a
damaged header. The rest of that lane's super block then descrambled with
the wrong key and every block was uncorrectable. The lane now steps its
descrambler past a control character with an unknown payload and passes it
as data zero, which the corrector repairs, and the specification says so.
With that change all twelve runs pass under the sign-off command::

    PASS  bench        18 of 18 items passed, 233 s
    figures: bench_pixels_per_cycle=2

Mutants
-------

The first mutant run caught 25 of 30 mutants over all modules (83.3%, two
more proved equivalent) and passed the control mutants. The survivors were:

.. list-table::
   :header-rows: 1

   * - place
     - change
   * - pix_timing, wait_skip
     - sign bit of the distance stuck at 0
   * - pix_status
     - UNDERRUN's change flag inverted
   * - reset_sync of link
     - raw reset inverted at the scan bypass
   * - frl_parser, header_ok
     - header error ignored
   * - frl_parser, island_char
     - island type constant changed

The workload now clears IRQ_STATUS once its counters are read and requires
afterwards that only CORRECTED's bit is set. A second mutant run with that
check still caught 25 of 30: the inverted UNDERRUN flag survived it too, and
the reason was not found in this session. The scan bypass mutant shows only
in scan mode, which no bench run enters. All five survivors stay listed in
the pending file.

Coverage
--------

With the bench passing, the coverage check reached 98.6% of the RTL's lines
and 97.6% of its branches (90% needed for both), and joined the CI run.
