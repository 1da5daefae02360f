Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a concrete failing
case, and the fix went into the specification. A second round of cases
(S1 to S6) was found later by reading the plan and the requirements, and was
settled the same way. The last column names the bench run (``+test=NAME`` of
tb/kse_tb.sv), the model test or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - First frame after reset, even lines in order and the ACS block in mid-frame: four lines fill the window, no missing line can run without weights, the input stalls for good and the ACS lines never arrive.
     - high
     - With no valid set and no solve queued or running, only the newest line and lines that can still join a triple are kept; passed-over missing lines are counted and ``no_weights`` is set. With no valid set and a solve queued or running, new lines wait for the solve.
     - ``reset_core``, ``errors`` (no_weights), ``workload``
   * - R2
     - ACS lines 116 to 139: line 115 lies between a cal = 0 and a cal = 1 line and is never made; line 255 has no upper neighbour; 8-bit arithmetic pairs two frames.
     - high
     - A missing line is made whenever both neighbours are in the window, whatever their flags; line 256 reads as zero; line numbers never wrap; a line number not above the previous starts a frame.
     - ``edges``
   * - R3
     - The closing line arrives about 33,800 cycles before the last triple is accumulated, and the solver factors words that are still being updated.
     - high
     - A solve marker queues behind the calibration jobs; the solve starts after the last update is written back, and a later triple waits for the solve.
     - ``workload`` (input never stalls)
   * - R4
     - A triple that writes keeps only its last group; the first calibration after reset adds into unwritten SRAM.
     - high
     - Only the first update of each word writes: group 0 of the first triple after reset, a solve or ``CTRL.clear``.
     - ``cal_twice``; gate-level runs start the SRAMs from random contents
   * - R5
     - A ring write during a core reset lands after the reset although reported as having no effect; a ring reset clears address and data under a core access.
     - high
     - A third crossing, ``core_ready``; the node raises its request only while it is high and reports "core in reset" when it falls; holding registers have no reset; the node's latency covers a read directly after a write.
     - ``reset_core``, ``reset_ring``, ``ring``
   * - R6
     - The lane results live for one cycle, and copying 2,304 bits to the output in one cycle costs 0.15 mm2.
     - medium
     - Each lane rounds its two results into result registers at the pair's end, and two chains carry them to ``kse_out`` during the next pair.
     - ``workload``, ``stalls``
   * - R7
     - A solve that ends while synthesis runs back to back either never swaps the set or scales a line's last pair with the new exponents.
     - medium
     - The set of a frame is chosen at the grant of its first line and carried with each missing line; a solve with no set valid is used at once.
     - ``swap``, ``workload``
   * - R8
     - Right-hand sides at 1176 + 48t + i put all eight updates of a source in one bank.
     - medium
     - Superseded by the bank map of S5.
     - model cycle counts in the specification
   * - R9
     - One source row at a time needs more window reads than a triple has cycles.
     - medium
     - Rows are taken in pairs with two held rows a lane.
     - model cycle counts (``tests/model``)
   * - R10
     - At 12 lanes the lane at point 256 fits a false equation, so the weights depend on LANES.
     - low
     - Products of lanes above point 255 are zero in calibration.
     - ``tests/model``: the exact normal matrix is equal at 8, 12 and 14 lanes
   * - R11
     - Macro places from rounded sizes overhang the core and miss the row grid.
     - high
     - Places are derived by query from the LEF sizes and the core edges, snapped to rows and sites.
     - the floorplan check in CI
   * - R12
     - The planned core misses 62% utilization.
     - medium
     - The core is (cells + macros) / 0.62 plus the keep-out, from the measured area.
     - the utilization check in CI
   * - R13
     - At a 0.6 ns SRAM clock offset the data hold fails at the slow corner.
     - medium
     - Offset 1.0 to 1.3 ns at the slow corner and at least 0.5 ns at the fast one; 6.0 ns budget into SRAM pins.
     - ``make check-clocks`` at both corners, in CI (layout-4: 1.214 to 1.269 ns slow, 0.528 to 0.554 ns fast)
   * - R14
     - IR drop fed along every TopMetal1 strap cannot fail.
     - medium
     - Feed only at the crossings with the chip's TopMetal2 straps at the pitch of the integration notes.
     - sign-off ``ir`` fed at the 1,236 crossings of the chip's straps with the block's pins (signoff/kse.power.toml, written by ``make power-sources``)
   * - R15
     - The lane area is underestimated.
     - medium
     - Lane 0.08 mm2, outline recomputed, 2.35 mm2 cell ceiling.
     - cell count and area at first synthesis in runs/ (1.3 times the plan), and the area work that followed
   * - R16
     - One flat level may not fit the CI time.
     - none
     - Not taken: the place-and-route tool reaches GDS at 150,000 cells in minutes.
     -
   * - S1
     - A frame that stops at line 100 leaves line 101 waiting for line 102; the slot of line 100 is never freed, and after a few short frames the input hangs.
     - high
     - A missing line is queued only when both neighbours have loaded, so nothing waits on a line that may not come; the newest line is released when the next one loads, and lines passed over at a frame's end are counted.
     - ``frames``
   * - S2
     - The slot rules free ACS line 112 when line 111 completes while triple (112, 113, 114) still reads it; after reset the newest-line rule frees it before any triple forms.
     - high
     - A queued triple holds its three lines, and the two newest consecutive ACS lines are held until the next line loads, in every mode.
     - ``frames`` (ACS block at full input rate), ``workload``
   * - S3
     - A core reset shorter than a ring cycle lets the node see a stale ``core_ready``, and a write lands while its status says "core in reset".
     - high
     - After reset the core waits 32 core cycles, then for the request to be low, before it sets ``core_ready``.
     - ``short_reset``
   * - S4
     - With continuous input, line 0 of the next frame arrives while lines 253 and 255 are still being made, and the swap at "the first line of the next frame" changes their set.
     - medium
     - The set is chosen at the grant of a frame's first line and carried with each job; the solver writes a set only when no job uses it.
     - ``swap``
   * - S5
     - Calibration updates of rows 46 and 47 do not rotate through the banks, so a read meets a write in one bank.
     - high
     - Bank {j[0], i[0]} (t[0] for right-hand sides): the bank's low bit is the row parity, which alternates every cycle, and the read-to-write latency is odd.
     - assertion in ``kse_ne_store`` in every run
   * - S6
     - Nothing tells whether line 255 is missing or still to come.
     - medium
     - Line 255 is acquired exactly when line 254 has cal = 1; otherwise it is made once line 254 has loaded.
     - ``edges``, ``frames``

ECO 1 (release 1.2)
-------------------

The event interrupt of ECO 1 was reviewed before the patch by a reviewer who had only the
specification, the interface document and the change, working concrete cases cycle by cycle in
simulation of ``kse_seq`` with the patched ``kse_regs``. No RTL defect was found. The findings
below changed the wording of the interface document (Events and the interrupt, Where requests
meet); the last column names the patched bench's run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A ring write of 1 to ``EVENT`` lands in the cycle in which the core sets that bit.
     - medium
     - None needed: the bit stays set and the other bits written with 1 clear, as for ``ERROR``. A read in that cycle returns the value before, now a row of its own.
     - ``cal_twice`` (writes that land in the edges of the first and second sets, the core clock stopped to aim them)
   * - E2
     - ``EVENT[0]`` was described by ``STATUS[6]`` rising, which does not happen for a second solve that overwrites the waiting set, and ``STATUS`` changes one cycle before ``SOLVES`` counts.
     - medium
     - ``EVENT[0]`` is defined by the count of ``SOLVES[15:0]``, and ``STATUS`` is said to show the set one cycle earlier.
     - ``cal_twice`` (a third solve replaces the waiting set and sets ``EVENT[0]`` again)
   * - E3
     - A solve completes in the cycle of a frame's first beat.
     - low
     - The solver is still busy in that cycle, so the frame keeps its set and the next frame takes it; stated. The RTL sets both bits correctly even if the shortcut in ``kse_seq`` ever fired.
     - ``swap`` (the take waits for the next frame's first beat)
   * - E4
     - Core reset alone in mid-traffic, with an access in the first cycle after it ends: the row said "answered normally (status 0x01)".
     - medium
     - An access before the core signals ready again answers 0x01 with no effect, and later ones are done; ``EVENT`` is 0x0 and ``EVENT_MASK`` 0x3.
     - ``reset_core``, ``cal_twice``
   * - E5
     - Ring reset alone in mid-traffic: a write to ``EVENT_MASK`` whose handshake had reached the core still took effect in 9 of 24 tries.
     - low
     - Stated: both registers keep their values, events are still recorded, and such a write completes though its answer is lost.
     - ``swap`` (a write to ``EVENT`` cut at byte 5, then the first access after the reset)
   * - E6
     - The first set after a reset is taken at once even while ``CTRL.run`` is 0.
     - low
     - Stated; ``EVENT[1]`` can then be set with ``CTRL.run`` at 0.
     - ``cal_twice``
   * - E7
     - An event recorded while masked, then unmasked.
     - low
     - Stated: ``irq`` rises one cycle after the write to ``EVENT_MASK`` takes effect.
     - ``ring``, ``cal_twice``
   * - E8
     - Events masked at reset: is ``irq`` exactly as in 1.1?
     - none
     - Holds: compared with the 1.1 expression in every cycle of the reviewer's run; the bench's ``irq`` model covers both masks.
     - ``workload``, ``edges``, ``extremes`` (every case's ``irq`` check)
   * - E9
     - Unmapped range from 0x0E, unused bits, an aborted solve.
     - none
     - Holds as specified. The unmapped sweep of 1.1's bench and the ring unit bench (tests/unit/ctl/ring_tb.sv) started at 0x0C; the patched full bench starts at 0x0E. The patch moves the unit bench's sweep to 0x0E and 0x7F as well, and ``make eco1-units`` runs it on the patched copy.
     - ``ring``, ``errors``
   * - E10
     - ``EVENT[1]`` watches ``STATUS[5]`` and ``STATUS[7]``, so any later change of ``frame_set`` for another reason would set it by mistake.
     - low
     - No change: ``frame_set`` changes only at a take in the frozen ``kse_seq``. An assertion there was suggested, but ``kse_seq`` is frozen for the ECO.
     - listed, not covered

125 MHz grade (release 1.3)
---------------------------

The grade's plan was read once before the work began, and its five findings shaped the plan
(G1 to G5). The plan as written in the specification (125 MHz grade) was then given, with the
change, to one reviewer who had only those and worked concrete cases by hand; that review's rows
follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - At 8.0 ns the SRAM window is empty with 1.2's 6.0 ns budget into the pins: 1.3 ns of offset and 6.0 ns of logic no longer fit the period.
     - high
     - The window is derived per group from measured paths, the slow offset capped at 1.6 ns, so paths into the pins get about 5.0 ns; the grade's clock check tests a 20 ps margin.
     - grade-4, ``make kse125-check-clocks``
   * - G2
     - The fixed outline leaves about 0.7 point of utilization for repair buffers.
     - medium
     - A placement at 8.0 ns budgeted it: 62.7% at placement and 62.2% at the final stage.
     - grade-1 to grade-4 (``check-floorplan``, ``check-layout``)
   * - G3
     - Pins spread over spans derived from macro edges move with the macros.
     - high
     - Each pin is placed at 1.2's place from a table of 1.2's final layout; macros stay at 1.2's places; the hand-off LEFs are compared.
     - ``make slot-check`` (seen to fail on a moved pin); grade-5's LEF passes, 286 of 286 signal pins
   * - G4
     - CI and release run time grow with a third layout.
     - medium
     - CI routes the grade in place of 1.1's layout, which make signoff still rebuilds; the release run follows the grade's recorded sign-off inside make signoff (``SIGNOFF_RELEASE=kse125``), one sign-off at a time.
     - ci-8 (74 minutes with 1.1 routed), ci-9 (69 minutes with the grade routed in its place); full-9
   * - G5
     - The core reset's recovery path at 8.0 ns.
     - none
     - Holds with about +2.9 ns; reported, not reworked, with 1.2's reset trees.
     - base-125 (+2.891 ns), grade-4 (+3.813 ns)
   * - G6
     - The slow windows end at 1.60 ns and the check asks 20 ps inside, while the flow's cap is 1.6 ns: an offset of 1.59 ns passes the flow and fails the check.
     - low
     - The flow's cap is 1.58 ns since grade-5; grade-4's trim stopped at 1.44 ns and grade-5's at a mean of 1.368 ns.
     - grade-4, grade-5
   * - G7
     - The settings say the line window's reads need about 1.3 ns of offset, the specification's window starts at 0.96 ns; at 1.0 ns one of them is wrong.
     - low
     - The 1.3 ns was the estimate on 1.2's layout before the grade's placement; grade-4's read paths allow 0.952 ns. The settings' comment now says so.
     - grade-4 (``paths_line_window``), grade-5
   * - G8
     - "About 6.9 ns against 7.3 ns at 112 MHz" compares unlike counts: the same count gives 7.8 ns at 8.928 ns, so a stage loses 0.88 ns.
     - low
     - Corrected in the specification.
     - base-125 (misses of up to 0.174 ns where 1.2 had +0.754 ns)
   * - G9
     - Port budgets kept in nanoseconds add to 8.1 ns, over the period, so a combinational path from a 3.6 ns input to a 4.5 ns output would miss by at least 0.37 ns.
     - low
     - Holds: no such path exists, since every constrained endpoint of grade-4 has at least +0.473 ns at the slow corner.
     - grade-4
   * - G10
     - The sign-off configuration names ``make kse125-slot-check``, the specification ``make slot-check``; the settings cite the wrong section for the windows.
     - low
     - The configuration names ``make slot-check``, and the settings cite the specification's SRAM clock window.
     - grade-5 (the settings); the grade's LEF passes ``make slot-check``
   * - G11
     - IR drop on 1.2's grid at up to 110 mW is not shown by the plan.
     - none
     - Holds with margin: 1.2's worst rail read 0.078% at 93.9 mW against 3%, and the grade's 0.064% at 104.7 mW.
     - full-8, sign-125b
