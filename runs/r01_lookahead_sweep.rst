r01: cell count against LOOKAHEAD_ENTRIES
=========================================

We synthesized the RTL of commit f47afdf at 850 MHz on the slow LVT cells for each accepted value of
``LOOKAHEAD_ENTRIES`` and ran the twelve testbench runs in the simulator with the same value, to
choose the setting that comes nearest the planned 48,000 instances without losing function.

.. list-table::
   :header-rows: 1

   * - LOOKAHEAD_ENTRIES
     - cells
     - registers
     - area (um2)
     - one grant per cycle
   * - 2
     - 56,418
     - 8,694
     - 9,797
     - missed in workload, core_reset, r4_rates, r6_r9_withdraw and config
   * - 3
     - 59,132
     - 8,870
     - 10,118
     - missed in workload, r4_rates, r6_r9_withdraw and config
   * - 4
     - 59,800
     - 9,046
     - 10,173
     - held in all twelve runs
   * - 5
     - 62,982
     - 9,222
     - 10,566
     - not simulated
   * - 6
     - 65,808
     - 9,398
     - 10,948
     - not simulated

The misses at 2 and 3 are single cycles without a command while the top class held that many VOQs
able to send, for example ``ERROR cycle 1243: no command while the top class held 2 VOQs able to send``
in the workload run at 2. A visit needs two places in flight, so two entries leave no room for a late
leaf word.

The first synthesis of the RTL, before the engines had four word slots each, gave 52,475 cells at 4
(8,465 flops, 35,717 logic cells, 8,008 inverters, 128 clock gates, nine macros) and 48,761 at 2. The
RTL changes after it, mainly the word slots, brought one grant per cycle on sparse leaf words and
added about 580 registers and 7,300 cells.

We kept 4, the smallest value that holds the rate, and corrected the planned size to about 60,000
instances in the specification. The synthesis ceiling of the limits is 96,000 cells.

Not checked: values 5 and 6 in the simulator, and the timing of values other than 4.
