Sign-off's rtl check
====================

The rtl check compares the final netlist with the RTL register by register, from matching
arbitrary start states. On every layout up to layout-4 it failed (1,766 of 11,436 registers),
while the equivalence checker proved the same netlists equal to the RTL from reset. The runs
below used the check alone (``--only rtl``) on a placed DEF, which holds the same netlist as the
final layout apart from buffers, in about 7 to 16 minutes each.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - rtlprobe-1
     - 5e4fc61, arrays declared [1:N]
     - FAIL: 1,502 of 10,044 registers, 44 macro inputs
   * - rtlprobe-2
     - 4584592, arrays declared [N]
     - FAIL: 1,524 of 10,066 registers, 48 macro inputs, output ``ring_out_frame``
   * - rtlprobe-3
     - b310369, internal arrays declared [N-1:0]
     - PASS, 7 of 7 items; 670 of 33,432 points rest on 20,000 random cycles (multiplier bits)

rtlprobe-1's points list named N - 1 of the N registers of each array declared ``[1:N]`` as
differing, and ``u_sched.stage_valid[0]`` as a register of the RTL alone:

::

   differs registers u_cal.stage_valid[1] ... u_cal.stage_valid[7]
   differs registers u_ring_node.pipe_frame[1] ... u_ring_node.pipe_frame[11]
   only in the RTL: u_sched.stage_valid[0]

So the pairing was off, and the arrays were declared zero-based. rtlprobe-2 then showed all 12
of ``pipe_frame`` differing and the ring's frame output with them. Reading the RTL as the check
does (its read script is kept beside its points list) showed the cause:

::

   if (!ring_rst_n) pipe_frame[11] <= 1'h0;
   else pipe_frame[11] <= ring_in_frame;

The check's reader packs an unpacked array declared ascending, ``[N]`` or ``[1:N]``, into one
vector with element 0 at the top, so element i of ``pipe_frame [12]`` is named
``pipe_frame[11 - i]``, while synthesis names it ``pipe_frame[i]``. A three-line module with one
shift register in each of ``[N]``, ``[N-1:0]`` and ``[1:N]``, read with the same options, gave
``a[3] <= d``, ``b[0] <= d`` and ``c[3] <= d``: only the descending declaration keeps the index.
Registers whose names agree are paired by name, so the reversed ones were paired with the wrong
partner, and everything they feed (the calibration sum, the result chains, the store's address)
differed with them. The internal arrays of kse_cal, kse_sched, kse_ring_node and kse_out are now
declared ``[N-1:0]``, and rtlprobe-3 passes. Arrays in other units were left as they were, since
the check pairs them by their function.

Nothing is listed under ``[[retimed]]``, and the two rows of the check were taken out of
signoff/pending. The whole sign-off run on the final layout repeats the check.
