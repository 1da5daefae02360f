Standalone hand-off SDCs
========================

Until this run the hand-off shipped ``kse_func.sdc`` and ``kse_shift.sdc`` as copies of the
block's constraints. They source sign-off's helper and count every port delay from
``at_mean_arrival``, which a chip team's timer does not have. ``make handoff`` now writes one
file per mode and corner (``flow/handoff_sdc.tcl``), with the reference register's clock arrival
written into the numbers, and times each file in plain OpenSTA against sign-off's report of the
same DEF (``flow/handoff_sdc_check.py``). The integration notes give the arithmetic under
Standalone constraints.

Run handoff-3 (make handoff on the release 1.0.1 layout, 4 threads, 9 min 6 s)
-------------------------------------------------------------------------------

The layout is the eco DEF of the release (sha256 ``0d5409f7...``), compared with the report of
release-1. The build held SPEF files of the router's extractor, so the first step extracted
them again in OpenROAD (1 min 49 s). They then equal sign-off's files apart from the date line.

Each generator session takes about 2 min. The reference registers are those that sign-off
chose at each corner (``u_solver.ring_delay[4][21]`` and ``u_ring_node.pipe_data[9][1]`` at
slow, ``g_lane[0].u_lane.other_re[13]`` and ``u_ring_node.entry_data[2][6]`` at fast):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` early / late (ns)
     - ``ring_clk`` early / late (ns)
   * - slow
     - 2.316064 / 2.559861
     - 2.272068 / 2.511233
   * - fast
     - 0.973157 / 1.075594
     - 0.969961 / 1.072062

The comparison, with ``kse.v``, the corner's SPEF and the kit's Liberty files in OpenSTA, four
sessions at once in 81 s (ns):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, sign-off
     - setup, standalone
     - hold, sign-off
     - hold, standalone
   * - func slow
     - 0.084470
     - 0.084470
     - 0.276165
     - 0.276165
   * - func fast
     - 2.924760
     - 2.924761
     - 0.085566
     - 0.085566
   * - shift slow
     - 5.182613
     - 5.182613
     - 0.276222
     - 0.276222
   * - shift fast
     - 7.386406
     - 7.386406
     - 0.078356
     - 0.078356

The largest gap is 1 fs, from the six decimals of the files. At the fast corner both worst
paths start at ports (setup from ``m_axis_tready``, hold from ``scan_in[15]``), so the late and
the early sums are each met at a worst slack.

Every endpoint
--------------

Beyond the worst slacks, the slack of each of the 44,642 endpoints in functional mode was
compared with sign-off's own list. Read from the DEF in OpenROAD, every one is within 3 fs at
the slow corner. Read from ``kse.v``, the output ports and the paths from input ports still
agree, but 2,557 endpoints at the slow corner move by up to 0.052 ns (at
``u_line_window.lw_mem3.u_macro/A_ADDR[5]``). They are all on nets near the SRAMs, where the
DEF has antenna diodes (``sram_antenna_*``) that ``kse.v`` leaves out, so their pin capacitance
is missing. None of them is a worst path in either mode.

Bad input
---------

With the ``-max`` input delay of ``m_axis_tready`` in ``kse_func_fast.sdc`` raised by 0.1 ns,
the check fails:

::

   FAIL func  fast_1p32V_m40C setup sign-off  2.924760  standalone  2.824761  gap -99.999 ps
   handoff sdc: 7 passed, 1 failed (tolerance 1 ps)

With the block's own ``kse_shift.sdc`` in place of ``kse_shift_slow.sdc``, it stops before
timing, at the lines that source the helper and call ``at_mean_arrival``.

Liberty views
-------------

The slow view written from the standalone ``kse_func_views_slow.sdc`` is byte for byte the one
written from the helper's version, so the port delays do not reach the view. The views SDC is
still one file per corner, so that each one is the file its view was read with.

Not checked
-----------

CI runs no sign-off timing, so it builds the files (``make handoff-files``) without the
comparison. The typical corner has no hand-off files.

handoff-4: release 1.1
----------------------

``make handoff`` (4 threads, 12 minutes) in the clean checkout of release 1.1 at 9550f67, on
layout-16 and full-6's report. The manifest names 9550f67. The reference registers are
``g_lane[3].u_lane.other_re[43]`` for ``clk`` (2.280 ns early, 2.520 ns late at the slow corner)
and ``u_ring_node.entry_data[2][21]`` for ``ring_clk``. The check passed all eight comparisons::

   PASS func  slow_1p08V_125C setup sign-off  0.752535  standalone  0.752535  gap +0.000 ps
   PASS func  fast_1p32V_m40C hold  sign-off  0.092102  standalone  0.092102  gap +0.000 ps
   PASS shift slow_1p08V_125C setup sign-off  6.318850  standalone  6.318851  gap +0.001 ps
   handoff sdc: 8 passed, 0 failed (tolerance 1 ps)

The slow view gives ``clk`` a minimum period of 8.176 ns, the fast one 3.483 ns.
