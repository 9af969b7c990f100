r05 and r06: first full sign-off
================================

Run r05 took the RTL of commit 9cf3172 from synthesis to GDS and started the sign-off command on the
routed block. Every check that reads the final netlist stopped at once::

    ERROR structure  yosys exited with 1: final.v:387497: ERROR: Cannot add cell `\scan_en_leaf_0'
                     because a signal with the same name was already created

The scan stitching named each scan_en tree buffer after its output net. We stopped r05, gave the
buffers names of their own (commit 529b860) and rebuilt the layout as r06, which is otherwise the same
layout: the flow repeats exactly at a fixed thread count, and slack, hold and utilization came out
equal.

The r06 sign-off (configuration of commit 54252d2) passed the layout and timing groups:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
   * - setup slack, func SS / shift SS
     - +43.6 ps / +169.1 ps
   * - hold slack, FF (both modes)
     - +9.9 ps
   * - clock latency, skew, port skew, clock slew
     - 232 ps, 20.6 ps, 9.4 ps, 30 ps
   * - router violations, DRC, LVS
     - 0, 0 (26,246 markers in 13 rules that stock blocks break), pass
   * - placed cells, utilisation
     - 71,326, 63.4%
   * - power in the workload run
     - 69.7 mW (macros 55.9 mW, estimate)
   * - static IR drop
     - 1.57% (10.96 mV)

It failed in four places:

- structure: twelve unread inputs, the ignored bits of credit grants (15:11) and head returns (31:25).
  We listed them under allow with that reason (commit a7ca81e).
- crossings: the credit FIFO's pointers, its reset handshake and its words had no crossing entry. We
  listed the pointers and the handshake as synchronizers and the words as qualified data (a7ca81e).
- bench, coverage, gatesim and mutants: the sharpened testbench of commit 6ffa1cf failed its
  r6_r9_withdraw run on this RTL, on the RTL netlist and on the routed netlist alike::

      ERROR cycle 5084: no command while the top class held 4 VOQs able to send

  An engine could hold one leaf word in two of its four slots while a newly notified word waited for a
  slot. The RTL fix (commit 8b5e4cf) is taken through the flow in run r07.
- record: no row yet in runs/signoff.csv.

Not judged in r06: the mutant draw, which needs every run to pass first.
