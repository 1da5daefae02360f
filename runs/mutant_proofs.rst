Mutant proofs
=============

The mutant check of the release runs left five survivors: 9, 13, 14 and 29 in the draw over
all modules, and ``last_planned`` without reset in control logic (104 in full-5's table, 105 in
release-1's). Release 1.2's run left one more in its control draw, 111, ``stage_pair_check``
without reset in ``kse_sched``, which ECO 1's patches do not touch; in 1.1's run the command's
own analysis had set the same mutant aside. Each now has a proof that can be rerun with
``make mutant-proofs`` (formal.mk), though that of 14 rests on an input bound and that of 111 on
a least length of the reset, which nothing checks. The mutant is never committed. ``tests/formal/mutate.py``
applies the change of the survivor's row to a copy of the RTL file under
``build/formal/mutants``, with the module renamed, and stops if the line it edits is not found
exactly once. A miter places that copy beside the module from ``rtl/``, drives both
with the same free inputs and asserts that their outputs agree. SymbiYosys proves it by
k-induction (smtbmc with Yices) from a start of zeros, with the reset asserted in the first
cycle. The RTL is read without its own assertions, as the mutant check reads it.

Where the induction needed more than output equality, lemmas are asserted in the same run, so
each of them is proved along with the goal: the two copies hold the same registers, and
invariants of the original such as the beat count of the input port. Assumptions on the module's
inputs are named below, with what checks them.

Every proof has a control, a change that is not equivalent, run by the same script with only
the mutant file swapped and the lemmas taken out. The control of 29 also runs on ABC's BMC with
a steady input stream, since its difference lies 105 cycles from reset. A control passes only when sby reports a trace
from reset on which the outputs differ. The target prints one line per proof and per control
and exits 1 if any proof is undecided or fails or any control holds. It was seen to do so once,
with the mutant of 13 replaced by its control:

::

   FAIL proof 13, kse_axis_in equals its mutant (axis_in.sby proof: FAIL, 1.8 s)
   14 passed, 1 failed

and once more, with 17 jobs, with the mutant of 111 replaced by its control:

::

   FAIL proof 111, kse_sched equals its mutant (sched.sby proof: FAIL, 2.4 s)
   16 passed, 1 failed

The runner hands sby a copy of each .sby file that names the mutants of its own build folder, so
``make mutant-proofs BUILD=...`` proves the mutants it has just written.

Results
-------

.. list-table::
   :header-rows: 1

   * - survivor
     - proved
     - assumptions, and what checks them
     - control that failed
   * - 9, ``kse_fp_add``, significand of a zero larger operand 0x080000
     - Outputs equal at 3 and 4 stages (``fp_add.sby``).
     - None.
     - The same constant on the smaller operand: the sums differ in step 3 (3 stages) and
       step 4 (4 stages).
   * - 13, ``kse_axis_in``, ``main_valid`` dropped from the end of ``DRAIN``
     - Outputs equal (``axis_in.sby``), with 15 lemmas on the beat bookkeeping. In a line the
       port count equals the beats taken plus those held, and once the last beat was taken it is
       the newest entry, so ``pop_done`` finds both entries empty.
     - ``line_grant`` only while the port is in ``REQUEST``. Proved in the top
       (``line_rules.sby``), and the port's RTL asserts it too.
     - ``line_end`` dropped from the same condition: ``line_req`` rises early, in step 8.
   * - 29, ``kse_out``, bit 0 of ``pending_next`` set on every load
     - ``kse_sched`` and ``kse_out`` wired as in the top, once with the mutant, agree at every
       output of the pair (``out.sby``). Only ``chain_empty_next``, which runs between the two,
       is left out. The lemmas say that both copies hold the same registers, that the scheduler
       never has a rounding item right behind the second rounding item of a pair, and so that
       the bit of ``chain_empty_next`` that the scheduler reads always agrees.
     - None. That ``chain_empty_next`` goes nowhere else is taken from the top's wiring.
     - Bit 1 set instead: the mutant's scheduler stalls 105 cycles from reset.
   * - 14, ``kse_lane_round``, bit 37 stuck at 1 in ``fits``
     - Result equal for every shift, for accumulator values of magnitude below 1.5 x 2^36
       (``lane_round.sby``).
     - The bound of the Synthesis schedule section of the specification: 48 products, each
       part below 2^31. Nothing checks it.
     - Bit 36 instead: the results differ within the bound.
   * - 104 (control draw), ``kse_seq``, ``last_planned`` without reset
     - Outputs equal from any start value of ``last_planned`` (``seq.sby``), with the two copies'
       registers equal and ``last_planned`` equal while a line loads.
     - ``line_end`` only while ``loading``. Proved in the top (``line_rules.sby``), and the
       sequencer's RTL asserts it too.
     - ``loading`` without reset: ``status[0]`` differs in step 1.
   * - 111 (control draw, release 1.2), ``kse_sched``, ``stage_pair_check`` without reset
     - Outputs equal from any start value of ``stage_pair_check`` (``sched.sby``), with the two
       copies' other registers equal, no stall right after a reset, the first n stages equal
       after n edges of a reset, and every stage equal from the second cycle after it. The bits
       are read with no valid bit beside them, in the stall of the next cycle (stage 4's, or
       stage 5's during a stall). While the reset is asserted, ``stall`` reads 0 and nothing
       issues, so each edge shifts a zero into stage 1; after four edges stages 1 to 4 hold
       zeros, and stage 5 takes stage 4's zero in the first cycle after the reset, which does
       not stall.
     - Every reset, the first one too, lasts four clock edges at the least. Nothing checks it.
       The top's synchronizer adds two edges to those at which ``rst_n`` is low (in functional
       mode), so the pin must be low at two rising edges of ``clk``; the interface allows any
       reset, and the benches hold the pin low for three edges or more.
     - The same register held through the reset, as if its line were only taken out of the
       reset branch: ``stall`` differs in step 5.

The two rules of the line hand-over are proved in ``kse`` itself, with every block other than
the input port, the sequencer and the reset synchronizer cut out and its outputs left free. Their
controls fail too: ``line_req`` inverted breaks the grant rule in step 2, and ``beat_final`` on
every beat but 511 breaks the line-end rule in step 8. Because the port and the sequencer with
the mutant behave as the originals for as long as the rule holds, a rule proved on the original
top also holds with the mutant in place.

Without their lemmas, the inductions of 13, 29 and 111 are undecided. Without its assumption, 104
fails in step 1, and 14 fails without the bound. 111 fails after a reset of one, two or three
edges, in steps 2, 3 and 4: the mutant stalls one cycle after the reset, on a start value that
has reached stage 4, when ``next_ready_next`` is low, as the aligner's is after a reset. The
task ``short_reset`` of ``sched.sby``, run by hand, shows it for two edges, the least that the
synchronizer gives. So the assumptions are needed, and the lemmas carry the proofs.

Modelling
---------

``kse_out`` runs on a clock gate, which the proof holds open. A lemma on the previous cycle
shows that a cycle in which the real gate would stop changes no register, so the open gate gives
the same trace. We take the lost reset of 104 to leave a plain flip-flop on the clock, so the
copy moves ``last_planned`` to a block without reset, and its start value is left free. 111 is
modelled the same way, which is also what the sign-off command's mutant does: it ties the
flip-flop's reset pin to its inactive level, so ``stage_pair_check`` keeps shifting while the
reset is asserted. Its control, which holds the register through the reset instead, shows that
the proof depends on that. The
schedulers in the proof of 29 take their other inputs free, and so do the port and the sequencer
from the cut blocks in the rule proofs, which covers every behaviour of the real blocks.

Times
-----

The whole target took 32 s at four threads (two sby jobs at a time). The longest jobs were
the control of 29 (18 s), which needs 105 cycles for the first rounding item to reach stage 8
and the stall, and the proof of 13 (11 s). Every other job took between 1 and 7 s. With 111's
proof (2.7 s) and control (2.2 s) added, the target took 33 s, again two jobs at a time, with
the control of 29 at 16 s and the proof of 13 at 12 s.

Open points
-----------

- The bound behind 14 is not checked. A proof would need the scheduler's replace and rounding
  items together with the lane's accumulator, and was not tried.
- For 29, that ``chain_empty_next`` runs only from ``kse_out`` to ``kse_sched`` rests on reading
  the top.
- The reset length behind 111 is not checked. A pulse on ``rst_n`` that spans no rising edge of
  ``clk`` gives the scheduler two edges of reset, after which the mutant's scheduler can stall
  where the original does not. Whether that shows at the ports of ``kse`` was not tried.
