Trial synthesis
===============

The first synthesis of the whole RTL, with 85 framing candidates, came to
78,252 cells, where the plan estimated about 32,000. The count is from the
flow's own synthesis (``make flow-synth``, the ORFS Yosys run with the project
script, leaf clock gating and ``ABC_AREA = 1``), read from ``synth_stat.txt``.

.. list-table:: First synthesis, 85 candidates, cells per unit
   :header-rows: 1

   * - Unit
     - Cells
   * - ``cep_line_slice`` (8)
     - 3,501 each
   * - ``cep_jb_channel`` (8)
     - 2,379 each
   * - ``cep_control``
     - 18,666
   * - ``cep_egress``
     - 10,386
   * - ``cep_ingress``
     - 539
   * - ``cep_serializer`` (8)
     - 195 each
   * - total
     - 78,252

Three units were far over their share, and each was rebuilt before the
candidate count was set:

- The egress writer assembled two whole words and two control-field sets per
  channel. It now writes byte pairs under the SRAM's bit mask and keeps the
  channel, mode and length in the unused bits of the control word, so the
  completion queue holds slot numbers only.
- The jitter-buffer channel had a two-entry write queue and its own 64-bit
  data register. Writes now go first at the SRAM port, and the data pins are
  driven from the slot-bus register.
- The 80 counters had one 32-bit incrementer each. Each counter now keeps only
  a few low bits of its own and takes its high bits from one shared
  incrementer, which a sweep visits in turn.

Then the candidate count was tried at both ends of its range, with both ABC
scripts of the flow. Counts below are from runs ``trial85``, ``trial43``
(``ABC_AREA = 1``) and ``trial85d``, ``trial43d`` (``ABC_AREA = 0``), all on
the same RTL.

.. list-table:: Cells after the rebuilds
   :header-rows: 1

   * - Unit
     - 85, area script
     - 43, area script
     - 85, speed script
     - 43, speed script
   * - ``cep_line_slice`` (sum of 8)
     - 28,058
     - 21,599
     - 19,336
     - 17,515
   * - ``cep_jb_channel`` (sum of 8)
     - 13,724
     - 13,718
     - 16,343
     - 16,197
   * - ``cep_control``
     - 12,189
     - 12,231
     - 10,826
     - 10,676
   * - ``cep_egress``
     - 4,003
     - 3,971
     - 3,641
     - 3,638
   * - ``cep_ingress``
     - 539
     - 539
     - 527
     - 527
   * - ``cep_serializer`` (sum of 8)
     - 1,487
     - 1,487
     - 1,062
     - 1,062
   * - total
     - 60,017
     - 53,562
     - 51,752
     - 49,632

Going from 85 to 43 candidates saves 2,100 cells with the speed script and
6,500 with the area script, 4 to 11% of the block, and doubles the average
reframe time. The rest of the block is larger than the plan's estimate allowed
for. The 80 counters alone hold 2,560 flops.

We set ``FRAMER_CANDIDATES = 43``, the count nearest to 32,000 in the accepted
range. No setting of this parameter brings the block near the estimate. The
sign-off size limit (1.5 times the locked 64,000 cells) is met with margin.
