Release notes
=============

The repository as handed over carries no tags, so each release is named by its commit:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout
   * - 1.3
     - b97650e
     - grade-6, the 125 MHz grade in 1.2's slot (full-9)
   * - 1.2
     - 2a58123
     - eco1-4, ECO 1 on layout-16 (full-8, release-4)
   * - 1.1
     - 9550f67
     - layout-16 (full-6, release-2)
   * - 1.0.1
     - 29b23a9
     - layout-7, with corrected hand-off parasitics
   * - 1.0
     - c6d5a23
     - layout-7 (full-5, release-1)

Each commit builds its own release with ``make signoff`` from a clean checkout.

Release 1.3
-----------

Release 1.3 is the 125 MHz grade: release 1.2's RTL and function with ``clk`` at 8.0 ns, laid out
anew in 1.2's slot (specification, 125 MHz grade). It is commit b97650e, and it is signed off.
full-9, ``make signoff SIGNOFF_RELEASE=kse125`` at 12 threads from a clean checkout of 17d6f3c,
signed off all three configurations from that one checkout and ran the grade's ``--release``
check after its recorded sign-off (runs/signoff_full.rst)::

   SIGNOFF PASS kse125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kse125: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS kse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 28 passed, 0 failed

The commits from 17d6f3c to b97650e change the hand-off targets (the Liberty read-back's period
and the standalone SDCs' check), the grade's rows of runs/signoff.csv that full-9 wrote, the text
of signoff/pending and the documents; none of them is an input of the layouts or of the sign-off
figures. The grade's hand-off views are handoff-5 (runs/kse125.rst).

The grade's layout is grade-5's flow: synthesis at high effort (108,842 cells), placement density
0.58 and routability-driven placement, 60% of Metal2 kept from global routing, the SRAM clocks
trimmed into a window derived per group, the port buffers restored after each repair, and the
antenna diodes kept in the final netlist. Against 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - core clock
     - 8.928 ns
     - 8.0 ns
   * - setup, slow, func and shift (ns)
     - +0.755, +6.315
     - +0.490, +6.217
   * - hold, fast (ns)
     - +0.092
     - +0.106
   * - power at the workload
     - 93.9 mW
     - 104.7 mW
   * - IR drop, worse rail
     - 0.078%
     - 0.064%
   * - utilization at sign-off
     - 61.5%
     - 61.5%
   * - global-routing overflow
     - 0
     - 1 gcell edge, one track over (signoff/pending)

Open for 1.3:

- Global routing leaves one gcell edge one track over, on Metal3 in solver logic west of the
  weight macros; detailed routing ends without a violation. Two trials with other layer reserves
  left more (runs/kse125.rst).
- The grade's recorded sign-off in full-9 ran before the specification's lock was present beside
  the clean checkout, so its lock check had nothing to compare; the release run compared it and
  passed.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, the event interrupt, done as a functional ECO on 1.1's
routed layout (runs/eco1.rst). ``EVENT`` (0x0C) records a completed solve and the taking of a set,
``EVENT_MASK`` (0x0D, reset 0x3) masks them, and ``irq`` is the OR of the unmasked errors and
events, so with the events masked the block behaves as 1.1 (KSE interface document, Events and the
interrupt). The frozen files, rtl/, tb/, model/, tests/, constraints/ and flow/, are byte for byte
those of 1.1, and make still rebuilds 1.1's layout-16 with its DEF unchanged:

- eco/eco1/ holds the RTL and bench patches, which make applies to a copy of the checkout in
  build/eco1/src; the ECO's bench, sky130 reference, equivalence and own checks run on that copy.
- ``make eco1`` synthesizes the patched RTL with 1.1's script, finds the functional patch by
  simulating both netlists, copies 53 gates and 6 registers into 1.1's final database, sweeps the
  20 gates that they replace, adds a leaf buffer of the core clock and a fanout buffer, places
  only the new cells and routes only the 207 nets that the patch touched or crossed, with every
  other net held. No cell of 1.1 moved, and no clock net but the new leaf's parent was routed
  again.
- signoff/kse_eco1.toml signs the ECO off with the locked limits, the goals of ECO 1 and a
  ``[frozen]`` table against 1.1's final layout.
- The hand-off netlist ``kse.v`` keeps the antenna diodes, so timing with it gives sign-off's slacks
  at the SRAM pins too; the manifest names the commit and the patches.
- The specification no longer holds the unchecked rule that every SRAM output is captured within
  50 um of its pins; it states where the capture registers lie (probe capture-1), and sign-off
  times those paths at both corners.

Verdict
~~~~~~~

full-8 is ``make signoff`` at 12 threads from a clean checkout of 2a58123, in a fresh build folder,
in 150 minutes. It rebuilt 1.1's layout-16 and ECO 1's eco1-4 with their DEFs unchanged (sha256
4c845126... and 041fa83f...), ran the two sign-offs one after the other, each with ``--record``,
and ran the project's own checks of each layout::

   SIGNOFF PASS kse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 18 passed, 0 failed

Both records left runs/signoff.csv unchanged, so the figures committed at cab94d5 stand. The ECO
gives +0.755 ns setup (func, slow), +6.315 ns (shift), +0.092 ns hold at the fast corner in both
modes, 93.9 mW, 61 cells added, 20 removed, 0 moved and 0 resized, and 216 nets rerouted.
release-4, ``signoff run signoff/kse_eco1.toml --release`` in the same checkout (52 minutes),
ended ``SIGNOFF PASS kse_eco1: 31 passed; not applicable: rebuilt, levels, faults``, the record
check passing (runs/signoff_full.rst). Commit 2a58123 differs from the first cut of 1.2 (cab94d5, eco1-signoff-3
and release-3, whose full-7 did not pass as one call) only in the patch's hunks for the two unit
benches, the CI step that runs them and the documents.

The kit's extra DRC rules (drc-extra-3) and its strict antenna deck (antenna-2) ran on the ECO's
GDS (runs/decks_extra.rst): no marker outside the kit's SRAM cells, 0 in the maximal rule set and
0 in every antenna category.

Open at 1.2:

- The control mutant 111 of the ECO's run (``u_sched.stage_pair_check`` without reset) counts as
  a survivor, where 1.1's run of the same draw set it aside: the command's analysis of it ended
  without an answer in the ECO's run. The control bar holds (18 of 20 against 14).
- The assertion on ``frame_set`` suggested by review row E10 is not added, since kse_seq is frozen.
- The SRAM clock offset keeps 3 ps from its fast bound (0.503 ns), as in 1.1.
- Still open from 1.1 and 1.0.1: the reset trees' 25 buffers in series, the 669 compare points of
  the rtl check on random cycles, the assumptions behind the proofs of mutants 14 and 29, and the
  input-timing table measured on the RTL.
- The locked ``cells = 220000`` misstates the planned 110,000 cells, in both limits files.

Release 1.1
-----------

Release 1.1 closes timing at the sign-off view with margin, on the RTL (b310369), die and
floorplan outline of 1.0. What changed is the flow and the placement of logic round the store
column (runs/layout_8.rst):

- Every timing-driven stage times the slow corner at max RC and the fast one at min RC, as
  sign-off does, and the closing repairs time on OpenROAD's extraction of each corner, the one
  sign-off uses. They repair to +0.3 ns of setup and +0.07 ns of hold, in each mode. The flow's
  final slacks agree with sign-off's within 3 ps in both modes and corners.
- Soft blockages keep the solver and calibration logic out of the store column's gaps, and a
  strip east of the column and a halo south and west of it carry the store's nets round it.
  Placement density is 0.64, and global routing runs every round of its negotiation with no
  timing repair on global routes. Detailed routing starts with no overflow, and the route check
  fails on any overflow unless signoff/pending lists it.
- The resets are distributed by trees of up to eight loads a buffer, built before timing-driven
  placement.
- The SRAM clock offset is trimmed on the extraction at max RC, with finer steps.
- The hand-off SDCs stand alone: the port delays are numbers of the final layout, one file per
  mode and corner, and plain OpenSTA gives sign-off's slacks with them (runs/handoff_sdc.rst).
- The release targets stand as goals in signoff/kse.toml, and sign-off judges them.

Verdict
~~~~~~~

full-6, ``make signoff`` at 8 threads from a clean checkout of 063205c (73 minutes), ended
``SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and all
nine of its steps passed: route (with no overflow), floorplan and scan rules, clocks at both
corners, equivalence, scan flush, the four-state reset check, the sky130 trace in all 12 bench
runs and the rsqrt check. It renewed runs/signoff.csv, committed as 9550f67. release-2,
``signoff run signoff/kse.toml --release`` in the same checkout at 9550f67 (60 minutes), ended
``SIGNOFF PASS kse: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with the release
bars, the record check passing against runs/signoff.csv. ``make handoff`` (handoff-4) built the
views in the same checkout; its manifest names 9550f67, and the standalone SDCs gave sign-off's
worst slacks within 1 ps in both modes and corners.

Against 1.0.1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (full-5)
     - 1.1 (full-6)
     - goal of 1.1
   * - setup, func, slow corner
     - +0.084 ns
     - +0.753 ns
     - at least +0.25 ns
   * - setup, shift, slow corner
     - +5.183 ns
     - +6.319 ns
     - at least +0.25 ns
   * - hold, func, fast corner
     - +0.086 ns
     - +0.092 ns
     - at least +0.05 ns
   * - hold, shift, fast corner
     - +0.078 ns
     - +0.092 ns
     - at least +0.05 ns
   * - flow's own final setup (func, slow)
     - +0.291 ns (nominal RC)
     - +0.752 ns (max RC)
     -
   * - global routing overflow
     - 253 tracks on 226 edges
     - 0
     - 0
   * - utilization (sign-off)
     - 61.57%
     - 61.53%
     - 61 to 63%
   * - die
     - 2882.4 x 2075.2 um
     - the same
     - the same
   * - power at the workload
     - 94.17 mW
     - 93.92 mW
     - at most 96.05 mW
   * - static IR drop, VDD and VSS
     - 0.070%, 0.067%
     - 0.078%, 0.069%
     - at most 3%
   * - clock skew, insertion
     - 0.253 ns, 2.44 ns
     - 0.173 ns, 2.41 ns
     -
   * - worst recovery slack (core reset)
     - +3.06 ns
     - +3.82 ns
     -
   * - line cycles, coverage, mutants
     - 12,288; 99.4% and 97.8%; 26 of 30, 19 of 20
     - the same
     - as 1.0
   * - DRC, LVS, antennas
     - 0 markers, clean, pass
     - 0 markers, clean, pass
     - as 1.0

What stays open at 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The specification captures every SRAM output in a register within 50 um of the macro's pins.
  No script checks it, and it held in neither 1.0 nor 1.1: the line window's capture registers
  lie up to 1,266 um from their pins, and with the store's channels blocked all 256 of the
  store's lie outside the column, up to 1,041 um away (probe capture-1 in runs/layout_8.rst).
  Sign-off times those paths with the SRAM clock offset, and they meet it.
- The reset trees keep their three levels, but repair still strings repeaters and size-1
  rebuffers on their long nets: the worst recovery path passes 25 buffers in series against 20
  in 1.0, though 0.86 ns sooner. A tree with groups of six and larger cells (run T1) brought
  overflow back and was stopped.
- The SRAM clock offset keeps only +0.003 ns from its bounds at max RC (0.503 ns fast against
  at least 0.5). At max RC the window leaves each group about 0.02 ns at best.
- The rtl check proves 32,763 of 33,432 compare points and rests the other 669 on 20,000 random
  cycles; the equivalence checker proves the whole netlist from reset.
- The proof of mutant 14 rests on the specification's accumulator bound, which nothing checks,
  and that of 29 on reading the top's wiring.
- The workload's input-timing table was measured on the RTL, not predicted by the model.
- The locked limits state 220,000 cells, twice the planned 110,000, so sign-off's size bar is
  330,000 where the plan's would be 165,000.

Release 1.0.1
-------------

Release 1.0.1 is the layout of 1.0 with corrected hand-off parasitics and the records that
complete the release. The RTL, constraints, flow and layout are those of 1.0 (the same final
DEF), and every file that the sign-off command read in release-1 is unchanged but the GDS's
date stamp.

- release-1, ``signoff run signoff/kse.toml --release`` on a clean checkout of the tag v1.0,
  ended ``SIGNOFF PASS kse: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
  the same figures as full-5 (runs/signoff_full.rst). The record check passed against
  runs/signoff.csv.
- The hand-off SPEF is now extracted in OpenROAD, as sign-off does. The router's own extractor
  read 2.3% more wire capacitance, which put the slow view's minimum period for ``clk`` at
  9.170 ns. It is now 8.849 ns, and the hand-off files time at +0.084 ns of setup in OpenSTA,
  as at sign-off (runs/handoff_extraction.rst).
- The five mutant survivors have proofs in ``make mutant-proofs``, each with a failing control
  (runs/mutant_proofs.rst). That of 14 holds only within the accumulator bound of the
  specification, which nothing checks.
- Every part of the kit's full DRC deck with the extra rules has finished with no marker on the
  block's own shapes, the maximal rule set included (4 h 39 min). The offgrid table marks 9,216
  Metal1 pin edges inside the kit's SRAM cells, which sign-off takes as black boxes
  (runs/decks_extra.rst). Density was left out, since fill is the chip's.
- CI builds the GDS and the hand-off views and runs the mutant proofs (ci-5).

What stays open at 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The proof of mutant 14 rests on the specification's accumulator bound, which nothing checks.
  That of 29 takes from the top's wiring that ``chain_empty_next`` runs only between the
  scheduler and the output.
- The setup margin at the slow corner is small (+0.084 ns). The flow's closing stages time with
  the router's extraction at nominal capacitance and read +0.291 ns, so its repairs do not see
  the path as sign-off does.
- The rtl check proves 32,763 of 33,432 compare points and rests the other 669 (lane product
  bits) on 20,000 random cycles. The equivalence checker proves the whole netlist from reset.
- Synthesis counts 111,516 cells against the planned 110,000 (1.4% over). The locked limits
  state 220,000 cells, twice the plan, so sign-off's size bar is 330,000 where the plan's would
  be 165,000.

Release 1.0
-----------

Release 1.0 hands the KSE block to chip integration as layout-7: RTL b310369 at 8 lanes, the
floorplan of 2882.4 x 2075.2 um (5.982 mm2) and the hand-off views that ``make handoff`` builds
from it (doc/integration.rst). The release run full-5 is ``make signoff`` from a clean checkout
of commit 77d23ad, at 8 threads.

Verdict
~~~~~~~

``SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The
make call's first step had stopped on a folder that an earlier, stopped run left behind, and the
sign-off command was run again by hand in the same checkout with the same command line. The
project's own checks in that make call all passed: route, floorplan and scan rules, clocks at
both corners, equivalence, scan flush, the four-state reset check, the sky130 reference trace in
all 12 bench runs and the rsqrt check. ``make handoff`` built the views from the same checkout.

Figures of full-5
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, functional
     - +0.084 ns
   * - hold slack, fast corner
     - +0.078 ns (shift), +0.086 ns (functional)
   * - line cycles (workload)
     - 12,288, one missing line every 8 x 32 x 48 cycles
   * - synthesized cells
     - 111,516 (10,251 registers)
   * - die
     - 2882.4 x 2075.2 um, 5.982 mm2, 62.3% utilization
   * - power at the workload
     - 94.2 mW
   * - static IR drop
     - 0.070% on VDD, 0.067% on VSS
   * - clock skew
     - 0.253 ns
   * - DRC, LVS
     - 0 markers (without the kit's extra rules), clean
   * - coverage
     - 99.4% of lines, 97.8% of branches
   * - mutants
     - 26 of 30, and 19 of 20 in control logic

What stayed open at 1.0
~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off command's ``--release`` run has not been made; it is the next step.
- Four mutants of the 30 drawn survive (26 caught, the bar); runs/mutants.rst argues each, and
  three of those arguments are not proofs.
- The hand-off extraction reads 2.3% more wire capacitance than sign-off's, so the timing views
  are pessimistic by about 0.33 ns on the worst path (doc/integration.rst, Open points).
- The kit's strict antenna deck found no marker on layout-7, but its full deck with the extra
  rules has not finished a run (one table was stopped by mistake, and others were still running
  at the release), so the extra rules are unchecked (runs/decks_extra.rst). Sign-off's own drc
  runs without them.
- The setup margin at the slow corner is small (+0.084 ns), and the flow's own extraction reads
  it as +0.291 ns, so the closing repairs do not see the path as sign-off does.
- Synthesis counts 111,516 cells against the planned 110,000 (1.4% over); the locked limits
  state 220,000 cells, twice the plan, so sign-off's size bar is 330,000 where the plan's would
  be 165,000.
